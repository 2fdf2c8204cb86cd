BUILD := build/ifd
RTL := $(wildcard rtl/*.sv)
FUNC_SDC := constraints/ifd_func.sdc
SHIFT_SDC := constraints/ifd_shift.sdc
FLOW_COMMON := flow/setup.tcl flow/config.tcl
STITCHED := 4_3_stitched

include tools/tools.mk

.PHONY: synth floorplan place cts route gds image check spares route-check early equiv signoff-ci ci sizes model-check doc-image stage-check signoff
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/placed.def
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/final.def
gds: $(BUILD)/final.gds
image: $(BUILD)/placed.png
equiv: $(EQUIV_DIR)/pass

# LAYOUT STEPS
# Each step reads the database of the one before and writes its own, so a change restarts the flow there
define layout_step
	@mkdir -p $(BUILD)
	@start=$$(date +%s); $(LAYOUT) $(1) > $(BUILD)/$(2).log 2>&1; status=$$?; \
	    echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/runtimes.txt; \
	    grep -E "^(cells|lane channel|scan flops|core flops|spare|worst slack|tns|before timing|placed$$|Design area|region|clock (clk|reg_clk)|register latency|.* on clknet|global route$$|repaired$$|routed$$|final$$|(VDD|VSS) sources)$(LAYOUT_MESSAGES)" $(BUILD)/$(2).log; \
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

$(BUILD)/6_1_groute.odb: $(BUILD)/5_cts.odb flow/groute.tcl
	$(call layout_step,flow/groute.tcl,6_1_groute)

$(BUILD)/6_2_route.odb: $(BUILD)/6_1_groute.odb flow/route.tcl
	$(call layout_step,flow/route.tcl,6_2_route)

$(BUILD)/6_3_eco.odb: $(BUILD)/6_2_route.odb flow/route_eco.tcl
	$(call layout_step,flow/route_eco.tcl,6_3_eco)

$(BUILD)/final.def: $(BUILD)/6_3_eco.odb flow/finish.tcl flow/clock_report.tcl
	$(call layout_step,flow/finish.tcl,6_4_final)

# The cells' and memories' drawn layouts merged under the routed DEF
$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd layout_def=$< -rd out=$@ > $(BUILD)/gds.log 2>&1; status=$$?; tail -3 $(BUILD)/gds.log; exit $$status

# Sign-off's supply sources, where the chip's TopMetal2 straps cross the block's TopMetal1 straps
$(BUILD)/power_sources.toml: $(BUILD)/final.def flow/power_sources.tcl
	$(call layout_step,flow/power_sources.tcl,power_sources)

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

spares: $(BUILD)/final.def
	python3 scripts/check_spares.py --config flow/config.tcl --map $(BUILD)/spares.csv $(BUILD)/final.def

# The routed layout fails on a router violation or negative hold slack, and on negative setup slack that
# signoff/pending does not list
route-check: $(BUILD)/final.def
	python3 scripts/check_stage.py $(BUILD)/6_4_final.log routed_setup
	@if [ -s $(BUILD)/6_4_final_drc.rpt ]; then echo "FAIL  router violations in $(BUILD)/6_4_final_drc.rpt"; exit 1; fi
	@awk '/^worst slack min/ { hold = $$4 } END { if (hold == "") { print "FAIL  no hold slack"; exit 1 } \
	    printf "%s  hold %.3f ns\n", hold < 0 ? "FAIL" : "pass", hold; exit hold < 0 }' \
	    $(BUILD)/6_4_final.log

early: $(BUILD)/placed.def
	signoff run signoff/ifd.toml --early $(BUILD)/placed.def --out build/signoff-early

CI_CHECKS ?= lock,design,bench,coverage,mutants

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

ci: model-check signoff-ci xcheck place image check stage-check scan-sim early route-check spares gds equiv

# The whole sign-off command on the final layout, then the project's own checks of that layout. Outside CI.
signoff: gds equiv
	signoff run signoff/ifd.toml --out build/signoff
	$(MAKE) check stage-check route-check spares xcheck
	$(MAKE) scan-sim SCAN_LAYOUT=$(BUILD)/final.def
