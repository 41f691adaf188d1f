# ----------------------------------------------------------------------
# handoff.mk: hand-off views of the A0 and B0 revisions
# ----------------------------------------------------------------------

.PHONY: handoff handoff-a0 handoff-b0

HANDOFF_DIR     ?= build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift capture
HANDOFF_ROLE_ss := slow
HANDOFF_ROLE_tt := typical
HANDOFF_ROLE_ff := fast
HANDOFF_SCRIPTS := flow/views.tcl flow/settings.tcl
HANDOFF_EXTRACT_SCRIPTS := checks/final_extract.tcl flow/settings.tcl
HANDOFF_LAYOUT   = VIEW_THREADS=$(FLOW_THREADS) $(LAYOUT) flow/views.tcl

# ----------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------

# Each revision gives its routed database, its GDS and the constraint
# files of a mode, where % stands for the mode's name
A0_DATABASE ?= $(FLOW_DIR)/$(FINAL_STAGE).odb
A0_GDS      ?= $(FLOW_DIR)/pwc.gds
A0_SDC      ?= constraints/%.sdc

# B0 reads its own limits after A0's constraints
B0_DATABASE ?= build/b0/b0.odb
B0_GDS      ?= build/b0/b0.gds
B0_SDC      ?= $(A0_SDC) eco/b0.sdc

# ----------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------

# $(1) revision, $(2) database, $(3) GDS
define handoff_layout
$(HANDOFF_DIR)/$(1)/pwc_top.odb: $(2)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/pwc_top.gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/sources.sha256: $(2) $(3)
	@mkdir -p $$(@D)
	sha256sum $$^ > $$@

$(addprefix $(HANDOFF_DIR)/$(1)/pwc_top,.lef .def .v) &: \
        $(HANDOFF_DIR)/$(1)/pwc_top.odb $(HANDOFF_SCRIPTS)
	VIEW_DIR=$(abspath $(HANDOFF_DIR)/$(1)) VIEW_DATABASE=$(abspath $(HANDOFF_DIR)/$(1)/pwc_top.odb) \
	    VIEW_KIND=layout $(HANDOFF_LAYOUT) > $(HANDOFF_DIR)/$(1)/layout.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/layout.log; exit 1; }

# The parasitics of the hand-off DEF, extracted as the own checks' are;
# the kit has one RC set, so each corner's SPEF is the same
$(addprefix $(HANDOFF_DIR)/$(1)/pwc_top,$(HANDOFF_CORNERS:%=_%.spef)) &: \
        $(HANDOFF_DIR)/$(1)/pwc_top.def $(HANDOFF_EXTRACT_SCRIPTS)
	FINAL_DEF=$(HANDOFF_DIR)/$(1)/pwc_top.def FINAL_SPEF=$(HANDOFF_DIR)/$(1)/pwc_top_extracted.spef \
	    CHECK_THREADS=$(FLOW_THREADS) $(LAYOUT_CHECK) checks/final_extract.tcl \
	    > $(HANDOFF_DIR)/$(1)/extract.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/extract.log; rm -f $(HANDOFF_DIR)/$(1)/pwc_top_extracted.spef; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_DIR)/$(1)/pwc_top_extracted.spef $(HANDOFF_DIR)/$(1)/pwc_top_$$$$corner.spef || exit 1; \
	done
	rm -f $(HANDOFF_DIR)/$(1)/pwc_top_extracted.spef
endef

# $(1) revision, $(2) corner, $(3) functional constraint files
define handoff_timing
$(HANDOFF_DIR)/$(1)/pwc_top_$(2).lib: $(HANDOFF_DIR)/$(1)/pwc_top.odb $(HANDOFF_DIR)/$(1)/pwc_top_$(2).spef \
        $(HANDOFF_SCRIPTS) $(SDC_FILES) $(3)
	VIEW_DIR=$(abspath $(HANDOFF_DIR)/$(1)) VIEW_DATABASE=$(abspath $(HANDOFF_DIR)/$(1)/pwc_top.odb) \
	    VIEW_SPEF=$(abspath $(HANDOFF_DIR)/$(1)/pwc_top_$(2).spef) \
	    VIEW_KIND=timing VIEW_CORNER=$(HANDOFF_ROLE_$(2)) VIEW_SDC="$(abspath $(3))" \
	    $(HANDOFF_LAYOUT) > $(HANDOFF_DIR)/$(1)/timing_$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/timing_$(2).log; exit 1; }
endef

