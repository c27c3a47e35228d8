First routed partition and global route of the top
==================================================

Both levels were built by ``make route`` from commit 58fbb73 (two traffic classes, the outline of
``outline.rst``), four threads a stage. The partition ran through detailed routing; the top stopped
after global routing, because it overflowed. Timing is the router's own, at the slow and fast corners
with 5% derates and the SDC's uncertainties; after routing it is on extracted wires.

.. list-table::
   :header-rows: 1

   * - level, stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow (tracks)
     - router violations
   * - ``tsn_port``, placement
     - +0.108
     - 0
     - -0.716 (ideal clocks)
     -
     -
   * - ``tsn_port``, clock tree
     - +0.006
     - 0
     - +0.050
     -
     -
   * - ``tsn_port``, routed
     - +0.002
     - 0
     - +0.061
     - 1
     - 0
   * - ``tsn_switch``, placement
     - -0.939
     - -28.8
     - -0.643 (ideal clocks)
     -
     -
   * - ``tsn_switch``, clock tree
     - -3.580
     - -386.7
     - +0.021
     -
     -
   * - ``tsn_switch``, global route
     - -7.279
     - -892.5
     - +0.006
     - 23,513
     - not run

Partition
---------

The register tree has 13,604 sinks, a latency of 1.42 to 1.48 ns and 56 ps of skew at the slow corner::

    [INFO CTS-0901]  Latency 1424.1 - 1479.8 ps, skew 55.7 ps, largest slew at a register 88.0 ps

The SRAMs' early branch leads their wrapper registers by 1.04 to 1.11 ns at the slow corner and 0.40
to 0.48 ns at the fast one (``cts.sram_lead.txt``), against at least 0.85 and 0.35 ns. Hold repair
added 617 buffers after the tree and 201 on the global routes, none on an SRAM input. The worst routed
setup paths start at ``sid_rsp_*``, the lookup response, which meets a little logic ahead of its
first flop (+0.002 ns). Cell area is 2,162,360 um2 with the SRAMs, 76% of the core.

Top
---

The top's worst placed path is an SRAM read into its capture register (-0.939 ns with ideal clocks),
which the early SRAM clock covers (+1.54 ns of lead after the tree). After the tree the lookup from a
partition's request register to the stream tables' address registers is worst (-3.58 ns): the top's
registers spread over 1.0 ns, because the displacement table's 128 row clock gates are reached about
1.1 ns before the last register. On the global routes the PCS inputs are worst (-7.28 ns, for example
``pcs2_rxd[9]`` into ``u_port2``): the partitions' registers are clocked late against the top's mean
arrival, hold repair strings buffers on each PCS input, and with only one row under the partitions
they detour. These are the top's next work: the top's tree balanced against the partitions' latency,
and the lookup's cone placed beside the stream tables.

Not run: detailed routing of the top, its GDS, the whole sign-off of either level, DRC, LVS and IR
drop. The partition's routed netlist did not prove equal to the RTL within 1,800 s (inconclusive,
not diagnosed yet); listed as ``equiv_tsn_port``.

.. image:: tsn_port_route.png
