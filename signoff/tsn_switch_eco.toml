include = ["signoff/tsn_switch.limits.toml", "signoff/tsn_switch.feeds.toml"]
design = "designs/tsn_switch.json"

# The kit-update ECO on the frozen routed top, with the partition's ECO views (doc/eco.rst)
[files]
synth = "build/tsn_switch/eco_synth.v"
def = "build/tsn_switch/eco.def"
gds = "build/tsn_switch/tsn_switch_eco.gds"

# The updated kit: cell Liberty without the withdrawn cells, extraction rules with 10% more capacitance
[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit_update/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit_update/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit_update/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit_update/rcx_patterns.rules"

[frozen]
start = "build/tsn_switch/route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO swaps the withdrawn cells, resizes and buffers on the frozen routed top, so its pins, outline and clock tree stay. Logic is not kept here: the start places cells that the updated Liberty no longer has, so their cones read as removed, and the equivalence check covers the logic"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The partition's ECO layout, whose own ECO sign-off the check of the levels reads
[[macro]]
name = "tsn_port"
lef = "build/tsn_port/tsn_port_eco.lef"
gds = "build/tsn_port/tsn_port_eco.gds"
lib = { slow = "build/tsn_port/tsn_port_eco.slow.lib", fast = "build/tsn_port/tsn_port_eco.fast.lib", typical = "build/tsn_port/tsn_port_eco.typ.lib" }
report = "build/signoff/tsn_port_eco/report.json"

[[mode]]
name = "func"
sdc = ["constraints/tsn_switch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsn_switch.shift.sdc"]

# Scan ports in functional use: the chains run from register to register through the chip's test logic,
# so the period is split evenly (the APB-domain chain on apb_clk gets half of its 20 ns)
[[timing.port]]
name = "scan_*[58]"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

# Shift mode: every port gets half of the 40 ns period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan flops are swapped in after the floorplan and stitched by location after the first placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are chained by location after the first global placement"

# APB inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "apb_paddr[1:0]: every register is a 32-bit word, so the byte offset is not decoded; apb_penable: the slave takes an access from apb_psel in its setup phase and raises apb_pready no earlier than the first access-phase cycle, so the enable adds nothing"

# Crossings between the APB and core halves of the register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bridge_request", "u_regs.bridge_acknowledge", "u_regs.bridge_irq"]
reason = "request and acknowledge toggles and the interrupt level, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset pin, asserted at once and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "the APB reset pin, asserted at once and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb.warmup[0]", "u_regs.bridge_core_ready"]
reason = "each half's ready flag, low while its own reset holds, reaches the other half through a two-flop synchronizer as a synchronous clear"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bridge_write", "u_apb.bridge_wdata", "u_apb.bridge_addr"]
to = ["u_regs.access_write", "u_regs.access_wdata", "u_regs.access_addr"]
reason = "the access is held in APB flops from before the request toggles until the acknowledge returns, and the core copies it when the synchronized request toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_err", "u_regs.bridge_rdata"]
to = ["u_apb.apb_pslverr", "u_apb.apb_prdata"]
reason = "the response is held in core flops from before the acknowledge toggles, and the APB half takes it when the synchronized acknowledge equals its request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan data inputs, which only the shift mode uses; in the functional mode the scan enable is held low and the chains take no data from them"
