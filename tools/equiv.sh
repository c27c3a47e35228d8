#!/usr/bin/env bash
# eqcheck of a level's netlist against its RTL: tools/equiv.sh LEVEL BUILD_DIR NETLIST FILE_LIST [BLACKBOX...]
set -euo pipefail
level=$1
build=$2
netlist=$3
file_list=$4
shift 4

# eqcheck refuses a path through a symbolic link, and inputs in its own folder
work=$(realpath -m "$build")/equiv.$(basename "$netlist" .v)
rm -rf "$work"
mkdir -p "$work/in"
# The views that synthesis read: the flow's platform first, else the kit
view() {
  if [ -f "$FLOW_HOME/platforms/ihp-sg13g2/lib/$1" ]; then echo "$FLOW_HOME/platforms/ihp-sg13g2/lib/$1"
  else echo "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$1"; fi
}
libs=("$(view sg13g2_stdcell_slow_1p08V_125C.lib)"
      "$(view RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib)"
      "$(view RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib)")

# Reference: the RTL as word cells, without the scan outputs that only the layout drives. The
# partition is synthesized with slang's names for array bits (tools/synth.tcl), and with the default
# names in the reference the search found no relation between the registers in 1,800 s.
ref_names=""
[ "$level" = tsn_port ] && ref_names="--names slang"
boxes=()
for box in "$@"; do boxes+=(--blackbox "$box"); done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$level" $ref_names "${lib_args[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(cat "$file_list") 2>&1 | tail -5

# Netlists are compared as copies in which scan_out is an inner wire
strip_scan() {
  python3 - "$1" "$2" "$level" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index(f"module {sys.argv[3]}")
head_end = text.index(";", start)
head = re.sub(r",\s*scan_out\b", "", text[start:head_end])
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text[head_end:], count=1)
open(sys.argv[2], "w").write(text[:start] + head + body)
PY
}
synthesized=$(realpath -m "$build/synth.v")
strip_scan "$netlist" "$work/in/net.v"
layout=0
if [ "$(realpath -m "$netlist")" != "$synthesized" ]; then
  [ -f "$synthesized" ] || { echo "equiv: no $synthesized for the layout netlist $netlist" >&2; exit 5; }
  strip_scan "$synthesized" "$work/in/synth.v"
  layout=1
fi

clocks="['clk']"
resets="{rst_n: 0}"
control=""
if [ "$level" = tsn_switch ]; then
  clocks="['clk', 'apb_clk']"
  resets="{rst_n: 0, apb_rst_n: 0}"
  control="control_rule: off"
fi
# An x of the RTL (an index past an array's end, an undriven bit) may take any value in the netlist
golden_x=free
if grep -Eq "^(x|undriven|full_case|parallel_case) " "$work/in/findings.txt"; then golden_x=dont_care; fi
hints=""
if [ -d "$build/stages" ]; then
  cp -r "$build/stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi
quoted=$(printf "'%s', " "${libs[@]}")
rtl_candidate=in/net.v
if [ $layout = 1 ]; then rtl_candidate=in/synth.v; fi
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['$rtl_candidate', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $clocks
reset: $resets
reset_cycles: 4
unset_registers: chosen_after_reset
constants: {scan_en: 0}
$control
$hints
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${EQUIV_THREADS:-4}
budget_wall_s: 1800
YAML

# A layout netlist is proved in two steps: synth.v against the RTL, then the layout netlist against
# synth.v with registers paired by name and no mode, so from any state. The layout's repairs rebuild
# cones of logic, and a single job from the RTL then found no relation between the registers in 1,800 s.
cat > "$work/layout.yaml" <<YAML
input_paths:
  - ['in/synth.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
registers: paired
clock: $clocks
constants: {scan_en: 0}
$control
report_json: 'layout.report.json'
log_file: 'layout.eqcheck.log'
threads: ${EQUIV_THREADS:-4}
budget_wall_s: 900
YAML

cd "$work"
eqcheck --config job.yaml
if [ $layout = 1 ]; then
  eqcheck --config layout.yaml
fi
