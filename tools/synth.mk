# Synthesis rules

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/ammanford_bpc.v
SYNTH_UNITS := $(SYNTH_DIR)/reports/units.txt
# the faster grade's constraints, which the slower grade's contain
SYNTH_SDC := constraints/func_140.sdc

# RTL as design.json lists it, the package first
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_UNITS)

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) design.json $(RTL_FILES)
	@echo "synth: $(words $(RTL_FILES)) RTL files, constraints $(SYNTH_SDC), log $(SYNTH_DIR)/synth.log"
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports $@
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(synth:|Note: \[(FLOW-04[0-9]|PROOF-001)\])' $(SYNTH_DIR)/synth.log || true
	@if grep -E '^Warning: \[SDC-' $(SYNTH_DIR)/synth.log; then \
	  echo "synth: a constraint was not applied"; rm -f $@; exit 1; fi
	@test -s $@

$(SYNTH_UNITS): $(SYNTH_NETLIST) tools/unit_cells.tcl
	$(SYNTH) tools/unit_cells.tcl $< $@ > $(SYNTH_DIR)/unit_cells.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/unit_cells.log; exit 1; }
	@cat $@
