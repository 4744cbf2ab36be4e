# Router session of the top's second ECO round, on the database that
# flow/anvil/eco_fix.tcl leaves: changed cells legalised and the global
# route updated for their nets.
#
# Every signal wire goes and the router starts afresh on the guides, as in
# the first round. Routing only the changed nets, with every other wire kept,
# stopped the router on pins of kept nets that it had ripped up (DRT-1231, no
# access point): on top-r5 on the scan-enable pins of u_mem_1/load_dest[11]
# and g_column[3].u_port/read_ptr[1], and on top-r6, with those pins' nets
# freed as well, on u_collector_1/written[0]'s, in the third iteration. Laid
# anew, the round routed clean in 20 iterations and 76 minutes (top-r6).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_fix_unrouted.odb 5_route.sdc
source scripts/flow/eco.tcl
source flow/anvil/eco_procs.tcl
source flow/anvil/eco_fix_procs.tcl
set ::clock_tree_built 1
# The port budgets as in flow/anvil/eco_fix.tcl.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set in [open $::env(RESULTS_DIR)/5_eco_fix_changed.txt]
set changed [string trim [read $in]]
close $in

if {$changed > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 959 "eco: every signal wire taken off"
  # A fresh global route gives every signal net its guides. On top-r9 the
  # incremental route of the repair session left net21883, behind a hold
  # buffer of this round, without guides; the router then laid no wire on it
  # and still reported 0 violations, and sign-off's routing, LVS and
  # parasitics checks failed on that net alone. The routing resources are
  # those of the first global route (flow/anvil/pre_global_route.tcl).
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.10
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_eco_fix_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  # Nets without guides are named here; the wire check after the router
  # decides.
  set unguided [eco_signal_nets_without guides]
  if {[llength $unguided] > 0} {
    utl::warn FLW 952 "eco: [llength $unguided] signal nets without guides after the global route: [lrange $unguided 0 9]"
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_fix_drc.rpt -droute_end_iter 64 -verbose 1
}
# The router's own count of violations says nothing of nets that it left
# without a wire, so every signal net with pins to join must have one.
set unrouted [eco_signal_nets_without wire]
if {[llength $unrouted] > 0} {
  utl::error FLW 951 "eco: [llength $unrouted] signal nets without a wire: [lrange $unrouted 0 9]"
}
utl::info FLW 950 "eco: every signal net with two or more pins has a wire"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route_eco_fix.odb

eco_extract $::env(RESULTS_DIR)/5_eco_fix_after.spef
eco_report "second round, after"
# The threshold-voltage swaps follow in a session of their own
# (flow/anvil/eco_fix_swap.tcl): here, swapping a cell after the router
# crashed the global router's database callback (signal 11 in
# grt::GlobalRouter::addDirtyNet, top-r6).
