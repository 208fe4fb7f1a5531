#!/usr/bin/env bash
# Front end lint and unit simulation
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/front}
seeds=${SEEDS:-"1 2 3"}
mode=${1:-good}
framer=${FRAMER_RTL:-$root/rtl/bpc_framer.sv}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# Bad inputs. The release 2.0 framer takes a type-4 header for a framing
# error, and the eager one clears the flag on a type-4 word in any state.
# Each runs this script with one seed, and must fail the phases of its fail
# list and pass those of its pass list.
release_fail="cycle_header cycle_waits cycle_reset cycle_random clear clear_after_framing"
release_pass="cycle_plain cycle_data cycle_discard cycle_coverage configs dropped_budget dropped_planes lanes_full reset framing"
eager_fail="cycle_data cycle_discard cycle_random clear_after_framing"
eager_pass="cycle_plain cycle_header cycle_waits cycle_reset cycle_coverage clear configs lanes_full reset"

if [ "$mode" = bad ]; then
  missed=0
  for variant in release eager; do
    bad_rtl="$build/bad_$variant/bpc_framer.sv"
    mkdir -p "$build/bad_$variant"

    # make the bad framer from the current one
    if [ "$variant" = release ]; then
      sed '/header_type == TYPE_CLEAR) begin/,+1d' "$root/rtl/bpc_framer.sv" > "$bad_rtl"
    else
      sed "/^      case (state)\$/i\\      if (word_take \&\& header_type == TYPE_CLEAR) error_flag <= 1'b0;" \
        "$root/rtl/bpc_framer.sv" > "$bad_rtl"
    fi
    if cmp -s "$root/rtl/bpc_framer.sv" "$bad_rtl"; then
      echo "front: the $variant framer could not be made"
      missed=$((missed + 1))
      continue
    fi

    echo "front: bad input $variant"
    FRAMER_RTL="$bad_rtl" BUILD_DIR="$build/bad_$variant" SEEDS=1 bash "$0" good \
      > "$build/bad_$variant.log" 2>&1
    fail_list=${variant}_fail
    pass_list=${variant}_pass
    for phase in ${!fail_list}; do
      if grep -q "phase $phase FAILED" "$build/bad_$variant.log"; then
        echo "  $phase failed as expected"
      else
        echo "  $phase did not fail, see $build/bad_$variant.log"
        missed=$((missed + 1))
      fi
    done
    for phase in ${!pass_list}; do
      if grep -q "phase $phase passed" "$build/bad_$variant.log"; then
        echo "  $phase passed as expected"
      else
        echo "  $phase did not pass, see $build/bad_$variant.log"
        missed=$((missed + 1))
      fi
    done
    grep -E 'model check: .*differs|model check seed .* failed' "$build/bad_$variant.log" | sed 's/^ */  /'
  done
  if [ "$missed" -eq 0 ]; then
    echo "front: every bad framer caught"
  else
    echo "front: $missed bad input results missed"
  fi
  [ "$missed" -eq 0 ]
  exit
fi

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
    "$root/rtl/bpc_station.sv" "$root/rtl/bpc_in_if.sv" "$framer" \
    "$root/rtl/bpc_dispatch.sv" "$here/tb_front.sv" "${cell_models[@]}" \
    > "$build/build_tb_front.log" 2>&1; then
  echo "front: build failed, see $build/build_tb_front.log"
  grep -m 20 '%Error' "$build/build_tb_front.log"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# build the framer cycle testbench
echo "front: build tb_framer"
if ! verilator --binary --timing --assert -j 4 --top-module tb_framer \
    --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    -Mdir "$build/obj_tb_framer" "${common[@]}" \
    "$root/rtl/bpc_clock_gate.sv" "$framer" "$here/tb_framer.sv" "${cell_models[@]}" \
    > "$build/build_tb_framer.log" 2>&1; then
  echo "front: build failed, see $build/build_tb_framer.log"
  grep -m 20 '%Error' "$build/build_tb_framer.log"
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

  # check the framer alone against its cycle reference
  log="$build/framer_seed$seed.log"
  echo "front: framer cycle check seed $seed $plusargs"
  timeout "${SIM_TIMEOUT:-900}" "$build/obj_tb_framer/Vtb_framer" +verilator+seed+"$seed" \
    +verilator+rand+reset+2 $plusargs > "$log" 2>&1
  status=$?
  grep -E 'phase|ERROR|%Error|Assertion|cycles checked' "$log" | sed 's/^/  /'
  if [ $status -eq 0 ] && grep -q '^framer: [0-9]* passed, 0 failed' "$log" \
      && ! grep -q -E '%Error|Assertion' "$log"; then
    passed=$((passed + 1))
  else
    echo "front: framer cycle check seed $seed failed (exit $status), see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
