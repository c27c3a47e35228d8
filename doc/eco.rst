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
stays where it is at both levels. The top's database holds the frozen abstract of the partition, so
every shape of the partition's ECO abstract that the frozen one lacks (its rerouted wires within 5 um
of its edges) enters the top as an obstruction while the top is routed, and the top nets whose wires
break a rule against them are routed again. The top ends with one more setup repair on the failing
paths alone, timed as the sign-off times them. The level is then
extracted with the updated rules and timed at each corner. The partition's ECO views
(``tsn_port_eco.*.lib`` and ``.lef``) and GDS feed the top. ``make eco-check`` runs
``scripts/eco_check.py`` on both levels and on its bad inputs in ``tests/cases/eco_*``. The sign-off
configurations are ``signoff/tsn_port_eco.toml`` and ``signoff/tsn_switch_eco.toml``, with the same
limits files as the frozen ones and the updated Liberty and rules for every corner.

Two cases needed more than the swap. In ECO run 1 the partition's PCS receive region was full of hold
buffers (5,968 of about 6,036 sites), and its 565 ``buf_1`` grew by a site each: its box ended inside a row
that no cell could use, so the ECO extends it to that row's top edge. At the top, the partition output
buffers are kept against repair, so the swap lifts and restores that mark on each of them.

What changed
------------

Figures are from ECO run 3 for the partition (``make eco`` at commit c6455ac) and ECO run 5 for the
top (commit 089f6b7, with the same partition layout), on the layouts of runs P2 and T7i, which
``runs/fourth_route.rst`` and ``runs/fifth_route.rst`` describe. Instances changed counts the
standard cells (no fill or decap cells, no macros or partitions) whose master or place differs from
the frozen DEF, plus those added or removed, against the frozen count.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tsn_port``
     - ``tsn_switch``
   * - ``inv_1`` to ``inv_2``
     - 15,416
     - 4,095
   * - ``buf_1`` to ``buf_2``
     - 9,643
     - 7,724
   * - delay cells
     - none placed
     - none placed
   * - other cells given a new size by the repairs
     - 95
     - 1
   * - hold buffers taken out (263 ``buf_1``, 67 ``buf_2``)
     - 0
     - 330
   * - buffers added (slews, loads, long wires, setup, hold)
     - 1,097
     - 1,686
   * - cells moved without a change of master
     - 500
     - 8 tie cells
   * - nets routed again
     - 40,541, then the repair's own
     - 21,067 (466 of them clear of the partitions' ECO abstracts), then the repair's own
   * - router violations
     - 0
     - 0
   * - standard cells changed
     - 26,751 of 99,630 (26.85%)
     - 13,844 of 54,015 (25.63%)
   * - hold buffers, share of cell area (frozen, ECO)
     - 0.41%, 0.48%
     - 1.79%, 1.80%

Outline, macros, partitions, rows and pins are unchanged at both levels, and no withdrawn cell is
left in either layout or netlist (``eco_check.py``).

Timing
------

The sign-off's own slack check decides, and it passes at both levels, every mode and corner, with the
electrical checks, within each level's whole sign-off:

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow corner (frozen, ECO)
     - hold, fast corner (frozen, ECO)
     - setup, fast corner (ECO)
     - hold, slow corner (ECO)
   * - ``tsn_port``
     - +0.247 ns, +0.104 ns
     - +0.084 ns, +0.092 ns
     - +0.772 ns
     - +0.319 ns
   * - ``tsn_switch``
     - +0.227 ns, +0.088 ns
     - +0.033 ns, +0.006 ns
     - +1.285 ns
     - +0.285 ns

The frozen figures are those of the frozen levels' whole sign-offs. The top's hold of +0.006 ns at the
fast corner leaves little margin, and the ECO makes no hold repair there. The top's last setup repair
times the paths as the sign-off does and resized one inverter on the lookup response to port 0, which
ECO run 4 had left 8 ps short (``runs/eco_run4.rst``).

The stage's own report, one corner a session on wires extracted with the updated rules, reads setup
far worse: -0.595 ns (TNS -33.0 ns) in the partition and -0.533 ns (TNS -115.0 ns) at the top, with
hold +0.041 and +0.045 ns at the fast corner. One path from the lookup response pins into the
ingress takes 3.59 ns of logic at the sign-off and 4.26 ns in the stage's report, each stage about 19%
slower there. The stage times with the layout tool's own margin on data paths, which steers its
repairs and which the sign-off does not apply: on the partition's reset tree the same buf_8 reads
0.173 ns there and 0.140 ns at the sign-off, at the same load and slew. The stage's extraction also
keeps a tenth of the kit's via resistance, which makes it faster, not slower (``runs/flat_timing.rst``).
On the frozen partition the two readings differed by 0.1 ns. The ECO's repairs chase that reading, and ``runs/eco_run3.rst`` has the paths and the
trials; ECO runs 1 and 2 are in ``runs/third_route.rst`` and ``runs/fifth_route.rst``.

Each withdrawn ``buf_1`` among the hold buffers grows by a site, and at the top that took the hold
buffers from 1.79% to 2.12% of the cell area, over the 2% limit. The top's ECO therefore first times
the frozen layout at the fast corner in both modes (installed Liberty, updated extraction rules) and
takes out the 330 hold buffers through which every path keeps more than 0.25 ns of hold slack; the
rest are swapped. ``make eco-hold-area`` checks both ECO layouts.

At the top the limit repair also buffers nets over the partitions against crosstalk, which no sign-off
limit asks for. On the updated kit that took 27,665 buffers and the route failed, so the top's ECO
leaves those cures out (``tools/hooks/eco/tsn_switch.tcl``).

Sign-off
--------

The partition's ECO database passes its whole sign-off (``signoff run signoff/tsn_port_eco.toml``,
SIGNOFF PASS, 29 checks, the frozen ports, pins, pin order, outline and clock tree among them;
``runs/signoff_runs.rst``). The top's ECO database of ECO run 5 went through a whole sign-off run in
which 26 checks finished and passed, the slack, electrical, frozen, routing, equivalence, gate-level
simulation, bench, coverage and IR checks among them, but DRC, LVS and the mutant check did not
finish: other runs shared the machine, it ran out of memory, and processes of the mutant and DRC
checks were killed. A second run, alone on the machine, passed 27 checks, the mutant check among
them, but the out-of-memory killer stopped two DRC decks, and LVS found no sign-off of the partition's
ECO GDS, which had been written again after the partition's run (``runs/eco_run4.rst``). The top's
ECO sign-off stays open until ``make signoff`` reaches it, after the partition's ECO run and with
swap beside the memory. The frozen check keeps the top's ports, pins, pin order, outline and
clock tree, with the SRAMs' BIST tie-low networks named as exceptions, since the check traces them as
clock trees (``signoff/tsn_switch_eco.toml``). The frozen check of
logic is not kept, because the start places cells that the updated Liberty no longer holds and their
cones read as removed; the equivalence check covers the logic.
