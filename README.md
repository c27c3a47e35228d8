# Bowbells-TSN switching core

Bowbells-TSN is the switching core of a four-port 10G time-sensitive bridge for fronthaul, on IHP SG13G2 at 156.25 MHz. Each port exchanges one 64-bit XGMII word per cycle with its PCS. Frames are reassembled (IEEE 802.3br), identified and policed per stream (802.1Qci), switched through a 4x4 crossbar, queued per traffic class with cyclic queuing (802.1Qch) under a gate schedule (802.1Qbv), and sent by a MAC merge transmitter that lets express frames preempt preemptable ones and corrects the residence time of PTP event frames. Software reaches it through an APB3 port on its own clock. The block is built as four hardened port partitions (`tsn_port`) under a top (`tsn_switch`) with 27 SRAM macros.

![Top after detailed routing](runs/fifth_route_tsn_switch.png)

The picture is the whole block after detailed routing (4594 x 3098 um): four port partitions (`tsn_port`, 1123.5 x 2501 um each) above a band of eight rows along the south edge, where every PCS die pin has its buffer, and the top's strip along the north edge with its three SRAMs under the edge. Inside each partition the ingress queue and gate-list SRAMs stand in the west column and the four egress banks in two columns on the east side, with their pins facing the logic channel (`runs/fourth_route_tsn_port.png`).

## State

This revision holds the whole RTL at two traffic classes, with two changes since the freeze that reports asked for: the top registers each port's lookup request before the round robin (reviewed, `doc/design_review.rst`), and each partition's register read data before the bridge's multiplexer. Both levels are routed with no router violation, and both whole sign-offs ran on one commit, 8e97ea2: the partition gave `SIGNOFF PASS` (28 checks), and the top gave `SIGNOFF OPEN` with the die goal as its only open item (29 checks passed, DRC and LVS among them). Flat timing across the levels, with the kit's via resistances, meets setup and hold at both corners on the frozen and the ECO layouts, and the project's own checks pass except the register arrival window of 128 ps, which the lookup's port registers (clocked 0.3 ns late on purpose) miss at both corners and the PCS registers of the far partitions miss at the fast corner by up to 36 ps (listed, `runs/flat_timing.rst`). The outline is twice its goal (listed).

The kit-update ECO (ECO run 3, `doc/eco.rst`) leaves no withdrawn cell, changes 26.85% of the partition's cells and 25.66% of the top's, keeps outline, macros, pins and clock tree, routes clean, and keeps the hold buffers at 0.48% and 1.81% of cell area. The partition's ECO database passes its whole sign-off (`SIGNOFF PASS`, 29 checks, setup +0.104 ns, hold +0.092 ns, the frozen pins, outline and clock tree among them). On the top's ECO database the sign-off's slack and electrical checks pass (setup +0.029 ns, hold +0.005 ns), but it has no whole sign-off. The ECO stage's own timer reads about -0.55 ns of setup at both levels, 0.6 ns worse than the sign-off (`runs/eco_run3.rst`). `make signoff` has not run from a clean checkout, and release 1.0 has not been made. Every open item is in `signoff/pending`. Layout figures come from run P2 for the partition and run T7i for the top (commit 904cd7f), in `runs/fourth_route.rst` and `runs/fifth_route.rst`, timed one corner a session as the sign-off does; ECO figures come from commit c6455ac.

