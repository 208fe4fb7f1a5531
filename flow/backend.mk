# Stages after placement: clock tree, routing and the timing ECO

# The placed stage to start from, and the routed stage that the ECO takes
PLACED_STAGE ?= 6_place
ECO_INPUT ?= 7_route
export PLACED_STAGE ECO_INPUT

# Stage and corners of make report-clock
CLOCK_STAGE ?= 6_cts
CLOCK_CORNERS ?= slow typ fast

# Each stage reads the constraints afresh, so they count among its inputs.
stamp_backend := flow/report_clock.tcl $(SETTINGS)/cts.tcl $(SDC) $(EXTRA_SDC) $(DIE_SETTINGS_FILES)
stamp_cts := flow/cts.tcl flow/clock_trunk.tcl flow/clock_regions.tcl flow/clock_regions_own.tcl \
  flow/clock_regions_builder.tcl flow/route_scaled.tcl $(stamp_backend)
stamp_grt := flow/grt.tcl $(stamp_backend) $(SETTINGS)/route.tcl
stamp_drt := flow/drt.tcl $(stamp_backend) $(SETTINGS)/route.tcl
stamp_eco := flow/eco.tcl $(stamp_backend) $(SETTINGS)/route.tcl

$(PNR_DIR)/6_cts.odb: $(PNR_DIR)/$(PLACED_STAGE).odb $(STAMPS)/cts.sha256
	$(call run_stage,cts)

$(PNR_DIR)/7_grt.odb: $(PNR_DIR)/6_cts.odb $(STAMPS)/grt.sha256
	$(call run_stage,grt)

$(PNR_DIR)/7_route.odb: $(PNR_DIR)/7_grt.odb $(STAMPS)/drt.sha256
	$(call run_stage,drt)

# Repair rounds on the routed layout: functional mode first, then a hold
# round under the shift-mode constraints, which pads the scan inputs into
# the chains' first flops that functional mode bounds as asynchronous and
# leaves without a hold check, then a hold round under the capture-mode
# constraints, which pads the functional inputs that the tester drives from
# the clk edge on.
$(PNR_DIR)/8_eco.odb: $(PNR_DIR)/$(ECO_INPUT).odb $(STAMPS)/eco.sha256
	$(call run_stage,eco)

$(PNR_DIR)/9_eco_shift.odb: $(PNR_DIR)/8_eco.odb $(STAMPS)/eco.sha256 constraints/shift.sdc
	@echo "pnr: eco_shift ..."
	@ECO_INPUT=8_eco ECO_OUTPUT=9_eco_shift ECO_SDC=constraints/shift.sdc ECO_REPAIR=hold \
	  $(PNR) flow/eco.tcl > $(PNR_DIR)/logs/eco_shift.log 2>&1 \
	  || { grep -E '^(flow:|FLOW)' $(PNR_DIR)/logs/eco_shift.log | tail -20; exit 1; }
	@grep -E '^(flow:|FLOW)' $(PNR_DIR)/logs/eco_shift.log | sed 's/^/  /'

$(PNR_DIR)/10_eco_capture.odb: $(PNR_DIR)/9_eco_shift.odb $(STAMPS)/eco.sha256 constraints/capture.sdc
	@echo "pnr: eco_capture ..."
	@ECO_INPUT=9_eco_shift ECO_OUTPUT=10_eco_capture ECO_SDC=constraints/capture.sdc ECO_REPAIR=hold \
	  $(PNR) flow/eco.tcl > $(PNR_DIR)/logs/eco_capture.log 2>&1 \
	  || { grep -E '^(flow:|FLOW)' $(PNR_DIR)/logs/eco_capture.log | tail -20; exit 1; }
	@grep -E '^(flow:|FLOW)' $(PNR_DIR)/logs/eco_capture.log | sed 's/^/  /'

.PHONY: eco eco-shift eco-capture layout
eco: $(PNR_DIR)/8_eco.odb
eco-shift: $(PNR_DIR)/9_eco_shift.odb
eco-capture: $(PNR_DIR)/10_eco_capture.odb
layout: $(PNR_DIR)/$(FINAL_STAGE).odb

# Setup endpoints by cause on one stage at the slow corner. A placed stage
# is timed with ideal clocks.
CLASS_STAGE ?= 6_place
CLASS_MARGIN_NS ?= 0.3
.PHONY: timing-classes
timing-classes: $(PNR_DIR)/$(CLASS_STAGE).odb
	@mkdir -p $(PNR_DIR)/logs
	CLASS_STAGE=$(CLASS_STAGE) CLASS_MARGIN_NS=$(CLASS_MARGIN_NS) \
	  CLASS_CLOCKS=$(if $(filter 6_place,$(CLASS_STAGE)),ideal,propagated) \
	  $(PNR) flow/timing_classes.tcl > $(PNR_DIR)/logs/classes_$(CLASS_STAGE).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/classes_$(CLASS_STAGE).log; exit 1; }
	@grep -E '^(flow:|FLOW)' $(PNR_DIR)/logs/classes_$(CLASS_STAGE).log

