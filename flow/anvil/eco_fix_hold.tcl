# Hold stage of the top's second ECO round, in a session of its own on the
# database and extraction that the route and swap sessions leave
# (flow/anvil/eco_fix_route.tcl, flow/anvil/eco_fix_swap.tcl). On top-r9 the
# round's hold repair came before its full detailed route, and one endpoint
# read -18.2 ps at FF on the new wires. Here the hold paths that miss on the
# routed wires are repaired by threshold-voltage swaps (vt_swap_hold in
# flow/anvil/eco_fix_procs.tcl), which route nothing again, and the stage
# fails if any signal net is left without a wire.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco_fix.odb 5_route.sdc
source scripts/flow/eco.tcl
source flow/anvil/eco_procs.tcl
source flow/anvil/eco_fix_procs.tcl
set ::clock_tree_built 1
# The port budgets as in flow/anvil/eco_fix.tcl.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set unrouted [eco_signal_nets_without wire]
if {[llength $unrouted] > 0} {
  utl::error FLW 951 "eco: [llength $unrouted] signal nets without a wire: [lrange $unrouted 0 9]"
}

eco_read_spef $::env(RESULTS_DIR)/5_eco_fix_after.spef
eco_report "hold stage, before"
# As in flow/anvil/eco_fix_swap.tcl: a swap tells the global router of its
# nets, which crashed without an incremental route begun (top-r6).
global_route -start_incremental
# Hold is aimed 1 ps over zero, and the setup margin is the flow's
# (SETUP_SLACK_MARGIN, 10 ps).
set swapped [vt_swap_hold $::env(RESULTS_DIR)/5_route_eco_fix.odb 1.0 10.0 20]
eco_read_spef $::env(RESULTS_DIR)/5_eco_fix_after.spef
eco_report "hold stage, after"
