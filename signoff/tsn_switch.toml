include = "signoff/tsn_switch.limits.toml"
design = "designs/tsn_switch.json"

[files]
synth = "build/tsn_switch/synth.v"
def = "build/tsn_switch/place.def"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "tsn_port"
lef = "build/tsn_port/tsn_port.lef"
lib = { slow = "build/tsn_port/tsn_port.slow.lib", fast = "build/tsn_port/tsn_port.fast.lib", typical = "build/tsn_port/tsn_port.typ.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tsn_switch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsn_switch.shift.sdc"]
