#!/usr/bin/env bash
# The testbenches in poppy: the top's, one run for each plusargs entry of designs/tsn_switch.json,
# then the partition's own bench, one run for each plusargs entry of its [[extra_bench]] in signoff/tsn_port.toml
set -uo pipefail
out=build/bench
mkdir -p "$out"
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

# One bench from the lists that the script below writes: NAME.f, NAME.top and NAME.runs, logs under PREFIX
run_bench() {
  local name=$1
  local prefix=$2
  local top
  local run
  local runs
  top=$(cat "$out/$name.top")
  mapfile -t runs < "$out/$name.runs"
  if [ "${#runs[@]}" -eq 0 ]; then
    failed=$((failed + 1))
    echo "FAIL $name: no runs listed"
    return
  fi
  for run in "${runs[@]}"; do
    local log
    log="$out/$prefix$(echo "$run" | tr -d '+' | tr ' =' '_-').log"
    # shellcheck disable=SC2086
    if poppy sim -f "$out/$name.f" "${model_args[@]}" --top "$top" --seed 1 +period_ns=6.4 $run > "$log" 2>&1 \
       && tail -n 5 "$log" | grep -q "BENCH PASS"; then
      passed=$((passed + 1))
      echo "pass $name $run"
    else
      failed=$((failed + 1))
      echo "FAIL $name $run (see $log)"
    fi
  done
}

python3 - "$out" <<'PY' || { echo "FAIL: the bench lists could not be read"; exit 1; }
import json
import sys
import tomllib

out = sys.argv[1]

def write(name, files, top, runs):
    unique = []
    for path in files:
        if path not in unique:
            unique.append(path)
    open(f"{out}/{name}.f", "w").write("\n".join(unique) + "\n")
    open(f"{out}/{name}.top", "w").write(top + "\n")
    open(f"{out}/{name}.runs", "w").write("".join(run + "\n" for run in runs))

top = json.load(open("designs/tsn_switch.json"))
write("top", top["files"] + top["bench"]["files"], top["bench"]["top"], top["bench"]["plusargs"])

port = json.load(open("designs/tsn_port.json"))
extra = tomllib.load(open("signoff/tsn_port.toml", "rb"))["extra_bench"]
if len(extra) != 1:
    sys.exit("signoff/tsn_port.toml must hold one [[extra_bench]]")
write("port", port["files"] + extra[0]["files"], extra[0]["top"], extra[0]["plusargs"])
PY

run_bench top ""
run_bench port port.

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
