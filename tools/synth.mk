# Synthesis rules

SYNTH_DIR := $(DIE_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DIE).v
SYNTH_UNITS := $(SYNTH_DIR)/reports/units.txt
# the faster grade's constraints, which the slower grade's contain
SYNTH_SDC := constraints/func_140.sdc

# RTL as the die's design file lists it, the package first
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_UNITS)

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(DESIGN_FILE) $(RTL_FILES)
	@echo "synth: $(words $(RTL_FILES)) RTL files, constraints $(SYNTH_SDC), log $(SYNTH_DIR)/synth.log"
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports $@
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(DIE) SYNTH_MACROS='$(DESIGN_MACROS)' \
	  $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(synth:|Note: \[(FLOW-04[0-9]|PROOF-001)\])' $(SYNTH_DIR)/synth.log || true
	@if grep -E '^Warning: \[SDC-' $(SYNTH_DIR)/synth.log; then \
	  echo "synth: a constraint was not applied"; rm -f $@; exit 1; fi
	@test -s $@

$(SYNTH_UNITS): $(SYNTH_NETLIST) tools/unit_cells.tcl
	SYNTH_TOP=$(DIE) SYNTH_MACROS='$(DESIGN_MACROS)' $(SYNTH) tools/unit_cells.tcl $< $@ > $(SYNTH_DIR)/unit_cells.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/unit_cells.log; exit 1; }
	@cat $@
