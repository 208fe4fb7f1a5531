# Metal-only functional ECO on the spare cells of a base release

# The base is rebuilt from its own commit into this checkout's layout
# folder, in the way that make compare takes an older RTL, and must give
# the final DEF whose digest its release record gives.
ECO_BASE_COMMIT ?=
ECO_BASE_RECORD ?=
ECO_BASE_DIR ?= build/base
ECO_CHANGE ?= eco/error_clear.tcl
ECO_STAGE ?= 11_eco_clear
ECO_BASE_STAGE := 10_eco_capture

# The base's own make must see none of this checkout's settings
eco_base_env := env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS -u NETLIST -u SDC -u PNR_DIR -u FLOW_OVERRIDE \
  -u EXTRA_SDC -u FINAL_STAGE -u PLACED_STAGE -u ECO_INPUT -u PNR_HOOKS -u ECO_CHANGE -u ECO_BASE_DB

$(ECO_BASE_DIR)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_BASE_COMMIT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Rebuild the base from a clean export of its commit
$(ECO_BASE_DIR)/base.sha256: $(ECO_BASE_DIR)/commit.txt
	@test -n "$(ECO_BASE_COMMIT)" || { echo "eco: ECO_BASE_COMMIT is not set"; exit 1; }
	@test -f "$(ECO_BASE_RECORD)" || { echo "eco: no base record $(ECO_BASE_RECORD)"; exit 1; }
	@echo "eco: rebuild the base from commit $(ECO_BASE_COMMIT) ..."
	rm -rf $(ECO_BASE_DIR)/src && mkdir -p $(ECO_BASE_DIR)/src
	git archive $(ECO_BASE_COMMIT) | tar -x -C $(ECO_BASE_DIR)/src
	$(eco_base_env) $(MAKE) -C $(ECO_BASE_DIR)/src eco eco-shift eco-capture PNR_DIR=$(abspath $(PNR_DIR))
	sha256sum $(PNR_DIR)/$(ECO_BASE_STAGE).def > $@.new
	@mv $@.new $@

# The digest of the rebuilt base must be the one that its record gives
.PHONY: eco-base eco-base-check eco-base-bad
eco-base: $(ECO_BASE_DIR)/base.sha256
	@$(MAKE) --no-print-directory eco-base-check

eco-base-check:
	@recorded=$$(tr '\n' ' ' < $(ECO_BASE_RECORD) | grep -o -E 'SHA-256[^0-9a-f]*[0-9a-f]{64}' | grep -o -E '[0-9a-f]{64}' | head -1); \
	built=$$(sha256sum < $(PNR_DIR)/$(ECO_BASE_STAGE).def | cut -c1-64); \
	test -n "$$recorded" || { echo "eco: FAIL no SHA-256 in $(ECO_BASE_RECORD)"; exit 1; }; \
	if [ "$$built" = "$$recorded" ]; then \
	  echo "eco: PASS the rebuilt base $(PNR_DIR)/$(ECO_BASE_STAGE).def is the one recorded ($$built)"; \
	else \
	  echo "eco: FAIL the rebuilt base's DEF is $$built, the record gives $$recorded"; exit 1; \
	fi

# Bad input: a record whose digest differs in its last digit must fail
eco-base-bad: $(ECO_BASE_DIR)/base.sha256
	@perl -pe 'if (!$$done && s/\b([0-9a-f]{63})([0-9a-f])\b/$$1 . ($$2 eq "0" ? "1" : "0")/e) { $$done = 1 }' \
	  $(ECO_BASE_RECORD) > $(ECO_BASE_DIR)/bad_record.rst
	@if $(MAKE) --no-print-directory eco-base-check ECO_BASE_RECORD=$(ECO_BASE_DIR)/bad_record.rst \
	    > $(ECO_BASE_DIR)/bad_record.log 2>&1; then \
	  echo "eco: FAIL a record with another digest passed"; exit 1; \
	elif grep -q "FAIL the rebuilt base's DEF is" $(ECO_BASE_DIR)/bad_record.log; then \
	  echo "eco: ok, a record with another digest failed as it must"; \
	else \
	  cat $(ECO_BASE_DIR)/bad_record.log; echo "eco: FAIL the bad record failed for another reason"; exit 1; \
	fi

# The ECO: a netlist change on the base's database, the touched nets routed
# alone, their wiring spliced in, then the checks and timing
eco_inputs := $(ECO_CHANGE) flow/eco_edit.tcl flow/eco_route.tcl flow/eco_splice.py flow/eco_finish.tcl \
  $(SETTINGS)/eco.tcl

