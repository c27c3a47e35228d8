#!/usr/bin/env bash
# Four-state reset bench in poppy: tools/xcheck_sim.sh LEVEL SEED BENCH SOURCE... [+PLUSARG...]
set -euo pipefail
level=$1
seed=$2
bench=$3
shift 3

# The RTL's clock gates and SRAM wrappers instantiate kit cells
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
model_args=()
for model in "${models[@]}"; do model_args+=(-v "$model"); done

defines=()
if [ "$level" = tsn_switch ]; then defines+=(+define+XCHECK_LEVEL_SWITCH); fi

exec poppy sim -nospecify --threads "${SIM_THREADS:-2}" --seed "$seed" "${defines[@]}" "${model_args[@]}" \
  --top xcheck_tb "$bench" "$@"
