# Bowbells-TSN switching core

Bowbells-TSN is the switching core of a four-port 10G time-sensitive bridge for fronthaul, on IHP SG13G2 at 156.25 MHz. Each port exchanges one 64-bit XGMII word per cycle with its PCS. Frames are reassembled (IEEE 802.3br), identified and policed per stream (802.1Qci), switched through a 4x4 crossbar, queued per traffic class with cyclic queuing (802.1Qch) under a gate schedule (802.1Qbv), and sent by a MAC merge transmitter that lets express frames preempt preemptable ones and corrects the residence time of PTP event frames. Software reaches it through an APB3 port on its own clock. The block is built as four hardened port partitions (`tsn_port`) under a top (`tsn_switch`) with 27 SRAM macros.

![Top level after placement](runs/tsn_switch_place.png)

The picture is the top after global placement at the outline of the first synthesis (4388 x 2926 um): the four partitions stand along the south edge and the top's strip with its SRAMs runs along the north edge.

## State

This revision holds the whole RTL, a trial netlist of both levels and their placement. It is **not signed off**: the layout has reached placement, one of the twelve testbench runs fails on a listed case, and the outline is far over its goal. Every open item is in `signoff/pending`.

| target | goal | measured | source |
|---|---|---|---|
| core clock, slow corner | 6.4 ns | partition -1.936 ns, top -5.459 ns WNS at placement, ideal clocks (top not yet diagnosed; -2.131 and -1.737 ns in the first placement) | CI run on commit 10ab3e9; `runs/first_placement.rst` |
| hold at placement | 0 ns | -0.715 ns (partition), -0.720 ns (top), SRAM inputs before the early SRAM clock | CI run on commit 10ab3e9 |
| partition cells | 28,000 planned, 56,000 ceiling | 85,923 at 8 classes, 79,254 at 2 | `runs/first_synthesis.rst` |
| top's own cells | 18,000 planned | 20,828 | `runs/first_synthesis.rst` |
| outline | at most 7 mm2 | about 12.8 mm2 at 63% utilization | `runs/first_synthesis.rst` |
| line rate (`FIGURE line_rate_gbps`) | at least 10 Gb/s | 10.000 Gb/s | `runs/bring_up.rst`, commit f3adef0 |
| express latency (`FIGURE express_latency_cycles`) | at most 17 cycles | 17 (lone and colliding lookups, both start lanes) | `runs/bring_up.rst`, commit f3adef0 |
| testbench runs | 12 of 12 pass | 11 of 12; `cqf_gates` fails on a listed case | `runs/bring_up.rst` |
| equivalence of the placed netlists | proved | proved at both levels | `runs/first_placement.rst` |
| protocol models | no counterexample | none, 19.5 M and 1.7 M states | `doc/protocol_model.rst` |
| static IR drop, DRC, LVS, antennas | per limits | not run: no routed layout | |

Closed: the specification and interface, the design review with its fixes, the protocol models, every unit's RTL at full size with its directed tests, the first synthesis of both levels, and placement of both levels on the designed floorplan. Open: the `cqf_gates` run, coverage and mutants, placed timing, the class count and outline, clock trees, routing and the whole sign-off.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review table, protocol models, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | top-level testbench and its reference model |
| `models/` | Murphi models of the 802.3br fragment protocol and the ingress pipeline (`make model`, not in CI) |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library in OpenROAD commands, with per-block setup, floorplan, power grid and placement |
| `scripts/` | the project's own checks (floorplan, placed slack) and small utilities of the flow |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table and records with report excerpts and pictures |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The tools that the project needs are the four named in `tools/README.rst`, OpenROAD, Verilator, Yosys, rumur for the models, the IHP SG13G2 PDK at `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off. Only its `SIGNOFF PASS` counts as signed off.

The test command is `make ci`: the sign-off command's lock, design and bench checks at both levels, synthesis and placement of both levels at full size, the early sign-off on each placed DEF, the floorplan and placed-slack checks, and the equivalence of each placed netlist with the RTL. `.ci/run` installs what it needs and calls it. `build/` may be a link to a folder elsewhere; every stage is redone when the content of its inputs changes.
