# Synthesis of the rotation unit partition, with the project's synthesis script and the partition's own
# functional constraints
UNIT_BUILD ?= build/ifd_rotation_unit
UNIT_STAMPS := $(UNIT_BUILD)/stamps
UNIT_FUNC_SDC := constraints/ifd_rotation_unit_func.sdc
UNIT_SHIFT_SDC := constraints/ifd_rotation_unit_shift.sdc
UNIT_ECO := build/ifd_rotation_unit_eco
UNIT_ECO_SRC := $(UNIT_ECO)/src
UNIT_ECO_STAMPS := $(UNIT_ECO)/stamps

# The partition exists only where there are two units or more, and the unit builds its pin registers from the
# define, so both the synthesis and the reference of its proof take the derivative's
UNIT_DEFINE := ROT_UNITS=2

.PHONY: unit-synth
unit-synth: $(UNIT_BUILD)/synth.v

$(UNIT_STAMPS)/synth: $(RTL) $(UNIT_FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),DEFINE=$(UNIT_DEFINE) SYNTH_THREADS=$(SYNTH_THREADS))

$(UNIT_BUILD)/synth.v: $(UNIT_STAMPS)/synth
	mkdir -p $(UNIT_BUILD)
	gatesyn tools/synth.tcl out=$(UNIT_BUILD) top=ifd_rotation_unit define=$(UNIT_DEFINE) threads=$(SYNTH_THREADS) sdc=$(UNIT_FUNC_SDC) \
	    2>&1 | tee $(UNIT_BUILD)/synth.log
	test -s $@

# The layout step of the partition: laypnr with the partition's build folder, constraints and settings
UNIT_LAYOUT = BUILD_DIR=$(UNIT_BUILD) SDC_FILE=$(UNIT_FUNC_SDC) LEVEL_CONFIG=flow/rotation_unit/config.tcl laypnr -exit

# EQUIVALENCE
# The partition's synthesis against its RTL, and its final netlist against its synthesis. The final netlist holds
# the two chains, so scan is held off there, and scan_out, which the synthesis ties low and the chains drive,
# becomes a wire on both sides.
UNIT_EQUIV_DIR = $(UNIT_BUILD)/equiv
UNIT_LAYOUT_EQUIV_DIR = $(UNIT_BUILD)/equiv_layout
UNIT_NO_SCAN_OUT = perl -0pe 's/(module ifd_rotation_unit\s*\([^;]*?)\bscan_out,\s*/$$1/; \
    s/^\s*output (\[\d+:\d+\] )?scan_out;/  wire $$1scan_out;/m'

.PHONY: unit-equiv unit-equiv-layout
unit-equiv: $(UNIT_EQUIV_DIR)/pass
unit-equiv-layout: $(UNIT_LAYOUT_EQUIV_DIR)/pass

$(UNIT_EQUIV_DIR)/pass: $(UNIT_BUILD)/synth.v tools/unit_equiv.yaml
	rm -rf $(UNIT_EQUIV_DIR)
	mkdir -p $(UNIT_EQUIV_DIR)/in
	gatesyn ref --top ifd_rotation_unit -D $(UNIT_DEFINE) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --findings $(UNIT_EQUIV_DIR)/in/ref.findings -o $(UNIT_EQUIV_DIR)/in/ref.v $(sort $(RTL))
	cp $(UNIT_BUILD)/synth.v $(UNIT_EQUIV_DIR)/in/synth.v
	cp -r $(UNIT_BUILD)/synth/stages $(UNIT_EQUIV_DIR)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	    tools/unit_equiv.yaml > $(UNIT_EQUIV_DIR)/job.yaml
	cd `realpath $(UNIT_EQUIV_DIR)` && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status
	touch $@

$(UNIT_LAYOUT_EQUIV_DIR)/pass: $(UNIT_BUILD)/synth.v $(UNIT_BUILD)/final.def tools/unit_equiv_layout.yaml
	rm -rf $(UNIT_LAYOUT_EQUIV_DIR)
	mkdir -p $(UNIT_LAYOUT_EQUIV_DIR)/in
	$(UNIT_NO_SCAN_OUT) $(UNIT_BUILD)/synth.v > $(UNIT_LAYOUT_EQUIV_DIR)/in/synth.v
	$(UNIT_NO_SCAN_OUT) $(UNIT_BUILD)/final.v > $(UNIT_LAYOUT_EQUIV_DIR)/in/net.v
	! grep -Eq '^ *output .*scan_out;|[(,] *scan_out *[,)]' $(UNIT_LAYOUT_EQUIV_DIR)/in/synth.v $(UNIT_LAYOUT_EQUIV_DIR)/in/net.v
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	    tools/unit_equiv_layout.yaml > $(UNIT_LAYOUT_EQUIV_DIR)/job.yaml
	cd `realpath $(UNIT_LAYOUT_EQUIV_DIR)` && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -2 eqcheck.log; exit $$status
	touch $@

# RESPIN
# The patched copy's partition through the same script and constraints, run inside the copy since the script
# reads rtl/ from the folder that it runs in
.PHONY: unit-eco-synth unit-eco-equiv
unit-eco-synth: $(UNIT_ECO)/synth.v
unit-eco-equiv: $(UNIT_ECO)/equiv/pass

