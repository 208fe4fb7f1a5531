# Hand-off views of the finished chip

SHELL := bash

ifndef DIE_BUILD
include flow/die.mk
endif
ifndef PNR
include tools/tools.mk
endif

PNR_DIR ?= $(DIE_BUILD)/pnr
PYTHON ?= python3

# Final layout: the ECO's database, the DEF saved with it, and the sealed
# and filled GDS that the finishing stage made from that DEF
HANDOFF_ODB ?= $(PNR_DIR)/$(FINAL_STAGE).odb
HANDOFF_DEF ?= $(basename $(HANDOFF_ODB)).def
FINISH_GDS ?= $(PNR_DIR)/final.gds
FINISH_DIR ?= $(DIE_BUILD)/finish
HANDOFF_GDS ?= $(FINISH_GDS)
HANDOFF_FINISH_INPUTS ?= $(FINISH_DIR)/inputs.sha256

HANDOFF_DIR ?= $(DIE_BUILD)/handoff
HANDOFF_TOP := $(DIE)
HANDOFF_CORNERS := slow typ fast

# Pad list and bus plan of the die, as the layout checks wrote them

# The kit's views of the die's SRAMs, which the netlist instantiates. Their
# digests join the layout's in the snapshot, so the manifest records the
# views that the chip was built and checked with.
HANDOFF_SRAMS := $(DESIGN_MACROS)
handoff_sram_dir := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
handoff_sram_libs := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
HANDOFF_SRAM_VIEWS := $(foreach sram,$(HANDOFF_SRAMS),$(handoff_sram_dir)/lef/$(sram).lef \
  $(handoff_sram_dir)/gds/$(sram).gds $(foreach lib,$(handoff_sram_libs),$(handoff_sram_dir)/lib/$(sram)_$(lib).lib))
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs

# Speed grades, each named by its functional mode. The 117.6 MHz grade's
# views keep the plain names, and the 140 MHz grade's carry _140.
HANDOFF_GRADES := func func_140
HANDOFF_MODES := $(HANDOFF_GRADES) shift capture
handoff_part = $(patsubst func%,%,$(1))

# Sign-off runs of this layout, one for each grade, made with the die's
# configuration of that grade. The IR analysis comes from the 117.6 MHz
# run, and each grade's models are compared with the flat port timing of
# its own run.
SIGNOFF_RUN ?= build/signoff/$(DIE)
SIGNOFF_RUN_140 ?= build/signoff/$(DIE)_140
SIGNOFF_CONFIG ?= signoff/$(DIE).toml
SIGNOFF_CONFIG_140 ?= signoff/$(DIE)_140.toml
handoff_signoff_func = $(SIGNOFF_RUN)
handoff_signoff_func_140 = $(SIGNOFF_RUN_140)
handoff_config_func = $(SIGNOFF_CONFIG)
handoff_config_func_140 = $(SIGNOFF_CONFIG_140)

# The kit's extraction rules are nominal only. Sign-off times the slow
# corner at 1.12 times their capacitance and the fast corner at 0.88, and
# each corner's SPEF and model are built the same way.
handoff_cap_scale_slow := 1.12
handoff_cap_scale_typ := 1.00
handoff_cap_scale_fast := 0.88

# The views are read back by OpenROAD itself, not by the router that wrote
# them. The models are timed on the board in OpenSTA.
HANDOFF_READER ?= openroad -no_splash -exit -threads $(THREADS)
HANDOFF_TIMER ?= sta -no_splash -exit -threads $(THREADS)

# Names of each grade's models, port slacks and comparison
handoff_models = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)$(call handoff_part,$(1))_$(corner).lib)
handoff_model_ports = $(foreach corner,$(HANDOFF_CORNERS),model_ports$(call handoff_part,$(1))_$(corner).csv)
handoff_port_report = port_models$(call handoff_part,$(1)).rpt

# A stem such as _140_slow or func_140_slow ends in its corner. The mode
# or grade part is what stands before the last underscore.
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_head = $(patsubst %_$(call handoff_corner,$(1)),%,$(1))

