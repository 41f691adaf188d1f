# ----------------------------------------------------------------------
# tools.mk: tool commands and options of synthesis and layout
# ----------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Runs are pinned to eight cores
FLOW_THREADS ?= 8
FLOW_CPUS    ?= 0-7

# Synthesis: gatesyn with tools/synth.tcl; arguments OUT_DIR WALKERS|default THREADS
SYNTHESIS     = taskset -c $(FLOW_CPUS) gatesyn tools/synth.tcl

# Layout stages: laypnr runs each Tcl stage and exits
LAYOUT        = taskset -c $(FLOW_CPUS) laypnr -exit

# Pictures and the floorplan check: OpenROAD, which reads the DEF
PICTURE       = QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) openroad -no_init -exit
LAYOUT_CHECK  = taskset -c $(FLOW_CPUS) openroad -no_init -exit

# Equivalence: eqcheck of the placed netlist against the RTL, and of one
# netlist or database against another
EQUIVALENCE          = EQ_THREADS=$(FLOW_THREADS) taskset -c $(FLOW_CPUS) tools/eqcheck.sh
EQUIVALENCE_NETLISTS = EQ_THREADS=$(FLOW_THREADS) taskset -c $(FLOW_CPUS) tools/eqcheck.sh --netlists
