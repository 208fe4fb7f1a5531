# Chip finishing and layout checks

SHELL := bash

ifndef DIE_BUILD
include flow/die.mk
endif
ifndef PNR
include tools/tools.mk
endif

PNR_DIR ?= $(DIE_BUILD)/pnr
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT ?= klayout
FINISH_THREADS ?= 8
FINISH_TOP ?= $(DIE)

# Notes written from the layout: the first die's in doc, the compact die's
# in doc/compact

# Layout to finish: the ECO's DEF when there is one, else the routed one.
# Point FINISH_DEF at another DEF (a scratch run, say) together with
# FINISH_GDS and FINISH_DIR.
FINISH_DEF ?= $(PNR_DIR)/$(FINAL_STAGE).def
FINISH_GDS ?= $(PNR_DIR)/final.gds
FINISH_DIR ?= $(DIE_BUILD)/finish
CHECKS_DIR ?= $(DIE_BUILD)/checks

FINISH_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FINISH_KIT := $(PDK_ROOT)/ihp-sg13g2
FINISH_SRAMS := $(DESIGN_MACROS)

# The LEFs that the layout was made with, and the kit's layouts of the cells
FINISH_LEFS := $(FINISH_PLATFORM)/lef/sg13g2_tech.lef $(FINISH_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(FINISH_PLATFORM)/lef/sg13g2_io.lef $(FINISH_PLATFORM)/lef/bondpad_70x70.lef \
  $(foreach sram,$(FINISH_SRAMS),$(FINISH_KIT)/libs.ref/sg13g2_sram/lef/$(sram).lef)
FINISH_LIBRARIES := $(FINISH_KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(FINISH_KIT)/libs.ref/sg13g2_io/gds/sg13g2_io.gds $(FINISH_PLATFORM)/gds/bondpad_70x70.gds \
  $(foreach sram,$(FINISH_SRAMS),$(FINISH_KIT)/libs.ref/sg13g2_sram/gds/$(sram).gds)

FINISH_SEAL_RING := PDK=ihp-sg13g2 KLAYOUT_PATH=$(FINISH_KIT)/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz \
  -r $(FINISH_KIT)/libs.tech/klayout/tech/scripts/sealring.py

# Run one step: its log goes to FINISH_DIR, its progress to the terminal.
define finish_step
	@mkdir -p $(dir $(2))
	@start=$$SECONDS; \
	if $(1) > $(2) 2>&1; then \
	  grep -E '^[a-z0-9]+: ' $(2) | sed 's/^/  /'; \
	  echo "finish: $(notdir $(basename $(2))) done in $$((SECONDS - start)) s"; \
	else \
	  tail -20 $(2); echo "finish: $(notdir $(basename $(2))) failed, see $(2)"; exit 1; \
	fi
endef

.PHONY: FORCE
$(FINISH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@test -f $(FINISH_DEF) || { echo "finish: $(FINISH_DEF) not found"; exit 1; }
	@{ realpath $(FINISH_DEF); sha256sum $(FINISH_DEF) $(FINISH_LIBRARIES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# DEF and LEF to GDS, with the kit's cell layouts in place of the abstracts
$(FINISH_DIR)/merged.gds: $(FINISH_DIR)/inputs.sha256 flow/finish/merge_gds.py
	@echo "finish: merge $(FINISH_DEF) ..."
	$(call finish_step,$(KLAYOUT_PYTHON) flow/finish/merge_gds.py --def $(FINISH_DEF) \
	  $(addprefix --lef ,$(FINISH_LEFS)) $(addprefix --gds ,$(FINISH_LIBRARIES)) \
	  --map $(FINISH_PLATFORM)/sg13g2.map --top $(FINISH_TOP) --out $@,$(FINISH_DIR)/merge.log)

# Seal ring on the die edge. The kit's script takes its width along y and
# its height along x.
$(FINISH_DIR)/sealed.gds: $(FINISH_DIR)/merged.gds
	@echo "finish: seal ring ..."
	@read x0 y0 width height < <(awk '/^UNITS DISTANCE MICRONS/ {units = $$4} \
	  /^DIEAREA/ {print $$3 / units, $$4 / units, ($$7 - $$3) / units, ($$8 - $$4) / units; exit}' $(FINISH_DEF)); \
	test -n "$$height" || { echo "finish: no DIEAREA in $(FINISH_DEF)"; exit 1; }; \
	echo "  die of $$width x $$height um at ($$x0, $$y0)"; \
	rm -f $@; start=$$SECONDS; \
	$(FINISH_SEAL_RING) -rd width=$$height -rd height=$$width -rd offset_x=$$x0 -rd offset_y=$$y0 \
	  -rd input=$(abspath $<) -rd output=$(abspath $@) > $(FINISH_DIR)/seal_ring.log 2>&1 \
	  && test -f $@ || { tail -20 $(FINISH_DIR)/seal_ring.log; echo "finish: seal ring failed"; exit 1; }; \
	echo "finish: seal_ring done in $$((SECONDS - start)) s"

# Fill to the density rules, with the seal ring flattened into the top cell
$(FINISH_GDS): $(FINISH_DIR)/sealed.gds flow/finish/fill.py
	@echo "finish: fill ..."
	$(call finish_step,$(KLAYOUT_PYTHON) flow/finish/fill.py --gds $< --top $(FINISH_TOP) \
	  --out $@ --threads $(FINISH_THREADS),$(FINISH_DIR)/fill.log)

.PHONY: final-gds
final-gds: $(FINISH_GDS)

# TopMetal2 spacing of wide lines, over the ring, the straps and the pads
.PHONY: check-tm2
check-tm2: $(FINISH_GDS)
	$(KLAYOUT_PYTHON) checks/tm2_spacing.py $(FINISH_GDS) --top $(FINISH_TOP)

# Pad list from the placed layout, against the pad order of the die's
# floorplan settings
PAD_DEF ?= $(PNR_DIR)/6_place.def
PAD_LIST ?= $(LAYOUT_DOC)/pads.rst
PAD_PLAN := $(strip flow/settings/floorplan.tcl $(if $(DIE_SETTINGS),$(wildcard $(DIE_SETTINGS)/floorplan.tcl)))

.PHONY: pad-list
pad-list:
	@mkdir -p $(dir $(PAD_LIST))
	$(PYTHON) checks/pad_list.py --def $(PAD_DEF) --lef $(FINISH_PLATFORM)/lef/sg13g2_io.lef \
	  --lef $(FINISH_PLATFORM)/lef/bondpad_70x70.lef $(addprefix --plan ,$(PAD_PLAN)) --out $(PAD_LIST)

# Bus plan: timing of every bus leg, then the plan. BUS_STAGE is placed for
# a placed DEF, whose wires are estimated.
BUS_DEF ?= $(FINISH_DEF)
BUS_STAGE ?= routed
BUS_SDC ?= constraints/func_140.sdc
BUS_EXTRA_SDC ?= $(wildcard $(dir $(BUS_DEF))scan.sdc)
BUS_REPORT := $(CHECKS_DIR)/bus_timing.rpt
BUS_PLAN ?= $(LAYOUT_DOC)/bus_plan.rst

# The routed layout's extraction, at the slow corner's capacitance
BUS_NOMINAL_SPEF ?= $(basename $(BUS_DEF)).spef
BUS_SPEF := $(CHECKS_DIR)/bus_slow.spef
BUS_CAP_SCALE := 1.12

$(BUS_REPORT): FORCE
	@mkdir -p $(@D)
	@rm -f $@ $(BUS_SPEF)
	@if [ "$(BUS_STAGE)" = routed ]; then \
	  $(PYTHON) flow/handoff/spef_scale.py --spef $(BUS_NOMINAL_SPEF) --scale $(BUS_CAP_SCALE) --out $(BUS_SPEF) \
	    | sed 's/^/  /' && test -s $(BUS_SPEF) || { echo "bus: no parasitics from $(BUS_NOMINAL_SPEF)"; exit 1; }; \
	fi
	@echo "bus: timing of $(BUS_DEF) ($(BUS_STAGE)) ..."
	@BUS_DEF=$(BUS_DEF) BUS_STAGE=$(BUS_STAGE) BUS_REPORT=$@ BUS_SPEF=$(BUS_SPEF) SDC=$(BUS_SDC) EXTRA_SDC="$(BUS_EXTRA_SDC)" \
	  $(PNR) checks/bus_timing.tcl > $(CHECKS_DIR)/bus_timing.log 2>&1 \
	  || { grep -E '^(bus:|\[ERROR|Error)' $(CHECKS_DIR)/bus_timing.log | tail -20; \
	       echo "bus: timing failed, see $(CHECKS_DIR)/bus_timing.log"; exit 1; }

.PHONY: bus-plan
bus-plan: $(BUS_REPORT)
	@mkdir -p $(dir $(BUS_PLAN))
	$(PYTHON) checks/bus_plan.py --report $(BUS_REPORT) --def $(BUS_DEF) --out $(BUS_PLAN)

# Spare cells against their plan. An ECO's list of the spares that it
# took exempts them from the tie-off and clock checks. The floorplan's
# figures give the macro halo that the reach routes around. The plan is
# read from the settings that the layout was built with, the die's own
# and an override included.
SPARE_DEF ?= $(FINISH_DEF)
SPARE_TAKEN ?=
SPARE_PLAN ?= $(PNR_DIR)/reports/floorplan_plan.tcl
SPARE_LIBERTY := $(FINISH_KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SPARE_SETTINGS := --settings flow/settings $(if $(DIE_SETTINGS),--die-settings $(DIE_SETTINGS)) \
  $(if $(FLOW_OVERRIDE),--override $(FLOW_OVERRIDE))

.PHONY: check-spares
check-spares:
	$(PYTHON) checks/spare_cells.py --def $(SPARE_DEF) $(strip $(SPARE_SETTINGS)) --plan $(SPARE_PLAN) \
	  --liberty $(SPARE_LIBERTY) $(if $(SPARE_TAKEN),--taken $(SPARE_TAKEN))

.PHONY: layout-checks
layout-checks: check-tm2 pad-list bus-plan check-spares

# Bad inputs: every one must make its check fail.
.PHONY: check-layout-bad
check-layout-bad:
	PAD_DEF=$(PAD_DEF) SPARE_DEF=$(SPARE_DEF) SPARE_TAKEN=$(SPARE_TAKEN) SPARE_PLAN=$(SPARE_PLAN) CASES_DIR=$(CHECKS_DIR)/cases PLATFORM=$(FINISH_PLATFORM) KIT=$(FINISH_KIT) \
	  KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) SEAL_RING="$(FINISH_SEAL_RING)" BUS_TIMING="$(PNR) checks/bus_timing.tcl" \
	  FINISH_TOP=$(FINISH_TOP) PAD_PLAN="$(PAD_PLAN)" SPARE_SETTINGS="$(strip $(SPARE_SETTINGS))" \
	  $(KLAYOUT_PYTHON) tests/layout/run_cases.py