handoff_timing_reports := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),timing_$(mode)_$(corner).rpt))
handoff_port_reports := $(foreach grade,$(HANDOFF_GRADES),$(call handoff_port_report,$(grade)))
handoff_reports := timing_summary.rpt $(handoff_timing_reports) exceptions.rpt ir_drop.rpt ir_drop.png \
  $(handoff_port_reports)

handoff_views := $(HANDOFF_TOP).gds $(HANDOFF_TOP).lef $(HANDOFF_TOP).v \
  $(foreach grade,$(HANDOFF_GRADES),$(call handoff_models,$(grade))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_$(corner).spef) \
  $(HANDOFF_MODES:=.sdc) $(HANDOFF_GRADES:=_model.sdc) pads.rst bus_plan.rst $(handoff_reports)

handoff_check = HANDOFF_REFERENCE=$(HANDOFF_WORK)/reference.tcl $(HANDOFF_READER) flow/handoff/check.tcl

# Run one session or check: its log goes to work/logs, its progress to the
# terminal.
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	@start=$$SECONDS; \
	if $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
	  grep -E '^(flow|check|spef|model|timing|ir|exceptions|manifest): ' $(HANDOFF_LOGS)/$(1).log | sed 's/^/  /'; \
	  echo "handoff: $(1) done in $$((SECONDS - start)) s"; \
	else \
	  grep -E '^(flow:|FLOW|check:|CHECK|[a-z]+: FAIL|spef:|\[ERROR|Error|Traceback)|^  ' $(HANDOFF_LOGS)/$(1).log | tail -40; \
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
	@for file in $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_FINISH_INPUTS) $(HANDOFF_SRAM_VIEWS); do \
	  test -f $$file || { echo "handoff: $$file not found"; exit 1; }; \
	done
	@sha256sum $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_SRAM_VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the database before any view is written, so that a new ECO run in
# the meantime cannot mix two layouts in one hand-off.
$(HANDOFF_WORK)/chip.odb: $(HANDOFF_WORK)/inputs.sha256
	@echo "handoff: copy $(HANDOFF_ODB)"
	@cp $(HANDOFF_ODB) $@.new
	@$(call handoff_same,$@.new,$(HANDOFF_ODB))
	@mv $@.new $@

# The DEF is copied as well, for the extraction in OpenROAD
$(HANDOFF_WORK)/chip.def: $(HANDOFF_WORK)/inputs.sha256
	@echo "handoff: copy $(HANDOFF_DEF)"
	@cp $(HANDOFF_DEF) $@.new
	@$(call handoff_same,$@.new,$(HANDOFF_DEF))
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

# Functional constraints of each grade for its timing models. The board's
# driving cell is left out, because write_timing_model would count it into
# every arc.
$(HANDOFF_GRADES:%=$(HANDOFF_DIR)/%_model.sdc): $(HANDOFF_DIR)/%_model.sdc: constraints/%.sdc
	@mkdir -p $(@D) && $(handoff_unlist)
	@{ echo "# $< without set_driving_cell, for the timing models"; \
	  awk '/^[ \t]*set_driving_cell/ {skip = 1} !skip {print} skip && !/\\$$/ {skip = 0}' $<; } > $@.new
	@if grep -n '^[[:space:]]*set_driving_cell' $@.new; then \
	  rm $@.new; echo "handoff: set_driving_cell left in $@"; exit 1; \
	fi
	@mv $@.new $@

