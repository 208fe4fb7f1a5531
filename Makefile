# ammanford-bpc

include flow/die.mk
include tools/tools.mk

SHELL := bash
.DEFAULT_GOAL := place

NETLIST ?= $(SYNTH_NETLIST)
# The layout is built for the 140 MHz grade and signed off at both.
SDC ?= constraints/func_140.sdc
PNR_DIR ?= $(DIE_BUILD)/pnr
PYTHON ?= python3
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Optional: an override of the settings, and extra constraints.
FLOW_OVERRIDE ?=
EXTRA_SDC ?=
export NETLIST SDC PNR_DIR FLOW_OVERRIDE EXTRA_SDC

STAMPS := $(PNR_DIR)/stamps

# last stage of the layout, after the repair rounds of the functional,
# shift and capture modes
FINAL_STAGE ?= 10_eco_capture
export FINAL_STAGE

SETTINGS := flow/settings

# Inputs of each stage, compared by content: a stage reruns when one of
# them changes, or when the stage before it was saved anew.
stamp_floorplan := flow/floorplan.tcl flow/common.tcl flow/settings.tcl $(wildcard flow/floorplan_*.tcl) $(SETTINGS)/design.tcl \
  $(SETTINGS)/floorplan.tcl $(SETTINGS)/pdn.tcl $(NETLIST) $(SDC) $(EXTRA_SDC) $(FLOW_OVERRIDE) \
  $(DIE_SETTINGS_FILES)
stamp_scan_swap := flow/scan_swap.tcl $(SETTINGS)/scan.tcl $(DIE_SETTINGS_FILES)
stamp_pdn := flow/pdn.tcl $(SETTINGS)/pdn.tcl $(DIE_SETTINGS_FILES)
stamp_place_global := flow/place_global.tcl $(wildcard flow/place_guides_*.tcl) $(SETTINGS)/place.tcl $(DIE_SETTINGS_FILES)
stamp_scan_stitch := flow/scan_stitch.tcl $(SETTINGS)/scan.tcl $(DIE_SETTINGS_FILES)
stamp_place := flow/place.tcl $(wildcard flow/place_guides_*.tcl) flow/spares.tcl $(SETTINGS)/place.tcl $(SETTINGS)/spares.tcl $(DIE_SETTINGS_FILES)

