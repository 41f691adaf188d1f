# ----------------------------------------------------------------------
# eco.mk: B0 ECO on A0's routed database
# ----------------------------------------------------------------------

# Included by the top Makefile after flow/flow.mk. The B0 ECO starts from
# the database of A0's repair stage and writes only under build/b0, so A0
# still rebuilds from its own scripts and constraints.

B0_DIR      ?= build/b0
B0_START    ?= $(FLOW_DIR)/$(FINAL_STAGE).odb
B0_FILES    := flow/settings.tcl eco/b0_eco.tcl eco/b0.sdc $(SDC_FILES)
B0_STAMP    := $(B0_DIR)/stamps/b0
B0_ENV       = FLOW_BUILD_DIR=$(abspath $(B0_DIR)) B0_START=$(abspath $(B0_START)) B0_THREADS=$(FLOW_THREADS)
B0_CONFIG   := signoff/pwc_b0.toml

.PHONY: b0 b0-gds b0-equivalence b0-equivalence-a0 b0-equivalence-rtl \
        own-eco-disturbance own-eco-disturbance-case

# ----------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------

$(B0_STAMP): $(B0_START) flow-force
	@$(call flow_stamp,$@,$(B0_START) $(B0_FILES),$(LAYOUT))

$(B0_DIR)/b0.odb $(B0_DIR)/b0.def $(B0_DIR)/b0.v &: $(B0_STAMP)
	$(B0_ENV) $(LAYOUT) eco/b0_eco.tcl > $(B0_DIR)/b0.log 2>&1 \
	    || { tail -20 $(B0_DIR)/b0.log; exit 1; }
	@grep -h "^b0 eco:" $(B0_DIR)/b0.log; cat $(B0_DIR)/reports/b0_eco.rpt

$(B0_DIR)/b0.gds: $(B0_DIR)/b0.def flow/gds.py
	$(GDS_MERGE) flow/gds.py $(B0_DIR)/b0.def $@ > $(B0_DIR)/gds.log 2>&1 \
	    || { tail -20 $(B0_DIR)/gds.log; exit 1; }
	@grep -h "^gds:" $(B0_DIR)/gds.log

b0: $(B0_DIR)/b0.odb $(B0_DIR)/b0.gds

# ----------------------------------------------------------------------
# Equivalence: B0 against A0's routed netlist and against the RTL
# ----------------------------------------------------------------------

b0-equivalence-a0: $(B0_DIR)/b0.v
	EQ_WORK=$(abspath $(B0_DIR))_eq_a0 $(EQUIVALENCE_NETLISTS) $(B0_START) $(B0_DIR)/b0.v

b0-equivalence-rtl: $(B0_DIR)/b0.v
	EQ_WORK=$(abspath $(B0_DIR))_eq_rtl $(EQUIVALENCE) $(B0_DIR)/b0.v $(FLOW_DIR)/synth/stages

b0-equivalence:
	@$(call own_run,b0-equivalence-a0 b0-equivalence-rtl,b0 equivalence)

# ----------------------------------------------------------------------
# Disturbance of A0's placement
# ----------------------------------------------------------------------

B0_A0_DEF ?= $(basename $(B0_START)).def

own-eco-disturbance: $(B0_DIR)/b0.def
	@mkdir -p $(B0_DIR)
	python3 checks/eco_disturbance.py $(B0_A0_DEF) $(B0_DIR)/b0.def $(OWN_LEFS) \
	    > $(B0_DIR)/disturbance.log 2>&1; status=$$?; cat $(B0_DIR)/disturbance.log; exit $$status

# One cell of the ECO layout is moved 6 um
own-eco-disturbance-case:
	@mkdir -p $(B0_DIR)
	python3 checks/eco_disturbance.py tests/cases/eco_disturbance_a0.def tests/cases/eco_disturbance_moved.def \
	    $(OWN_LEFS) > $(B0_DIR)/disturbance_case.log 2>&1; status=$$?; cat $(B0_DIR)/disturbance_case.log; \
	    test $$status -ne 0 && grep -q "^FAIL eco_disturbance: largest move 6.000 um" $(B0_DIR)/disturbance_case.log

