Routing bring-up on the trial netlist
=====================================

The clock and routing stages were brought up on the synthesized netlists of commit 10ab3e9 (eight
traffic classes) before the RTL's timing work, to find what stops a level from routing. Each run went
from the floorplan through the clock tree to global routing, and the partition on to detailed routing,
on three cores.

Partition: a wall of vias
-------------------------

The first global route of the partition overflowed by 54,206 tracks. Over 6,600 of the congested
gcell edges had no vertical capacity at all, and they lay in rows every 90.72 um, under the Metal5
supply straps. Each strap lay on a rail of its own net and was joined to it along its whole length, so
the via stacks from Metal1 to Metal5 formed a wall on Metal2 to Metal4 that no vertical wire could
cross. A 21% wider outline at a placement density of 0.62 overflowed just as much (57,241 tracks),
which ruled out crowding as the cause.

The core grid now has only the rails and the TopMetal1 straps, joined at their crossings; Metal5
carries supply only in the SRAMs' grid. Metal5 straps that are not joined to the rails leave the rails
beneath them without a strap (PDN-0179), so they were dropped rather than moved.

.. list-table::
   :header-rows: 1

   * - partition grid
     - global overflow (tracks)
     - detailed route
   * - Metal5 straps joined to the rails
     - 54,206
     - not run
   * - same, outline 1300 um wide, density 0.62
     - 57,241
     - not run
   * - rails and TopMetal1 only
     - 0
     - 0 violations, 25 s on 3 cores

With the new grid the partition's clock tree put the SRAM clock pins 1.03 to 1.14 ns ahead of their
wrapper registers at the slow corner and 0.36 to 0.47 ns at the fast one, against the plan's 0.85 and
0.35 ns. The register tree has 12,946 sinks, 2,135 buffers and a latency of about 2.0 ns at the slow
corner. Setup slack after routing was -2.35 ns, from the RTL's long paths, which the timing work
addresses.

The partition's routing also moved three things that were wrong but not the cause: the platform's
track file crossed the sites' grid (vertical Metal2 tracks at 0.42 um), the outer egress banks faced a
30 um slot without rows, and the crossbar-output pins stood above the bank columns.

Top: the partition's abstract and the strip
-------------------------------------------

The top's global route overflowed by 113,772 tracks. Most of it came from the PCS nets: the
partition's abstract closed every layer up to its edge, pins included, and the router reached each
PCS pin by a detour, some of them over a whole partition. With the abstract written with its edge
in detail (``write_abstract_lef -edge_detail 5``) and the strip's routing adjustments eased, the
overflow fell to 32,699 tracks.

.. list-table::
   :header-rows: 1

   * - top
     - global overflow (tracks)
   * - abstract closed to the edge, Metal3 held back by 0.3
     - 113,772
   * - same, Metal3 held back by 0.05
     - 59,196
   * - abstract with its edge in detail
     - 32,699

What remains is about 17,000 tracks of horizontal overflow in the strip, where the crossbar buses,
the lookup requests, the time bus and the register bus all run along a 338 um strip whose middle
is half taken by the lookup SRAMs, and about 15,000 on the PCS nets under the partitions, where hold
buffers that the top's clock tree made necessary stand away from the pins. The top has not yet routed
in detail. Not run: detailed routing of the top, DRC and LVS of either level.
