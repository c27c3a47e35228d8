Fourth route: the top's south edge, electrical classes and the lookup
=====================================================================

These runs start from run J (``runs/third_route.rst``, commit 978b0a8), whose whole sign-off failed on
setup, the south row's ground rail, antennas, slews and the unbuffered PCS ports. Figures are the
sign-off's own, with ``--only`` groups as named; the flow's figures carry the router's sign-off aim and
read slower on data paths.

Runs K and M: what each fix did to the rest
-------------------------------------------

Runs K and M were made in a second checkout on the RTL of run J and were not committed. Three changes
went in together:

- the TopMetal1 straps taken to the die edge (``-extend_to_boundary``), so that the ground straps in the
  channels reach the row under the partitions;
- an antenna diode (``sg13g2_antennanp``) beside every partition input except the clock and the PCS
  pins, placed after the clock tree, because the partition's abstract carries no gate area and the
  router's repair could not see the gates behind its pins;
- the partition output buffers kept at ``sg13g2_buf_4`` or larger and released after the tree, so that
  repair sees their wires.

Run K also moved the PCS hold buffers after the hold repair, from where the repair had piled them at
each partition's west corner to the row under their pins. Run M left them where the repair put them.
Excerpts of ``signoff run signoff/tsn_switch.toml --only timing,layout`` on run K::

    PASS  placement    3 of 3 items passed
    FAIL  grid         7 of 8 items passed
            fail pending/connected/VSS: nothing fails under the pending row tsn_switch:grid:connected/VSS: remove the row
    FAIL  antenna      1 of 2 items passed
            fail pending/nets: nothing fails under the pending row tsn_switch:antenna:nets: remove the row
    OPEN  electrical   16 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst remap42770/A2 2.566 ns (at most 2.507)
            fail port_buffers: 546 ports meet logic with no buffer or pad between
    FAIL  slack        37 of 42 items passed
            fail hold/func/fast_1p32V_m40C: -0.12929 ns (at least 0), pcs3_rxc[3] to u_port3/pcs_rxc[3]; 254 of 15380 endpoints miss
            fail setup/func/slow_1p08V_125C: -0.68592 ns (at least 0), pcs2_rxd[57] to u_port2/pcs_rxd[57]; 80 of 15391 endpoints miss
    FAIL  ir           2 of 3 items passed
            fail pending/drop/VSS: nothing fails under the pending row tsn_switch:ir:drop/VSS: remove the row

The grid, IR and antenna checks failed only on their pending rows, so the three fixes held. The slews
fell from five pins to one. Run M (``--only slack,electrical``) kept hold (+0.045 ns) but lost setup to
-1.316 ns on the register read data of port 0, and six slews came back::

    fail setup/func/slow_1p08V_125C: -1.3158 ns (at least 0), u_port0/cfg_rdata[10] to u_regs.bridge_rdata[10]$_DFFE_PP_/D; 111 of 15391 endpoints miss
    fail slew/func/slow_1p08V_125C: 6 pins over; worst remap42351/A1 3.443 ns (at most 2.507)

.. list-table::
   :header-rows: 1

   * - figure
     - run J
     - run K
     - run M
   * - setup, slow corner
     - -0.947 ns
     - -0.686 ns (PCS receive)
     - -1.316 ns (register read data)
   * - hold, fast corner
     - +0.044 ns
     - -0.129 ns (254 endpoints)
     - +0.045 ns
   * - slew pins over the limit
     - 5
     - 1
     - 6
   * - grid, IR, antenna
     - fail
     - pass
     - not run

Each change moved the top's clock tree, and the PCS receive inputs then needed hold buffers again. The
hold repair put them near each partition's west corner, up to 400 um from their pins, which cost setup;
moved to their pins (run K) the wires became short and hold was lost. Flat timing of run K found the
receive hold met by 0.108 ns at the fast corner: the partition's timing view cannot credit the clock
path that the top and the partition share up to the partition's clock pin, so the hierarchical check
reads those paths 0.10 to 0.13 ns short. The cause is that the partition's PCS port registers were
clocked 0.19 ns ahead of its mean arrival, so its hold margin on the receive pins had to come from the top.
The fixes that follow therefore move receive hold into the partition and give the die ports a band of
their own. No picture was kept of runs K and M.

