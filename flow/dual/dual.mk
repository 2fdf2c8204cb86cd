# LAYOUT OF THE TWO-UNIT TOP
.PHONY: dual-floorplan dual-global

dual-floorplan: $(DUAL_BUILD)/2_floorplan.odb
dual-global: $(DUAL_BUILD)/4_1_global.odb

$(DUAL_STAMPS)/2_floorplan: $(DUAL_STAMPS)/synth $(DUAL_FUNC_SDC) flow/setup.tcl flow/config.tcl flow/dual/config.tcl \
        flow/dual/floorplan.tcl flow/macros.tcl flow/keepout.tcl flow/pins.tcl flow/dual/pdn.tcl $(PARTITION_LEF) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(DUAL_BUILD)/2_floorplan.odb: $(DUAL_STAMPS)/2_floorplan | $(DUAL_BUILD)/synth.v
	@test -s $(PARTITION_LEF) || { echo "FAIL  no partition abstract at $(PARTITION_LEF)"; exit 1; }
	$(DUAL_LAYOUT) flow/dual/floorplan.tcl > $(DUAL_BUILD)/2_floorplan.log 2>&1; status=$$?; \
	    grep -E "^(partition|cells|die|partition strap)|PSM-00" $(DUAL_BUILD)/2_floorplan.log; \
	    if [ $$status -ne 0 ]; then tail -30 $(DUAL_BUILD)/2_floorplan.log; exit $$status; fi

# The one-unit product's scan swap and global placement serve the top unchanged
define dual_step
	@start=$$(date +%s); $(DUAL_LAYOUT) $(1) > $(DUAL_BUILD)/$(2).log 2>&1; status=$$?; \
	    echo "$(2) $$(( $$(date +%s) - start )) s" >> $(DUAL_BUILD)/runtimes.txt; \
	    grep -E "^(scan flops|wrote)" $(DUAL_BUILD)/$(2).log; \
	    if [ $$status -ne 0 ]; then tail -30 $(DUAL_BUILD)/$(2).log; exit $$status; fi
endef

$(DUAL_STAMPS)/3_scan: $(DUAL_STAMPS)/2_floorplan flow/scan_swap.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(DUAL_STAMPS)/4_1_global: $(DUAL_STAMPS)/3_scan flow/place_global.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(DUAL_BUILD)/3_scan.odb: $(DUAL_STAMPS)/3_scan | $(DUAL_BUILD)/2_floorplan.odb
	$(call dual_step,flow/scan_swap.tcl,3_scan)

$(DUAL_BUILD)/4_1_global.odb: $(DUAL_STAMPS)/4_1_global | $(DUAL_BUILD)/3_scan.odb
	$(call dual_step,flow/place_global.tcl,4_1_global)

# CI
# The top is built as far as it goes, global placement for now, and its constraints are held by the early
# sign-off on its synthesized netlist, with the partition's views from its routed layout
.PHONY: ci-dual dual-early
dual-early: $(DUAL_BUILD)/synth.v unit-views
	signoff run signoff/ifd_dual.toml --early $(DUAL_BUILD)/synth.v --out build/signoff-early-dual

ci-dual:
	$(MAKE) LAYOUT_THREADS=4 SYNTH_THREADS=4 dual-global dual-early

# PROBE ROUTE
# Not part of the flow: a global route of the legalized global placement, to judge the floorplan
.PHONY: dual-probe-route
dual-probe-route: $(DUAL_BUILD)/4_1_global.odb
	$(DUAL_LAYOUT) flow/dual/probe_route.tcl > $(DUAL_BUILD)/probe_route.log 2>&1; status=$$?; \
	    grep -E "GRT-9011|GRT-9012|^Total" $(DUAL_BUILD)/probe_route.log; \
	    if [ $$status -ne 0 ]; then tail -30 $(DUAL_BUILD)/probe_route.log; exit $$status; fi
