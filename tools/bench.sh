#!/usr/bin/env bash
# The testbenches in poppy: the top's, one run for each plusargs entry of designs/tsn_switch.json,
# then the partition's own bench, one run for each plusargs entry of its [[extra_bench]] in signoff/tsn_port.toml
set -uo pipefail
out=build/bench
# With --misses LIST PENDING only the runs of LIST are run: each must still fail, and its key (the last
# word of its line) must stand in PENDING
misses=""
pending=""
if [ "${1:-}" = "--misses" ]; then
  misses=$2
  pending=$3
fi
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

if [ -n "$misses" ]; then
  top=$(cat "$out/top.top")
  count=0
  while read -r line; do
    [[ -z "$line" || "$line" == \#* ]] && continue
    count=$((count + 1))
    key=${line##* }
    run=${line% *}
    log="$out/miss.$(echo "$run" | tr -d '+' | tr ' =' '_-').log"
    # shellcheck disable=SC2086
    poppy sim -f "$out/top.f" "${model_args[@]}" --top "$top" --seed 1 +period_ns=6.4 $run > "$log" 2>&1
    if tail -n 5 "$log" | grep -q "BENCH PASS"; then
      failed=$((failed + 1))
      echo "FAIL $key: $run passes now; take it off $misses and $pending"
    elif ! tail -n 5 "$log" | grep -q "BENCH FAIL"; then
      failed=$((failed + 1))
      echo "FAIL $key: $run ended without a verdict (see $log)"
    elif python3 scripts/listed.py "$key" "$pending"; then
      passed=$((passed + 1))
      grep -m 1 "ERROR" "$log"
    else
      failed=$((failed + 1))
    fi
  done < "$misses"
  if [ "$count" -eq 0 ]; then
    echo "FAIL: $misses lists no run"
    exit 1
  fi
  echo "$passed misses listed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

run_bench top ""
run_bench port port.

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
