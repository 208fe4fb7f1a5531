# Hand-off views of the finished chip

SHELL := bash

ifndef PNR
include tools/tools.mk
endif

PNR_DIR ?= build/pnr
PYTHON ?= python3

# Final layout: the ECO's database, the DEF saved with it, and the sealed
# and filled GDS that the finishing stage made from that DEF
HANDOFF_ODB ?= $(PNR_DIR)/$(FINAL_STAGE).odb
HANDOFF_DEF ?= $(basename $(HANDOFF_ODB)).def
FINISH_GDS ?= $(PNR_DIR)/final.gds
FINISH_DIR ?= build/finish
HANDOFF_GDS ?= $(FINISH_GDS)
HANDOFF_FINISH_INPUTS ?= $(FINISH_DIR)/inputs.sha256

HANDOFF_DIR ?= build/handoff
HANDOFF_TOP := ammanford_bpc
HANDOFF_CORNERS := slow typ fast
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs

# The views are read back by OpenROAD itself, not by the router that wrote
# them.
HANDOFF_READER ?= openroad -no_splash -exit -threads $(THREADS)

handoff_views := $(HANDOFF_TOP).gds $(HANDOFF_TOP).lef $(HANDOFF_TOP).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_$(corner).spef) \
  func.sdc shift.sdc func_model.sdc pads.rst bus_plan.rst

handoff_check = HANDOFF_REFERENCE=$(HANDOFF_WORK)/reference.tcl $(HANDOFF_READER) flow/handoff/check.tcl

# Run one session or check: its log goes to work/logs, its progress to the
# terminal.
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	@start=$$SECONDS; \
	if $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
	  grep -E '^(flow|check|spef): ' $(HANDOFF_LOGS)/$(1).log | sed 's/^/  /'; \
	  echo "handoff: $(1) done in $$((SECONDS - start)) s"; \
	else \
	  grep -E '^(flow:|FLOW|check:|CHECK|spef:|\[ERROR|Error)|^  ' $(HANDOFF_LOGS)/$(1).log | tail -40; \
	  echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; \
	fi
endef

# The manifest is written last, once every view has passed its check, and
# any rule that replaces a view removes it first.
handoff_unlist = rm -f $(HANDOFF_DIR)/MANIFEST.txt

# Fail when a copy differs from the digest that the snapshot noted
handoff_same = test "$$(sha256sum < $(1) | cut -c1-64)" = "$$(awk '$$2 == "$(2)" {print $$1}' $(HANDOFF_WORK)/inputs.sha256)" \
  || { rm -f $(1); echo "handoff: $(2) changed while it was copied"; exit 1; }

.PHONY: FORCE
$(HANDOFF_WORK)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_FINISH_INPUTS); do \
	  test -f $$file || { echo "handoff: $$file not found"; exit 1; }; \
	done
	@sha256sum $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the database before any view is written, so that a new ECO run in
# the meantime cannot mix two layouts in one hand-off.
$(HANDOFF_WORK)/chip.odb: $(HANDOFF_WORK)/inputs.sha256
	@echo "handoff: copy $(HANDOFF_ODB)"
	@cp $(HANDOFF_ODB) $@.new
	@$(call handoff_same,$@.new,$(HANDOFF_ODB))
	@mv $@.new $@

# The finishing stage notes the digest of the DEF that it merged, which
# must be the DEF saved with the database.
$(HANDOFF_DIR)/$(HANDOFF_TOP).gds: $(HANDOFF_WORK)/inputs.sha256
	@echo "handoff: copy $(HANDOFF_GDS)"
	@$(handoff_unlist)
	@def_digest=$$(awk '$$2 == "$(HANDOFF_DEF)" {print $$1}' $<); \
	grep -q "^$$def_digest " $(HANDOFF_FINISH_INPUTS) \
	  || { echo "handoff: $(HANDOFF_GDS) was not finished from $(HANDOFF_DEF)"; exit 1; }
	@test $(HANDOFF_GDS) -nt $(HANDOFF_FINISH_INPUTS) \
	  || { echo "handoff: $(HANDOFF_GDS) is older than the inputs in $(HANDOFF_FINISH_INPUTS)"; exit 1; }
	@cp $(HANDOFF_GDS) $@.new
	@$(call handoff_same,$@.new,$(HANDOFF_GDS))
	@mv $@.new $@