$(UNIT_ECO_STAMPS)/synth: $(UNIT_ECO_STAMPS)/src $(UNIT_FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),DEFINE=$(UNIT_DEFINE) SYNTH_THREADS=$(SYNTH_THREADS))

$(UNIT_ECO)/synth.v: $(UNIT_ECO_STAMPS)/synth | $(UNIT_ECO_STAMPS)/src.done
	cd $(UNIT_ECO_SRC) && gatesyn $(CURDIR)/tools/synth.tcl out=$(CURDIR)/$(UNIT_ECO) top=ifd_rotation_unit \
	    define=$(UNIT_DEFINE) threads=$(SYNTH_THREADS) sdc=$(CURDIR)/$(UNIT_FUNC_SDC) > $(CURDIR)/$(UNIT_ECO)/synth.log 2>&1; \
	    status=$$?; tail -3 $(CURDIR)/$(UNIT_ECO)/synth.log; exit $$status
	test -s $@

# Two proofs, as for the one-unit respin: the patched RTL's synthesis against the patched RTL, and the
# respin's final netlist against that synthesis, with scan held off and scan_out a wire on both sides. The
# change adds no register, so the second proof needs no hints.
$(UNIT_ECO_STAMPS)/equiv: $(UNIT_ECO_STAMPS)/synth $(UNIT_ECO_STAMPS)/route tools/unit_equiv.yaml \
        tools/unit_equiv_layout.yaml FORCE
	$(call stamp,$(filter-out FORCE,$^),DEFINE=$(UNIT_DEFINE) SYNTH_THREADS=$(SYNTH_THREADS))

$(UNIT_ECO)/equiv/pass: $(UNIT_ECO_STAMPS)/equiv | $(UNIT_ECO)/synth.v $(UNIT_ECO)/final.def
	rm -rf $(UNIT_ECO)/equiv
	mkdir -p $(UNIT_ECO)/equiv/synth/in $(UNIT_ECO)/equiv/layout/in
	gatesyn ref --top ifd_rotation_unit -D $(UNIT_DEFINE) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --findings $(UNIT_ECO)/equiv/synth/in/ref.findings -o $(UNIT_ECO)/equiv/synth/in/ref.v \
	    $(addprefix $(UNIT_ECO_SRC)/,$(sort $(RTL)))
	cp $(UNIT_ECO)/synth.v $(UNIT_ECO)/equiv/synth/in/synth.v
	cp -r $(UNIT_ECO)/synth/stages $(UNIT_ECO)/equiv/synth/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	    tools/unit_equiv.yaml > $(UNIT_ECO)/equiv/synth/job.yaml
	cd `realpath $(UNIT_ECO)/equiv/synth` && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -2 eqcheck.log; exit $$status
	$(UNIT_NO_SCAN_OUT) $(UNIT_ECO)/synth.v > $(UNIT_ECO)/equiv/layout/in/synth.v
	$(UNIT_NO_SCAN_OUT) $(UNIT_ECO)/final.v > $(UNIT_ECO)/equiv/layout/in/net.v
	! grep -Eq '^ *output .*scan_out;|[(,] *scan_out *[,)]' $(UNIT_ECO)/equiv/layout/in/synth.v $(UNIT_ECO)/equiv/layout/in/net.v
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	    tools/unit_equiv_layout.yaml > $(UNIT_ECO)/equiv/layout/job.yaml
	cd `realpath $(UNIT_ECO)/equiv/layout` && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -2 eqcheck.log; exit $$status

# MUTANT PROOFS
# A survivor of the partition's own draw that the verification notes argue equivalent is a patch of
# tools/mutants/rotation_unit, applied to a copy of the RTL. The patched RTL is the golden and the partition's
# synthesis the candidate, so a pass here and make unit-equiv together prove the mutant equal to the RTL at the
# partition's ports, with scan held off as the mutant check holds it. UNIT_MUTANTS=control runs a patch that
# lets a skipped rotation write, which must fail.
UNIT_MUTANTS ?= 2
UNIT_MUTANT_DIR = $(UNIT_BUILD)/mutants

.PHONY: unit-mutant-proofs
unit-mutant-proofs: $(UNIT_EQUIV_DIR)/pass $(foreach mutant,$(UNIT_MUTANTS),$(UNIT_MUTANT_DIR)/$(mutant)/pass)

$(UNIT_MUTANT_DIR)/%/pass: $(UNIT_BUILD)/synth.v tools/mutants/rotation_unit/%.patch tools/mutants/unit_job.yaml
	rm -rf $(@D)
	mkdir -p $(@D)/src $(@D)/in
	cp -R rtl $(@D)/src/
	patch -p1 -F 0 -N -s -d $(@D)/src -i $(CURDIR)/tools/mutants/rotation_unit/$*.patch < /dev/null
	gatesyn ref --top ifd_rotation_unit -D $(UNIT_DEFINE) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(addprefix $(@D)/src/,$(sort $(RTL)))
	cp $(UNIT_BUILD)/synth.v $(@D)/in/synth.v
	cp -r $(UNIT_BUILD)/synth/stages $(@D)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	    tools/mutants/unit_job.yaml > $(@D)/job.yaml
	cd `realpath $(@D)` && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep -v 'search is at work' eqcheck.log | tail -4; echo "mutant $*: eqcheck exit $$status"; \
	    exit $$status
	touch $@
