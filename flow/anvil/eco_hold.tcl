# Hold stage of the routed top, in a session of its own on the database and
# extraction that the ECO leaves (flow/anvil/eco.tcl: 5_route_eco.odb and
# 5_eco_after.spef), ahead of the name stage. The ECO's hold repair comes
# before its full route, and on top-r9 one endpoint read -18.2 ps at FF on
# the new wires. Here the hold paths that miss on the routed wires are
# repaired by threshold-voltage swaps (vt_swap_hold in
# flow/anvil/eco_procs.tcl), which route nothing again, and the stage fails
# if any signal net is without a wire. It writes 5_route_eco_hold.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco.odb 5_route.sdc
source scripts/flow/eco.tcl
source flow/anvil/eco_procs.tcl
set ::clock_tree_built 1
# The port budgets as in flow/anvil/eco.tcl.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

eco_check_wires

file copy -force $::env(RESULTS_DIR)/5_route_eco.odb $::env(RESULTS_DIR)/5_route_eco_hold.odb
eco_read_spef $::env(RESULTS_DIR)/5_eco_after.spef
eco_report "hold stage, before"
# A swap tells the global router of the nets it touches, which crashed
# without an incremental route begun (signal 11 in
# grt::GlobalRouter::addDirtyNet, top-r6).
global_route -start_incremental
source scripts/flow/strip_leaves.tcl
# The ECO balanced the strip's leaves on wires it had not routed yet. On the
# routed wires, leaves more than 30 ps from the tiles' registers are trimmed
# by threshold voltage (vt_trim_leaves), which routes nothing again.
vt_trim_leaves $::env(RESULTS_DIR)/5_route_eco_hold.odb 30.0
eco_report "hold stage, clock trim"
# Setup paths that still miss get their swaps first, as in the ECO, since
# the hold swaps below only keep a setup margin that is already there.
vt_swap_setup $::env(RESULTS_DIR)/5_route_eco_hold.odb $::env(RESULTS_DIR)/5_eco_after.spef
eco_report "hold stage, setup swaps"
# Hold is aimed 1 ps over zero, and the setup margin is the flow's
# (SETUP_SLACK_MARGIN, 10 ps).
vt_swap_hold $::env(RESULTS_DIR)/5_route_eco_hold.odb 1.0 10.0 20
eco_read_spef $::env(RESULTS_DIR)/5_eco_after.spef
eco_report "hold stage, after"
