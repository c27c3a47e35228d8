# Bowbells-TSN switching core

Bowbells-TSN is the switching core of a four-port 10G time-sensitive bridge for fronthaul, on IHP SG13G2 at 156.25 MHz. Each port exchanges one 64-bit XGMII word per cycle with its PCS. Frames are reassembled (IEEE 802.3br), identified and policed per stream (802.1Qci), switched through a 4x4 crossbar, queued per traffic class with cyclic queuing (802.1Qch) under a gate schedule (802.1Qbv), and sent by a MAC merge transmitter that lets express frames preempt preemptable ones and corrects the residence time of PTP event frames. Software reaches it through an APB3 port on its own clock. The block is built as four hardened port partitions (`tsn_port`) under a top (`tsn_switch`) with 27 SRAM macros.

![Top after detailed routing](runs/tenth_route_tsn_switch.png)

The picture is the whole block after detailed routing (4594 x 3098 um): four port partitions (`tsn_port`, 1123.5 x 2501 um each) above a band of eight rows along the south edge, where every PCS die pin has its buffer, and the top's strip along the north edge with its three SRAMs under the edge. Inside each partition the ingress queue and gate-list SRAMs stand in the west column and the four egress banks in two columns on the east side, with their pins facing the logic channel (`runs/tenth_route_tsn_port.png`).

## State

This revision mends one fault at the partition's egress and lays both levels out again from their RTL (runs P8 and T18, `runs/tenth_route.rst`), with the kit-update ECO run again on the new layouts. An egress bank let an arriving word take the entry of its oldest queued word only when all three entries were taken, although it writes that word in every cycle without a transmit read, so one queued word beside three arrivals, or two beside two, lost an arrival and a frame left with one word changed and a good FCS. The entry is now offered whenever the bank writes its oldest word from the queue, an assertion requires an entry for every arriving word, and the partition case `bank_write`, which builds both states with a preemptable frame that resumes right behind an express frame, failed before the mend (20 errors, at two and at eight classes) and passes after it. The interface now bounds the wait of a cut under gate control at 18 cycles (115 ns) and adds 9.6 ns for every cut after the first to the late end of a preemptable frame.

The same layouts win back the three sign-off results that runs P7 and T17 had lost. The partition is synthesized with the sign-off RTL reader's names for array bits and its values for what the language leaves open, its open-lookup counts exist only for the built classes, and a use ahead of its declaration is gone, so the check of the netlist against the RTL matches every register and SRAM input (`tools/synth.tcl`, `runs/tenth_route.rst`). At the top each partition scan input driven from the north edge gets a buffer above its pin, and the router's antenna repair runs after the last repairs, so the long scan wire no longer ends on a partition pin (OpenROAD's antenna check on T18's DEF reads no violation). The ECO databases meet setup in the flat timing again (+0.004 ns), after a last setup repair of the partition's ECO on the kit's via resistances.

The top's ECO now misses hold: its incremental global route gave up the wires of a clock net that no change touched and laid it again on Metal2 to Metal5 instead of TopMetal1 and TopMetal2, so that branch comes 0.15 ns late at the fast corner, and 47 endpoints (most of them scan links) miss hold by up to 0.119 ns at the sign-off's slack check (0.128 ns in the flat timing). A repair of the same ECO also replaced the tie cell of an SRAM's BIST clock pin, which the frozen check of the clock tree reads as a change. A hold repair at the fast corner alone broke setup and was taken out; keeping the frozen clock wires through the ECO is the mend still to make. All three are listed.

The partition's whole sign-off on run P8 (at commit 84d09e3) gave `SIGNOFF PASS`: 28 checks passed, DRC, LVS and the check of the netlist against the RTL among them, setup +0.389 ns and hold +0.099 ns (`runs/signoff_runs.rst`). The top's whole sign-off was not run on run T18. Run alone on that layout, 20 of its checks pass (among them antenna, rtl, slack with setup +0.424 ns and hold +0.050 ns, routing, the check of its levels, which reads the partition's PASS, and every timing and constraint check), its goals stay open on the die (the bench's figures are not part of such a run), and its bench, coverage and mutant checks passed in the CI trial; its DRC, LVS, gate-level simulation, power and IR checks were not run on T18. The ECO databases' whole sign-offs were not run either: the partition ECO's slack and frozen checks pass, and the top ECO's fail on hold and on its frozen clock tree (listed). `make signoff` has not been run from a clean clone of this revision, and release 1.0 has not been made, so the design is not signed off. Every open item is in `signoff/pending`. Layout figures below come from runs P8 and T18, their flat timing and the ECO on them (`runs/tenth_route.rst`, `runs/runs.csv`), and the sign-off figures from the runs named in the table (`runs/signoff_runs.rst`).

