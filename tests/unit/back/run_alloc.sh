#!/bin/bash
# Allocator unit test in Verilator
set -euo pipefail

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/back/alloc}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
SEEDS=${SEEDS:-"1 2 3"}

mkdir -p "$BUILD"

echo "run_alloc: building in $BUILD"
verilator --binary --timing --x-initial unique --x-assign unique -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --assert \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  --top-module tb_alloc -Mdir "$BUILD/obj" -o tb_alloc \
  "$ROOT/rtl/bpc_pkg.sv" "$ROOT/rtl/bpc_clock_gate.sv" "$ROOT/rtl/bpc_sram_1p256x48.sv" \
  "$ROOT/rtl/bpc_alloc_compare.sv" "$ROOT/rtl/bpc_alloc.sv" "$HERE/tb_alloc.sv" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  > "$BUILD/verilate.log" 2>&1 || { tail -30 "$BUILD/verilate.log"; exit 1; }

status=0
for seed in $SEEDS; do
  stim="$BUILD/segments_$seed.hex"
  python3 "$HERE/gen_alloc.py" "$stim" --seed "$seed"
  count=$(wc -l < "$stim.names")
  for gap in 0 4; do
    echo "run_alloc: seed $seed, gap $gap"
    if ! "$BUILD/obj/tb_alloc" +stimulus="$stim" +segments="$count" +gap="$gap" \
         +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$BUILD/run_${seed}_${gap}.log"; then
      status=1
    fi
  done
done
exit $status
