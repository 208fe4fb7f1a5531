#!/usr/bin/env bash
# Clock gate enable fractions in one bench run of the RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
design=${DESIGN_FILE:-design.json}
build=${POWER_BUILD:-$root/build/power}
run=${POWER_RUN:-+test=workload}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# List the design's sources and its SRAMs' models from its design file,
# the SRAM cores that these need after them
python3 - "$root" "$design" "$kit/sg13g2_sram/verilog" > "$build/files.f" <<'PY'
import json, sys
root, name, models = sys.argv[1:]
design = json.load(open(f"{root}/{name}"))
for path in design["files"] + design["bench"]["files"]:
    print(f"{root}/{path}")
print(f"{root}/tests/power/gate_activity.sv")
macros = design["macros"]
for macro in macros:
    print(f"{models}/{macro}.v")
if any(macro.startswith("RM_IHPSG13_2P_") and macro.endswith("_bm_bist") for macro in macros):
    print(f"{models}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
if any(macro.startswith("RM_IHPSG13_1P_") and macro.endswith("_bm_bist") for macro in macros):
    print(f"{models}/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
PY
cat >> "$build/files.f" <<LIST
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_io/verilog/sg13g2_io.v
LIST
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$root/$design")

echo "power: building the bench of $design in Verilator"
# The kit's pad models drive their pad pin, an input of the chip top, so
# ASSIGNIN is waived to build them.
verilator --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -j 8 \
  --timescale 1ns/1ps --top "$bench_top" -f "$build/files.f" --Mdir "$build/obj_dir" -o bench \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

echo "power: running $run"
(cd "$root" && "$build/obj_dir/bench" $run) > "$build/run.log" 2>&1 || { tail -20 "$build/run.log"; exit 1; }
grep -q "BENCH PASS" "$build/run.log" || { tail -20 "$build/run.log"; echo "power: the bench run did not pass"; exit 1; }

# one line a gate: enabled cycles, functional cycles, fraction
grep "^GATE " "$build/run.log" | awk '{printf "%s %d %d %.4f\n", $2, $3, $4, ($4 ? $3 / $4 : 0)}' \
  | sed "s/^$bench_top\.//; s/\.u_activity//" | sort > "$build/gates.txt"
if [ ! -s "$build/gates.txt" ]; then
  echo "power: no gate reported its enable"
  exit 1
fi
echo "power: $(wc -l < "$build/gates.txt") gates, in $build/gates.txt"
