# ----------------------------------------------------------------------
# checks.mk: the project's own checks of netlists and layouts
# ----------------------------------------------------------------------

# Included by the top Makefile after tools/tools.mk and flow/flow.mk. Each
# *-case target passes only when its check refuses the bad input.

include tools/checks.mk

CHECK_DIR         := build/checks
CHECK_ENV          = SIMULATE="$(CHECK_SIMULATE)" CELL_MODELS=$(PLATFORM_DIR)/verilog/stdcell
CHECK_NETLIST_FILE:= $(CHECK_DIR)/place.v
CHECK_CHAIN_REPORT:= $(FLOW_DIR)/reports/scan_chains.rpt

.PHONY: check-scan check-scan-case check-reset-x check-reset-x-case check-vt check-vt-case

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------

$(CHECK_NETLIST_FILE): $(FLOW_DIR)/place.odb checks/scan_shift.tcl
	@mkdir -p $(CHECK_DIR)
	SCAN_DATABASE=$(FLOW_DIR)/place.odb SCAN_NETLIST=$@ $(CHECK_NETLIST) checks/scan_shift.tcl \
	    > $(CHECK_DIR)/netlist.log 2>&1 || { tail -20 $(CHECK_DIR)/netlist.log; exit 1; }

check-scan: $(CHECK_NETLIST_FILE)
	$(CHECK_ENV) checks/scan_shift.sh $(CHECK_NETLIST_FILE) $(CHECK_CHAIN_REPORT) $(CHECK_DIR)/scan

# Chain 5 is cut short by two swapped scan inputs
check-scan-case: $(CHECK_NETLIST_FILE)
	$(CHECK_ENV) checks/scan_shift.sh $(CHECK_NETLIST_FILE) $(CHECK_CHAIN_REPORT) $(CHECK_DIR)/scan_case \
	    tests/cases/scan_shift_swap.txt > $(CHECK_DIR)/scan_case.log 2>&1; \
	    status=$$?; cat $(CHECK_DIR)/scan_case.log; \
	    test $$status -ne 0 && grep -q "^ *5 .*FAIL length" $(CHECK_DIR)/scan_case.log \
	    && test $$(grep -c "FAIL" $(CHECK_DIR)/scan_case.log) -eq 2

# ----------------------------------------------------------------------
# Four-state reset of the RTL
# ----------------------------------------------------------------------

check-reset-x:
	$(CHECK_ENV) checks/reset_x.sh $(CHECK_DIR)/reset

# axi_arvalid loses its reset in a patched copy of the RTL
check-reset-x-case:
	$(CHECK_ENV) checks/reset_x.sh $(CHECK_DIR)/reset_case tests/cases/reset_x_arvalid.patch \
	    > $(CHECK_DIR)/reset_case.log 2>&1; \
	    status=$$?; cat $(CHECK_DIR)/reset_case.log; \
	    test $$status -ne 0 && grep -q "^reset x: axi_arvalid unknown" $(CHECK_DIR)/reset_case.log \
	    && ! grep -q "unknown" <(grep -v axi_arvalid $(CHECK_DIR)/reset_case.log | grep "^reset x: .* unknown (")

# ----------------------------------------------------------------------
# Vt mix of the placed layout
# ----------------------------------------------------------------------

check-vt: $(FLOW_DIR)/place.odb
	@mkdir -p $(CHECK_DIR)
	VT_DEF=$(FLOW_DIR)/place.def $(CHECK_LAYOUT) checks/vt_mix.tcl > $(CHECK_DIR)/vt_mix.log 2>&1; \
	    status=$$?; grep -E "^(vt mix|flavour|LVT|RVT|SLVT|PASS|FAIL)" $(CHECK_DIR)/vt_mix.log; exit $$status