| target | goal | measured | source |
|---|---|---|---|
| core clock, partition | 6.4 ns | routed on extracted wires: setup +0.151 ns and hold +0.186 ns at the slow corner, +0.705 and +0.051 ns at the fast one; at the sign-off setup +0.247 ns and hold +0.084 ns (36 of 36 slack items) | run P2; partition sign-off |
| core clock, top | 6.4 ns | routed on extracted wires: setup +0.100 ns and hold +0.298 ns at the slow corner, +1.117 and +0.100 ns at the fast one; at the sign-off setup +0.227 ns, hold +0.033 ns (42 of 42 slack items) | run T7i; top sign-off |
| flat timing across the levels | no negative slack | frozen: setup +0.309 ns slow, hold +0.021 ns fast; ECO: setup +0.010 ns slow, hold +0.009 ns fast (both modes) | `make flat` and `make eco-flat`, run F2 (`runs/flat_timing.rst`) |
| register arrivals against their mean | within 128 ps | frozen 333 ps slow and 171 ps fast, ECO 346 and 181 ps, the 312 lookup port registers clocked late on purpose; without them 143 and 138 ps, ECO 151 and 164 ps (all listed) | run F2 |
| routing | no router violation | partition 8 tracks of global overflow, top 2, both 0 violations after detailed routing | runs P2, T7i |
| SRAM clock lead over their registers | at least 0.85 ns slow, 0.35 ns fast; at most 2.3 ns slow at the top | partition 1.011 to 1.086 ns and 0.442 to 0.491 ns; top 2.080 to 2.116 ns and 0.887 to 0.924 ns | `build/LEVEL/cts.sram_lead.txt` |
| hold buffers | under 2% of cell area | partition 0.41%, top 1.79% | `make hold-area` |
| partition cells | 28,000 planned, 56,000 ceiling | 81,572 at two classes (the sign-off's size check passes) | partition sign-off |
| top's own cells | 18,000 planned, 36,000 ceiling | 27,059 | synthesis of the RTL of commit 033861a |
| outline | at most 7 mm2 | 4594 x 3098 um (14.2 mm2), listed; area and flops of each unit in `runs/unit_area.rst` | `flow/tsn_switch/setup.tcl` |
| scan chains | at most about 1,200 flops | partition 12 of 1,145 to 1,146; top 6 of 1,161 and 1 of 96 on `apb_clk`; every chain shifts clean | `make scan` on runs P2 and T7i |
| line rate (`FIGURE line_rate_gbps`) | at least 10 Gb/s | 10.000 Gb/s | sign-off bench |
| express latency (`FIGURE express_latency_cycles`) | at most 17 cycles | 17 | sign-off bench |
| testbench runs | 12 of 12 pass | 12 of 12 at both levels, and the partition testbench's three cases | sign-off bench |
| coverage | 90% of lines and branches | partition 98.6% and 96.9%; top 98.4% and 96.6% | sign-off coverage checks |
| mutants | 26 of 30, and 14 of 20 in control logic | partition 27 of 30 and 18 of 20; top 26 of 30 and 15 of 20 | sign-off mutant checks |
| static IR drop | 1.5% per rail in each level | top VDD 0.10%, VSS 0.10%; partition VDD 0.054%, VSS 0.058% (ideal supplies over each level's pins) | sign-offs of runs T7i and P2 |
| whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS (28 checks), setup +0.247 ns, hold +0.084 ns, 132.5 mW | `signoff run signoff/tsn_port.toml --record` on run P2 (commit 8e97ea2), `runs/signoff_runs.rst` |
| whole sign-off, top | SIGNOFF PASS, or OPEN on the die goal alone | SIGNOFF OPEN: 29 checks passed, DRC, LVS, equivalence, bench, coverage, mutants (26 of 30, 15 of 20) among them; open: the die goal alone; 580 mW | `signoff run signoff/tsn_switch.toml --record` on run T7i (commit 8e97ea2), `runs/signoff_runs.rst` |
| kit-update ECO, partition | no withdrawn cell; at most 30% of cells changed; outline, macros and pins kept; the same sign-off | no withdrawn cell, 26.85% changed, outline, macros, pins and clock tree kept, routed clean, hold buffers 0.48%; whole sign-off SIGNOFF PASS (29 checks), setup +0.104 ns, hold +0.092 ns, 134.1 mW, IR 0.059% | ECO run 3 (commit c6455ac), `doc/eco.rst`, `runs/signoff_runs.rst` |
| kit-update ECO, top | as for the partition | no withdrawn cell, 25.66% changed, outline, macros, partitions and pins kept, routed clean, hold buffers 1.81%; sign-off slack setup +0.029 ns, hold +0.005 ns, electrical passing; whole sign-off not run (listed) | ECO run 3 (commit c6455ac), `doc/eco.rst` |

Closed: the specification and interface, the design reviews with their fixes, the protocol models, every unit's RTL at full size with every testbench run passing, the registered lookup request and read data, scan chains of about 1,200 flops, the south band with a buffer under every PCS die pin and its rails tied to the grid, antenna diodes at the partition inputs, receive hold met beside the partition's pins, the PCS port registers at the mean arrival, the SRAM clock leads, the hold-buffer area at both levels, frozen and ECO, routed and flat timing at both corners, both frozen whole sign-offs on one commit (the top's but for the die goal), the kit-update ECO's own targets at both levels, the partition ECO's whole sign-off, and the top ECO's slack and electrical checks. Open: the outline, the register arrival window at both corners, the flow's placed and clock-tree setup at the top (met once routed), the top's ECO whole sign-off, `make signoff` from a clean checkout, and release 1.0 (`signoff/pending`). The hand-off views of both levels are built for the frozen and the ECO databases (`make handoff`, `doc/integration.rst`); the top's ECO SPEF comes from its slack and electrical run, since it has no whole sign-off.

Weaknesses found and not yet covered by a test: a frame that ends before its tag word and is followed within 32 bytes by the next Start can lose its lookup, because the partition's request register is overwritten while the first request waits (the interface states that spacing as not supported; only an errored frame can cause it); an express and a preemptable frame of one stream whose debits arrive in the other order swap their lookup times in the meter; a port needing a fourth meter entry at once would overwrite an in-flight one; debits of one meter from different ports a few cycles apart may be applied out of order; a stream arriving in both kinds can still leave the egress in the order of the frames' ends rather than their starts. The mutants that survive the sign-offs' draws (named in `runs/signoff_runs.rst`) have no test of their own yet, although both levels meet the bars. The router's timer reads up to 0.09 ns more hold than the sign-off on deep branches of the top's clock tree, and far less slew at the end of long SRAM input wires, so the top's routing stage keeps margins for both rather than modelling them (`runs/fifth_route.rst`). The sign-off's IR check is given no supply feed points (`doc/integration.rst`), so its IR figures rest on ideal supplies over each level's pins. On the ECO layouts the layout tool's timer reads setup about 0.65 ns worse than the sign-off (one path 4.26 ns against 3.59 ns of logic), against 0.1 ns on the frozen ones; the cause was not measured, and the ECO's repairs chase that reading. The top's ECO keeps only 0.029 ns of setup and 0.005 ns of hold at the sign-off, and the ECO repairs no hold at the fast corner. The top's ECO abstract is drawn with the partition's options (`tools/hooks/eco/abstract.tcl`), not with the frozen top's plain abstract. A relative LEF path in the ECO GDS rule made a GDS with every flipped cell a row off, and only the sign-off's LVS showed it; `scripts/def2gds.py` does not yet make its LEF paths absolute itself, so each caller must. The frozen levels' clock-tree scripts (`-max_skew`) and the partition's view script (`-edge_detail`) still hold options of the layout tool's own outside `tools/`; they move into hooks when the frozen design is next rebuilt (`tools/README.rst`).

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

The tools that the project needs are the four named in `tools/README.rst`, OpenROAD (for pictures), KLayout's Python module (for the GDS merge), Verilator, Yosys, rumur for the models, the IHP SG13G2 PDK at `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off. Only its `SIGNOFF PASS` counts as signed off.

The test command is `make ci`: the sign-off command's lock, design, bench, coverage and mutant checks at both levels, synthesis, placement, clock trees and routing of both levels at full size, the early sign-off on each placed DEF, the floorplan, slack (the last stage timed one corner a session) and routing checks against `signoff/pending`, the project's own checks (`make own`: scan shift through every chain, reset X-check, flat timing and hold-buffer area, each with its bad inputs from `tests/cases/`), and the equivalence of each level's last netlist with the RTL. `.ci/run` installs what it needs and calls it. `make gds` streams each routed level to GDS, and `make signoff` runs the whole sign-off of the partition and then of the top, with the project's own checks. `build/` may be a link to a folder elsewhere; every stage is redone when the content of its inputs changes.

`make ci` ran on a clean clone of commit 3ce55c6 with an empty HOME and passed (exit 0) in 29 minutes, the mutant draws of both levels included. It was called as `make -j4 ci CPUS_tsn_port=0-6 CPUS_tsn_switch=7-13`; `.ci/run` calls it with the default cores. The later commits change this README alone.