# $(1) revision, $(2) mode, $(3) the mode's constraint files
define handoff_constraints
$(HANDOFF_DIR)/$(1)/pwc_top_$(2).sdc: $(HANDOFF_DIR)/$(1)/pwc_top.odb $(HANDOFF_DIR)/$(1)/pwc_top_ss.spef \
        $(HANDOFF_SCRIPTS) $(SDC_FILES) $(3)
	VIEW_DIR=$(abspath $(HANDOFF_DIR)/$(1)) VIEW_DATABASE=$(abspath $(HANDOFF_DIR)/$(1)/pwc_top.odb) \
	    VIEW_SPEF=$(abspath $(HANDOFF_DIR)/$(1)/pwc_top_ss.spef) \
	    VIEW_KIND=constraints VIEW_MODE=$(2) VIEW_SDC="$(abspath $(3))" \
	    $(HANDOFF_LAYOUT) > $(HANDOFF_DIR)/$(1)/constraints_$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/constraints_$(2).log; exit 1; }
endef

# $(1) revision, $(2) database, $(3) GDS, $(4) constraint files of a mode
# with % for its name. The Liberty models are timed in the func mode.
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/, \
    pwc_top.odb pwc_top.gds sources.sha256 pwc_top.lef pwc_top.def pwc_top.v \
    $(HANDOFF_CORNERS:%=pwc_top_%.spef) $(HANDOFF_CORNERS:%=pwc_top_%.lib) \
    $(HANDOFF_MODES:%=pwc_top_%.sdc))

handoff_revision = $(eval $(call handoff_layout,$(1),$(2),$(3))) \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(eval $(call handoff_timing,$(1),$(corner),$(subst %,func,$(4))))) \
    $(foreach mode,$(HANDOFF_MODES), \
        $(eval $(call handoff_constraints,$(1),$(mode),$(subst %,$(mode),$(4)))))

$(call handoff_revision,a0,$(A0_DATABASE),$(A0_GDS),$(A0_SDC))
$(call handoff_revision,b0,$(B0_DATABASE),$(B0_GDS),$(B0_SDC))

handoff-a0: $(call handoff_files,a0)
	@ls -l $(HANDOFF_DIR)/a0

handoff-b0: $(call handoff_files,b0)
	@ls -l $(HANDOFF_DIR)/b0

handoff: handoff-a0 handoff-b0

# ----------------------------------------------------------------------
# Integration figures
# ----------------------------------------------------------------------

.PHONY: handoff-report-a0 handoff-report-b0 handoff-report-case handoff-period handoff-period-case

# The tables of the integration notes, regenerated from the hand-off folder
handoff-report-a0: handoff-a0
	$(PYTHON_EXE) flow/handoff_report.py $(HANDOFF_DIR)/a0 --rst doc/handoff --first-table 6

handoff-report-b0: handoff-b0
	$(PYTHON_EXE) flow/handoff_report.py $(HANDOFF_DIR)/b0 --rst doc/handoff --first-table 11

# The report must refuse a model that it cannot read
handoff-report-case:
	@mkdir -p $(HANDOFF_DIR)
	@$(PYTHON_EXE) flow/handoff_report.py tests/cases/handoff_report_bad > $(HANDOFF_DIR)/report_case.log 2>&1; \
	    status=$$?; cat $(HANDOFF_DIR)/report_case.log; \
	    test $$status -ne 0 && grep -q "^FAIL handoff report: .*pwc_top_ss.lib:14: " $(HANDOFF_DIR)/report_case.log

# Every corner's model of each revision meets the functional periods of
# constraints/func.sdc. Like the own checks it has no prerequisite, so that
# it runs on other cores than the flow's: make handoff first.
HANDOFF_PERIODS := $(shell sed -n 's/^create_clock -name \([a-z_]*\) *-period \([0-9.]*\) .*/--period \1=\2/p' constraints/func.sdc)

handoff-period:
	@test -n "$(HANDOFF_PERIODS)" || { echo "FAIL handoff period: no clock period in constraints/func.sdc"; exit 1; }
	@status=0; for revision in a0 b0; do \
	    log=$(HANDOFF_DIR)/period_$$revision.log; \
	    $(PYTHON_EXE) flow/handoff_report.py $(HANDOFF_DIR)/$$revision $(HANDOFF_PERIODS) > $$log 2>&1 || status=1; \
	    echo "$$revision: $$(grep -E '^(PASS|FAIL)' $$log || echo 'FAIL handoff period: no verdict, see '$$log)"; \
	done; exit $$status

# A model whose clk needs 840 ps
handoff-period-case:
	@mkdir -p $(HANDOFF_DIR)
	@$(PYTHON_EXE) flow/handoff_report.py tests/cases/handoff_period_slow $(HANDOFF_PERIODS) \
	    > $(HANDOFF_DIR)/period_case.log 2>&1; status=$$?; cat $(HANDOFF_DIR)/period_case.log; \
	    test $$status -ne 0 && grep -q "^FAIL handoff report: SS model: clk needs 840.0 ps, over its period of 833 ps" \
	        $(HANDOFF_DIR)/period_case.log