# Abstract and netlist, each read back before it joins the hand-off
$(HANDOFF_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_DIR)/$(HANDOFF_TOP).v $(HANDOFF_WORK)/reference.tcl &: \
    $(HANDOFF_WORK)/chip.odb flow/handoff/physical.tcl flow/handoff/check.tcl $(LAYOUT_DOC)/pads.rst
	@echo "handoff: abstract and netlist ..."
	@$(handoff_unlist)
	$(call handoff_run,physical,PNR_DIR=$(HANDOFF_WORK) HANDOFF_OUTPUT=$(HANDOFF_WORK) $(PNR) flow/handoff/physical.tcl)
	$(call handoff_run,check_lef,HANDOFF_VIEW=lef HANDOFF_FILE=$(HANDOFF_WORK)/$(HANDOFF_TOP).lef \
	  HANDOFF_PADS=$(LAYOUT_DOC)/pads.rst $(handoff_check))
	$(call handoff_run,check_netlist,HANDOFF_VIEW=netlist HANDOFF_FILE=$(HANDOFF_WORK)/$(HANDOFF_TOP).v $(handoff_check))
	@mv $(HANDOFF_WORK)/$(HANDOFF_TOP).lef $(HANDOFF_WORK)/$(HANDOFF_TOP).v $(HANDOFF_DIR)/

# Parasitics as sign-off extracts them: OpenROAD's extraction of the DEF
# with the kit's rules. The router's own extraction gives about 19% more
# wire capacitance on this layout. The nominal result is scaled for each
# corner.
$(HANDOFF_WORK)/nominal.spef: $(HANDOFF_WORK)/chip.def flow/handoff/extract.tcl
	@echo "handoff: extraction ..."
	$(call handoff_run,extract,HANDOFF_DEF=$< HANDOFF_OUTPUT=$@.new $(HANDOFF_READER) flow/handoff/extract.tcl)
	@mv $@.new $@

$(HANDOFF_WORK)/$(HANDOFF_TOP)_%_extracted.spef: $(HANDOFF_WORK)/nominal.spef flow/handoff/spef_scale.py
	$(call handoff_run,scale_$*,$(PYTHON) flow/handoff/spef_scale.py --spef $< \
	  --scale $(or $(handoff_cap_scale_$*),$(error no capacitance scale for corner $*)) --out $@.new)
	@mv $@.new $@

# Timing model of one grade at one corner, each in a session of its own.
# The stem is _slow for the 117.6 MHz grade and _140_slow for the 140 MHz
# grade.
handoff_work_models := $(foreach grade,$(HANDOFF_GRADES),$(addprefix $(HANDOFF_WORK)/,$(call handoff_models,$(grade))))
handoff_grade_of = func$(call handoff_head,$(1))

$(handoff_work_models): $(HANDOFF_WORK)/$(HANDOFF_TOP)%.lib: $(HANDOFF_WORK)/chip.odb flow/handoff/timing.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(HANDOFF_TOP)_$(corner)_extracted.spef)
	@echo "handoff: $(call handoff_grade_of,$*) model at $(call handoff_corner,$*) ..."
	$(call handoff_run,timing$*,HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_LIBRARY=$(HANDOFF_TOP)$* \
	  HANDOFF_SPEF=$(HANDOFF_WORK)/$(HANDOFF_TOP)_$(call handoff_corner,$*)_extracted.spef \
	  PNR_DIR=$(HANDOFF_WORK) HANDOFF_OUTPUT=$(HANDOFF_WORK) \
	  SDC=$(HANDOFF_DIR)/$(call handoff_grade_of,$*)_model.sdc EXTRA_SDC= $(PNR) flow/handoff/timing.tcl)

# Each grade's models take its own constraints
$(foreach grade,$(HANDOFF_GRADES),$(eval $(addprefix $(HANDOFF_WORK)/,$(call handoff_models,$(grade))): \
  $(HANDOFF_DIR)/$(grade)_model.sdc))

# Keep each session's output for the cases below
.SECONDARY: $(handoff_work_models) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(HANDOFF_TOP)_$(corner)_extracted.spef) \
  $(foreach grade,$(HANDOFF_GRADES),$(addprefix $(HANDOFF_WORK)/,$(call handoff_model_ports,$(grade))))

$(foreach grade,$(HANDOFF_GRADES),$(addprefix $(HANDOFF_DIR)/,$(call handoff_models,$(grade)))): \
    $(HANDOFF_DIR)/$(HANDOFF_TOP)%.lib: $(HANDOFF_WORK)/$(HANDOFF_TOP)%.lib $(HANDOFF_WORK)/reference.tcl \
    flow/handoff/check.tcl
	@$(handoff_unlist)
	$(call handoff_run,check_liberty$*,HANDOFF_VIEW=liberty HANDOFF_FILE=$< HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(call handoff_grade_of,$*)_model.sdc $(handoff_check))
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

