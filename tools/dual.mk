# Synthesis of the two-unit derivative's top, with the hardened rotation unit left as an empty instance

DUAL_BUILD := build/ifd_dual
DUAL_STAMPS := $(DUAL_BUILD)/stamps
DUAL_FUNC_SDC := constraints/ifd_dual_func.sdc
DUAL_SHIFT_SDC := constraints/ifd_dual_shift.sdc
DUAL_DEFINE := ROT_UNITS=2
PARTITION := ifd_rotation_unit

.PHONY: dual-synth dual-synth-flat

dual-synth: $(DUAL_BUILD)/synth.v

$(DUAL_STAMPS)/synth: $(RTL) $(DUAL_FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),DEFINE=$(DUAL_DEFINE) BLACKBOX=$(PARTITION) SYNTH_THREADS=$(SYNTH_THREADS))

$(DUAL_BUILD)/synth.v: $(DUAL_STAMPS)/synth
	mkdir -p $(DUAL_BUILD)
	gatesyn tools/synth.tcl out=$(DUAL_BUILD) define=$(DUAL_DEFINE) blackbox=$(PARTITION) threads=$(SYNTH_THREADS) \
	    sdc=$(DUAL_FUNC_SDC) 2>&1 | tee $(DUAL_BUILD)/synth.log
	test -s $@

# The whole at two units, flat, for the cell counts beside the hierarchy
dual-synth-flat: $(DUAL_BUILD)/flat/synth.v

$(DUAL_BUILD)/flat/synth.v: $(RTL) $(DUAL_FUNC_SDC) tools/synth.tcl
	mkdir -p $(DUAL_BUILD)/flat
	gatesyn tools/synth.tcl out=$(DUAL_BUILD)/flat define=$(DUAL_DEFINE) threads=$(SYNTH_THREADS) \
	    sdc=$(DUAL_FUNC_SDC) > $(DUAL_BUILD)/flat/synth.log 2>&1
	test -s $@

# One layout step of the top. The partition's floorplan abstract comes from the partition's own build.
PARTITION_LEF ?= build/ifd_rotation_unit/ifd_rotation_unit_floorplan.lef
DUAL_LAYOUT = BUILD_DIR=$(DUAL_BUILD) SDC_FILE=$(DUAL_FUNC_SDC) PARTITION_LEF=$(PARTITION_LEF) laypnr -exit
