Third route: a clean top, budgets across the levels
===================================================

These runs took both levels through the flow on the RTL of commits 0f53aad to c8d6a13 (two-context
ingress queue, meter debits, a register access copy and a reset register for each partition), four
cores a level. Runs A to G were made in a second checkout while the changes were tried; run H is the
layout of commit c8d6a13, from a checkout of that commit, and gave the same figures as G. Run I takes back the useful skew of F to H. Figures are
worst setup slack (WNS) and total negative slack (TNS) at the slow corner, hold at the fast corner, and
global-route overflow in tracks. From run C on, the last stage is also timed one corner a session
(``flow/report.tcl``), which is what the checks now judge.

The PCS pins (run A)
--------------------

The top's 28 router violations all lay where its PCS wires met the partitions' pins. The partition's
router joined each 0.72 um pin 0.32 um from the edge, the abstract showed that joint as a blockage,
and the top's router had only the outer 0.32 um of the pin to land on::

    violation type: Metal Spacing
        srcs: net:pcs0_rxd[1] inst:u_port0
        bbox = (207.7350, 10.2250) - (207.9450, 10.3200) on Layer Metal2

The pins now reach 1.5 um into the partition. The top routed with no violation in every run since.

The lookup request and the partition outputs (runs A, D to G)
-------------------------------------------------------------

The partition used its 2.0 ns for the request on a chain of small buffers (an inverter of size 1, one
of size 2, a buffer of size 4 and the port buffer of size 1 into 0.1 pF, 1.9 ns from the register to
the pin). The partition now keeps 1.5 ns and the top 4.9 ns; the partition still closes, and its arc
from the clock pin to ``sid_req_valid`` fell from 4.37 to 2.61 ns.

The stronger partition drivers then hid a long wire at the top (run D): their Liberty limit rose to
1.2 pF, the repair saw no limit broken, and the request drove 2 mm of strip unbuffered::

    1.547    u_port2/clk (tsn_port)
    0.482 pF 0.754   4.175   5.722 ^ u_port2/sid_req_group[2] (tsn_port)
    -2.058   slack (VIOLATED)

A buffer now stands at every partition output that stays in the strip (1,044). Setup repair on
placement estimates took 500 of them out again (run F, 0.6 pF on the same pin), so they are now left
as they are by the repairs (run G).

The register access and the reset (runs A to C)
-----------------------------------------------

With the PCS pins clean, the worst top paths of run A were the configuration bus and the reset: one
register at the centre drove the write data of all four partitions (-1.149 ns at the far one), and the
synchronized reset reached the far partitions 0.76 ns late for their 4.4 ns internal tree. Each port
now has its own copy of the access and each partition its own reset register, which the placer puts
beside the partition; neither family is among the misses since run C.

Parallel reads of the displacement table (run B)
------------------------------------------------

Reading the displacement table once for each port, ahead of the round robin, took the grant out of
the front of the lookup path and gained 0.3 to 0.5 ns in synthesis alone, for 4,973 more cells at the
top. The five read multiplexers sat where the strip is fullest: 16 tracks of global overflow at
x = 990 to 1080 um, all on the table's nets, and 76 router violations, so the extractor refused the
layout. The change was taken back.

Timing one corner a session (run C)
-----------------------------------

The routing stage reports with both corners loaded, for its hold repair. On run C's top that session
read -1.666 ns, and a session holding the slow corner alone read -0.83 ns on the same layout: the
partition's arc to ``sid_req_valid`` gave 2.843 ns against 2.571 ns, and every gate was a little slower.
The sign-off times one corner at a time, so the checks now judge ``final.CORNER.summary.txt``. The
flow's own repair still works on the two-corner figures, which is the safe side.

Top synthesis with the partition's view (run B on)
--------------------------------------------------

Top synthesis had read the partitions as black boxes, so every path from a partition (the lookup among
them) was untimed there and mapped for area. It now reads the partition's slow view.

Useful skew on the lookup (runs F, G)
-------------------------------------

The request reaches the lookup 5.8 ns into the cycle, after 1.6 ns of buffered strip, and the round
robin, the 128-entry displacement multiplexer and the index take 4.5 ns more. In runs F to H the SRAM
address registers and the first lookup stage got eight small buffers before their clock pins and were
clocked 0.75 to 0.83 ns after a neighbouring register at the slow corner, and the lookup's worst
endpoint went from -1.54 to -0.40 ns. The price showed in the checks of run H: hold repair put 5,742
buffers at the top (5.53% of its cell area, against 2%), nearly all in the fan-in of those 32
registers, and flat timing found them 0.80 ns from the mean arrival against the plan's 128 ps. The
skew was taken back in run I.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - partition routed (two corners / slow alone)
     - top placed / tree / routed two corners / routed slow alone
     - top overflow, router violations
   * - A
     - PCS pins 1.5 um, request budget 1.5 ns
     - +0.028 / not run, hold +0.035, overflow 1
     - -0.245 / -1.370 / -1.149 / not run
     - 2, 0
   * - B
     - access copies, reset registers, parallel table reads, top synthesis with the view
     - as A
     - -0.235 / -0.920 / -1.084 (estimates) / not run
     - 16, 76
   * - C
     - parallel reads taken back
     - as A
     - -0.751 / -1.932 / -1.666 / -0.83
     - 4, 0
   * - D
     - two-context ingress queue
     - +0.002 / +0.099, hold +0.039
     - not kept / not kept / -3.040 / -2.058, TNS -168
     - 5, 0
   * - E
     - buffers at the partition outputs
     - as D
     - -0.718 / -2.637 / -2.468 / -1.541, TNS -73.1
     - 6, 0
   * - F
     - meter fix, useful skew of five buffers
     - as D
     - -1.090 / -3.111 / -2.792 / -1.791, TNS -193
     - 0, 0
   * - G, H
     - partition output buffers kept, skew of eight buffers
     - +0.002 / +0.099, hold +0.039, overflow 0
     - -0.953 / -1.315 / -1.279 / -0.734, TNS -33.8, hold -0.007
     - 0, 0
   * - I
     - skew taken back
     - as H
     - -0.953 / -2.043 / -1.940 / -1.069, TNS -52.0, hold +0.016
     - 1, 0
   * - J
     - output buffers kept only after the first repair
     - as H
     - -0.876 / -2.284 / -2.052 / -1.161, TNS -65.1, hold +0.018
     - 0, 0

Kept from placement on, the partition output buffers also kept their wires from the repair, and the
top's partial sign-off on run I found twelve of those wires at up to 3.47 ns of slew (limit 2.51 ns).
In run J the buffers are kept only after the first repair has buffered their wires; run J, commit
978b0a8, is the layout of the records that follow.

In run I the top's worst slow-corner endpoints are the lookup's address registers (-1.07 ns) and first
stage (-0.93 ns), and PCS receive inputs of the partitions (-0.90 ns at ``u_port3/pcs_rxd[48]``),
where the hold repair put a buffer of size 1 (0.68 ns) on the wire from the die pin. 204 endpoints
miss, TNS -52.0 ns. Hold is met at the fast corner (+0.016 ns) with 333 hold buffers::

    4.160    7.134 ^ input external delay
    0.067    7.201 ^ pcs3_rxd[48] (in)
    0.682    7.883 ^ hold45832/X (sg13g2_buf_1)
    0.169    8.052 ^ u_port3/pcs_rxd[48] (tsn_port)
   -0.900   slack (VIOLATED)

Not run on these layouts in this record: the whole sign-off (see the README for the runs that
followed), the top's IR drop with real supply points.