# Timing of one mode at one corner with the corner's parasitics, each in
# a session of its own, and the summary over them all. The corner is the
# stem's last word, because a mode may hold an underscore (func_140).
handoff_report_key = $(call handoff_head,$(1)):$(call handoff_corner,$(1))

$(addprefix $(HANDOFF_DIR)/,$(handoff_timing_reports)): $(HANDOFF_DIR)/timing_%.rpt: $(HANDOFF_WORK)/chip.odb \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(HANDOFF_TOP)_$(corner)_extracted.spef) \
    $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) flow/handoff/reports.tcl flow/report_clock.tcl \
    flow/handoff/timing_summary.py
	@mkdir -p $(@D) && $(handoff_unlist)
	@echo "handoff: $(call handoff_head,$*) timing at $(call handoff_corner,$*) ..."
	$(call handoff_run,report_$*,HANDOFF_MODE=$(call handoff_head,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_SPEF=$(HANDOFF_WORK)/$(HANDOFF_TOP)_$(call handoff_corner,$*)_extracted.spef \
	  HANDOFF_REPORT=$(HANDOFF_WORK)/timing_$*.rpt PNR_DIR=$(HANDOFF_WORK) \
	  SDC=constraints/$(call handoff_head,$*).sdc EXTRA_SDC= $(PNR) flow/handoff/reports.tcl)
	$(call handoff_run,check_report_$*,$(PYTHON) flow/handoff/timing_summary.py \
	  --report $(call handoff_report_key,$*)=$(HANDOFF_WORK)/timing_$*.rpt)
	@mv $(HANDOFF_WORK)/timing_$*.rpt $@

$(HANDOFF_DIR)/timing_summary.rpt: $(addprefix $(HANDOFF_DIR)/,$(handoff_timing_reports)) flow/handoff/timing_summary.py
	@$(handoff_unlist)
	$(call handoff_run,timing_summary,$(PYTHON) flow/handoff/timing_summary.py --out $@ \
	  --report $(foreach report,$(handoff_timing_reports),$(call handoff_report_key,$(patsubst timing_%.rpt,%,$(report)))=$(HANDOFF_DIR)/$(report)))

$(HANDOFF_DIR)/exceptions.rpt: $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) flow/handoff/exceptions.py
	@mkdir -p $(@D) && $(handoff_unlist)
	$(call handoff_run,exceptions,$(PYTHON) flow/handoff/exceptions.py --out $@ \
	  --sdc $(foreach mode,$(HANDOFF_MODES),$(mode)=constraints/$(mode).sdc))

# Static IR drop and power of the sign-off run's workload
handoff_ir = $(PYTHON) flow/handoff/ir_report.py \
  --die $$(sed -n 's/^set reference_die {\(.*\)}$$/\1/p' $(HANDOFF_WORK)/reference.tcl)

$(HANDOFF_DIR)/ir_drop.rpt $(HANDOFF_DIR)/ir_drop.png &: $(SIGNOFF_RUN)/report.json $(HANDOFF_WORK)/reference.tcl \
    flow/handoff/ir_report.py
	@$(handoff_unlist)
	$(call handoff_run,ir_report,$(handoff_ir) --run $(SIGNOFF_RUN) \
	  --report $(HANDOFF_DIR)/ir_drop.rpt --picture $(HANDOFF_DIR)/ir_drop.png)

# Each model timed on the board with its grade's functional constraints,
# against the flat port timing of that grade's sign-off run
handoff_board_sdcs := $(HANDOFF_GRADES:%=$(HANDOFF_WORK)/board_%.sdc)

