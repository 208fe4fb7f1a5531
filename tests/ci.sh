#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
log_dir=build/ci
mkdir -p "$log_dir"

# run one step, keep its log, count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name ..."
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 30 "$log_dir/$name.log" | sed 's/^/  | /'
    echo "ci: $name FAILED after $((SECONDS - start)) s, log in $log_dir/$name.log"
  fi
}

# reference model
step model python3 model/test_model.py

# locked limits, design description and testbench (and mutants)
step signoff_function signoff run signoff/ammanford_bpc.toml --only "${CI_SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}" --out build/ci/signoff_function

# the bench again at the 140 MHz grade's period
step signoff_function_140 signoff run signoff/ammanford_bpc_140.toml --only "${CI_SIGNOFF_ONLY_140:-lock,design,bench}" --out build/ci/signoff_function_140

# the compact die's design description and bench at both grades, and its
# chip bench against the chip testbench
step compact_bench_copy python3 tb/compact/make_bench.py --check
step signoff_function_compact signoff run signoff/ammanford_bpc_compact.toml --only "${CI_SIGNOFF_ONLY_COMPACT:-lock,design,bench}" --out build/ci/signoff_function_compact
step signoff_function_compact_140 signoff run signoff/ammanford_bpc_compact_140.toml --only "${CI_SIGNOFF_ONLY_COMPACT_140:-lock,design,bench}" --out build/ci/signoff_function_compact_140

# unit testbenches
step unit_lane bash tests/unit/lane/run_lane.sh
step unit_lane_compact env COEF_MEMORY="$PWD/rtl/compact/bpc_coef_memory.sv" LANE_BUILD="$PWD/build/lane_compact" bash tests/unit/lane/run_lane.sh
step unit_lane_lockstep bash tests/unit/lane/run_lockstep.sh unit
step unit_lane_lockstep_compact env COEF_MEMORY="$PWD/rtl/compact/bpc_coef_memory.sv" LOCKSTEP_BUILD="$PWD/build/lockstep_compact" bash tests/unit/lane/run_lockstep.sh unit
step unit_lane_lockstep_bad bash tests/unit/lane/run_lockstep.sh bad
step unit_coef bash tests/unit/coef/run.sh unit
step unit_coef_collision bash tests/unit/coef/run.sh collision
step unit_coef_bad bash tests/unit/coef/run.sh bad
step unit_back_alloc bash tests/unit/back/run_alloc.sh
step unit_back_out bash tests/unit/back/run_out.sh
step unit_front bash tests/unit/front/run_front.sh
step unit_front_bad bash tests/unit/front/run_front.sh bad

# own simulation checks and their bad inputs
step latency make latency
step latency_bad make latency-bad
step xprop make xprop
step xprop_bad make xprop-bad
step compare make compare
step compare_bad make compare-bad

# The compact die's synthesis, layout through placement, floorplan check
# and its bad inputs; the spare cells are checked after global routing,
# with the clock tree that clocks their gates. The first die's layout is
# checked by make signoff.
compact="DIE=ammanford_bpc_compact"
step layout make pnr-ci $compact
step layout_grt make grt $compact
step layout_checks_bad make check-layout-bad $compact SPARE_DEF=build/compact/pnr/7_grt.def

# equivalence of the compact die's synthesized netlist with its RTL
step equivalence make equiv $compact

# constraints and taps on the compact die's placed layout, at both grades
step signoff_early make signoff-early $compact
step signoff_early_140 make signoff-early $compact SIGNOFF_CONFIG=signoff/ammanford_bpc_compact_140.toml

echo "ci: failed:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
