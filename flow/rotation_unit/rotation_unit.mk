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
