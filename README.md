# Bowbells-TSN switching core

Bowbells-TSN is the switching core of a four-port 10G time-sensitive bridge for fronthaul, on IHP SG13G2 at 156.25 MHz. Each port exchanges one 64-bit XGMII word per cycle with its PCS. Frames are reassembled (IEEE 802.3br), identified and policed per stream (802.1Qci), switched through a 4x4 crossbar, queued per traffic class with cyclic queuing (802.1Qch) under a gate schedule (802.1Qbv), and sent by a MAC merge transmitter that lets express frames preempt preemptable ones and corrects the residence time of PTP event frames. Software reaches it through an APB3 port on its own clock. The block is built as four hardened port partitions (`tsn_port`) under a top (`tsn_switch`) with 27 SRAM macros.

![Top after detailed routing](runs/third_route_tsn_switch.png)

The picture is the whole block after detailed routing (4594 x 3066 um): four port partitions (`tsn_port`, 1123.5 x 2501 um each) along the south edge with their PCS pins under them, and the top's 555 um strip along the north edge with its three SRAMs under the edge. Inside each partition the ingress queue and gate-list SRAMs stand in the west column and the four egress banks in two columns on the east side, with their pins facing the logic channel (`runs/third_route_tsn_port.png`).

## State

This revision holds the whole RTL at two traffic classes, frozen at commit acc5343, and both levels routed with no router violation and no global overflow. It is **not signed off**. Every testbench run passes at both levels. The partition closes timing, and its whole sign-off ends SIGNOFF OPEN with only the mutant bar open; the top misses setup by 0.95 ns at the sign-off (1.16 ns in the flow) on register read data, the stream lookup and PCS receive inputs, and its whole sign-off fails on the classes listed in `runs/signoff_runs.rst`; the outline is twice its goal. Every open item is in `signoff/pending`. The kit-update ECO (`doc/eco.rst`, `eco/eco.mk`, `make eco`) has run on the run J databases: the partition's ECO passes every sign-off check that was run on it (timing, logic and layout; setup +0.231 ns, hold +0.101 ns, 26.95% of cells changed), and the top's ECO misses setup by 1.46 ns in the flow; neither ECO database has had a whole sign-off. Unless a row names another source, layout figures come from run J of `runs/third_route.rst` (commit 978b0a8; the partition is the same since run H), timed one corner a session as the sign-off does.