Run P1: the partition with twelve chains, its PCS registers at the mean and receive hold at its pins
----------------------------------------------------------------------------------------------------

The partition was laid out again from commit dc368db (commit e63fca2 adds only the testbench) with
three changes:

- twelve scan chains of 1,145 to 1,146 flops in place of four of 3,436, stitched by location;
- the PCS receive wires' buffers and hold buffers stacked in the rows right above their pins, and the
  receive inputs' minimum delay taken from -0.15 ns to 0.0, derived from flat timing with the buffer
  under each die pin;
- each SRAM's clock tap placed midway between the clock port and the macro, and PCS registers that
  the tree clocks early given one more buffer ahead of their leaf.

Before, the hold repair put 8 to 10 buffers on each receive wire, up to 115 um from the pin; now each
carries 4, within 9 um of it. The gate-list SRAM's lead at the fast corner rose from 0.343 to 0.483 ns
(``cts.sram_lead.txt``)::

    corner sram                                     macro_late regs_min regs_max     lead
    slow   u_gate.u_list_ram.u_macro                     0.722    1.788    1.805    1.066
    fast   u_gate.u_list_ram.u_macro                     0.318    0.800    0.830    0.483

The PCS registers lie within 24 ps of the mean register arrival at both corners
(``cts.pcs_arrival.txt``)::

    corner group       count     mean      min      max  average
    slow   receive        72    1.890   -0.023    0.001   -0.008
    fast   receive        72    0.858   -0.007    0.009   -0.000
    slow   transmit       72    1.890   -0.024    0.013    0.003
    fast   transmit       72    0.858   -0.004    0.011    0.006

The flow's routed timing, one corner a session, reads -0.197 ns of setup at the slow corner on the
lookup response into the frame-end length register (``sid_rsp_action[0]`` to ``u_ing.sid_end_length[9]``,
18 levels of logic into a register clocked 0.2 ns before the mean), and the sign-off reads it met.
Excerpt of ``signoff run signoff/tsn_port.toml --only slack,electrical``::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=6.4 setup_slack_ns=0.046647 hold_slack_ns=0.096988

Global routing left 7 tracks of overflow and the detailed router no violation.

Runs P2 and T1 to T5: the top with the registered lookup and the south band
---------------------------------------------------------------------------

Run T1 took the top through the flow on the RTL with the registered lookup request (commit 2308ddc),
the registered read data of the partitions, the twelve-chain partition of run P1 and the south band.
It stopped at global routing with 532 tracks of overflow and 813 hold buffers, and the flow read
-1.87 ns of setup with both corners loaded, on the lookup's port registers behind the partitions'
requests. Timed one corner at a time after the tree, the same path missed by 0.23 ns, and the round
robin behind it into the SRAMs' early edge had 1.07 ns to spare::

    u_psfp.u_lookup.held_index[3][4]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.15    8.37   -0.23 (VIOLATED)
    u_psfp.u_tables.u_sid_ram.u_macro/A_ADDR[3] (RM_IHPSG13_1P_256x64_c2_bm_bist)    7.10    6.02    1.07 (MET)

Run T2 clocked the lookup's port registers about 0.3 ns later (two buffers ahead of their leaves) and
gave the strip 60 um more height at a placement density of 0.62. The groute figure with both corners
loaded rose from -1.87 to -1.30 ns, and the overflow stayed at 534 tracks, every edge one track over
the held-back capacity with free tracks still. Detailed routing of that database closed in four minutes
with ten Metal4 spacing faults, all at the partitions' time pins on their north edge, which the scan
pins had packed at 0.96 um.

Run P2 moved the partition's scan and test pins to the east end of its north channel and gave the time
pins their room back, and the timing views are now written without the layout tool's sign-off aim: with
it the partition's view gave a minimum period of 6.64 ns, against 6.4 ns that the partition's own
sign-off met with 0.047 ns to spare (5.80 ns without it). The partition routed with 8 tracks of overflow,
no router violation, setup +0.151 ns and hold +0.186 ns at the slow corner, +0.705 and +0.051 ns at the
fast one.

