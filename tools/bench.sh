#!/usr/bin/env bash
# The top's testbench in poppy, one run for each plusargs entry of designs/tsn_switch.json
set -uo pipefail
out=build/bench
mkdir -p "$out"
python3 - > "$out/files.f" <<'PY'
import json
design = json.load(open("designs/tsn_switch.json"))
print("\n".join(design["files"] + [f for f in design["bench"]["files"] if f not in design["files"]]))
PY
top=$(python3 -c 'import json; print(json.load(open("designs/tsn_switch.json"))["bench"]["top"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/tsn_switch.json"))["bench"]["plusargs"]))')
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
# The cell models need the kit's primitives beside them
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

model_args=()
for model in "${models[@]}"; do
  model_args+=(-v "$model")
done

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  # shellcheck disable=SC2086
  if poppy sim -f "$out/files.f" "${model_args[@]}" --top "$top" --seed 1 +period_ns=6.4 $run > "$out/$name.log" 2>&1 \
     && tail -n 5 "$out/$name.log" | grep -q "BENCH PASS"; then
    passed=$((passed + 1))
    echo "pass $run"
  else
    failed=$((failed + 1))
    echo "FAIL $run (see $out/$name.log)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
