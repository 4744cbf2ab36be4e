# Procedures for an ECO on a routed database, shared by both levels. Given a
# routed database, the detailed router reported over 600,000 violations in its
# first pass, whether every net kept its guides or only the changed ones did.
# Every signal wire is therefore taken off and the router starts afresh on the
# first global route's guides, with new guides for the changed nets only. When
# nothing changed, the routed wires stand and only the fill is put back.
# eco_finish returns 1 when it routed again.

proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  eco_read_spef $spef
}

# A SPEF read once, with the slow and the fast corner loaded, annotates the
# slow corner only: on top-r6's final database, u_mem_0/_6196_/A read 279.4 ps
# of slew at the fast corner so and 321.9 ps with the SPEF read for each
# corner, which is sign-off's figure (0.32 ns limit). So it is read for each.
# The corners are the flow's (CORNERS), as its load script defines them.
proc eco_read_spef {spef} {
  if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] == 0} {
    read_spef $spef
    return
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_pin_slack {pin minmax} {
  set slack [get_property $pin slack_$minmax]
  if {$slack eq "" || $slack eq "INF" || $slack eq "inf"} {
    return 1e30
  }
  return $slack
}

# SETUP BY THRESHOLD VOLTAGE
# Once the wires are routed, setup paths that still miss on them are
# repaired by threshold-voltage swaps alone, which keep each cell's footprint,
# pins and wires, so nothing is routed again; any other change ends the stage
# with an error. The resizer estimates the nets of a swapped cell afresh, so
# the extraction is read back before the result is reported. The swaps are
# made on the written database, read anew, because the extraction has taken
# the router's patches off this session's wires.
# The swaps aim 10 ps over zero, as the tile's repairs do (SETUP_SLACK_MARGIN):
# a second round run by hand ended at +2.24 ps in its own report and read
# -3.0 ps flat at SS, on five endpoints at the AXI ports, tile 7's admission
# inputs and the configuration read data.
proc vt_swap_setup {odb_file spef_file} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_size_down -skip_last_gasp -max_passes 300
  set swaps [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      utl::error FLW 958 "eco: the threshold-voltage repair put in $name"
    }
    set old [dict get $masters $name]
    set new [$inst getMaster]
    if {[$old getName] eq [$new getName]} continue
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      utl::error FLW 958 "eco: $name went from [$old getName] to [$new getName], another footprint"
    }
    dict set swaps $name [$new getName]
  }
  if {[llength [$block getInsts]] != [dict size $masters]} {
    utl::error FLW 958 "eco: the threshold-voltage repair took cells out"
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins $name]
        || [dict get $pins $name] ne [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]} {
      utl::error FLW 958 "eco: the threshold-voltage repair changed the pins of net $name"
    }
  }
  utl::info FLW 957 "eco: [dict size $swaps] cells swapped to another threshold voltage"
  eco_read_spef $spef_file
  if {[dict size $swaps] == 0} {
    return
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb_file
  set written [[$db getChip] getBlock]
  dict for {name master} $swaps {
    set inst [$written findInst $name]
    set cell [$db findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL" || ![$inst swapMaster $cell]} {
      utl::error FLW 958 "eco: $name could not take $master in the written database"
    }
  }
  odb::write_db $db $odb_file
}

# SLEW BY THRESHOLD VOLTAGE
# Pins that are still over the slew limit on the routed wires get a faster
# driver: the net's driving cell is swapped to its twin of lower threshold
# voltage (RVT to LVT, LVT to SLVT), which keeps the footprint, pins and
# wires, so nothing is routed again. A swap stands only while hold through the
# driver's output keeps hold_margin ps. The swaps keep the extraction on every
# wire, as vt_swap_hold does, and are written to the stored database, read
# anew. Returns the number of cells swapped.
proc eco_faster_twin {master_name} {
  foreach {from to} {_R _L _L _SL} {
    if {[regexp "^(.*)${from}\$" $master_name - stem]} {
      set twin [[ord::get_db] findMaster $stem$to]
      set old [[ord::get_db] findMaster $master_name]
      if {$twin eq "NULL" || [$twin getWidth] != [$old getWidth] || [$twin getHeight] != [$old getHeight]} {
        return ""
      }
      return $twin
    }
  }
  return ""
}

