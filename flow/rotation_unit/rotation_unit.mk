# LAYOUT OF THE ROTATION UNIT PARTITION
UNIT_FLOW_COMMON := flow/setup.tcl flow/config.tcl flow/rotation_unit/config.tcl

.PHONY: unit-floorplan unit-abstract-floorplan
unit-floorplan: $(UNIT_BUILD)/2_floorplan.odb
unit-abstract-floorplan: $(UNIT_BUILD)/ifd_rotation_unit_floorplan.lef

define unit_step
	@mkdir -p $(UNIT_BUILD)
	@start=$$(date +%s); $(UNIT_LAYOUT) $(1) > $(UNIT_BUILD)/$(2).log 2>&1; status=$$?; \
	    echo "$(2) $$(( $$(date +%s) - start )) s" >> $(UNIT_BUILD)/runtimes.txt; \
	    grep -E "^(cells|core|starting utilization|respin nets|scan flops|spare|worst slack|tns|pin antennas|placed$$|Design area|clock clk|global route$$|routed$$|final$$)$(LAYOUT_MESSAGES)" $(UNIT_BUILD)/$(2).log; \
	    if [ $$status -ne 0 ]; then tail -30 $(UNIT_BUILD)/$(2).log; exit $$status; fi
endef

$(UNIT_STAMPS)/2_floorplan: $(UNIT_STAMPS)/synth $(UNIT_FUNC_SDC) $(UNIT_FLOW_COMMON) flow/rotation_unit/floorplan.tcl \
        flow/rotation_unit/pins.tcl flow/rotation_unit/pdn.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(UNIT_BUILD)/2_floorplan.odb: $(UNIT_STAMPS)/2_floorplan | $(UNIT_BUILD)/synth.v
	$(call unit_step,flow/rotation_unit/floorplan.tcl,2_floorplan)

$(UNIT_BUILD)/ifd_rotation_unit_floorplan.lef: $(UNIT_BUILD)/2_floorplan.odb flow/rotation_unit/abstract_floorplan.tcl \
        flow/rotation_unit/antenna.tcl
	$(call unit_step,flow/rotation_unit/abstract_floorplan.tcl,abstract_floorplan)

# The flat flow's scan swap and global placement serve the partition unchanged
.PHONY: unit-global
unit-global: $(UNIT_BUILD)/4_1_global.odb

$(UNIT_STAMPS)/3_scan: $(UNIT_STAMPS)/2_floorplan flow/scan_swap.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(UNIT_BUILD)/3_scan.odb: $(UNIT_STAMPS)/3_scan | $(UNIT_BUILD)/2_floorplan.odb
	$(call unit_step,flow/scan_swap.tcl,3_scan)

$(UNIT_STAMPS)/4_1_global: $(UNIT_STAMPS)/3_scan flow/place_global.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(UNIT_BUILD)/4_1_global.odb: $(UNIT_STAMPS)/4_1_global | $(UNIT_BUILD)/3_scan.odb
	$(call unit_step,flow/place_global.tcl,4_1_global)

# Spare cells and global routing are the flat flow's scripts; the stitch, placement repair and clock tree are
# the partition's own, since it has two chains and no memories
.PHONY: unit-place unit-cts unit-groute
unit-place: $(UNIT_BUILD)/4_4_placed.odb
unit-cts: $(UNIT_BUILD)/5_cts.odb
unit-groute: $(UNIT_BUILD)/6_1_groute.odb

$(UNIT_STAMPS)/4_2_spares: $(UNIT_STAMPS)/4_1_global flow/spares.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(UNIT_BUILD)/4_2_spares.odb: $(UNIT_STAMPS)/4_2_spares | $(UNIT_BUILD)/4_1_global.odb
	$(call unit_step,flow/spares.tcl,4_2_spares)

$(UNIT_STAMPS)/4_3_stitched: $(UNIT_STAMPS)/4_2_spares flow/rotation_unit/scan_stitch.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(UNIT_BUILD)/4_3_stitched.odb: $(UNIT_STAMPS)/4_3_stitched | $(UNIT_BUILD)/4_2_spares.odb
	$(call unit_step,flow/rotation_unit/scan_stitch.tcl,4_3_stitched)

$(UNIT_STAMPS)/4_4_placed: $(UNIT_STAMPS)/4_3_stitched flow/rotation_unit/place.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(UNIT_BUILD)/4_4_placed.odb: $(UNIT_STAMPS)/4_4_placed | $(UNIT_BUILD)/4_3_stitched.odb
	$(call unit_step,flow/rotation_unit/place.tcl,4_4_placed)

$(UNIT_STAMPS)/5_cts: $(UNIT_STAMPS)/4_4_placed flow/rotation_unit/cts.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(UNIT_BUILD)/5_cts.odb: $(UNIT_STAMPS)/5_cts | $(UNIT_BUILD)/4_4_placed.odb
	$(call unit_step,flow/rotation_unit/cts.tcl,5_cts)

$(UNIT_STAMPS)/6_1_groute: $(UNIT_STAMPS)/5_cts flow/groute.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(UNIT_BUILD)/6_1_groute.odb: $(UNIT_STAMPS)/6_1_groute | $(UNIT_BUILD)/5_cts.odb
	$(call unit_step,flow/groute.tcl,6_1_groute)

.PHONY: unit-route
unit-route: $(UNIT_BUILD)/6_2_route.odb

$(UNIT_STAMPS)/6_2_route: $(UNIT_STAMPS)/6_1_groute flow/route.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(UNIT_BUILD)/6_2_route.odb: $(UNIT_STAMPS)/6_2_route | $(UNIT_BUILD)/6_1_groute.odb
	$(call unit_step,flow/route.tcl,6_2_route)

# The flat flow's routed repair serves unchanged, and the partition's finish has no report link to time
.PHONY: unit-final
unit-final: $(UNIT_BUILD)/final.def

$(UNIT_STAMPS)/6_3_eco: $(UNIT_STAMPS)/6_2_route flow/route_eco.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(UNIT_BUILD)/6_3_eco.odb: $(UNIT_STAMPS)/6_3_eco | $(UNIT_BUILD)/6_2_route.odb
	$(call unit_step,flow/route_eco.tcl,6_3_eco)

$(UNIT_STAMPS)/6_4_final: $(UNIT_STAMPS)/6_3_eco flow/rotation_unit/finish.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(UNIT_BUILD)/final.def: $(UNIT_STAMPS)/6_4_final | $(UNIT_BUILD)/6_3_eco.odb
	$(call unit_step,flow/rotation_unit/finish.tcl,6_4_final)
