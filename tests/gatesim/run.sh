#!/usr/bin/env bash
# Extra bench runs on the routed netlist
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${GATESIM_BUILD:-$root/build/gatesim}
pnr_dir=${PNR_DIR:-build/pnr}
read -r -a configs <<< "${GATESIM_CONFIG:-signoff/ammanford_bpc.toml}"
time_limit=${GATESIM_TIME_LIMIT:-600}
jobs=${GATESIM_JOBS:-2}

# The simulator and router commands and the die's kit models come from the
# make rules. The simulator's command ends in the option that takes a file
# list, and names the bench top given in GATESIM_TOP.
if [ -z "${GATESIM_SIM:-}" ] || [ -z "${GATESIM_PNR:-}" ] || [ -z "${GATESIM_TOP:-}" ] \
    || [ -z "${SIM_MODELS:-}" ]; then
  echo "gatesim: GATESIM_SIM, GATESIM_PNR, GATESIM_TOP or SIM_MODELS is not set; run this check through make"
  echo "gatesim: 0 passed, 1 failed"
  exit 2
fi
read -r -a simulator <<< "$GATESIM_SIM"
read -r -a router <<< "$GATESIM_PNR"
read -r -a kit_models <<< "$SIM_MODELS"

if ! [[ $jobs =~ ^[1-4]$ ]]; then
  echo "gatesim: GATESIM_JOBS is $jobs, give 1 to 4"
  echo "gatesim: 0 passed, 1 failed"
  exit 2
fi

# List the extra bench runs of each sign-off configuration and the files
# that it includes, one line a run: entry, top, files, plusargs and the clk
# period in ns. A run without its own +period_ns gets the first clock's
# period from the configuration's design description, as the sign-off
# command adds it.
extra_runs() {
  python3 - "$root" "${configs[@]}" <<'PY'
import json, os, re, sys, tomllib

root = sys.argv[1]

def full(path):
    return os.path.normpath(path if os.path.isabs(path) else os.path.join(root, path))

def read(path, seen, entries):
    path = full(path)
    if path in seen:
        return {}
    seen.add(path)
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    for name in data.get("include", []):
        read(name, seen, entries)
    entries.extend(data.get("extra_bench", []))
    return data

for config_number, config in enumerate(sys.argv[2:], 1):
    entries = []
    data = read(config, set(), entries)
    if "design" not in data:
        sys.exit(f"gatesim: {config} names no design description")
    with open(full(data["design"])) as handle:
        period = float(json.load(handle)["clocks"][0]["period_ns"])
    if not entries:
        sys.exit(f"gatesim: no extra bench runs in {config}")
    for number, entry in enumerate(entries, 1):
        for plusargs in entry.get("plusargs", []):
            given = re.search(r"\+period_ns=(\S+)", plusargs)
            if given:
                run_period = float(given.group(1))
            else:
                run_period = period
                plusargs = f"{plusargs} +period_ns={period:g}"
            print("\t".join([f"{config_number}_{number}", entry.get("top", ""), " ".join(entry.get("files", [])),
                             plusargs, f"{run_period:.3f}"]))
PY
}

# Copy an input into an empty run folder, which others may rebuild
# meanwhile, and name its date and digest
fresh_copy() {
  local source=$1
  local name=$2
  local label=$3

  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$source" "$dir/$name.new" && mv "$dir/$name.new" "$dir/$name" || return 1
  echo "gatesim: $label $source, saved $(date -r "$source" '+%Y-%m-%d %H:%M'), sha256 $(sha256sum "$dir/$name" | cut -c1-16)"
}

# Copy a netlist given in place of the routed database, as it is
copy_netlist() {
  local netlist=$GATESIM_NETLIST

  if [ ! -s "$netlist" ]; then
    echo "gatesim: netlist $netlist not found"
    return 1
  fi
  fresh_copy "$netlist" netlist.v netlist || return 1
  echo "gatesim: $(grep -c -E '^ +[A-Za-z_][A-Za-z0-9_]* +(\\\S+|[A-Za-z_]\S*) *\($' "$dir/netlist.v") instances to simulate, none left out"
}

