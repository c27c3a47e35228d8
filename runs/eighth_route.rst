Eighth route: the abstract's pin coordinates, and a seventh top scan chain tried
===============================================================================

The top's whole sign-off on run T10 failed DRC alone, with 178 Metal2 and 20 Metal4 space or notch
markers inside the partitions' north edges. This run finds their cause in the partition's abstract and
lays the top out again on the corrected abstract (run T14). The partition's layout (run P5) does not
change. A seventh core scan chain at the top was tried in the same runs and was taken out again.

The notch markers
-----------------

Every marker was a step of 5 nm between two shapes of one net. At the first marker, the partition's own
via pad on ``xbi_data[45]`` (port 2) ends at y = 2541.565 um, and a patch that the top's router put
beside its own via on the same wire starts at 2541.57:

::

    partition GDS   Metal2  (164.535, 2499.275) - (164.745, 2499.565)   via pad, local coordinates
    abstract LEF    Metal2  RECT 164.535 2499.28 164.745 2499.57         the same pad as a pin shape

``scripts/abstract_pins.py`` moves the abstract's wires that touch a pin into that pin, and it wrote
them back with six significant digits. Above 1000 um that drops the last digit of a 5 nm coordinate, so
the top's router saw each joined pad up to 5 nm off and left a sliver against the real one. The script
now writes the coordinates as the abstract gave them. In the new abstract 296 of the joined shapes
changed, each by 5 nm. A check of the band from y = 2535 to 2550 um in the merged GDS (space and notch
of 0.21 um on Metal2 and Metal4) finds 178 and 20 markers on run T10 and none on run T14. The whole
sign-off's DRC on run T14 is in ``runs/signoff_runs.rst``.

A seventh core chain
--------------------

The top's six core chains hold 1,385 flops against about 1,200. A seventh chain (scan ports 59:0, the
APB chain moved to 59) gave chains of 1,187, but the netlist with it placed differently, and none of
four layouts met the routing and hold-buffer targets together:

.. list-table::
   :header-rows: 1

   * - run
     - core chains
     - placement density
     - lookup registers delayed
     - global overflow
     - hold buffers
   * - T12
     - 7
     - 0.50
     - all ports
     - 10,410 (not routed)
     - 1,556 at the tree, 3,556 at global routing
   * - T12b
     - 7
     - 0.45
     - all ports
     - 14, routed clean
     - 4,404 (3.20% of the cell area)
   * - T13
     - 7
     - 0.45
     - ports 0 and 3
     - 1, routed clean
     - 2,899 (2.09%)
   * - T13b
     - 7
     - 0.50
     - ports 0 and 3
     - 9,103 (not routed)
     - 1,153 at the tree
   * - T14
     - 6
     - 0.50
     - all ports
     - 0, routed clean
     - 1,122 (0.83%)

At 0.50 the seven-chain placement packed the displacement table's read multiplexers below the filter
SRAM, and the tree's hold repair put 1,484 buffers on their inputs there, so the horizontal routes over
that area overflowed. At 0.45 the strip routed, but the last hold repair on wires extracted with the
kit's via resistances found 535 ends under its 0.05 ns margin, 295 of them short of hold (75 and 2 on
run T14), and padded them with up to eleven buffers each, most of them the lookup's port registers of
ports 2 and 3. Delaying only the far
ports' lookup registers took a third of those away, not enough. The sign-off's slack check met setup
and hold on the T12b layout (+0.264 ns and +0.047 ns), so timing did not decide it. The chain
length stays listed (``floorplan_scan_length_tsn_switch``), and run T14 is the frozen top.

Run T14
-------

Run T14 is run T10's flow on the corrected abstract, with the RTL of run T10 and the top's bench case
added since. It routes with no overflow and no router violation.

.. list-table::
   :header-rows: 1

   * - figure
     - run T10
     - run T14
   * - global overflow
     - 5
     - 0
   * - setup, layout tool (slow, extracted)
     - -0.127 ns
     - -0.630 ns
   * - hold, layout tool (fast)
     - +0.065 ns
     - +0.070 ns
   * - sign-off slack check
     - setup +0.313 ns, hold +0.062 ns
     - setup +0.240 ns, hold +0.071 ns
   * - flat timing, setup slow and hold fast
     - +0.367 ns, +0.057 ns
     - +0.280 ns, +0.062 ns (shift hold +0.018 ns)
   * - register arrivals from their mean, slow and fast
     - 363 ps, 198 ps
     - 246 ps, 172 ps
   * - hold buffers
     - 1.34%
     - 0.83%

::

    T14, --only slack:  PASS  slack  42 of 42 items passed, 245 s
                        figures: period_ns=6.4 setup_slack_ns=0.24 hold_slack_ns=0.07072

The layout tool's own margin reads this layout 0.87 ns below the sign-off at the slow corner, worst on
the meter's software command into its product registers. At the routing stage, with both corners loaded,
it reads -1.298 ns on port 3's lookup request into ``held_key``. A timing run on the sign-off's extracted
wires of the T12b layout gave every lookup port register at least 0.93 ns of slack.

Every chain of both levels shifts clean, and both levels' last netlists are equivalent to the RTL. The table SRAMs' clocks lead their register leaves by 2.271 to 2.306 ns at the slow corner, so the filter
SRAM's is 6 ps over the specification's 2.3 ns (listed as ``sram_lead_tsn_switch``; the paths it bounds
meet setup at the sign-off).

Kit-update ECO
--------------

The partition's ECO is unchanged (its inputs are those of run P5). The top's ECO of run T14 changes
25.75% of its standard cells (15,187 of 58,986), leaves no withdrawn cell and routes with no violation,
and its hold buffers take 1.24% of the cell area.

::

    ECO top, --only slack,frozen:
    PASS  frozen       5 of 5 items passed, 114 s
    PASS  slack        42 of 42 items passed, 228 s
    figures: period_ns=6.4 setup_slack_ns=0.1873 hold_slack_ns=0.066861

The flat timing of both ECO databases gives setup +0.093 ns at the slow corner and hold +0.060 ns at the
fast one (+0.017 ns in the shift mode), with register arrivals within 245 ps and 205 ps of their mean
(listed).

Sign-off
--------

The top's whole sign-off on run T14 gave ``SIGNOFF OPEN`` with the die goal as its only open item (29
checks passed, DRC among them), and the partition's ECO database passed its whole sign-off
(``runs/signoff_runs.rst``). The top's ECO database passed 30 checks of its whole sign-off and failed the die goal alone, because
the pending list named that goal only for the frozen configuration; the row for the ECO's configuration
was added after the run.
