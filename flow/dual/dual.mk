# LAYOUT OF THE TWO-UNIT TOP
.PHONY: dual-floorplan dual-global

dual-floorplan: $(DUAL_BUILD)/2_floorplan.odb
dual-global: $(DUAL_BUILD)/4_1_global.odb

$(DUAL_STAMPS)/2_floorplan: $(DUAL_STAMPS)/synth $(DUAL_FUNC_SDC) flow/setup.tcl flow/config.tcl $(LAYOUT_HOOKS) flow/dual/config.tcl \
        flow/dual/floorplan.tcl flow/macros.tcl flow/keepout.tcl flow/pins.tcl flow/dual/pdn.tcl $(PARTITION_LEF) \
        $(PARTITION_LIBS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(DUAL_BUILD)/2_floorplan.odb: $(DUAL_STAMPS)/2_floorplan | $(DUAL_BUILD)/synth.v
	@test -s $(PARTITION_LEF) || { echo "FAIL  no partition abstract at $(PARTITION_LEF)"; exit 1; }
	$(DUAL_LAYOUT) flow/dual/floorplan.tcl > $(DUAL_BUILD)/2_floorplan.log 2>&1; status=$$?; \
	    grep -E "^(partition|cells|die|partition strap)|PSM-00" $(DUAL_BUILD)/2_floorplan.log; \
	    if [ $$status -ne 0 ]; then tail -30 $(DUAL_BUILD)/2_floorplan.log; exit $$status; fi

# The one-unit product's scan swap, global placement, spares, placement repair, clock tree, routing and finish
# serve the top, with the partitions' settings from its config; the stitch is the top's own
DUAL_MESSAGES := ^(cells|scan flops|core flops|chain|spare|worst slack|tns|before timing|placed$$|Design area|clock (clk|reg_clk)|partition|u_jacobi.*through|memory lead .*|global route$$|repaired$$|routed$$|final$$|slack from .*|wrote)
define dual_step
	@start=$$(date +%s); $(DUAL_LAYOUT) $(1) > $(DUAL_BUILD)/$(2).log 2>&1; status=$$?; \
	    echo "$(2) $$(( $$(date +%s) - start )) s" >> $(DUAL_BUILD)/runtimes.txt; \
	    grep -E "$(DUAL_MESSAGES)" $(DUAL_BUILD)/$(2).log; \
	    if [ $$status -ne 0 ]; then tail -30 $(DUAL_BUILD)/$(2).log; exit $$status; fi
endef

$(DUAL_STAMPS)/3_scan: $(DUAL_STAMPS)/2_floorplan flow/scan_swap.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(DUAL_STAMPS)/4_1_global: $(DUAL_STAMPS)/3_scan flow/place_global.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(DUAL_STAMPS)/4_2_spares: $(DUAL_STAMPS)/4_1_global flow/spares.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(DUAL_STAMPS)/4_3_stitched: $(DUAL_STAMPS)/4_2_spares flow/dual/scan_stitch.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(DUAL_STAMPS)/4_4_placed: $(DUAL_STAMPS)/4_3_stitched flow/place.tcl flow/memory_ties.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(DUAL_STAMPS)/5_cts: $(DUAL_STAMPS)/4_4_placed flow/cts.tcl flow/clock_report.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(DUAL_STAMPS)/6_1_groute: $(DUAL_STAMPS)/5_cts flow/groute.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(DUAL_STAMPS)/6_2_route: $(DUAL_STAMPS)/6_1_groute flow/route.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(DUAL_STAMPS)/6_3_eco: $(DUAL_STAMPS)/6_2_route flow/route_eco.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(DUAL_STAMPS)/6_4_final: $(DUAL_STAMPS)/6_3_eco flow/finish.tcl flow/clock_report.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(DUAL_BUILD)/3_scan.odb: $(DUAL_STAMPS)/3_scan | $(DUAL_BUILD)/2_floorplan.odb
	$(call dual_step,flow/scan_swap.tcl,3_scan)

$(DUAL_BUILD)/4_1_global.odb: $(DUAL_STAMPS)/4_1_global | $(DUAL_BUILD)/3_scan.odb
	$(call dual_step,flow/place_global.tcl,4_1_global)

$(DUAL_BUILD)/4_2_spares.odb: $(DUAL_STAMPS)/4_2_spares | $(DUAL_BUILD)/4_1_global.odb
	$(call dual_step,flow/spares.tcl,4_2_spares)

$(DUAL_BUILD)/4_3_stitched.odb: $(DUAL_STAMPS)/4_3_stitched | $(DUAL_BUILD)/4_2_spares.odb
	$(call dual_step,flow/dual/scan_stitch.tcl,4_3_stitched)

$(DUAL_BUILD)/placed.def: $(DUAL_STAMPS)/4_4_placed | $(DUAL_BUILD)/4_3_stitched.odb
	$(call dual_step,flow/place.tcl,4_4_placed)

$(DUAL_BUILD)/5_cts.odb: $(DUAL_STAMPS)/5_cts | $(DUAL_BUILD)/placed.def
	$(call dual_step,flow/cts.tcl,5_cts)

$(DUAL_BUILD)/6_1_groute.odb: $(DUAL_STAMPS)/6_1_groute | $(DUAL_BUILD)/5_cts.odb
	$(call dual_step,flow/groute.tcl,6_1_groute)

$(DUAL_BUILD)/6_2_route.odb: $(DUAL_STAMPS)/6_2_route | $(DUAL_BUILD)/6_1_groute.odb
	$(call dual_step,flow/route.tcl,6_2_route)

$(DUAL_BUILD)/6_3_eco.odb: $(DUAL_STAMPS)/6_3_eco | $(DUAL_BUILD)/6_2_route.odb
	$(call dual_step,flow/route_eco.tcl,6_3_eco)

$(DUAL_BUILD)/final.def: $(DUAL_STAMPS)/6_4_final | $(DUAL_BUILD)/6_3_eco.odb
	$(call dual_step,flow/finish.tcl,6_4_final)

.PHONY: dual-place dual-cts dual-groute dual-route dual-final
dual-place: $(DUAL_BUILD)/placed.def
dual-cts: $(DUAL_BUILD)/5_cts.odb
dual-groute: $(DUAL_BUILD)/6_1_groute.odb
dual-route: $(DUAL_BUILD)/6_2_route.odb
dual-final: $(DUAL_BUILD)/final.def

# GDS
# The cells', memories' and partition's layouts merged under the top's routed DEF
PARTITION_GDS ?= build/ifd_rotation_unit/final.gds

$(DUAL_BUILD)/final.gds: $(DUAL_BUILD)/final.def flow/gds.py $(PARTITION_LEF) $(PARTITION_GDS)
	klayout -zz -r flow/gds.py -rd layout_def=$(DUAL_BUILD)/final.def -rd out=$@ \
	    -rd blocks=$(PARTITION_LEF):$(PARTITION_GDS) > $(DUAL_BUILD)/gds.log 2>&1; \
	    status=$$?; tail -3 $(DUAL_BUILD)/gds.log; exit $$status

.PHONY: dual-gds
dual-gds: $(DUAL_BUILD)/final.gds

# PICTURE
# The README's picture of the top, committed with this rule as its generator
.PHONY: dual-image dual-doc-image
dual-image: $(DUAL_BUILD)/layout.png

$(DUAL_BUILD)/layout.png: $(DUAL_BUILD)/final.def flow/image_units.py $(PARTITION_LEF)
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/image_units.py -rd layout_def=$(DUAL_BUILD)/final.def \
	    -rd blocks=$(PARTITION_LEF) -rd out=$@ > $(DUAL_BUILD)/image.log 2>&1
	test -s $@

dual-doc-image: $(DUAL_BUILD)/layout.png
	cp $< doc/images/ifd_dual_layout.png

# CHECKS
# Each memory's lead on its capture registers holds at every stage from the tree on. The routed top fails on a
# router violation or negative hold slack, and on negative setup slack that signoff/pending does not list.
.PHONY: dual-stage-check dual-route-check dual-early dual-early-placed dual-spares
dual-stage-check: $(DUAL_BUILD)/placed.def $(DUAL_BUILD)/5_cts.odb $(DUAL_BUILD)/6_1_groute.odb
	python3 scripts/check_stage.py $(DUAL_BUILD)/4_4_placed.log ifd_dual_placed_setup --path-from rpt_ready
	python3 scripts/check_stage.py $(DUAL_BUILD)/5_cts.log ifd_dual_cts_setup --memory-lead --path-from rpt_ready
	python3 scripts/check_overflow.py $(DUAL_BUILD)/6_1_groute.log ifd_dual_groute_overflow

dual-route-check: $(DUAL_BUILD)/final.def
	python3 scripts/check_stage.py $(DUAL_BUILD)/6_4_final.log ifd_dual_routed_setup --memory-lead --path-from rpt_ready
	@if [ ! -f $(DUAL_BUILD)/6_4_final_drc.rpt ]; then echo "FAIL  no router report"; exit 1; fi
	@if [ -s $(DUAL_BUILD)/6_4_final_drc.rpt ]; then echo "FAIL  router violations in $(DUAL_BUILD)/6_4_final_drc.rpt"; exit 1; fi
	@awk '/^worst slack min/ { hold = $$4 } END { if (hold == "") { print "FAIL  no hold slack"; exit 1 } \
	    printf "%s  hold %.3f ns\n", hold < 0 ? "FAIL" : "pass", hold; exit hold < 0 }' $(DUAL_BUILD)/6_4_final.log

dual-spares: $(DUAL_BUILD)/final.def
	python3 scripts/check_spares.py --config flow/config.tcl --map $(DUAL_BUILD)/spares.csv $(DUAL_BUILD)/final.def

# The top's early sign-off on its synthesized netlist, and on its placement, against the partition's views
dual-early: $(DUAL_BUILD)/synth.v unit-views
	signoff run signoff/ifd_dual.toml --early $(DUAL_BUILD)/synth.v --out build/signoff-early-dual

dual-early-placed: $(DUAL_BUILD)/placed.def unit-views
	signoff run signoff/ifd_dual.toml --early $(DUAL_BUILD)/placed.def --out build/signoff-early-dual-placed

# WIRE ESTIMATES
# The fit of wire resistance and capacitance per layer to the routed top's extraction, from which the top's
# estimate_rc (flow/dual/config.tcl) was taken; it prints the figures and writes nothing
.PHONY: dual-wire-fit
dual-wire-fit: $(DUAL_BUILD)/final.def
	python3 scripts/fit_wire_rc.py $(DUAL_BUILD)/final.def $(DUAL_BUILD)/extracted_slow.spef \
	    --layers "Metal1 Metal2 Metal3 Metal4 Metal5"

# FLAT TIMING
# Both levels' final netlists and the flow's own extraction. A miss fails unless signoff/pending lists it.
.PHONY: dual-flat-timing
dual-flat-timing: $(DUAL_BUILD)/final.def $(UNIT_BUILD)/final.def
	@if $(MAKE) flat-timing; then \
	    if grep -q '^ifd_dual_flat_timing ' signoff/pending; then \
	        echo "FAIL  ifd_dual_flat_timing is listed in signoff/pending but nothing fails: remove the row"; exit 1; fi; \
	elif grep -q '^ifd_dual_flat_timing ' signoff/pending; then \
	    echo "open  ifd_dual_flat_timing: flat timing fails, listed in signoff/pending"; \
	else echo "FAIL  ifd_dual_flat_timing: flat timing fails, not listed in signoff/pending"; exit 1; fi

# CI
# The top is built through routing, after its partition, whose views it reads
.PHONY: ci-dual
ci-dual:
	$(MAKE) LAYOUT_THREADS=4 SYNTH_THREADS=4 dual-early dual-early-placed dual-stage-check dual-route-check \
	    dual-spares dual-gds dual-flat-timing

# PROBE ROUTE
# Not part of the flow: a global route of the legalized global placement, to judge the floorplan
.PHONY: dual-probe-route
dual-probe-route: $(DUAL_BUILD)/4_1_global.odb
	$(DUAL_LAYOUT) flow/dual/probe_route.tcl > $(DUAL_BUILD)/probe_route.log 2>&1; status=$$?; \
	    grep -E "GRT-9011|GRT-9012|^Total" $(DUAL_BUILD)/probe_route.log; \
	    if [ $$status -ne 0 ]; then tail -30 $(DUAL_BUILD)/probe_route.log; exit $$status; fi
