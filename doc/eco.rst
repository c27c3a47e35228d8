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

Figures are from ``make eco`` at commit 4e4e0ef on the layouts of runs P3 and T8
(``runs/sixth_route.rst``). Instances changed counts the standard cells (no fill or decap cells, no
macros or partitions) whose master or place differs from the frozen DEF, plus those added or removed,
against the frozen count.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tsn_port``
     - ``tsn_switch``
   * - ``inv_1`` to ``inv_2``
     - 17,823
     - 3,958
   * - ``buf_1`` to ``buf_2``
     - 11,155
     - 7,653
   * - delay cells
     - none placed
     - none placed
   * - other cells given a new size by the repairs
     - 218
     - 0
   * - hold buffers taken out
     - 0
     - 2
   * - buffers added (slews, loads, long wires, setup, hold)
     - 1,592
     - 1,624
   * - cells moved without a change of master
     - 836
     - 0
   * - nets routed again
     - 46,645, then the repair's own
     - 20,619 (491 of them clear of the partitions' ECO abstracts)
   * - router violations
     - 0
     - 2 shorts on Metal4 at port 0's north edge
   * - standard cells changed
     - 31,624 of 107,842 (29.32%)
     - 13,237 of 53,720 (24.64%)
   * - hold buffers, share of cell area (frozen, ECO)
     - 0.53%, 0.62%
     - 0.75%, 0.88%

Outline, macros, partitions, rows and pins are unchanged at both levels, and no withdrawn cell is
left in either layout or netlist (``eco_check.py``). The partition's share of changed cells leaves
little room under the 30% limit, because nearly every ``inv_1`` and ``buf_1`` of the frozen netlist
must change master.

Timing
------

The partition's ECO layout meets setup by 0.057 ns at the slow corner and hold by 0.048 ns at the fast
one in the stage's own report, one corner a session on wires extracted with the updated rules. That
report times with the layout tool's own margin on data paths, which steers its repairs and which the
sign-off does not apply: on the partition's reset tree the same ``buf_8`` reads 0.173 ns there and
0.140 ns at the sign-off, at the same load and slew (``runs/eco_run3.rst``, ``runs/flat_timing.rst``).

The top's ECO layout is not closed. Its router left two wires shorted against port 0's ECO abstract,
0.2 to 0.4 um inside the partition's north edge at the pins ``xbo_data[12]`` and ``scan_out[10]``,
where the partition's own ECO wires now meet those pins. The setup repairs on extracted wires run only
on a clean route, so they were left out, and the stage's report reads -1.529 ns at the slow corner
with the tool's margin; hold reads +0.072 ns at the fast corner. A second routing pass of the two nets
gave the same shorts.

Each withdrawn ``buf_1`` among the hold buffers grows by a site. The top's ECO therefore first times
the frozen layout at the fast corner in both modes (installed Liberty, updated extraction rules) and
takes out the hold buffers through which every path keeps more than 0.25 ns of hold slack; the rest
are swapped. ``make eco-hold-area`` checks both ECO layouts.

At the top the limit repair also buffers nets over the partitions against crosstalk, which no sign-off
limit asks for. On the updated kit that took 27,665 buffers and the route failed, so the top's ECO
leaves those cures out (``tools/hooks/eco/tsn_switch.tcl``).

Sign-off
--------

Neither ECO database of runs P3 and T8 has been through its whole sign-off. The partition's is
closed by its own checks and waits for ``signoff run signoff/tsn_port_eco.toml``. The top's waits for
a clean route (listed as ``eco_tsn_switch``). The frozen check keeps each level's ports, pins, pin
order, outline and clock tree; the logic is not kept, because the start places cells that the updated
Liberty no longer holds and their cones read as removed, and the equivalence check covers the logic.
The top's configuration names the SRAMs' BIST tie-low networks as exceptions to the clock tree check,
by the instance names of the layout of run T7i, which the layout of run T8 no longer has, so that list
must be taken again from the new layout before the top's ECO sign-off. The ECO databases of runs P2 and
T7i passed (partition) and came close (top) in their own sign-offs (``runs/signoff_runs.rst``,
``runs/eco_run4.rst``).
