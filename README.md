# Bowbells-TSN switching core

Bowbells-TSN is the switching core of a four-port 10G time-sensitive bridge for fronthaul, on IHP SG13G2 at 156.25 MHz. Each port exchanges one 64-bit XGMII word per cycle with its PCS. Frames are reassembled (IEEE 802.3br), identified and policed per stream (802.1Qci), switched through a 4x4 crossbar, queued per traffic class with cyclic queuing (802.1Qch) under a gate schedule (802.1Qbv), and sent by a MAC merge transmitter that lets express frames preempt preemptable ones and corrects the residence time of PTP event frames. Software reaches it through an APB3 port on its own clock. The block is built as four hardened port partitions (`tsn_port`) under a top (`tsn_switch`) with 27 SRAM macros.

![Partition after detailed routing](runs/tsn_port_route.png)

The picture is one port partition (`tsn_port`, 1123.5 x 2501 um) after detailed routing: the ingress queue and gate-list SRAMs stand in the west column, the four egress banks in two columns on the east side, with their pins facing the logic channel, and the PCS pins along the south edge. Four copies stand along the south edge of the 4594 x 3066 um die, under the top's 555 um strip (`runs/tsn_switch_route.png`).

## State

This revision holds the whole RTL at two traffic classes, a routed partition and a top routed in detail for the first time. It is **not signed off**: the top's detailed route leaves 28 router violations at the partitions' PCS pins and misses timing on the stream lookup, one case of the overload run fails on a listed design fault (so mutants and coverage are not measured), and the outline is twice its goal. Every open item is in `signoff/pending`. Unless a row names another source, the figures come from `make route` on commit 94aa5be, runs F and G of `runs/second_route.rst`.

| target | goal | measured | source |
|---|---|---|---|
| core clock, slow corner, partition | 6.4 ns | routed on extracted wires: -0.020 ns WNS (TNS -0.05 ns), hold +0.041 ns; the sign-off's slack check passes (36 of 36 items) | run F; `signoff run` on 94aa5be's layout |
| core clock, slow corner, top | 6.4 ns | placed -0.482 ns, after the tree -1.363 ns, routed -1.323 ns on global-route estimates (the stream lookup); hold +0.055 ns | run G |
| flat timing across the levels | no negative slack | slow functional: setup -0.264 ns, hold +0.247 ns; fast: setup +1.121 ns, hold +0.061 ns; shift mode met | `make flat` on runs F and G |
| port registers against the mean clock arrival | within 128 ps | 81 ps slow, 51 ps fast (6,840 PCS and top registers) | `make flat` |
| routing | no overflow, no router violation | partition: 6 tracks of global overflow, 0 router violations; top: 3 tracks, 28 router violations | runs F and G |
| SRAM clock lead over their registers | at least 0.85 ns slow, 0.35 ns fast | partition 1.03 to 1.11 ns and 0.33 to 0.44 ns (one bank under 0.35 ns, listed; hold into it is met); top 2.13 to 2.17 ns and 0.91 to 0.96 ns | `build/LEVEL/cts.sram_lead.txt`, runs F and G |
| hold buffers | under 2% of cell area | partition 0.59%, top 1.00% | `make hold-area` |
| partition cells | 28,000 planned, 56,000 ceiling | about 80,400 at two classes (the sign-off's size check passes) | synthesis on 94aa5be |
| top's own cells | 18,000 planned, 36,000 ceiling | about 21,400 | synthesis on 94aa5be |
| outline | at most 7 mm2 | 4594 x 3066 um (14.1 mm2) at 63% starting utilization | `runs/outline.rst` |
| scan chains | at most about 1,200 flops | partition 4 of 3,404 to 3,406; top 3 of 2,088 and 1 of 96; every chain shifts clean | `make scan` |
| line rate (`FIGURE line_rate_gbps`) | at least 10 Gb/s | 10.000 Gb/s | sign-off bench on 94aa5be |
| express latency (`FIGURE express_latency_cycles`) | at most 17 cycles | 17 | sign-off bench on 94aa5be |
| testbench runs | 12 of 12 pass | 11 of 12; overload fails on a listed case (a stream arriving in both kinds is dropped in the ingress queue) | sign-off bench and `make test` |
| equivalence with the RTL | proved | routed partition proved in two steps (synthesized netlist against the RTL, layout netlist against it) | `make equiv` |
| protocol models | no counterexample | none, 19.5 M and 1.7 M states | `doc/protocol_model.rst` |
| whole sign-off, partition | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass (slack +0.226 ns setup and +0.095 ns hold, DRC, LVS, IR, equivalence among them); gate-level runs fail only on the listed overload case, the RTL check on ingress-queue registers since listed as retimed, electrical only on a pending row since removed; bench, coverage and mutants open on the overload case | `signoff run signoff/tsn_port.toml --record` on 94aa5be's layout, `runs/signoff.csv` |
| whole sign-off, top | SIGNOFF PASS | not run: the routed top has router violations | |

Closed: the specification and interface, the design review with its fixes, the protocol models, every unit's RTL at full size, the class count by the plan's rule, the partition's layout with timing met at sign-off, the top's placement, clock tree and detailed routing, flat timing with the register arrivals in their window, the scan shift, reset X-check and hold-area checks, and the equivalence of the routed partition. Open: the top's router violations at the PCS pins, the stream lookup's timing at the top, the overload case and the meter debit case in the testbench (`signoff/pending`), mutants and coverage, the whole sign-off of the top, the outline and the cell ceiling, and the scan chain lengths.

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

The test command is `make ci`: the sign-off command's lock, design and bench checks at both levels, synthesis, placement, clock trees and routing of both levels at full size, the early sign-off on each placed DEF, the floorplan, slack and routing checks against `signoff/pending`, the project's own checks (`make own`: scan shift through every chain, reset X-check, flat timing and hold-buffer area, each with its bad inputs from `tests/cases/`), and the equivalence of each level's last netlist with the RTL. `.ci/run` installs what it needs and calls it. `make gds` streams each routed level to GDS. `build/` may be a link to a folder elsewhere; every stage is redone when the content of its inputs changes.

`make ci` ran on a clean clone of commit 83535e5 with an empty HOME and stopped in the floorplan check's self-test, which read the hold-area cases; with the fix of 67509cf the same clone passed it whole. A clean clone of 212530c then passed `make ci` in 16 minutes (exit 0); the later commits change only records and text.