| target | goal | measured | source |
|---|---|---|---|
| core clock, slow corner, partition | 6.4 ns | routed on extracted wires: +0.099 ns setup, +0.039 ns hold at the fast corner; at the sign-off +0.238 ns and +0.111 ns (36 of 36 slack items pass) | run J; partition sign-off on beee1c3 |
| core clock, slow corner, top | 6.4 ns | routed on extracted wires: -1.161 ns setup (TNS -65.1 ns, 307 endpoints: the lookup's address registers and PCS receive inputs), +0.018 ns hold at the fast corner | run J |
| flat timing across the levels | no negative slack | slow functional: setup -0.631 ns (lookup request into the top), -0.331 ns (PCS receive inputs), hold +0.285 ns; fast: setup +1.011 ns, hold +0.081 ns; shift mode met | `make flat` on run J |
| register arrivals against their mean | within 128 ps | 107 ps slow, 74 ps fast (7,040 PCS and top registers) | `make flat` on run J |
| routing | no overflow, no router violation | 0 and 0 at both levels | run J |
| SRAM clock lead over their registers | at least 0.85 ns slow, 0.35 ns fast | partition 0.99 to 1.09 ns and 0.34 to 0.48 ns (the gate-list SRAM 0.343 ns, listed); top 2.05 to 2.09 ns at the slow corner | `build/LEVEL/cts.sram_lead.txt`, run J |
| hold buffers | under 2% of cell area | partition 0.74%, top 0.24% | `make hold-area` on run J |
| partition cells | 28,000 planned, 56,000 ceiling | 81,243 at two classes (the sign-off's size check passes) | synthesis on beee1c3 |
| top's own cells | 18,000 planned, 36,000 ceiling | 22,221 | synthesis on beee1c3 |
| outline | at most 7 mm2 | 4594 x 3066 um (14.1 mm2); at RTL freeze 63% gives 4616 x 3080 um (14.2 mm2) | `runs/outline.rst`, `scripts/outline.py` |
| scan chains | at most about 1,200 flops | partition 4 of 3,435 to 3,436; top 3 of 2,154 to 2,155 and 1 of 96; every chain shifts clean | `make scan` on run J |
| line rate (`FIGURE line_rate_gbps`) | at least 10 Gb/s | 10.000 Gb/s | sign-off bench on beee1c3 |
| express latency (`FIGURE express_latency_cycles`) | at most 17 cycles | 17 | sign-off bench on beee1c3 |
| testbench runs | 12 of 12 pass | 12 of 12 at both levels, and on the partition's synthesized and routed netlists from four start states | sign-off bench and gatesim on beee1c3 |
| coverage | 90% of lines and branches | partition 98.5% and 96.7%; top 98.2% and 96.4% | `make bench` on 549c3d2 |
| mutants | 26 of 30, and 14 of 20 in control logic | partition 25 of 30 (listed; the five survivors change no output seen at the top's ports), 18 of 20 in control logic; top 26 of 30 and 15 of 20 (passes) | sign-off mutant runs on the testbench of 2078001 |
| equivalence with the RTL | proved | both levels' routed netlists proved in two steps (synthesized against the RTL, layout against synthesized); the sign-off's own equivalence and RTL checks pass on the partition | `make equiv`; partition sign-off |
| protocol models | no counterexample | none, 19.5 M and 1.7 M states | `doc/protocol_model.rst` |
| whole sign-off, partition | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass (DRC, LVS, IR, slack +0.238 ns and hold +0.111 ns, gatesim, equivalence, RTL and coverage among them); only the mutant bar is open (23 of 30, listed) | `signoff run signoff/tsn_port.toml --record` on 8eefee1, `runs/signoff_runs.rst` |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass (DRC, LVS, gatesim, equivalence, RTL, crossings, coverage among them, hold +0.044 ns); setup -0.947 ns (76 endpoints), the south row's ground rail (grid and IR), seven antenna nets, five slews and the unbuffered PCS ports fail, all listed; the partition's level, mutants and the die goal stay open | `signoff run signoff/tsn_switch.toml --record` on 978b0a8, `runs/signoff_runs.rst` |

Closed: the specification and interface, the design review with its fixes, the protocol models, every unit's RTL at full size with every testbench run passing (the ingress queue's second write context and the meter's debits were the last design faults), RTL freeze, the class count by the plan's rule, both levels routed clean, the partition's timing, DRC, LVS and IR drop at sign-off, flat timing with the register arrivals in their window, the scan shift, reset X-check and hold-area checks, and the equivalence of both routed levels. Open: the top's setup on register read data from the far partition, the stream lookup and the PCS receive inputs, the top's ground rail under the partitions, seven antenna nets, five slews and the unbuffered PCS ports at the top, the partition's mutant bar, the outline and the cell ceiling, the scan chain lengths and one SRAM's fast-corner clock lead (`signoff/pending`).

Weaknesses found and not yet covered by a test: an express and a preemptable frame of one stream whose debits arrive in the other order swap their lookup times in the meter (no debit is lost, but TAT on an idle meter can differ); a port needing a fourth meter entry at once would overwrite an in-flight one; debits of one meter from different ports a few cycles apart may be applied out of order; a stream arriving in both kinds can still leave the egress in the order of the frames' ends rather than their starts (stated in the specification).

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

`make ci` ran on a clean clone of commit 6cc59de with an empty HOME and passed (exit 0) in 24 minutes, the mutant draws of both levels included; the later commits change only records, text and an unused helper of the flow.