$(HANDOFF_WORK)/board.v $(handoff_board_sdcs) &: $(HANDOFF_DIR)/$(HANDOFF_TOP).v \
    $(HANDOFF_GRADES:%=constraints/%.sdc) flow/handoff/model_board.py
	$(call handoff_run,model_board,$(PYTHON) flow/handoff/model_board.py --netlist $< \
	  --sdc $(foreach grade,$(HANDOFF_GRADES),constraints/$(grade).sdc=$(HANDOFF_WORK)/board_$(grade).sdc) \
	  --top $(HANDOFF_TOP) --board-top $(HANDOFF_TOP)_board --out-netlist $(HANDOFF_WORK)/board.v)

$(HANDOFF_WORK)/model_ports%.csv: $(HANDOFF_DIR)/$(HANDOFF_TOP)%.lib $(HANDOFF_WORK)/board.v $(handoff_board_sdcs) \
    flow/handoff/model_ports.tcl
	$(call handoff_run,model_ports$*,HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_MODEL=$< \
	  HANDOFF_BOARD=$(HANDOFF_WORK)/board.v HANDOFF_BOARD_TOP=$(HANDOFF_TOP)_board \
	  HANDOFF_SDC=$(HANDOFF_WORK)/board_$(call handoff_grade_of,$*).sdc HANDOFF_OUTPUT=$@.new \
	  $(HANDOFF_TIMER) flow/handoff/model_ports.tcl)
	@mv $@.new $@

# The stem is port_models for the 117.6 MHz grade and port_models_140
# for the 140 MHz grade.
handoff_port_grade = func$(patsubst port_models%,%,$(1))

$(addprefix $(HANDOFF_DIR)/,$(handoff_port_reports)): $(HANDOFF_DIR)/%.rpt: flow/handoff/model_compare.py
	@$(handoff_unlist)
	$(call handoff_run,$*,$(PYTHON) flow/handoff/model_compare.py --out $@ \
	  --grade $(call handoff_port_grade,$*) --sdc constraints/$(call handoff_port_grade,$*).sdc \
	  --signoff-run $(handoff_signoff_$(call handoff_port_grade,$*)) \
	  --model $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/model_ports$(patsubst port_models%,%,$*)_$(corner).csv))

# Each grade's comparison takes its own port slacks and sign-off run
$(foreach grade,$(HANDOFF_GRADES),$(eval $(HANDOFF_DIR)/$(call handoff_port_report,$(grade)): \
  $(addprefix $(HANDOFF_WORK)/,$(call handoff_model_ports,$(grade))) $(handoff_signoff_$(grade))/report.json))

# No rule builds a sign-off run. Each must be named and present.
$(sort $(SIGNOFF_RUN)/report.json $(SIGNOFF_RUN_140)/report.json):
	@echo "handoff: $@ not found"
	@echo "handoff: SIGNOFF_RUN must name the 117.6 MHz sign-off run of this layout ($(SIGNOFF_CONFIG)), now '$(SIGNOFF_RUN)'"
	@echo "handoff: SIGNOFF_RUN_140 must name the 140 MHz sign-off run of this layout ($(SIGNOFF_CONFIG_140)), now '$(SIGNOFF_RUN_140)'"
	@exit 1

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D) && $(handoff_unlist)
	cp $< $@

$(HANDOFF_DIR)/%.rst: $(LAYOUT_DOC)/%.rst
	@mkdir -p $(@D) && $(handoff_unlist)
	cp $< $@

# Manifest of every view and report, with the commit and the sign-off runs
# of both grades. It is written afresh on each call, because the commit may
# have moved. Each run must be of this die and of its grade's configuration.
handoff_manifest_of = $(PYTHON) flow/handoff/manifest.py --views $(handoff_views) \
  --sources $(HANDOFF_WORK)/inputs.sha256 --layout $(HANDOFF_ODB) --def $(HANDOFF_DEF) \
  --top $(HANDOFF_TOP) --netlist $(HANDOFF_DIR)/$(HANDOFF_TOP).v --srams $(HANDOFF_SRAMS) \
  --signoff-config $(foreach grade,$(HANDOFF_GRADES),$(grade)=$(handoff_config_$(grade))) \
  --signoff-run $(1)
