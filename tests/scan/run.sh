#!/usr/bin/env bash
# Scan shift and capture on the routed netlist
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${SCAN_BUILD:-$root/build/scan}
pnr_dir=${PNR_DIR:-build/pnr}
time_limit=${SCAN_TIME_LIMIT:-600}

# The simulator and router commands, the die's top and its kit models come
# from the make rules. The simulator's command ends in the option that
# takes a file list.
if [ -z "${SCAN_SIM:-}" ] || [ -z "${SCAN_PNR:-}" ] || [ -z "${SIM_TOP:-}" ] \
    || [ -z "${SIM_MODELS:-}" ]; then
  echo "scan: SCAN_SIM, SCAN_PNR, SIM_TOP or SIM_MODELS is not set; run this check through make"
  exit 2
fi
read -r -a simulator <<< "$SCAN_SIM"
read -r -a router <<< "$SCAN_PNR"
read -r -a kit_models <<< "$SIM_MODELS"

# The testbench instantiates the first die's top, so another die runs a
# copy with that one line changed.
bench=$here/scan_tb.sv
if [ "$SIM_TOP" != ammanford_bpc ]; then
  count=$(grep -c '^  ammanford_bpc dut ($' "$bench")
  if [ "$count" != 1 ]; then
    echo "scan: expected one instance of ammanford_bpc in $bench, found $count"
    exit 1
  fi
  mkdir -p "$build"
  sed "s/^  ammanford_bpc dut (\$/  $SIM_TOP dut (/" "$bench" > "$build/scan_tb.sv" || exit 1
  bench=$build/scan_tb.sv
fi

# Copy the final routed database, which others may rebuild meanwhile, and
# write its netlist
export_netlist() {
  local layout=${SCAN_LAYOUT:-}

  if [ -z "$layout" ] && [ -n "${FINAL_STAGE:-}" ]; then
    layout=$root/$pnr_dir/$FINAL_STAGE.odb
  fi
  if [ -z "$layout" ] || [ ! -f "$layout" ]; then
    echo "scan: routed database ${layout:-of FINAL_STAGE in $pnr_dir} not found; run the layout to its last stage first"
    return 1
  fi

  mkdir -p "$build"
  cp "$layout" "$build/chip.odb.new" && mv "$build/chip.odb.new" "$build/chip.odb" || return 1
  echo "scan: layout $layout, saved $(date -r "$layout" '+%Y-%m-%d %H:%M'), sha256 $(sha256sum "$build/chip.odb" | cut -c1-16)"
  rm -f "$build/chip.v"
  if ! (cd "$build" && SCAN_LAYOUT="$build/chip.odb" SCAN_NETLIST="$build/chip.v" \
        timeout "$time_limit" "${router[@]}" "$here/write_netlist.tcl") > "$build/write_netlist.log" 2>&1 \
      || [ ! -s "$build/chip.v" ]; then
    tail -20 "$build/write_netlist.log"
    echo "scan: the netlist was not written, see $build/write_netlist.log"
    return 1
  fi
}

# Plan the capture patterns for every clock gate from the exported
# netlist. Every variant takes this map, and the bad inputs leave the
# planned flops where they were. The gate edits act on the gate that the
# plan names.
plan_capture() {
  echo "scan: planning the capture patterns"
  rm -f "$build/capture.sv"
  python3 "$here/scan_chains.py" capture "$build/chip.v" --output "$build/capture.sv" \
    > "$build/capture.log" 2>&1
  local status=$?
  sed 's/^/  /' "$build/capture.log"
  if [ $status -ne 0 ] || [ ! -s "$build/capture.sv" ]; then
    echo "scan: no capture map was written, see $build/capture.log"
    return 1
  fi
  bad_gate=$(sed -n 's/^scan: capture bad inputs act on gate //p' "$build/capture.log")
}

