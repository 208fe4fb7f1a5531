#!/usr/bin/env bash
# Lane lockstep against a reference revision
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${LOCKSTEP_BUILD:-$root/build/lockstep}
reference=${LOCKSTEP_REF:-7175696}
seed=${SEED:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
lane_modules=(bpc_lane bpc_lane_coder bpc_lane_nodes bpc_lane_packer bpc_lane_reader bpc_lane_records
              bpc_lane_reduce bpc_sram_2p512x32 bpc_sram_1p512x64)
kit_models=(
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$pads/sg13g2_io.v"
)

usage() {
  echo "usage: run_lockstep.sh unit | bench PLUSARGS... | bad"
  exit 2
}

# Copy the reference lane out of git with every lane module renamed to
# ref_*, so that both lanes build into one simulation.
write_reference() {
  local dir=$build/reference
  local module
  local pattern

  rm -rf "$dir"
  mkdir -p "$dir"
  pattern="\\b($(IFS='|'; echo "${lane_modules[*]}"))\\b"
  for module in "${lane_modules[@]}"; do
    if ! git -C "$root" show "$reference:rtl/$module.sv" > "$dir/$module.sv"; then
      echo "lockstep: rtl/$module.sv not found at $reference"
      return 1
    fi
    sed -E -i "s/$pattern/ref_\\1/g" "$dir/$module.sv"
  done
  echo "lockstep: reference lane from $reference"
}

# Build one testbench top with both lanes. The pad models drive their pad
# pin, an input of the chip top, so ASSIGNIN is waived as in the bench.
build_top() {
  local name=$1
  local top=$2
  shift 2
  local dir=$build/$name
  local module
  local file

  mkdir -p "$dir"
  {
    echo "$root/rtl/bpc_pkg.sv"
    for module in "${lane_modules[@]}"; do
      echo "$build/reference/$module.sv"
    done
    printf '%s\n' "$@"
    echo "$here/lockstep.sv"
    printf '%s\n' "${kit_models[@]}"
  } > "$dir/files.f"
  while read -r file; do
    if [ ! -f "$file" ]; then
      echo "lockstep: missing source $file"
      return 1
    fi
  done < "$dir/files.f"

  echo "lockstep: building $name"
  if ! verilator --binary --timing --assert -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-ASSIGNIN -j 4 --top-module "$top" -f "$dir/files.f" --Mdir "$dir/obj_dir" -o sim > "$dir/build.log" 2>&1; then
    echo "lockstep: build of $name failed, see $dir/build.log"
    grep -m 20 '%Error' "$dir/build.log"
    return 1
  fi
}

# the chip's RTL as design.json lists it, the package left out
rtl_files() {
  python3 - "$root" <<'PY'
import json, sys
root = sys.argv[1]
for name in json.load(open(f"{root}/design.json"))["files"]:
    if not name.endswith("/bpc_pkg.sv"):
        print(f"{root}/{name}")
PY
}

# Judge a run by its exit, the testbench's own verdict, one summary for
# each lane and no mismatch in any of them.
judge() {
  local log=$1
  local lanes=$2
  local verdict=$3
  local status=$4
  local summaries
  local mismatches

  grep '^lockstep: ' "$log" | sed 's/^/  /'
  summaries=$(grep -c '^lockstep: .* cycles, [0-9]* mismatches' "$log")
  mismatches=$(grep '^lockstep: .* cycles, [0-9]* mismatches' "$log" | awk '{sum += $(NF - 1)} END {print sum + 0}')
  if [ "$status" -ne 0 ] || ! grep -q -- "$verdict" "$log" || grep -q '%Error\|timeout' "$log"; then
    echo "lockstep: the testbench failed (exit $status), see $log"
    return 1
  fi
  if [ "$summaries" -ne "$lanes" ]; then
    echo "lockstep: $summaries lane summaries in $log, expected $lanes"
    return 1
  fi
  if [ "$mismatches" -ne 0 ]; then
    echo "lockstep: $mismatches mismatches at the lane ports"
    return 1
  fi
  echo "lockstep: every lane port matched the reference in every cycle"
}

# Lane unit test. Registers and memories start at 0, since random starting
# contents differ between the two lanes' memories and the testbench's read
# bursts return words that no block wrote.
run_unit() {
  local rtl=$1
  local name=$2
  local dir=$build/$name
  local module

  mapfile -t files < <(for module in "${lane_modules[@]}"; do echo "$rtl/$module.sv"; done)
  files+=("${COEF_MEMORY:-$rtl/bpc_coef_memory.sv}" "$root/rtl/bpc_sram_1p256x32.sv")
  build_top "$name" tb_lane "$root/rtl/bpc_clock_gate.sv" "${files[@]}" "$here/tb_lane.sv" || return 1
  python3 "$here/gen_lane.py" --out "$dir/vectors" --seed "$seed" > /dev/null || return 1
  echo "lockstep: running the lane unit test (seed $seed)"
  "$dir/obj_dir/sim" +vectors="$dir/vectors" +verilator+seed+"$seed" +verilator+rand+reset+0 \
    +verilator+error+limit+50 ${LANE_PLUSARGS:-} > "$dir/sim.log" 2>&1
  judge "$dir/sim.log" 1 ' 0 failed' $?
}

# One bench run of the chip, with a reference beside each of its lanes
run_bench() {
  local dir=$build/bench

  mapfile -t files < <(rtl_files)
  build_top bench ammanford_bpc_tb "${files[@]}" "$root/tb/ammanford_bpc_tb.sv" || return 1
  echo "lockstep: running the bench with $*"
  (cd "$root" && "$dir/obj_dir/sim" "$@") > "$dir/run.log" 2>&1
  judge "$dir/run.log" 3 'BENCH PASS' $?
}

mode=${1:-unit}
[ $# -gt 0 ] && shift
write_reference || exit 1
case $mode in
  unit)
    run_unit "$root/rtl" unit
    ;;
  bench)
    [ $# -gt 0 ] || usage
    run_bench "$@"
    ;;
  bad)
    # A lane whose busy flag ignores its queued records must fail here, although
    # the unit test's own checks do not look at busy.
    mkdir -p "$build/bad_rtl"
    cp "$root"/rtl/bpc_lane*.sv "$root"/rtl/bpc_coef_memory.sv "$root"/rtl/bpc_sram_2p512x32.sv "$root"/rtl/bpc_sram_1p512x64.sv "$build/bad_rtl/"
    sed -i 's/ || rec_pending//' "$build/bad_rtl/bpc_lane.sv"
    if cmp -s "$root/rtl/bpc_lane.sv" "$build/bad_rtl/bpc_lane.sv"; then
      echo "lockstep: the bad lane could not be made"
      exit 1
    fi
    if run_unit "$build/bad_rtl" bad; then
      echo "lockstep: the bad lane passed"
      exit 1
    fi
    echo "lockstep: the bad lane failed as expected"
    ;;
  *)
    usage
    ;;
esac
