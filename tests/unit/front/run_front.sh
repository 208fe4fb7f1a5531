#!/usr/bin/env bash
# Front end lint and unit simulation
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/front}
seeds=${SEEDS:-"1 2 3"}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

passed=0
failed=0

# check the kit's cell models are where the clock gate needs them
for model in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  if [ ! -f "$model" ]; then
    echo "front: missing $model"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

cell_models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
common=(--timescale 1ns/1ps -Wno-SPECIFYIGN "$here/waivers.vlt" "$root/rtl/bpc_pkg.sv")

# lint each unit
for unit in bpc_in_if bpc_framer bpc_dispatch; do
  echo "front: lint $unit"
  if verilator --lint-only -Wall --timing --top-module "$unit" "${common[@]}" \
      "$root/rtl/$unit.sv" "$root/rtl/bpc_sync.sv" "$root/rtl/bpc_clock_gate.sv" \
      "${cell_models[@]}" > "$build/lint_$unit.log" 2>&1; then
    passed=$((passed + 1))
  else
    echo "front: lint $unit failed, see $build/lint_$unit.log"
    sed -n 1,20p "$build/lint_$unit.log"
    failed=$((failed + 1))
  fi
done

# build the testbench
echo "front: build tb_front"
if ! verilator --binary --timing --assert -j 8 --top-module tb_front \
    --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    -Mdir "$build/obj_tb_front" "${common[@]}" \
    "$root/rtl/bpc_sync.sv" "$root/rtl/bpc_reset_sync.sv" "$root/rtl/bpc_clock_gate.sv" \
    "$root/rtl/bpc_station.sv" "$root/rtl/bpc_in_if.sv" "$root/rtl/bpc_framer.sv" \
    "$root/rtl/bpc_dispatch.sv" "$here/tb_front.sv" "${cell_models[@]}" \
    > "$build/build_tb_front.log" 2>&1; then
  echo "front: build failed, see $build/build_tb_front.log"
  grep -m 20 '%Error' "$build/build_tb_front.log"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# run one simulation per seed, the last with the clock gate forced on
last_seed=${seeds##* }
for seed in $seeds; do
  log="$build/sim_seed$seed.log"
  plusargs=""
  if [ "$seed" = "$last_seed" ]; then
    plusargs="+scan_en"
  fi
  echo "front: simulate seed $seed $plusargs"
  timeout "${SIM_TIMEOUT:-900}" "$build/obj_tb_front/Vtb_front" +verilator+seed+"$seed" \
    +verilator+rand+reset+2 +dump="$build/words_seed$seed.txt" $plusargs > "$log" 2>&1
  status=$?
  grep -E 'phase|ERROR|in_ready low|%Error|Assertion' "$log" | sed 's/^/  /'
  if [ $status -eq 0 ] && grep -q '^front: [0-9]* passed, 0 failed' "$log"; then
    passed=$((passed + 1))
  else
    echo "front: seed $seed failed (exit $status), see $log"
    failed=$((failed + 1))
  fi

  # compare the lane words with the reference model
  echo "front: model check seed $seed"
  if python3 "$here/check_model.py" "$build/words_seed$seed.txt" > "$build/model_seed$seed.log" 2>&1; then
    passed=$((passed + 1))
  else
    echo "front: model check seed $seed failed, see $build/model_seed$seed.log"
    failed=$((failed + 1))
  fi
  sed 's/^/  /' "$build/model_seed$seed.log" | tail -n 8
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
