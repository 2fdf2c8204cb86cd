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

# One layout step of the top, with the top's settings over the flat flow's. The partition's abstract and
# timing views come from its routed layout in its own build.
PARTITION_VIEWS ?= build/ifd_rotation_unit/views
PARTITION_LEF ?= $(PARTITION_VIEWS)/ifd_rotation_unit.lef
PARTITION_LIBS = $(PARTITION_VIEWS)/ifd_rotation_unit_slow.lib $(PARTITION_VIEWS)/ifd_rotation_unit_fast.lib
DUAL_LAYOUT = BUILD_DIR=$(DUAL_BUILD) SDC_FILE=$(DUAL_FUNC_SDC) LEVEL_SETTINGS=flow/dual/config.tcl \
    PARTITION_LEF=$(PARTITION_LEF) PARTITION_VIEWS=$(PARTITION_VIEWS) laypnr -exit