# Three SLVT cells of six
check-vt-case:
	@mkdir -p $(CHECK_DIR)
	VT_DEF=tests/cases/vt_mix_slvt.def $(CHECK_LAYOUT) checks/vt_mix.tcl > $(CHECK_DIR)/vt_mix_case.log 2>&1; \
	    status=$$?; grep -E "^(vt mix|flavour|LVT|RVT|SLVT|PASS|FAIL)" $(CHECK_DIR)/vt_mix_case.log; \
	    test $$status -ne 0 && grep -q "^FAIL vt_mix: SLVT share 50.00%" $(CHECK_DIR)/vt_mix_case.log

# ----------------------------------------------------------------------
# Own checks of the final layout
# ----------------------------------------------------------------------

# Every result is reported; own-checks fails if any one fails. Timing runs
# take one OpenROAD session for each corner and mode, one at a time.

FINAL_DEF     ?= build/flow/route.def
OWN_DIR       ?= build/checks_own
OWN_NAME      := $(basename $(notdir $(FINAL_DEF)))
OWN_SPEF      := $(OWN_DIR)/$(OWN_NAME).spef
OWN_NETLIST   := $(OWN_DIR)/$(OWN_NAME).v
OWN_ENV        = CHECK_THREADS=$(FLOW_THREADS)
OWN_LEFS       = $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
OWN_MODES     := func shift capture
OWN_CORNERS   := SS TT FF
OWN_CHECKS    := own-reserved own-clock-slew own-hold-area own-b0 own-floorplan own-scan own-reset-x own-vt
OWN_CASES     := own-reserved-case own-clock-slew-case own-hold-area-case own-b0-case own-floorplan-case \
                 own-scan-case own-reset-x-case own-vt-case

.PHONY: own-checks own-checks-cases $(OWN_CHECKS) $(OWN_CASES)

# Each check runs to its end, so one failure does not hide the others
own_run = mkdir -p $(OWN_DIR); failed=""; \
    for target in $(1); do \
        echo "=== $$target"; start=$$SECONDS; \
        $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
        echo "--- $$target: $$((SECONDS - start)) s"; \
    done; \
    if [ -n "$$failed" ]; then echo "$(2): failed:$$failed"; exit 1; fi; \
    echo "$(2): all passed"

own-checks:
	@$(call own_run,$(OWN_CHECKS),own checks)

own-checks-cases:
	@$(call own_run,$(OWN_CASES),own check cases)

$(OWN_SPEF) $(OWN_NETLIST) &: $(FINAL_DEF) checks/final_extract.tcl
	@mkdir -p $(OWN_DIR)
	FINAL_DEF=$(FINAL_DEF) FINAL_SPEF=$(OWN_SPEF) FINAL_NETLIST=$(OWN_NETLIST) $(OWN_ENV) \
	    $(LAYOUT_CHECK) checks/final_extract.tcl > $(OWN_DIR)/extract.log 2>&1 \
	    || { tail -20 $(OWN_DIR)/extract.log; rm -f $(OWN_SPEF) $(OWN_NETLIST); exit 1; }
	@grep "^final extract:" $(OWN_DIR)/extract.log

# ----------------------------------------------------------------------
# Reserved M7 stripes
# ----------------------------------------------------------------------

own-reserved:
	@mkdir -p $(OWN_DIR)
	python3 checks/reserved_tracks.py $(FINAL_DEF) $(OWN_LEFS) > $(OWN_DIR)/reserved.log 2>&1; \
	    status=$$?; cat $(OWN_DIR)/reserved.log; exit $$status

# A signal wire, a via pad, a supply strap, a supply via stack and a pin on
# the stripes, beside the same kinds of shape clear of them
own-reserved-case:
	@mkdir -p $(OWN_DIR)
	python3 checks/reserved_tracks.py tests/cases/reserved_m7_shapes.def $(OWN_LEFS) \
	    > $(OWN_DIR)/reserved_case.log 2>&1; status=$$?; cat $(OWN_DIR)/reserved_case.log; \
	    test $$status -ne 0 && grep -q "^FAIL reserved_m7: 6 shapes of 5 nets .*(2 wire, 1 via, 1 supply wire, 1 supply via, 1 pin)" \
	        $(OWN_DIR)/reserved_case.log

# ----------------------------------------------------------------------
# Clock slew at every corner and mode
# ----------------------------------------------------------------------

