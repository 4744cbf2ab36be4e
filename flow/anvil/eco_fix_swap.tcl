# Setup repair by threshold-voltage swaps after the top's second ECO round
# (flow/anvil/eco_procs.tcl), in a session of its own on the routed database
# and its extraction, as after the first round.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco_fix.odb 5_route.sdc
source scripts/flow/eco.tcl
source flow/anvil/eco_procs.tcl
set ::clock_tree_built 1
# The port budgets as in flow/anvil/eco_fix.tcl.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
eco_read_spef $::env(RESULTS_DIR)/5_eco_fix_after.spef
eco_report "second round, before threshold-voltage swaps"
# A swap tells the global router of the nets it touches; on a database read
# without an incremental global route begun, that crashed (signal 11 in
# grt::GlobalRouter::addDirtyNet, top-r6). The swaps keep every footprint and
# pin, and they are written to the stored database (vt_swap_setup), so the
# incremental route is never ended.
global_route -start_incremental
vt_swap_setup $::env(RESULTS_DIR)/5_route_eco_fix.odb $::env(RESULTS_DIR)/5_eco_fix_after.spef
eco_report "second round, after threshold-voltage swaps"
