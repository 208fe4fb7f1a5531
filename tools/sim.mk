# Simulation checks

LATENCY_DIR := build/latency
XPROP_DIR := build/xprop
XPROP_SEED ?= 1

# Latency measurement, built and run in Verilator by its own script
.PHONY: latency latency-bad
latency:
	LATENCY_BUILD=$(abspath $(LATENCY_DIR)) bash tests/latency/run.sh good

latency-bad:
	LATENCY_BUILD=$(abspath $(LATENCY_DIR)) bash tests/latency/run.sh bad

# Four-state reset check. Every register starts at X in this simulator. The
# command ends in -f, and the script adds the file list of each variant.
XPROP_SIM = $(SIM) --top xprop_tb --seed $(XPROP_SEED) -DFUNCTIONAL -f

.PHONY: xprop xprop-bad
xprop:
	@test -n "$(SIM)" || { echo "xprop: SIM is not set, include tools/tools.mk first"; exit 2; }
	XPROP_SIM='$(XPROP_SIM)' XPROP_BUILD=$(abspath $(XPROP_DIR)) bash tests/xprop/run.sh good

xprop-bad:
	@test -n "$(SIM)" || { echo "xprop: SIM is not set, include tools/tools.mk first"; exit 2; }
	XPROP_SIM='$(XPROP_SIM)' XPROP_BUILD=$(abspath $(XPROP_DIR)) bash tests/xprop/run.sh bad

# Lockstep comparison of the current RTL with release 2.2, on every bench
# run and every extra run of the sign-off configuration, in Verilator and in
# four states. The four-state command ends in -f, and the script adds the
# file list and each run's plusargs.
COMPARE_DIR := build/compare
COMPARE_GATE ?= u_core.u_framer.u_accumulate_gate
COMPARE_SIM = $(SIM) --top ammanford_bpc_tb --seed 1 --threads 1 --build-threads 2 -DFUNCTIONAL --timescale 1ns/1ps -f

.PHONY: compare compare-bad
compare:
	@test -n "$(SIM)" || { echo "compare: SIM is not set, include tools/tools.mk first"; exit 2; }
	COMPARE_SIM='$(COMPARE_SIM)' COMPARE_BUILD=$(abspath $(COMPARE_DIR)) bash tests/compare/run.sh good

# The enable of one clock gate, COMPARE_GATE below the chip top, arrives a
# cycle late in the current design, which the comparison must catch.
compare-bad:
	@test -n "$(SIM)" || { echo "compare: SIM is not set, include tools/tools.mk first"; exit 2; }
	COMPARE_SIM='$(COMPARE_SIM)' COMPARE_BUILD=$(abspath $(COMPARE_DIR)) COMPARE_LATE_GATE='$(COMPARE_GATE)' \
	  bash tests/compare/run.sh bad

# Extra bench runs of the sign-off configurations on a gate-level netlist,
# in four states without the cells' timing. The command ends in -f, and the
# script adds the file list and each run's plusargs. Each run keeps about
# one and a half cores busy, so two go side by side by default.
GATESIM_DIR := build/gatesim
GATESIM_TOP := ammanford_bpc_tb
GATESIM_JOBS ?= 2
GATESIM_CONFIG ?= signoff/ammanford_bpc.toml signoff/ammanford_bpc_140.toml
GATESIM_SIM = $(SIM) --top $(GATESIM_TOP) --seed 1 --threads 1 --build-threads 1 -nospecify -DFUNCTIONAL --timescale 1ns/1ps -f
GATESIM_ENV = GATESIM_SIM='$(GATESIM_SIM)' GATESIM_PNR='$(PNR)' GATESIM_TOP=$(GATESIM_TOP) \
  GATESIM_JOBS=$(GATESIM_JOBS) GATESIM_CONFIG='$(GATESIM_CONFIG)' GATESIM_BUILD=$(abspath $(GATESIM_DIR)) \
  PNR_DIR=$(PNR_DIR)

.PHONY: gatesim-extra gatesim-extra-bad
gatesim-extra:
	@test -n "$(SIM)" && test -n "$(PNR)" || { echo "gatesim: SIM or PNR is not set, include tools/tools.mk first"; exit 2; }
	$(GATESIM_ENV) GATESIM_LAYOUT=$(if $(GATESIM_LAYOUT),$(abspath $(GATESIM_LAYOUT))) \
	  GATESIM_NETLIST=$(if $(GATESIM_NETLIST),$(abspath $(GATESIM_NETLIST))) bash tests/gatesim/run.sh good

# GATESIM_BAD_NETLIST lacks the error clear, and every run that uses the
# clear must fail on it. The default is release 2.1's RTL, synthesized alone.
GATESIM_BAD_NETLIST ?= $(NO_CLEAR_NETLIST)

gatesim-extra-bad: $(GATESIM_BAD_NETLIST)
	@test -n "$(SIM)" || { echo "gatesim: SIM is not set, include tools/tools.mk first"; exit 2; }
	@test -n "$(GATESIM_BAD_NETLIST)" || { echo "gatesim: GATESIM_BAD_NETLIST is not set, give a netlist without the error clear"; exit 2; }
	$(GATESIM_ENV) GATESIM_NETLIST=$(abspath $(GATESIM_BAD_NETLIST)) bash tests/gatesim/run.sh bad
