# Bowbells-TSN switching core

Bowbells-TSN is the switching core of a four-port 10G time-sensitive bridge for fronthaul, on IHP SG13G2 at 156.25 MHz. Each port exchanges one 64-bit XGMII word per cycle with its PCS. Frames are reassembled (IEEE 802.3br), identified and policed per stream (802.1Qci), switched through a 4x4 crossbar, queued per traffic class with cyclic queuing (802.1Qch) under a gate schedule (802.1Qbv), and sent by a MAC merge transmitter that lets express frames preempt preemptable ones and corrects the residence time of PTP event frames. Software reaches it through an APB3 port on its own clock. The block is built as four hardened port partitions (`tsn_port`) under a top (`tsn_switch`) with 27 SRAM macros.

![Top after detailed routing](runs/fifth_route_tsn_switch.png)

The picture is the whole block after detailed routing (4594 x 3098 um): four port partitions (`tsn_port`, 1123.5 x 2501 um each) above a band of eight rows along the south edge, where every PCS die pin has its buffer, and the top's strip along the north edge with its three SRAMs under the edge. Inside each partition the ingress queue and gate-list SRAMs stand in the west column and the four egress banks in two columns on the east side, with their pins facing the logic channel (`runs/fourth_route_tsn_port.png`).

## State

This revision holds the whole RTL at two traffic classes, with two changes since the freeze that reports asked for: the top registers each port's lookup request before the round robin (reviewed, `doc/design_review.rst`), and each partition's register read data before the bridge's multiplexer. Both levels are routed with no router violation. Flat timing across the levels, with the kit's via resistances, meets setup and hold at both corners on the frozen and the ECO layouts; the register arrival window of 128 ps is missed (listed).

The release run, `make signoff` from a clean clone of commit 638afca with an empty build folder, rebuilt every layout of both levels, frozen and ECO, bit for bit the same as the layouts judged before (runs P2 and T7i, ECO runs 3 and 5). In it the frozen partition gave `SIGNOFF PASS` (29 checks) and the frozen top `SIGNOFF OPEN` (30 checks passed) with the die goal as its only open item. The two ECO levels' runs of the release run have not been made yet. A finished level is repeated only when a file that it reads changes, so `make signoff` run again in the same clone goes on from the partition's ECO run (`runs/signoff_runs.rst`).

The kit-update ECO leaves no withdrawn cell, changes 26.85% of the partition's cells and 25.63% of the top's, keeps outline, macros, partitions, pins and clock tree, routes clean, and keeps the hold buffers at 0.48% and 1.80% of cell area (`doc/eco.rst`). The partition's ECO database passed its whole sign-off (`SIGNOFF PASS`, 29 checks, ECO run 3, before the IR check had its feed points). The top's ECO database (ECO run 5) has no complete whole sign-off. Its last run, alone on the machine, passed 27 checks (setup +0.088 ns, hold +0.006 ns, mutants among them), but the out-of-memory killer stopped two DRC decks, and its LVS found no sign-off of the partition's ECO GDS, which had been written again after the partition's run (listed, `runs/eco_run4.rst`). Both causes are mended: the machine has swap beside its memory, and `make signoff` signs off the partition's ECO GDS ahead of the top's.

A testbench probe after the freeze found a real fault: under one pattern of three inputs into one output, a preemptable frame's FIFO runs dry (`bench_egress_underrun`, listed). Release 1.0 has not been made, since the release run has not finished, and the design is not signed off. Every open item is in `signoff/pending`. Sign-off figures of the frozen levels come from the release run on commit 638afca, layout figures from run P2 for the partition and run T7i for the top (commit 904cd7f, `runs/fourth_route.rst`, `runs/fifth_route.rst`), ECO figures from ECO run 3 (partition, commit c6455ac) and ECO run 5 (top, commit 089f6b7), flat timing from run F2 (`runs/flat_timing.rst`), and the mutant figures of the ECO top from its last run on commit 2b7f43d (`runs/eco_run4.rst`).

