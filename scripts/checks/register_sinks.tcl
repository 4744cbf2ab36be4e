proc fail {message} {
  puts "FAIL register_sinks: $message"
  exit 1
}

# Loads behind buffers and inverters count as the driver's own sinks.
proc count_sinks {net visited_name} {
  upvar $visited_name visited
  if {[info exists visited([$net getId])]} {
    return 0
  }
  set visited([$net getId]) 1
  set sinks [llength [$net getBTerms]]

  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    # Scan-in pins are left out, because stitching adds one test-only load to every flop.
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell ni {"" NULL} && ([$cell is_buffer] || [$cell is_inverter])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr sinks [count_sinks [$output getNet] visited]
        }
      }
    } else {
      incr sinks
    }
  }
  return $sinks
}

# INPUTS
if {![info exists ::env(ODB)]} {
  fail "ODB is not set"
}
set odb_file [file normalize $::env(ODB)]
set units {u_pe0/u_execute u_pe1/u_execute}
if {[info exists ::env(EXECUTE_UNITS)]} {
  set units $::env(EXECUTE_UNITS)
  if {$units eq ""} {
    set units [list ""]
  }
}
set limit 16

cd [file normalize [file join [file dirname [info script]] ../..]]
if {![file readable $odb_file]} {
  fail "cannot read $odb_file"
}

source scripts/checks/libraries.tcl

if {[catch {read_db $odb_file} message]} {
  fail "read_db: $message"
}

# EXECUTE REGISTERS
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  foreach unit $units {
    set prefix [expr {$unit eq "" ? "" : "$unit/"}]
    if {[string equal -length [string length $prefix] $prefix $name]} {
      lappend registers $name [sta::sta_to_db_inst $cell]
    }
  }
}

foreach unit $units {
  set prefix [expr {$unit eq "" ? "" : "$unit/"}]
  set found 0
  foreach {name inst} $registers {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      incr found
    }
  }
  if {$found == 0} {
    fail "no register under '$unit'"
  }
}

# SINK COUNT
set counts {}
foreach {name inst} $registers {
  set sinks 0
  array unset visited
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr sinks [count_sinks [$iterm getNet] visited]
    }
  }
  lappend counts [list $name $sinks]
}

set counts [lsort -integer -decreasing -index 1 $counts]
set over {}
foreach entry $counts {
  if {[lindex $entry 1] > $limit} {
    lappend over $entry
  }
}

puts [format "%6s  %s" sinks register]
set listed [expr {[llength $over] > 10 ? $over : [lrange $counts 0 9]}]
foreach entry $listed {
  puts [format "%6d  %s" [lindex $entry 1] [lindex $entry 0]]
}

# RESULT
lassign [lindex $counts 0] worst_name worst_sinks
set summary "[llength $counts] registers, worst $worst_sinks sinks ($worst_name), [llength $over] above $limit"
if {[llength $over] > 0} {
  puts "FAIL register_sinks: $summary"
  exit 1
}
puts "PASS register_sinks: $summary"
exit 0
