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
