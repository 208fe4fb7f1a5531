#!/bin/bash
# Interleaver and output stage unit test in Verilator
set -euo pipefail

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/back/out}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
SEEDS=${SEEDS:-"1 2 3"}

mkdir -p "$BUILD"

echo "run_out: building in $BUILD"
FILES=("$ROOT/rtl/bpc_pkg.sv" "$ROOT/rtl/bpc_clock_gate.sv" "$ROOT/rtl/bpc_sync.sv"
       "$ROOT/rtl/bpc_interleave.sv" "$ROOT/rtl/bpc_out_if.sv" "$HERE/tb_out.sv"
       "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v")
OPTIONS=(--binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style
         -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --top-module tb_out)

verilator "${OPTIONS[@]}" --assert -Mdir "$BUILD/obj" -o tb_out "${FILES[@]}" \
  > "$BUILD/verilate.log" 2>&1 || { tail -30 "$BUILD/verilate.log"; exit 1; }

status=0
for seed in $SEEDS; do
  echo "run_out: seed $seed, zero start state, assertions on"
  if ! "$BUILD/obj/tb_out" +verilator+seed+"$seed" +verilator+rand+reset+0 | tee "$BUILD/run_$seed.log"; then
    status=1
  fi
  # The RTL assertions look back before time zero through $past, so the
  # random start state runs without them and relies on the testbench checks.
  echo "run_out: seed $seed, random start state, testbench checks only"
  if ! "$BUILD/obj/tb_out" +verilator+seed+"$seed" +verilator+rand+reset+2 +verilator+noassert | tee "$BUILD/run_random_$seed.log"; then
    status=1
  fi
done
exit $status
