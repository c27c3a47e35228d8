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
reason = "the ECO swaps the withdrawn cells, resizes and buffers on the frozen routed top, so its pins, outline and clock tree stay. Logic is not kept here: the start places cells that the updated Liberty no longer has, so their cones read as removed, and the equivalence check covers the logic. The exceptions lie on the tie-low networks that hold the SRAMs' BIST inputs, which the check traces as clock trees because each ends on a BIST clock pin; no clock runs on them. The meter SRAM's network is a chain of 107 buffers from its tie cell, 74 of them buf_1: the start, read with the updated Liberty, which has no buf_1, is traced only up to the first of these, so the 100 cells above it read as added once each is swapped to buf_2 in place, and sram_pin_buffer66375 beside the chain reads as changed for the same reason. The stream identification SRAM's BIST clock pin is held low by a new tie cell of the ECO, so the macro's own entry reads as changed while its clock pin keeps its tap. The chain's names are those of build/tsn_switch/route.v from the first buf_1 seen from the BIST clock pin up to the tie cell"
# The BIST tie-low networks of the meter and stream identification SRAMs
except = ["rebuffer13", "rebuffer15", "rebuffer17", "rebuffer20", "rebuffer21", "rebuffer79", "rebuffer82",
  "rebuffer83", "rebuffer85", "rebuffer87", "rebuffer89", "rebuffer92", "rebuffer94", "rebuffer96",
  "rebuffer98", "rebuffer99", "rebuffer101", "rebuffer103", "rebuffer104", "rebuffer106", "rebuffer108",
  "rebuffer177", "rebuffer16984", "rebuffer16986", "rebuffer16988", "rebuffer16990", "rebuffer16992",
  "rebuffer16994", "rebuffer16996", "rebuffer16998", "rebuffer17000", "rebuffer17002", "rebuffer17004",
  "rebuffer17006", "rebuffer17008", "rebuffer17010", "rebuffer17012", "rebuffer17014", "rebuffer17016",
  "rebuffer17018", "rebuffer17020", "rebuffer17022", "rebuffer17024", "rebuffer17026", "rebuffer17028",
  "rebuffer17030", "rebuffer17032", "rebuffer17034", "rebuffer17036", "rebuffer17038", "rebuffer17040",
  "rebuffer17042", "rebuffer17044", "rebuffer17046", "rebuffer17048", "rebuffer17050", "rebuffer17052",
  "rebuffer17054", "rebuffer17056", "rebuffer17058", "rebuffer17060", "rebuffer17062", "rebuffer17064",
  "rebuffer17066", "rebuffer17068", "rebuffer17070", "rebuffer17072", "rebuffer17074", "rebuffer17075",
  "rebuffer17077", "rebuffer17079", "rebuffer17081", "rebuffer17083", "rebuffer17085",
  "sram_input_side31279", "sram_input_side31280", "sram_input_side31281", "sram_input_side31282",
  "sram_input_side31284", "sram_input_side31285", "sram_input_side31286", "sram_input_side31287",
  "sram_input_side31289", "sram_input_side31290", "sram_input_side31292", "sram_input_side31293",
  "sram_input_side31294", "sram_input_side31298", "sram_input_side31300", "sram_input_side31301",
  "sram_input_side31303", "sram_input_side31304", "sram_input_side31306", "sram_input_side31307",
  "sram_input_side31310", "sram_input_side31312", "sram_input_side31313", "sram_input_side31314",
  "sram_input_side31315", "sram_input_side31316", "sram_pin_buffer66375",
  "u_psfp.u_tables.u_sid_ram.u_macro"]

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
