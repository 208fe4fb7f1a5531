#!/usr/bin/env bash
# Extra bench runs on the routed netlist
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${GATESIM_BUILD:-$root/build/gatesim}
pnr_dir=${PNR_DIR:-build/pnr}
config=${GATESIM_CONFIG:-$root/signoff/ammanford_bpc.toml}
time_limit=${GATESIM_TIME_LIMIT:-600}
jobs=${GATESIM_JOBS:-2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog

# The simulator and router commands come from the make rules. The
# simulator's ends in the option that takes a file list, and names the
# bench top given in GATESIM_TOP.
if [ -z "${GATESIM_SIM:-}" ] || [ -z "${GATESIM_PNR:-}" ] || [ -z "${GATESIM_TOP:-}" ]; then
  echo "gatesim: GATESIM_SIM, GATESIM_PNR or GATESIM_TOP is not set; run this check through make"
  echo "gatesim: 0 passed, 1 failed"
  exit 2
fi
read -r -a simulator <<< "$GATESIM_SIM"
read -r -a router <<< "$GATESIM_PNR"

if ! [[ $jobs =~ ^[1-4]$ ]]; then
  echo "gatesim: GATESIM_JOBS is $jobs, give 1 to 4"
  echo "gatesim: 0 passed, 1 failed"
  exit 2
fi

kit_models=(
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$pads/sg13g2_io.v"
)

# List the extra bench runs of the sign-off configuration and the files
# that it includes, one line a run: entry number, top, files, plusargs
extra_runs() {
  python3 - "$root" "$config" <<'PY'
import os, sys, tomllib

root, top_config = sys.argv[1], sys.argv[2]
entries = []

def read(path, seen):
    path = os.path.normpath(path if os.path.isabs(path) else os.path.join(root, path))
    if path in seen:
        return
    seen.add(path)
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    for name in data.get("include", []):
        read(name, seen)
    entries.extend(data.get("extra_bench", []))

read(top_config, set())
for number, entry in enumerate(entries, 1):
    for plusargs in entry.get("plusargs", []):
        print("\t".join([str(number), entry.get("top", ""), " ".join(entry.get("files", [])), plusargs]))
PY
}

# Read the first clock's period from the design description, which the
# sign-off command adds to every run
first_period() {
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
    "$root/design.json"
}

# Copy the routed database, which others may rebuild meanwhile, and write
# its netlist
export_netlist() {
  local layout=${GATESIM_LAYOUT:-}

  if [ -z "$layout" ] && [ -n "${FINAL_STAGE:-}" ]; then
    layout=$root/$pnr_dir/$FINAL_STAGE.odb
  fi
  if [ -z "$layout" ] || [ ! -f "$layout" ]; then
    echo "gatesim: routed database ${layout:-of FINAL_STAGE in $pnr_dir} not found"
    return 1
  fi

  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$layout" "$dir/chip.odb.new" && mv "$dir/chip.odb.new" "$dir/chip.odb" || return 1
  echo "gatesim: layout $layout, saved $(date -r "$layout" '+%Y-%m-%d %H:%M'), sha256 $(sha256sum "$dir/chip.odb" | cut -c1-16)"
  rm -f "$dir/chip.v" "$dir/netlist.v"
  if ! (cd "$dir" && SCAN_LAYOUT="$dir/chip.odb" SCAN_NETLIST="$dir/chip.v" \
        timeout "$time_limit" "${router[@]}" "$root/tests/scan/write_netlist.tcl") > "$dir/write_netlist.log" 2>&1 \
      || [ ! -s "$dir/chip.v" ]; then
    tail -20 "$dir/write_netlist.log"
    echo "gatesim: the netlist was not written, see $dir/write_netlist.log"
    return 1
  fi

  # Leave out the physical-only cells, since the kit has no model for the
  # bond pads
  python3 -B - "$root/tests/scan" "$dir/chip.v" "$dir/netlist.v" <<'PY' || return 1
import sys
sys.path.insert(0, sys.argv[1])
import scan_chains

text, instances = scan_chains.read_netlist(sys.argv[2])
dropped = scan_chains.write_simulation_netlist(text, instances, sys.argv[3])
print(f"gatesim: {len(instances) - dropped} instances to simulate, {dropped} physical-only cells left out")
PY
}

# Write the file list of one bench entry and check that every file is there
list_files() {
  local list=$1
  local files=$2
  local file

  {
    printf '%s\n' "${kit_models[@]}"
    echo "$dir/netlist.v"
    for file in $files; do
      echo "$root/$file"
    done
  } > "$list"

  while read -r file; do
    if [ ! -f "$file" ]; then
      echo "gatesim: missing source $file"
      return 1
    fi
  done < "$list"
}

# Run the bench once from the top of the checkout, where it finds its
# cases. The last line of the log gets the exit status and the seconds.
run_one() {
  local list=$1
  local log=$2
  shift 2
  local start=$SECONDS
  local status

  (cd "$root" && timeout "$time_limit" "${simulator[@]}" "$list" "$@") > "$log" 2>&1
  status=$?
  echo "gatesim-run: exit $status after $((SECONDS - start)) s" >> "$log"
}

# Judge one run from its log and print one line. Sets verdict to passed,
# caught (the bench failed on its own check) or failed, and needs_clear
# when the bench reports a clear header in a case that it loaded.
judge() {
  local name=$1
  local log=$2
  local status seconds cycles last clears reason

  verdict=failed
  if [ ! -r "$log" ]; then
    echo "gatesim: $name: FAILED (no log)"
    return
  fi
  status=$(sed -n 's/^gatesim-run: exit \([0-9]*\) after .*/\1/p' "$log")
  seconds=$(sed -n 's/^gatesim-run: exit [0-9]* after \([0-9]*\) s$/\1/p' "$log")
  cycles=$(sed -n 's/^FIGURE cycles \([0-9]*\)$/\1/p' "$log" | tail -1)
  last=$(grep -v '^gatesim-run: ' "$log" | tail -1 | tr -d '\r')
  clears=$(grep -c -E '^\[ *[0-9.]+ us\] case [^ ]+: [1-9][0-9]* clear header' "$log")

  if [ -z "$status" ]; then
    reason="FAILED (no exit status)"
  elif [ "$status" = 124 ]; then
    reason="FAILED (time limit of $time_limit s)"
  elif ! grep -q -E '^\[ *[0-9.]+ us\] test ' "$log"; then
    reason="FAILED (the bench did not start, exit $status, see $log)"
  elif grep -q '^BENCH FAIL' "$log"; then
    reason="FAILED ($(grep -m 1 '^BENCH FAIL' "$log" | cut -c1-160))"
    verdict=caught
  elif [ "$status" != 0 ]; then
    reason="FAILED (exit $status)"
  elif [ "$last" != "BENCH PASS" ]; then
    reason="FAILED (last line is not BENCH PASS)"
  else
    reason=passed
    verdict=passed
  fi

  needs_clear=0
  [ "$clears" -gt 0 ] && needs_clear=1
  echo "gatesim: $name: ${seconds:-?} s,${cycles:+ $cycles clk cycles,} $reason"
}

mode=${1:-good}
case $mode in
  good|bad) ;;
  *)
    echo "gatesim: unknown mode $mode, give good or bad"
    exit 2
    ;;
