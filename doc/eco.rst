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

``make eco`` then runs ``flow/eco.tcl`` on each level's ``route.odb``. Every withdrawn cell takes the
next drive up (``inv_1`` to ``inv_2``, ``buf_1`` to ``buf_2``, a delay cell to ``buf_2``), and only
the changed cells are legalised, with every other cell locked. Setup, hold and slews are repaired on
the updated kit, the nets of changed cells are routed again, and the level is extracted with the
updated rules. The partition's ECO views (``tsn_port_eco.*.lib`` and ``.lef``) and GDS feed the top.
``make eco-check`` runs ``scripts/eco_check.py`` on both levels and on its bad inputs in
``tests/cases/eco_*``. The sign-off configurations are ``signoff/tsn_port_eco.toml`` and
``signoff/tsn_switch_eco.toml``, with the same limits files as the frozen ones and the updated
Liberty and rules for every corner.

Two cases needed more than the swap. The partition's PCS receive region was full of hold buffers
(5,968 of about 6,036 sites), and its 565 ``buf_1`` grew by a site each: its box ended inside a row
that no cell could use, so the ECO extends it to that row's top edge. At the top, the partition output
buffers are kept against repair, so the swap lifts and restores that mark on each of them.

What changed
------------

Figures are from ECO run 1 (``make eco`` on the run J databases of ``runs/third_route.rst``).
Instances changed counts the standard cells (no fill or decap cells, no macros or partitions) whose
master or place differs from the frozen DEF, plus those added or removed, against the frozen count.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tsn_port``
     - ``tsn_switch``
   * - ``inv_1`` to ``inv_2``
     - 15,503
     - 2,925
   * - ``buf_1`` to ``buf_2``
     - 10,448
     - 4,381
   * - delay cells
     - none placed
     - none placed
   * - hold buffers added
     - 67
     - 7
   * - other buffers added (slews, loads, long wires, setup)
     - 1,297
     - 1,262
   * - swapped cells removed again by setup repair
     - 0
     - 358
   * - nets routed again
     - 42,000, then the repair's own on extracted wires
     - 12,445, then the repair's own
   * - router violations
     - 0
     - 0
   * - standard cells changed
     - 27,315 of 101,338 (26.95%)
     - 8,575 of 38,385 (22.34%)
   * - cells moved without a change of master
     - 0
     - 0

Outline, macros, partitions, rows and pins are unchanged at both levels (``eco_check.py``).

Timing
------

Worst slack from the flow's own report, one corner a session on extracted wires: setup at the slow
corner and hold at the fast corner. The frozen figures use the installed kit, the ECO figures the
updated one.

.. list-table::
   :header-rows: 1

   * - level
     - frozen setup
     - ECO setup
     - frozen hold
     - ECO hold
   * - ``tsn_port``
     - +0.099 ns
     - +0.037 ns
     - +0.039 ns
     - +0.063 ns
   * - ``tsn_switch``
     - -1.161 ns (TNS -65.1 ns)
     - -1.457 ns (TNS -121.1 ns)
     - +0.018 ns
     - +0.013 ns

Right after the swap, before any repair, the partition read -0.198 ns of setup on global routes with
both corners loaded. The raised capacitance cost most on the PCS receive inputs, whose hold chains
are now ``buf_2``, and on long wires over the SRAMs, which took most of the added buffers. The top
was already short of setup on the lookup and the partition read data, and those long routes lost
another 0.3 ns; the ECO does not close them.

ECO run 2: the layouts of runs P2 and T7i
-----------------------------------------

``make eco`` steps ran again, with the flow as committed, on the partition that closure signed off (run
P2) and on the top of run T7i (``runs/fifth_route.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``tsn_port``, run P2
     - ``tsn_switch``, run T7i
   * - ``inv_1`` to ``inv_2``
     - 15,416
     - 4,095
   * - ``buf_1`` to ``buf_2``
     - 9,643
     - 7,987
   * - standard cells changed
     - 26,239 of 99,630 (26.34%)
     - 14,849 of 54,015 (27.49%)
   * - router violations
     - 0
     - 0
   * - setup, slow corner (frozen, ECO)
     - +0.151 ns, -0.808 ns (TNS -54.3 ns)
     - +0.100 ns, -1.431 ns (866 endpoints)
   * - hold, fast corner (frozen, ECO)
     - +0.051 ns, +0.046 ns
     - +0.100 ns, +0.074 ns

The ECO closes setup at neither level. The partition's worst paths run from the lookup response pins
into the ingress's length, room and frame-end registers, 18 levels of logic that had +0.42 ns on the
frozen layout. Their logic delay grew from 3.0 to 4.2 ns, mostly where a swapped ``inv_2`` doubled the
load on its driver (one ``xnor2_1`` went from 9 to 29 fF and from 0.16 to 0.54 ns). The setup repair
of the ECO step changed four cells and stopped, because the unchanged cells are locked and because
with both corners loaded the session read the slow corner 0.5 ns worse than one that holds it alone.
The trials that followed, and what each gained, are in ``runs/fifth_route.rst``; none was kept. At the
top the worst ends are the lookup responses into port 0, whose required times come from the
partition's ECO view and carry the partition's own miss.

Sign-off
--------

``signoff run signoff/tsn_port_eco.toml --only timing,logic,layout`` on ECO run 1 ended
SIGNOFF PARTIAL with all 21 checks that ran passing, among them slack (setup +0.231 ns, hold +0.101 ns), electrical, frozen (ports, pins, pin order, outline and clock tree), equivalence with the RTL, routing, grid, antenna and IR drop.

Not run: the decks (DRC and LVS) and the function group on either level, and the top's sign-off, on
ECO run 1; any sign-off of ECO run 2.
The frozen check of logic is not kept, because the start places cells that the updated Liberty no
longer holds and their cones read as removed; the equivalence check covers the logic.
