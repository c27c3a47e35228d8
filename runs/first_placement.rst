First placement
===============

Both levels were placed at the outline of ``first_synthesis.rst``. Each stage (floorplan with the
scan swap, power grid, global placement with chains stitched by location, repair and legal
placement) ran in the router on four cores, and the placed timing is at the slow corner with the SDC's
uncertainties, 5% derates and ideal clocks. Both placed netlists were proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - row use
     - scan chains
     - equivalence
   * - ``tsn_port``
     - -2.131
     - -494.8
     - -0.716
     - 79.6%
     - 4 of 3,225 flops
     - equal
   * - ``tsn_switch``
     - -1.737
     - -394.5
     - -0.706
     - 64.1%
     - 3 of 2,034 on ``clk``, 1 of 96 on ``apb_clk``
     - equal

The partition's worst paths start at the egress input register and end in the transmitter::

    Startpoint: u_eg.in_ctrl[10]$_DFF_PN0_
    Endpoint: u_mm_tx.u_select.express_cut_through$_DFFE_PN0P_
       2.134    6.536 ^ _136065_/Y (sg13g2_a22oi_1)
                                     8.007   data arrival time
                                    -2.131   slack (VIOLATED)

This is the bypass from the egress input register to the transmitter in one cycle. One weak gate
there drives 93 fF and takes 2.1 ns, so part of the miss is a wire that repair has not yet cut.
At the top the worst paths run from a partition's lookup request, by its timing view, to the
address registers of the table SRAMs (``u_psfp.u_tables.u_meter_ram.addr_q[6]``), across half the
die. Hold misses at both levels are the SRAMs' 0.95 ns hold time on their inputs with ideal
clocks, which the SRAM clock tapped 0.9 ns early in the clock tree is meant to take up.

.. image:: tsn_port_place.png

.. image:: tsn_switch_place.png

Not checked yet: clock tree, routing, congestion and DRC. ``signoff run --early`` passed sdc,
constrained and exceptions on the partition only with port budgets that ``signoff/tsn_port.toml``
does not hold yet, and fails sdc at the top until its configuration gives budgets for the scan
ports and for the shift mode.
