# Scan shift on the routed netlist

SCAN_DIR := $(DIE_BUILD)/scan
SCAN_SEED ?= 1

# Four-state simulation without the cells' timing. The command ends in -f,
# and the script adds the file list of each netlist.
SCAN_SIM = $(SIM) --top scan_tb --seed $(SCAN_SEED) -nospecify -DFUNCTIONAL --timescale 1ns/1ps -f

# The die's kit models are listed in sim.mk, which the makefile includes
# after this file, so the rules read them only when they run.
.PHONY: scan-shift scan-shift-bad
scan-shift:
	@test -n "$(SIM)" && test -n "$(PNR)" || { echo "scan: SIM or PNR is not set, include tools/tools.mk first"; exit 2; }
	SCAN_SIM='$(SCAN_SIM)' SCAN_PNR='$(PNR)' SCAN_BUILD=$(abspath $(SCAN_DIR)) PNR_DIR=$(PNR_DIR) \
	  SIM_TOP=$(DIE) SIM_MODELS='$(strip $(SIM_MODELS))' \
	  bash tests/scan/run.sh good

scan-shift-bad:
	@test -n "$(SIM)" && test -n "$(PNR)" || { echo "scan: SIM or PNR is not set, include tools/tools.mk first"; exit 2; }
	SCAN_SIM='$(SCAN_SIM)' SCAN_PNR='$(PNR)' SCAN_BUILD=$(abspath $(SCAN_DIR)) PNR_DIR=$(PNR_DIR) \
	  SIM_TOP=$(DIE) SIM_MODELS='$(strip $(SIM_MODELS))' \
	  bash tests/scan/run.sh bad
