include = "signoff/tsn_switch.limits.toml"
design = "designs/tsn_switch.json"

[files]
synth = "build/tsn_switch/synth.v"
def = "build/tsn_switch/route.def"
gds = "build/tsn_switch/tsn_switch.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "tsn_port"
lef = "build/tsn_port/tsn_port.lef"
gds = "build/tsn_port/tsn_port.gds"
lib = { slow = "build/tsn_port/tsn_port.slow.lib", fast = "build/tsn_port/tsn_port.fast.lib", typical = "build/tsn_port/tsn_port.typ.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tsn_switch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsn_switch.shift.sdc"]

# Scan ports in functional use: the chains run from register to register through the chip's test logic,
# so the period is split evenly (the APB-domain chain on apb_clk gets half of its 20 ns)
[[timing.port]]
name = "scan_*[19]"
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
