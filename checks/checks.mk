# ----------------------------------------------------------------------
# checks.mk: scan shift, reset and Vt mix checks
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
