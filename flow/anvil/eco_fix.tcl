# Second ECO round on the routed top, after the first (eco.tcl) and ahead of
# the name stage. The first round's full reroute lays every wire anew, so the
# slew and hold that it repaired on the old wires come out a little off on the
# new ones. This round repairs slew, hold and setup once more on the new
# extraction; the router then lays every signal wire anew in a session of its
# own (flow/anvil/eco_fix_route.tcl), and threshold-voltage swaps repair setup
# on the result (flow/anvil/eco_fix_swap.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
source scripts/flow/eco.tcl
source flow/anvil/eco_procs.tcl
source flow/anvil/eco_fix_procs.tcl
source scripts/flow/strip_leaves.tcl
set ::clock_tree_built 1
# The port budgets are read again from the source SDC, so that they refer to
# the register nearest the mean clock arrival of this tree, as sign-off's do.
# On 5_route.sdc they keep the register that the flow chose before the first
# round; top-r4's sign-off then read -20.4 ps on 11 AXI input paths that this
# round's own report had passed.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# As in the first round: placement estimates for changed nets, the
# extraction for the rest. The extraction was made in a session of its own
# (flow/anvil/eco_fix_extract.tcl), since one made here would take the
# router's patches off the wires that this round keeps. The snapshot comes
# first, since taking the fill out leaves nets for the estimator to update,
# and the repairs stop on that (EST-0104) unless the estimates are made
# afterwards.
eco_begin
estimate_parasitics -placement
eco_read_spef $::env(RESULTS_DIR)/5_eco_fix_before.spef
eco_report "second round, before"

# Far leaves (flow/anvil/eco_procs.tcl): only the two clear cases of top-r3
# stand more than 40 um from their sink pins (67.0 and 42.5 um); the next
# stand at 20 um or less. A move alone leaves the extracted wires on the
# leaf's nets: on top-r9 the repairs timed clkbuf_3_5__f_u_collector_0/data_clk,
# moved 60.7 um, on its old wires, and after the reroute its registers read
# hold -18.2 ps at FF and a strip leaf 667.1 ps at SS, against +15 ps and a
# 40 ps window in this round's own report. So the leaves move after the
# extraction is read, and then every net is estimated again and the
# extraction read back without the moved leaves' nets
# (flow/anvil/eco_fix_procs.tcl), which keep their placement estimates; the
# repairs below time the moved leaves on their new wires. (The estimator
# takes no note of a move, and nets marked for it by hand stop the repairs
# with EST-0104.)
set far_leaves [move_far_leaves 40.0]
utl::info FLW 954 "eco: $far_leaves far leaves moved"
if {$far_leaves > 0} {
  set moved_nets {}
  foreach leaf [strip_leaves] {
    set inst [sta::sta_to_db_inst [get_cells [lindex $leaf 0]]]
    if {![eco_changed $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $moved_nets} {
        lappend moved_nets [$net getName]
      }
    }
  }
  utl::info FLW 953 "eco: [llength $moved_nets] nets of moved leaves keep placement estimates: $moved_nets"
  eco_spef_without $::env(RESULTS_DIR)/5_eco_fix_before.spef $::env(RESULTS_DIR)/5_eco_fix_moved.spef $moved_nets
  estimate_parasitics -placement
  eco_read_spef $::env(RESULTS_DIR)/5_eco_fix_moved.spef
  eco_report "second round, leaves moved"
}

# Long wires get repeaters as well (-max_wire_length, um). The slew pins
# that sign-off found over the limit on top-r4 sit at the ends of routed
# wires of 118 to 142 um (wire9265/A: 142 um behind a BUFx12f, 372 ps at SS)
# or on a 74-load net of 30 um span (329 ps), which the repair's Steiner
# estimates passed with a 10% margin; new nets are judged on those estimates,
# and nets kept from the extraction are rebuilt on them. Run by hand on
# top-r3's first-round database: with repeaters on wires over 150 um and a
# 10% slew margin (214 buffers) the round ended at setup +1.08 ps and hold
# +3.52 ps in its own report with 23 pins still over the slew limit; with
# wires over 100 um and a 25% margin (1,172 buffers in 910 nets, 2,650 nets
# routed again, 0 router violations) it ended at setup +2.24 ps, hold
# +4.23 ps and no slew or load violation on its own extraction.
repair_design -slew_margin 25 -cap_margin 20 -max_wire_length 100
repair_timing_helper -hold
# As in the first round (flow/anvil/eco.tcl), without buffer removal and pin
# swaps, which broke the incremental global route on top-r10 (GRT-0703).
repair_timing_helper -setup -max_passes 300 -skip_buffer_removal -skip_pin_swap

# LEGALISE THE CHANGED CELLS AND FREE THEIR NETS (flow/anvil/eco_procs.tcl)
# The router runs in a session of its own (flow/anvil/eco_fix_route.tcl).
set changed [eco_prepare_changed]
write_db $::env(RESULTS_DIR)/5_eco_fix_unrouted.odb
set out [open $::env(RESULTS_DIR)/5_eco_fix_changed.txt w]
puts $out $changed
close $out
