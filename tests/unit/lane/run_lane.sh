#!/usr/bin/env bash
# Lane unit test in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LANE_BUILD:-$root/build/lane}
seed=${SEED:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# list the sources once for both simulators
cat > "$build/files.f" <<EOF
$root/rtl/bpc_pkg.sv
$root/rtl/bpc_clock_gate.sv
$root/rtl/bpc_sram_2p512x32.sv
${COEF_MEMORY:-$root/rtl/bpc_coef_memory.sv}
$root/rtl/bpc_sram_1p256x32.sv
$root/rtl/bpc_sram_1p512x64.sv
$root/rtl/bpc_lane_nodes.sv
$root/rtl/bpc_lane_reader.sv
$root/rtl/bpc_lane_reduce.sv
$root/rtl/bpc_lane_packer.sv
$root/rtl/bpc_lane_records.sv
$root/rtl/bpc_lane_coder.sv
$root/rtl/bpc_lane.sv
$root/tests/unit/lane/tb_lane.sv
$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$cells/sg13g2_stdcell.v
$cells/sg13g2_udp.v
EOF

echo "lane: generating vectors (seed $seed)"
python3 "$root/tests/unit/lane/gen_lane.py" --out "$build/vectors" --seed "$seed"

echo "lane: building in Verilator"
verilator --binary --timing --assert --x-initial unique --x-assign unique -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --top tb_lane -f "$build/files.f" --Mdir "$build/obj_dir" -o tb_lane \
  > "$build/verilator_build.log" 2>&1 || { tail -40 "$build/verilator_build.log"; exit 1; }

echo "lane: running"
"$build/obj_dir/tb_lane" +vectors="$build/vectors" +verilator+seed+"$seed" +verilator+rand+reset+2 +verilator+error+limit+50 \
  ${LANE_PLUSARGS:-} | tee "$build/sim.log"

# the testbench prints its own count; fail on any error line as well
if grep -q "%Error\|FAIL\|timeout" "$build/sim.log" || ! grep -q " 0 failed" "$build/sim.log"; then
  echo "lane: FAILED"
  exit 1
fi
echo "lane: passed"
