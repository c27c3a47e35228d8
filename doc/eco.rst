Kit-update ECO
==============

The late kit update withdraws the three delay cells (``sg13g2_dlygate4sd1_1`` to ``sd3_1``) and the
weakest inverter and buffer (``sg13g2_inv_1``, ``sg13g2_buf_1``), and raises the capacitance of every
routing layer by 10%. We closed both levels on the installed kit first, and the update is applied at
build time to the routed databases of that frozen design, whose RTL and scripts stay as they are. No
RTL change is needed.

How it is built
---------------

``make kit-update`` runs ``scripts/kit_update.py``, which writes run-time copies of the kit under
``build/kit_update``: the cell Liberty of the slow, typical and fast corners and the cell LEF without
the withdrawn cells, the extraction rules with the coupling and fringe capacitance of all seven
routing layers times 1.1, the layer values for estimates (``setRC.tcl``, capacitance times 1.1), and
the table of replacements. The three-state drivers (``ebufn``, ``einvn``) keep their weakest drive,
because they drive buses through an enable and are not plain inverters or buffers. The script stops
on any line that it cannot read and on any other cell whose function is a plain buffer or inverter.

``make eco`` then runs ``flow/eco.tcl`` on each level's ``route.odb``, with the slow corner alone
loaded, as the sign-off times one corner at a time. Every withdrawn cell takes the next drive up
(``inv_1`` to ``inv_2``, ``buf_1`` to ``buf_2``, a delay cell to ``buf_2``), and only the changed
cells are legalised, with every other cell locked. Slews and loads are repaired on the updated kit,
the nets of changed cells are routed again, and setup is repaired on the extracted wires of that
route, in rounds that are each routed and extracted again. The partition's repair may move cells;
the top's keeps its unchanged cells locked (``ECO_LOCK`` in ``eco/eco.mk``), and the clock tree
stays where it is at both levels. The top's database holds the frozen abstract of the partition,
whose pin shapes include the partition's wires that meet each pin (``scripts/abstract_pins.py``). For
the ECO each partition instance takes the partition's ECO abstract instead, read under a name of its
own (``flow/block_views.tcl``), and every top net on a partition pin, or whose wires break a rule
against the ECO abstract, is routed again. Obstructions copied from the ECO abstract, as we did first,
left the frozen pin shapes in place, and the top's wires ended on pin wires that the partition's ECO had
moved. The instances take the frozen master's name again before the database is written, so that the
DEF names the partition as the sign-off does. The top ends with one more setup repair on the failing
paths alone, timed as the sign-off times them. The level is then
extracted with the updated rules and timed at each corner. The partition's ECO views
(``tsn_port_eco.*.lib`` and ``.lef``) and GDS feed the top. ``make eco-check`` runs
``scripts/eco_check.py`` on both levels and on its bad inputs in ``tests/cases/eco_*``. The sign-off
configurations are ``signoff/tsn_port_eco.toml`` and ``signoff/tsn_switch_eco.toml``, with the same
limits files as the frozen ones and the updated Liberty and rules for every corner.

Three cases needed more than the swap. In ECO run 1 the partition's PCS receive region was full of hold
buffers (5,968 of about 6,036 sites), and its 565 ``buf_1`` grew by a site each: its box ended inside a row
that no cell could use, so the ECO extends it to that row's top edge. At the top, the partition output
buffers are kept against repair, so the swap lifts and restores that mark on each of them. Once the top's
ECO routed clean, its setup repair on extracted wires grew one partition output buffer to ``buf_16`` and
moved it 2,500 um into the south band, so the partition output buffers are now locked in place at their
swapped size.

What changed
------------

