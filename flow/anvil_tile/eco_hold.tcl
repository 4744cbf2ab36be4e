# Hold stage of the routed tile, in a session of its own on the database and
# extraction that the ECO leaves (flow/anvil_tile/eco.tcl: 5_route_eco.odb
# and 5_eco_after.spef). It writes 5_route.odb, which the final stage takes.
#
# Port budgets count from the mean clock arrival at the registers, which the
# SDC fixes as a reference register when it is read (at_mean_arrival). Read
# before the extraction, as in the ECO, it picks a register that the routed
# wires clock up to 7.5 ps later than sign-off's mean at FF, so the ECO's
# port paths look that much better than at sign-off. Here the SDC is read
# again once the extraction is in, and the SPEF after it, so that the port
# paths are timed from the mean of the routed wires.
#
# The ECO repairs hold before its full route. On the new wires a link
# input's short path can miss again, since the credit counters of the
# switch's output ports are clocked behind their gates, up to 34 ps after
# the mean. Setup paths under setup_target ps are repaired first by
# threshold-voltage swaps and upsizing. Then each endpoint whose hold slack
# at either corner is under hold_target ps gets delay buffers on the input
# pin of its path that has the most setup slack (the branch from the port,
# not the logic that it shares with the grants), one buffer at a time while
# setup through that pin keeps setup_margin ps and 25 ps for the buffer. Only
# the nets that change are routed again; every other wire stays as the ECO
# laid it, since no extraction runs in this session before the route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
source scripts/flow/eco.tcl
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

set setup_target 5.0
set hold_target 5.0
set setup_margin 10.0
set buffer_cell BUFx2_ASAP7_75t_R
set max_buffers 4

estimate_parasitics -placement
eco_read_spef $::env(RESULTS_DIR)/5_eco_after.spef
read_sdc $::env(TILE_SDC)
eco_read_spef $::env(RESULTS_DIR)/5_eco_after.spef
puts "Hold stage, before"
report_worst_slack -max
report_worst_slack -min

eco_begin
# Taking the fill out leaves the estimator's state stale for timing queries
# (EST-0104), so the estimates are made again and the extraction read over
# them, before any net changes.
estimate_parasitics -placement
eco_read_spef $::env(RESULTS_DIR)/5_eco_after.spef

# SETUP
# Swaps and upsizing only: no buffer goes in or out and no pin is swapped,
# so the changed nets are those of the resized cells.
repair_timing -setup -setup_margin $setup_target -sequence vt_swap,sizeup -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -max_passes 100

# HOLD
# The endpoints below the target, read by name before anything changes.
proc hold_misses {target} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
    lappend misses [get_full_name [get_property $path endpoint]]
  }
  return $misses
}

# The slack of the worst hold path into an endpoint, and the input pins of
# that path (cell inputs only: the startpoint, a port or a register's clock
# pin, and the endpoint's own pin are left out).
proc hold_path_pins {endpoint} {
  set path [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1 -endpoint_path_count 1]
  set pins {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    if {$name ne $endpoint} {
      lappend pins $name
    }
  }
  return [list [get_property $path slack] $pins]
}

# After each buffer the endpoint's worst path is found again, since another
# branch from the same port may then be the shortest.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set inserted 0
foreach endpoint [hold_misses $hold_target] {
  set before [eco_pin_slack [get_pins $endpoint] min]
  set count 0
  set places {}
  while {$count < $max_buffers} {
    lassign [hold_path_pins $endpoint] slack pins
    if {$slack >= $hold_target} break
    # A buffer adds about 20 ps at SS, so one goes in only where the pin has
    # the setup margin and that much more.
    set best ""
    set best_setup [expr {$setup_margin + 25.0}]
    foreach name $pins {
      set setup [eco_pin_slack [get_pins $name] max]
      if {$setup >= $best_setup} {
        set best $name
        set best_setup $setup
      }
    }
    if {$best eq ""} {
      utl::info FLW 936 [format "hold: %s at %.1f ps: no pin on its path has %.1f ps of setup slack" \
        $endpoint $slack [expr {$setup_margin + 25.0}]]
      break
    }
    set load [get_pins $best]
    set box [[[sta::sta_to_db_pin $load] getInst] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $load -location $location \
      -buffer_name eco_hold -net_name eco_hold_net
    lappend places $best
    incr count
    incr inserted
  }
  utl::info FLW 935 [format "hold: %s from %.1f to %.1f ps, %d buffers before %s" \
    $endpoint $before [eco_pin_slack [get_pins $endpoint] min] $count [join $places {, }]]
}
utl::info FLW 934 "hold: $inserted buffers put in"

# ROUTE
# Only the changed nets lose their wires; the router lays them on new guides
# around the kept wires.
set block [ord::get_db_block]
set touched [eco_legalise_changed]
utl::info FLW 990 "eco: [dict size $touched] nets changed"
global_route -end_incremental
if {[dict size $touched] > 0} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_hold_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# RESULT
eco_extract $::env(RESULTS_DIR)/5_eco_hold.spef
puts "Hold stage, after"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