# Trace and simulate one netlist. The trace writes each chain's length for
# the testbench, and a copy without physical-only cells to simulate. The
# variant passes only if the trace finds no fault, the simulation exits 0
# and the testbench prints its pass line.
run_variant() {
  local variant=$1
  local netlist=$2
  local longer_chain=${3:-}
  local dir=$build/$variant
  local start=$SECONDS
  local trace_status
  local status

  mkdir -p "$dir"
  echo "scan: tracing $variant"
  python3 "$here/scan_chains.py" trace "$netlist" --lengths "$dir/lengths.f" \
    --simulation-netlist "$dir/netlist.v" > "$dir/trace.log" 2>&1
  trace_status=$?
  sed 's/^/  /' "$dir/trace.log"
  if [ ! -s "$dir/lengths.f" ] || [ ! -s "$dir/netlist.v" ]; then
    echo "scan: the trace of $variant wrote no lengths or netlist"
    return 1
  fi

  # Lengthen one chain's trace by a flop, for the bad input that checks
  # the comparison of trace and measurement
  if [ -n "$longer_chain" ]; then
    awk -v key="+length$longer_chain" '{
      for (field = 1; field <= NF; field++) {
        split($field, part, "=")
        if (part[1] == key) $field = key "=" part[2] + 1
      }
      print
    }' "$dir/lengths.f" > "$dir/lengths.f.new" && mv "$dir/lengths.f.new" "$dir/lengths.f"
    echo "scan: traced lengths changed to $(tr '\n' ' ' < "$dir/lengths.f")"
  fi

  { printf '%s\n' "${kit_models[@]}"; echo "$dir/netlist.v"; echo "$build/capture.sv"; echo "$bench"; } > "$dir/files.f"
  echo "scan: simulating $variant of $SIM_TOP"
  (cd "$dir" && timeout "$time_limit" "${simulator[@]}" "$dir/files.f" -f "$dir/lengths.f") > "$dir/sim.log" 2>&1
  status=$?
  grep -E '^scan: ' "$dir/sim.log" | sed 's/^/  /'
  echo "scan: $variant trace exit $trace_status, simulation exit $status, $((SECONDS - start)) s"
  [ $trace_status -eq 0 ] && [ $status -eq 0 ] && grep -q '^scan: passed' "$dir/sim.log"
}

# A bad input must fail in the simulation with the error it was made for,
# so a compile fault is not taken for a caught chain fault
run_bad() {
  local variant=$1
  local netlist=$2
  local expect=$3
  shift 3

  if run_variant "$variant" "$netlist" "$@"; then
    echo "scan: bad input $variant passed the check"
    return 1
  fi
  if ! grep -q -E "^scan: ERROR $expect" "$build/$variant/sim.log"; then
    echo "scan: bad input $variant failed without the error '$expect', see $build/$variant/sim.log"
    return 1
  fi
  echo "scan: bad input $variant failed as expected"
}

# Count one case: it passes when its command succeeds
tally() {
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Edit a copy of the netlist and expect the simulation's error
bad_edit() {
  local edit=$1
  local expect=$2
  shift 2
  python3 "$here/scan_chains.py" bad "$edit" "$build/chip.v" "$build/$edit.v" "$@" \
    && run_bad "$edit" "$build/$edit.v" "$expect"
}

mode=${1:-good}
passed=0
failed=0
start=$SECONDS

if ! export_netlist || ! plan_capture; then
  echo "scan: 0 passed, 1 failed"
  exit 1
fi

case $mode in
  good)
    tally run_variant good "$build/chip.v"
    ;;
  bad)
    if [ -z "$bad_gate" ]; then
      echo "scan: the capture plan names no gate for the bad inputs"
      echo "scan: 0 passed, 1 failed"
      exit 1
    fi
    gate_pattern=$(printf '%s' "$bad_gate" | sed 's/[][\\.*^$]/\\&/g')

    # chain 3's scan-out gate held open, so scan_out[3] follows the chain
    # with test_mode low
    tally bad_edit open_scan_out "scan_out\\[3\\] is [01x] with test_mode low" --chain 3

    # one scan input in the middle of chain 2 tied low
    tally bad_edit broken "chain 2 repeats its input at no length" --chain 2

    # two flops of chain 1 bypassed
    tally bad_edit shortened "measured lengths differ by [2-9]" --chain 1

    # the gate's SCE pin back on test_mode, so the gate is open in
    # capture whatever its enable
    tally bad_edit test_mode_gate \
      "capture [0-9]+: gate $gate_pattern: [0-9]+ of [0-9]+ registers behind the closed gate loaded" \
      --gate "$bad_gate"

    # the gate's GATE pin tied low, so the gate stays closed when the
    # pattern opens it
    tally bad_edit closed_gate \
      "capture [0-9]+: gate $gate_pattern: [0-9]+ of [0-9]+ registers behind the open gate did not load their D input" \
      --gate "$bad_gate"

    # the gate's GATE pin tied high, so the gate stays open when the
    # pattern closes it
    tally bad_edit open_gate \
      "capture [0-9]+: gate $gate_pattern: [0-9]+ of [0-9]+ registers behind the closed gate loaded" \
      --gate "$bad_gate"

    # the unchanged netlist against a trace one flop too long on chain 3
    tally run_bad long_trace "$build/chip.v" "chain 3 measures [0-9]+ flops, the netlist traces [0-9]+" 3
    ;;
  *)
    echo "scan: unknown mode $mode, give good or bad"
    exit 2
    ;;
esac

echo "scan: $mode run took $((SECONDS - start)) s"
echo "scan: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