own-clock-slew: $(OWN_SPEF)
	@status=0; \
	for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	    log=$(OWN_DIR)/clock_slew_$${mode}_$$corner.log; \
	    SLEW_DEF=$(FINAL_DEF) SLEW_SPEF=$(OWN_SPEF) SLEW_SDC=constraints/$$mode.sdc SLEW_CORNER=$$corner $(OWN_ENV) \
	        $(LAYOUT_CHECK) checks/clock_slew.tcl > $$log 2>&1 || status=1; \
	    grep -A5 "^clock slew:" $$log; \
	    grep -E "^(PASS|FAIL) clock_slew" $$log || { echo "FAIL clock_slew $$mode $$corner: no verdict, see $$log"; status=1; }; \
	done; done; exit $$status

# One inverter of the smallest size drives 48 register clock pins
own-clock-slew-case:
	@mkdir -p $(OWN_DIR)
	SLEW_DEF=tests/cases/clock_slew_weak.def SLEW_SDC=tests/cases/clock_slew_weak.sdc SLEW_CORNER=SS $(OWN_ENV) \
	    $(LAYOUT_CHECK) checks/clock_slew.tcl > $(OWN_DIR)/clock_slew_case.log 2>&1; status=$$?; \
	    grep -E "^(clock slew|PASS|FAIL)" $(OWN_DIR)/clock_slew_case.log; \
	    test $$status -ne 0 && grep -q "^FAIL clock_slew clock_slew_weak SS: 49 of 52 pins over 60 ps, worst .* at clock_weak/Y" \
	        $(OWN_DIR)/clock_slew_case.log

# ----------------------------------------------------------------------
# Hold-buffer area
# ----------------------------------------------------------------------

own-hold-area:
	@mkdir -p $(OWN_DIR)
	python3 checks/hold_area.py $(FINAL_DEF) $(OWN_LEFS) > $(OWN_DIR)/hold_area.log 2>&1; \
	    status=$$?; cat $(OWN_DIR)/hold_area.log; exit $$status

# One hold buffer and one delay cell among three logic cells; tap, fill
# and decap cells do not count
own-hold-area-case:
	@mkdir -p $(OWN_DIR)
	python3 checks/hold_area.py tests/cases/hold_area_heavy.def $(OWN_LEFS) > $(OWN_DIR)/hold_area_case.log 2>&1; \
	    status=$$?; cat $(OWN_DIR)/hold_area_case.log; \
	    test $$status -ne 0 && grep -q "^FAIL hold_area: 2 hold cells" $(OWN_DIR)/hold_area_case.log \
	    && grep -q "^hold area: 5 standard cells" $(OWN_DIR)/hold_area_case.log

# ----------------------------------------------------------------------
# A0 under B0 limits
# ----------------------------------------------------------------------

own-b0: $(OWN_SPEF)
	@status=0; \
	for corner in SS FF; do \
	    log=$(OWN_DIR)/b0_$$corner.log; \
	    rm -f $(OWN_DIR)/b0_$$corner.list; \
	    B0_DEF=$(FINAL_DEF) B0_SPEF=$(OWN_SPEF) B0_SDC=constraints/func.sdc B0_CORNER=$$corner \
	        B0_LIST=$(OWN_DIR)/b0_$$corner.list $(OWN_ENV) $(LAYOUT_CHECK) checks/b0_timing.tcl > $$log 2>&1 \
	        || { tail -5 $$log; echo "FAIL b0 $$corner: timing did not finish, see $$log"; status=1; }; \
	    grep -E "^(b0|  )" $$log; \
	done; \
	python3 checks/b0_share.py $(OWN_DIR)/b0_SS.list $(OWN_DIR)/b0_FF.list || status=1; exit $$status

