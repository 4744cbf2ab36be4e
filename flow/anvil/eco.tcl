# ECO on the routed top, ahead of the name stage. The session reads the views
# of the routed tile (TILE_VIEWS points at them), as sign-off does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
source scripts/flow/eco.tcl
source flow/anvil/eco_procs.tcl
# Nets that share a name with an instance (the leaf balance buffers) lose
# their parasitics when the SPEF is read back (STA-1652 on clk_balance nets),
# so names are made unique first, as the name stage does.
source scripts/flow/unique_names.tcl
set ::clock_tree_built 1
# The port budgets are read again from the source SDC, so that they refer to
# the register nearest the mean clock arrival of this tree, as sign-off's do.
# On 5_route.sdc they keep the register that the flow chose before the ECO;
# top-r4's sign-off then read -20.4 ps on 11 AXI input paths that the ECO's
# own report had passed.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]


# ESTIMATES FOR CHANGED NETS
# The resizer gives a net that it changes new wire parasitics only from a
# source set in the session (estimate_parasitics). top-r2's stage set none, so
# each buffer it put in was judged on its pins alone: routed, the slew
# repair's buffers in u_cfg drove up to 36.8 fF against a 23.0 fF limit, a pin
# there read a 0.91 ns slew at SS, and setup went from -49.6 to -211.9 ps.
# Placement estimates are made first and the extraction is read over them, so
# that unchanged nets keep their extracted wires and each net that a repair
# changes gets a Steiner-tree estimate on the platform's wire RC.
estimate_parasitics -placement

# PARASITICS
# The flow's repairs saw global-route estimates only. On the extracted wires
# of top-r1 sign-off read 199 pins over the slew limit at SS, a broadcast
# buffer into u_tile_7 at a 246.7 ps slew, and hold misses on about 900
# endpoints at FF, among them scan hops between strip registers whose leaves
# run long wires.
eco_extract $::env(RESULTS_DIR)/5_eco_before.spef
eco_report before

eco_begin

source scripts/flow/strip_leaves.tcl

# FAR LEAVES
# A leaf that stands more than 40 um from the middle of its sink pins moves
# there (move_far_leaves, flow/anvil/eco_procs.tcl): on top-r3 a BUFx24 65 um
# from its 7 registers gave them a 116.8 ps clock slew at TT against the
# 60 ps limit, and top-r9 moved two collector leaves 60.7 and 96.8 um. The
# estimator takes no note of a move, so every net is estimated again and the
# extraction read back without the moved leaves' nets (eco_spef_without),
# which keep placement estimates: top-r9 timed its moved leaves on their old
# wires and read hold +15 ps where the routed top read -18.2 ps at FF. The
# leaves move before any buffer goes in, since the extraction read back would
# put old wires on a net that a buffer has split; the strip's balance below
# then sees the moved leaves' new arrivals.
set far_leaves [move_far_leaves 40.0]
utl::info FLW 954 "eco: $far_leaves far leaves moved"
set changed_nets {}
foreach leaf [strip_leaves] {
  set inst [sta::sta_to_db_inst [get_cells [lindex $leaf 0]]]
  if {![eco_changed $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $changed_nets} {
      lappend changed_nets [$net getName]
    }
  }
}

# STRIP INSERTION
# The tree hook set the strip's delay chain on placement estimates. On top-r10 the strip's registers then ended
# at a mean of 655.7 ps, against 555.5 to 573.4 ps for the tiles' registers
# (SS, flat), because the leaf balance below lifts every leaf to within 40 ps
# of the latest one. Chain buffers come out here, from the port on, so that
# the strip's registers meet the tiles' mean once the balance has run. Their
# loads join the input net by hand, before the extraction is read back.
lassign [strip_chain] chain chain_step
lassign [eco_clock_means 40.0 $chain_step $changed_nets 1] strip tiles mean
set chain_cut [expr {max(0, min([llength $chain] - 1, int(($strip - $tiles) * $::eco_late_derate / $chain_step + 0.5)))}]
utl::info FLW 941 [format "eco: strip registers %.1f ps after the balance, tile registers %.1f ps; %d of %d chain buffers of %.1f ps go" \
  $strip $tiles $chain_cut [llength $chain] $chain_step]
