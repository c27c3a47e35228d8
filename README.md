# Bowbells-TSN switching core

Bowbells-TSN is the switching core of a four-port 10G time-sensitive bridge for fronthaul, on IHP SG13G2 at 156.25 MHz. Each port exchanges one 64-bit XGMII word per cycle with its PCS. Frames are reassembled (IEEE 802.3br), identified and policed per stream (802.1Qci), switched through a 4x4 crossbar, queued per traffic class with cyclic queuing (802.1Qch) under a gate schedule (802.1Qbv), and sent by a MAC merge transmitter that lets express frames preempt preemptable ones and corrects the residence time of PTP event frames. Software reaches it through an APB3 port on its own clock. The block is built as four hardened port partitions (`tsn_port`) under a top (`tsn_switch`) with 27 SRAM macros.

![Partition after detailed routing](runs/tsn_port_route.png)

The picture is one port partition (`tsn_port`, 1123.5 x 2601 um) after detailed routing: the ingress queue and gate-list SRAMs stand in the west column, the four egress banks in two columns on the east side, with their pins facing the logic channel. Four copies stand along the south edge of the 4594 x 3066 um die, under the top's 455 um strip (`runs/tsn_switch_groute.png`).

## State

This revision holds the whole RTL at two traffic classes, a routed partition and a globally routed top. It is **not signed off**: the top has not routed in detail, one of the twelve testbench runs fails on a listed case, the routed partition's equivalence was not decided, and the outline is twice its goal. Every open item is in `signoff/pending`. The figures below come from `make route` on commit 58fbb73 (`runs/first_route.rst`), unless the row names another source.

| target | goal | measured | source |
|---|---|---|---|
| core clock, slow corner, partition | 6.4 ns | routed, extracted: +0.002 ns WNS, hold +0.061 ns, both corners | `runs/first_route.rst` |
| core clock, slow corner, top | 6.4 ns | placed -0.275 ns, after the tree -2.047 ns, global routes -2.887 ns; hold +0.018 ns | CI run on a clean clone of 098a707 (-0.939, -3.580 and -7.279 ns on 58fbb73, `runs/first_route.rst`) |
| routing | no overflow, no router violation | partition: 1 track of global overflow, 0 router violations; top: 16,833 tracks of global overflow on 098a707 (23,513 on 58fbb73), detailed routing not run | `runs/first_route.rst`, CI run on 098a707 |
| SRAM clock lead over their registers | at least 0.85 ns slow, 0.35 ns fast | partition 1.04 to 1.11 ns and 0.40 to 0.48 ns; top 1.54 to 1.57 ns and 0.65 to 0.68 ns | `build/LEVEL/cts.sram_lead.txt` |
| partition cells | 28,000 planned, 56,000 ceiling | 80,662 at two classes (85,923 at eight) | `runs/outline.rst`, `runs/first_synthesis.rst` |
| top's own cells | 18,000 planned, 36,000 ceiling | 21,201 | `runs/outline.rst` |
| outline | at most 7 mm2 | 4594 x 3066 um (14.1 mm2) at 63% starting utilization | `runs/outline.rst` |
| scan chains | at most about 1,200 flops | partition 4 of 3,401; top 3 of 2,084 and 1 of 96 | floorplan check on commit 58fbb73 |
| line rate (`FIGURE line_rate_gbps`) | at least 10 Gb/s | 10.000 Gb/s | bench on commit 58fbb73 |
| express latency (`FIGURE express_latency_cycles`) | at most 17 cycles | 17 (lone and colliding lookups, both start lanes) | bench on commit 58fbb73 |
| testbench runs | 12 of 12 pass | 11 of 12; `cqf_gates` fails on a listed case | bench on commit 58fbb73 |
| equivalence with the RTL | proved | top's globally routed netlist and partition's synthesized netlist proved; partition's routed netlist inconclusive after 1,251 s | runs on commit 58fbb73 |
| protocol models | no counterexample | none, 19.5 M and 1.7 M states | `doc/protocol_model.rst` |
| whole sign-off, partition | SIGNOFF PASS | not passed: lock, design, size, placement, grid, crossings, antenna, parasitics, corners, slack, macros, constraints, clocks, routing, power, DRC, LVS and static IR drop pass; electrical, gate-level, coverage and mutants fail (listed); structure, equivalence and the RTL check failed for scan and allow entries added since, not yet run again | `signoff run signoff/tsn_port.toml` on commit 4fb9efc |
| whole sign-off, top | SIGNOFF PASS | not run: no routed layout | |

Closed: the specification and interface, the design review with its fixes, the protocol models, every unit's RTL at full size, the class count by the plan's rule, placement, clock trees and routing of the partition with timing met at both corners, and placement and clock trees of the top. Open: the `cqf_gates` run, coverage and mutants, the top's detailed routing and timing, the routed partition's equivalence, the whole sign-off of both levels, the outline and the cell ceiling, and the scan chain lengths.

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

The test command is `make ci`: the sign-off command's lock, design and bench checks at both levels, synthesis, placement, clock trees and routing of both levels at full size (detailed routing where the global route does not overflow), the early sign-off on each placed DEF, the floorplan, slack and routing checks against `signoff/pending`, and the equivalence of each level's last netlist with the RTL. `.ci/run` installs what it needs and calls it. `make gds` streams each routed level to GDS. `build/` may be a link to a folder elsewhere; every stage is redone when the content of its inputs changes.

`make ci` was last run whole on a clean clone of commit 098a707 with an empty HOME (26 minutes); it failed only in the floorplan check's self-test, which commit 791fe91 mends, and `make check` then passed on that clone. The routed partition's equivalence, which ends inconclusive after about 21 minutes, is most of the run.
