Second route: wires in the views, the strip, the port drivers and the PCS ports
===============================================================================

These runs took both levels through the flow again, each from the floorplan, on the RTL of commits
fdd297a to 4da5bcd (gate read-ahead, egress order, gated registers in reset, ingress-queue class rule,
gate phase writes), four cores a level. Each decided one or more of the changes in commits 34f0cc2 and
94aa5be; runs F and G are the layouts of 94aa5be.
Figures are the flow's own reports at the slow corner: worst setup slack (WNS), total negative slack
(TNS) and global-route overflow in tracks.

The views and the routed report had no wires
--------------------------------------------

The routed stage and the partition's timing views extracted the wires but never read them back, so
the timer went on with the global-route estimates (after ``extract_parasitics`` the wires reach timing
only through SPEF). The partition's views gave a clock latency of 0.85 ns, where flat timing of the
same layout found 1.5 ns to the PCS registers, so the top balanced its leaves 0.7 ns early against the
partitions. Both stages now write and read ``route.spef``. The first routed figure on extracted wires
was -0.371 ns, where the same layout had reported -0.050 ns. Note that the earlier records' routed
partition figures are estimates of the same kind; the partition's first whole sign-off (commit 4fb9efc),
which extracts for itself, met setup and hold.

The top's PCS wires
-------------------

The top placed 1,020 hold buffers on 311 ends at the tree, three to six on each PCS receive wire, and
had room for them only in the strip, so each wire ran up over its partition and back (a path of
-4.04 ns at global route, and 7,592 tracks of vertical overflow over the partitions). At the fast
corner the top launched these inputs 0.10 ns ahead of its mean and the partition's hold arc asked for
0.33 ns, 0.08 ns short. The partition now pads its receive inputs beside its own pins for 0.15 ns
(``set_input_delay -min -0.15``), and the top keeps 0.02 ns of hold margin, because the timer already
holds back what switching neighbours take. The top's hold buffers fell to 176.

Port buffers at the top's PCS pins then left 19 to 24 of the partitions' pins without an access point
for the detailed router. The PCS ports now stay 10 um wires to the partitions' own pin buffers, and each
partition starts on a multiple of the 0.48 um track pitch, so that its pins lie on the top's tracks.

The partitions' output drivers
------------------------------

The partition sized its output drivers for the 10 fF of its SDC, and then drove up to 2 mm of the
strip: 5.0 to 6.2 ns from its clock pin to ``sid_req_hash`` at the lookup, and 4.6 ns to a PCS
transmit pin whose wire the router had taken round. The outputs that go to the top are now sized for
100 fF, and no wire is left unbuffered beyond 800 um.

The strip
---------

After those fixes the top still overflowed by 3,749 tracks, nearly all horizontal in the strip east
of the centre, 10 to 15% over capacity in each of some 1,800 gcells. Counting nets whose pins lie on
both sides of a cut at x = 2400 um gave 1,677, against about 1,900 horizontal tracks on Metal3, Metal5
and TopMetal2 across the strip (the SRAM row leaves only Metal5 and TopMetal2). Of those nets 340
belong to the filter table's wrapper, whose 128 data pins spread over the SRAM's 784 um, and 256 are
crossbar input words. The partition is now 100 um shorter (2501 um) and the strip 555 um tall, at the
same die; the partition's cells and SRAMs then fill 71.6% of it by the synthesis estimate. The overflow
fell to 59 tracks, all at the PCS pins, and then to 4.

The partition's PCS registers and budgets
-----------------------------------------

The receive port registers stood 1.4 mm above their pins, by the ingress logic that they feed, and the
receive paths missed by up to 0.37 ns. They are now held in a box over their pins. The same box for
the transmit registers moved about 1 mm of wire in front of them, into the cut-through path from the
egress input register (-0.59 ns after the tree, TNS -365 ns after routing), and was dropped; placed
freely they stand 0.4 to 0.7 mm above their pins, within the 2 ns of their own budget. The lookup
response steers the ingress FIFO's head in the cycle it arrives and missed by 0.86 ns at global route,
and the reset's recovery missed by 0.15 ns; both now give the partition 4.4 ns and the top 2.0 ns
(specification, partition ports).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - partition after the tree / routed
     - top placed / tree / global route
     - top overflow
   * - A
     - gate fix only
     - -0.947 / -0.514 (estimate)
     - -0.366 / -2.187 / -4.043
     - 15,451
   * - B
     - PCS hold padding, port buffers, wire length, hold margin, routed repair
     - -0.506 / -0.050 (estimate)
     - -0.366 / -2.010 / -3.266
     - 3,749
   * - C
     - strip 555 um, 100 fF outputs, wires read as SPEF
     - -0.703 / -0.371, TNS -11.4
     - -0.074 / +0.034 / -0.114
     - 59
   * - D
     - boxes for receive and transmit registers
     - -0.589 / -0.850, TNS -365
     - not run
     -
   * - E
     - receive box only, response and reset budgets
     - -0.735 / +0.016, TNS 0, hold +0.037
     - -0.473 / -4.009 / -1.835
     - 4
   * - F
     - ingress-queue RTL, repair after the tree, lookup request budget, PCS pins spread on Metal2
     - -0.548 / -0.020, TNS -0.05, hold +0.041
     - -0.993 / -3.493 / -1.972
     - 2, then 48 router violations
   * - G
     - abstract with the edge shapes as drawn (top only)
     - as F
     - -0.482 / -1.363 / -1.357
     - 3, then 28 router violations