if {$chain_cut > 0} {
  lappend changed_nets {*}[shorten_strip_chain $chain_cut]
}

if {[llength $changed_nets] > 0} {
  utl::info FLW 953 "eco: [llength $changed_nets] nets of moved leaves and the chain keep placement estimates: $changed_nets"
  eco_spef_without $::env(RESULTS_DIR)/5_eco_before.spef $::env(RESULTS_DIR)/5_eco_moved.spef $changed_nets
  estimate_parasitics -placement
  eco_read_spef $::env(RESULTS_DIR)/5_eco_moved.spef
  eco_report "leaves moved, chain cut"
}


# TILE ROWS
# The trunk gives both rows of tiles the same buffers and the same planned
# wire. Routed, the row-0 branch is slower: on top-r1 its tile clock pins
# read 238.9 to 245.0 ps against 193.9 to 198.8 ps for row 1 (SS, extracted),
# which put tiles 0 to 3 about 45 ps after tiles 4 to 7 across the hierarchy.
# Delay buffers ahead of the early row's node bring its pins level with the
# late row's. The first buffer's own delay sets how many go in; a chain of
# like buffers beside one another has like delays, so the count is not
# re-timed on wires that the session has not extracted.
lassign [row_arrivals] row0 row1
utl::info FLW 988 [format "eco: tile clock pins at %.1f ps in row 0 and %.1f ps in row 1" $row0 $row1]
set late [expr {$row0 > $row1 ? 0 : 1}]
set early [expr {1 - $late}]
set gap [expr {abs($row0 - $row1)}]
set row_buffers 0
if {$gap > 10.0} {
  set node [get_cells clk_trunk_row$early]
  lassign [[sta::sta_to_db_inst $node] getLocation] x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
  set net [get_nets -of [get_pins clk_trunk_row$early/A]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins [get_pins clk_trunk_row$early/A] \
    -location $location -buffer_name clk_row_delay -net_name clk_row_delay
  set first [get_cells -of [get_pins -of [get_nets -of [get_pins clk_trunk_row$early/A]] -filter "direction == output"]]
  set step [expr {[get_property [get_pins [get_full_name $first]/Y] arrival_max_rise] \
    - [get_property [get_pins [get_full_name $first]/A] arrival_max_rise]}]
  set count [expr {max(1, int($gap / $step + 0.5))}]
  for {set i 1} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of [get_pins clk_trunk_row$early/A]] \
      -load_pins [get_pins clk_trunk_row$early/A] -location $location -buffer_name clk_row_delay -net_name clk_row_delay
  }
  set row_buffers $count
  utl::info FLW 989 [format "eco: %d delay buffers of %.1f ps ahead of clk_trunk_row%d for a %.1f ps gap" \
    $count $step $early $gap]
}

# STRIP LEAVES
# The tree hook balanced the strip's leaves to within 40 ps on placement
# estimates; routed, top-r1's strip registers spread from 519.2 to 626.4 ps
# (SS, flat). The balance runs once more here on the extracted wires.
# On top-r10 this took 18 ps a buffer, the hook's estimate, while each
# buffer routed gave about 26 ps, and the leaves that got none came earlier
# as their balanced neighbours took load off the nets above them: the strip
# ended from 594.2 to 736.5 ps. The step is now the chain buffer's delay on
# the extracted wires, counts are rounded down, and a second round sees the
# first one's buffers. Leaves whose nets keep placement estimates (the moved
# leaves and their neighbours) are left out: on top-r10 they were judged
# about 100 ps early, took six buffers each and ended about 40 ps after the
# rest.
set leaf_buffers 0
foreach round {0 1} {
  incr leaf_buffers [eco_balance_leaves 40.0 $chain_step $changed_nets]
}
utl::info FLW 979 "eco: $leaf_buffers leaf balance buffers"

