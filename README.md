# Bowbells-TSN switching core

Bowbells-TSN is the switching core of a four-port 10G time-sensitive bridge for fronthaul, on IHP SG13G2 at 156.25 MHz. Each port exchanges one 64-bit XGMII word per cycle with its PCS. Frames are reassembled (IEEE 802.3br), identified and policed per stream (802.1Qci), switched through a 4x4 crossbar, queued per traffic class with cyclic queuing (802.1Qch) under a gate schedule (802.1Qbv), and sent by a MAC merge transmitter that lets express frames preempt preemptable ones and corrects the residence time of PTP event frames. Software reaches it through an APB3 port on its own clock. The block is built as four hardened port partitions (`tsn_port`) under a top (`tsn_switch`) with 27 SRAM macros.

![Top after detailed routing](runs/sixth_route_tsn_switch.png)

The picture is the whole block after detailed routing (4594 x 3098 um): four port partitions (`tsn_port`, 1123.5 x 2501 um each) above a band of eight rows along the south edge, where every PCS die pin has its buffer, and the top's strip along the north edge with its three SRAMs under the edge. Inside each partition the ingress queue and gate-list SRAMs stand in the west column and the four egress banks in two columns on the east side, with their pins facing the logic channel (`runs/sixth_route_tsn_port.png`).

## State

This revision mends eight faults found at the block's ports after the release candidate: a granted ingress queue read-out starved by later writes, an admission beyond the egress's room at the minimum grant spacing, an output that fell below line rate once frames went through its buffer, an express frame that could not preempt a preemptable frame that started first, gates that kept their old phase after a step of the time base, a `CLASS_PAGES` below 13 that stopped a port, a continuation lost uncounted at the reassembly timeout, and one meter's debits applied out of order. Each has a test in the testbench that failed before its mend (`runs/sixth_route.rst`). The partition's grid now carries Metal5 straps beside its TopMetal1 straps, as the specification asks, and each partition has 13 scan chains, since its 15,000 flops would have made twelve chains longer than 1,200.

Both levels were laid out again from synthesis at commit 4e4e0ef (runs P3 and T8). They route with no router violation and meet setup and hold at both corners, also in flat timing across the levels with the kit's via resistances (run F3); the register arrival window of 128 ps is missed (listed). The kit-update ECO closes on the partition (29.32% of cells changed, no withdrawn cell) but leaves two Metal4 shorts at the top, against port 0's ECO abstract at its north edge, so the top's ECO database is not closed (listed, `doc/eco.rst`).

The partition's whole sign-off on run P3 passed 28 checks, with every timing, layout, DRC, LVS, IR and RTL check among them, and failed the record check alone, because its main figures had moved with the RTL; it was run again whole with `--record`, which writes the figures to `runs/signoff.csv`, and gave `SIGNOFF PASS` (28 checks, 61 minutes, at commit 9857e32 with the layout of commit 4e4e0ef; the later commits change none of the files that it reads). The top on run T8 passed the sign-off's slack, electrical, corner, parasitic, clock and constraint checks (`--only`, setup +0.404 ns, hold +0.062 ns), but its whole sign-off has not been run. The ECO databases of runs P3 and T8 have had no whole sign-off, `make signoff` has not been run from a clean clone of this revision, and the hand-off views were not built from these layouts. Release 1.0 has not been made, and the design is not signed off. The release candidate 638afca of the earlier layouts is superseded by this revision. No ECO script or patch became unused with the new layout, since the kit-update ECO runs on it as it did on the old one. Every open item is in `signoff/pending`. Layout figures below come from runs P3, T8 and F3 and the ECO on them (`runs/sixth_route.rst`, `runs/runs.csv`), RTL check figures from `make bench-tsn_switch` and the partition's sign-off on this revision.