.PHONY: cts grt route
cts: $(PNR_DIR)/6_cts.odb
grt: $(PNR_DIR)/7_grt.odb
route: $(PNR_DIR)/7_route.odb

# Clock report of one stage, a session for each corner
.PHONY: report-clock
report-clock: $(PNR_DIR)/$(CLOCK_STAGE).odb
	@mkdir -p $(PNR_DIR)/logs
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  log=$(PNR_DIR)/logs/report_clock_$(CLOCK_STAGE)_$$corner.log; \
	  echo "pnr: clock report of $(CLOCK_STAGE) at $$corner ..."; \
	  if CLOCK_REPORT_STAGE=$(CLOCK_STAGE) CLOCK_REPORT_CORNERS=$$corner \
	      $(PNR) flow/report_clock.tcl > $$log 2>&1; then \
	    grep -E '^(flow:|FLOW)' $$log | sed 's/^/  /'; \
	  else \
	    grep -E '^(flow:|FLOW|\[ERROR)|^  ' $$log | tail -30; status=1; \
	  fi; \
	done; exit $$status

# Congestion map of the global routes, drawn by OpenROAD from the DEF with
# its own global route under the same layer adjustments. The heat map is
# set through save_image, because display controls need the GUI, whose
# offscreen image fails to write.

define congestion_picture
set_thread_count $(THREADS)
source flow/settings.tcl
source_settings flow {design route}
read_lef $$tech_lef
foreach file $$cell_lefs {
  read_lef $$file
}
read_def $$::env(PICTURE_DEF)
set_routing_layers -signal $$signal_layer_min-$$signal_layer_max
foreach {layer share} $$route_layer_adjustments {
  set_global_routing_layer_adjustment $$layer $$share
}
global_route -allow_congestion -congestion_iterations $$route_congestion_iterations
# Draw twice: the heat map is filled only by the first drawing
save_image -width 2400 -display_option {{Heat Maps/Routing Congestion} true} $$::env(PICTURE_PNG)
save_image -width 2400 -display_option {{Heat Maps/Routing Congestion} true} $$::env(PICTURE_PNG)
puts "picture: $$::env(PICTURE_PNG)"
endef

$(PNR_DIR)/7_grt_congestion.png: $(PNR_DIR)/7_grt.odb
	@mkdir -p $(PNR_DIR)/logs
	$(file >$(PNR_DIR)/logs/congestion_picture.tcl,$(congestion_picture))
	PICTURE_DEF=$(PNR_DIR)/7_grt.def PICTURE_PNG=$@ $(PICTURE) $(PNR_DIR)/logs/congestion_picture.tcl \
	  > $(PNR_DIR)/logs/picture_congestion.log 2>&1 || { tail -5 $(PNR_DIR)/logs/picture_congestion.log; exit 1; }
	@test -s $@ || { tail -5 $(PNR_DIR)/logs/picture_congestion.log; echo "pnr: no picture $@"; exit 1; }
	@echo "pnr: picture $@"

.PHONY: picture-backend
picture-backend: $(PNR_DIR)/7_grt_congestion.png $(PNR_DIR)/7_route.png

# Bad inputs of the stages' checks and the clock report. Each case runs in
# a folder of its own beside a copy of its input stage, and must fail with
# the message given.
BACKEND_CASES := $(PNR_DIR)/cases/backend

define backend_case
	@echo "cases: $(1) ..."
	@rm -rf $(BACKEND_CASES)/$(2) && mkdir -p $(BACKEND_CASES)/$(2)/reports $(BACKEND_CASES)/$(2)/logs
	@cp $(PNR_DIR)/$(3).odb $(BACKEND_CASES)/$(2)/
	@cp $(PNR_DIR)/reports/floorplan_plan.tcl $(BACKEND_CASES)/$(2)/reports/
	@if [ -f $(PNR_DIR)/$(3).spef ]; then cp $(PNR_DIR)/$(3).spef $(BACKEND_CASES)/$(2)/; fi
	@printf '%s\n' $(5) > $(BACKEND_CASES)/$(2)/case.tcl
	@if PNR_DIR=$(BACKEND_CASES)/$(2) FLOW_OVERRIDE=$(BACKEND_CASES)/$(2)/case.tcl $(6) \
	    $(PNR) flow/$(4).tcl > $(BACKEND_CASES)/$(2)/case.log 2>&1; then \
	  echo "FAIL  $(1): the run passed"; exit 1; \
	elif grep -q -- "$(7)" $(BACKEND_CASES)/$(2)/case.log; then \
	  echo "ok    failed as expected ($(7))"; echo "$(2)" >> $(BACKEND_CASES)/passed; \
	else \
	  echo "FAIL  $(1): failed without \"$(7)\""; grep -E '^(FLOW|\[ERROR|Error)' $(BACKEND_CASES)/$(2)/case.log | tail -5; exit 1; \
	fi
endef

