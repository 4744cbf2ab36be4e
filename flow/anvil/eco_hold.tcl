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
eco_report "hold stage, data-path swaps"

# HOLD BY CLOCK SKEW
# A scan hop from a flop straight into SI has no data-path cell left to slow
# once its launch flop is RVT: top-r11's record run read hold -3.6 ps at FF
# on four such endpoints. Each is mended by its clocks instead: the buffers
# of the capture register's leaf chain (the leaf and the balance buffers
# that drive only it) go one step faster, or those of the launch register's
# one step slower, a cell at a time, for every endpoint below target ps.
# A swap stands only if the endpoint gains and no pin of a register on that leaf falls below 1 ps of hold slack
# or 10 ps of setup slack that it had before.
proc leaf_chain {clock_pin} {
  set cells {}
  set pin $clock_pin
  while {1} {
    set net [get_nets -of $pin]
    set driver [get_cells -quiet -of [get_pins -quiet -of $net -filter "direction == output"]]
    if {[llength $driver] != 1 || ![string match BUF* [get_property $driver ref_name]]} break
    if {[llength $cells] > 0 && [llength [get_pins -of $net -filter "direction == input"]] != 1} break
    lappend cells [get_full_name $driver]
    set pin [get_pins [get_full_name $driver]/A]
  }
  return $cells
}

proc vt_twin {master_name direction} {
  set steps [expr {$direction eq "faster" ? {_R _L _L _SL} : {_SL _L _L _R}}]
  foreach {from to} $steps {
    if {[regexp "^(.*)${from}\$" $master_name - stem]} {
      set twin [[ord::get_db] findMaster $stem$to]
      return [expr {$twin eq "NULL" ? "" : $twin}]
    }
  }
  return ""
}

proc leaf_register_slacks {leaf} {
  set slacks [dict create]
  foreach sink [get_pins -of [get_nets -of [get_pins $leaf/Y]] -filter "direction == input"] {
    foreach pin [get_pins -of [get_cells -of $sink]] {
      if {[get_full_name $pin] eq [get_full_name $sink]} continue
      dict set slacks [get_full_name $pin] [list [eco_pin_slack $pin min] [eco_pin_slack $pin max]]
    }
  }
  return $slacks
}

proc skew_swap_holds {target} {
  set block [ord::get_db_block]
  set swaps [dict create]
  set tried [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    if {[llength [get_pins -quiet $endpoint]] != 1 || [llength [get_pins -quiet $start]] != 1} continue
    set capture [get_pins -quiet -of [get_cells -of [get_pins $endpoint]] -filter "direction == input && is_clock"]
    if {[llength $capture] == 1} {
      lappend plans [list $endpoint [get_full_name $capture] faster]
    }
    lappend plans [list $endpoint $start slower]
  }
  if {![info exists plans]} {
    return 0
  }
  foreach plan $plans {
    lassign $plan endpoint clock_pin direction
    if {$clock_pin eq "" || [eco_pin_slack [get_pins $endpoint] min] >= $target} continue
    set chain [leaf_chain [get_pins $clock_pin]]
    if {[llength $chain] == 0} continue
    set leaf [lindex $chain 0]
    foreach cell $chain {
      if {[dict exists $tried $cell,$direction]} continue
      dict set tried $cell,$direction 1
      set inst [sta::sta_to_db_inst [get_cells $cell]]
      set old [$inst getMaster]
      set twin [vt_twin [$old getName] $direction]
      if {$twin eq ""} continue
      set before [leaf_register_slacks $leaf]
      set gain_from [eco_pin_slack [get_pins $endpoint] min]
      $inst swapMaster $twin
      set keep [expr {[eco_pin_slack [get_pins $endpoint] min] > $gain_from}]
      if {$keep} {
        dict for {pin pair} [leaf_register_slacks $leaf] {
          lassign [dict get $before $pin] hold_before setup_before
          lassign $pair hold setup
          if {$hold < min($hold_before, 1.0) || $setup < min($setup_before, 10.0)} {
            set keep 0
            break
          }
        }
      }
      if {!$keep} {
        $inst swapMaster $old
        continue
      }
      dict set swaps [$inst getName] [$twin getName]
      utl::info FLW 936 [format "eco: %s %s -> %s for %s (%s), hold %.2f ps" $cell [$old getName] [$twin getName] \
        $endpoint $direction [eco_pin_slack [get_pins $endpoint] min]]
      if {[eco_pin_slack [get_pins $endpoint] min] >= $target} break
    }
  }
  if {[dict size $swaps] == 0} {
    return 0
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(RESULTS_DIR)/5_route_eco_hold.odb
  set written [[$db getChip] getBlock]
  dict for {name master} $swaps {
    set inst [$written findInst $name]
    set cell [$db findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL" || ![$inst swapMaster $cell]} {
      utl::error FLW 935 "eco: $name could not take $master in the written database"
    }
  }
  odb::write_db $db $::env(RESULTS_DIR)/5_route_eco_hold.odb
  return [dict size $swaps]
}

# The clock swaps aim 5 ps over zero: on top-r11 the stage's own timing
# read three scan hops at SS above 1 ps that sign-off's extraction put at
# -1.5 ps.
utl::info FLW 934 "eco: [skew_swap_holds 5.0] clock cells swapped for hold"
eco_read_spef $::env(RESULTS_DIR)/5_eco_after.spef
eco_report "hold stage, after"
