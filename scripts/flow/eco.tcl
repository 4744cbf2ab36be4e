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
