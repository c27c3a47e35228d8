include = ["signoff/tsn_port.limits.toml", "signoff/tsn_port.feeds.toml"]
design = "designs/tsn_port.json"

[files]
synth = "build/tsn_port/synth.v"
def = "build/tsn_port/route.def"
gds = "build/tsn_port/tsn_port.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The partition's own bench, for what the top's allocator never sends: descriptors of one lane a
# cycle apart, and frames beyond the credit while the page list is full
[[extra_bench]]
top = "tsn_port_tb"
files = ["model/tsn_model_pkg.sv", "tb/tsn_port_tb.sv"]
plusargs = ["+test=lane_hold", "+test=page_full", "+test=gate_queue", "+test=withdrawn_express", "+test=continuation_race",
            "+test=pick_behind", "+test=stored_slack", "+test=bank_write"]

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

# The lookup response and the synchronized reset: 2.0 ns for the top, which drives them from registers
# at the centre of its strip, and the rest for the partition (doc/spec.rst, partition ports)
[[timing.port]]
name = "sid_rsp_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The lookup request: 4.9 ns for the top's arbiter, displacement table and index, 1.5 ns for the partition
[[timing.port]]
name = "sid_req_*"
modes = ["func"]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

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

# Scan flops are swapped in after the floorplan and stitched by location after the first placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are chained by location after the first global placement"

# At two traffic classes both credits of classes 2 to 7 are tied low; the ports keep their eight bits
[[allow]]
what = "constant_output"
names = ["xbo_credit[2]", "xbo_credit[3]", "xbo_credit[4]", "xbo_credit[5]", "xbo_credit[6]", "xbo_credit[7]",
         "xbo_credit_near[2]", "xbo_credit_near[3]", "xbo_credit_near[4]", "xbo_credit_near[5]", "xbo_credit_near[6]",
         "xbo_credit_near[7]"]
reason = "credit bits of classes above the built two, in both credits, which the top reads for every class"

[[allow]]
what = "unread_input"
names = ["sid_rsp_hit", "test_mode"]
reason = "sid_rsp_hit: a miss already arrives with the port's default mask, so the hit flag is not needed; test_mode: the partition has no clock gate, and the pin stays on the plan's test interface"

# Two bits of the transmitter's preemptable length are read to no effect at two classes, so synthesis
# drops them; the equivalence check proves the netlist equal to the RTL from reset
[[retimed]]
registers = ["u_mm_tx.u_select.preempt_length*"]
reason = "two length bits that no output depends on at two classes are dropped by synthesis; the equivalence check from reset proves the netlist"