.PHONY: FORCE
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(stamp_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run one stage: its log goes to logs/, its faults to the terminal.
define run_stage
	@mkdir -p $(PNR_DIR)/logs
	@echo "pnr: $(1) ..."
	@start=$$SECONDS; \
	if $(PNR) flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1; then \
	  grep -E '^(flow:|FLOW)' $(PNR_DIR)/logs/$(1).log | sed 's/^/  /'; \
	  echo "pnr: $(1) done in $$((SECONDS - start)) s"; \
	else \
	  grep -E '^(flow:|FLOW|\[ERROR)|^  ' $(PNR_DIR)/logs/$(1).log | tail -40; \
	  echo "pnr: $(1) failed, see $(PNR_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

# make builds a missing netlist by the synthesis rule
$(STAMPS)/floorplan.sha256: $(NETLIST) $(SDC)

$(PNR_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call run_stage,floorplan)

$(PNR_DIR)/2_scan_swap.odb: $(PNR_DIR)/1_floorplan.odb $(STAMPS)/scan_swap.sha256
	$(call run_stage,scan_swap)

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/2_scan_swap.odb $(STAMPS)/pdn.sha256
	$(call run_stage,pdn)

$(PNR_DIR)/4_place_global.odb: $(PNR_DIR)/3_pdn.odb $(STAMPS)/place_global.sha256
	$(call run_stage,place_global)

$(PNR_DIR)/5_scan_stitch.odb: $(PNR_DIR)/4_place_global.odb $(STAMPS)/scan_stitch.sha256
	$(call run_stage,scan_stitch)

$(PNR_DIR)/6_place.odb: $(PNR_DIR)/5_scan_stitch.odb $(STAMPS)/place.sha256
	$(call run_stage,place)

.PHONY: floorplan scan_swap pdn place_global scan_stitch place
floorplan: $(PNR_DIR)/1_floorplan.odb
scan_swap: $(PNR_DIR)/2_scan_swap.odb
pdn: $(PNR_DIR)/3_pdn.odb
place_global: $(PNR_DIR)/4_place_global.odb
scan_stitch: $(PNR_DIR)/5_scan_stitch.odb
place: $(PNR_DIR)/6_place.odb

# Pictures of the floorplan and the placed layout
$(PNR_DIR)/%.png: $(PNR_DIR)/%.odb flow/picture.tcl
	PICTURE_DEF=$(PNR_DIR)/$*.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(PNR_DIR)/logs/picture_$*.log 2>&1 \
	  || { tail -5 $(PNR_DIR)/logs/picture_$*.log; exit 1; }
	@echo "pnr: picture $@"

.PHONY: picture
picture: $(PNR_DIR)/1_floorplan.png $(PNR_DIR)/6_place.png

# Floorplan and scan targets, read from the saved DEFs
CHECK_FLOORPLAN := $(PYTHON) flow/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def \
  --placed $(PNR_DIR)/6_place.def --plan $(PNR_DIR)/reports/floorplan_plan.tcl \
  --settings $(SETTINGS) $(if $(DIE_SETTINGS),--die-settings $(DIE_SETTINGS)) --limits signoff/$(DIE).limits.toml

.PHONY: check-floorplan test-floorplan
check-floorplan: $(PNR_DIR)/6_place.odb
	$(CHECK_FLOORPLAN)

# Bad inputs: each case must make the checker fail.
test-floorplan: $(PNR_DIR)/6_place.odb
	PYTHON=$(PYTHON) $(PYTHON) tests/floorplan/run_cases.py

# Everything that CI runs on the layout
.PHONY: pnr-ci
pnr-ci: place picture check-floorplan test-floorplan

# sign-off configuration of the release
SIGNOFF_CONFIG ?= signoff/$(DIE).toml

# Constraints and taps on the placed layout, before routing
.PHONY: signoff-early
signoff-early: $(PNR_DIR)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/6_place.def

.PHONY: clean-pnr
clean-pnr:
	rm -rf $(PNR_DIR)

# Stages after placement, finishing, own checks and the simulators' rules
include flow/backend.mk flow/finish.mk flow/handoff.mk flow/eco.mk tools/sim.mk

# Small picture of the final layout for the README, committed
README_PICTURE ?= $(if $(DIE_SETTINGS),doc/images/compact_layout.png,doc/images/layout.png)
.PHONY: readme-picture
readme-picture: $(PNR_DIR)/$(FINAL_STAGE).odb flow/picture.tcl
	@mkdir -p doc/images
	PICTURE_DEF=$(PNR_DIR)/$(FINAL_STAGE).def PICTURE_PNG=$(README_PICTURE) PICTURE_WIDTH=720 \
	  $(PICTURE) flow/picture.tcl > $(PNR_DIR)/logs/picture_readme.log 2>&1 \
	  || { tail -5 $(PNR_DIR)/logs/picture_readme.log; exit 1; }

# Picture of the spare clusters and the SRAM clock buffers, with each
# SRAM's clock offset at the slow corner, and on the compact die the clock
# tree's top five levels from the pad, committed
SPARE_PICTURE ?= $(if $(DIE_SETTINGS),doc/images/compact_clock_spares.png,doc/images/spares.png)
.PHONY: spare-picture
spare-picture: $(PNR_DIR)/$(FINAL_STAGE).def flow/picture_cells.py
	@mkdir -p doc/images
	$(KLAYOUT_PYTHON) flow/picture_cells.py --def $< --settings $(SETTINGS) --out $(SPARE_PICTURE) --width 900 \
	  --offsets $(PNR_DIR)/reports/$(FINAL_STAGE)_clock.rpt \
	  $(if $(DIE_SETTINGS),--die-settings $(DIE_SETTINGS) --trunk-levels 5)

# Full sign-off of both dies: for each, synthesis, the layout and its GDS,
# the project's own checks, then the sign-off command on every check at
# both speed grades, side by side on the one layout. Its failures are the
# next work.
SIGNOFF_OUT ?= build/signoff/$(DIE)
SIGNOFF_OUT_140 ?= build/signoff/$(DIE)_140
SIGNOFF_CONFIG_140 ?= signoff/$(DIE)_140.toml
SIGNOFF_JOBS ?= 7
.PHONY: signoff signoff-die signoff-both
signoff:
	$(DIE_FREE_ENV) $(MAKE) signoff-die DIE=ammanford_bpc
	$(DIE_FREE_ENV) $(MAKE) signoff-die DIE=ammanford_bpc_compact

signoff-die:
	$(MAKE) synth
	$(MAKE) layout
	$(MAKE) final-gds
	$(MAKE) layout-checks check-layout-bad
	$(MAKE) latency latency-bad xprop xprop-bad compare compare-bad scan-shift scan-shift-bad
	$(MAKE) gatesim-extra gatesim-extra-bad
	$(MAKE) signoff-both

# Both configurations at once; each must pass
signoff-both:
	@mkdir -p $(dir $(SIGNOFF_OUT)) $(dir $(SIGNOFF_OUT_140)); status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 & first=$$!; \
	signoff run $(SIGNOFF_CONFIG_140) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_140) > $(SIGNOFF_OUT_140).log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	for log in $(SIGNOFF_OUT).log $(SIGNOFF_OUT_140).log; do \
	  echo "== $$log"; grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures)|^ +(fail|note)' $$log; \
	done; exit $$status

# Release: the sign-off command with the release bars at both grades, on
# the layout that make signoff built, then the hand-off from those runs
RELEASE_OUT ?= build/signoff/release_$(DIE)
RELEASE_OUT_140 ?= build/signoff/release_$(DIE)_140
.PHONY: release
release:
	$(MAKE) signoff-both SIGNOFF_FLAGS=--release SIGNOFF_OUT=$(RELEASE_OUT) SIGNOFF_OUT_140=$(RELEASE_OUT_140)
	$(MAKE) handoff SIGNOFF_RUN=$(RELEASE_OUT) SIGNOFF_RUN_140=$(RELEASE_OUT_140)

# Checks of every landing (.ci/run)
.PHONY: ci
ci:
	$(DIE_FREE_ENV) bash tests/ci.sh
