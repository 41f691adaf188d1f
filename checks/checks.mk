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

.PHONY: check-scan check-scan-case check-reset-x check-reset-x-case check-vt check-vt-case \
        check-first-stages check-first-stages-case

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
# Synchronizers' first stages in the scan chains
# ----------------------------------------------------------------------

# The full list of first stages stays in the log
FIRST_STAGE_DEF ?= $(FLOW_DIR)/$(FINAL_STAGE).def

check-first-stages:
	@mkdir -p $(CHECK_DIR)
	FIRST_STAGE_DEF=$(FIRST_STAGE_DEF) $(CHECK_LAYOUT) checks/first_stages.tcl > $(CHECK_DIR)/first_stages.log 2>&1; \
	    status=$$?; grep -E "^(lockup latch|first stage: .*another clock|first stages|taken|PASS|FAIL)" \
	        $(CHECK_DIR)/first_stages.log; exit $$status

# A lockup latch and a scan output on the first stages of two synchronizers,
# each with a NOR2 in front of D. A register that holds qualified data and
# a plain one sit behind the other two latches, and a port reaches one more
# register only through its reset gate; none of these counts.
check-first-stages-case:
	@mkdir -p $(CHECK_DIR)
	FIRST_STAGE_DEF=tests/cases/first_stage_lockup.def $(CHECK_LAYOUT) checks/first_stages.tcl \
	    > $(CHECK_DIR)/first_stages_case.log 2>&1; \
	    status=$$?; grep -E "^(lockup latch|first stage|taken|PASS|FAIL)" $(CHECK_DIR)/first_stages_case.log; \
	    test $$status -ne 0 \
	    && grep -q "^first stages: 1 from ports and 2 after another clock" $(CHECK_DIR)/first_stages_case.log \
	    && grep -q "^taken: lockup latch scan_lockup_0_1 takes the first stage u_request_sync.first," \
	        $(CHECK_DIR)/first_stages_case.log \
	    && grep -q "^taken: scan output scan_out.1. takes the first stage u_acknowledge_sync.first," \
	        $(CHECK_DIR)/first_stages_case.log \
	    && grep -q "^FAIL first_stages: 1 of 3 lockup latches and 1 of 2 scan outputs take a first stage" \
	        $(CHECK_DIR)/first_stages_case.log

# ----------------------------------------------------------------------
# Own checks of the final layout
# ----------------------------------------------------------------------

# Every result is reported; own-checks fails if any one fails. Timing runs
# take one OpenROAD session for each corner and mode, one at a time.

FINAL_DEF     ?= build/flow/repair.def
OWN_DIR       ?= build/checks_own
OWN_NAME      := $(basename $(notdir $(FINAL_DEF)))
OWN_SPEF      := $(OWN_DIR)/$(OWN_NAME).spef
OWN_NETLIST   := $(OWN_DIR)/$(OWN_NAME).v
OWN_ENV        = CHECK_THREADS=$(FLOW_THREADS)
OWN_LEFS       = $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
OWN_MODES     := func shift capture
OWN_CORNERS   := SS TT FF
# Constraints of each mode for the clock-slew check: OWN_SLEW_BASE<mode>.sdc,
# then OWN_EXTRA_SDC (B0's limits for B0's layout)
OWN_SLEW_BASE := constraints/
OWN_EXTRA_SDC :=
# Share of instances that may fail B0's limits: A0 against its ECO budget
OWN_B0_SHARE  := 0.01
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
	    SLEW_DEF=$(FINAL_DEF) SLEW_SPEF=$(OWN_SPEF) SLEW_SDC="$(OWN_SLEW_BASE)$$mode.sdc $(OWN_EXTRA_SDC)" \
	        SLEW_CORNER=$$corner $(OWN_ENV) \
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
	python3 checks/b0_share.py --share $(OWN_B0_SHARE) $(OWN_DIR)/b0_SS.list $(OWN_DIR)/b0_FF.list || status=1; \
	exit $$status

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

# Utilization under the ceiling after repair, pin edges, macro orientation,
# rows beside macro pins and chains. The reserved stripes have their own
# check above.
own-floorplan:
	@mkdir -p $(OWN_DIR)
	FLOORPLAN_DEF=$(FINAL_DEF) FLOORPLAN_STAGE=placed FLOORPLAN_ONLY="utilization pins reach orientation rows chains" \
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

