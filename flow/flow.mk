# ----------------------------------------------------------------------
# flow.mk: synthesis, floorplan, scan, placement and routing targets
# ----------------------------------------------------------------------

# Included by the top Makefile after tools/tools.mk. Each stage has a stamp
# that holds a hash of its inputs' content and is rewritten only when that
# hash changes, so a stage is redone on new content, not on new dates.

# An empty WALKERS takes the RTL's default
FLOW_DIR     ?= build/flow
WALKERS      ?=
FLOW_NETLIST := $(FLOW_DIR)/synth/pwc_top.v
FLOW_STAMPS  := $(FLOW_DIR)/stamps
FLOW_ENV      = FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) FLOW_NETLIST=$(abspath $(FLOW_NETLIST))

RTL_FILES       := $(sort $(wildcard rtl/*.sv))
SDC_FILES       := $(sort $(wildcard constraints/*.sdc))
FLOORPLAN_FILES := flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
SCAN_FILES      := flow/settings.tcl flow/first_stage.tcl flow/scan.tcl
PLACE_FILES     := flow/settings.tcl flow/place.tcl
CTS_FILES       := flow/settings.tcl flow/cts.tcl
ROUTE_FILES     := flow/settings.tcl flow/route.tcl tools/layout_hooks.tcl
REPAIR_FILES    := flow/settings.tcl flow/first_stage.tcl flow/repair.tcl tools/layout_hooks.tcl
# The final layout: the routed database after its repair
FINAL_STAGE     := repair

# Stamp: $(1) stamp file, $(2) input files, $(3) settings text
flow_stamp = mkdir -p $(dir $(1)) && \
             { sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new && \
             { cmp -s $(1).new $(1) && rm -f $(1).new || mv $(1).new $(1); }

.PHONY: synth floorplan scan place cts route repair image picture check-floorplan check-floorplan-case check-floorplan-rows-case check-floorplan-reach-case check-bumps check-bumps-case flow-force

flow-force:

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(FLOW_STAMPS)/synth: flow-force
	@$(call flow_stamp,$@,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),$(SYNTHESIS) walkers=$(WALKERS))

$(FLOW_NETLIST): $(FLOW_STAMPS)/synth
	$(SYNTHESIS) $(abspath $(FLOW_DIR)/synth) $(or $(WALKERS),default) $(FLOW_THREADS) \
	    > $(FLOW_DIR)/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(FLOW_DIR)/synth.log

synth: $(FLOW_NETLIST)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

$(FLOW_STAMPS)/floorplan: $(FLOW_NETLIST) flow-force
	@$(call flow_stamp,$@,$(FLOW_NETLIST) $(FLOORPLAN_FILES) $(SDC_FILES),$(LAYOUT))

$(FLOW_DIR)/floorplan.odb: $(FLOW_STAMPS)/floorplan
	$(FLOW_ENV) $(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }
	@grep -h "^outline:\|^macros:\|^grid:" $(FLOW_DIR)/floorplan.log

$(FLOW_STAMPS)/scan: $(FLOW_DIR)/floorplan.odb flow-force
	@$(call flow_stamp,$@,$(FLOW_DIR)/floorplan.def $(SCAN_FILES) $(SDC_FILES),$(LAYOUT))

$(FLOW_DIR)/scan.odb: $(FLOW_STAMPS)/scan
	$(FLOW_ENV) $(LAYOUT) flow/scan.tcl > $(FLOW_DIR)/scan.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/scan.log; exit 1; }
	@grep -h "^scan:" $(FLOW_DIR)/scan.log

$(FLOW_STAMPS)/place: $(FLOW_DIR)/scan.odb flow-force
	@$(call flow_stamp,$@,$(FLOW_DIR)/scan.def $(PLACE_FILES) $(SDC_FILES),$(LAYOUT))

$(FLOW_DIR)/place.odb: $(FLOW_STAMPS)/place
	$(FLOW_ENV) $(LAYOUT) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	@cat $(FLOW_DIR)/reports/place_wns.rpt

$(FLOW_STAMPS)/cts: $(FLOW_DIR)/place.odb flow-force
	@$(call flow_stamp,$@,$(FLOW_DIR)/place.def $(CTS_FILES) $(SDC_FILES),$(LAYOUT))

$(FLOW_DIR)/cts.odb: $(FLOW_STAMPS)/cts
	$(FLOW_ENV) $(LAYOUT) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }
	@grep -h "^cts:" $(FLOW_DIR)/cts.log; sed "/^$$/q" $(FLOW_DIR)/reports/cts_figures.rpt

$(FLOW_STAMPS)/route: $(FLOW_DIR)/cts.odb flow-force
	@$(call flow_stamp,$@,$(FLOW_DIR)/cts.def $(ROUTE_FILES) $(SDC_FILES),$(LAYOUT))

$(FLOW_DIR)/route.odb: $(FLOW_STAMPS)/route
	$(FLOW_ENV) $(LAYOUT) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/route.log; exit 1; }
	@grep -h "^route:" $(FLOW_DIR)/route.log; sed "/^$$/q" $(FLOW_DIR)/reports/route_figures.rpt

$(FLOW_STAMPS)/repair: $(FLOW_DIR)/route.odb flow-force
	@$(call flow_stamp,$@,$(FLOW_DIR)/route.def $(REPAIR_FILES) $(SDC_FILES),$(LAYOUT))

$(FLOW_DIR)/repair.odb: $(FLOW_STAMPS)/repair
	$(FLOW_ENV) $(LAYOUT) flow/repair.tcl > $(FLOW_DIR)/repair.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/repair.log; exit 1; }
	@grep -h "^repair:" $(FLOW_DIR)/repair.log; sed "/^$$/q" $(FLOW_DIR)/reports/repair_figures.rpt

floorplan: $(FLOW_DIR)/floorplan.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
repair: $(FLOW_DIR)/repair.odb

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/image.tcl
	$(FLOW_ENV) FLOW_IMAGE_STAGE=place $(PICTURE) flow/image.tcl > $(FLOW_DIR)/image.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/image.log; exit 1; }

$(FLOW_DIR)/$(FINAL_STAGE).png: $(FLOW_DIR)/$(FINAL_STAGE).odb flow/image.tcl
	$(FLOW_ENV) FLOW_IMAGE_STAGE=$(FINAL_STAGE) $(PICTURE) flow/image.tcl > $(FLOW_DIR)/image_route.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/image_route.log; exit 1; }

image: $(FLOW_DIR)/place.png $(FLOW_DIR)/$(FINAL_STAGE).png

# The README's picture: macros by role, cells by unit, drawn from the DEF
PICTURE_LEFS = $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)

$(FLOW_DIR)/$(FINAL_STAGE)_units.png: $(FLOW_DIR)/$(FINAL_STAGE).odb flow/picture.py
	python3 flow/picture.py $(FLOW_DIR)/$(FINAL_STAGE).def $@ $(PICTURE_LEFS)

picture: $(FLOW_DIR)/$(FINAL_STAGE)_units.png
	cp $< doc/images/pwc_layout.png

# ----------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------

# Utilization is judged at the first placement, the rest on both layouts
check-floorplan: $(FLOW_DIR)/place.odb
	FLOORPLAN_DEF=$(FLOW_DIR)/scan.def FLOORPLAN_STAGE=first $(LAYOUT_CHECK) checks/floorplan_check.tcl \
	    > $(FLOW_DIR)/floorplan_first.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|floorplan check)" $(FLOW_DIR)/floorplan_first.log; exit $$status
	FLOORPLAN_DEF=$(FLOW_DIR)/place.def FLOORPLAN_STAGE=placed $(LAYOUT_CHECK) checks/floorplan_check.tcl \
	    > $(FLOW_DIR)/floorplan_placed.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|floorplan check)" $(FLOW_DIR)/floorplan_placed.log; exit $$status

# The check must refuse a layout with an IOTLB pin on the east edge
check-floorplan-case:
	FLOORPLAN_DEF=tests/cases/floorplan_pin_edge.def FLOORPLAN_ONLY=pins $(LAYOUT_CHECK) \
	    checks/floorplan_check.tcl > $(FLOW_DIR)/floorplan_case.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(FLOW_DIR)/floorplan_case.log; \
	    test $$status -ne 0 && grep -q "^FAIL pins .*tlb_req_valid on the right edge" $(FLOW_DIR)/floorplan_case.log

# ... and a macro whose rows stop 15 um short of its pin edge
check-floorplan-case: check-floorplan-rows-case
check-floorplan-rows-case:
	FLOORPLAN_DEF=tests/cases/floorplan_pin_rows.def FLOORPLAN_ONLY=rows $(LAYOUT_CHECK) \
	    checks/floorplan_check.tcl > $(FLOW_DIR)/floorplan_rows_case.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(FLOW_DIR)/floorplan_rows_case.log; \
	    test $$status -ne 0 && grep -q "^FAIL rows .*u_lookup_tag.u_ram: 2 pins without a row" $(FLOW_DIR)/floorplan_rows_case.log

# ... and an input whose buffer stands 40 um from its pin
check-floorplan-case: check-floorplan-reach-case
check-floorplan-reach-case:
	FLOORPLAN_DEF=tests/cases/floorplan_port_reach.def FLOORPLAN_ONLY=reach $(LAYOUT_CHECK) \
	    checks/floorplan_check.tcl > $(FLOW_DIR)/floorplan_reach_case.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(FLOW_DIR)/floorplan_reach_case.log; \
	    test $$status -ne 0 && grep -q "^FAIL reach .*1 of 2 ports .*worst tlb_req_data\[0\] (left) 40.1 um" $(FLOW_DIR)/floorplan_reach_case.log

# ----------------------------------------------------------------------
# GDS and hand-off views
# ----------------------------------------------------------------------

.PHONY: gds views

# The GDS merge runs in a Python that has KLayout's module
PYTHON_EXE    ?= python3
GDS_MERGE      = taskset -c $(FLOW_CPUS) $(PYTHON_EXE)

$(FLOW_DIR)/pwc.gds: $(FLOW_DIR)/$(FINAL_STAGE).odb flow/gds.py
	$(GDS_MERGE) flow/gds.py $(FLOW_DIR)/$(FINAL_STAGE).def $@ > $(FLOW_DIR)/gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@grep -h "^gds:" $(FLOW_DIR)/gds.log

gds: $(FLOW_DIR)/pwc.gds

# The views of the flow's own layout are those of revision A0 (flow/handoff.mk)
views: handoff-a0

# ----------------------------------------------------------------------
# Bump positions
# ----------------------------------------------------------------------

# The sign-off configuration's power sources must be the bumps that the
# floorplan stage derives; comment lines aside, the two files are equal
BUMPS_FILE ?= signoff/pwc_bumps.toml

check-bumps: $(FLOW_DIR)/floorplan.odb
	@diff <(grep -v '^#' $(BUMPS_FILE)) <(grep -v '^#' $(FLOW_DIR)/bumps.toml) > $(FLOW_DIR)/bumps_diff.log; \
	    status=$$?; head -5 $(FLOW_DIR)/bumps_diff.log; \
	    if [ $$status -eq 0 ]; then echo "PASS bumps: $(BUMPS_FILE) equals the floorplan's bumps"; \
	    else echo "FAIL bumps: $(BUMPS_FILE) differs from $(FLOW_DIR)/bumps.toml"; exit 1; fi

# A VDD bump moved by one strap pitch must be refused
check-bumps-case: $(FLOW_DIR)/floorplan.odb
	@$(MAKE) --no-print-directory check-bumps BUMPS_FILE=tests/cases/bumps_moved.toml > $(FLOW_DIR)/bumps_case.log 2>&1; \
	    status=$$?; cat $(FLOW_DIR)/bumps_case.log; test $$status -ne 0 && grep -q "^FAIL bumps" $(FLOW_DIR)/bumps_case.log
