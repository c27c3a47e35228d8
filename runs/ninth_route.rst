Ninth route: both levels laid out again with the line-rate mends
================================================================

This revision mends five faults at the ports (the ingress queue and FIFO behind an input at line rate,
line rate through the egress buffer, the egress page release, and floods of short frames), so both levels
were synthesized and laid out again from their RTL, and the kit-update ECO was run again on the new
layouts. The RTL changes are described in ``doc/spec.rst``. Four runs decided something: P6 and T15 on
the first netlists, P7 on a synthesis at high effort, and T16 and T17 on the top's clock tree.

The partition's size at the default synthesis effort
----------------------------------------------------

Run P6 routed clean (1 track of global overflow, no router violation, setup +0.217 ns and hold +0.076 ns
on extracted wires), but its whole sign-off stopped on two checks after eleven had passed:

::

    FAIL  size         1 of 2 items passed, 19 s
            fail cells: 84187 cells (at most 84000), buffers and ties aside; 56000 planned
    FAIL  structure    6 of 7 items passed, 98 s
            fail constant_output: 6 constant outputs not listed under [[allow]] what = "constant_output":
            xbo_credit_near[2], xbo_credit_near[3], ...

The mends added 1,439 cells and 215 registers to the partition (the queue of early lookup decisions,
the second credit's counters, the fifth read-out place of the ingress queue, the walk queue of dropped
frames). The size check allows 84,000 cells beside the locked ceiling of 56,000. Synthesis at high
effort, which also builds at the default effort and keeps the better, gave 83,158 (87,569 with buffers
and ties, 0.6% less area, the same estimate of the clock) and is now the synthesis of both levels. The
second credit's bits of classes 2 to 7 are tied low at two classes, as the first credit's are, and are
allowed in both partition configurations. The run was stopped after those two results.

A late branch at the top, and a clock-tree change tried and taken out
---------------------------------------------------------------------

On run T15 the top's flat timing met, but the kit-update ECO on it failed hold at the fast corner by
0.296 ns on scan paths into the registers of meter entry 7, and setup at the slow corner by 0.118 ns
across the partition boundary. The clock path showed the cause:

::

    clkbuf_leaf_4_clk/X                          1.054
    u_psfp.u_meter.g_entry[7].u_fields_gate/GCLK 1.464   (0.410 ns; entry 3's gate 0.104 ns)

The tree builder had hung this clock gate on a leaf buffer 887 um away, beside three gates of the
crossbar's port-0 lane, so the gate's whole branch came 0.4 ns late. In the frozen layout the hold repair
covered it with chains of up to 12 buffers (hold buffers 1.55% of the top's cell area); the ECO takes out
hold buffers with slack to spare and has no delay cells, and was left with the violations.

Run T16 moved every clock gate more than 100 um from its leaf to the nearest leaf with room (27 gates).
That undid the builder's own balance, which taps gates early for their subtrees: register arrivals
spread to 792 ps at the slow corner and the top took 8,050 hold buffers (5.63%, against 2%). The change
was taken out. Run T17, on the netlist at high effort without it, came out without such a branch: its
latest registers are the lookup port registers that are clocked late on purpose, and its ECO meets hold.
The cause is not mended in the flow, so a later placement can bring such a branch back; the check of
hold-buffer area and the ECO's flat timing would show it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - P5 / T14 (before)
     - P7 / T17
   * - partition cells, registers
     - 87,850, 15,009
     - 87,569, 15,224
   * - top cells, registers
     - 33,523, 8,405
     - 33,011, 8,457
   * - routing (global overflow, router violations)
     - partition 1, 0; top 0, 0
     - partition 1, 0; top 18, 0
   * - partition on extracted wires (layout tool)
     - setup +0.384 ns, hold +0.067 ns
     - setup +0.203 ns, hold +0.070 ns
   * - top on extracted wires (layout tool, with its margin)
     - setup -0.630 ns, hold +0.069 ns
     - setup -0.750 ns, hold +0.071 ns
   * - hold buffers, partition and top
     - 0.46%, 0.83%
     - 0.37%, 0.81%
   * - flat timing, setup slow and hold fast (shift)
     - +0.280 ns, +0.062 ns (+0.018 ns)
     - +0.236 ns, +0.018 ns (+0.003 ns)
   * - register arrivals against their mean, slow and fast
     - 246 ps, 172 ps
     - 314 ps, 162 ps
   * - SRAM clock lead, partition (slow, fast)
     - 1.146 to 1.237 ns, 0.486 to 0.536 ns
     - 0.938 to 1.021 ns, 0.401 to 0.449 ns
   * - SRAM clock lead, top (slow, fast)
     - 2.271 to 2.306 ns, 0.962 to 1.018 ns
     - 2.126 to 2.167 ns, 0.902 to 0.935 ns
   * - ECO: cells changed, partition and top
     - 29.17%, 25.75%
     - 26.71%, 21.58%
   * - ECO: hold buffers, partition and top
     - 0.55%, 1.24%
     - 0.44%, 0.88%
   * - ECO flat timing, setup slow and hold fast (shift)
     - +0.093 ns, +0.060 ns (+0.017 ns)
     - -0.036 ns (listed), +0.032 ns (+0.010 ns)
   * - ECO register arrivals, slow and fast
     - 245 ps, 205 ps
     - 307 ps, 179 ps

The partition's placement misses setup by 0.033 ns on ideal clocks (egress bank reads into their
registers, which the early SRAM clock serves once the tree is built), so the row of earlier runs is
listed again. The top's SRAM clock lead is now within the specification's 2.3 ns, and its row left the
list. The ECO databases' flat timing misses setup by 0.036 ns at the slow corner inside each partition,
from the transmitter's PTP stage into a port register, with the updated kit's wire capacitance and the
kit's via resistance (listed; the partition ECO's whole sign-off was not run on this layout). Every
chain of both levels shifts clean, and both levels' last netlists are equivalent to the RTL
(``make own``, ``make equiv``).

Sign-off
--------

The whole sign-offs of these layouts are in ``runs/signoff_runs.rst``.