# ----------------------------------------------------------------------
# Random start state of the RTL
# ----------------------------------------------------------------------

# The bench in Verilator from random register and memory contents, as the
# gate-level check starts the netlists, on the two reset tests. The build
# takes about three minutes and each run about a second.

RANDOM_DIR    := $(CHECK_DIR)/random_start
RANDOM_TESTS  := core_reset ring_reset
RANDOM_STARTS := 1 2 3 ones zeros
RANDOM_BUILD   = taskset -c $(FLOW_CPUS) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
                 -Wno-style --x-initial unique --x-assign unique --top-module pwc_tb -j 4
RANDOM_CASE   := $(CHECK_DIR)/random_start_case

.PHONY: check-random-start check-random-start-case

# Build and run in folder $(1), with patch $(2) applied to a copy of the RTL
random_start = rm -rf $(1); mkdir -p $(1); \
    python3 checks/reset_x.py --work $(1) --kit $(PLATFORM_DIR)/verilog/stdcell $(if $(2),--patch $(2)) \
        > $(1)/files.log 2>&1 || { cat $(1)/files.log; exit 1; }; \
    { grep -v "/reset_x_tb.sv$$" $(1)/files.f; echo tb/pwc_ref_model.sv; echo tb/pwc_tb.sv; } > $(1)/bench.f; \
    $(RANDOM_BUILD) --Mdir $(1)/obj -o bench -f $(1)/bench.f > $(1)/build.log 2>&1 \
        || { tail -20 $(1)/build.log; echo "FAIL random_start: the bench does not build"; exit 1; }; \
    failed=0; \
    for test in $(RANDOM_TESTS); do for start in $(RANDOM_STARTS); do \
        case $$start in \
            ones)  options="+verilator+rand+reset+1";; \
            zeros) options="+verilator+rand+reset+0";; \
            *)     options="+verilator+rand+reset+2 +verilator+seed+$$start";; \
        esac; \
        log=$(1)/$$test.$$start.log; \
        timeout 300 taskset -c $(FLOW_CPUS) $(1)/obj/bench +test=$$test $$options > $$log 2>&1; \
        status=$$?; \
        if [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
            echo "random start: $$test $$start PASS"; \
        else \
            echo "random start: $$test $$start FAIL, exit $$status, see $$log"; \
            grep -m 3 "BENCH FAIL\|%Error" $$log | sed 's/^/    /'; \
            failed=$$((failed + 1)); \
        fi; \
    done; done; \
    if [ $$failed -ne 0 ]; then echo "FAIL random_start: $$failed runs failed"; exit 1; fi; \
    echo "PASS random_start"

check-random-start:
	@$(call random_start,$(RANDOM_DIR))

# The reset invalidation request of the ring sequencer loses its reset in a
# patched copy of the RTL. From all ones it queues a reset invalidation
# before the register fetch, and the bench then writes CTRL into a ring
# node that is still in reset.
check-random-start-case:
	@mkdir -p $(RANDOM_CASE)_patch/a/rtl $(RANDOM_CASE)_patch/b/rtl
	@cp rtl/pwc_ring.sv $(RANDOM_CASE)_patch/a/rtl/
	@grep -v "^      reset_inv_req   <= 1'b0;$$" rtl/pwc_ring.sv > $(RANDOM_CASE)_patch/b/rtl/pwc_ring.sv
	@cd $(RANDOM_CASE)_patch && { diff -u a/rtl/pwc_ring.sv b/rtl/pwc_ring.sv > lost_reset.patch; test $$? -eq 1; }
	@($(call random_start,$(RANDOM_CASE),$(abspath $(RANDOM_CASE)_patch/lost_reset.patch))) \
	    > $(RANDOM_CASE).log 2>&1; \
	    status=$$?; cat $(RANDOM_CASE).log; \
	    test $$status -ne 0 && grep -q "^random start: core_reset ones FAIL" $(RANDOM_CASE).log \
	    && grep -q "^random start: core_reset zeros PASS" $(RANDOM_CASE).log