| target | goal | measured | source |
|---|---|---|---|
| core clock, partition | 6.4 ns | routed on extracted wires: setup +0.210 ns at the slow corner and hold +0.061 ns at the fast one in the layout tool's report; at the sign-off setup P8_SETUP and hold P8_HOLD (36 of 36 slack items) | run P8 |
| core clock, top | 6.4 ns | the layout tool's report, with its own margin, reads setup -0.261 ns at the slow corner (listed) and hold +0.069 ns at the fast one; at the sign-off setup T18_SETUP and hold T18_HOLD | run T18 |
| flat timing across the levels | no negative slack | setup +0.482 ns slow, hold +0.033 ns fast (also in the shift mode) | `make flat` on runs P8 and T18 |
| register arrivals against their mean | within 128 ps | 321 ps slow (the lookup port registers clocked late on purpose) and 178 ps fast, listed | `make flat` |
| routing | no router violation | partition 1 track of global overflow, top 4, both 0 violations after detailed routing; no antenna violation in OpenROAD's check of the top's DEF | runs P8, T18 |
| partition grid | Metal5 and TopMetal1 | Metal1 rails, Metal5 straps of 2 um over every twelfth row, TopMetal1 straps of 2.2 um every 30 um; the floorplan check holds both layers | `flow/tsn_port/pdn.tcl`, `make check` |
| SRAM clock lead over their registers | at least 0.85 ns slow, 0.35 ns fast; at most 2.3 ns slow at the top | partition 1.132 to 1.226 ns and 0.453 to 0.518 ns; top 2.100 to 2.149 ns and 0.910 to 0.933 ns | `build/LEVEL/cts.sram_lead.txt` |
| hold buffers | under 2% of cell area | partition 0.50%, top 1.54%; ECO 0.58% and 1.37% | `make hold-area`, `make eco-hold-area` |
| partition cells | 28,000 planned, 56,000 ceiling | 86,972 at two classes (82,114 without buffers and ties), 15,262 flops | synthesis, run P8 |
| top's own cells | 18,000 planned, 36,000 ceiling | 32,954, 8,457 flops | synthesis, run T18 |
| outline | at most 7 mm2 | 4594 x 3098 um (14.2 mm2), listed; area and flops of each unit in `runs/unit_area.rst` | `flow/tsn_switch/setup.tcl` |
| scan chains | at most about 1,200 flops | partition 13 of 1,174; top 6 core chains of 1,393 to 1,394, over the limit (listed), and 1 of 96 on `apb_clk`; every chain of both levels shifts clean | `make scan` on runs P8 and T18 |
| line rate (`FIGURE line_rate_gbps`) | at least 10 Gb/s | 10.000 Gb/s, and every line-rate case of `latency` keeps its input's gaps | sign-off bench |
| express latency (`FIGURE express_latency_cycles`) | at most 17 cycles | 17 | sign-off bench |
| testbench runs | every run passes | every run of the sign-off's bench: 15 of 15 items at the partition (the partition's eight own cases run inside `egress_stress`), 16 of 16 at the top | partition sign-off on run P8; the top's in the CI trial |
| coverage | 90% of lines and branches | partition 99.2% and 97.9%; top 99.0% and 97.8% | partition sign-off on run P8; the top's in the CI trial |
| mutants | 26 of 30, and 14 of 20 in control logic | partition 26 of 30 and 20 of 20 (four survivors without a test yet, `runs/signoff_runs.rst`); top 26 of 30 and 17 of 20 (seven survivors without a test yet) | partition sign-off on run P8; the top's in the CI trial |
| static IR drop | 1.5% per rail in each level | partition 0.073% (VDD) and 0.066% (VSS) from the top's vias onto its pins; top 0.346% (VDD) and 0.362% (VSS) at the chip's bumps on run T17, not run on T18 | sign-off IR checks |
| whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (28 checks, DRC and LVS clean, every register and SRAM input matched to the RTL), setup +0.389 ns, hold +0.099 ns, 145.8 mW | `make build/signoff/tsn_port.verdict SIGNOFF_ARGS=--record` on run P8 |
| whole sign-off, top | SIGNOFF PASS, or OPEN on the die goal alone | not run on run T18; its antenna, rtl and slack checks pass alone (setup +0.424 ns, hold +0.050 ns), and 20 checks of a run without bench, coverage, mutants, gate-level simulation, power, IR, DRC and LVS pass, the check of its levels among them; the die goal stays open | `signoff run --only` on run T18 |
| kit-update ECO, partition | no withdrawn cell; at most 30% of cells changed; outline, macros and pins kept; the same sign-off | no withdrawn cell, 27.60% changed, outline, macros, pins and clock tree kept, routed clean, hold buffers 0.58%; the sign-off's slack and frozen checks pass (setup +0.433 ns, hold +0.098 ns); whole sign-off not run on this layout | ECO on run P8, `doc/eco.rst` |
| kit-update ECO, top | as for the partition | no withdrawn cell, 29.16% changed, routed clean, hold buffers 1.37%; flat setup +0.004 ns at the slow corner, hold -0.128 ns at the fast one (listed); the sign-off's slack check misses hold by 0.119 ns at the fast corner on 47 endpoints and its frozen check finds a replaced tie cell on an SRAM's BIST clock (both listed); whole sign-off not run on this layout | ECO on run T18, `doc/eco.rst` |