# Functional constraints for the timing models. The board's driving cell
# is left out, because write_timing_model would count it into every arc.
$(HANDOFF_DIR)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D) && $(handoff_unlist)
	@{ echo "# $< without set_driving_cell, for the timing models"; \
	  awk '/^[ \t]*set_driving_cell/ {skip = 1} !skip {print} skip && !/\\$$/ {skip = 0}' $<; } > $@.new
	@if grep -n '^[[:space:]]*set_driving_cell' $@.new; then \
	  rm $@.new; echo "handoff: set_driving_cell left in $@"; exit 1; \
	fi
	@mv $@.new $@

# Abstract and netlist, each read back before it joins the hand-off
$(HANDOFF_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_DIR)/$(HANDOFF_TOP).v $(HANDOFF_WORK)/reference.tcl &: \
    $(HANDOFF_WORK)/chip.odb flow/handoff/physical.tcl flow/handoff/check.tcl doc/pads.rst
	@echo "handoff: abstract and netlist ..."
	@$(handoff_unlist)
	$(call handoff_run,physical,PNR_DIR=$(HANDOFF_WORK) HANDOFF_OUTPUT=$(HANDOFF_WORK) $(PNR) flow/handoff/physical.tcl)
	$(call handoff_run,check_lef,HANDOFF_VIEW=lef HANDOFF_FILE=$(HANDOFF_WORK)/$(HANDOFF_TOP).lef \
	  HANDOFF_PADS=doc/pads.rst $(handoff_check))
	$(call handoff_run,check_netlist,HANDOFF_VIEW=netlist HANDOFF_FILE=$(HANDOFF_WORK)/$(HANDOFF_TOP).v $(handoff_check))
	@mv $(HANDOFF_WORK)/$(HANDOFF_TOP).lef $(HANDOFF_WORK)/$(HANDOFF_TOP).v $(HANDOFF_DIR)/

# Timing model and parasitics of one corner, each corner in a session of
# its own
$(HANDOFF_WORK)/$(HANDOFF_TOP)_%.lib $(HANDOFF_WORK)/$(HANDOFF_TOP)_%_extracted.spef: \
    $(HANDOFF_WORK)/chip.odb $(HANDOFF_DIR)/func_model.sdc flow/handoff/timing.tcl
	@echo "handoff: $* corner ..."
	$(call handoff_run,timing_$*,HANDOFF_CORNER=$* PNR_DIR=$(HANDOFF_WORK) HANDOFF_OUTPUT=$(HANDOFF_WORK) \
	  SDC=$(HANDOFF_DIR)/func_model.sdc EXTRA_SDC= $(PNR) flow/handoff/timing.tcl)

# Keep each corner's session output for the cases below
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(HANDOFF_TOP)_$(corner).lib \
  $(HANDOFF_WORK)/$(HANDOFF_TOP)_$(corner)_extracted.spef)

$(HANDOFF_DIR)/$(HANDOFF_TOP)_%.lib: $(HANDOFF_WORK)/$(HANDOFF_TOP)_%.lib $(HANDOFF_WORK)/reference.tcl \
    flow/handoff/check.tcl
	@$(handoff_unlist)
	$(call handoff_run,check_liberty_$*,HANDOFF_VIEW=liberty HANDOFF_FILE=$< HANDOFF_CORNER=$* \
	  HANDOFF_SDC=$(HANDOFF_DIR)/func_model.sdc $(handoff_check))
	@cp $< $@

