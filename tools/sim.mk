# Simulation checks

LATENCY_DIR := $(DIE_BUILD)/latency
XPROP_DIR := $(DIE_BUILD)/xprop
XPROP_SEED ?= 1

# Kit models of the die: its SRAMs in the order of the design file, the
# SRAM cores that these need, then the cells and pads
KIT_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODEL_DIR := $(KIT_MODEL_DIR)/sg13g2_sram/verilog
SIM_MODELS := $(foreach macro,$(DESIGN_MACROS),$(SRAM_MODEL_DIR)/$(macro).v) \
  $(if $(filter RM_IHPSG13_2P_%_bm_bist,$(DESIGN_MACROS)),$(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
  $(if $(filter RM_IHPSG13_1P_%_bm_bist,$(DESIGN_MACROS)),$(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v) \
  $(KIT_MODEL_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_MODEL_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_MODEL_DIR)/sg13g2_io/verilog/sg13g2_io.v

# RTL, top and models of the die for the RTL checks
SIM_DESIGN_ENV = SIM_RTL='$(RTL_FILES)' SIM_TOP=$(DIE) SIM_MODELS='$(strip $(SIM_MODELS))'

# Latency measurement, built and run in Verilator by its own script
.PHONY: latency latency-bad
latency:
	$(SIM_DESIGN_ENV) LATENCY_BUILD=$(abspath $(LATENCY_DIR)) bash tests/latency/run.sh good

latency-bad:
	$(SIM_DESIGN_ENV) LATENCY_BUILD=$(abspath $(LATENCY_DIR)) bash tests/latency/run.sh bad

# Four-state reset check. Every register starts at X in this simulator. The
# command ends in -f, and the script adds the file list of each variant.
XPROP_SIM = $(SIM) --top xprop_tb --seed $(XPROP_SEED) -DFUNCTIONAL -f

.PHONY: xprop xprop-bad
xprop:
	@test -n "$(SIM)" || { echo "xprop: SIM is not set, include tools/tools.mk first"; exit 2; }
	$(SIM_DESIGN_ENV) XPROP_SIM='$(XPROP_SIM)' XPROP_BUILD=$(abspath $(XPROP_DIR)) bash tests/xprop/run.sh good

xprop-bad:
	@test -n "$(SIM)" || { echo "xprop: SIM is not set, include tools/tools.mk first"; exit 2; }
	$(SIM_DESIGN_ENV) XPROP_SIM='$(XPROP_SIM)' XPROP_BUILD=$(abspath $(XPROP_DIR)) bash tests/xprop/run.sh bad

# Lockstep comparison of the die's RTL with an earlier release, on every
# bench run and every extra run of the sign-off configuration, in Verilator
# and in four states. The four-state command ends in -f, and the script adds
# the file list and each run's plusargs. The first die is compared with
# release 2.2, the compact die with release 3.0 of the first die.
COMPARE_DIR := $(DIE_BUILD)/compare
COMPARE_GATE ?= u_core.u_framer.u_accumulate_gate
COMPARE_RELEASE_ammanford_bpc := d22d42c
COMPARE_RELEASE_ammanford_bpc_compact := 349eed4
COMPARE_RELEASE ?= $(COMPARE_RELEASE_$(DIE))
COMPARE_CONFIG ?= signoff/$(DIE).toml
COMPARE_SIM = $(SIM) --top ammanford_bpc_tb --seed 1 --threads 1 --build-threads 2 -DFUNCTIONAL --timescale 1ns/1ps -f
COMPARE_ENV = COMPARE_SIM='$(COMPARE_SIM)' COMPARE_BUILD=$(abspath $(COMPARE_DIR)) COMPARE_RELEASE=$(COMPARE_RELEASE) \
  COMPARE_CONFIG=$(abspath $(COMPARE_CONFIG)) SIM_MODELS='$(strip $(SIM_MODELS))'

.PHONY: compare compare-bad
compare:
	@test -n "$(SIM)" || { echo "compare: SIM is not set, include tools/tools.mk first"; exit 2; }
	$(COMPARE_ENV) bash tests/compare/run.sh good

# The enable of one clock gate, COMPARE_GATE below the chip top, arrives a
# cycle late in the current design, which the comparison must catch.
compare-bad:
	@test -n "$(SIM)" || { echo "compare: SIM is not set, include tools/tools.mk first"; exit 2; }
	$(COMPARE_ENV) COMPARE_LATE_GATE='$(COMPARE_GATE)' bash tests/compare/run.sh bad

# Extra bench runs of the sign-off configurations on a gate-level netlist,
# in four states without the cells' timing. The command ends in -f, and the
# script adds the file list and each run's plusargs. Each run keeps about
# one and a half cores busy, so two go side by side by default.
GATESIM_DIR := $(DIE_BUILD)/gatesim
GATESIM_TOP := ammanford_bpc_tb
GATESIM_JOBS ?= 2
GATESIM_CONFIG ?= signoff/$(DIE).toml signoff/$(DIE)_140.toml
GATESIM_SIM = $(SIM) --top $(GATESIM_TOP) --seed 1 --threads 1 --build-threads 1 -nospecify -DFUNCTIONAL --timescale 1ns/1ps -f
GATESIM_ENV = GATESIM_SIM='$(GATESIM_SIM)' GATESIM_PNR='$(PNR)' GATESIM_TOP=$(GATESIM_TOP) \
  GATESIM_JOBS=$(GATESIM_JOBS) GATESIM_CONFIG='$(GATESIM_CONFIG)' GATESIM_BUILD=$(abspath $(GATESIM_DIR)) \
  PNR_DIR=$(PNR_DIR) SIM_MODELS='$(strip $(SIM_MODELS))'

.PHONY: gatesim-extra gatesim-extra-bad
gatesim-extra:
	@test -n "$(SIM)" && test -n "$(PNR)" || { echo "gatesim: SIM or PNR is not set, include tools/tools.mk first"; exit 2; }
	$(GATESIM_ENV) GATESIM_LAYOUT=$(if $(GATESIM_LAYOUT),$(abspath $(GATESIM_LAYOUT))) \
	  GATESIM_NETLIST=$(if $(GATESIM_NETLIST),$(abspath $(GATESIM_NETLIST))) bash tests/gatesim/run.sh good

# GATESIM_BAD_NETLIST lacks the error clear, and every run that uses the
# clear must fail on it. The default is release 2.1's RTL, synthesized alone,
# under the die's top.
GATESIM_BAD_NETLIST ?= $(NO_CLEAR_NETLIST)

gatesim-extra-bad: $(GATESIM_BAD_NETLIST)
	@test -n "$(SIM)" || { echo "gatesim: SIM is not set, include tools/tools.mk first"; exit 2; }
	@test -n "$(GATESIM_BAD_NETLIST)" || { echo "gatesim: GATESIM_BAD_NETLIST is not set, give a netlist without the error clear"; exit 2; }
	$(GATESIM_ENV) GATESIM_NETLIST=$(abspath $(GATESIM_BAD_NETLIST)) bash tests/gatesim/run.sh bad
