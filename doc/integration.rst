Integration notes
=================

These notes are for the chip team that places ``tsn_switch`` beside the SerDes, the PCS and the CPU subsystem. The block is 4594 x 3098 um, with its four ``tsn_port`` partitions as columns along the south edge and the top's own logic in a strip along the north edge. The block's behaviour at its pins is in ``interface.rst``.

Pins
----

Signal pins are on Metal2 and Metal4, on the south and north edges only. The PCS ports of port *N* are on the south edge under partition *N*, ports 0 to 3 from west to east, with each port's receive pins under the west part of its column and its transmit pins under the east part. Each group of 72 pins is on Metal2 at a 6.24 um pitch, the control bits first and then the data bits, from bit 0 at the west (``pcs0_rxc[0]`` at x = 65.28 um, ``pcs0_rxd[0]`` at 115.20 um). Each PCS pin lies straight below the partition's own pin, and the partitions start 42 um above the die edge. Between them a band of eight rows runs along the south edge (y = 7.56 to 37.8 um), and every PCS pin has a buffer of its own there, under the pin. Most transmit buffers are upsized during repair. The hold buffers that repair adds on the receive inputs stand in the band too, under their pins, so a receive input may pass them after its buffer on its way up.

``clk``, the resets, the APB port and ``irq`` are in a gap of 120 um at the centre of the north edge, between the top's SRAMs. The scan and test pins are at the west end of the north edge. Coordinates are those of the top's DEF and LEF view, in um from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - x
     - layers
   * - ``pcs0_rx*``, ``pcs0_tx*``
     - south
     - 65.28 to 508.32, 626.88 to 1069.92
     - Metal2
   * - ``pcs1_rx*``, ``pcs1_tx*``
     - south
     - 1208.64 to 1651.68, 1770.24 to 2213.28
     - Metal2
   * - ``pcs2_rx*``, ``pcs2_tx*``
     - south
     - 2352.00 to 2795.04, 2913.60 to 3356.64
     - Metal2
   * - ``pcs3_rx*``, ``pcs3_tx*``
     - south
     - 3495.36 to 3938.40, 4056.96 to 4500.00
     - Metal2
   * - ``clk``
     - north
     - 2296.8
     - Metal4
   * - ``apb_*``, ``apb_clk``, ``apb_rst_n``, ``rst_n``, ``irq``
     - north
     - 2242.1 to 2351.5
     - Metal2, Metal4
   * - ``scan_in*``, ``scan_out*``, ``scan_en``, ``test_mode``
     - north
     - 46.6 to 367.2
     - Metal2, Metal4

The PCS budget is 65% of the period outside the block in each direction (4.16 ns), counted from the mean clock arrival at the block's port registers. The PCS gearbox launches late and captures beside the SerDes, so the block leaves about 2 ns from its south edge to its port registers.

Clock and reset
---------------

``clk`` enters at the north centre and is distributed inside the block. The chip's clock tree must deliver it to that pin with the latency that the block's timing view assumes. ``apb_clk`` is asynchronous to ``clk`` and has its own pin. Both resets are asserted asynchronously and released inside the block through synchronizers, and each must be held low for at least 200 ns. They may be asserted in any order, alone or together.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the top's TopMetal2 straps, which run east to west across the whole die. The top joins each partition's TopMetal1 pins to these straps with a via at every crossing, and builds its own grid in the strip and the channels. TopMetal2 is the kit's top metal, so the chip's supply joins the straps on that layer.

.. list-table::
   :header-rows: 1

   * - level
     - net
     - pins
     - layer
     - straps
   * - ``tsn_switch``
     - ``VDD``
     - 51 straps
     - TopMetal2
     - 4 um wide, east to west, one centred at y = 27.56 um over the south band, then every 60 um from y = 107.56 um
   * - ``tsn_switch``
     - ``VSS``
     - 52 straps
     - TopMetal2
     - 4 um wide, east to west, one centred at y = 13.56 um over the south band, then every 60 um from y = 77.56 um
   * - ``tsn_port``
     - ``VDD``
     - 37 straps
     - TopMetal1
     - 2.2 um wide, south to north, every 30 um with the first centred at x = 33.08 um
   * - ``tsn_port``
     - ``VSS``
     - 37 straps
     - TopMetal1
     - 2.2 um wide, south to north, every 30 um with the first centred at x = 18.08 um

The chip feeds the block from supply bumps on a 240 um square grid over the die, ``VDD`` and ``VSS`` alternating like a checkerboard, the first centred 120 um from the die's south-west corner. Each bump lands on the nearest TopMetal2 strap of its net, at most 30 um from the bump's centre, which gives 114 feed points for each net. A partition is fed where the top's TopMetal2 straps cross its TopMetal1 pins, at the top's vias there: 1,517 points for each net, the same in all four instances. A chip plan with other bumps changes these points, and the drop must then be measured again.

