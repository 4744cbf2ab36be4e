# Procedures of the top's second ECO round and its hold stage
# (flow/anvil/eco_fix_route.tcl, flow/anvil/eco_fix_hold.tcl).

# Signal nets that have two or more pins (instance pins and ports) and lack
# what is asked for: "wire" (no routed wire) or "guides" (no global route
# guide). Returns their names.
proc eco_signal_nets_without {what} {
  if {$what ni {wire guides}} {
    utl::error FLW 949 "eco: eco_signal_nets_without takes wire or guides, not $what"
  }
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {$what eq "wire"} {
      if {[$net getWire] eq "NULL"} {
        lappend missing [$net getName]
      }
    } elseif {[llength [$net getGuides]] == 0} {
      lappend missing [$net getName]
    }
  }
  return $missing
}

# HOLD BY THRESHOLD VOLTAGE
# Hold paths that still miss on the routed wires are repaired by swapping
# their data-path cells to a slower threshold voltage (SLVT to LVT, LVT to
# RVT): the footprint, pins and wires stay, so nothing is routed again. A
# swap only adds delay, so no other hold path gets worse; it stands only
# while the worst setup slack through the cell's output stays at least
# setup_margin ps. Paths below hold_target ps count as misses. The swaps keep the extraction on every wire, since the
# estimator is not asked to update any net here. The swaps are written to
# the stored database, read anew, as vt_swap_setup does. Returns the
# number of cells swapped.
proc eco_slower_twin {master_name} {
  foreach {from to} {_SL _L _L _R} {
    if {[regexp "^(.*)${from}\$" $master_name - stem]} {
      set twin [[ord::get_db] findMaster $stem$to]
      if {$twin ne "NULL"} {
        return $twin
      }
      return ""
    }
  }
  return ""
}

proc eco_pin_slack {pin minmax} {
  set slack [get_property $pin slack_$minmax]
  if {$slack eq "" || $slack eq "INF" || $slack eq "inf"} {
    return 1e30
  }
  return $slack
}

proc vt_swap_hold {odb_file hold_target setup_margin max_passes} {
  set block [ord::get_db_block]
  set swaps [dict create]
  set tried [dict create]
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    # Path objects do not outlive a change to the netlist, so each path's
    # data-path driving pins (outside the clock network) are read by name
    # before any swap of the pass.
    set paths {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100000 -endpoint_path_count 1] {
      set pins {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        lappend pins [get_full_name $pin]
      }
      lappend paths $pins
    }
    if {[llength $paths] == 0} break
    set swapped 0
    foreach pins $paths {
      set candidates {}
      foreach pin_name $pins {
        set pin [get_pins $pin_name]
        set inst [sta::sta_to_db_inst [get_cells -of $pin]]
        if {[dict exists $tried [$inst getName]]} continue
        set twin [eco_slower_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        lappend candidates [list $inst $twin $pin [eco_pin_slack $pin max]]
      }
      # The cell with the most setup slack goes first.
      foreach candidate [lsort -real -decreasing -index 3 $candidates] {
        lassign $candidate inst twin pin
        set name [$inst getName]
        set old [$inst getMaster]
        dict set tried $name 1
        if {![$inst swapMaster $twin]} continue
        if {[eco_pin_slack $pin max] < $setup_margin} {
          $inst swapMaster $old
          continue
        }
        if {![dict exists $swaps $name]} {
          dict set swaps $name [list [$old getName] [$twin getName]]
        } else {
          dict set swaps $name [list [lindex [dict get $swaps $name] 0] [$twin getName]]
        }
        # A swapped cell may go one step further in a later pass.
        dict unset tried $name
        incr swapped
        break
      }
    }
    utl::info FLW 948 "eco: hold pass $pass: [llength $paths] endpoints miss, $swapped cells swapped"
    if {$swapped == 0} break
  }
  utl::info FLW 947 "eco: [dict size $swaps] cells swapped to a slower threshold voltage for hold"
  if {[dict size $swaps] == 0} {
    return 0
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb_file
  set written [[$db getChip] getBlock]
  dict for {name pair} $swaps {
    lassign $pair from to
    set inst [$written findInst $name]
    set cell [$db findMaster $to]
    if {$inst eq "NULL" || $cell eq "NULL" || ![$inst swapMaster $cell]} {
      utl::error FLW 946 "eco: $name could not take $to in the written database"
    }
    utl::info FLW 945 "eco: hold swap $name $from -> $to"
  }
  odb::write_db $db $odb_file
  return [dict size $swaps]
}

# SPEF WITHOUT SOME NETS
# Copies a SPEF and leaves out the *D_NET sections of the named nets, so that
# a read of the copy keeps the placement estimates on those nets. Names
# compare without SPEF escapes. Returns the number of sections left out;
# a name that is not found is reported by a warning.
proc eco_spef_without {in_file out_file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted [string map {\\ {}} $name] 1
  }
  set in [open $in_file]
  set out [open $out_file w]
  set map [dict create]
  set skipping 0
  set dropped 0
  set section ""
  while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set word [lindex [split $line " "] 0]
      if {$word eq "*NAME_MAP"} {
        set section map
      } elseif {$word eq "*D_NET"} {
        set section nets
        set token [lindex [split $line " "] 1]
        if {[dict exists $map $token]} {
          set token [dict get $map $token]
        }
        set skipping [dict exists $wanted [string map {\\ {}} $token]]
        if {$skipping} {
          incr dropped
          continue
        }
      } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)} $line - index name]} {
        dict set map $index $name
      } elseif {$skipping && $word eq "*END"} {
        set skipping 0
        continue
      } elseif {$section eq "map"} {
        set section ""
      }
    }
    if {!$skipping} {
      puts $out $line
    }
  }
  close $in
  close $out
  # A net that is not found keeps its extracted wires, as before this
  # filter; the log names the shortfall.
  if {$dropped != [dict size $wanted]} {
    utl::warn FLW 944 "eco: only $dropped of [dict size $wanted] nets found in $in_file"
  }
  return $dropped
}