.PHONY: test-backend
test-backend: $(PNR_DIR)/7_route.odb
	@mkdir -p $(BACKEND_CASES) && rm -f $(BACKEND_CASES)/passed
	$(call backend_case,clock report of a layout without a tree,no_tree,$(PLACED_STAGE),report_clock,\
	  '',CLOCK_REPORT_STAGE=$(PLACED_STAGE) CLOCK_REPORT_CORNERS=slow,FLOW FAIL: .* clock faults)
	$(call backend_case,clock report under an SDC clock slew limit of 20 ps,slew_limit,6_cts,report_clock,\
	  'set ::env(EXTRA_SDC) [concat $$::env(EXTRA_SDC) $$::env(PNR_DIR)/limit.sdc]' \
	  'set channel [open $$::env(PNR_DIR)/limit.sdc w]' \
	  'puts $$channel {set_max_transition -clock_path 0.02 [all_clocks]}' 'close $$channel',\
	  CLOCK_REPORT_STAGE=6_cts CLOCK_REPORT_CORNERS=fast,tree pin .* over its limit)
	$(call backend_case,clock report at the typical corner with a 10 ps clock pin limit,pin_slew,6_cts,report_clock,\
	  'set clock_pin_slew_limit 0.010',CLOCK_REPORT_STAGE=6_cts CLOCK_REPORT_CORNERS=typ,clock pin .* over 0.010)
	$(call backend_case,SRAM clocks aimed 0.5 ns further ahead,sram_ahead,6_cts,report_clock,\
	  'dict for {master offset} $$sram_clock_advance {dict set sram_clock_advance $$master [expr {$$offset + 0.5}]}',CLOCK_REPORT_STAGE=6_cts CLOCK_REPORT_CORNERS=slow,runs ahead of its registers by)
	$(call backend_case,clock skew limit of 10 ps,skew,6_cts,report_clock,\
	  'set clock_skew_limit 0.010',CLOCK_REPORT_STAGE=6_cts CLOCK_REPORT_CORNERS=slow,skew .* over 0.010)
	$(call backend_case,port registers held within 1 ps of their mean,port_registers,6_cts,report_clock,\
	  'set port_register_share 0.0' 'set port_register_spread 0.001',\
	  CLOCK_REPORT_STAGE=6_cts CLOCK_REPORT_CORNERS=slow,registers on .* ports lie)
	$(call backend_case,no clock tap within reach of an SRAM,tap_reach,$(PLACED_STAGE),cts,\
	  'set sram_tap_reach 1.0',,FLOW FAIL: no tap of the clock tree)
	$(call backend_case,global routing on Metal1 and Metal2 alone,overflow,6_cts,grt,\
	  'set signal_layer_max Metal2',,global routing left an overflow)
	$(call backend_case,detailed routing stopped after its first pass,drc,7_grt,drt,\
	  'set route_end_iteration 1',,FLOW FAIL: routed layout:)
	@echo "$$(wc -l < $(BACKEND_CASES)/passed) passed, 0 failed"

# Clock report of one stage on its global routes, a session for each
# corner, with the capacitance scaled by corner as sign-off scales it
.PHONY: judge-clock
judge-clock: $(PNR_DIR)/$(CLOCK_STAGE).odb
	@mkdir -p $(PNR_DIR)/logs
	@status=0; for corner in slow fast typ; do \
	  log=$(PNR_DIR)/logs/judge_clock_$(CLOCK_STAGE)_$$corner.log; \
	  echo "pnr: clock judged on the global routes of $(CLOCK_STAGE) at $$corner ..."; \
	  if CLOCK_REPORT_STAGE=$(CLOCK_STAGE) CLOCK_REPORT_CORNERS=$$corner \
	      $(PNR) flow/judge_clock.tcl > $$log 2>&1; then \
	    grep -E '^(flow:|FLOW)' $$log | sed 's/^/  /'; \
	  else \
	    grep -E '^(flow:|FLOW|\[ERROR)|^  ' $$log | tail -30; status=1; \
	  fi; \
	done; exit $$status

# Clock sinks of the placed stage by clock region
.PHONY: clock-sinks
clock-sinks: $(PNR_DIR)/$(PLACED_STAGE).odb
	@mkdir -p $(PNR_DIR)/logs
	CLOCK_SINKS_STAGE=$(PLACED_STAGE) $(PNR) flow/clock_sinks.tcl > $(PNR_DIR)/logs/clock_sinks.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/clock_sinks.log; exit 1; }
	@grep -E '^(flow:|FLOW)' $(PNR_DIR)/logs/clock_sinks.log

# One attempt at the compact die's designed clock distribution, from the
# floorplan to the global routes in a folder of its own, judged there
ATTEMPT ?= 1
.PHONY: clock-attempt
clock-attempt:
	@test -f flow/compact/clock_attempt_$(ATTEMPT).tcl || { echo "pnr: no clock attempt $(ATTEMPT)"; exit 2; }
	$(DIE_FREE_ENV) $(MAKE) --no-print-directory grt judge-clock DIE=ammanford_bpc_compact \
	  PNR_DIR=build/compact/clock_attempt_$(ATTEMPT) FLOW_OVERRIDE=flow/compact/clock_attempt_$(ATTEMPT).tcl \
	  CLOCK_STAGE=7_grt
