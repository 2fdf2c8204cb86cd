# Synthesis of the rotation unit partition, with the project's synthesis script and the partition's own
# functional constraints
UNIT_BUILD ?= build/ifd_rotation_unit
UNIT_STAMPS := $(UNIT_BUILD)/stamps
UNIT_FUNC_SDC := constraints/ifd_rotation_unit_func.sdc
UNIT_SHIFT_SDC := constraints/ifd_rotation_unit_shift.sdc

.PHONY: unit-synth
unit-synth: $(UNIT_BUILD)/synth.v

$(UNIT_STAMPS)/synth: $(RTL) $(UNIT_FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),SYNTH_THREADS=$(SYNTH_THREADS))

$(UNIT_BUILD)/synth.v: $(UNIT_STAMPS)/synth
	mkdir -p $(UNIT_BUILD)
	gatesyn tools/synth.tcl out=$(UNIT_BUILD) top=ifd_rotation_unit threads=$(SYNTH_THREADS) sdc=$(UNIT_FUNC_SDC) \
	    2>&1 | tee $(UNIT_BUILD)/synth.log
	test -s $@

# The layout step of the partition: laypnr with the partition's build folder, constraints and settings
UNIT_LAYOUT = BUILD_DIR=$(UNIT_BUILD) SDC_FILE=$(UNIT_FUNC_SDC) LEVEL_CONFIG=flow/rotation_unit/config.tcl laypnr -exit