# The bond pads' pins in the extracted SPEF become internal nodes of their
# nets, because the netlist leaves the bond pads out.
$(HANDOFF_DIR)/$(HANDOFF_TOP)_%.spef: $(HANDOFF_WORK)/$(HANDOFF_TOP)_%_extracted.spef $(HANDOFF_DIR)/$(HANDOFF_TOP).v \
    $(HANDOFF_WORK)/reference.tcl flow/handoff/spef_nodes.py flow/handoff/check.tcl
	@$(handoff_unlist)
	$(call handoff_run,spef_nodes_$*,$(PYTHON) flow/handoff/spef_nodes.py --spef $< \
	  --masters $(HANDOFF_WORK)/physical_masters.txt --out $(HANDOFF_WORK)/$(HANDOFF_TOP)_$*.spef)
	$(call handoff_run,check_spef_$*,HANDOFF_VIEW=spef HANDOFF_FILE=$(HANDOFF_WORK)/$(HANDOFF_TOP)_$*.spef \
	  HANDOFF_CORNER=$* HANDOFF_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_TOP).v $(handoff_check))
	@mv $(HANDOFF_WORK)/$(HANDOFF_TOP)_$*.spef $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D) && $(handoff_unlist)
	cp $< $@

$(HANDOFF_DIR)/%.rst: doc/%.rst
	@mkdir -p $(@D) && $(handoff_unlist)
	cp $< $@

# Manifest of every view. A file in the folder that is no view fails it,
# so that the folder and the manifest always agree.
$(HANDOFF_DIR)/MANIFEST.txt: $(addprefix $(HANDOFF_DIR)/,$(handoff_views))
	@stray=$$(find $(HANDOFF_DIR) -maxdepth 1 -type f ! -name MANIFEST.txt -printf '%f\n' \
	  | grep -vxF -f <(printf '%s\n' $(handoff_views))); \
	if [ -n "$$stray" ]; then echo "handoff: files in $(HANDOFF_DIR) that are no view:" $$stray; exit 1; fi
	@{ echo "# $(HANDOFF_TOP) hand-off from $(HANDOFF_ODB) and $(HANDOFF_GDS)"; \
	  awk '{print "# source " $$2 " sha256 " $$1}' $(HANDOFF_WORK)/inputs.sha256; \
	  printf '%-28s %12s  %s\n' file bytes sha256; \
	  for view in $(handoff_views); do \
	    printf '%-28s %12d  %s\n' $$view $$(stat -c %s $(HANDOFF_DIR)/$$view) \
	      $$(sha256sum < $(HANDOFF_DIR)/$$view | cut -c1-64); \
	  done; } > $@.new
	@mv $@.new $@
	@echo "handoff: $(words $(handoff_views)) views in $(HANDOFF_DIR), listed in $@"

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.txt

# Bad views: each case edits a copy of a view in a folder of its own, and
# its check must fail with the message given.
HANDOFF_CASES := $(HANDOFF_WORK)/cases
comma := ,
open_first_scan_pin := perl -0pi -e 's/\.SCD\([^)]*\)/.SCD()/'

define handoff_case
	@echo "cases: $(1) ..."
	@rm -rf $(HANDOFF_CASES)/$(2) && mkdir -p $(HANDOFF_CASES)/$(2)
	@cp $(3) $(HANDOFF_CASES)/$(2)/
	@$(4) $(HANDOFF_CASES)/$(2)/$(notdir $(3))
	@if HANDOFF_FILE=$(HANDOFF_CASES)/$(2)/$(notdir $(3)) $(5) $(handoff_check) > $(HANDOFF_CASES)/$(2)/case.log 2>&1; then \
	  echo "FAIL  $(1): the check passed"; exit 1; \
	elif grep -q -- "$(6)" $(HANDOFF_CASES)/$(2)/case.log; then \
	  echo "ok    failed as expected ($(6))"; echo $(2) >> $(HANDOFF_CASES)/passed; \
	else \
	  echo "FAIL  $(1): failed without \"$(6)\""; grep -E '^(CHECK|  )' $(HANDOFF_CASES)/$(2)/case.log | tail -5; exit 1; \
	fi
endef

