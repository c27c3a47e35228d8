Tenth route: both levels laid out again with the egress bank mend
==================================================================

An egress bank could lose a word: its write queue let an arriving word take the entry of the oldest
queued word only when all three entries were taken, although the bank writes that word in every cycle
without a transmit read. One queued word written beside three arrivals, or two beside two, left one
arrival without an entry, and the frame left at full length with one word changed and a good FCS. The
bank now offers that entry whenever it writes the oldest word from its queue, and an assertion requires
an entry for every arriving word. The partition case ``bank_write`` builds both states with a
preemptable frame that resumes right behind an express frame. Before the mend it ended in
``BENCH FAIL`` with 20 errors (ten frames changed with a good FCS) at two and at eight traffic
classes, and it passes after it.

The mend changes the partition's RTL, so both levels were synthesized and laid out again (runs P8 and
T18), and the kit-update ECO was run again on them. The same run had to win back three sign-off results
that runs P7 and T17 had lost: the partition's check of its netlist against the RTL, one antenna net at
the top, and the ECO databases' flat setup.

The partition's netlist against its RTL
---------------------------------------

On run P7 the sign-off's rtl check could not match 404 ingress registers and 75 inputs of the ingress
queue's SRAM. Probes of this revision's synthesized netlist with ``signoff run --only rtl`` (on a DEF
written from the netlist, outside the build) found the causes one at a time:

- Bits of unpacked arrays of words read at constant indexes take flat names in the sign-off's RTL
  reader (``u_ing.room[25]``) and per-element names in synthesis (``u_ing.room[1][12]``), so those
  registers had no partner.
- The open-lookup counts of the six classes that are not built at two classes were registers in the
  RTL that synthesis drops, and the ingress queue's registers were listed as retimed. Every register
  that reads them could then only be compared over random runs from random states, in which they
  differ.
- With every register paired, 1,426 ingress registers still differed, and macros then matched. Reading
  the partition with the RTL reader's names for array bits and its values for what the language leaves
  open (``tools/synth.tcl``) removed the last difference. The same options at the top join the rows of
  the meter's update queue, which the reader keeps apart (153 registers unmatched), so the top keeps the
  defaults.

The RTL now builds the open-lookup counts only for the built classes, defines the read-out buffer's
reads past its last entry, and declares ``resolve_known`` before its first use. Only two bits of the
transmitter's preemptable length, which no output depends on at two classes, stay listed as retimed.
The probe of the partition's synthesized netlist then passed its registers and macros:

::

    fail pending/registers: nothing fails under the pending row tsn_port:rtl:registers: remove the row
    fail pending/macros: nothing fails under the pending row tsn_port:rtl:macros: remove the row

With slang's names in synthesis, the equivalence reference needs them too: with the default names the
proof of P8's partition found no relation between the registers in 1,800 s, with them it takes 37 s.

The antenna net at the top
--------------------------

On run T17 the wire from a hold buffer near the north edge into partition 0's ``scan_in[2]`` ran about
400 um on Metal4. Its diode beside the pin was joined through Metal2, and the router's own check
passed the net, while the sign-off's check, which is OpenROAD's, read it as unprotected on Metal4
(ratio 304 against 200). The top's last routing step now puts a buffer in the row above each partition
scan input driven from farther than 100 um (52 buffers), so the long wire ends on a cell's gate, and
runs the router's antenna repair after the incremental global route of its repairs. OpenROAD's
``check_antennas`` on T18's routed DEF reads no violation.

The ECO's flat timing
---------------------

On the ECO of run P7 the flat timing read the transmitter's PTP stage into a port register 0.036 ns
short at the slow corner, where the partition's own slack check gave +0.029 ns. The partition's ECO
now ends with a setup repair on wires extracted with the kit's via resistances, on the failing paths
alone with a margin of 0.1 ns. The ECO of runs P8 and T18 meets setup in the flat timing (+0.004 ns at
the slow corner), and the partition ECO's slack check gives +0.433 ns and +0.098 ns.

The top's ECO now fails hold instead, at the fast corner by 0.128 ns on 40 endpoints in the flat
timing and by 0.119 ns on 47 in the sign-off's slack check, most of them scan links without a hold
buffer:

::

    u_ptp.psfp_cycles[21]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)    1.739    1.611   -0.128 (VIOLATED)
    u_psfp.u_meter.g_entry[12].entry_index[5]$_DFF_P_/SCD   1.730    1.609   -0.120 (VIOLATED)
    u_psfp.u_meter.product_time[21]$_DFFE_PP_/SCD           1.745    1.633   -0.112 (VIOLATED)

