#!/usr/bin/env bash
# Scan shift bench in poppy: tools/scan_sim.sh OUT_DIR LEVEL SEED EXTRA CHAIN_COUNT CHAINS_FILE BENCH NETLIST...
set -euo pipefail
out=$1
level=$2
seed=$3
extra=$4
count=$5
chains=$6
bench=$7
shift 7

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
model_args=()
for model in "${models[@]}"; do model_args+=(-v "$model"); done

defines=(+define+SCAN_CHAINS="$count")
if [ "$level" = tsn_switch ]; then defines+=(+define+SCAN_LEVEL_SWITCH); fi

mkdir -p "$out"
exec poppy sim -nospecify --threads "${SIM_THREADS:-2}" --seed "$seed" "${defines[@]}" "${model_args[@]}" \
  --top scan_shift_tb "$bench" "$@" +chains="$chains" +extra="$extra"
