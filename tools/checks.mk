# ----------------------------------------------------------------------
# checks.mk: simulator and netlist writer of the project's checks
# ----------------------------------------------------------------------

# Four-state simulation: poppy through tools/simulate.sh
CHECK_SIMULATE = taskset -c $(FLOW_CPUS) tools/simulate.sh

# Placed netlist: laypnr reads its own database
CHECK_NETLIST  = taskset -c $(FLOW_CPUS) laypnr -exit

# Vt mix: OpenROAD reads the DEF with the LEFs
CHECK_LAYOUT   = taskset -c $(FLOW_CPUS) openroad -no_init -exit
