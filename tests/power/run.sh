#!/usr/bin/env bash
# Clock gate enable fractions in one bench run of the RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${POWER_BUILD:-$root/build/power}
run=${POWER_RUN:-+test=workload}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
mkdir -p "$build"

# list the design's sources from its description
python3 - "$root" > "$build/files.f" <<'PY'
import json, sys
root = sys.argv[1]
design = json.load(open(f"{root}/design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(f"{root}/{name}")
PY
cat >> "$build/files.f" <<LIST
$root/tests/power/gate_activity.sv
$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$cells/sg13g2_stdcell.v
$cells/sg13g2_udp.v
$pads/sg13g2_io.v
LIST

echo "power: building the bench in Verilator"
# The kit's pad models drive their pad pin, an input of the chip top, so
# ASSIGNIN is waived to build them.
verilator --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -j 8 \
  --timescale 1ns/1ps --top ammanford_bpc_tb -f "$build/files.f" --Mdir "$build/obj_dir" -o bench \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

echo "power: running $run"
(cd "$root" && "$build/obj_dir/bench" $run) > "$build/run.log" 2>&1 || { tail -20 "$build/run.log"; exit 1; }
grep -q "BENCH PASS" "$build/run.log" || { tail -20 "$build/run.log"; echo "power: the bench run did not pass"; exit 1; }

# one line a gate: enabled cycles, functional cycles, fraction
grep "^GATE " "$build/run.log" | awk '{printf "%s %d %d %.4f\n", $2, $3, $4, ($4 ? $3 / $4 : 0)}' \
  | sed 's/ammanford_bpc_tb\.//; s/\.u_activity//' | sort > "$build/gates.txt"
if [ ! -s "$build/gates.txt" ]; then
  echo "power: no gate reported its enable"
  exit 1
fi
echo "power: $(wc -l < "$build/gates.txt") gates, in $build/gates.txt"
