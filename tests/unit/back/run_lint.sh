#!/bin/bash
# Lint of the allocator, interleaver and output stage
set -euo pipefail

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)

# kit cells are replaced by port views, whose models do not lint
COMMON=("$HERE/lint.vlt" "$ROOT/rtl/bpc_pkg.sv" "$ROOT/rtl/bpc_sync.sv" "$ROOT/rtl/bpc_clock_gate.sv"
        "$ROOT/rtl/bpc_sram_1p256x48.sv" "$ROOT/rtl/bpc_alloc_compare.sv" "$HERE/lint_stubs.sv")

status=0
for top in bpc_alloc bpc_interleave bpc_out_if; do
  echo "run_lint: $top"
  if ! verilator --lint-only -Wall "${COMMON[@]}" "$ROOT/rtl/$top.sv" --top-module "$top"; then
    status=1
  fi
done
exit $status
