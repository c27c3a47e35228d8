# Bowbells-TSN switching core

Bowbells-TSN is the switching core of a four-port 10G time-sensitive bridge for fronthaul, on IHP SG13G2 at 156.25 MHz. Each port exchanges one 64-bit XGMII word per cycle with its PCS. Frames are reassembled (IEEE 802.3br), identified and policed per stream (802.1Qci), switched through a 4x4 crossbar, queued per traffic class with cyclic queuing (802.1Qch) under a gate schedule (802.1Qbv), and sent by a MAC merge transmitter that lets express frames preempt preemptable ones and corrects the residence time of PTP event frames. Software reaches it through an APB3 port on its own clock. The block is built as four hardened port partitions (`tsn_port`) under a top (`tsn_switch`) with 27 SRAM macros.

![Top after detailed routing](runs/ninth_route_tsn_switch.png)

The picture is the whole block after detailed routing (4594 x 3098 um): four port partitions (`tsn_port`, 1123.5 x 2501 um each) above a band of eight rows along the south edge, where every PCS die pin has its buffer, and the top's strip along the north edge with its three SRAMs under the edge. Inside each partition the ingress queue and gate-list SRAMs stand in the west column and the four egress banks in two columns on the east side, with their pins facing the logic channel (`runs/ninth_route_tsn_port.png`).

## State

The RTL is that of the previous revision, which mended the faults of two design reviews (`doc/design_review.rst`). This revision finds and mends the cause of the top's DRC markers and lays the top out again (run T14, `runs/eighth_route.rst`). The partition's abstract carries the partition's wires that meet a pin as shapes of that pin, and the script that joins them wrote their coordinates with six digits, so above 1000 um each via pad came out up to 5 nm off and the top's router left 5 nm notches against the real one (178 Metal2 and 20 Metal4 markers on run T10). With the coordinates kept as the abstract writes them, the top routes with no overflow and no router violation and no such marker is left. A seventh core scan chain at the top was tried in the same runs: its placement either overflowed the routes or, spread out, took 2.1% to 3.2% of the cell area in hold buffers against 2%, so the top keeps six chains and their length stays listed. The top's bench got a test that catches a survivor of its draw (a stored frame that starts early on the preemptable channel), and one that catches a stall in a cut-through frame's last reads as modelled, although the draw's survivor on that line still lives. `make handoff-frozen` and `make handoff-eco` built every hand-off view of both databases. The ECO's view step now takes the partitions' ECO abstracts before it extracts the top, as the layout step does; on the saved database with the frozen abstracts the extractor had refused 741 top nets. The ECO layouts rebuilt with that change came out byte for byte the same.

The partition's layout is run P5 of the previous revision, whose inputs are unchanged. The partition's whole sign-off on run P5 gave `SIGNOFF PASS` (28 checks, at commit f60bc96), and so did its ECO database's (29 checks, at commit 0820eb0). The top's whole sign-off on run T14 (at commit 10d33e5) gave `SIGNOFF OPEN`: 29 checks passed, DRC and LVS among them, and the die goal alone is open (14.2 mm2 against 7, listed). The top's ECO database passed 30 checks of its whole sign-off (at commit bb9d472, with the APB chain 58 budgeted at 10 ns as in the frozen configuration) and failed the die goal alone, which the pending list then named only for the frozen configuration; the ECO's own row is added, and the whole run was not repeated. `make signoff` has not been run from a clean clone of this revision, and release 1.0 has not been made, so the design is not signed off. Every open item is in `signoff/pending`. Layout figures below come from runs P5 and T14, their flat timing and the ECO on them (`runs/eighth_route.rst`, `runs/seventh_route.rst`, `runs/runs.csv`), and the sign-off figures from the runs named in the table (`runs/signoff_runs.rst`).