Closed: the specification and interface, the design reviews with their fixes, the protocol models, every unit's RTL at full size with the port faults of every report mended and tested, the partition's scan chains of about 1,200 flops, the partition's grid on Metal5 and TopMetal1, the south band with a buffer under every PCS die pin, antenna diodes at the partition inputs and buffers at their scan inputs, the hold-buffer area at both levels, frozen and ECO, routed and flat timing at both corners on the frozen layouts, the ECO databases' flat setup, the kit-update ECO's own targets, and the layout tool's own options kept in `tools/`. Open (`signoff/pending`): the outline, the top's six core scan chains of 1,394 flops against about 1,200, the register arrival window at both corners (frozen and ECO), the top ECO's hold at the fast and typical corners and its replaced tie cell (a clock net that the ECO moved off the top metals), the flow's placed hold at the partition, and placed, clock-tree and routed setup at the top in the layout tool's report. Also open: the top's whole sign-off on run T18 (its DRC, LVS, gate-level simulation, power and IR checks were not run on it), the whole sign-off of both ECO databases on these layouts, tests for the mutant survivors, `make signoff` from a clean clone and release 1.0.

Weaknesses found and not yet covered: two lanes that resume preemptable frames into one egress bank in the same cycle, while the third lane writes it after a transmit read, would need a fourth entry of its write queue, and only the credit rule keeps this out, because it takes five frames open to one output (a scratch case of the partition bench, beyond the credit, fired both of the bank's assertions); the partition case `bank_write` reaches its states with descriptors 1 to 6 cycles apart and some beyond `xbo_credit`, closer than the allocator sends, so it does not show that the states occur under the top; a run of frames shorter than 49 bytes of the queue head's kind keeps the head from being requested for as long as it lasts, because the queue requests a read-out only while no lookup of its kind is in flight (stated in the interface; the mend would keep a waiting descriptor off the bus in the cycle of the queue's grant); the residence correction counts cycles, so a cut-through PTP frame's correction differs from the time between its Start characters by up to 3.2 ns either way; an output that holds a 1536-byte frame and then two-page frames of 113 to 121 bytes in preemptable classes at line rate still runs out of the 38 preemptable pages, so such a mix from one input goes to the ingress queue; a decision of queue waits for a frame's seventh word, which can delay a queued frame's end report by about 3 cycles, and the 16-cycle debit rule is not checked for that case; the lookup arbiter's bound of three cycles of wait is an assertion and a state search of the plan, not a proof of the RTL, and two ports whose runs started without waiting can still meet later and lose 8 bytes once; a frame that is late for a reason other than the gap still moves to lane 4 and can add 4 bytes to a lag; a frame of 57 to 59 bytes is not known to be a runt after seven words and still enters the ingress queue; after a step of the time base every gate stays closed until the list is realigned, about 2.2 us plus 38 ns for each list entry ahead of the new time; a stored frame is shown once 6 of its words are read, and only the bench runs, no assertion, watch for an empty head inside a frame; the tests of the transmitter's three races did not fail before their mends, so those mends rest on reading the RTL; the meter's result queue of 12 places is a bound argued from the worst case with an assertion behind it; the sweep's cancel by a result in the write stage rests on reading the RTL; while runts arrive at the minimum gap on every port, lookups can take every meter SRAM cycle, so table accesses and the sweep wait, and such a flood longer than about 0.43 s could let an idle meter wrap; a debit of a frame whose lookup decision waited can pass another port's debit of the same meter (the interface leaves that order free); a frame that ends before its tag word and is followed within 32 bytes by the next Start can lose its lookup (the interface states that spacing as not supported). The top's clock tree once hung a clock gate on a leaf 887 um away, which put its branch 0.4 ns late and left the ECO with hold violations (run T15); run T17 has no such branch, but the flow does not prevent it, and only the hold-buffer check and the ECO's flat timing would show it. The partition's mutant draw on run P8 left four survivors without a test yet (`mm_tx_crc.sv:168`, the CRC's save flag; `mm_tx_encode.sv:209`, bit 38 of the residence increment; `eg_queues.sv:266`, a refresh term of a queue head's cut flag; `gate.sv:463`, the initialisation term of the list SRAM's read issue), and the top's draw in the CI trial left seven (`psfp_lookup.sv:207`, the open-frame count of a lookup run; `ing.sv:448`, the express decision flag on the bus path; `eg_queues.sv:266`; `xbar_alloc.sv:225`, `ing_queue.sv:196`, `regs_core.sv:320` and `eg_write.sv:377`, whose reasons are in `runs/signoff_runs.rst`); none has a new test yet. The top's testbench ran all sixteen runs at eight traffic classes in a scratch copy with the partition's default and the top's crossbar set to 8 (Verilator, 16 of 16 passed); the sign-off's bench may not override parameters. `make mutant-proofs` and `make model` were not run in this revision. The layout steps extract with a tenth of the kit's via resistance, which the platform's wire settings leave in the database, so the routed reports and the partition's timing views read wires slightly fast; the flat timing and the sign-off use the kit's values. The layout tool's own timing margin reads these layouts 0.4 to 1.5 ns slower than the sign-off's slack check, and the stage reports of both the frozen top and the ECO carry it. The IR check's feed points at the top rest on a supply bump grid of 240 um that this block assumes of the chip (`doc/integration.rst`). A whole sign-off of the top on 8 cores has peaked at about 47 GB, the machine's whole memory, so it runs alone and with swap beside the memory.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review table, protocol models, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | top-level testbench and its reference model |
| `models/` | Murphi models of the 802.3br fragment protocol and the ingress pipeline (`make model`, not in CI) |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library in OpenROAD commands, with per-block setup, floorplan, power grid, placement, clock tree, routing and views |
| `scripts/` | the project's own checks (floorplan, slack by stage, routing result) and small utilities of the flow (outline, GDS merge) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table and records with report excerpts and pictures |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The tools that the project needs are the four named in `tools/README.rst`, OpenROAD (for pictures), KLayout's Python module (for the GDS merge), Verilator, Yosys, SymbiYosys with yices (for `make mutant-proofs`), rumur for the models, the IHP SG13G2 PDK at `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off. Only its `SIGNOFF PASS` counts as signed off.

The test command is `make ci`: the sign-off command's lock, design, bench, coverage and mutant checks at both levels, synthesis, placement, clock trees and routing of both levels at full size, the early sign-off on each placed DEF, the floorplan, slack (the last stage timed one corner a session) and routing checks against `signoff/pending`, the committed IR feed points against the routed top (`make feeds` writes them), the project's own checks (`make own`: scan shift through every chain, reset X-check, flat timing and hold-buffer area, each with its bad inputs from `tests/cases/`), and the equivalence of each level's last netlist with the RTL. `.ci/run` installs what it needs and calls it. `make eco` builds the kit-update ECO of both levels with its own checks and flat timing, `make handoff` the hand-off views, `make mutant-proofs` the proofs on the partition's surviving mutants, and `make signoff` rebuilds what has changed and runs the whole sign-off of the partition, the top and both ECO databases, with the project's own checks. `build/` may be a link to a folder elsewhere; every stage is redone when the content of its inputs changes.

`.ci/run` ran on a clean clone of commit 84d09e3 with an empty HOME and passed in 38 minutes beside a whole sign-off of the partition, the mutant draws of both levels included (no make target failed); the later commits change records, documents, the README and the pending list.

`make signoff` takes about 5.5 hours on this machine from an empty build folder: about an hour to rebuild every layout, then four whole sign-offs of about 55 to 75 minutes, one at a time on 8 cores. Each level's run is stamped with the content of every file that it reads (`scripts/signoff_inputs.py`, and only the pending rows with a sign-off key), so a run that was stopped or left out goes on from the first level without a verdict, and the GDS is written without a time stamp so that an unchanged layout keeps its bytes. The top's runs need swap beside the machine's 47 GB of memory: a 24 GB swap file served. If a level's ECO stops on router violations, `make signoff` stops there too, before any whole sign-off; the frozen levels' runs can then be made alone (`make build/signoff/tsn_port.verdict`, then `tsn_switch`).
