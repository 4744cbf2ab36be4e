# Procedures of the top's two ECO rounds (flow/anvil/eco.tcl and
# flow/anvil/eco_fix.tcl), beside the ones that both levels share
# (scripts/flow/eco.tcl, which eco_prepare_changed's legalisation comes from).

# Timing, hold endpoints below zero, and slew and load violators, under one
# label.
proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  set count [llength [find_timing_paths -path_delay min -slack_max 0.0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  utl::info FLW 986 "eco: $label: $count hold endpoints miss"
  report_check_types -max_slew -max_capacitance -violators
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

# FAR LEAVES
# A strip leaf placed far from its registers drives them through a long thin
# wire: on top-r3, clkbuf_3_7__f_u_collector_0/data_clk (a BUFx24) stands
# 65 um from its 7 registers, which read a 116.8 ps clock slew at TT against
# the 60 ps limit. Each leaf more than max_um from the middle of its sink
# pins moves there, and legalisation puts it on the nearest free site; its input
# wire grows by as much as its output wire shrinks.
proc move_far_leaves {max_um} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  foreach leaf [strip_leaves] {
    set inst [sta::sta_to_db_inst [get_cells [lindex $leaf 0]]]
    set sinks [get_pins -of [get_nets -of [get_pins [lindex $leaf 0]/Y]] -filter "direction == input"]
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign [[sta::sta_to_db_pin $sink] getAvgXY] found x y
      if {!$found} {
        utl::error FLW 958 "eco: [get_full_name $sink] has no location"
      }
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set box [$inst getBBox]
    set dx [expr {$cx - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$cy - ([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {(abs($dx) + abs($dy)) / $units}]
    if {$distance <= $max_um} continue
    $inst setLocation [expr {int([$box xMin] + $dx)}] [expr {int([$box yMin] + $dy)}]
    utl::info FLW 955 [format "eco: %s moved %.1f um to the middle of its %d sinks" \
      [$inst getName] $distance [llength $sinks]]
    incr moved
  }
  return $moved
}

# LEGALISE THE CHANGED CELLS AND FREE THEIR NETS
# Only new and changed cells move. The wires of nets that lost or gained a
# pin, or touch a moved or resized cell, are taken off and the global route
# gives them new guides; the router's session (flow/anvil/eco_fix_route.tcl)
# then lays every signal wire anew. Returns the number of changed nets.
proc eco_prepare_changed {} {
  set touched [eco_legalise_changed]
  utl::info FLW 956 "eco: [dict size $touched] nets changed"
  global_route -end_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}