| target | goal | measured | source |
|---|---|---|---|
| core clock, partition | 6.4 ns | routed on extracted wires: setup +0.384 ns at the slow corner and hold +0.067 ns at the fast one in the layout tool's report; at the sign-off setup +0.532 ns and hold +0.074 ns (36 of 36 slack items) | run P5 |
| core clock, top | 6.4 ns | the layout tool's report, with its own margin, reads setup -0.630 ns at the slow corner (listed) and hold +0.069 ns at the fast one; at the sign-off setup +0.240 ns and hold +0.071 ns (42 of 42 slack items) | run T14 |
| flat timing across the levels | no negative slack | setup +0.280 ns slow, hold +0.062 ns fast (+0.018 ns in the shift mode) | `make flat` on runs P5 and T14 |
| register arrivals against their mean | within 128 ps | 246 ps slow (the lookup port registers clocked late on purpose) and 172 ps fast, listed | `make flat` |
| routing | no router violation | partition 1 track of global overflow, top 0, both 0 violations after detailed routing | runs P5, T14 |
| partition grid | Metal5 and TopMetal1 | Metal1 rails, Metal5 straps of 2 um over every twelfth row, TopMetal1 straps of 2.2 um every 30 um; the floorplan check holds both layers | `flow/tsn_port/pdn.tcl`, `make check` |
| SRAM clock lead over their registers | at least 0.85 ns slow, 0.35 ns fast; at most 2.3 ns slow at the top | partition 1.146 to 1.237 ns and 0.486 to 0.536 ns; top 2.271 to 2.306 ns and 0.962 to 1.018 ns, the filter SRAM's 6 ps over the bound (listed) | `build/LEVEL/cts.sram_lead.txt` |
| hold buffers | under 2% of cell area | partition 0.46%, top 0.83%; ECO 0.55% and 1.24% | `make hold-area`, `make eco-hold-area` |
| partition cells | 28,000 planned, 56,000 ceiling | 87,850 at two classes, 15,009 flops | synthesis, run P5 |
| top's own cells | 18,000 planned, 36,000 ceiling | 33,523, 8,405 flops | synthesis, run T14 |
| outline | at most 7 mm2 | 4594 x 3098 um (14.2 mm2), listed; area and flops of each unit in `runs/unit_area.rst` | `flow/tsn_switch/setup.tcl` |
| scan chains | at most about 1,200 flops | partition 13 of 1,154 to 1,155; top 6 core chains of 1,384 to 1,385, over the limit (listed), and 1 of 96 on `apb_clk`; every chain of both levels shifts clean | `make scan` on runs P5 and T14 |
| line rate (`FIGURE line_rate_gbps`) | at least 10 Gb/s | 10.000 Gb/s | sign-off bench |
| express latency (`FIGURE express_latency_cycles`) | at most 17 cycles | 17 | sign-off bench |
| testbench runs | every run passes | every run of the sign-off's bench: 16 of 16 items at the top, 15 of 15 at the partition's ECO | sign-off bench checks on runs T14 and P5 |
| coverage | 90% of lines and branches | partition 98.7% and 97.4%; top 98.6% and 97.4% | sign-off coverage checks |
| mutants | 26 of 30, and 14 of 20 in control logic | partition 28 of 30 and 20 of 20, its ECO 29 of 30 and 20 of 20; top 27 of 30 and 18 of 20 (`runs/signoff_runs.rst` reads its five survivors against the RTL) | sign-off mutant checks |
| static IR drop | 1.5% per rail in each level | partition 0.060% (VDD) and 0.055% (VSS) from the top's vias onto its pins; top 0.340% (VDD) and 0.356% (VSS) at the chip's bumps | sign-off IR checks |
| whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (28 checks), setup +0.532 ns, hold +0.074 ns, 143.6 mW, DRC and LVS clean | `make build/signoff/tsn_port.verdict SIGNOFF_ARGS=--record` on run P5 |
| whole sign-off, top | SIGNOFF PASS, or OPEN on the die goal alone | SIGNOFF OPEN on the die goal alone (29 passed, DRC and LVS clean); setup +0.240 ns, hold +0.071 ns, 633.6 mW | run T14 |
| kit-update ECO, partition | no withdrawn cell; at most 30% of cells changed; outline, macros and pins kept; the same sign-off | no withdrawn cell, 29.17% changed, outline, macros, pins and clock tree kept, routed clean, hold buffers 0.55%; whole sign-off SIGNOFF PASS (29 checks), setup +0.028 ns, hold +0.070 ns, IR 0.068% and 0.056% | ECO on run P5, `doc/eco.rst` |
| kit-update ECO, top | as for the partition | no withdrawn cell, 25.75% changed, routed clean, hold buffers 1.24%, flat setup +0.093 ns and hold +0.060 ns with the partition's ECO; whole sign-off 30 checks passed, DRC and LVS clean, setup +0.187 ns, hold +0.067 ns, IR 0.344% and 0.360%, verdict FAIL on the die goal alone (its pending row added after the run) | ECO on run T14, `doc/eco.rst` |

Closed: the specification and interface, the design reviews with their fixes, the protocol models, every unit's RTL at full size with the port faults and the mends' review findings mended and tested, the partition's scan chains of about 1,200 flops, the partition's grid on Metal5 and TopMetal1, the south band with a buffer under every PCS die pin, antenna diodes at the partition inputs, the hold-buffer area at both levels, frozen and ECO, routed and flat timing at both corners on the frozen and the ECO layouts, DRC and LVS at both levels, the IR check fed at the chip's bumps and the top's vias, the kit-update ECO's own targets, and the layout tool's own options kept in `tools/`. Open (`signoff/pending`): the outline, the top's six core scan chains of 1,385 flops against about 1,200, the register arrival window at both corners (frozen and ECO), the filter SRAM's clock lead 6 ps over its bound, the flow's placed setup and hold at the partition, and clock-tree setup at the top and the top's routed setup in the layout tool's report (both met at the sign-off). Also open: `make signoff` from a clean clone and release 1.0.

