include = "signoff/tsn_port.limits.toml"
design = "designs/tsn_port.json"

[files]
synth = "build/tsn_port/synth.v"
def = "build/tsn_port/route.def"
gds = "build/tsn_port/tsn_port.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tsn_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsn_port.shift.sdc"]

# Port budgets derived from the top's (doc/spec.rst, partition ports): the PCS pins keep the top's
# 65% plus 50 ps for the 10 um from the die edge, and every other port is registered on both sides
[[timing.port]]
name = "pcs*"
modes = ["func"]
input_ns = [0.0, 4.21]
output_ns = [0.0, 4.21]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10
