proc fail {message} {
  puts "FAIL handoff_timing: $message"
  exit 1
}

# Slack in ps, or "-" for a group without a constrained path.
proc group_slack {group side} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return -
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

fconfigure stdout -buffering line

# INPUTS
foreach {name allowed} {HANDOFF_LEVEL {anvil_tile anvil flat} HANDOFF_MODE {func shift} HANDOFF_CORNER {slow fast}} {
  if {![info exists ::env($name)] || $::env($name) ni $allowed} {
    fail "$name must be one of $allowed"
  }
}
foreach name {HANDOFF_OUT HANDOFF_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set corner_name [dict get {slow ss fast ff} $corner]

# The SDC sources its neighbours by paths from the project root.
cd [file normalize [file join [file dirname [info script]] ../..]]
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
file mkdir $out/timing $work

# DESIGN
# The flat run loads both levels as the flat timing check does. A level is
# read from its own netlist and SPEF, the top with the routed tile's views.
set status [catch {
  if {$level eq "flat"} {
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_OUT) $work
    source scripts/checks/flat_design.tcl
  } else {
    set tile_results build/flow/anvil_tile/results/asap7/anvil_tile/base
    set results build/flow/$level/results/asap7/$level/base
    set sdc_file constraints/$level.$mode.sdc
    foreach file [list $results/6_final.v $results/6_final.spef $sdc_file $tile_results/anvil_tile_$corner.lib] {
      if {![file readable $file]} {
        fail "cannot read $file"
      }
    }
    set out_dir $work
    source scripts/checks/corner_libraries.tcl
    if {$level eq "anvil"} {
      read_liberty $tile_results/anvil_tile_$corner.lib
    }
    read_verilog $results/6_final.v
    link_design $level
    read_spef $results/6_final.spef
    report_parasitic_annotation

    # The flow's TEST_PINS_FREE would leave scan_en and test_mode untied.
    unset -nocomplain ::env(TEST_PINS_FREE) ::env(BLOCK_VIEWS)
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
  }
} message]
if {$status} {
  fail "cannot load $level: $message"
}

# SDC OF THE MODE
# Written once a mode, from the slow corner, with the port budgets resolved to
# the register that the session found nearest the mean clock arrival.
if {$level ne "flat" && $corner eq "slow"} {
  write_sdc -no_timestamp -digits 3 $out/$level.$mode.sdc
}

# PATH GROUPS
# Each interface gets a group beside the clock groups, from the port groups
# that the SDC defines.
if {$level eq "anvil_tile"} {
  set interfaces [list \
    link_in -from $link_tokens \
    credit_in -from $link_credits \
    link_out -to $link_outputs \
    credit_out -to $link_credit_outputs \
    top_in -from $top_inputs \
    top_out -to $top_outputs \
    straps -from $straps \
    test_in -from $test_inputs \
    test_out -to $test_outputs]
} else {
  set interfaces [list \
    axi_in -from $axi_inputs \
    axi_out -to $axi_outputs \
    register_in -from $host_inputs \
    register_out -to $host_outputs \
    resets -from [get_ports {rst_n reg_rst_n}] \
    test_in -from $test_inputs \
    test_out -to $test_outputs]
}
foreach {group side ports} $interfaces {
  group_path -name $group $side $ports
}

# REPORTS
foreach {check side} {setup max hold min} {
  set report $out/timing/${mode}_${corner_name}_$check.rpt
  sta::redirect_file_begin $report
  puts "$level, mode $mode, corner [string toupper $corner_name], $check, final netlist and SPEF"
  report_worst_slack -$side -digits 1
  report_wns -$side -digits 1
  report_tns -$side -digits 1
  puts "\nWorst path of each group"
  report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  puts "\nWorst endpoints of each group"
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  sta::redirect_file_end
}

# SUMMARY
foreach group [lsort [sta::path_group_names]] {
  puts "GROUP $level $mode $corner [string map {" " _} $group] setup_ps=[group_slack $group max] hold_ps=[group_slack $group min]"
}
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
if {abs($setup_wns) >= 1e29 || abs($hold_wns) >= 1e29} {
  fail "no constrained path for setup or hold"
}
puts [format "TIMING %s %s %s setup_wns_ps=%.1f setup_tns_ps=%.1f hold_wns_ps=%.1f hold_tns_ps=%.1f" \
  $level $mode $corner $setup_wns [total_negative_slack -max] $hold_wns [total_negative_slack -min]]