# FAR SINKS
# A register far from its leaf reads the slew of the leaf's long wire: on
# top-r10, u_collector_1/written[8] stood 95 um from its leaf, whose other
# nine sinks lie within 15 um, and read a 106.5 ps clock slew at TT against
# the 60 ps limit. The leaf stays with the many, and the far register gets a
# buffer beside it.
set far_buffers [buffer_far_sinks 40.0]
utl::info FLW 940 "eco: $far_buffers buffers for far registers"

# INSERTION DELAY
# With the chain cut, the mean over every register falls below the plan's
# 595 ps, so buffers at the root bring it back, as the tree hook does.
lassign [eco_clock_means 0.0 0.0 {} 0] strip tiles mean
set units [[ord::get_db_block] getDbUnitsPerMicron]
set port [[ord::get_db_block] findBTerm clk]
set port_box [$port getBBox]
set port_location [list [expr {[$port_box xMin] / double($units)}] [expr {[$port_box yMin] / double($units) + 2.0}]]
set root_buffers 0
while {$mean < 595.0 - 12.0 && $root_buffers < 4} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$port getNet] getName]] -location $port_location \
    -buffer_name clk_root_delay -net_name clk_root
  incr root_buffers
  lassign [eco_clock_means 0.0 0.0 {} 0] strip tiles mean
}
utl::info FLW 939 [format "eco: mean insertion %.1f ps with %d root buffers (strip %.1f, tiles %.1f)" \
  $mean $root_buffers $strip $tiles]

# BUDGETS
# The port budgets count from the register nearest the mean arrival of the
# tree as it now stands, so the SDC is read once more before the repairs. On
# top-r10 they were read before the balance only, and the ECO's setup
# repair ended at -3.3 ps where the hold stage, on the final tree, read
# -15.5 ps.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
eco_report balanced

# SLEW, THEN HOLD, THEN SETUP
# The hold margin is the flow's (HOLD_SLACK_MARGIN). Setup repair stays
# bounded to 300 passes, as after the tree.
# Long wires get repeaters as well (-max_wire_length, um). The slew pins
# that sign-off found over the limit on top-r4 sit at the ends of routed
# wires of 118 to 142 um (wire9265/A: 142 um behind a BUFx12f, 372 ps at SS)
# or on a 74-load net of 30 um span (329 ps), which the repair's Steiner
# estimates passed with a 10% margin. On top-r3's first-round database, wires
# over 100 um with a 25% margin (1,172 buffers in 910 nets) ended with no
# slew or load violation on the next extraction; that repair was a second
# round with a full route of its own up to top-r9 and is made here, before
# the one full route.
repair_design -slew_margin 25 -cap_margin 20 -max_wire_length 100
repair_timing_helper -hold
# The setup repair neither takes buffers out nor swaps pins: on top-r10 a
# move of the repair broke the incremental global route of a net it changed
# (GRT-0703, no segment reaches the pin position) and stopped the round after
# its 30th iteration. The log does not name the move; taking a buffer out
# merges two nets' global routes and a pin swap moves a net's pin, so those
# two are left out.
repair_timing_helper -setup -max_passes 300 -skip_buffer_removal -skip_pin_swap

# WRITE
# As at the tile: the database is written before extracting again, or the
# router's own is copied when nothing changed (extract_parasitics takes the
# router's patches off the wires it reads).
if {[top_eco_finish $::env(REPORTS_DIR)/5_eco_drc.rpt]} {
  write_db $::env(RESULTS_DIR)/5_route_eco.odb
} else {
  file copy -force $::env(RESULTS_DIR)/5_route_drt.odb $::env(RESULTS_DIR)/5_route_eco.odb
}

# RESULT
eco_extract $::env(RESULTS_DIR)/5_eco_after.spef
eco_report after

# SETUP BY THRESHOLD VOLTAGE
# The rerouted wires are final (flow/anvil/eco_procs.tcl). The global router
# holds the session's fresh route, so the swaps' notes to it find their nets.
vt_swap_setup $::env(RESULTS_DIR)/5_route_eco.odb $::env(RESULTS_DIR)/5_eco_after.spef
eco_report "after threshold-voltage swaps"
