BUILD := build/ifd
RTL := $(wildcard rtl/*.sv)
FUNC_SDC := constraints/ifd_func.sdc
SHIFT_SDC := constraints/ifd_shift.sdc
FLOW_COMMON = flow/setup.tcl flow/config.tcl $(LAYOUT_HOOKS)
STITCHED := 4_3_stitched
STAMPS := $(BUILD)/stamps
ECO := build/ifd_eco
ECO_SRC := $(ECO)/src
ECO_STAMPS := $(ECO)/stamps

# Runs repeat exactly only at a fixed thread count, so the count is a setting of every layout stage
LAYOUT_THREADS ?= 4
export LAYOUT_THREADS
LAYOUT_SETTINGS = LAYOUT_THREADS=$(LAYOUT_THREADS)

include tools/tools.mk

# TWO-UNIT DERIVATIVE
include flow/dual/dual.mk

.PHONY: synth floorplan place cts route gds image check spares route-check early equiv equiv-layout signoff-ci ci sizes \
    signoff-ci-dual ci-one-unit ci-derivative \
    model-check doc-image stage-check signoff power-check bench-units bench-acc-ctrl views area area-check power-estimate \
    power-table path-classes
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/placed.def
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/final.def
gds: $(BUILD)/final.gds
image: $(BUILD)/layout.png
equiv: $(EQUIV_DIR)/pass
equiv-layout: $(LAYOUT_EQUIV_DIR)/pass

# CONTENT STAMPS
# A stage's stamp holds the checksums of what it reads (its scripts, the stamp of the stage before and its
# settings), and is rewritten only when that content changes. Stages depend on stamps, never on dates, so a
# fresh checkout over a kept build folder redoes nothing, and a changed script redoes its stage and those after.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "settings $(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

# LAYOUT STEPS
# Each step reads the database of the one before and writes its own, so a change restarts the flow there
define layout_step
	@mkdir -p $(BUILD)
	@start=$$(date +%s); $(LAYOUT) $(1) > $(BUILD)/$(2).log 2>&1; status=$$?; \
	    echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/runtimes.txt; \
	    grep -E "^(cells|lane channel|starting utilization|scan flops|core flops|spare|worst slack|tns|before timing|placed$$|Design area|region|clock (clk|reg_clk)|register latency|.* on clknet|global route$$|repaired$$|routed$$|final$$|(VDD|VSS) sources|memory lead .*|slack from .*)$(LAYOUT_MESSAGES)" $(BUILD)/$(2).log; \
	    if [ $$status -ne 0 ]; then tail -30 $(BUILD)/$(2).log; exit $$status; fi
endef

$(STAMPS)/2_floorplan: $(STAMPS)/synth $(FUNC_SDC) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/keepout.tcl \
        flow/pins.tcl flow/pdn.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(STAMPS)/3_scan: $(STAMPS)/2_floorplan flow/scan_swap.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(STAMPS)/4_1_global: $(STAMPS)/3_scan flow/place_global.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(STAMPS)/4_2_spares: $(STAMPS)/4_1_global flow/spares.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(STAMPS)/4_3_stitched: $(STAMPS)/4_2_spares flow/scan_stitch.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(STAMPS)/4_4_placed: $(STAMPS)/4_3_stitched flow/place.tcl flow/memory_ties.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(STAMPS)/5_cts: $(STAMPS)/4_4_placed flow/cts.tcl flow/clock_report.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(STAMPS)/6_1_groute: $(STAMPS)/5_cts flow/groute.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(STAMPS)/6_2_route: $(STAMPS)/6_1_groute flow/route.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(STAMPS)/6_3_eco: $(STAMPS)/6_2_route flow/route_eco.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(STAMPS)/6_4_final: $(STAMPS)/6_3_eco flow/finish.tcl flow/clock_report.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(STAMPS)/gds: $(STAMPS)/6_4_final flow/gds.py FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(STAMPS)/power_sources: $(STAMPS)/6_4_final flow/power_sources.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan | $(BUILD)/synth.v
	$(call layout_step,flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_scan.odb: $(STAMPS)/3_scan | $(BUILD)/2_floorplan.odb
	$(call layout_step,flow/scan_swap.tcl,3_scan)

$(BUILD)/4_1_global.odb: $(STAMPS)/4_1_global | $(BUILD)/3_scan.odb
	$(call layout_step,flow/place_global.tcl,4_1_global)

$(BUILD)/4_2_spares.odb: $(STAMPS)/4_2_spares | $(BUILD)/4_1_global.odb
	$(call layout_step,flow/spares.tcl,4_2_spares)

$(BUILD)/4_3_stitched.odb: $(STAMPS)/4_3_stitched | $(BUILD)/4_2_spares.odb
	$(call layout_step,flow/scan_stitch.tcl,4_3_stitched)

$(BUILD)/placed.def: $(STAMPS)/4_4_placed | $(BUILD)/4_3_stitched.odb
	$(call layout_step,flow/place.tcl,4_4_placed)

$(BUILD)/5_cts.odb: $(STAMPS)/5_cts | $(BUILD)/placed.def
	$(call layout_step,flow/cts.tcl,5_cts)

$(BUILD)/6_1_groute.odb: $(STAMPS)/6_1_groute | $(BUILD)/5_cts.odb
	$(call layout_step,flow/groute.tcl,6_1_groute)

$(BUILD)/6_2_route.odb: $(STAMPS)/6_2_route | $(BUILD)/6_1_groute.odb
	$(call layout_step,flow/route.tcl,6_2_route)

$(BUILD)/6_3_eco.odb: $(STAMPS)/6_3_eco | $(BUILD)/6_2_route.odb
	$(call layout_step,flow/route_eco.tcl,6_3_eco)

$(BUILD)/final.def: $(STAMPS)/6_4_final | $(BUILD)/6_3_eco.odb
	$(call layout_step,flow/finish.tcl,6_4_final)

# The cells' and memories' drawn layouts merged under the routed DEF
$(BUILD)/final.gds: $(STAMPS)/gds | $(BUILD)/final.def
	klayout -zz -r flow/gds.py -rd layout_def=$(BUILD)/final.def -rd out=$@ > $(BUILD)/gds.log 2>&1; status=$$?; tail -3 $(BUILD)/gds.log; exit $$status

# Sign-off's supply sources, where the chip's TopMetal2 straps cross the block's TopMetal1 straps
$(BUILD)/power_sources.toml: $(STAMPS)/power_sources | $(BUILD)/final.def
	$(call layout_step,flow/power_sources.tcl,power_sources)

# PICTURES
# Standard cells shaded by unit, with the macros, the monitor keep-out, the spare clusters and the pin sides
$(STAMPS)/image: $(STAMPS)/6_4_final flow/image_units.py flow/config.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(BUILD)/layout.png: $(STAMPS)/image | $(BUILD)/final.def
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/image_units.py -rd layout_def=$(BUILD)/final.def \
	    -rd out=$@ > $(BUILD)/image.log 2>&1
	test -s $@

# The README's picture, committed with this rule as its generator
doc-image: $(BUILD)/layout.png
	cp $< doc/images/placed.png

# CHECKS
check: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --config flow/config.tcl --start $(BUILD)/3_scan.def $(BUILD)/placed.def

spares: $(BUILD)/final.def
	python3 scripts/check_spares.py --config flow/config.tcl --map $(BUILD)/spares.csv $(BUILD)/final.def

# The routed layout fails on a router violation or negative hold slack, and on negative setup slack that
# signoff/pending does not list
route-check: $(BUILD)/final.def
	python3 scripts/check_stage.py $(BUILD)/6_4_final.log routed_setup --memory-lead --path-from rpt_ready
	@if [ -s $(BUILD)/6_4_final_drc.rpt ]; then echo "FAIL  router violations in $(BUILD)/6_4_final_drc.rpt"; exit 1; fi
	@awk '/^worst slack min/ { hold = $$4 } END { if (hold == "") { print "FAIL  no hold slack"; exit 1 } \
	    printf "%s  hold %.3f ns\n", hold < 0 ? "FAIL" : "pass", hold; exit hold < 0 }' \
	    $(BUILD)/6_4_final.log

early: $(BUILD)/placed.def
	signoff run signoff/ifd.toml --early $(BUILD)/placed.def --out build/signoff-early

CI_CHECKS ?= lock,design,bench,coverage,mutants

# Functional checks of the one-unit product and of the derivative
signoff-ci:
	signoff run signoff/ifd.toml --only $(CI_CHECKS) --out build/signoff-ci

signoff-ci-dual:
	signoff run signoff/ifd_dual.toml --only $(CI_CHECKS) --out build/signoff-ci-dual
	signoff run signoff/ifd_rotation_unit.toml --only lock,design,bench --out build/signoff-ci-unit

# The supply sources in the sign-off configuration are a copy of the list that the routed layout gives
power-check: $(BUILD)/power_sources.toml
	python3 scripts/check_power_sources.py --config signoff/ifd.toml --built $<

# CELL AREA
# Cells and area of each stage by unit and class, read from the stage databases and never written. The target
# builds nothing, so that BUILD may name the layout of another checkout, with AREA_DIR taking the tables.
AREA_STAGES := synth 4_4_placed 5_cts 6_1_groute 6_4_final
AREA_DIR ?= $(BUILD)
AREA_BASELINE := runs/area_1.1.csv

area:
	@mkdir -p $(AREA_DIR)
	@rm -f $(AREA_DIR)/area.csv
	@for stage in $(AREA_STAGES); do \
	    AREA_STAGE=$$stage AREA_CSV=$(AREA_DIR)/area_$$stage.csv $(LAYOUT) flow/area_report.tcl \
	        > $(AREA_DIR)/area_$$stage.log 2>&1 || { tail -20 $(AREA_DIR)/area_$$stage.log; exit 1; }; \
	    echo "$$stage: `grep -E '^(standard-cell area|repair buffers|unattributed [0-9])' $(AREA_DIR)/area_$$stage.log | \
	        paste -sd ';'`"; \
	done
	@{ echo "# generated by make area from $(BUILD)"; echo "stage,unit,class,cells,area_um2"; \
	    for stage in $(AREA_STAGES); do tail -n +2 $(AREA_DIR)/area_$$stage.csv; done; } > $(AREA_DIR)/area.csv
	@echo "wrote $(AREA_DIR)/area.csv"

# The routed standard-cell area must be at most 1.05 of release 1.1's, which closed at the longer period,
# unless signoff/pending lists the miss under the key area
area-check: area
	python3 scripts/area_table.py --max-area-ratio 1.05 --key area $(AREA_BASELINE) $(AREA_DIR)/area.csv

# POWER ESTIMATE
# The workload's activity on one stage's layout at the typical corner, outside CI and sign-off. BUILD may name
# another build folder, which is only read, and POWER_DIR then names where the report goes.
STAGE ?= 4_4_placed
POWER_DIR ?= $(BUILD)

power-estimate: $(ACTIVITY)
	@mkdir -p $(POWER_DIR)
	@start=$$(date +%s); STAGE=$(STAGE) ACTIVITY=$(ACTIVITY) POWER_DIR=$(POWER_DIR) $(LAYOUT) flow/power_estimate.tcl \
	    > $(POWER_DIR)/power_$(STAGE).txt 2>&1; status=$$?; \
	    echo "power estimate of $(STAGE) $$(( $$(date +%s) - start )) s"; \
	    grep -E "^(parasitics|activity|annotated|logic evaluated|(total|sequential|combinational|clock|macro) +[0-9.]+ mW)" \
	        $(POWER_DIR)/power_$(STAGE).txt; \
	    sed -n '/^class /,/^$$/p' $(POWER_DIR)/power_$(STAGE).txt; \
	    if [ $$status -ne 0 ]; then tail -5 $(POWER_DIR)/power_$(STAGE).txt; exit $$status; fi

# POWER TABLE
# Sign-off's power of the final layout by cell class and by unit: the estimate's classes of the final stage
# joined with the instance list of a sign-off run (SIGNOFF_DIR), outside CI
SIGNOFF_DIR ?= build/signoff
POWER_LABEL ?= ifd

power-table:
	$(MAKE) power-estimate STAGE=6_4_final POWER_DIR=$(BUILD)/power_table
	python3 scripts/power_table.py "$(POWER_LABEL)=$(BUILD)/power_table/power_6_4_final.tsv,$(SIGNOFF_DIR)/power/instances.tsv" \
	    > $(BUILD)/power_table.rst
	@echo "wrote $(BUILD)/power_table.rst"

# PATH CLASSES
# The failing setup endpoints of one stage at a study period of clk, grouped by unit and path class, outside CI
STUDY_PERIOD ?= 5.88
STUDY_STAGE ?= 6_4_final
STUDY_DIR = $(BUILD)/study_$(STUDY_PERIOD)

path-classes:
	@test -f $(BUILD)/$(STUDY_STAGE).odb || { echo "FAIL  no $(BUILD)/$(STUDY_STAGE).odb"; exit 1; }
	mkdir -p $(STUDY_DIR)
	sed -E 's/^(create_clock -name clk -period )[0-9.]+/\1$(STUDY_PERIOD)/' $(FUNC_SDC) > $(STUDY_DIR)/func.sdc
	grep -q "^create_clock -name clk -period $(STUDY_PERIOD) " $(STUDY_DIR)/func.sdc
	STUDY_SDC=$(STUDY_DIR)/func.sdc STUDY_STAGE=$(STUDY_STAGE) STUDY_OUT=$(STUDY_DIR)/$(STUDY_STAGE).csv \
	    $(LAYOUT) flow/path_classes.tcl > $(STUDY_DIR)/$(STUDY_STAGE).log 2>&1 || { tail -20 $(STUDY_DIR)/$(STUDY_STAGE).log; exit 1; }
	grep -E "^(clk period|worst slack|tns|failing endpoints)" $(STUDY_DIR)/$(STUDY_STAGE).log
	python3 scripts/path_classes.py $(STUDY_DIR)/$(STUDY_STAGE).csv \
	    --title "Failing setup endpoints of $(STUDY_STAGE) at $(STUDY_PERIOD) ns" > $(STUDY_DIR)/$(STUDY_STAGE).rst
	@echo "wrote $(STUDY_DIR)/$(STUDY_STAGE).rst"

# BENCH AT OTHER UNIT COUNTS
# The testbench at two and four rotation units, against the model's cases for each, outside sign-off
bench-units:
	status=0; for units in 2 4; do tools/bench/units.sh $$units build/units/units_$$units || status=1; done; exit $$status

# UNIT BENCH OF THE ACCUMULATOR CONTROL
# Each window's saturated bit with the overflow early, late or absent, outside sign-off
bench-acc-ctrl:
	tools/bench/acc_ctrl.sh build/bench_acc_ctrl

# HAND-OFF VIEWS
# The views of each revision's final layout, made from build/REVISION in VIEWS_DIR/REVISION: ifd is the base,
# and ifd_eco the respin
VIEWS_DIR ?= build/views
REVISIONS ?= ifd ifd_eco
VIEW_FILES := ifd.gds ifd.lef ifd.v ifd_pg.v ifd_func.sdc ifd_shift.sdc ifd_func_no_drive.sdc \
    ifd_slow.lib ifd_typ.lib ifd_fast.lib ifd_slow.spef ifd_typ.spef ifd_fast.spef

views: $(foreach revision,$(REVISIONS),$(addprefix $(VIEWS_DIR)/$(revision)/,$(VIEW_FILES) checked))

# One layout session: LAYOUT reads the revision's folder, and the script writes into the views folder
define view_step
	@start=$$(date +%s); VIEWS_DIR=$(@D) $(3) $(LAYOUT) $(1) > $(@D)/$(2).log 2>&1; status=$$?; \
	    echo "$(2) $$(( $$(date +%s) - start )) s" >> $(@D)/runtimes.txt; \
	    grep -E "^(corner|worst slack)" $(@D)/$(2).log; \
	    if [ $$status -ne 0 ]; then tail -30 $(@D)/$(2).log; exit $$status; fi
endef

$(VIEWS_DIR)/%/ifd.lef $(VIEWS_DIR)/%/ifd_pg.v $(VIEWS_DIR)/%/ifd_slow.lib $(VIEWS_DIR)/%/ifd_typ.lib \
    $(VIEWS_DIR)/%/ifd_fast.lib: private BUILD = build/$*
$(VIEWS_DIR)/%/ifd_slow.lib $(VIEWS_DIR)/%/ifd_typ.lib $(VIEWS_DIR)/%/ifd_fast.lib: \
    private FUNC_SDC = $(VIEWS_DIR)/$*/ifd_func_no_drive.sdc

# LAYOUT AND NETLISTS
$(VIEWS_DIR)/%/ifd.gds: build/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%/ifd.v: build/%/final.v build/%/final.def
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%/ifd.lef $(VIEWS_DIR)/%/ifd_pg.v: build/%/final.def flow/views_abstract.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	$(call view_step,flow/views_abstract.tcl,abstract)

# CONSTRAINTS
$(VIEWS_DIR)/%/ifd_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%/ifd_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# The chip times its own drivers, so the timing views are written without the block's assumed driving cell
$(VIEWS_DIR)/%/ifd_func_no_drive.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	! grep -n set_driving_cell $@

# PARASITICS
$(VIEWS_DIR)/%/ifd_slow.spef: build/%/extracted_slow.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%/ifd_fast.spef: build/%/extracted_fast.spef
	@mkdir -p $(@D)
	cp $< $@

# The flow writes one extraction for both corners, with only the capacitance unit scaled. Typical is that
# extraction at the nominal unit.
$(VIEWS_DIR)/%/ifd_typ.spef: build/%/extracted_slow.spef
	@mkdir -p $(@D)
	sed '1,20s/^\*C_UNIT .* PF$$/*C_UNIT 1 PF/' $< > $@
	head -20 $@ | grep -qx '\*C_UNIT 1 PF'

# TIMING VIEWS
# Each corner in a session of its own
$(VIEWS_DIR)/%/ifd_slow.lib: $(VIEWS_DIR)/%/ifd_slow.spef $(VIEWS_DIR)/%/ifd_func_no_drive.sdc build/%/final.def \
        flow/views_timing.tcl
	$(call view_step,flow/views_timing.tcl,timing_slow,CORNER=slow)

$(VIEWS_DIR)/%/ifd_typ.lib: $(VIEWS_DIR)/%/ifd_typ.spef $(VIEWS_DIR)/%/ifd_func_no_drive.sdc build/%/final.def \
        flow/views_timing.tcl
	$(call view_step,flow/views_timing.tcl,timing_typ,CORNER=typ)

$(VIEWS_DIR)/%/ifd_fast.lib: $(VIEWS_DIR)/%/ifd_fast.spef $(VIEWS_DIR)/%/ifd_func_no_drive.sdc build/%/final.def \
        flow/views_timing.tcl
	$(call view_step,flow/views_timing.tcl,timing_fast,CORNER=fast)

# CHECKS
# Each view is read back: the netlists linked by Liberty, the abstract against the netlist's ports and the die,
# and the timing views against each other's corners. The netlists are linked in OpenSTA, because the layout
# tool stops printing link messages after 1,000, and the fill cells' supply pins alone give more, so a fault
# among them would go unseen.
$(VIEWS_DIR)/%/checked: private BUILD = build/$*
$(VIEWS_DIR)/%/checked: $(addprefix $(VIEWS_DIR)/%/,$(VIEW_FILES)) flow/views_check.tcl flow/views_netlists.tcl \
        flow/config.tcl
	VIEWS_DIR=$(@D) sta -no_init -exit flow/views_netlists.tcl > $(@D)/check_netlists.log 2>&1; \
	    status=$$?; grep -E "^(pass|FAIL)" $(@D)/check_netlists.log; \
	    if [ $$status -ne 0 ]; then tail -3 $(@D)/check_netlists.log; exit $$status; fi
	VIEWS_DIR=$(@D) $(LAYOUT) flow/views_check.tcl > $(@D)/check.log 2>&1; \
	    status=$$?; grep -E "^(pass|FAIL|note|arc|Reg|period|width)" $(@D)/check.log; \
	    if [ $$status -ne 0 ]; then tail -3 $(@D)/check.log; exit $$status; fi
	touch $@

# RESPIN
# The metal-only respin is a script on the base's final database, in its own folder. Its sources are the frozen
# RTL, bench and cases with the patches of eco/ applied to a copy.
.PHONY: eco eco-src eco-synth eco-route eco-gds eco-xor eco-map eco-equiv eco-bench eco-check eco-spares \
    eco-power-check eco-signoff

eco: $(ECO)/final.gds $(ECO)/synth.v $(ECO)/design.json
eco-src: $(ECO)/design.json
eco-synth: $(ECO)/synth.v
eco-route: $(ECO)/final.def
eco-gds: $(ECO)/final.gds
eco-xor: $(ECO)/xor.csv
eco-map: $(ECO)/spare_map.csv
eco-equiv: $(ECO_EQUIV_DIR)/pass

ECO_START := $(BUILD)/6_4_final.odb
ECO_SOURCES := $(RTL) $(wildcard tb/*.sv) design.json $(sort $(shell find tests/cases -type f)) \
    $(sort $(wildcard eco/*.patch))

$(ECO_STAMPS)/src: $(ECO_SOURCES) scripts/apply_eco.sh FORCE
	$(call stamp,$(filter-out FORCE,$^),)

# Sign-off reads the sources from the project's root, so its design description names the copy's files by
# their paths from there
$(ECO)/design.json: $(ECO_STAMPS)/src
	scripts/apply_eco.sh $(ECO_SRC) $@

$(ECO_STAMPS)/route: $(STAMPS)/6_4_final $(FLOW_COMMON) flow/eco.tcl flow/eco_gates.txt flow/clock_report.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(ECO_STAMPS)/gds: $(ECO_STAMPS)/route flow/gds.py FORCE
	$(call stamp,$(filter-out FORCE,$^),)

# ECO LAYOUT
# One step on the base's final database: the spare cells are rewired and the touched nets routed again. It
# writes the same final views as the base's last step.
$(ECO)/final.def: private BUILD = $(ECO)
$(ECO)/final.def: private LAYOUT_MESSAGES := $(LAYOUT_MESSAGES)|^(change|endpoint|instances|nets|moved|flag flop at|tight nets|free spares|unit)\b
$(ECO)/final.def: export ECO_BASE = $(ECO_START)
$(ECO)/final.def: $(ECO_STAMPS)/route | $(BUILD)/final.def
	$(call layout_step,flow/eco.tcl,6_4_final)

$(ECO)/final.gds: $(ECO_STAMPS)/gds | $(ECO)/final.def
	klayout -zz -r flow/gds.py -rd layout_def=$(ECO)/final.def -rd out=$@ > $(ECO)/gds.log 2>&1; status=$$?; tail -3 $(ECO)/gds.log; exit $$status

# RESPIN CHECKS
# Base layers of the two revisions' GDS, Activ through Cont, must XOR empty
$(ECO_STAMPS)/xor: $(STAMPS)/gds $(ECO_STAMPS)/gds scripts/xor_base_layers.py FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(ECO)/xor.csv: $(ECO_STAMPS)/xor | $(BUILD)/final.gds $(ECO)/final.gds
	$(PYTHON_EXE) scripts/xor_base_layers.py --base $(BUILD)/final.gds --respin $(ECO)/final.gds --top ifd \
	    --report $@ > $(ECO)/xor.log 2>&1; status=$$?; grep -Ev "^(base layers|read both)" $(ECO)/xor.log; exit $$status

# The spare-cell map, from the two final DEFs, with each change's gate count. A used cell must be on the base's
# list of spares, which the base's spare check writes.
$(ECO_STAMPS)/map: $(STAMPS)/6_4_final $(ECO_STAMPS)/route eco/changes.toml scripts/spare_map.py \
        scripts/check_spares.py flow/config.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(ECO)/spare_map.csv: $(ECO_STAMPS)/map | $(BUILD)/final.def $(ECO)/final.def
	python3 scripts/check_spares.py --config flow/config.tcl --map $(ECO)/base_spares.csv $(BUILD)/final.def \
	    > $(ECO)/base_spares.log 2>&1 || { cat $(ECO)/base_spares.log; exit 1; }
	python3 scripts/spare_map.py --base $(BUILD)/final.def --respin $(ECO)/final.def --changes eco/changes.toml \
	    --spares $(ECO)/base_spares.csv --map $@ > $(ECO)/spare_map.log 2>&1; status=$$?; \
	    grep -Ev "^ +(rewired|removed net)" $(ECO)/spare_map.log; exit $$status

# The base's spare check on the respin, where only the inputs of the spares in the map may have left their ties
eco-spares: $(ECO)/spare_map.csv
	python3 scripts/check_spares.py --config flow/config.tcl --map $(ECO)/spares.csv $(ECO)/final.def \
	    > $(ECO)/spares.log 2>&1; cat $(ECO)/spares.log
	python3 scripts/spare_map.py --base $(BUILD)/final.def --respin $(ECO)/final.def --changes eco/changes.toml \
	    --spares $(ECO)/base_spares.csv --map $(ECO)/spare_map_again.csv --spare-check $(ECO)/spares.log \
	    > $(ECO)/spare_map_again.log 2>&1; status=$$?; grep -E "spare check|^[0-9]+ failed" $(ECO)/spare_map_again.log; \
	    exit $$status

# The respin's layout fails on a router violation or negative hold slack, and on negative setup slack that
# signoff/pending does not list. Its supply sources are the base's.
eco-check: $(ECO)/final.def
	python3 scripts/check_stage.py $(ECO)/6_4_final.log respin_routed_setup --memory-lead --path-from rpt_ready
	@if [ ! -f $(ECO)/6_4_final_drc.rpt ]; then echo "FAIL  no router report $(ECO)/6_4_final_drc.rpt"; exit 1; fi
	@if [ -s $(ECO)/6_4_final_drc.rpt ]; then echo "FAIL  router violations in $(ECO)/6_4_final_drc.rpt"; exit 1; fi
	@awk '/^worst slack min/ { hold = $$4 } END { if (hold == "") { print "FAIL  no hold slack"; exit 1 } \
	    printf "%s  hold %.3f ns\n", hold < 0 ? "FAIL" : "pass", hold; exit hold < 0 }' $(ECO)/6_4_final.log
	@grep -E "^instances .* changed 0$$" $(ECO)/6_4_final.log || { echo "FAIL  the respin changed instances"; exit 1; }

eco-power-check: $(BUILD)/power_sources.toml
	python3 scripts/check_power_sources.py --config signoff/ifd_eco.toml --built $<

# The patched testbench in the simulator, every run that the copy's design.json lists
eco-bench: $(ECO)/design.json
	tools/bench/eco.sh $(ECO_SRC) $(ECO)/bench

# The whole sign-off command on the respin
eco-signoff: eco
	signoff run signoff/ifd_eco.toml --out build/signoff_eco

# RECORDED FIGURES
# Renews both revisions' rows of runs/signoff.csv from the checks that give the recorded figures. Run it only
# after a change that moves those figures, and commit the file with that change: make signoff then holds every
# later rebuild to it.
SIGNOFF_RECORD_CHECKS = design,bench,size,placement,routing,power,slack,sdc,constrained,exceptions,goals

.PHONY: signoff-record
signoff-record: gds
	signoff run signoff/ifd.toml --only $(SIGNOFF_RECORD_CHECKS) --record --out build/signoff_record
	$(MAKE) eco
	signoff run signoff/ifd_eco.toml --only $(SIGNOFF_RECORD_CHECKS) --record --out build/signoff_eco_record

# MODEL
model-check:
	mkdir -p build
	python3 -m pytest -q model/test_model.py
	python3 model/convergence.py > build/convergence.txt
	tail -12 build/convergence.txt

# A stage's negative slack fails unless signoff/pending lists it under the stage's key. Placement and the clock
# stage are held to it; detailed routing's remainder is closed by the routed repair step, which route-check holds.
stage-check: $(BUILD)/placed.def $(BUILD)/5_cts.odb
	python3 scripts/check_stage.py $(BUILD)/4_4_placed.log placed_setup --path-from rpt_ready
	python3 scripts/check_stage.py $(BUILD)/5_cts.log cts_setup --memory-lead --path-from rpt_ready

# The one-unit product and the derivative build side by side. Each keeps its own order, because the stages of
# one level share their stamps, and the top of the derivative follows its partition, whose views it reads.
CI_ONE_UNIT := model-check signoff-ci xcheck bench-acc-ctrl place image check stage-check scan-sim early route-check \
    area-check spares gds equiv equiv-1.2 equiv-layout eco-check eco-equiv

ci:
	$(MAKE) -j 2 ci-one-unit ci-derivative

ci-one-unit:
	$(MAKE) -j 1 $(CI_ONE_UNIT)

ci-derivative:
	$(MAKE) -j 1 signoff-ci-dual ci-unit ci-dual

# The whole sign-off command on the final layout, then the project's own checks of that layout. Outside CI.
# The respin follows: its patches, its ECO and its own sign-off run, and then the checks across both revisions
# and the own checks of the respin. Each whole run has the release bars, so its record check holds the layout's
# figures to the committed runs/signoff.csv, and nothing here writes that file. The release bars leave the kit's
# extra DRC rules out on a block of this size, so each revision's GDS also gets a drc run of its own without
# them. The two drc runs go side by side once both whole runs have ended: one of them (18 GB) beside a whole run
# (23 GB) took more memory than the machine has, and the kernel stopped the whole run. The respin's proofs come
# last.
signoff: gds equiv equiv-1.2 equiv-layout power-check
	$(MAKE) check stage-check route-check spares xcheck bench-acc-ctrl area-check
	$(MAKE) scan-sim SCAN_LAYOUT=$(BUILD)/final.def
	signoff run signoff/ifd.toml --release --out build/signoff
	$(MAKE) eco eco-check eco-power-check
	signoff run signoff/ifd_eco.toml --release --out build/signoff_eco
	$(MAKE) eco-xor eco-map eco-spares eco-bench eco-xcheck eco-scan-sim
	$(call drc_start,signoff/ifd.toml,build/signoff_drc)
	$(call drc_start,signoff/ifd_eco.toml,build/signoff_eco_drc)
	$(call drc_wait,build/signoff_drc)
	$(call drc_wait,build/signoff_eco_drc)
	$(MAKE) eco-equiv

# The drc check alone on one revision's GDS, in the background, and its verdict once it ends
define drc_start
	signoff run $(1) --only drc --out $(2) > $(2).log 2>&1 & echo $$! > $(2).pid
endef

define drc_wait
	@while kill -0 $$(cat $(1).pid) 2> /dev/null; do sleep 30; done
	@grep -E "^(PASS|FAIL) +drc|^SIGNOFF" $(1).log || { tail -5 $(1).log; exit 1; }
	@grep -q "^PASS  drc" $(1).log
endef

# ROTATION UNIT PARTITION
include flow/rotation_unit/rotation_unit.mk