Weaknesses found and not yet covered: after a step of the time base every gate stays closed until the list is realigned, about 2.2 us plus 38 ns for each list entry ahead of the new time, so a step costs the open windows of that time; a granted queue head longer than about 12 words still leaves only in its input's frame gaps while the input writes at line rate, which a single-port queue SRAM cannot avoid; a stored frame is shown once 6 of its words are read, which leaves three cycles of read stalls after its pop, and only the bench runs, no assertion, watch for an empty head inside a frame; the tests of the transmitter's three races (an express pick in the continuation's pop cycle, a gate closed for one cycle after the cut, a continuation after a withdrawal with few words read back) did not fail before their mends, since the interface gives no time at the pins by which a frame counts as ready and no case reached the missing word, so the mends rest on reading the RTL; the meter's result queue of 12 places is a bound argued from the worst case with an assertion behind it, and scratch runs of the meter alone reached 10; the sweep's cancel by a result in the write stage rests on reading the RTL; while frames shorter than 64 bytes arrive at the minimum gap on every port, lookups take every meter SRAM cycle, so table accesses and the sweep wait, and such a flood longer than about 0.43 s could let an idle meter wrap; a debit of a frame whose lookup decision waited can pass another port's debit of the same meter (the interface leaves that order free); a frame that ends before its tag word and is followed within 32 bytes by the next Start can lose its lookup (the interface states that spacing as not supported); a stored frame that the egress takes from its pick, rather than from its queue's offer, behind a frame shorter than 69 bytes leaves a gap of up to 24 bytes instead of 12, so stored minimum-size frames that alternate between classes leave below line rate (`doc/spec.rst`, egress, measured by the partition case `pick_behind`). The mends of this revision were not run at eight traffic classes, and the earlier ones only in scratch copies of the RTL, since the sign-off's bench may not override parameters. `make mutant-proofs` proves three of the partition's surviving mutants of the earlier draw and fails on each proof's bad input (151 s); the proof of a fourth was retired, because its line no longer exists, and whether the proved mutants are still the survivors of this revision's draws was not checked. In the CI trials on commits 9e2fd2e and bb9d472 and in both of the top's whole sign-offs the top's draw left the same five survivors. For one of them (`eg_write.sv:374`, a lost upper bit of a cut-through frame's end limit) a test was added that catches the mutant as modelled on writer 1, but the CI trial on commit bb9d472 still reports it, so the draw's mutant is another one and remains open; the other four stand with a reason and no proof: `ing_queue.sv:181` (a dropped entry is never complete, so the head's dropped flag adds nothing), `eg_queues.sv:259` (queues 1 and 3 never hold a cut-through head, so their `head_done` is never read), `xbar_alloc.sv:216` (a port's own bit of its lookup mask feeds no lane) and `regs_core.sv:320` (`irq` falls within the allowed cycles after a reset); an induction proof of the first did not finish (`runs/signoff_runs.rst`). The layout steps extract with a tenth of the kit's via resistance, which the platform's wire settings leave in the database, so the routed reports and the partition's timing views read wires slightly fast; the top's last hold repair reads the kit's values, and the flat timing and the sign-off use them. The layout tool's own timing margin reads these layouts 0.4 to 0.9 ns slower than the sign-off's slack check (on the top's routing stage of run T14 up to 1.5 ns), and the stage reports of both the frozen top and the ECO carry it. The IR check's feed points at the top rest on a supply bump grid of 240 um that this block assumes of the chip (`doc/integration.rst`); other bumps need a new measurement. A whole sign-off of the top on 8 cores peaks at about 47 GB, the machine's whole memory, so it runs alone and with swap beside the memory.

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

`.ci/run` ran on a clean clone of commit bb9d472 with an empty HOME and passed in 34 minutes, the mutant draws of both levels included (no make target failed); the later commits change records, documents, the pending list and the README, and the ECO's view step, which `make ci` does not run.

`make signoff` takes about 5.5 hours on this machine from an empty build folder: about an hour to rebuild every layout, then four whole sign-offs of about 55 to 75 minutes, one at a time on 8 cores. Each level's run is stamped with the content of every file that it reads (`scripts/signoff_inputs.py`, and only the pending rows with a sign-off key), so a run that was stopped or left out goes on from the first level without a verdict, and the GDS is written without a time stamp so that an unchanged layout keeps its bytes. The top's runs need swap beside the machine's 47 GB of memory: a 24 GB swap file served. If a level's ECO stops on router violations, `make signoff` stops there too, before any whole sign-off; the frozen levels' runs can then be made alone (`make build/signoff/tsn_port.verdict`, then `tsn_switch`).
