#!/usr/bin/env bash
# Lockstep comparison with an earlier release
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${COMPARE_BUILD:-$root/build/compare}
release=${COMPARE_RELEASE:-d22d42c}
design=${DESIGN_FILE:-design.json}
config=${COMPARE_CONFIG:-$root/signoff/ammanford_bpc.toml}
late_gate=${COMPARE_LATE_GATE:-u_core.u_framer.u_accumulate_gate}
bad_run=${COMPARE_BAD_RUN:-+test=workload}
time_limit=${COMPARE_TIME_LIMIT:-900}

# The four-state simulator's command comes from the make rules and ends in
# the option that takes a file list.
if [ -z "${COMPARE_SIM:-}" ]; then
  echo "compare: COMPARE_SIM is not set; run this check through make"
  echo "compare: 0 passed, 1 failed"
  exit 2
fi
read -r -a four_state <<< "$COMPARE_SIM"

# The kit models of the die come from the make rules as well. Both designs
# use the same models, so the die's list must hold the reference's SRAMs.
if [ -z "${SIM_MODELS:-}" ]; then
  echo "compare: SIM_MODELS is not set; run this check through make"
  echo "compare: 0 passed, 1 failed"
  exit 2
fi
read -r -a kit_models <<< "$SIM_MODELS"

# Print one field of the bench in the die's design file, a line an item.
bench_field() {
  python3 - "$root/$design" "$1" <<'PY'
import json, sys
bench = json.load(open(sys.argv[1]))["bench"]
value = bench[sys.argv[2]]
print("\n".join(value) if isinstance(value, list) else value)
PY
}

# Print the plusargs of the extra bench runs in the sign-off configuration
# and the files that it includes, a line a run. The wrapper is built with
# the bench of the die's design file only, so every entry must name that
# bench. A configuration written for another design file may lend its runs
# when that file's bench has the same top and the same runs as the die's,
# and its entries must then name its own bench.
extra_plusargs() {
  python3 - "$root" "$config" "$design" <<'PY'
import json, os, sys, tomllib

root, top_config, design = sys.argv[1:]

def full(path):
    return os.path.normpath(path if os.path.isabs(path) else os.path.join(root, path))

def bench_of(path):
    with open(full(path)) as handle:
        return json.load(handle)["bench"]

entries = []

def read(path, seen):
    path = full(path)
    if path in seen:
        return {}
    seen.add(path)
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    for name in data.get("include", []):
        read(name, seen)
    entries.extend(data.get("extra_bench", []))
    return data

written_for = read(top_config, set()).get("design", design)
bench = bench_of(design)
if full(written_for) != full(design):
    lender = bench_of(written_for)
    if lender["top"] != bench["top"] or lender["plusargs"] != bench["plusargs"]:
        sys.exit(f"compare: {top_config} is written for {written_for}, whose bench differs from {design}'s "
                 f"in its top or its runs")
    print(f"compare: the extra runs are written for {written_for}, whose bench has the same top and runs as "
          f"{design}'s, and run on {design}'s bench", file=sys.stderr)
    bench = lender
for number, entry in enumerate(entries, 1):
    if entry.get("top") != bench["top"] or entry.get("files") != bench["files"]:
        sys.exit(f"compare: extra bench entry {number} runs {entry.get('top')} on {entry.get('files')}, "
                 f"and the wrapper is built with the bench of {written_for}")
    for plusargs in entry.get("plusargs", []):
        print(plusargs)
PY
}

# Copy both designs, write the wrapper and build it with the bench in
# Verilator. The bad variant can take one gate's enable a cycle late.
build_variant() {
  local variant=$1
  local dir=$build/$variant
  local late_module=""
  local bench_top
  local file

  rm -rf "$dir"
  mkdir -p "$dir"
  [ "$variant" = bad ] && late_module=bpc_clock_gate
  python3 "$here/prepare.py" --root "$root" --design "$design" --release "$release" --out "$dir" \
    --late-gate-module "$late_module" || return 1

  bench_top=$(bench_field top) || return 1
  if [ "$bench_top" != ammanford_bpc_tb ]; then
    echo "compare: the bench top is $bench_top, and the four-state command names ammanford_bpc_tb"
    return 1
  fi
  {
    cat "$dir/design.f"
    printf '%s\n' "${kit_models[@]}"
    bench_field files | sed "s|^|$root/|"
  } > "$dir/files.f" || return 1

  # check that every source is there before the build
  while read -r file; do
    if [ ! -e "$file" ]; then
      echo "compare: missing source $file"
      return 1
    fi
  done < "$dir/files.f"

  # The kit's pad models drive their pad pin, which is an input of the chip
  # top, so ASSIGNIN is waived to build them.
  echo "compare: building $variant in Verilator"
  local start=$SECONDS
  if ! verilator --binary --timing -DFUNCTIONAL --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -j 4 --top-module "$bench_top" \
      -f "$dir/files.f" --Mdir "$dir/obj_dir" -o bench > "$dir/build.log" 2>&1; then
    echo "compare: build of $variant failed, see $dir/build.log"
    grep -m 20 '%Error' "$dir/build.log"
    return 1
  fi
  echo "compare: built $variant in $((SECONDS - start)) s"
}

# Run the bench once on the wrapper, in Verilator or in the four-state
# simulator, from the top of the checkout as the bench expects. The last
# line of the log gets the exit status and the seconds.
run_leg() {
  local variant=$1
  local leg=$2
  local log=$3
  shift 3
  local start=$SECONDS
  local status

  if [ "$leg" = verilator ]; then
    (cd "$root" && timeout "$time_limit" "$build/$variant/obj_dir/bench" "$@") > "$log" 2>&1
  else
    (cd "$root" && timeout "$time_limit" "${four_state[@]}" "$build/$variant/files.f" "$@") > "$log" 2>&1
  fi
  status=$?
  echo "compare-run: exit $status after $((SECONDS - start)) s" >> "$log"
}

