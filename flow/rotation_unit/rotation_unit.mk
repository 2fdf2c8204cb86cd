# LAYOUT OF THE ROTATION UNIT PARTITION
UNIT_FLOW_COMMON := flow/setup.tcl flow/config.tcl flow/rotation_unit/config.tcl $(LAYOUT_HOOKS)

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

# GDS
# The cells' drawn layouts merged under the routed DEF, as for the one-unit product, with no memory layout read
.PHONY: unit-gds unit-gds-check
unit-gds: $(UNIT_BUILD)/final.gds

$(UNIT_STAMPS)/gds: $(UNIT_STAMPS)/6_4_final flow/gds.py FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(UNIT_BUILD)/final.gds: $(UNIT_STAMPS)/gds | $(UNIT_BUILD)/final.def
	klayout -zz -r flow/gds.py -rd layout_def=$(UNIT_BUILD)/final.def -rd memory_layouts=none -rd out=$@ \
	    > $(UNIT_BUILD)/gds.log 2>&1; status=$$?; tail -3 $(UNIT_BUILD)/gds.log; exit $$status

# Every via of the DEF must come out in the GDS: a streamer that misses the technology LEF drops them with
# warnings only
unit-gds-check: $(UNIT_BUILD)/final.gds scripts/check_unit_gds.py
	$(PYTHON_EXE) scripts/check_unit_gds.py --def $(UNIT_BUILD)/final.def --gds $<

# SUPPLY SOURCES
# The flat flow's script finds where the chip's TopMetal2 straps cross the partition's TopMetal1 straps, in the
# partition's own frame, and the list is copied into the partition's sign-off configuration
.PHONY: unit-power-sources unit-power-check
unit-power-sources: $(UNIT_BUILD)/power_sources.toml

$(UNIT_STAMPS)/power_sources: $(UNIT_STAMPS)/6_4_final flow/power_sources.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(UNIT_BUILD)/power_sources.toml: $(UNIT_STAMPS)/power_sources | $(UNIT_BUILD)/final.def
	$(call unit_step,flow/power_sources.tcl,power_sources)

unit-power-check: $(UNIT_BUILD)/power_sources.toml
	python3 scripts/check_power_sources.py --config signoff/ifd_rotation_unit.toml --built $<

# VIEWS FOR THE TOP
UNIT_VIEWS := $(UNIT_BUILD)/views
UNIT_VIEW_FILES := ifd_rotation_unit.lef ifd_rotation_unit_pg.v ifd_rotation_unit.v ifd_rotation_unit_func.sdc \
    ifd_rotation_unit_shift.sdc ifd_rotation_unit_func_no_drive.sdc ifd_rotation_unit_slow.spef \
    ifd_rotation_unit_typ.spef ifd_rotation_unit_fast.spef ifd_rotation_unit_slow.lib ifd_rotation_unit_typ.lib \
    ifd_rotation_unit_fast.lib

.PHONY: unit-views
unit-views: $(addprefix $(UNIT_VIEWS)/,$(UNIT_VIEW_FILES))

define unit_view_step
	@mkdir -p $(UNIT_VIEWS)
	@start=$$(date +%s); VIEWS_DIR=$(UNIT_VIEWS) $(3) $(UNIT_LAYOUT) $(1) > $(UNIT_VIEWS)/$(2).log 2>&1; status=$$?; \
	    echo "$(2) $$(( $$(date +%s) - start )) s" >> $(UNIT_VIEWS)/runtimes.txt; \
	    grep -E "^(corner|worst slack|pin antennas)" $(UNIT_VIEWS)/$(2).log; \
	    if [ $$status -ne 0 ]; then tail -30 $(UNIT_VIEWS)/$(2).log; exit $$status; fi
endef

$(UNIT_VIEWS)/ifd_rotation_unit.lef $(UNIT_VIEWS)/ifd_rotation_unit_pg.v: $(UNIT_BUILD)/final.def \
        flow/rotation_unit/views_abstract.tcl flow/rotation_unit/antenna.tcl $(UNIT_FLOW_COMMON)
	$(call unit_view_step,flow/rotation_unit/views_abstract.tcl,abstract)

$(UNIT_VIEWS)/ifd_rotation_unit.v: $(UNIT_BUILD)/final.def
	@mkdir -p $(@D)
	cp $(UNIT_BUILD)/final.v $@

