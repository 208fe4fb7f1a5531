#!/usr/bin/env bash
# Coefficient memory unit test in Verilator
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${COEF_BUILD:-$root/build/coef}
seeds=${SEEDS:-1 2 3}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mode=${1:-unit}

usage() {
  echo "usage: run.sh unit | collision | bad"
  exit 2
}

# Build the testbench with a given compact wrapper. The first die's wrapper
# is renamed, so that both wrappers build into one simulation.
build_bench() {
  local name=$1
  local compact=$2
  local dir=$build/$name

  mkdir -p "$dir"
  sed -E 's/^module bpc_coef_memory\b/module bpc_coef_memory_first/' \
    "$root/rtl/bpc_coef_memory.sv" > "$dir/bpc_coef_memory_first.sv"
  cat > "$dir/files.f" <<EOF
$root/rtl/bpc_clock_gate.sv
$root/rtl/bpc_sram_1p256x32.sv
$root/rtl/bpc_sram_2p512x32.sv
$compact
$dir/bpc_coef_memory_first.sv
$here/tb_coef.sv
$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$cells/sg13g2_stdcell.v
$cells/sg13g2_udp.v
EOF

  echo "coef: building $name in Verilator"
  verilator --binary --timing --assert --x-initial unique --x-assign unique -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -j 0 \
    --top tb_coef -f "$dir/files.f" --Mdir "$dir/obj_dir" -o tb_coef \
    > "$dir/verilator_build.log" 2>&1 || { tail -40 "$dir/verilator_build.log"; return 1; }
}

# Run the bench of one build for every seed; fail on any seed that does not
# close with BENCH PASS or that prints an error.
run_seeds() {
  local name=$1
  local dir=$build/$name
  local seed
  local failed=0

  for seed in $seeds; do
    echo "coef: running $name, seed $seed"
    "$dir/obj_dir/tb_coef" +verilator+seed+"$seed" +verilator+rand+reset+2 \
      > "$dir/sim_$seed.log" 2>&1 || true
    grep -v "^- " "$dir/sim_$seed.log" | head -20
    if grep -q "%Error\|BENCH FAIL" "$dir/sim_$seed.log" || ! grep -q "BENCH PASS" "$dir/sim_$seed.log"; then
      failed=1
    fi
  done
  return $failed
}

case $mode in
  unit)
    build_bench unit "$root/rtl/compact/bpc_coef_memory.sv"
    if ! run_seeds unit; then
      echo "coef: FAILED"
      exit 1
    fi
    echo "coef: passed"
    ;;

  collision)
    # A read and a write of one bank in one cycle must stop the run with the
    # compact wrapper's assertion, and with nothing else.
    build_bench unit "$root/rtl/compact/bpc_coef_memory.sv"
    log=$build/unit/collision.log
    echo "coef: running unit with a forced collision"
    status=0
    "$build/unit/obj_dir/tb_coef" +collide +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1 || status=$?
    grep "forcing\|%Error\|BENCH" "$log" | head -6
    if [ "$status" -ne 0 ] && grep -q "%Error.*read and written in one cycle" "$log" && ! grep -q "BENCH PASS" "$log"; then
      echo "coef: collision caught by the assertion, passed"
    else
      echo "coef: collision not caught by the assertion, FAILED"
      exit 1
    fi
    ;;

  bad)
    # Make two broken wrappers: one takes the capture bank from the current
    # address, one opens the capture clock in every cycle. The unit bench
    # must fail on each.
    mkdir -p "$build/bad"
    compact=$root/rtl/compact/bpc_coef_memory.sv
    sed 's/bank_dout\[capture_bank\]/bank_dout[rd_addr[8]]/' "$compact" > "$build/bad/current_bank.sv"
    sed 's/\.enable      (capture_enable)/.enable      (1'"'"'b1)/' "$compact" > "$build/bad/every_cycle.sv"
    missed=0
    for variant in current_bank every_cycle; do
      if cmp -s "$compact" "$build/bad/$variant.sv"; then
        echo "coef: the bad wrapper $variant could not be made"
        exit 1
      fi
      build_bench "bad_$variant" "$build/bad/$variant.sv"
      if run_seeds "bad_$variant"; then
        echo "coef: the bad wrapper $variant passed, FAILED"
        missed=1
      else
        echo "coef: the bad wrapper $variant failed as expected"
      fi
    done
    exit $missed
    ;;

  *)
    usage
    ;;
esac
