# Commands and rules that name the team's synthesis, layout and equivalence tools. The Makefile includes this
# file and names none of them.

SYNTH_THREADS ?= 4

# Empty: the RTL's own default, which sign-off also reads
ROT_UNITS ?=

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# The layout tool's own messages that each step's summary shows: the tightest global-route area, antenna
# repair and the detailed router's result
LAYOUT_MESSAGES := |GRT-9011|ANT-000|DRT-9903|DRT-9910

# One layout step
LAYOUT = BUILD_DIR=$(BUILD) SDC_FILE=$(FUNC_SDC) laypnr -exit
# The layout scripts' steps that use laypnr's own commands and options, for every script that flow/setup.tcl
# starts, in every level
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# SYNTHESIS
$(STAMPS)/synth: $(RTL) $(FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),ROT_UNITS=$(ROT_UNITS) SYNTH_THREADS=$(SYNTH_THREADS))

$(BUILD)/synth.v: $(STAMPS)/synth
	mkdir -p $(BUILD)
	gatesyn tools/synth.tcl out=$(BUILD) $(if $(ROT_UNITS),rot_units=$(ROT_UNITS)) threads=$(SYNTH_THREADS) sdc=$(FUNC_SDC) \
	    2>&1 | tee $(BUILD)/synth.log
	test -s $@

# Cell counts for each number of rotation units, for the choice of ROT_UNITS
sizes: $(RTL) $(FUNC_SDC) tools/synth.tcl
	for units in 4 3 2; do \
	    gatesyn tools/synth.tcl out=$(BUILD)/size_$$units rot_units=$$units threads=$(SYNTH_THREADS) \
	        sdc=$(FUNC_SDC) > $(BUILD)/size_$$units.log 2>&1 || exit 1; \
	    echo "ROT_UNITS=$$units: `grep -o 'FLOW-040\] [0-9]* cells' $(BUILD)/size_$$units.log`"; \
	done

# EQUIVALENCE
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real build folder with
# copies of its inputs one folder below
EQUIV_DIR = $(BUILD)/equiv

$(STAMPS)/equiv: $(STAMPS)/synth tools/equiv.yaml FORCE
	$(call stamp,$(filter-out FORCE,$^),ROT_UNITS=$(ROT_UNITS) SYNTH_THREADS=$(SYNTH_THREADS))

$(EQUIV_DIR)/pass: $(STAMPS)/equiv | $(BUILD)/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top ifd $(if $(ROT_UNITS),-G ROT_UNITS=$(ROT_UNITS)) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(sort $(RTL))
	cp $(BUILD)/synth.v $(EQUIV_DIR)/in/synth.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	    tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd `realpath $(EQUIV_DIR)` && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status
	touch $@

# EQUIVALENCE WITH RELEASE 1.2
# The derivative changes RTL that the one-unit product shares, so the one-unit product's function is held to
# release 1.2's with the repairs made since (rtl/patches/release_1.2_repairs.patch, the snapshot loader's
# overrun and the sweep count, applied to release 1.2's RTL). The golden is the reference of that RTL, taken
# from release 1.2's commit, and the candidate the synthesized netlist of the current RTL at its default of one
# rotation unit, which make equiv proves equal to the current RTL.
RELEASE_1_2 := 58528fd
RELEASE_REPAIRS := rtl/patches/release_1.2_repairs.patch
RELEASE_EQUIV_DIR = $(BUILD)/equiv_1.2

$(STAMPS)/equiv_1.2: $(STAMPS)/synth tools/equiv.yaml $(RELEASE_REPAIRS) FORCE
	$(call stamp,$(filter-out FORCE,$^),RELEASE=$(RELEASE_1_2) ROT_UNITS=$(ROT_UNITS) SYNTH_THREADS=$(SYNTH_THREADS))

.PHONY: equiv-1.2
equiv-1.2: $(RELEASE_EQUIV_DIR)/pass