$(UNIT_VIEWS)/ifd_rotation_unit_func.sdc: $(UNIT_FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(UNIT_VIEWS)/ifd_rotation_unit_shift.sdc: $(UNIT_SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# The top times its own drivers, so the timing views are written without the partition's assumed driving cell
$(UNIT_VIEWS)/ifd_rotation_unit_func_no_drive.sdc: $(UNIT_FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	! grep -n set_driving_cell $@

$(UNIT_VIEWS)/ifd_rotation_unit_slow.spef: $(UNIT_BUILD)/final.def
	@mkdir -p $(@D)
	cp $(UNIT_BUILD)/extracted_slow.spef $@

$(UNIT_VIEWS)/ifd_rotation_unit_fast.spef: $(UNIT_BUILD)/final.def
	@mkdir -p $(@D)
	cp $(UNIT_BUILD)/extracted_fast.spef $@

# Typical is the one extraction at the nominal capacitance unit
$(UNIT_VIEWS)/ifd_rotation_unit_typ.spef: $(UNIT_BUILD)/final.def
	@mkdir -p $(@D)
	sed '1,20s/^\*C_UNIT .* PF$$/*C_UNIT 1 PF/' $(UNIT_BUILD)/extracted_slow.spef > $@
	head -20 $@ | grep -qx '\*C_UNIT 1 PF'

# Each corner in a session of its own, so that no view takes another corner's clock-to-output
$(UNIT_VIEWS)/ifd_rotation_unit_%.lib: $(UNIT_VIEWS)/ifd_rotation_unit_%.spef $(UNIT_VIEWS)/ifd_rotation_unit_func_no_drive.sdc \
        $(UNIT_BUILD)/final.def flow/rotation_unit/views_timing.tcl
	$(call unit_view_step,flow/rotation_unit/views_timing.tcl,timing_$*,CORNER=$* SDC_FILE=$(UNIT_VIEWS)/ifd_rotation_unit_func_no_drive.sdc)

# CHECKS
.PHONY: unit-check unit-early unit-route-check ci-unit
unit-check: $(UNIT_BUILD)/placed.def
	python3 scripts/check_unit_floorplan.py --config flow/config.tcl flow/rotation_unit/config.tcl \
	    --start $(UNIT_BUILD)/3_scan.def --spares $(UNIT_BUILD)/4_2_spares.def $(UNIT_BUILD)/placed.def

$(UNIT_BUILD)/placed.def: $(UNIT_BUILD)/4_4_placed.odb

unit-early: $(UNIT_BUILD)/placed.def
	signoff run signoff/ifd_rotation_unit.toml --early $(UNIT_BUILD)/placed.def --out $(UNIT_BUILD)/signoff-early

# The routed partition fails on a router violation or negative hold slack, and on negative setup slack that
# signoff/pending does not list
unit-route-check: $(UNIT_BUILD)/final.def
	python3 scripts/check_stage.py $(UNIT_BUILD)/6_4_final.log unit_routed_setup
	@if [ -s $(UNIT_BUILD)/6_4_final_drc.rpt ]; then echo "FAIL  router violations in $(UNIT_BUILD)/6_4_final_drc.rpt"; exit 1; fi
	@awk '/^worst slack min/ { hold = $$4 } END { if (hold == "") { print "FAIL  no hold slack"; exit 1 } \
	    printf "%s  hold %.3f ns\n", hold < 0 ? "FAIL" : "pass", hold; exit hold < 0 }' \
	    $(UNIT_BUILD)/6_4_final.log

# The partition's part of CI, on 4 threads in its own build folder, with its respin
ci-unit:
	$(MAKE) LAYOUT_THREADS=4 SYNTH_THREADS=4 unit-check unit-early unit-route-check unit-views unit-equiv unit-equiv-layout \
	    unit-gds-check unit-power-check unit-spares unit-eco-check unit-eco-xor unit-eco-spares unit-eco-power-check \
	    unit-eco-equiv

.PHONY: unit-spares
unit-spares: $(UNIT_BUILD)/final.def
	python3 scripts/check_spares.py --config flow/config.tcl --map $(UNIT_BUILD)/spares.csv $<

# RESPIN OF THE PARTITION
# The rotation skip of the one-unit respin, made on the partition's own spares in its own folder. The
# partition's respin is that patch alone, so its sources are a copy of the RTL with only that patch applied;
# the overflow flag is the top's.
.PHONY: unit-eco unit-eco-src unit-eco-route unit-eco-gds unit-eco-xor unit-eco-map unit-eco-check unit-eco-spares \
    unit-eco-power-check
unit-eco: $(UNIT_ECO)/final.gds $(UNIT_ECO)/synth.v
unit-eco-src: $(UNIT_ECO_STAMPS)/src.done
unit-eco-route: $(UNIT_ECO)/final.def
unit-eco-gds: $(UNIT_ECO)/final.gds
unit-eco-xor: $(UNIT_ECO)/xor.csv
unit-eco-map: $(UNIT_ECO)/spare_map.csv

$(UNIT_ECO_STAMPS)/src: $(RTL) eco/rotation_skip.patch FORCE
	$(call stamp,$(filter-out FORCE,$^),)

# No fuzz is allowed, so that a hunk can never land on the wrong lines
$(UNIT_ECO_STAMPS)/src.done: $(UNIT_ECO_STAMPS)/src
	rm -rf $(UNIT_ECO_SRC)
	mkdir -p $(UNIT_ECO_SRC)
	cp -R rtl $(UNIT_ECO_SRC)/
	patch -p1 -F 0 -N -s -d $(UNIT_ECO_SRC) -i $(CURDIR)/eco/rotation_skip.patch < /dev/null
	! find $(UNIT_ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

$(UNIT_ECO_STAMPS)/route: $(UNIT_STAMPS)/6_4_final $(UNIT_FLOW_COMMON) flow/rotation_unit/eco.tcl flow/eco_gates.txt \
        flow/clock_report.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))

$(UNIT_ECO_STAMPS)/gds: $(UNIT_ECO_STAMPS)/route flow/gds.py FORCE
	$(call stamp,$(filter-out FORCE,$^),)

UNIT_ECO_START := $(UNIT_BUILD)/6_4_final.odb

# One step on the base's final database, which writes the same final views as the base's last step
$(UNIT_ECO)/final.def: private UNIT_BUILD = $(UNIT_ECO)
$(UNIT_ECO)/final.def: private LAYOUT_MESSAGES := $(LAYOUT_MESSAGES)|^(change|endpoint|instances|nets|moved|zero test|skip_enable wire|tight nets|free spares)\b
$(UNIT_ECO)/final.def: export ECO_BASE = $(UNIT_ECO_START)
$(UNIT_ECO)/final.def: $(UNIT_ECO_STAMPS)/route | $(UNIT_BUILD)/final.def
	$(call unit_step,flow/rotation_unit/eco.tcl,6_4_final)

$(UNIT_ECO)/final.gds: $(UNIT_ECO_STAMPS)/gds | $(UNIT_ECO)/final.def
	klayout -zz -r flow/gds.py -rd layout_def=$(UNIT_ECO)/final.def -rd memory_layouts=none -rd out=$@ \
	    > $(UNIT_ECO)/gds.log 2>&1; status=$$?; tail -3 $(UNIT_ECO)/gds.log; exit $$status

# RESPIN CHECKS
# Base layers Activ through Cont of the two GDS must XOR empty
$(UNIT_ECO_STAMPS)/xor: $(UNIT_STAMPS)/gds $(UNIT_ECO_STAMPS)/gds scripts/xor_base_layers.py FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(UNIT_ECO)/xor.csv: $(UNIT_ECO_STAMPS)/xor | $(UNIT_BUILD)/final.gds $(UNIT_ECO)/final.gds
	$(PYTHON_EXE) scripts/xor_base_layers.py --base $(UNIT_BUILD)/final.gds --respin $(UNIT_ECO)/final.gds \
	    --top ifd_rotation_unit --report $@ > $(UNIT_ECO)/xor.log 2>&1; status=$$?; \
	    grep -Ev "^(base layers|read both)" $(UNIT_ECO)/xor.log; exit $$status

# The spare-cell map, with the partition's own names for the change's nets
$(UNIT_ECO_STAMPS)/map: $(UNIT_STAMPS)/6_4_final $(UNIT_ECO_STAMPS)/route flow/rotation_unit/eco_changes.toml \
        scripts/spare_map.py scripts/check_spares.py flow/config.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(UNIT_ECO)/spare_map.csv: $(UNIT_ECO_STAMPS)/map | $(UNIT_BUILD)/final.def $(UNIT_ECO)/final.def
	python3 scripts/check_spares.py --config flow/config.tcl --map $(UNIT_ECO)/base_spares.csv $(UNIT_BUILD)/final.def \
	    > $(UNIT_ECO)/base_spares.log 2>&1 || { cat $(UNIT_ECO)/base_spares.log; exit 1; }
	python3 scripts/spare_map.py --base $(UNIT_BUILD)/final.def --respin $(UNIT_ECO)/final.def \
	    --changes flow/rotation_unit/eco_changes.toml --spares $(UNIT_ECO)/base_spares.csv --map $@ \
	    > $(UNIT_ECO)/spare_map.log 2>&1; status=$$?; grep -Ev "^ +(rewired|removed net)" $(UNIT_ECO)/spare_map.log; \
	    exit $$status

# The base's spare check on the respin, where only the inputs of the mapped spares may have left their ties
unit-eco-spares: $(UNIT_ECO)/spare_map.csv
	python3 scripts/check_spares.py --config flow/config.tcl --map $(UNIT_ECO)/spares.csv $(UNIT_ECO)/final.def \
	    > $(UNIT_ECO)/spares.log 2>&1; cat $(UNIT_ECO)/spares.log
	python3 scripts/spare_map.py --base $(UNIT_BUILD)/final.def --respin $(UNIT_ECO)/final.def \
	    --changes flow/rotation_unit/eco_changes.toml --spares $(UNIT_ECO)/base_spares.csv \
	    --map $(UNIT_ECO)/spare_map_again.csv --spare-check $(UNIT_ECO)/spares.log > $(UNIT_ECO)/spare_map_again.log 2>&1; \
	    status=$$?; grep -E "spare check|^[0-9]+ failed" $(UNIT_ECO)/spare_map_again.log; exit $$status

# The respin's layout fails on a router violation, negative setup or hold slack, or a changed instance
unit-eco-check: $(UNIT_ECO)/final.def
	python3 scripts/check_stage.py $(UNIT_ECO)/6_4_final.log unit_respin_routed_setup
	@if [ ! -f $(UNIT_ECO)/6_4_final_drc.rpt ]; then echo "FAIL  no router report $(UNIT_ECO)/6_4_final_drc.rpt"; exit 1; fi
	@if [ -s $(UNIT_ECO)/6_4_final_drc.rpt ]; then echo "FAIL  router violations in $(UNIT_ECO)/6_4_final_drc.rpt"; exit 1; fi
	@awk '/^worst slack min/ { hold = $$4 } END { if (hold == "") { print "FAIL  no hold slack"; exit 1 } \
	    printf "%s  hold %.3f ns\n", hold < 0 ? "FAIL" : "pass", hold; exit hold < 0 }' $(UNIT_ECO)/6_4_final.log
	@grep -E "^instances .* changed 0$$" $(UNIT_ECO)/6_4_final.log || { echo "FAIL  the respin changed instances"; exit 1; }

# The respin keeps the base's grid, so its sources are the base's
unit-eco-power-check: $(UNIT_BUILD)/power_sources.toml
	python3 scripts/check_power_sources.py --config signoff/ifd_rotation_unit_eco.toml --built $<

# SIGN-OFF OF THE PARTITION AND ITS RESPIN
# As for the one-unit product: each revision's whole run has the release bars and holds its figures to the
# committed runs/signoff.csv, and the own checks of each revision follow it. Outside CI.
.PHONY: unit-signoff unit-signoff-record
unit-signoff: unit-gds-check unit-power-check unit-equiv unit-equiv-layout
	$(MAKE) unit-check unit-route-check unit-spares
	signoff run signoff/ifd_rotation_unit.toml --release --out build/signoff_unit
	$(MAKE) unit-eco unit-eco-check unit-eco-power-check
	signoff run signoff/ifd_rotation_unit_eco.toml --release --out build/signoff_unit_eco
	$(MAKE) unit-eco-xor unit-eco-map unit-eco-spares unit-eco-equiv

# Renews both revisions' rows of runs/signoff.csv, only after a change that moves the recorded figures
unit-signoff-record: unit-gds-check
	signoff run signoff/ifd_rotation_unit.toml --only $(SIGNOFF_RECORD_CHECKS) --record --out build/signoff_unit_record
	$(MAKE) unit-eco
	signoff run signoff/ifd_rotation_unit_eco.toml --only $(SIGNOFF_RECORD_CHECKS) --record \
	    --out build/signoff_unit_eco_record