# The edit session reads these two
ECO_BASE_DB := $(PNR_DIR)/$(ECO_BASE_STAGE).odb
export ECO_CHANGE ECO_BASE_DB

$(PNR_DIR)/$(ECO_STAGE).odb: $(eco_inputs) $(ECO_BASE_DIR)/base.sha256
	@$(MAKE) --no-print-directory eco-base
	@echo "pnr: ECO $(ECO_CHANGE) on $(ECO_BASE_STAGE) ..."
	$(call run_stage,eco_edit)
	$(call run_stage,eco_route)
	$(PYTHON) flow/eco_splice.py --patched $(PNR_DIR)/eco/patched.def --routed $(PNR_DIR)/eco/routed.def \
	  --nets $(PNR_DIR)/eco/touched_nets.txt --out $(PNR_DIR)/eco/spliced.def
	$(call run_stage,eco_finish)

.PHONY: eco-function
eco-function: $(PNR_DIR)/$(ECO_STAGE).odb

# Masks that the ECO changed: the base's GDS, finished as the ECO's is,
# against the final one. The front-end layers, Metal5 and everything
# above must stay as they are.
ECO_BASE_GDS := $(ECO_BASE_DIR)/final.gds
ECO_HELD_LAYERS := Activ GatPoly Cont nSD pSD NWell Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

# The base's GDS is made by the finishing rules in a make of its own, whose
# target is that GDS, so this rule has a name of its own.
$(ECO_BASE_DIR)/gds.sha256: $(ECO_BASE_DIR)/base.sha256
	$(MAKE) final-gds FINISH_DEF=$(PNR_DIR)/$(ECO_BASE_STAGE).def FINISH_GDS=$(ECO_BASE_GDS) \
	  FINISH_DIR=$(ECO_BASE_DIR)/finish
	sha256sum $(ECO_BASE_GDS) > $@

.PHONY: eco-masks
eco-masks: $(ECO_BASE_DIR)/gds.sha256 $(FINISH_GDS)
	@mkdir -p $(CHECKS_DIR)
	$(KLAYOUT_PYTHON) checks/mask_diff.py $(ECO_BASE_GDS) $(FINISH_GDS) --unchanged $(ECO_HELD_LAYERS) \
	  --out $(CHECKS_DIR)/masks.rpt

# Release 2.1's RTL alone, synthesized from a clean export of its commit by
# that commit's own rule. It lacks the error clear, so the gate-level clear
# runs use it as their bad input without a layout of the base. Every die
# shares it, and a die with another top gets a copy under that name, which
# its bench instantiates.
NO_CLEAR_COMMIT ?= a0c793b
NO_CLEAR_DIR ?= build/no_clear
NO_CLEAR_SOURCE := $(NO_CLEAR_DIR)/src/build/synth/ammanford_bpc.v
NO_CLEAR_NETLIST := $(if $(filter ammanford_bpc,$(DIE)),$(NO_CLEAR_SOURCE),$(NO_CLEAR_DIR)/$(DIE).v)

$(NO_CLEAR_DIR)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(NO_CLEAR_COMMIT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The old commit knows no die, so the sub-make must not see this one's.
$(NO_CLEAR_SOURCE): $(NO_CLEAR_DIR)/commit.txt
	@echo "synth: RTL of commit $(NO_CLEAR_COMMIT), without the error clear ..."
	rm -rf $(NO_CLEAR_DIR)/src && mkdir -p $(NO_CLEAR_DIR)/src
	git archive $(NO_CLEAR_COMMIT) | tar -x -C $(NO_CLEAR_DIR)/src
	$(eco_base_env) -u DIE -u DIE_SETTINGS -u DESIGN_FILE $(MAKE) -C $(NO_CLEAR_DIR)/src synth THREADS=$(THREADS)

# rename the top module, which must be there exactly once
ifneq ($(NO_CLEAR_NETLIST),$(NO_CLEAR_SOURCE))
$(NO_CLEAR_NETLIST): $(NO_CLEAR_SOURCE)
	@test "$$(grep -c -E '^module ammanford_bpc\b' $<)" = 1 || { echo "eco: no single module ammanford_bpc in $<"; exit 1; }
	perl -pe 's/^module ammanford_bpc\b/module $(DIE)/' $< > $@.new
	@mv $@.new $@
	@echo "eco: release 2.1's netlist with the top $(DIE) in $@"
endif

.PHONY: no-clear-netlist
no-clear-netlist: $(NO_CLEAR_NETLIST)
