# FLAT TIMING OF THE TWO-UNIT DERIVATIVE
# laypnr times the top with both partition instances linked from their final netlist, one session for each
# corner and mode, and the checker reads the six logs
FLAT_BUILD ?= build/flat_timing
FLAT_CORNERS := slow typ fast
FLAT_MODES := func shift
FLAT_INSTANCES ?= u_jacobi.gen_unit[0].u_unit u_jacobi.gen_unit[1].u_unit
FLAT_SDC_func ?= $(DUAL_FUNC_SDC)
FLAT_SDC_shift ?= $(DUAL_SHIFT_SDC)

# SOURCES
# By default each level's final netlist and its flow's extraction. FLAT_SIGNOFF_TOP and FLAT_SIGNOFF_UNIT name
# the output folders of a sign-off run of each level, whose layout/final.v and parasitics/CORNER.spef are then
# read, and FLAT_TOP_SPEF_slow (typ, fast) and FLAT_UNIT_SPEF_slow (typ, fast) name a file for one corner.
# FLAT_TOP_PARASITICS=none times the top without parasitics, and FLAT_CLOCKS=ideal a top without a clock tree.
# FLAT_TOP_PARASITICS=estimated marks the top's files as estimates, which the checker then accepts as such.
FLAT_SIGNOFF_TOP ?=
FLAT_SIGNOFF_UNIT ?=
FLAT_TOP_PARASITICS ?= extracted
FLAT_CLOCKS ?= propagated
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

ifneq ($(FLAT_SIGNOFF_UNIT),)
FLAT_UNIT_NETLIST ?= $(FLAT_SIGNOFF_UNIT)/layout/final.v
flat_unit_default = $(FLAT_SIGNOFF_UNIT)/parasitics/$(SIGNOFF_CORNER_$(1)).spef
else
FLAT_UNIT_NETLIST ?= $(UNIT_BUILD)/final.v
flat_unit_default = $(if $(filter typ,$(1)),$(FLAT_BUILD)/unit_typ.spef,$(UNIT_BUILD)/extracted_$(1).spef)
endif
flat_unit_spef = $(or $(FLAT_UNIT_SPEF_$(1)),$(call flat_unit_default,$(1)))

ifneq ($(FLAT_SIGNOFF_TOP),)
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF_TOP)/layout/final.v
flat_top_default = $(FLAT_SIGNOFF_TOP)/parasitics/$(SIGNOFF_CORNER_$(1)).spef
else
FLAT_TOP_NETLIST ?= $(DUAL_BUILD)/final.v
flat_top_default = $(if $(filter typ,$(1)),$(FLAT_BUILD)/top_typ.spef,$(DUAL_BUILD)/extracted_$(1).spef)
endif
flat_top_spef = $(or $(FLAT_TOP_SPEF_$(1)),$(call flat_top_default,$(1)))
ifeq ($(FLAT_TOP_PARASITICS),none)
flat_top_spef = none
override FLAT_CLOCKS := ideal
endif

# TYPICAL PARASITICS
# The flows extract once at the nominal capacitance and write the slow and fast files with the unit scaled by
# 1.12 and 0.88, so the typical file is the slow one with the unit put back. Only a file with the slow unit is
# taken, so that no other extraction is changed this way. The copy is made again on every run, because the
# source may change folder between runs.
define flat_typical_spef
	@mkdir -p $(@D)
	head -20 $< | grep -qx '\*C_UNIT 1.12 PF' || { echo "FAIL  $< is not the flow's slow extraction"; exit 1; }
	sed '1,20s/^\*C_UNIT 1.12 PF$$/*C_UNIT 1 PF/' $< > $@
	head -20 $@ | grep -qx '\*C_UNIT 1 PF'
endef

$(FLAT_BUILD)/unit_typ.spef: $(UNIT_BUILD)/extracted_slow.spef FORCE
	$(flat_typical_spef)

$(FLAT_BUILD)/top_typ.spef: $(DUAL_BUILD)/extracted_slow.spef FORCE
	$(flat_typical_spef)

# SESSIONS
# A failed session keeps its log for reading. A session that runs past FLAT_TIMEOUT seconds is stopped and fails.
FLAT_TIMEOUT ?= 1800

define flat_session
$(FLAT_BUILD)/$(1)_$(2).log: $(filter-out none,$(call flat_unit_spef,$(1)) $(call flat_top_spef,$(1))) FORCE
	@mkdir -p $$(@D)
	@FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(FLAT_SDC_$(2)) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_TOP=ifd FLAT_PARTITION=$(PARTITION) \
	    FLAT_INSTANCES='$(FLAT_INSTANCES)' FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(1)) \
	    FLAT_PARTITION_NETLIST=$(FLAT_UNIT_NETLIST) FLAT_PARTITION_SPEF=$(call flat_unit_spef,$(1)) \
	    timeout $(FLAT_TIMEOUT) laypnr -exit flow/flat_timing.tcl > $$@ 2>&1; status=$$$$?; \
	    grep -E '^flat_timing $(1) $(2) (clocks|top_parasitics|slack (setup|hold) all|resources)' $$@; \
	    if [ $$$$status -eq 124 ]; then echo "FAIL  $(1) $(2) stopped after $(FLAT_TIMEOUT) s"; fi; \
	    if [ $$$$status -ne 0 ]; then tail -20 $$@; exit $$$$status; fi
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_session,$(corner),$(mode)))))

FLAT_LOGS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_BUILD)/$(corner)_$(mode).log))
.PRECIOUS: $(FLAT_LOGS)

# CHECK
.PHONY: flat-timing
flat-timing: $(FLAT_LOGS)
	python3 scripts/check_flat_timing.py $(FLAT_LOGS) --corners $(FLAT_CORNERS) --modes $(FLAT_MODES) \
	    --instances $(foreach instance,$(FLAT_INSTANCES),'$(instance)') \
	    $(if $(filter none estimated,$(FLAT_TOP_PARASITICS))$(filter ideal,$(FLAT_CLOCKS)),--estimate) \
	    > $(FLAT_BUILD)/check.txt; status=$$?; cat $(FLAT_BUILD)/check.txt; exit $$status

# BEFORE THE TOP IS ROUTED
# laypnr writes the top's netlist and the placement's wire estimates from one of its layout stages, the clock
# tree's by default, and the flat timing reads them as the top's with the slow file at the typical corner
FLAT_ESTIMATE_STAGE ?= 5_cts
FLAT_ESTIMATE := $(FLAT_BUILD)/estimate

.PHONY: flat-timing-estimate
flat-timing-estimate:
	@mkdir -p $(FLAT_ESTIMATE)
	BUILD_DIR=$(DUAL_BUILD) FLAT_ESTIMATE_DB=$(DUAL_BUILD)/$(FLAT_ESTIMATE_STAGE).odb FLAT_ESTIMATE_DIR=$(FLAT_ESTIMATE) \
	    laypnr -exit flow/flat_estimate.tcl > $(FLAT_ESTIMATE)/estimate.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ]; then tail -20 $(FLAT_ESTIMATE)/estimate.log; exit $$status; fi
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(FLAT_ESTIMATE)/top.v FLAT_TOP_SPEF_slow=$(FLAT_ESTIMATE)/top_slow.spef \
	    FLAT_TOP_SPEF_typ=$(FLAT_ESTIMATE)/top_slow.spef FLAT_TOP_SPEF_fast=$(FLAT_ESTIMATE)/top_fast.spef \
	    FLAT_TOP_PARASITICS=estimated
