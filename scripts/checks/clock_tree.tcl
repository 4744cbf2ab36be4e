proc fail {message} {
  puts "FAIL clock_tree: $message"
  set mode [expr {[info exists ::mode] ? $::mode : "-"}]
  set corner [expr {[info exists ::corner] ? $::corner : "-"}]
  puts "CLOCK $mode $corner FAIL"
  exit 1
}

# The top-level instance that holds a pin: a tile copy, or the strip.
proc owner {name} {
  if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
    return $tile
  }
  return strip
}

# Midway between the early and the late arrival of an edge, in ps.
proc arrival_of {pin edge} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) >= 1e29} {
    fail "[get_full_name $pin] has no arrival of clk"
  }
  return [expr {($late + $early) / 2.0}]
}

proc spread {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 0 0 0 0}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $mean $low $high [expr {$high - $low}]]
}

set insertion_target 595.0
set insertion_margin 30.0
set skew_limit 100.0

# The tile's link budgets cover 70 ps of neighbour skew for setup, after 10 ps
# of channel wire, and 65 ps for hold.
set neighbour_limit 60.0

set script_dir [file normalize [file dirname [info script]]]
set status [catch {
  source $script_dir/flat_design.tcl
  if {$clocks ne "propagated"} {
    fail "arrivals need FLAT_CLOCKS=propagated"
  }
  puts "inputs: $tile_netlist $top_netlist $tile_spef $top_spef $sdc_file"

  # ARRIVALS
  # Each register's arrival is the latency of its active edge, midway between
  # the early and the late path, as the port budgets take it. Arrivals pass
  # through the clock gates.
  # A register on the falling edge (the scan lockup latch) is measured from
  # that edge at the source, not from the rising one: on top-r1 its arrival
  # of 1,159.7 ps held half a period (533.3 ps) and read as 645.5 ps of skew.
  set waveform [[get_clocks clk] waveform]
  set edge_time(rise) [sta::time_sta_ui [lindex $waveform 0]]
  set edge_time(fall) [sta::time_sta_ui [lindex $waveform 1]]
  if {![string is double -strict $edge_time(rise)] || ![string is double -strict $edge_time(fall)]} {
    fail "clk has no waveform to measure from"
  }
  set arrival {}
  set launches {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock clk -clock_pins] {
      set time [expr {[arrival_of $pin $edge] - $edge_time($edge)}]
      dict set arrival [get_full_name $pin] $time
      dict set launches [get_full_name [$pin instance]] $time
    }
  }

  # SRAM clock pins go apart from the flops, since their tree is separate. The
  # register files' write clock has no register of its own and is added here.
  set srams {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set instance [$pin instance]
    if {[string match fake* [get_name [$instance cell]]]} {
      set name [get_full_name $pin]
      dict set srams $name [dict get $arrival $name]
      dict unset arrival $name
      foreach write [get_pins -of_objects $instance] {
        if {[get_property $write lib_pin_name] eq "wclk"} {
          dict set srams [get_full_name $write] [arrival_of $write rise]
        }
      }
    }
  }
  if {[dict size $srams] != 8} {
    fail "found [dict size $srams] SRAM clock pins, not 8 (four banks, two register files with two each)"
  }

  set groups [dict create]
  dict for {name time} $arrival {
    dict lappend groups [owner $name] $time
  }
  foreach group [concat strip $tiles] {
    if {![dict exists $groups $group]} {
      fail "$group has no flop with an arrival of clk"
    }
  }

  puts [format "%-12s %6s %8s %8s %8s %8s" group flops mean_ps min_ps max_ps skew_ps]
  foreach group [concat strip $tiles] {
    puts [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f" $group {*}[spread [dict get $groups $group]]]
  }
  lassign [spread [dict values $arrival]] count mean low high skew
  puts [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f" flops $count $mean $low $high $skew]
  dict for {name time} $srams {
    puts [format "%-40s %8.1f  (%+.1f from the flops' mean)" $name $time [expr {$time - $mean}]]
  }

  # NEIGHBOUR SKEW
  # Paths through a tile's boundary pins, in or out, launch and capture in two
  # different top-level instances. A few paths per endpoint are taken, for
  # setup and for hold, and each gives the capture arrival less the launch one.
  # A path starts at the output of its launching register, whose arrival is
  # looked up by instance.
  set captures [dict merge $arrival $srams]
  set worst_skew 0.0
  set worst_pair ""
  set pairs 0
  foreach tile $tiles {
    set boundary {}
    foreach pin [get_pins $tile/*] {
      if {[get_full_name $pin] ne "$tile/clk"} {
        lappend boundary $pin
      }
    }
    foreach side {max min} {
      set path_ends [find_timing_paths -through $boundary -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint]
      foreach path_end $path_ends {
        set start [get_property $path_end startpoint]
        set capture_pin [get_property $path_end endpoint_clock_pin]
        if {$capture_pin eq "" || [$start instance] eq "NULL"} {
          continue
        }
        set launch [get_full_name [$start instance]]
        set capture [get_full_name $capture_pin]
        if {![dict exists $launches $launch] || ![dict exists $captures $capture]
            || [owner $launch] eq [owner $capture]} {
          continue
        }
        incr pairs
        set pair_skew [expr {[dict get $captures $capture] - [dict get $launches $launch]}]
        if {abs($pair_skew) >= abs($worst_skew)} {
          set worst_skew $pair_skew
          set worst_pair "$launch -> $capture"
        }
      }
    }
  }
  if {$pairs == 0} {
    fail "no register path crosses a tile boundary"
  }
  puts [format "neighbour skew %+.1f ps over %d paths, worst %s" $worst_skew $pairs $worst_pair]
} message]
if {$status} {
  fail "tool error: $message"
}

# TARGETS
set verdict PASS
if {$corner eq "slow"} {
  set result [expr {abs($mean - $insertion_target) <= $insertion_margin ? "PASS" : "FAIL"}]
  puts [format "CLOCK %s %s insertion_mean_ps=%.1f target=%.0f+-%.0f %s" \
    $mode $corner $mean $insertion_target $insertion_margin $result]
} else {
  set result PASS
  puts [format "CLOCK %s %s insertion_mean_ps=%.1f target=slow corner only" $mode $corner $mean]
}
if {$result eq "FAIL"} {
  set verdict FAIL
}
set result [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
puts [format "CLOCK %s %s skew_ps=%.1f limit=%.0f %s" $mode $corner $skew $skew_limit $result]
if {$result eq "FAIL"} {
  set verdict FAIL
}
set result [expr {abs($worst_skew) <= $neighbour_limit ? "PASS" : "FAIL"}]
puts [format "CLOCK %s %s neighbour_skew_ps=%.1f limit=%.0f %s" $mode $corner [expr {abs($worst_skew)}] $neighbour_limit $result]
if {$result eq "FAIL"} {
  set verdict FAIL
}
puts "CLOCK $mode $corner $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
