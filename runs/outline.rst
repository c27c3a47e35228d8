Outline at two traffic classes
==============================

The outline was computed again with ``scripts/outline.py`` from the syntheses of the RTL with
``TRAFFIC_CLASSES`` at 2 and the timing changes of this revision. Two things changed in the way it is
counted, both from what the layout runs showed.

* Every flop counts at the area of the scan twin that replaces it after the floorplan
  (``sg13g2_sdfrbpq_1`` is 63.5 um2 against 49.0 for ``sg13g2_dfrbpq_1``), because starting
  utilization is that of the netlist that is placed. This adds about 0.19 mm2 to each partition.
* The top's strip is 455 um high rather than 340. On the trial netlist a 338 um strip overflowed by
  about 17,000 tracks in global routing, nearly all horizontal, and a 455 um strip by about 1,500
  (``runs/routing_bring_up.rst``).

.. list-table::
   :header-rows: 1

   * - item
     - cells
     - area (um2)
   * - partition cells, flops as scan flops
     - 80,539
     - 1,494,132
   * - partition SRAMs
     - 6
     - 515,391
   * - top's own cells, flops as scan flops
     - 21,201
     - 545,151
   * - top SRAMs
     - 3
     - 235,850
   * - all levels
     -
     - 8,819,094
   * - core at 63%
     -
     - 13,998,562

A 3:2 core of that area with 5 um margins gives a die of 4594 x 3066 um (14.1 mm2). With 20 um side
margins, 20 um channels, the 10 um gap at the south edge and the 455 um strip, each partition is
1123.5 x 2601 um, and its cells and SRAMs fill 68.8% of it. These are the values in
``flow/tsn_port/setup.tcl`` and ``flow/tsn_switch/setup.tcl``. The die is twice the 7 mm2 goal, which
stays open in ``signoff/pending``: at two classes, the lowest accepted value, the partition has about
2.9 times its planned 28,000 cells.