# A hold race between two registers and a weak driver of 24 data pins,
# which with its own output pin gives 25 pins over the limit
own-b0-case:
	@mkdir -p $(OWN_DIR)
	rm -f $(OWN_DIR)/b0_case.list
	B0_DEF=tests/cases/b0_hold_slew.def B0_SDC=tests/cases/b0_hold_slew.sdc B0_CORNER=FF \
	    B0_LIST=$(OWN_DIR)/b0_case.list $(OWN_ENV) $(LAYOUT_CHECK) checks/b0_timing.tcl \
	    > $(OWN_DIR)/b0_case.log 2>&1; \
	    python3 checks/b0_share.py $(OWN_DIR)/b0_case.list >> $(OWN_DIR)/b0_case.log 2>&1; status=$$?; \
	    grep -E "^(b0|  |PASS|FAIL)" $(OWN_DIR)/b0_case.log; \
	    test $$status -ne 0 && grep -q "^b0 FF hold: 1 failing endpoints on 1 instances" $(OWN_DIR)/b0_case.log \
	    && grep -q "^b0 FF slew: 25 pins over 75 ps on 1 nets" $(OWN_DIR)/b0_case.log \
	    && grep -q "^FAIL b0_share: 2 instances" $(OWN_DIR)/b0_case.log

# ----------------------------------------------------------------------
# Floorplan, scan, reset and Vt mix on the final layout
# ----------------------------------------------------------------------

# Utilization under the ceiling after repair, pin edges, macro orientation
# and chains. The reserved stripes have their own check above.
own-floorplan:
	@mkdir -p $(OWN_DIR)
	FLOORPLAN_DEF=$(FINAL_DEF) FLOORPLAN_STAGE=placed FLOORPLAN_ONLY="utilization pins orientation chains" \
	    $(LAYOUT_CHECK) checks/floorplan_check.tcl > $(OWN_DIR)/floorplan.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|floorplan check)" $(OWN_DIR)/floorplan.log; exit $$status

own-floorplan-case:
	@mkdir -p $(OWN_DIR)
	FLOORPLAN_DEF=tests/cases/floorplan_pin_edge.def FLOORPLAN_STAGE=placed FLOORPLAN_ONLY=pins \
	    $(LAYOUT_CHECK) checks/floorplan_check.tcl > $(OWN_DIR)/floorplan_case.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)" $(OWN_DIR)/floorplan_case.log; \
	    test $$status -ne 0 && grep -q "^FAIL pins .*tlb_req_valid on the right edge" $(OWN_DIR)/floorplan_case.log

own-scan: $(OWN_NETLIST)
	$(CHECK_ENV) checks/scan_shift.sh $(OWN_NETLIST) $(CHECK_CHAIN_REPORT) $(OWN_DIR)/scan

own-reset-x:
	$(CHECK_ENV) checks/reset_x.sh $(OWN_DIR)/reset

own-vt:
	@mkdir -p $(OWN_DIR)
	VT_DEF=$(FINAL_DEF) $(CHECK_LAYOUT) checks/vt_mix.tcl > $(OWN_DIR)/vt_mix.log 2>&1; \
	    status=$$?; grep -E "^(vt mix|flavour|LVT|RVT|SLVT|PASS|FAIL)" $(OWN_DIR)/vt_mix.log; exit $$status

# Chain 5 of the final netlist is cut short by two swapped scan inputs
own-scan-case: $(OWN_NETLIST)
	$(CHECK_ENV) checks/scan_shift.sh $(OWN_NETLIST) $(CHECK_CHAIN_REPORT) $(OWN_DIR)/scan_case \
	    tests/cases/scan_shift_swap.txt > $(OWN_DIR)/scan_case.log 2>&1; \
	    status=$$?; cat $(OWN_DIR)/scan_case.log; \
	    test $$status -ne 0 && grep -q "^ *5 .*FAIL length" $(OWN_DIR)/scan_case.log \
	    && test $$(grep -c "FAIL" $(OWN_DIR)/scan_case.log) -eq 2

# The existing cases, with their output under the own folder
own-reset-x-case own-vt-case:
	@mkdir -p $(OWN_DIR)/cases
	$(MAKE) --no-print-directory $(patsubst own-%,check-%,$@) CHECK_DIR=$(OWN_DIR)/cases