handoff_manifest = $(call handoff_manifest_of,$(foreach grade,$(HANDOFF_GRADES),$(grade)=$(handoff_signoff_$(grade))))

$(HANDOFF_DIR)/MANIFEST.txt: $(addprefix $(HANDOFF_DIR)/,$(handoff_views)) flow/handoff/manifest.py FORCE
	$(call handoff_run,manifest,$(handoff_manifest) --dir $(HANDOFF_DIR) --out $@)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.txt

# Bad views: each case edits a copy of a view in a folder of its own, and
# its check must fail with the message given.
HANDOFF_CASES := $(HANDOFF_WORK)/cases
comma := ,
open_first_scan_pin := perl -0pi -e 's/\.SCD\([^)]*\)/.SCD()/'
open_scan_out_pad := perl -0pi -e 's/(\\g_scan_out\[3\]\.u_pad\s+\(\.c2p\()[^)]*\)/$$1)/'
add_bond_pad_pin := sed -i '0,/^\*CONN$$/s//*CONN\n*I IO_BOND_u_pad_rst_n:pad I *D bondpad_70x70/'
drop_port_section := sed -i 's/^== ports$$/== port list/'
cover_die := sed -i "s/^  OBS$$/  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 $$(sed -n 's/^set reference_die {\(.*\)}$$/\1/p' \
  $(HANDOFF_WORK)/reference.tcl) ;/"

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

# Bad inputs of a script: the folder of each case is prepared by the
# commands given, and the script must fail with the message given.
define handoff_script_case
	@echo "cases: $(1) ..."
	@rm -rf $(HANDOFF_CASES)/$(2) && mkdir -p $(HANDOFF_CASES)/$(2)
	@$(3)
	@if $(4) > $(HANDOFF_CASES)/$(2)/case.log 2>&1; then \
	  echo "FAIL  $(1): the script passed"; exit 1; \
	elif grep -q -- "$(strip $(5))" $(HANDOFF_CASES)/$(2)/case.log; then \
	  echo "ok    failed as expected ($(strip $(5)))"; echo $(2) >> $(HANDOFF_CASES)/passed; \
	else \
	  echo "FAIL  $(1): failed without \"$(strip $(5))\""; tail -5 $(HANDOFF_CASES)/$(2)/case.log; exit 1; \
	fi
endef

handoff_ir_case := $(HANDOFF_CASES)/ir_empty/run
handoff_view_case := $(HANDOFF_CASES)/manifest_empty
handoff_sdc_case := $(HANDOFF_CASES)/port_models_sdc/run
handoff_die_case := $(HANDOFF_CASES)/manifest_die/run