# Copy the routed database, which others may rebuild meanwhile, and write
# its netlist
export_netlist() {
  local layout=${GATESIM_LAYOUT:-}
  local def

  if [ -z "$layout" ] && [ -n "${FINAL_STAGE:-}" ]; then
    layout=$root/$pnr_dir/$FINAL_STAGE.odb
  fi
  if [ -z "$layout" ] || [ ! -f "$layout" ]; then
    echo "gatesim: routed database ${layout:-of FINAL_STAGE in $pnr_dir} not found"
    return 1
  fi

  fresh_copy "$layout" chip.odb layout || return 1
  def=${layout%.odb}.def
  if [ -f "$def" ]; then
    echo "gatesim: its DEF $def, saved $(date -r "$def" '+%Y-%m-%d %H:%M'), sha256 $(sha256sum "$def" | cut -c1-16)"
  fi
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
  echo "gatesim: $(basename "$log" .log) ended after $((SECONDS - start)) s"
}

# Judge one run from its log and print one line. Sets verdict to passed,
# caught (the bench failed on its own check) or failed, and needs_clear
# when the bench reports a clear header in a case that it loaded. The bench
# must report the expected clk period, to the picosecond that it resolves.
judge() {
  local name=$1
  local log=$2
  local expected=$3
  local status seconds cycles last clears clock reason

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
  clock=$(sed -n 's/^\[ *[0-9.]* us\] test [^ ]*, seed [0-9-]*, clk \([0-9.]*\) ns,.*/\1/p' "$log" | head -1)

  if [ -z "$status" ]; then
    reason="FAILED (no exit status)"
  elif [ "$status" = 124 ]; then
    reason="FAILED (time limit of $time_limit s)"
  elif ! grep -q -E '^\[ *[0-9.]+ us\] test ' "$log"; then
    reason="FAILED (the bench did not start, exit $status, see $log)"
  elif [ -z "$clock" ] || ! awk -v run="$clock" -v wanted="$expected" \
      'BEGIN { exit !(run - wanted < 0.001 && wanted - run < 0.001) }'; then
    reason="FAILED (clk period ${clock:-unknown} ns, expected $expected ns)"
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
  echo "gatesim: $name: ${seconds:-?} s,${cycles:+ $cycles clk cycles,} clk ${clock:-?} ns, $reason"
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

# read the runs of every configuration
if ! listing=$(extra_runs) || [ -z "$listing" ]; then
  echo "gatesim: the extra bench runs of ${configs[*]} could not be read"
  echo "gatesim: 0 passed, 1 failed"
  exit 1
fi
mapfile -t runs <<< "$listing"
echo "gatesim: ${#runs[@]} extra bench runs in ${configs[*]}, $jobs side by side"

# write the netlist to simulate
netlist_step=export_netlist
[ -n "${GATESIM_NETLIST:-}" ] && netlist_step=copy_netlist
if ! "$netlist_step"; then
  echo "gatesim: 0 passed, ${#runs[@]} failed"
  exit 1
fi

# Write a file list for each bench entry
listed=ok
for line in "${runs[@]}"; do
  IFS=$'\t' read -r entry top files plusargs period <<< "$line"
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
  IFS=$'\t' read -r entry top files plusargs period <<< "${runs[$index]}"
  read -r -a arguments <<< "$plusargs"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "gatesim: starting run $number of ${#runs[@]}: $plusargs"
  run_one "$dir/entry_$entry.f" "$dir/run_$number.log" "${arguments[@]}" &
done
wait

# Judge every run. On the bad database every run that uses the clear must
# fail on the bench's own check, and the others must still pass.
for index in "${!runs[@]}"; do
  number=$((index + 1))
  IFS=$'\t' read -r entry top files plusargs period <<< "${runs[$index]}"
  judge "run $number ($plusargs)" "$dir/run_$number.log" "$period"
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