esac

dir=$build/$mode
passed=0
failed=0
start_all=$SECONDS

if ! mapfile -t runs < <(extra_runs) || [ ${#runs[@]} -eq 0 ]; then
  echo "gatesim: no extra bench runs in $config"
  echo "gatesim: 0 passed, 1 failed"
  exit 1
fi
if ! period=$(first_period) || [ -z "$period" ]; then
  echo "gatesim: no clock period in design.json"
  echo "gatesim: 0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "gatesim: ${#runs[@]} extra bench runs in $config, +period_ns=$period, $jobs side by side"

if ! export_netlist; then
  echo "gatesim: 0 passed, ${#runs[@]} failed"
  exit 1
fi

# Write a file list for each bench entry
listed=ok
for line in "${runs[@]}"; do
  IFS=$'\t' read -r entry top files plusargs <<< "$line"
  if [ "$top" != "$GATESIM_TOP" ]; then
    echo "gatesim: bench entry $entry has the top $top, and the simulator command names $GATESIM_TOP"
    listed=""
  elif [ ! -f "$dir/entry_$entry.f" ]; then
    list_files "$dir/entry_$entry.f" "$files" || listed=""
  fi
done
if [ -z "$listed" ]; then
  echo "gatesim: 0 passed, ${#runs[@]} failed"
  exit 1
fi

# Start the runs, at most GATESIM_JOBS at a time
for index in "${!runs[@]}"; do
  number=$((index + 1))
  IFS=$'\t' read -r entry top files plusargs <<< "${runs[$index]}"
  read -r -a arguments <<< "$plusargs"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "gatesim: starting run $number of ${#runs[@]}: $plusargs"
  run_one "$dir/entry_$entry.f" "$dir/run_$number.log" "${arguments[@]}" "+period_ns=$period" &
done
wait

# Judge every run. On the bad database every run that uses the clear must
# fail on the bench's own check, and the others must still pass.
for index in "${!runs[@]}"; do
  number=$((index + 1))
  IFS=$'\t' read -r entry top files plusargs <<< "${runs[$index]}"
  judge "run $number ($plusargs)" "$dir/run_$number.log"
  if [ "$mode" = good ]; then
    [ "$verdict" = passed ] && passed=$((passed + 1)) || failed=$((failed + 1))
  elif [ "$needs_clear" = 1 ] && [ "$verdict" = caught ]; then
    echo "gatesim: run $number uses the clear and failed as expected"
    passed=$((passed + 1))
  elif [ "$needs_clear" = 0 ] && [ "$verdict" = passed ]; then
    passed=$((passed + 1))
  else
    if [ "$needs_clear" = 1 ] && [ "$verdict" = passed ]; then
      echo "gatesim: run $number uses the clear and passed without it"
    elif [ "$needs_clear" = 1 ]; then
      echo "gatesim: run $number uses the clear but did not fail on a check of the bench"
    elif [ "$verdict" = caught ]; then
      echo "gatesim: run $number uses no clear and failed"
    fi
    failed=$((failed + 1))
  fi
done

echo "gatesim: $mode took $((SECONDS - start_all)) s"
echo "gatesim: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