.PHONY: test-handoff
test-handoff: $(HANDOFF_DIR)/MANIFEST.txt
	@mkdir -p $(HANDOFF_CASES) && rm -f $(HANDOFF_CASES)/passed
	$(call handoff_case,LEF without the pin of in_valid,lef_pin,$(HANDOFF_DIR)/$(HANDOFF_TOP).lef,\
	  sed -i 's/PIN in_valid$$/PIN in_valid_x/; s/END in_valid$$/END in_valid_x/',\
	  HANDOFF_VIEW=lef HANDOFF_PADS=$(LAYOUT_DOC)/pads.rst,no pin in_valid)
	$(call handoff_case,LEF with TopMetal2 blocked over the die,lef_cover,$(HANDOFF_DIR)/$(HANDOFF_TOP).lef,\
	  $(cover_die),HANDOFF_VIEW=lef HANDOFF_PADS=$(LAYOUT_DOC)/pads.rst,an obstruction on TopMetal2 covers pin)
	$(call handoff_case,netlist with one scan data pin open,netlist_chain,$(HANDOFF_DIR)/$(HANDOFF_TOP).v,\
	  $(open_first_scan_pin),HANDOFF_VIEW=netlist,the chain from .* breaks after)
	$(call handoff_case,netlist with the scan_out pad of chain 3 cut from its gate,netlist_scan_out,$(HANDOFF_DIR)/$(HANDOFF_TOP).v,\
	  $(open_scan_out_pad),HANDOFF_VIEW=netlist,does not drive)
	$(call handoff_case,netlist with a fill cell,netlist_fill,$(HANDOFF_DIR)/$(HANDOFF_TOP).v,\
	  sed -i 's/^endmodule/ sg13g2_fill_1 extra_fill ();\nendmodule/',\
	  HANDOFF_VIEW=netlist,the netlist holds sg13g2_fill_1)
	$(call handoff_case,slow model with in_valid renamed,liberty_port,$(HANDOFF_DIR)/$(HANDOFF_TOP)_slow.lib,\
	  sed -i 's/pin("in_valid")/pin("in_valid_x")/',\
	  HANDOFF_VIEW=liberty HANDOFF_CORNER=slow HANDOFF_SDC=$(HANDOFF_DIR)/func_model.sdc,model lacks port in_valid)
	$(call handoff_case,slow model at 25 C,liberty_corner,$(HANDOFF_DIR)/$(HANDOFF_TOP)_slow.lib,\
	  sed -i 's/nom_temperature : 125.0;/nom_temperature : 25.0;/',\
	  HANDOFF_VIEW=liberty HANDOFF_CORNER=slow HANDOFF_SDC=$(HANDOFF_DIR)/func_model.sdc,nom_temperature of the model)
	$(call handoff_case,140 MHz slow model named as the 117.6 MHz one,liberty_grade,\
	  $(HANDOFF_DIR)/$(HANDOFF_TOP)_140_slow.lib,sed -i 's/^library ($(HANDOFF_TOP)_140_slow)/library ($(HANDOFF_TOP)_slow)/',\
	  HANDOFF_VIEW=liberty HANDOFF_CORNER=slow HANDOFF_SDC=$(HANDOFF_DIR)/func_140_model.sdc,no cell $(HANDOFF_TOP) in library $(HANDOFF_TOP)_140_slow)
	$(call handoff_case,140 MHz slow model checked as the fast one,liberty_grade_corner,\
	  $(HANDOFF_DIR)/$(HANDOFF_TOP)_140_slow.lib,true,\
	  HANDOFF_VIEW=liberty HANDOFF_CORNER=fast HANDOFF_SDC=$(HANDOFF_DIR)/func_140_model.sdc,is no fast model of)
	$(call handoff_case,SPEF without its first net,spef_net,$(HANDOFF_DIR)/$(HANDOFF_TOP)_fast.spef,\
	  sed -i '0$(comma)/^\*END/{/^\*D_NET/$(comma)/^\*END/d}',\
	  HANDOFF_VIEW=spef HANDOFF_CORNER=fast HANDOFF_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_TOP).v,loads and no parasitics)
	$(call handoff_case,SPEF with a bond pad's pin,spef_bond_pads,$(HANDOFF_DIR)/$(HANDOFF_TOP)_fast.spef,\
	  $(add_bond_pad_pin),HANDOFF_VIEW=spef HANDOFF_CORNER=fast HANDOFF_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_TOP).v,instance IO_BOND_.* not found)
	$(call handoff_script_case,slow timing report without its port section,timing_ports,\
	  cp $(HANDOFF_DIR)/timing_func_slow.rpt $(HANDOFF_CASES)/timing_ports/ && \
	  $(drop_port_section) $(HANDOFF_CASES)/timing_ports/timing_func_slow.rpt,\
	  $(PYTHON) flow/handoff/timing_summary.py --report func:slow=$(HANDOFF_CASES)/timing_ports/timing_func_slow.rpt,\
	  lacks the section '== ports')
	$(call handoff_script_case,IR report from a run with an empty VSS voltage table,ir_empty,\
	  mkdir -p $(handoff_ir_case)/ir $(handoff_ir_case)/power && \
	  ln -s $(abspath $(SIGNOFF_RUN))/report.json $(handoff_ir_case)/ && \
	  ln -s $(abspath $(SIGNOFF_RUN))/power/instances.tsv $(handoff_ir_case)/power/ && \
	  ln -s $(abspath $(SIGNOFF_RUN))/ir/VDD.log $(abspath $(SIGNOFF_RUN))/ir/VDD.voltage.csv \
	    $(abspath $(SIGNOFF_RUN))/ir/VSS.log $(handoff_ir_case)/ir/ && \
	  touch $(handoff_ir_case)/ir/VSS.voltage.csv,\
	  $(handoff_ir) --run $(handoff_ir_case) --report $(handoff_ir_case)/ir_drop.rpt \
	    --picture $(handoff_ir_case)/ir_drop.png,\
	  VSS.voltage.csv is missing or empty)
	$(call handoff_script_case,140 MHz models against the 117.6 MHz sign-off run,port_models_grade,\
	  true,\
	  $(PYTHON) flow/handoff/model_compare.py --grade func_140 --sdc constraints/func_140.sdc \
	    --signoff-run $(SIGNOFF_RUN) --out $(HANDOFF_CASES)/port_models_grade/port_models_140.rpt \
	    --model $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/model_ports_140_$(corner).csv),\
	  did not read constraints/func_140.sdc)
	$(call handoff_script_case,140 MHz models against a run of other constraints,port_models_sdc,\
	  mkdir -p $(handoff_sdc_case) && ln -s $(abspath $(SIGNOFF_RUN_140))/timing $(handoff_sdc_case)/ && \
	  sed "s/$$(sha256sum < constraints/func_140.sdc | cut -c1-64)/$$(sha256sum < constraints/func.sdc | cut -c1-64)/" \
	    $(SIGNOFF_RUN_140)/report.json > $(handoff_sdc_case)/report.json,\
	  $(PYTHON) flow/handoff/model_compare.py --grade func_140 --sdc constraints/func_140.sdc \
	    --signoff-run $(handoff_sdc_case) --out $(HANDOFF_CASES)/port_models_sdc/port_models_140.rpt \
	    --model $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/model_ports_140_$(corner).csv),\
	  read another version of constraints/func_140.sdc)
	$(call handoff_script_case,140 MHz comparison without its sign-off run,port_models_run,\
	  true,\
	  $(MAKE) --no-print-directory -f flow/handoff.mk SIGNOFF_RUN_140=$(HANDOFF_CASES)/port_models_run/none \
	    $(HANDOFF_DIR)/port_models_140.rpt,\
	  $(HANDOFF_CASES)/port_models_run/none/report.json not found)
	$(call handoff_script_case,hand-off with an empty exceptions report,manifest_empty,\
	  for view in $(handoff_views); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(handoff_view_case)/; done && \
	  rm $(handoff_view_case)/exceptions.rpt && touch $(handoff_view_case)/exceptions.rpt,\
	  $(handoff_manifest) --dir $(handoff_view_case) --out $(handoff_view_case)/MANIFEST.txt,\
	  missing or empty in $(handoff_view_case): exceptions.rpt)
	$(call handoff_script_case,hand-off with a 117.6 MHz sign-off run of another die,manifest_die,\
	  mkdir -p $(handoff_die_case) && \
	  sed 's/"top": "$(HANDOFF_TOP)"/"top": "$(HANDOFF_TOP)_other"/' $(SIGNOFF_RUN)/report.json > $(handoff_die_case)/report.json,\
	  $(call handoff_manifest_of,func=$(handoff_die_case) func_140=$(SIGNOFF_RUN_140)) --dir $(HANDOFF_DIR) \
	    --out $(HANDOFF_CASES)/manifest_die/MANIFEST.txt,\
	  judged $(HANDOFF_TOP)_other$(comma) not $(HANDOFF_TOP))
	@echo "cases: GDS finished from another DEF ..."
	@rm -rf $(HANDOFF_CASES)/gds && mkdir -p $(HANDOFF_CASES)/gds
	@def_digest=$$(awk '$$2 == "$(HANDOFF_DEF)" {print $$1}' $(HANDOFF_WORK)/inputs.sha256); \
	grep -v "^$$def_digest " $(HANDOFF_FINISH_INPUTS) > $(HANDOFF_CASES)/gds/inputs.sha256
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