# The pins that report_check_types lists as over their slew limit, at any
# loaded corner.
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line - pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc vt_swap_slew {odb_file hold_margin max_passes} {
  set block [ord::get_db_block]
  set swaps [dict create]
  set tried [dict create]
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set pins [eco_slew_violators]
    if {[llength $pins] == 0} break
    set swapped 0
    set seen [dict create]
    foreach pin_name $pins {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        utl::error FLW 943 "eco: slew violator $pin_name is no pin"
      }
      set net [get_nets -quiet -of_objects $pin]
      set driver ""
      foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driver $candidate
      }
      if {$driver eq ""} continue
      set inst [sta::sta_to_db_inst [get_cells -of $driver]]
      set name [$inst getName]
      if {[dict exists $tried $name] || [dict exists $seen $name]} continue
      dict set tried $name 1
      dict set seen $name 1
      set old [$inst getMaster]
      set twin [eco_faster_twin [$old getName]]
      if {$twin eq ""} continue
      if {![$inst swapMaster $twin]} continue
      if {[eco_pin_slack $driver min] < $hold_margin} {
        $inst swapMaster $old
        continue
      }
      if {![dict exists $swaps $name]} {
        dict set swaps $name [list [$old getName] [$twin getName]]
      } else {
        dict set swaps $name [list [lindex [dict get $swaps $name] 0] [$twin getName]]
      }
      # A swapped driver may go one step further in a later pass, once the
      # pins that it drives have been timed again.
      dict unset tried $name
      incr swapped
    }
    utl::info FLW 942 "eco: slew pass $pass: [llength $pins] pins over the limit, $swapped drivers swapped"
    if {$swapped == 0} break
  }
  utl::info FLW 941 "eco: [dict size $swaps] drivers swapped to a faster threshold voltage for slew"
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
      utl::error FLW 943 "eco: $name could not take $to in the written database"
    }
    utl::info FLW 940 "eco: slew swap $name $from -> $to"
  }
  odb::write_db $db $odb_file
  return [dict size $swaps]
}

# SNAPSHOT
proc eco_begin {} {
  set block [ord::get_db_block]
  remove_fillers
  set ::eco_masters [dict create]
  set ::eco_locations [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    dict set ::eco_locations [$inst getName] [$inst getLocation]
  }
  set ::eco_pins [dict create]
  foreach net [$block getNets] {
    dict set ::eco_pins [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  global_route -start_incremental
}

proc eco_changed {inst} {
  set name [$inst getName]
  expr {![dict exists $::eco_masters $name]
    || [dict get $::eco_masters $name] ne [[$inst getMaster] getName]
    || [dict get $::eco_locations $name] ne [$inst getLocation]}
}

# LEGALIZE
# Unchanged cells are locked through legalisation, so that only new and
# resized cells move. Returns the nets to route again, by name: those that
# lost or gained a pin and those on a new, moved or resized cell.
proc eco_legalise_changed {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [eco_changed $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
    if {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne $pins} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    if {![eco_changed $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# ROUTE
# Every signal wire goes and the router starts afresh (see the head of this
# file). The router's arguments are the flow's own.
proc eco_finish {drc_report} {
  set block [ord::get_db_block]
  set touched [eco_legalise_changed]
  utl::info FLW 990 "eco: [dict size $touched] nets changed"
  global_route -end_incremental
  if {[dict size $touched] == 0} {
    utl::info FLW 995 "eco: nothing changed, the routed wires stand"
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    return 0
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  return 1
}
