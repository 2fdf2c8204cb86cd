# Commands and rules that name the team's synthesis, layout and equivalence tools. The Makefile includes this
# file and names none of them.

SYNTH_THREADS ?= 4

# Empty: the RTL's own default, which sign-off also reads
ROT_UNITS ?=

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# The layout tool's own messages that each step's summary shows: the tightest global-route area, antenna
# repair and the detailed router's result
LAYOUT_MESSAGES := |GRT-9011|ANT-000|DRT-9903|DRT-9910

# One layout step
LAYOUT = BUILD_DIR=$(BUILD) SDC_FILE=$(FUNC_SDC) laypnr -exit

# SYNTHESIS
$(STAMPS)/synth: $(RTL) $(FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),ROT_UNITS=$(ROT_UNITS) SYNTH_THREADS=$(SYNTH_THREADS))

$(BUILD)/synth.v: $(STAMPS)/synth
	mkdir -p $(BUILD)
	gatesyn tools/synth.tcl out=$(BUILD) $(if $(ROT_UNITS),rot_units=$(ROT_UNITS)) threads=$(SYNTH_THREADS) sdc=$(FUNC_SDC) \
	    2>&1 | tee $(BUILD)/synth.log
	test -s $@

# Cell counts for each number of rotation units, for the choice of ROT_UNITS
sizes: $(RTL) $(FUNC_SDC) tools/synth.tcl
	for units in 4 3 2; do \
	    gatesyn tools/synth.tcl out=$(BUILD)/size_$$units rot_units=$$units threads=$(SYNTH_THREADS) \
	        sdc=$(FUNC_SDC) > $(BUILD)/size_$$units.log 2>&1 || exit 1; \
	    echo "ROT_UNITS=$$units: `grep -o 'FLOW-040\] [0-9]* cells' $(BUILD)/size_$$units.log`"; \
	done

# EQUIVALENCE
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real build folder with
# copies of its inputs one folder below
EQUIV_DIR = $(BUILD)/equiv

$(STAMPS)/equiv: $(STAMPS)/synth tools/equiv.yaml FORCE
	$(call stamp,$(filter-out FORCE,$^),ROT_UNITS=$(ROT_UNITS) SYNTH_THREADS=$(SYNTH_THREADS))

$(EQUIV_DIR)/pass: $(STAMPS)/equiv | $(BUILD)/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top ifd $(if $(ROT_UNITS),-G ROT_UNITS=$(ROT_UNITS)) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(sort $(RTL))
	cp $(BUILD)/synth.v $(EQUIV_DIR)/in/synth.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	    tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd `realpath $(EQUIV_DIR)` && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status
	touch $@

# RESET CHECK
# Four-state run of the top from unknown flops and memories, outside sign-off
.PHONY: xcheck
xcheck:
	tools/xcheck/xcheck.sh build/xcheck

# SCAN SHIFT
# Chains traced in the netlist of the stitched layout and a pattern shifted through each, outside sign-off.
# SCAN_LAYOUT can name the placed DEF instead, once it is built.
# STITCHED names the layout step that stitches the chains; the Makefile sets it.
STITCHED ?= 4_2_stitched
SCAN_LAYOUT ?= $(BUILD)/$(STITCHED).def

.PHONY: scan-sim
scan-sim: $(BUILD)/$(STITCHED).odb
	tools/scan/scan_sim.sh $(SCAN_LAYOUT) build/scan

FORCE:

comma := ,
space := $(subst ,, )