The static drop of 3% per rail is shared out as 1.5% in the top and 1.5% in a partition, because the drops of the two levels add. The sign-off's IR check takes the feed points above as its sources (``signoff/tsn_switch.feeds.toml`` and ``signoff/tsn_port.feeds.toml``, written by ``make feeds`` with ``scripts/feed_points.py`` from the top's routed DEF, and compared with it by ``make check``). The top's check counts each partition as a load at its own run's power, so the two figures add for a cell in a partition.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - ``tsn_port``
     - 1.5%
     - 0.060% on ``VDD`` (0.72 mV) and 0.055% on ``VSS`` (0.66 mV)
     - whole sign-off of the partition on run P5 (``runs/signoff_runs.rst``)
   * - ``tsn_switch``
     - 1.5%
     - 0.340% on ``VDD`` (4.08 mV) and 0.356% on ``VSS`` (4.27 mV), the partitions' current included
     - whole sign-off of the top on run T14 (``runs/signoff_runs.rst``)

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, once for the frozen design (the routed ``route.odb`` of each level) and once for the kit-update ECO (``eco.odb``, ``doc/eco.rst``). Each level gets a folder of its own, ``build/handoff/frozen/LEVEL`` and ``build/handoff/eco/LEVEL``, with the same file names in both. ``make handoff-frozen`` and ``make handoff-eco`` build one variant, ``make handoff-frozen-tsn_port`` and the like one level, and every file is a target of its own, for example ``make build/handoff/eco/tsn_switch/tsn_switch.fast.lib``. A view is copied again whenever the content of its source changes.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - frozen source and target
     - ECO source and target
   * - layout
     - ``LEVEL.gds``
     - ``build/LEVEL/LEVEL.gds`` (``make gds-LEVEL``)
     - ``build/LEVEL/LEVEL_eco.gds`` (``make eco-gds``)
   * - abstract
     - ``LEVEL.lef``
     - ``build/LEVEL/LEVEL.lef`` (``make views`` for the partition)
     - ``build/LEVEL/LEVEL_eco.lef`` (``make eco-views`` for the partition)
   * - timing, slow and fast corners
     - ``LEVEL.slow.lib``, ``LEVEL.fast.lib``
     - ``build/LEVEL/LEVEL.CORNER.lib`` (``make views`` for the partition)
     - ``build/LEVEL/LEVEL_eco.CORNER.lib`` (``make eco-views`` for the partition)
   * - routed netlist
     - ``LEVEL.v``
     - ``build/LEVEL/route.v``
     - ``build/LEVEL/eco.v``
   * - parasitics, slow and fast corners
     - ``LEVEL.slow.spef``, ``LEVEL.fast.spef``
     - ``build/signoff/LEVEL/parasitics/CORNER.spef``
     - ``build/signoff/LEVEL_eco/parasitics/CORNER.spef``
   * - constraints, functional and shift modes
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``constraints/LEVEL.MODE.sdc``
     - the same files

The GDS holds the cells' and SRAMs' own layouts, and the top's holds the partition's. The Liberty views are written one corner a session, on wires extracted from the routed layout, from the functional SDC without its ``set_driving_cell`` lines, because a driving cell on the clock port would be counted into every arc. The top's views (``flow/top_views.tcl`` for the frozen layout, the ECO's view step in ``flow/eco.tcl`` for the other) read the partition's views of the same corner. Where the extractor refuses a layout, no timing view is written. The partition's abstract, and the top's from the ECO's view step, keep the real shapes within 5 um of the edge and close the rest. The top's abstract of the frozen layout merges nearby shapes of each layer into blockages instead.

The SPEF is the sign-off's own extraction, which uses the kit's extraction rules and its own via resistances, so it differs from the flow's extraction behind the Liberty views. It is copied from the level's last sign-off run (``signoff run signoff/LEVEL.toml``, or ``signoff/LEVEL_eco.toml`` for the ECO), from ``parasitics/slow_1p08V_125C.spef`` and ``parasitics/fast_1p32V_m40C.spef`` in its output folder. If that run has not been made, the rule fails and names it. A run written elsewhere with ``--out`` is named on the command line, as in ``make handoff SIGNOFF_OUT_tsn_port=DIR`` (``SIGNOFF_OUT_tsn_port_eco`` and so on for the others). Note that the rule copies whatever the last run left, so the sign-off must be run again after any change to the layout.

The netlist is the one written with the routed database. It has no supply pins, and the fill cells appear in it as instances without connections. The SDC files are the ones that the sign-off reads. They source the sign-off's ``sdc.tcl`` for ``at_mean_arrival``, which gives the port budgets their reference at the mean clock arrival, so a reader without that file must replace those lines.
