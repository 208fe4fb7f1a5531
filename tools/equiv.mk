# Equivalence of the synthesized netlist with the RTL

EQUIV_DIR ?= $(DIE_BUILD)/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# slow corner of the cells, the pads and the die's SRAMs
EQUIV_LIBERTY := \
  $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(DESIGN_MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
comma := ,
space := $(subst ,, )

.PHONY: equiv
equiv: $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/inputs/reference.v $(EQUIV_DIR)/inputs/netlist.v
	@echo "equiv: $(EQUIV_NETLIST) against the RTL, log $(EQUIV_DIR)/eqcheck.log"
	cd $(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "equiv: exit $$status"; test $$status -eq 0

# The reference leaves out scan_out, which the stitched chains drive in a
# netlist after scan, and keeps every pad, as synthesis does.
$(EQUIV_DIR)/inputs/reference.v: $(DESIGN_FILE) $(RTL_FILES)
	mkdir -p $(@D)
	$(SYNTH) ref --top $(DIE) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out --all-boxes \
	  --findings $(@D)/reference.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

# Copy the netlist with scan_out turned into a wire, as in the reference,
# and the synthesis stages beside it.
$(EQUIV_DIR)/inputs/netlist.v: $(EQUIV_NETLIST)
	mkdir -p $(@D)
	perl -0pe 's/(module\s+$(DIE)\s*\([^;]*?),\s*scan_out\b/$$1/; s/\boutput\s+(\[3:0\]\s*)?scan_out\s*;/wire $$1scan_out;/' $< > $@
	grep -q 'wire \[3:0\] scan_out;' $@
	rm -rf $(@D)/stages
	cp -r $(SYNTH_DIR)/stages $(@D)/stages

# eqcheck refuses paths through a symbolic link, and build/ is one, so the
# job names its libraries by their real paths.
$(EQUIV_DIR)/job.yaml: tools/eqcheck_job.yaml $(DESIGN_FILE)
	mkdir -p $(@D)
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBERTY),'$(realpath $(lib))'))|" \
	    -e "s|@TOP@|$(DIE)|g" -e "s|@THREADS@|$(THREADS)|" $< > $@