The capture clock of the worst one passes ``clknet_leaf_8_clk``, whose stage takes 0.240 ns at the
fast corner in the ECO against 0.090 ns in the frozen top. The frozen net runs 490 um on TopMetal2
and 403 um on TopMetal1; the ECO's incremental global route took it among the 1,853 nets whose wires
it gave up, and the detailed router laid it on Metal2 to Metal5 with 138 vias. Its cells and pins did
not change. Two attempts did not land:

- A hold repair at the fast corner in a session of its own after the layout step found 282
  endpoints, put in 5,654 buffers, took the top to 38.67% of its cells changed and 5.58% of hold
  buffers, and the flat setup to -1.398 ns, since a session with the fast corner alone buffers paths
  that are critical at the slow one. It was taken out.
- Marking the untouched clock nets dont_touch around the detailed route (a scratch run) left the
  route unchanged, because the incremental global route had already moved their guides.

The ECO's own sign-off checks on the top also found a second change: a repair replaced the tie cell
of the SID table SRAM's ``A_BIST_CLK`` with a new one, which the frozen check reads as a change of
that clock pin's tree. Both are listed (``eco_flat_hold_*``, ``tsn_switch_eco:slack:*``,
``tsn_switch_eco:frozen:clock_tree``). The mend, which keeps the frozen clock wires through the ECO's
global route and keeps its tie cells, is the next run's work.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - P7 / T17 (before)
     - P8 / T18
   * - partition cells, registers
     - 87,569, 15,224
     - 86,972, 15,262
   * - top cells, registers
     - 33,011, 8,457
     - 32,954, 8,457
   * - routing (global overflow, router violations)
     - partition 1, 0; top 18, 0
     - partition 1, 0; top 4, 0
   * - partition on extracted wires (layout tool)
     - setup +0.203 ns, hold +0.070 ns
     - setup +0.210 ns, hold +0.061 ns
   * - top on extracted wires (layout tool, with its margin)
     - setup -0.750 ns, hold +0.071 ns
     - setup -0.261 ns, hold +0.069 ns
   * - hold buffers, partition and top
     - 0.37%, 0.81%
     - 0.50%, 1.54%
   * - flat timing, setup slow and hold fast (shift)
     - +0.236 ns, +0.018 ns (+0.003 ns)
     - +0.482 ns, +0.033 ns (+0.033 ns)
   * - register arrivals against their mean, slow and fast
     - 314 ps, 162 ps
     - 321 ps, 178 ps
   * - SRAM clock lead, partition (slow, fast)
     - 0.938 to 1.021 ns, 0.401 to 0.449 ns
     - 1.132 to 1.226 ns, 0.453 to 0.518 ns
   * - SRAM clock lead, top (slow, fast)
     - 2.126 to 2.167 ns, 0.902 to 0.935 ns
     - 2.100 to 2.149 ns, 0.910 to 0.933 ns
   * - sign-off antenna check at the top
     - 1 net (ratio 304)
     - none (``--only antenna``)
   * - sign-off rtl check, partition and top
     - 404 registers and 75 SRAM inputs unmatched; top passes
     - partition passes (15,126 registers proved, the rest without difference in random runs, every SRAM input); top passes (``--only rtl``, 6 of 6)
   * - ECO: cells changed, partition and top
     - 26.71%, 21.58%
     - 27.60%, 29.16%
   * - ECO: hold buffers, partition and top
     - 0.44%, 0.88%
     - 0.58%, 1.37%
   * - ECO flat timing, setup slow and hold fast (shift)
     - -0.036 ns (listed), +0.032 ns (+0.010 ns)
     - +0.004 ns, -0.128 ns (-0.128 ns) (listed)
   * - ECO sign-off slack, partition and top
     - setup +0.029 / +0.080 ns, hold +0.100 / +0.036 ns
     - setup +0.433 / +0.043 ns, hold +0.098 / -0.119 ns (listed)

Every chain of both levels shifts clean (13 partition chains of 1,174 flops), and both levels' last
netlists are proved equal to the RTL (``make own``, ``make equiv``). The top's six core chains stay at
1,393 to 1,394 flops (listed). The partition's whole sign-off is in ``runs/signoff_runs.rst``; the top's
whole sign-off and both ECO databases' whole sign-offs were not run on these layouts.