After the tree and before setup repair both levels now repair slews, loads and long wires again. At the
top a NOR4 of the meter had been left driving 0.18 pF across the strip (12 ns), and setup repair, seeing
a miss of that size, stopped early (``RSZ-9960``): the top's tree stage read -12.6 ns without the step
and -1.7 ns with it. The lookup request now gives the partition 2.0 ns to its pin and the top 4.4 ns; the
request left the partition 4.3 ns after its clock pin, and now 3.2 ns.

The top's detailed router first stopped on 19 PCS pins without an access point (``DRT-0073``): the
partitions stood off the top's 0.48 um track grid, and the PCS pins were packed 0.96 um apart. With the
partitions on the grid and the pins spread evenly over their halves of the south edge, it ran, and left
48 violations at the pins. The abstract had grown the wires from the pins until they merged into one
blockage 0.32 um above the edge along every pin row; with the shapes kept as drawn 28 remain, all on
Metal2 where the top's PCS wires meet the partitions' pins. Two of them are shorts, so the extractor
refuses the layout and the top's routed timing stays on the global-route estimates.

The top's worst path is the lookup: 3.2 ns from a partition's clock pin to its ``sid_req`` pin, about
1 ns of buffered wire to the centre, and 4 ns through the arbiter, the 128-entry displacement table's
multiplexer, the hash selection and the index into the three address registers (-1.36 ns after the
tree). Budgets and repair do not close it; it needs a change of the lookup pipeline that keeps the 17
cycles of the express latency.

Checks on layouts F and G
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, slow corner, functional mode
     - setup -0.264 ns (top into partitions), hold +0.247 ns; 6,840 PCS and top register arrivals within 81 ps of their mean of 2.868 ns (128 ps allowed)
   * - flat timing, fast corner, functional mode
     - setup +1.121 ns, hold +0.061 ns; arrivals within 51 ps of 1.244 ns
   * - flat timing, shift mode
     - setup +4.662 ns, hold +0.061 ns at both corners
   * - scan shift
     - all 20 chains of the top pass, 16 of them through the partitions (3,404 to 3,406 flops), 3 of 2,088 and 1 of 96 on ``apb_clk``
   * - reset X-check
     - no control output unknown after reset at either level
   * - hold-buffer area
     - partition 0.59%, top 1.00% of the standard-cell area (2% allowed)

Before these changes flat timing had found the partitions' PCS registers 0.77 ns after the top's own
at the slow corner, from the views without wires.

The partition's whole sign-off ran on layout F (``signoff run signoff/tsn_port.toml --record``, from a
second checkout of the same commit, where the lock check has no locked folder beside it and reads N/A).
Excerpts of its report::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row tsn_port:electrical: remove the row
    PASS  slack        36 of 36 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      22 of 24 items passed
            fail synth/test=overload: fails from seed1, seed2, seed3, ones
    FAIL  rtl          5 of 6 items passed
            fail registers: 21 of 13629 registers' next states differ from the RTL: u_ing.u_queue.entry_complete[0], ...

Placement, crossings, antenna, grid, parasitics, corners, exceptions, constrained, clocks, sdc, power,
routing and macros passed too. Electrical now passes on every item: the reset tree and the port
buffers that failed on 4fb9efc are mended, and its pending row is removed. Gate-level simulation fails
only on the listed overload case; coverage, mutants and the bench stay open on it. The RTL check's
registers lie in the ingress queue (next states that differ only in unreachable states) and in counts
of classes that are not built; equivalence from reset proves them, and they are now listed under
``[[retimed]]``, which has not run again. DRC passed (3 of 3 items, SRAMs as the kit's black boxes, density not checked). The sign-off's own figures, written to ``runs/signoff.csv``, give setup slack +0.226 ns, hold +0.095 ns and 131.7 mW. Verdict: ``SIGNOFF FAIL tsn_port (not signed off): 21 passed; failed: gatesim, rtl, electrical; open: bench, coverage, mutants``.

Not run: the top's whole sign-off (its layout has router violations), the top's GDS, and IR drop with
the real supply points.
