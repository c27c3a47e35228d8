# The four tools of the flow, with their own options; the Makefile uses only the macros below

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis: $(call synth_run,TOP,OUT_DIR,SDC,FILE_LIST,LIBERTY...)
synth_run = $(SYNTH) --run-record $(2)/synth.record.json tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# Synthesis with every module kept, for the area of each unit, with the arguments of synth_run
units_run = $(SYNTH) --run-record $(2)/synth.record.json tools/unit_area.tcl $(1) $(2) $(3) $(4) $(5)

# Layout: $(call pnr_run,SCRIPT); FLOW_HOOKS adds the router's own commands to the stages
PNR_HOOKS := tools/hooks
pnr_run = $(PNR) -exit $(1)

# Bench: every run of the top's testbench in the simulator
bench_run = bash tools/bench.sh

# Equivalence of the last netlist with the RTL: $(call equiv_run,LEVEL,BUILD_DIR,NETLIST,FILE_LIST,BLACKBOXES)
equiv_run = bash tools/equiv.sh $(1) $(2) $(3) $(4) $(5)

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version
