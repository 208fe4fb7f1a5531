#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${XPROP_BUILD:-$root/build/xprop}
time_limit=${XPROP_TIME_LIMIT:-300}

# The simulator command comes from the make rules and ends in the option
# that takes a file list.
if [ -z "${XPROP_SIM:-}" ]; then
  echo "xprop: XPROP_SIM is not set; run this check through make"
  exit 2
fi
read -r -a simulator <<< "$XPROP_SIM"

# The die's RTL, top and kit models come from the make rules too, the RTL
# as the design file lists it.
if [ -z "${SIM_RTL:-}" ] || [ -z "${SIM_TOP:-}" ] || [ -z "${SIM_MODELS:-}" ]; then
  echo "xprop: SIM_RTL, SIM_TOP or SIM_MODELS is not set; run this check through make"
  exit 2
fi
read -r -a rtl_files <<< "$SIM_RTL"
read -r -a kit_models <<< "$SIM_MODELS"

# Write the testbench for the die's top. It instantiates the first die's
# top, so another die runs a copy with that one line changed.
write_bench() {
  local dir=$1
  local count

  bench=$here/xprop_tb.sv
  [ "$SIM_TOP" = ammanford_bpc ] && return 0
  count=$(grep -c '^  ammanford_bpc dut ($' "$bench")
  if [ "$count" != 1 ]; then
    echo "xprop: expected one instance of ammanford_bpc in $bench, found $count"
    return 1
  fi
  sed "s/^  ammanford_bpc dut (\$/  $SIM_TOP dut (/" "$bench" > "$dir/xprop_tb.sv" || return 1
  bench=$dir/xprop_tb.sv
}

# List the sources of one variant. A bad variant puts edited copies of
# units into its folder, and these take the place of the listed files of
# the same name.
list_sources() {
  local dir=$1
  local file

  write_bench "$dir" || return 1
  {
    for file in "${rtl_files[@]}"; do
      if [ -f "$dir/$(basename "$file")" ]; then
        echo "$dir/$(basename "$file")"
      else
        echo "$root/$file"
      fi
    done
    printf '%s\n' "${kit_models[@]}"
    echo "$bench"
  } > "$dir/files.f"

  while read -r file; do
    if [ ! -f "$file" ]; then
      echo "xprop: missing source $file"
      return 1
    fi
  done < "$dir/files.f"
}

# Run one variant; extra arguments go to the testbench. It passes only on
# a zero exit together with the testbench's own pass line.
run_variant() {
  local variant=$1
  shift
  local dir=$build/$variant
  local log=$dir/sim.log
  local start=$SECONDS
  local status

  mkdir -p "$dir"
  list_sources "$dir" || return 1
  echo "xprop: running $variant of $SIM_TOP $*"
  (cd "$dir" && timeout "$time_limit" "${simulator[@]}" "$dir/files.f" "$@") > "$log" 2>&1
  status=$?
  grep 'xprop: ' "$log" | sed 's/^/  /'
  echo "xprop: $variant ended with exit $status after $((SECONDS - start)) s"
  [ $status -eq 0 ] && grep -q '^xprop: passed' "$log"
}

# Each bad input must fail with the unknown output it was made for, so that
# a compile fault or an unrelated failure is not taken for a caught reset.
# That output must be known in the unchanged design, or the test proves
# nothing.
run_bad() {
  local variant=$1
  local expect=$2
  shift 2

  if grep -q "^xprop: ERROR $expect is " "$build/good/sim.log"; then
    echo "xprop: bad input $variant is inconclusive, $expect is unknown in the unchanged design too"
    return 1
  fi
  if run_variant "$variant" "$@"; then
    echo "xprop: bad input $variant passed the check"
    return 1
  fi
  if ! grep -q "^xprop: ERROR $expect is " "$build/$variant/sim.log"; then
    echo "xprop: bad input $variant failed without an unknown $expect, see $build/$variant/sim.log"
    return 1
  fi
  echo "xprop: bad input $variant failed as expected"
}

mode=${1:-good}
passed=0
failed=0

case $mode in
  good)
    if run_variant good; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    ;;
  bad)
    # the unchanged design, run to its end, as the reference for every bad input
    run_variant good
    if ! grep -q -E 'xprop: (passed|[0-9]+ of [0-9]+ clk edges had an unknown output)' "$build/good/sim.log"; then
      echo "xprop: the unchanged design did not run to its end, so no bad input can be judged"
      echo "xprop: 0 passed, 1 failed"
      exit 1
    fi

    # reset never asserted
    if run_bad skip_reset status_error +skip_reset; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi

    # input FIFO write pointer left without reset
    rm -rf "$build/in_pointer"
    mkdir -p "$build/in_pointer"
    if python3 "$here/make_bad.py" in_pointer "$root/rtl" "$build/in_pointer" \
        && run_bad in_pointer in_ready; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    ;;
  *)
    echo "xprop: unknown mode $mode, give good or bad"
    exit 2
    ;;
esac

echo "xprop: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