| target | goal | measured | source |
|---|---|---|---|
| core clock, partition | 6.4 ns | routed on extracted wires: setup +0.151 ns and hold +0.186 ns at the slow corner, +0.705 and +0.051 ns at the fast one; at the sign-off setup +0.247 ns and hold +0.084 ns (36 of 36 slack items) | run P2; release run |
| core clock, top | 6.4 ns | routed on extracted wires: setup +0.100 ns and hold +0.298 ns at the slow corner, +1.117 and +0.100 ns at the fast one; at the sign-off setup +0.227 ns, hold +0.033 ns (42 of 42 slack items) | run T7i; release run |
| flat timing across the levels | no negative slack | frozen: setup +0.309 ns slow, hold +0.021 ns fast; ECO: setup +0.095 ns slow, hold +0.011 ns fast (both modes) | `make flat` and `make eco-flat`, run F2 (ECO run 5 for the top) |
| register arrivals against their mean | within 128 ps | frozen 333 ps slow and 171 ps fast, ECO 345 and 180 ps, the 312 lookup port registers clocked late on purpose; without them 143 and 138 ps, ECO 149 and 164 ps (all listed) | run F2 |
| routing | no router violation | partition 8 tracks of global overflow, top 2, both 0 violations after detailed routing | runs P2, T7i |
| SRAM clock lead over their registers | at least 0.85 ns slow, 0.35 ns fast; at most 2.3 ns slow at the top | partition 1.011 to 1.086 ns and 0.442 to 0.491 ns; top 2.080 to 2.116 ns and 0.887 to 0.924 ns | `build/LEVEL/cts.sram_lead.txt` |
| hold buffers | under 2% of cell area | partition 0.41%, top 1.79%; ECO 0.48% and 1.80% | `make hold-area`, `make eco-hold-area` |
| partition cells | 28,000 planned, 56,000 ceiling | 81,572 at two classes (the sign-off's size check passes) | partition sign-off |
| top's own cells | 18,000 planned, 36,000 ceiling | 27,059 | synthesis of the RTL of commit 033861a |
| outline | at most 7 mm2 | 4594 x 3098 um (14.2 mm2), listed; area and flops of each unit in `runs/unit_area.rst` | `flow/tsn_switch/setup.tcl` |
| scan chains | at most about 1,200 flops | partition 12 of 1,145 to 1,146; top 6 of 1,161 and 1 of 96 on `apb_clk`; every chain shifts clean | `make scan` on runs P2 and T7i |
| line rate (`FIGURE line_rate_gbps`) | at least 10 Gb/s | 10.000 Gb/s | sign-off bench |
| express latency (`FIGURE express_latency_cycles`) | at most 17 cycles | 17 | sign-off bench |
| testbench runs | every run passes | 12 of 12 at both levels, and the partition testbench's three cases; the run `egress_underrun` fails (listed, `tb/misses.txt`) | sign-off bench, `make misses` |
| coverage | 90% of lines and branches | partition 98.6% and 96.9%; top 98.4% and 96.6% | sign-off coverage checks |
| mutants | 26 of 30, and 14 of 20 in control logic | partition 27 of 30 and 19 of 20, the four others proved to change nothing at the ports; top 27 of 30 and 18 of 20, also in the ECO top's last run | release run; `--only bench,coverage,mutants` on commit 79ac1e3; `make mutant-proofs` |
| static IR drop | 1.5% per rail in each level | partition 0.058% from the top's vias onto its pins; top 0.31% on VDD and 0.33% on VSS from the supply bumps, with the partitions' current (feed points in `doc/integration.rst`) | release run |
| whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (29 checks), setup +0.247 ns, hold +0.084 ns, 132.5 mW | release run on commit 638afca (layout of run P2), `runs/signoff_runs.rst` |
| whole sign-off, top | SIGNOFF PASS, or OPEN on the die goal alone | SIGNOFF OPEN: 30 checks passed, DRC, LVS, IR, equivalence, bench, coverage and mutants among them; open: the die goal alone; 580 mW | release run on commit 638afca (layout of run T7i), `runs/signoff_runs.rst` |
| kit-update ECO, partition | no withdrawn cell; at most 30% of cells changed; outline, macros and pins kept; the same sign-off | no withdrawn cell, 26.85% changed, outline, macros, pins and clock tree kept, routed clean, hold buffers 0.48%; whole sign-off SIGNOFF PASS (29 checks), setup +0.104 ns, hold +0.092 ns, 134.1 mW, IR 0.059% over the whole pins; not yet run in the release run | ECO run 3 (commit c6455ac), `doc/eco.rst`, `runs/signoff_runs.rst` |
| kit-update ECO, top | as for the partition | no withdrawn cell, 25.63% changed, outline, macros, partitions, pins and clock tree kept, routed clean (also against the partition's ECO abstract), hold buffers 1.80%; last whole sign-off run: 27 checks passed (setup +0.088 ns, hold +0.006 ns, mutants), DRC stopped by the memory limit, LVS without a sign-off of the partition's ECO GDS (listed); not yet run in the release run | ECO run 5 (commit 089f6b7), `doc/eco.rst`, `runs/eco_run4.rst` |

Closed: the specification and interface, the design reviews with their fixes, the protocol models, every unit's RTL at full size, the registered lookup request and read data, scan chains of about 1,200 flops, the south band with a buffer under every PCS die pin and its rails tied to the grid, antenna diodes at the partition inputs, receive hold met beside the partition's pins, the SRAM clock leads, the hold-buffer area at both levels, frozen and ECO, routed and flat timing at both corners on both databases, both frozen whole sign-offs in the release run (the top's but for the die goal), the IR check fed at the chip's bumps and the top's vias, the kit-update ECO's own targets at both levels, the partition ECO's whole sign-off, the hand-off views of both databases (`make handoff` in a clean clone of commit 45e191b, `doc/integration.rst`; the top ECO's SPEF comes from its unfinished sign-off run, whose extraction finished), a rebuild from an empty build folder that gives the same layouts, and the layout tool's own options kept in `tools/`. Open (`signoff/pending`): the outline, the register arrival window at both corners, the flow's placed and clock-tree setup at the top (met once routed), the egress underrun, and the top ECO's whole sign-off. Also open: the release run's two ECO levels, and release 1.0.

Weaknesses found and not yet covered: the egress underrun above, which the RTL must fix (the frozen design then needs a new closure); a frame that ends before its tag word and is followed within 32 bytes by the next Start can lose its lookup, because the partition's request register is overwritten while the first request waits (the interface states that spacing as not supported; only an errored frame can cause it); an express and a preemptable frame of one stream whose debits arrive in the other order swap their lookup times in the meter; a port needing a fourth meter entry at once would overwrite an in-flight one; debits of one meter from different ports a few cycles apart may be applied out of order; a stream arriving in both kinds can still leave the egress in the order of the frames' ends rather than their starts. Five mutants of the top's draw survive with a reason but no proof (`runs/signoff_runs.rst`). The layout steps extract with a tenth of the kit's via resistance, which the platform's wire settings leave in the database, so the routed reports and the partition's timing views read wires slightly fast; the clock trees were balanced on that reading, which is why the arrival window now misses at the fast corner. The flat timing, the sign-off and the top's last ECO repair use the kit's values. The layout tool's own timing margin reads the ECO layouts about 0.6 ns slower than the sign-off (`runs/flat_timing.rst`), and the ECO stage's reports carry it (the top's reads -1.019 ns of setup where the same wires without it read +0.073 ns). The router's timer reads up to 0.09 ns more hold than the sign-off on deep branches of the top's clock tree, and far less slew at the end of long SRAM input wires (`runs/fifth_route.rst`). The IR check's feed points at the top rest on a supply bump grid of 240 um that this block assumes of the chip (`doc/integration.rst`); other bumps need a new measurement. The top's ECO abstract is drawn with the partition's options (`tools/hooks/abstract.tcl`). A whole sign-off of the top on 8 cores peaks at about 47 GB, the machine's whole memory, so it runs alone and with swap beside the memory.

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

The test command is `make ci`: the sign-off command's lock, design, bench, coverage and mutant checks at both levels, synthesis, placement, clock trees and routing of both levels at full size, the early sign-off on each placed DEF, the floorplan, slack (the last stage timed one corner a session) and routing checks against `signoff/pending`, the committed IR feed points against the routed top (`make feeds` writes them), the project's own checks (`make own`: scan shift through every chain, reset X-check, flat timing, hold-buffer area and the bench runs that still fail, each with its bad inputs from `tests/cases/`), and the equivalence of each level's last netlist with the RTL. `.ci/run` installs what it needs and calls it. `make eco` builds the kit-update ECO of both levels with its own checks and flat timing, `make handoff` the hand-off views, `make mutant-proofs` the proofs on the partition's surviving mutants, and `make signoff` rebuilds what has changed and runs the whole sign-off of the partition, the top and both ECO databases, with the project's own checks. `build/` may be a link to a folder elsewhere; every stage is redone when the content of its inputs changes.

`.ci/run` ran on a clean clone of commit b5fd113 with an empty HOME and passed in 29 minutes, the mutant draws of both levels included (no make target failed), as it had on commit 34c0a7e, the release run's first part. The later commits change only this README.

`make signoff` takes about 6.5 hours on this machine from an empty build folder: about an hour to rebuild every layout, then four whole sign-offs of 63 to 100 minutes, one at a time on 8 cores. Each level's run is stamped with the content of every file that it reads (`scripts/signoff_inputs.py`, and only the pending rows with a sign-off key), so a run that was stopped or left out goes on from the first level without a verdict, and the GDS is written without a time stamp so that an unchanged layout keeps its bytes. The top's runs need swap beside the machine's 47 GB of memory: a 24 GB swap file served. The release run on commit 638afca has not finished (see State), so release 1.0 waits for it.