# ----------------------------------------------------------------------
# Own checks of B0's layout
# ----------------------------------------------------------------------

# The own checks of A0's final layout, run on B0's: the reserved M7 stripes,
# the clock-tree slew at every corner and mode with B0's constraints, the
# hold-cell area (7%), B0's limits at SS and FF with no instance failing,
# the floorplan on the final layout, the scan chains of B0's netlist and the
# SLVT share (25%). The reset check reads the RTL and is A0's. Like A0's own
# checks they have no prerequisite, so that they can run on other cores than
# the flow's without make rebuilding a stage: make b0 first. The checks that
# extract read a copy of B0's DEF, which is no target of this file.
B0_OWN_DIR    := build/checks_own_b0
B0_OWN_SOURCE := $(B0_DIR)/b0.def
B0_OWN_DEF     = $(B0_OWN_DIR)/b0.def
B0_OWN_CHECKS := own-b0-reserved own-b0-clock-slew own-b0-hold-area own-b0-limits own-b0-floorplan \
                 own-b0-scan own-b0-vt
B0_OWN_ARGS    = FINAL_DEF=$(B0_OWN_DEF) OWN_DIR=$(B0_OWN_DIR) OWN_EXTRA_SDC=eco/b0.sdc OWN_B0_SHARE=0

.PHONY: own-checks-b0 own-b0-copy own-b0-clock-slew-case $(B0_OWN_CHECKS)

own-checks-b0:
	@$(call own_run,$(B0_OWN_CHECKS),own checks of B0)

# The copy keeps its date while B0's DEF is unchanged, so the extraction is
# not made again
own-b0-copy:
	@test -f $(B0_OWN_SOURCE) || { echo "FAIL own checks of B0: no $(B0_OWN_SOURCE), run make b0"; exit 1; }
	@mkdir -p $(B0_OWN_DIR)
	@cmp -s $(B0_OWN_SOURCE) $(B0_OWN_DEF) || cp $(B0_OWN_SOURCE) $(B0_OWN_DEF)

own-b0-reserved own-b0-clock-slew own-b0-hold-area own-b0-limits own-b0-floorplan own-b0-scan: own-b0-copy
	@$(MAKE) --no-print-directory $(patsubst own-b0-%,own-%,$(subst own-b0-limits,own-b0-b0,$@)) $(B0_OWN_ARGS)

own-b0-vt: own-b0-copy
	VT_DEF=$(B0_OWN_DEF) $(CHECK_LAYOUT) checks/vt_mix.tcl > $(B0_OWN_DIR)/vt_mix.log 2>&1; \
	    status=$$?; grep -E "^(vt mix|flavour|LVT|RVT|SLVT|PASS|FAIL)" $(B0_OWN_DIR)/vt_mix.log; exit $$status

# B0's clock-slew check on a layout whose clock inverter of the smallest
# size drives 48 register clock pins, with B0's constraints over the case's.
# The case is placed, not routed, so its pins' loads alone are timed.
B0_SLEW_CASE_DIR := $(B0_OWN_DIR)/clock_slew_case
own-b0-clock-slew-case:
	@rm -rf $(B0_SLEW_CASE_DIR); mkdir -p $(B0_SLEW_CASE_DIR)
	$(MAKE) --no-print-directory own-b0-clock-slew B0_OWN_SOURCE=tests/cases/clock_slew_weak.def \
	    B0_OWN_DIR=$(B0_SLEW_CASE_DIR) OWN_SLEW_BASE=tests/cases/ OWN_MODES=clock_slew_weak OWN_CORNERS=SS OWN_SPEF= \
	    > $(B0_SLEW_CASE_DIR)/case.log 2>&1; status=$$?; \
	    grep -E "^(clock slew|PASS|FAIL)" $(B0_SLEW_CASE_DIR)/case.log; \
	    test $$status -ne 0 && grep -q "^FAIL clock_slew clock_slew_weak SS: 49 of 52 pins over 60 ps, worst .* at clock_weak/Y" \
	        $(B0_SLEW_CASE_DIR)/case.log
