BUILD := build/ifd
RTL := $(wildcard rtl/*.sv)
FUNC_SDC := constraints/ifd_func.sdc
SHIFT_SDC := constraints/ifd_shift.sdc
FLOW_COMMON := flow/setup.tcl flow/config.tcl
STITCHED := 4_3_stitched

include tools/tools.mk

.PHONY: synth floorplan place cts image check spares early equiv signoff-ci ci sizes model-check doc-image stage-check
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/placed.def
cts: $(BUILD)/5_cts.odb
image: $(BUILD)/placed.png
equiv: $(EQUIV_DIR)/pass

# LAYOUT STEPS
# Each step reads the database of the one before and writes its own, so a change restarts the flow there
define layout_step
	@mkdir -p $(BUILD)
	@start=$$(date +%s); $(LAYOUT) $(1) > $(BUILD)/$(2).log 2>&1; status=$$?; \
	    echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/runtimes.txt; \
	    grep -E "^(cells|lane channel|scan flops|core flops|spare|worst slack|tns|before timing|placed$$|Design area|region|clock (clk|reg_clk)|register latency|.* on clknet|global route$$|repaired$$|routed$$|final$$|(VDD|VSS) sources)|GRT-9011|ANT-000|DRT-9903|DRT-9910" $(BUILD)/$(2).log; \
	    if [ $$status -ne 0 ]; then tail -30 $(BUILD)/$(2).log; exit $$status; fi
endef

$(BUILD)/2_floorplan.odb: $(BUILD)/synth.v $(FUNC_SDC) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl \
        flow/keepout.tcl flow/pins.tcl flow/pdn.tcl
	$(call layout_step,flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb flow/scan_swap.tcl
	$(call layout_step,flow/scan_swap.tcl,3_scan)

$(BUILD)/4_1_global.odb: $(BUILD)/3_scan.odb flow/place_global.tcl
	$(call layout_step,flow/place_global.tcl,4_1_global)

$(BUILD)/4_2_spares.odb: $(BUILD)/4_1_global.odb flow/spares.tcl
	$(call layout_step,flow/spares.tcl,4_2_spares)

$(BUILD)/4_3_stitched.odb: $(BUILD)/4_2_spares.odb flow/scan_stitch.tcl
	$(call layout_step,flow/scan_stitch.tcl,4_3_stitched)

$(BUILD)/placed.def: $(BUILD)/4_3_stitched.odb flow/place.tcl
	$(call layout_step,flow/place.tcl,4_4_placed)

$(BUILD)/5_cts.odb: $(BUILD)/placed.def flow/cts.tcl flow/clock_report.tcl
	$(call layout_step,flow/cts.tcl,5_cts)

$(BUILD)/placed.png: $(BUILD)/placed.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ openroad -exit -no_init flow/image.tcl > $(BUILD)/image.log 2>&1
	test -s $@

# The README's picture, committed with this rule as its generator
doc-image: $(BUILD)/placed.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=doc/images/placed.png IMAGE_WIDTH=600 \
	    openroad -exit -no_init flow/image.tcl > $(BUILD)/doc_image.log 2>&1
	test -s doc/images/placed.png

# CHECKS
check: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --config flow/config.tcl --start $(BUILD)/3_scan.def $(BUILD)/placed.def

spares: $(BUILD)/placed.def
	python3 scripts/check_spares.py --config flow/config.tcl --map $(BUILD)/spares.csv $(BUILD)/placed.def

early: $(BUILD)/placed.def
	signoff run signoff/ifd.toml --early $(BUILD)/placed.def --out build/signoff-early

CI_CHECKS ?= lock,design,bench,mutants

signoff-ci:
	signoff run signoff/ifd.toml --only $(CI_CHECKS) --out build/signoff-ci

# MODEL
model-check:
	mkdir -p build
	python3 -m pytest -q model/test_model.py
	python3 model/convergence.py > build/convergence.txt
	tail -12 build/convergence.txt

# A stage's negative slack fails unless signoff/pending lists it under the stage's key
stage-check: $(BUILD)/placed.def
	python3 scripts/check_stage.py $(BUILD)/4_4_placed.log placed_setup

ci: model-check signoff-ci xcheck place image check spares stage-check scan-sim early equiv