# Judge one leg from its log: a clean exit, the bench's pass line and the
# wrapper's summary with no mismatch. Prints one line, returns 0 on a pass.
judge() {
  local name=$1
  local log=$2
  local status seconds summary cycles outputs mismatches result

  status=$(sed -n 's/^compare-run: exit \([0-9]*\) after .*/\1/p' "$log")
  seconds=$(sed -n 's/^compare-run: exit [0-9]* after \([0-9]*\) s/\1/p' "$log")
  summary=$(grep -m 1 '^compare: [0-9]* clk cycles' "$log")
  cycles=$(sed -n 's/^compare: \([0-9]*\) clk cycles.*/\1/p' <<< "$summary")
  outputs=$(sed -n 's/.* of \([0-9]*\) outputs (\([0-9]*\) bits).*/\1 outputs (\2 bits)/p' <<< "$summary")
  mismatches=$(sed -n 's/.*, \([0-9]*\) mismatches$/\1/p' <<< "$summary")

  result=passed
  if [ -z "$status" ]; then
    result="FAILED (no exit status)"
  elif [ "$status" = 124 ]; then
    result="FAILED (time limit of $time_limit s)"
  elif [ -z "$cycles" ] || [ -z "$mismatches" ]; then
    result="FAILED (no comparison summary)"
  elif [ "$mismatches" != 0 ] || grep -q '^COMPARE MISMATCH' "$log"; then
    result="FAILED ($mismatches mismatches)"
  elif ! grep -q '^BENCH PASS' "$log"; then
    result="FAILED (no BENCH PASS)"
  elif [ "$status" != 0 ]; then
    result="FAILED (exit $status)"
  fi

  echo "compare: $name: ${cycles:-?} clk cycles, ${outputs:-? outputs}, ${mismatches:-?} mismatches, ${seconds:-?} s, $result"
  [ "$result" = passed ]
}

# Run both legs side by side and judge them; the run passes when both do.
run_both() {
  local variant=$1
  local name=$2
  shift 2
  local verdict=0
  local leg

  run_leg "$variant" verilator "$build/$variant/$name.verilator.log" "$@" &
  run_leg "$variant" four_state "$build/$variant/$name.four_state.log" "$@" &
  wait
  for leg in verilator four_state; do
    if ! judge "${name//_/ }, ${leg/_/-}" "$build/$variant/$name.$leg.log"; then
      grep -m 10 -E '^(compare: gate|COMPARE|BENCH FAIL|%Error)' "$build/$variant/$name.$leg.log" | sed 's/^/    /'
      verdict=1
    fi
  done
  return $verdict
}

mode=${1:-good}
passed=0
failed=0
mapfile -t runs < <(bench_field plusargs)
start_all=$SECONDS

case $mode in
  good)
    if [ ${#runs[@]} -eq 0 ]; then
      echo "compare: $design lists no bench runs"
      echo "compare: 0 passed, 1 failed"
      exit 1
    fi

    # add the extra runs of the sign-off configuration
    [[ $config = /* ]] || config=$root/$config
    if [ ! -f "$config" ]; then
      echo "compare: no sign-off configuration $config, give one in COMPARE_CONFIG"
      echo "compare: 0 passed, 1 failed"
      exit 1
    fi
    if ! extra=$(extra_plusargs) || [ -z "$extra" ]; then
      echo "compare: no extra bench runs read from $config"
      echo "compare: 0 passed, 1 failed"
      exit 1
    fi
    mapfile -t extra_runs <<< "$extra"
    echo "compare: ${#runs[@]} bench runs of $design and ${#extra_runs[@]} extra runs of $config," \
      "against commit $release"
    runs+=("${extra_runs[@]}")

    if ! build_variant good; then
      echo "compare: 0 passed, ${#runs[@]} failed"
      exit 1
    fi

    for index in "${!runs[@]}"; do
      number=$((index + 1))
      read -r -a plusargs <<< "${runs[$index]}"
      echo "compare: run $number of ${#runs[@]}: ${runs[$index]}"
      if run_both good "run_$number" "${plusargs[@]}"; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
      fi
    done
    ;;
  bad)
    # one bench run with the late gate, which each leg must catch
    if build_variant bad; then
      read -r -a plusargs <<< "$bad_run"
      echo "compare: running $bad_run with the enable of $late_gate one cycle late"
      run_both bad late_gate "${plusargs[@]}" +late_gate="$late_gate"
      for leg in verilator four_state; do
        log=$build/bad/late_gate.$leg.log
        if [ "$(grep -c '^compare: gate .* takes its enable one cycle late' "$log")" != 1 ]; then
          echo "compare: ${leg/_/-}: no single gate matched $late_gate, so nothing was broken"
          failed=$((failed + 1))
        elif ! grep -q '^COMPARE MISMATCH' "$log"; then
          echo "compare: ${leg/_/-}: the late gate passed the comparison"
          failed=$((failed + 1))
        else
          echo "compare: ${leg/_/-}: the late gate was caught"
          grep -m 1 '^COMPARE MISMATCH' "$log" | sed 's/^/    /'
          passed=$((passed + 1))
        fi
      done
    else
      failed=$((failed + 1))
    fi
    ;;
  *)
    echo "compare: unknown mode $mode, give good or bad"
    exit 2
    ;;
esac

echo "compare: $mode took $((SECONDS - start_all)) s"
echo "compare: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