Figures are from ``make eco`` at commit 38a5781 on the layouts of runs P8 and T18
(``runs/tenth_route.rst``). Instances changed counts the standard cells (no fill or decap cells, no
macros or partitions) whose master or place differs from the frozen DEF, plus those added or removed,
against the frozen count.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tsn_port``
     - ``tsn_switch``
   * - ``inv_1`` to ``inv_2``
     - 16,046
     - 2,834
   * - ``buf_1`` to ``buf_2``
     - 10,439
     - 8,044
   * - delay cells
     - none placed
     - none placed
   * - cells given a new master (swaps and repairs)
     - 27,362
     - 10,887
   * - cells moved without a change of master
     - 1,175
     - 22
   * - cells added and removed
     - 1,558 added
     - 6,159 added, 410 removed
   * - nets routed again
     - 44,207, then the repairs' own
     - 21,790 (3,475 on the partitions' pins or against their ECO abstracts)
   * - router violations
     - 0
     - 0
   * - standard cells changed
     - 30,095 of 109,043 (27.60%)
     - 17,478 of 59,933 (29.16%)
   * - hold buffers, share of cell area (frozen, ECO)
     - 0.50%, 0.58%
     - 1.54%, 1.37%

Outline, macros, partitions, rows and pins are unchanged at both levels, and no withdrawn cell is
left in either layout or netlist (``eco_check.py``). The partition's share of changed cells leaves
little room under the 30% limit, because nearly every ``inv_1`` and ``buf_1`` of the frozen netlist
must change master.

Timing
------

The stage's own reports time with the layout tool's own margin on data paths, which steers its
repairs and which the sign-off does not apply, so we judge the ECO layouts by the sign-off's slack
check, run alone on each (``signoff run ... --only slack``), and by the flat timing.

.. list-table::
   :header-rows: 1

   * - level
     - stage report, slow setup and fast hold
     - sign-off slack check
     - flat timing of both ECO databases
   * - ``tsn_port``
     - +0.029 ns, +0.069 ns
     - setup +0.433 ns, hold +0.098 ns
     - setup +0.004 ns slow, hold -0.128 ns fast inside the top (listed)
   * - ``tsn_switch``
     - -1.566 ns, -0.167 ns
     - setup +0.043 ns, hold -0.119 ns at the fast corner (listed)
     - as above

The partition's ECO ends with a setup repair on wires extracted with the kit's via resistances, on the
failing paths alone with a margin of 0.1 ns, because the flat timing of the ECO databases, which reads
those resistances, found the partition's paths 0.065 ns slower than its own slack check did.

The top's ECO misses hold at the fast corner. Its incremental global route gives up the wires of
nets that no change touched, and it laid one clock net of the lookup strip (``clknet_leaf_8_clk``)
again on Metal2 to Metal5 instead of TopMetal1 and TopMetal2, which makes its branch 0.15 ns late. The
ECO repairs hold at the slow corner alone, and a repair at the fast corner alone broke setup, so this
is listed until the ECO keeps the frozen clock wires. A repair in the same ECO also replaced the tie
cell on an SRAM's BIST clock pin, which the frozen check of the clock tree reads as a change.

The partition's limit repair locks only the clock tree. With every unchanged cell locked, as at the
top, it could only buffer, and it put three buffers (0.66 ns) on the paths from the lookup response's
maximum SDU (``sid_rsp_max_sdu``, which the top's budget lets arrive 2.0 ns after the clock) through
about 20 gates to the ingress's room and frame end registers; the partition's ECO then missed setup at
the sign-off by 0.571 ns, and a last repair that read those paths as the sign-off does found no gain.
Sizing the drivers up instead costs about 1,500 more changed cells and left the partition of run P5 at 29.17%
of its cells changed, close under the limit of 30%.

Each withdrawn ``buf_1`` among the hold buffers grows by a site. The top's ECO therefore first times
the frozen layout at the fast corner in both modes (installed Liberty, updated extraction rules) and
takes out the hold buffers through which every path keeps more than 0.25 ns of hold slack; the rest
are swapped. ``make eco-hold-area`` checks both ECO layouts.

At the top the limit repair also buffers nets over the partitions against crosstalk, which no sign-off
limit asks for. On the updated kit that took 27,665 buffers and the route failed, so the top's ECO
leaves those cures out (``tools/hooks/eco/tsn_switch.tcl``).

Sign-off
--------

The sign-off's slack check and frozen check pass on both ECO databases of runs P7 and T17 (36 and 42
slack items, 5 frozen items each). Their whole sign-offs were not run on these layouts. On the layouts
of runs P5 and T14 the partition's ECO database passed its whole sign-off, and the top's passed 30 checks
and failed the die goal alone, at the frozen outline's 14.2 mm2 (``runs/signoff_runs.rst``); that goal
is listed for both configurations. The frozen check keeps each level's ports, pins, pin order, outline
and clock tree; the logic is not kept, because the start places cells that the updated Liberty no longer
holds and their cones read as removed, and the equivalence check covers the logic.