$(RELEASE_EQUIV_DIR)/pass: $(STAMPS)/equiv_1.2 | $(BUILD)/synth.v
	@test -z "$(ROT_UNITS)" || { echo "FAIL  release 1.2 has one rotation unit, not $(ROT_UNITS)"; exit 1; }
	rm -rf $(RELEASE_EQUIV_DIR)
	mkdir -p $(RELEASE_EQUIV_DIR)/in $(RELEASE_EQUIV_DIR)/release
	git archive $(RELEASE_1_2) rtl | tar -x -C $(RELEASE_EQUIV_DIR)/release
	patch -p1 -F 0 -N -s -d $(RELEASE_EQUIV_DIR)/release -i $(CURDIR)/$(RELEASE_REPAIRS) < /dev/null
	gatesyn ref --top ifd $(addprefix --lib ,$(SLOW_LIBS)) --findings $(RELEASE_EQUIV_DIR)/in/ref.findings \
	    -o $(RELEASE_EQUIV_DIR)/in/ref.v $(RELEASE_EQUIV_DIR)/release/rtl/*.sv
	cp $(BUILD)/synth.v $(RELEASE_EQUIV_DIR)/in/synth.v
	cp -r $(BUILD)/synth/stages $(RELEASE_EQUIV_DIR)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	    tools/equiv.yaml > $(RELEASE_EQUIV_DIR)/job.yaml
	cd `realpath $(RELEASE_EQUIV_DIR)` && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status
	touch $@

# MUTANT PROOFS
# Each surviving mutant that the verification notes argue equivalent is a patch of tools/mutants, applied to a
# copy of the RTL. The patched RTL is the golden and the synthesized netlist of the unpatched RTL the candidate,
# so a pass here and make equiv together prove the mutant equal to the RTL at the ports. Scan is held off, as
# the mutant check of sign-off holds it. MUTANTS=control runs a patch that changes chn_ready, which must fail.
MUTANTS ?= 32
MUTANT_DIR = $(BUILD)/mutants

.PHONY: mutant-proofs
.PRECIOUS: $(STAMPS)/mutant_%
mutant-proofs: $(EQUIV_DIR)/pass $(foreach mutant,$(MUTANTS),$(MUTANT_DIR)/$(mutant)/pass)

$(STAMPS)/mutant_%: $(STAMPS)/synth tools/mutants/%.patch tools/mutants/job.yaml FORCE
	$(call stamp,$(filter-out FORCE,$^),ROT_UNITS=$(ROT_UNITS) SYNTH_THREADS=$(SYNTH_THREADS))

$(MUTANT_DIR)/%/pass: $(STAMPS)/mutant_% | $(BUILD)/synth.v
	rm -rf $(@D)
	mkdir -p $(@D)/src $(@D)/in
	cp -R rtl $(@D)/src/
	patch -p1 -F 0 -N -s -d $(@D)/src -i $(CURDIR)/tools/mutants/$*.patch < /dev/null
	gatesyn ref --top ifd $(if $(ROT_UNITS),-G ROT_UNITS=$(ROT_UNITS)) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(addprefix $(@D)/src/,$(sort $(RTL)))
	cp $(BUILD)/synth.v $(@D)/in/synth.v
	cp -r $(BUILD)/synth/stages $(@D)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	    tools/mutants/job.yaml > $(@D)/job.yaml
	cd `realpath $(@D)` && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep -v 'search is at work' eqcheck.log | tail -4; echo "mutant $*: eqcheck exit $$status"; \
	    exit $$status
	touch $@

# MUTANT PROOFS ON ONE MODULE
# A survivor whose effect cannot leave the module that holds it is proved on that module alone, synthesized
# with the derivative's parameters. Its inputs are free there, so an equivalent module is equivalent in any
# design that holds it. ROT_UNITS is given as a define too, which the unit reads for its pin registers. Each
# proof is two runs: the module's synthesis against its RTL, and the same synthesis against the patched RTL.
# MUTANT_SCOPE_NAME gives the module, its rotation units and optionally a module inside it that both sides
# leave as an empty instance, compared at its pins, whose outputs are then free as well. The top ifd takes the
# job of make mutant-proofs, with both clocks and scan held off. The checker takes no parameters on an
# instance, so the netlist's empty instance loses them; its pins already have their widths.
# MODULE_MUTANTS=dual_control ends the column pass's reads and issues one offset early and must fail.
MODULE_MUTANTS ?= dual_24
MUTANT_SCOPE_dual_24 = ifd_jacobi_ctrl 2
MUTANT_SCOPE_dual_control = ifd_jacobi_ctrl 2
MUTANT_SCOPE_dual_14 = ifd_jacobi 2
MUTANT_SCOPE_unit_13 = ifd_jacobi 2 ifd_matrix_store
MUTANT_SCOPE_unit_101 = ifd_jacobi 2 ifd_matrix_store
MUTANT_SCOPE_unit_105 = ifd_jacobi 2 ifd_matrix_store
MUTANT_SCOPE_32 = ifd_jacobi 1 ifd_rotation_unit
MUTANT_SCOPE_32_control = ifd_jacobi 1 ifd_rotation_unit
MUTANT_SCOPE_27 = ifd_jacobi 1 ifd_matrix_store
MUTANT_SCOPE_109 = ifd 1 ifd_rotation_unit
MODULE_MUTANT_DIR = build/mutants
MUTANT_SCAN_MODULES = ifd_jacobi ifd_matrix_store ifd_rotation_unit
MUTANT_BUDGET ?= 2400

.PHONY: module-mutant-proofs
module-mutant-proofs: $(foreach mutant,$(MODULE_MUTANTS),$(MODULE_MUTANT_DIR)/$(mutant)/pass)

$(MODULE_MUTANT_DIR)/%/pass: tools/mutants/%.patch tools/mutants/scoped_job.yaml tools/mutants/top_job.yaml tools/synth.tcl \
    $(RTL)
	rm -rf $(@D)
	mkdir -p $(@D)/mutant/src $(@D)/mutant/in $(@D)/rtl/in
	gatesyn tools/synth.tcl out=$(@D)/synth top=$(word 1,$(MUTANT_SCOPE_$*)) rot_units=$(word 2,$(MUTANT_SCOPE_$*)) \
	    define=ROT_UNITS=$(word 2,$(MUTANT_SCOPE_$*)) $(if $(word 3,$(MUTANT_SCOPE_$*)),blackbox=$(word 3,$(MUTANT_SCOPE_$*))) \
	    threads=$(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || { tail -5 $(@D)/synth.log; exit 1; }
	cp -R rtl $(@D)/mutant/src/
	patch -p1 -F 0 -N -s -d $(@D)/mutant/src -i $(CURDIR)/tools/mutants/$*.patch < /dev/null
	for side in rtl mutant; do \
	    source=$$([ $$side = rtl ] && echo rtl || echo $(@D)/mutant/src/rtl); \
	    gatesyn ref --top $(word 1,$(MUTANT_SCOPE_$*)) -G ROT_UNITS=$(word 2,$(MUTANT_SCOPE_$*)) -D ROT_UNITS=$(word 2,$(MUTANT_SCOPE_$*)) \
	        $(addprefix --blackbox ,$(word 3,$(MUTANT_SCOPE_$*))) $(addprefix --lib ,$(SLOW_LIBS)) --findings $(@D)/$$side/in/ref.findings -o $(@D)/$$side/in/ref.v \
	        $$(for file in $(sort $(notdir $(RTL))); do echo $$source/$$file; done) || exit 1; \
	    sed -E 's/^( *[A-Za-z_0-9]+) #\([^;]*\) ([A-Za-z_0-9]+ \()$$/\1 \2/' $(@D)/synth/synth.v > $(@D)/$$side/in/synth.v; \
	    cp -r $(@D)/synth/synth/stages $(@D)/$$side/in/stages; \
	    sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	        -e 's|@TOP@|$(word 1,$(MUTANT_SCOPE_$*))|' -e 's|@BUDGET@|$(MUTANT_BUDGET)|' \
	        -e 's|@CONSTANTS@|$(if $(filter $(word 1,$(MUTANT_SCOPE_$*)),$(MUTANT_SCAN_MODULES)),constants: {scan_en: 0})|' \
	        $(if $(filter ifd,$(word 1,$(MUTANT_SCOPE_$*))),tools/mutants/top_job.yaml,tools/mutants/scoped_job.yaml) \
	        > $(@D)/$$side/job.yaml; \
	    (cd `realpath $(@D)/$$side` && eqcheck --config job.yaml > eqcheck.log 2>&1); \
	    status=$$?; grep -v 'search is at work' $(@D)/$$side/eqcheck.log | grep -m 1 Verdict | cut -c 1-160; \
	    echo "mutant $*, $$side: eqcheck exit $$status"; \
	    [ $$status -eq 0 ] || exit $$status; \
	done
	touch $@

# EQUIVALENCE OF THE ROUTED NETLIST
# The base's final netlist against its synthesis. The final netlist holds the scan chains, so scan is held off
# there, and scan_out, which the synthesis ties low and the chains drive, becomes a wire on both sides.
NO_SCAN_OUT = perl -0pe 's/,\s*scan_out\);/);/; s/^\s*output (\[\d+:\d+\] )?scan_out;/  wire $$1scan_out;/m'
LAYOUT_EQUIV_DIR = $(BUILD)/equiv_layout

$(STAMPS)/equiv_layout: $(STAMPS)/synth $(STAMPS)/6_4_final tools/equiv_layout.yaml FORCE
	$(call stamp,$(filter-out FORCE,$^),SYNTH_THREADS=$(SYNTH_THREADS))

$(LAYOUT_EQUIV_DIR)/pass: $(STAMPS)/equiv_layout | $(BUILD)/synth.v $(BUILD)/final.def
	rm -rf $(LAYOUT_EQUIV_DIR)
	mkdir -p $(LAYOUT_EQUIV_DIR)/in
	$(NO_SCAN_OUT) $(BUILD)/synth.v > $(LAYOUT_EQUIV_DIR)/in/synth.v
	$(NO_SCAN_OUT) $(BUILD)/final.v > $(LAYOUT_EQUIV_DIR)/in/net.v
	! grep -Eq '^ *output .*scan_out;|scan_out\);' $(LAYOUT_EQUIV_DIR)/in/synth.v $(LAYOUT_EQUIV_DIR)/in/net.v
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	    tools/equiv_layout.yaml > $(LAYOUT_EQUIV_DIR)/job.yaml
	cd `realpath $(LAYOUT_EQUIV_DIR)` && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -2 eqcheck.log; exit $$status
	touch $@

# WORKLOAD ACTIVITY
# The bench's workload run on the RTL, with the block's toggle counts for the power estimate, outside sign-off
ACTIVITY_DIR := build/power
ACTIVITY := $(ACTIVITY_DIR)/workload.saif

$(ACTIVITY_DIR)/stamp: $(RTL) tb/ifd_tb.sv design.json $(wildcard tests/cases/workload.*) tools/power/activity.sh \
        tools/power/ifd_power_tb.sv FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(ACTIVITY): $(ACTIVITY_DIR)/stamp
	tools/power/activity.sh $(ACTIVITY_DIR)

# RESET CHECK
# Four-state run of the top from unknown flops and memories, outside sign-off
.PHONY: xcheck
xcheck:
	tools/xcheck/xcheck.sh build/xcheck

# SCAN SHIFT
# Chains traced in the netlist of the stitched layout and a pattern shifted through each, outside sign-off.
# SCAN_LAYOUT can name the placed DEF instead, once it is built.
# STITCHED names the layout step that stitches the chains; the Makefile sets it.
STITCHED ?= 4_2_stitched
SCAN_LAYOUT ?= $(BUILD)/$(STITCHED).def

.PHONY: scan-sim
scan-sim: $(BUILD)/$(STITCHED).odb
	tools/scan/scan_sim.sh $(SCAN_LAYOUT) build/scan

# RESPIN SYNTHESIS
# The patched copy through the base's script and settings, run inside the copy since the script reads rtl/
$(ECO_STAMPS)/synth: $(ECO_STAMPS)/src $(FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),ROT_UNITS=$(ROT_UNITS) SYNTH_THREADS=$(SYNTH_THREADS))

$(ECO)/synth.v: $(ECO_STAMPS)/synth | $(ECO)/design.json
	cd $(ECO_SRC) && gatesyn $(CURDIR)/tools/synth.tcl out=$(CURDIR)/$(ECO) $(if $(ROT_UNITS),rot_units=$(ROT_UNITS)) \
	    threads=$(SYNTH_THREADS) sdc=$(CURDIR)/$(FUNC_SDC) > $(CURDIR)/$(ECO)/synth.log 2>&1; \
	    status=$$?; grep -E "FLOW-040|^kept" $(CURDIR)/$(ECO)/synth.log; tail -3 $(CURDIR)/$(ECO)/synth.log; exit $$status
	test -s $@

# RESPIN EQUIVALENCE
# Two proofs: the patched RTL's synthesis against the patched RTL, as for the base, and the respin's final
# netlist against that synthesis. The final netlist holds the scan chains, so scan is held off there, and
# scan_out becomes a wire on both sides, as for the base. The second proof's hints pair the synthesis' new
# register with the spare flop that holds it (tools/respin_hints.py); eqcheck checks its certificate as without
# them.
ECO_EQUIV_DIR = $(ECO)/equiv

$(ECO_STAMPS)/equiv: $(ECO_STAMPS)/synth $(ECO_STAMPS)/route $(ECO_STAMPS)/map tools/equiv.yaml tools/equiv_layout.yaml \
        tools/respin_hints.py FORCE
	$(call stamp,$(filter-out FORCE,$^),ROT_UNITS=$(ROT_UNITS) SYNTH_THREADS=$(SYNTH_THREADS))

$(ECO_EQUIV_DIR)/pass: $(ECO_STAMPS)/equiv | $(ECO)/synth.v $(ECO)/final.def $(ECO)/spare_map.csv
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/synth/in $(ECO_EQUIV_DIR)/layout/in
	gatesyn ref --top ifd $(if $(ROT_UNITS),-G ROT_UNITS=$(ROT_UNITS)) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --findings $(ECO_EQUIV_DIR)/synth/in/ref.findings -o $(ECO_EQUIV_DIR)/synth/in/ref.v \
	    $(addprefix $(ECO_SRC)/,$(sort $(RTL)))
	cp $(ECO)/synth.v $(ECO_EQUIV_DIR)/synth/in/synth.v
	cp -r $(ECO)/synth/stages $(ECO_EQUIV_DIR)/synth/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	    tools/equiv.yaml > $(ECO_EQUIV_DIR)/synth/job.yaml
	cd `realpath $(ECO_EQUIV_DIR)/synth` && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -2 eqcheck.log; exit $$status
	$(NO_SCAN_OUT) $(ECO)/synth.v > $(ECO_EQUIV_DIR)/layout/in/synth.v
	$(NO_SCAN_OUT) $(ECO)/final.v > $(ECO_EQUIV_DIR)/layout/in/net.v
	! grep -Eq '^ *output .*scan_out;|scan_out\);' $(ECO_EQUIV_DIR)/layout/in/synth.v $(ECO_EQUIV_DIR)/layout/in/net.v
	python3 tools/respin_hints.py --golden $(ECO_EQUIV_DIR)/layout/in/synth.v --candidate $(ECO_EQUIV_DIR)/layout/in/net.v \
	    --spare-map $(ECO)/spare_map.csv --liberty $(firstword $(SLOW_LIBS)) --out $(ECO_EQUIV_DIR)/layout/in/hints
	{ sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	    tools/equiv_layout.yaml; echo "hints: ['in/hints']"; } > $(ECO_EQUIV_DIR)/layout/job.yaml
	cd `realpath $(ECO_EQUIV_DIR)/layout` && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -2 eqcheck.log; \
	    if grep -q '^respin_layout_equiv ' $(CURDIR)/signoff/pending; then \
	        if [ $$status -eq 0 ]; then echo "FAIL  respin_layout_equiv passes: remove its row from signoff/pending"; \
	            exit 1; fi; \
	        echo "open  respin_layout_equiv: eqcheck exit $$status, listed in signoff/pending"; status=0; fi; \
	    exit $$status
	touch $@

# RESPIN RESET AND SCAN CHECKS
# The reset check runs inside the patched copy, with its own copy of the check's bench
.PHONY: eco-xcheck eco-scan-sim
eco-xcheck: $(ECO)/design.json
	rm -rf $(ECO_SRC)/tools
	mkdir -p $(ECO_SRC)/tools
	cp -R tools/xcheck $(ECO_SRC)/tools/
	cd $(ECO_SRC) && tools/xcheck/xcheck.sh $(CURDIR)/$(ECO)/xcheck

eco-scan-sim: $(ECO)/final.def
	tools/scan/scan_sim.sh $(ECO)/final.def $(ECO)/scan

FORCE:

comma := ,
space := $(subst ,, )

# ROTATION UNIT PARTITION
include tools/rotation_unit.mk

# TWO-UNIT DERIVATIVE
include tools/dual.mk

# FLAT TIMING OF THE DERIVATIVE
include tools/flat_timing.mk