| target | goal | measured | source |
|---|---|---|---|
| core clock, partition | 6.4 ns | routed on extracted wires: setup +0.172 ns and hold +0.196 ns at the slow corner, +0.698 and +0.063 ns at the fast one; at the sign-off setup +0.366 ns and hold +0.102 ns (36 of 36 slack items) | run P3 |
| core clock, top | 6.4 ns | routed on extracted wires: setup +0.070 ns and hold +0.225 ns at the slow corner, +1.178 and +0.065 ns at the fast one; at the sign-off's slack check setup +0.404 ns and hold +0.062 ns (42 of 42 items, run with `--only`) | run T8 |
| flat timing across the levels | no negative slack | setup +0.420 ns slow, hold +0.060 ns fast, both modes | `make flat`, run F3 |
| register arrivals against their mean | within 128 ps | 292 ps slow (the lookup port registers clocked late on purpose; the partitions' PCS registers 94 ps) and 143 ps fast (PCS receive registers of port 0), listed | run F3 |
| routing | no router violation | partition 5 tracks of global overflow, top 2, both 0 violations after detailed routing | runs P3, T8 |
| partition grid | Metal5 and TopMetal1 | Metal1 rails, Metal5 straps of 2 um over every twelfth row, TopMetal1 straps of 2.2 um every 30 um; the floorplan check holds both layers | `flow/tsn_port/pdn.tcl`, `make check` |
| SRAM clock lead over their registers | at least 0.85 ns slow, 0.35 ns fast; at most 2.3 ns slow at the top | partition 1.019 to 1.103 ns and 0.453 to 0.506 ns; top 1.904 to 1.944 ns and 0.811 to 0.854 ns | `build/LEVEL/cts.sram_lead.txt` |
| hold buffers | under 2% of cell area | partition 0.53%, top 0.75%; ECO 0.62% and 0.88% | `make hold-area`, `make eco-hold-area` |
| partition cells | 28,000 planned, 56,000 ceiling | 88,076 at two classes, 15,000 flops | synthesis, run P3 |
| top's own cells | 18,000 planned, 36,000 ceiling | 27,768, 7,286 flops | synthesis, run T8 |
| outline | at most 7 mm2 | 4594 x 3098 um (14.2 mm2), listed; area and flops of each unit in `runs/unit_area.rst` | `flow/tsn_switch/setup.tcl` |
| scan chains | at most about 1,200 flops | partition 13 of 1,153 to 1,154; top 6 of 1,198 to 1,199 and 1 of 96 on `apb_clk`; every chain shifts clean | `make scan` on runs P3 and T8 |
| line rate (`FIGURE line_rate_gbps`) | at least 10 Gb/s | 10.000 Gb/s | sign-off bench |
| express latency (`FIGURE express_latency_cycles`) | at most 17 cycles | 17 | sign-off bench |
| testbench runs | every run passes | 12 of 12 at both levels, and the partition testbench's three cases | sign-off bench |
| coverage | 90% of lines and branches | partition 98.7% and 97.5%; top 98.7% and 97.4% | sign-off coverage checks |
| mutants | 26 of 30, and 14 of 20 in control logic | partition 27 of 30 and 20 of 20; top 27 of 30 and 17 of 20 | `make bench-tsn_switch` and the partition's sign-off on this revision |
| static IR drop | 1.5% per rail in each level | partition 0.073% from the top's vias onto its pins; top not measured on run T8 (0.31% and 0.33% on the earlier layout of run T7i) | partition's sign-off on run P3 |
| whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (28 checks), setup +0.366 ns, hold +0.102 ns, 143.3 mW, IR 0.073%, DRC and LVS clean | `make build/signoff/tsn_port.verdict SIGNOFF_ARGS=--record` on run P3, `runs/signoff_runs.rst` |
| whole sign-off, top | SIGNOFF PASS, or OPEN on the die goal alone | not run on this layout; the partial run passed 7 checks | run T8 |
| kit-update ECO, partition | no withdrawn cell; at most 30% of cells changed; outline, macros and pins kept; the same sign-off | no withdrawn cell, 29.32% changed, outline, macros, pins and clock tree kept, routed clean, setup +0.057 ns and hold +0.048 ns in the stage's report, hold buffers 0.62%; whole sign-off not run | ECO on run P3, `doc/eco.rst` |
| kit-update ECO, top | as for the partition | no withdrawn cell, 24.64% changed, outline, macros, partitions, pins and clock tree kept, but two Metal4 shorts at port 0's north edge, so the repairs on extracted wires and the whole sign-off did not run (listed) | ECO on run T8, `doc/eco.rst` |

Closed: the specification and interface, the design reviews with their fixes, the protocol models, every unit's RTL at full size with the eight port faults above mended and tested, the registered lookup request and read data, scan chains of about 1,200 flops, the partition's grid on Metal5 and TopMetal1, the south band with a buffer under every PCS die pin and its rails tied to the grid, antenna diodes at the partition inputs, the SRAM clock leads, the hold-buffer area at both levels, frozen and ECO, routed and flat timing at both corners on the frozen layouts, the IR check fed at the chip's bumps and the top's vias, the kit-update ECO's own targets on the partition, and the layout tool's own options kept in `tools/`. Open (`signoff/pending`): the outline, the register arrival window at both corners, the flow's placed setup and hold at the partition and clock-tree setup at the top (met once routed), and the top's ECO. Also open: the top's whole sign-off and both ECO databases' on these layouts, the hand-off views of these layouts, `make signoff` from a clean clone, and release 1.0.

Faults found by a review of these mends and not yet mended (`doc/design_review.rst`): one meter's debits from three ports ending in the same cycle are written up to 25 cycles after the Terminate, so a lookup 16 cycles after it can miss them; with ends sent 12 cycles after the Terminate a port can need a fourth meter entry, and a debit is then lost or takes another frame's lookup time; a held lookup decision granted while its input's earlier frame drains reaches the egress up to 7 cycles after the grant, past the spacing of 6, so a second grant can see stale credit; a preemptable frame whose express frame is withdrawn after the cut can wait most of a list cycle. No test covers them yet.

Weaknesses found and not yet covered: after a step of the time base every gate stays closed until the list is realigned, about 2.2 us plus 38 ns for each list entry ahead of the new time, so a step costs the open windows of that time; a granted queue head longer than about 12 words still leaves only in its input's frame gaps while the input writes at line rate, which a single-port queue SRAM cannot avoid; a stored frame is shown once 6 of its words are read, which leaves three cycles of read stalls after its pop, and only the bench runs, no assertion, watch for an empty head inside a frame; the egress reads ahead of a preemptable cut only when the express frame stays, and its withdrawal in that window was tried only by forcing signals in a scratch run; a preemptable frame whose express frame is withdrawn after the cut still waits with no timeout; a debit of a frame whose lookup decision waited can pass another port's debit of the same meter (the interface leaves that order free); a frame that ends before its tag word and is followed within 32 bytes by the next Start can lose its lookup (the interface states that spacing as not supported); an express and a preemptable frame of one stream whose debits arrive in the other order swap their lookup times in the meter; a port needing a fourth meter entry at once would overwrite an in-flight one. The mends were run at eight traffic classes only in scratch copies of the RTL, since the sign-off's bench may not override parameters. In `make mutant-proofs` the wrong-edit case of the CRC proof ends in a solver error rather than a counterexample, so that target fails and its check proves nothing as it stands. Five mutants of the top's earlier draw survived with a reason but no proof (`runs/signoff_runs.rst`). The layout steps extract with a tenth of the kit's via resistance, which the platform's wire settings leave in the database, so the routed reports and the partition's timing views read wires slightly fast; the top's last hold repair reads the kit's values, and the flat timing and the sign-off use them. The layout tool's own timing margin reads layouts about 0.6 ns slower than the sign-off (`runs/flat_timing.rst`), and the ECO stage's reports carry it. The IR check's feed points at the top rest on a supply bump grid of 240 um that this block assumes of the chip (`doc/integration.rst`); other bumps need a new measurement. The top's ECO configuration names the SRAMs' BIST tie-low networks by instance names of the earlier layout, which must be taken again before the top's ECO sign-off. A whole sign-off of the top on 8 cores peaks at about 47 GB, the machine's whole memory, so it runs alone and with swap beside the memory.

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

`.ci/run` ran on a clean clone of commit 66c1397 with an empty HOME and passed in 31 minutes, the mutant draws of both levels included (no make target failed); the later commits change documents and records, and add `SIGNOFF_ARGS` to the whole sign-off rule.

`make signoff` takes about 6.5 hours on this machine from an empty build folder: about an hour to rebuild every layout, then four whole sign-offs of 63 to 100 minutes, one at a time on 8 cores. Each level's run is stamped with the content of every file that it reads (`scripts/signoff_inputs.py`, and only the pending rows with a sign-off key), so a run that was stopped or left out goes on from the first level without a verdict, and the GDS is written without a time stamp so that an unchanged layout keeps its bytes. The top's runs need swap beside the machine's 47 GB of memory: a 24 GB swap file served. If the top's ECO stops on router violations, as it does on this revision, `make signoff` stops there too, before any whole sign-off; the frozen levels' runs can then be made alone (`make build/signoff/tsn_port.verdict`, then `tsn_switch`).
