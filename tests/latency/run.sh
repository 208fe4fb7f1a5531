#!/usr/bin/env bash
# Fixed-latency measurement in Verilator
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${LATENCY_BUILD:-$root/build/latency}
workload=${LATENCY_CASE:-$root/tests/cases/short.in.hex}
time_limit=${LATENCY_TIME_LIMIT:-600}

# The die's RTL, top and kit models come from the make rules, the RTL as
# the design file lists it.
if [ -z "${SIM_RTL:-}" ] || [ -z "${SIM_TOP:-}" ] || [ -z "${SIM_MODELS:-}" ]; then
  echo "latency: SIM_RTL, SIM_TOP or SIM_MODELS is not set; run this check through make"
  exit 2
fi
read -r -a rtl_files <<< "$SIM_RTL"
read -r -a kit_models <<< "$SIM_MODELS"

# Write the testbench for the die's top. It instantiates the first die's
# top, so another die runs a copy with that one line changed.
write_bench() {
  local dir=$1
  local count

  bench=$here/latency_tb.sv
  [ "$SIM_TOP" = ammanford_bpc ] && return 0
  count=$(grep -c '^  ammanford_bpc dut ($' "$bench")
  if [ "$count" != 1 ]; then
    echo "latency: expected one instance of ammanford_bpc in $bench, found $count"
    return 1
  fi
  sed "s/^  ammanford_bpc dut (\$/  $SIM_TOP dut (/" "$bench" > "$dir/latency_tb.sv" || return 1
  bench=$dir/latency_tb.sv
}

# Build one variant of the chip with the testbench. The bad variants swap
# rtl/bpc_core.sv for an edited copy under the build folder.
build_variant() {
  local variant=$1
  local dir=$build/$variant
  local core=$root/rtl/bpc_core.sv
  local file

  mkdir -p "$dir"
  if [ "$variant" != good ]; then
    core=$dir/bpc_core.sv
    python3 "$here/make_bad.py" "$variant" "$root/rtl/bpc_core.sv" "$core" || return 1
  fi
  write_bench "$dir" || return 1

  # list the sources in the order of the design file
  {
    for file in "${rtl_files[@]}"; do
      if [ "$file" = rtl/bpc_core.sv ]; then
        echo "$core"
      else
        echo "$root/$file"
      fi
    done
    printf '%s\n' "${kit_models[@]}"
    echo "$bench"
  } > "$dir/files.f"

  # check that every source is there before the build
  while read -r file; do
    if [ ! -f "$file" ]; then
      echo "latency: missing source $file"
      return 1
    fi
  done < "$dir/files.f"

  # The kit's pad models drive their pad pin, which is an input of the chip
  # top, so ASSIGNIN is waived to build them.
  echo "latency: building $variant of $SIM_TOP"
  local start=$SECONDS
  if ! verilator --binary --timing -DFUNCTIONAL --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -j 8 --top-module latency_tb \
      -f "$dir/files.f" --Mdir "$dir/obj_dir" -o latency_tb > "$dir/build.log" 2>&1; then
    echo "latency: build of $variant failed, see $dir/build.log"
    grep -m 20 '%Error' "$dir/build.log"
    return 1
  fi
  echo "latency: built $variant in $((SECONDS - start)) s"
}

# Run one build on the workload under a name of its own; extra arguments go
# to the testbench.
run_variant() {
  local variant=$1
  local name=$2
  shift 2
  local log=$build/$variant/$name.log
  local start=$SECONDS
  local status

  echo "latency: running $name $*"
  timeout "$time_limit" "$build/$variant/obj_dir/latency_tb" +case="$workload" "$@" > "$log" 2>&1
  status=$?
  grep -E '(latency: |^FIGURE )' "$log" | sed 's/^/  /'
  echo "latency: $name ended with exit $status after $((SECONDS - start)) s"
  return $status
}

# Each bad input must fail, and with the error it was made for, so that a
# build fault or a crash is not taken for a caught latency.
run_bad() {
  local variant=$1
  local name=$2
  local expect=$3
  shift 3

  if run_variant "$variant" "$name" "$@"; then
    echo "latency: bad input $name passed the check"
    return 1
  fi
  if ! grep -q -- "$expect" "$build/$variant/$name.log"; then
    echo "latency: bad input $name failed without '$expect', see $build/$variant/$name.log"
    return 1
  fi
  echo "latency: bad input $name failed as expected"
}

mode=${1:-good}
passed=0
failed=0

case $mode in
  good)
    if build_variant good && run_variant good sim; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    ;;
  bad)
    # no word fed, so no sample on any lane
    if build_variant good && run_bad good no_words "ERROR dispatch lane 0 saw no sample" +words=0; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi

    # a case file that ends early
    head -n 12 "$workload" > "$build/good/truncated.in.hex"
    if workload=$build/good/truncated.in.hex run_bad good truncated "ends after 10 of"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi

    # two stations more on one leg, or a changed coefficient on the way
    for variant in dispatch_deep stream_deep dispatch_corrupt; do
      case $variant in
        dispatch_deep) expect="ERROR dispatch latency 5 cycles exceeds the bound of 4" ;;
        stream_deep) expect="ERROR stream read latency 7 cycles exceeds the bound of 6" ;;
        dispatch_corrupt) expect="coefficient words reached their memory changed" ;;
      esac
      if build_variant "$variant" && run_bad "$variant" "$variant" "$expect"; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
      fi
    done
    ;;
  *)
    echo "latency: unknown mode $mode, give good or bad"
    exit 2
    ;;
esac

echo "latency: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
