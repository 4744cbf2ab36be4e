proc fail {message} {
  puts "FAIL stage_slack: $message"
  exit 1
}

# INPUTS
# ODB is required. SPEF, SDC and EXECUTE_UNITS are optional, and an empty
# EXECUTE_UNITS names the top of a database that holds one execute unit alone.
if {![info exists ::env(ODB)]} {
  fail "ODB is not set"
}
set odb_file [file normalize $::env(ODB)]
set spef_file ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef_file [file normalize $::env(SPEF)]
}
set units {u_pe0/u_execute u_pe1/u_execute}
if {[info exists ::env(EXECUTE_UNITS)]} {
  set units $::env(EXECUTE_UNITS)
  if {$units eq ""} {
    set units [list ""]
  }
}
set sdc_file constraints/anvil_tile.func.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file [file normalize $::env(SDC)]
}

# The SDC sources its neighbours by paths from the project root.
cd [file normalize [file join [file dirname [info script]] ../..]]

foreach file [concat $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

source scripts/checks/libraries.tcl

# DESIGN AND CONSTRAINTS
if {[catch {read_db $odb_file} message]} {
  fail "read_db: $message"
}
# The flow sets TEST_PINS_FREE, which would leave scan_en and test_mode untied.
unset -nocomplain ::env(TEST_PINS_FREE)
if {[catch {read_sdc $sdc_file} message]} {
  fail "read_sdc: $message"
}

set block [ord::get_db_block]
set unplaced 0
set clock_buffers 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[string match clkbuf_* [$inst getName]]} {
    incr clock_buffers
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

set clock [get_clocks clk]
if {[llength $clock] != 1} {
  fail "the SDC defines no clock clk"
}
set period [get_property $clock period]
set limit [expr {0.15 * $period}]

# A database after the clock tree is timed with propagated clocks.
if {$clock_buffers > 0} {
  set_propagated_clock [all_clocks]
  set clock_mode propagated
} else {
  set clock_mode ideal
}

# PARASITICS
if {$spef_file ne ""} {
  if {[catch {read_spef $spef_file} message]} {
    fail "read_spef: $message"
  }
  set parasitics "SPEF [file tail $spef_file]"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# STAGE ENDPOINTS
# Registers belong to a stage by name: op_* is the operand register, e1_* to
# e5_* (with their anvil_exec_copy instances) close E1 to E5, and result_* closes E6.
set stages {OP E1 E2 E3 E4 E5 E6}
set stage_of {op OP e1 E1 e2 E2 e3 E3 e4 E4 e5 E5 result E6}
set endpoints [dict create]

foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  if {![string match */D $name]} {
    continue
  }
  foreach unit $units {
    set prefix [expr {$unit eq "" ? "" : "$unit/"}]
    if {![string equal -length [string length $prefix] $prefix $name]} {
      continue
    }
    set relative [string range $name [string length $prefix] end]
    if {[regexp {^(op|e[1-5]|result)_} $relative -> head]} {
      dict lappend endpoints [list $unit [dict get $stage_of $head]] $pin
    }
  }
}

# WORST SLACK PER STAGE
# Only paths from registers count. The synchronous reset reaches every valid
# flop from a port, and its budget would hide the datapath of the stage.
set registers [all_registers]
puts [format "%-18s %-6s %6s %10s  %s" unit stage count slack_ps endpoint]
set spread_worst 0.0
set spread_unit ""

foreach unit $units {
  set unit_label [expr {$unit eq "" ? [$block getName] : $unit}]
  set unit_slacks {}

  foreach stage $stages {
    set key [list $unit $stage]
    if {![dict exists $endpoints $key]} {
      fail "$unit_label has no endpoint for stage $stage"
    }
    set path_ends [find_timing_paths -from $registers -to [dict get $endpoints $key] -path_delay max \
      -group_path_count 1 -endpoint_path_count 1]
    set count [llength [dict get $endpoints $key]]

    # The operand register closes the match and pick cycle, so it is listed but left out of the
    # balance. An execute unit on its own has no register in front of it.
    if {$stage eq "OP"} {
      if {[llength $path_ends] == 0} {
        puts [format "%-18s %-6s %6d %10s  %s" $unit_label $stage $count - "no path from a register"]
        continue
      }
    } elseif {[llength $path_ends] == 0} {
      fail "$unit_label stage $stage has no constrained path from a register"
    }

    set worst [get_property [lindex $path_ends 0] slack]
    set worst_pin [get_full_name [get_property [lindex $path_ends 0] endpoint]]
    puts [format "%-18s %-6s %6d %10.1f  %s" $unit_label $stage $count $worst $worst_pin]
    if {$stage ne "OP"} {
      lappend unit_slacks $worst
    }
  }

  set spread [expr {[tcl::mathfunc::max {*}$unit_slacks] - [tcl::mathfunc::min {*}$unit_slacks]}]
  puts [format "%-18s spread E1..E6 %.1f ps" $unit_label $spread]
  if {$spread >= $spread_worst} {
    set spread_worst $spread
    set spread_unit $unit_label
  }
}

# RESULT
set summary [format "worst spread %.1f ps in %s, limit %.1f ps (15%% of %.1f ps, SS, %s clocks, %s)" \
  $spread_worst $spread_unit $limit $period $clock_mode $parasitics]
if {$spread_worst > $limit} {
  puts "FAIL stage_slack: $summary"
  exit 1
}
puts "PASS stage_slack: $summary"
exit 0