.PHONY: test-handoff
test-handoff: $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_WORK)/$(HANDOFF_TOP)_fast_extracted.spef
	@mkdir -p $(HANDOFF_CASES) && rm -f $(HANDOFF_CASES)/passed
	$(call handoff_case,LEF without the pin of in_valid,lef_pin,$(HANDOFF_DIR)/$(HANDOFF_TOP).lef,\
	  sed -i 's/PIN in_valid$$/PIN in_valid_x/; s/END in_valid$$/END in_valid_x/',\
	  HANDOFF_VIEW=lef HANDOFF_PADS=doc/pads.rst,no pin in_valid)
	$(call handoff_case,LEF with TopMetal2 blocked over the die,lef_cover,$(HANDOFF_DIR)/$(HANDOFF_TOP).lef,\
	  sed -i 's/^  OBS$$/  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 3020 2510 ;/',\
	  HANDOFF_VIEW=lef HANDOFF_PADS=doc/pads.rst,an obstruction on TopMetal2 covers pin)
	$(call handoff_case,netlist with one scan data pin open,netlist_chain,$(HANDOFF_DIR)/$(HANDOFF_TOP).v,\
	  $(open_first_scan_pin),HANDOFF_VIEW=netlist,the chain from .* breaks after)
	$(call handoff_case,netlist with a fill cell,netlist_fill,$(HANDOFF_DIR)/$(HANDOFF_TOP).v,\
	  sed -i 's/^endmodule/ sg13g2_fill_1 extra_fill ();\nendmodule/',\
	  HANDOFF_VIEW=netlist,the netlist holds sg13g2_fill_1)
	$(call handoff_case,slow model with in_valid renamed,liberty_port,$(HANDOFF_DIR)/$(HANDOFF_TOP)_slow.lib,\
	  sed -i 's/pin("in_valid")/pin("in_valid_x")/',\
	  HANDOFF_VIEW=liberty HANDOFF_CORNER=slow HANDOFF_SDC=$(HANDOFF_DIR)/func_model.sdc,model lacks port in_valid)
	$(call handoff_case,slow model at 25 C,liberty_corner,$(HANDOFF_DIR)/$(HANDOFF_TOP)_slow.lib,\
	  sed -i 's/nom_temperature : 125.0;/nom_temperature : 25.0;/',\
	  HANDOFF_VIEW=liberty HANDOFF_CORNER=slow HANDOFF_SDC=$(HANDOFF_DIR)/func_model.sdc,nom_temperature of the model)
	$(call handoff_case,SPEF without its first net,spef_net,$(HANDOFF_DIR)/$(HANDOFF_TOP)_fast.spef,\
	  sed -i '0$(comma)/^\*END/{/^\*D_NET/$(comma)/^\*END/d}',\
	  HANDOFF_VIEW=spef HANDOFF_CORNER=fast HANDOFF_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_TOP).v,loads and no parasitics)
	$(call handoff_case,SPEF with the bond pads' pins,spef_bond_pads,$(HANDOFF_WORK)/$(HANDOFF_TOP)_fast_extracted.spef,\
	  true,HANDOFF_VIEW=spef HANDOFF_CORNER=fast HANDOFF_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_TOP).v,instance IO_BOND_.* not found)
	@echo "cases: GDS finished from another DEF ..."
	@rm -rf $(HANDOFF_CASES)/gds && mkdir -p $(HANDOFF_CASES)/gds
	@grep -v '$(HANDOFF_DEF)' $(HANDOFF_FINISH_INPUTS) > $(HANDOFF_CASES)/gds/inputs.sha256
	@if $(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_DIR=$(HANDOFF_CASES)/gds \
	    HANDOFF_FINISH_INPUTS=$(HANDOFF_CASES)/gds/inputs.sha256 $(HANDOFF_CASES)/gds/$(HANDOFF_TOP).gds \
	    > $(HANDOFF_CASES)/gds/case.log 2>&1; then \
	  echo "FAIL  GDS finished from another DEF: the copy passed"; exit 1; \
	elif grep -q "was not finished from" $(HANDOFF_CASES)/gds/case.log; then \
	  echo "ok    failed as expected (was not finished from)"; echo gds >> $(HANDOFF_CASES)/passed; \
	else \
	  echo "FAIL  GDS finished from another DEF: failed for another reason"; tail -5 $(HANDOFF_CASES)/gds/case.log; exit 1; \
	fi
	@echo "$$(wc -l < $(HANDOFF_CASES)/passed) passed, 0 failed"