Run T3 routed the top on the views of P2, with detailed routing allowed up to 1,000 tracks of overflow:
11 tracks, no router violation. One corner a session it missed setup only on PCS transmit outputs
(-0.180 ns at ``pcs3_txd[54]``), behind the ``sg13g2_dlygate4sd1_1`` that each transmit port had been
given for hold. With the partition's transmit registers now at its mean arrival the transmit ports kept
0.22 ns of hold at the fast corner without them, so run T4 removed the delay cells: setup +0.024 ns and
hold +0.232 ns at the slow corner, +0.981 and +0.037 ns at the fast one. Excerpt of
``signoff run signoff/tsn_switch.toml --only slack,electrical,grid,ir,antenna,placement,routing`` on T4::

    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    OPEN  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_psfp.u_tables.u_sid_ram.u_macro/A_DIN[10] 0.6883 ns (at most 0.5952)
    FAIL  slack        42 of 43 items passed
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row tsn_switch:slack:setup/func/slow_1p08V_125C: remove the row
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    figures: ... setup_slack_ns=0.28221 hold_slack_ns=0.011955

The sign-off met setup and hold everywhere. The one slew was at a table SRAM's data pin, whose wrapper
register also started a scan chain: its next flop stood about 800 um away, and an ``sg13g2_inv_16``
drove both. Run T5 gives the other loads of every table SRAM input net a buffer of their own (80 nets).
In run T5 the route-stage repair rebuilt two of those nets to drive a far scan load again, and the
sign-off found 0.74 and 0.65 ns at ``u_sid_ram`` ``A_DIN[49]`` and ``A_DIN[52]``; otherwise its slack
check passed (setup +0.313 ns, hold +0.017 ns).

Run T6: the 3:2 outline again
-----------------------------

The 60 um taller strip of T2 broke the 3:2 outline that the floorplan check holds
(``die 4594 x 3158 um is not 3:2``), and it had not moved the strip's overflow, so run T6 takes the die
back to 4594 x 3098 um and keeps the other changes. It routed with no overflow and no router violation.
Timed one corner a session, the flow reads -0.073 ns of setup at the slow corner on two endpoints, the
lookup response's maximum SDU from the allocator's register to port 0's pins 2.3 mm away, and hold
+0.207 ns; at the fast corner setup +1.131 ns and hold +0.053 ns. The sign-off reads the top met. Excerpt
of ``signoff run signoff/tsn_switch.toml --only slack,electrical,grid,ir,antenna,placement,routing``
(from a second checkout whose pending list still held two rows that this layout closes)::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    FAIL  electrical   19 of 20 items passed
            fail pending/slew/*: nothing fails under the pending row tsn_switch:electrical:slew/*: remove the row
    FAIL  slack        42 of 43 items passed
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row tsn_switch:slack:setup/func/slow_1p08V_125C: remove the row
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    figures: die_area_um2=1.4232e+07 ... setup_slack_ns=0.39878 hold_slack_ns=0.03169

Both rows are removed. IR drop is 0.048% on VDD and 0.053% on VSS, with ideal supplies over the
TopMetal2 pins. Flat timing (``make flat``) meets hold at both corners, with 0.407 and 0.102 ns on the
PCS receive paths, and setup everywhere but on the same lookup response, which reads -0.218 ns flat at
the slow corner: the sign-off times the top on the partition's view, and flat timing on the partition's
own wires. The lookup's port registers stand 0.3 ns after the mean, so the slow corner's arrivals spread
to 271 ps (every other register within 89 ps); both are listed. The hold buffers take 2.32% of the
top's cell area (2,836 buffers), mostly on the PCS receive wires in the band, because the top's timing
of the partitions' views reads receive hold short; that is listed too.

.. list-table::
   :header-rows: 1

   * - figure
     - run J
     - run T6
   * - setup at the sign-off, slow corner
     - -0.947 ns
     - +0.399 ns
   * - hold at the sign-off, fast corner
     - +0.044 ns
     - +0.032 ns
   * - slew pins over the limit
     - 5
     - 0
   * - PCS ports without a buffer
     - 554
     - 0
   * - grid, IR, antenna
     - fail
     - pass
   * - global overflow, router violations
     - 0, 0
     - 0, 0
   * - hold-buffer share of cell area
     - 0.24%
     - 2.32%

.. image:: fourth_route_tsn_switch.png

Not run on these layouts: the top's whole sign-off, and the kit-update ECO with its sign-offs.
