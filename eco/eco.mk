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
