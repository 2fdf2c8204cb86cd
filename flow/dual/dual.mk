# LAYOUT OF THE TWO-UNIT TOP
.PHONY: dual-floorplan

dual-floorplan: $(DUAL_BUILD)/2_floorplan.odb

$(DUAL_STAMPS)/2_floorplan: $(DUAL_STAMPS)/synth $(DUAL_FUNC_SDC) flow/setup.tcl flow/config.tcl flow/dual/config.tcl \
        flow/dual/floorplan.tcl flow/macros.tcl flow/keepout.tcl flow/pins.tcl flow/dual/pdn.tcl $(wildcard $(PARTITION_LEF)) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(DUAL_BUILD)/2_floorplan.odb: $(DUAL_STAMPS)/2_floorplan | $(DUAL_BUILD)/synth.v
	@test -s $(PARTITION_LEF) || { echo "FAIL  no partition abstract at $(PARTITION_LEF)"; exit 1; }
	$(DUAL_LAYOUT) flow/dual/floorplan.tcl > $(DUAL_BUILD)/2_floorplan.log 2>&1; status=$$?; \
	    grep -E "^(partition|cells|die|partition strap)|PSM-00" $(DUAL_BUILD)/2_floorplan.log; \
	    if [ $$status -ne 0 ]; then tail -30 $(DUAL_BUILD)/2_floorplan.log; exit $$status; fi
