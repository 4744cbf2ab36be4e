# Procedures of the top's ECO (flow/anvil/eco.tcl) and its hold stage
# (flow/anvil/eco_hold.tcl), beside the ones that both levels share
# (scripts/flow/eco.tcl, which top_eco_finish's legalisation comes from).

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

# ROUTE
# Only new and changed cells move (eco_legalise_changed), and the global
# route gives the changed nets new guides while every other net keeps its
# first route's guides. Every signal wire then goes and the router lays every
# wire anew on those guides. A fresh global route of every net was tried on
# top-r10 instead: after the route the ECO read setup -76.5 ps, hold -65.8 ps
# on 547 endpoints and slew up to 394 ps against +10 ps, +15 ps and no slew
# violation before it, and the setup swaps then stopped with EST-0104, so the
# guides of the unchanged nets stay. A net left without guides (net21883 on
# top-r9) is named before the router, and the session fails on any signal
# net left without a wire after it. Returns 1 when it routed again.
proc top_eco_finish {drc_report} {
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
  set unguided [eco_signal_nets_without guides]
  if {[llength $unguided] > 0} {
    utl::warn FLW 952 "eco: [llength $unguided] signal nets without guides: [lrange $unguided 0 9]"
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 959 "eco: every signal wire taken off"
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  eco_check_wires
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  return 1
}

# The router's own count of violations says nothing of nets that it left
# without a wire, so every signal net with pins to join must have one.
proc eco_check_wires {} {
  set unrouted [eco_signal_nets_without wire]
  if {[llength $unrouted] > 0} {
    utl::error FLW 951 "eco: [llength $unrouted] signal nets without a wire: [lrange $unrouted 0 9]"
  }
  utl::info FLW 950 "eco: every signal net with two or more pins has a wire"
}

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

# TILE ROWS
# Mean clock arrival of the tiles' clock pins in each row of tiles.
proc row_arrivals {} {
  set rows [dict create]
  foreach pin [get_pins u_tile_*/clk] {
    set driver [get_full_name [get_cells -of [get_pins -of [get_nets -of $pin] -filter "direction == output"]]]
    if {![regexp {^clk_trunk_row(\d)_pair\d$} $driver - row]} {
      utl::error FLW 987 "eco: [get_full_name $pin] is driven by $driver, not by a trunk pair"
    }
    dict lappend rows $row [get_property $pin arrival_max_rise]
  }
  set means {}
  foreach row [lsort [dict keys $rows]] {
    set values [dict get $rows $row]
    lappend means [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# STRIP LEAVES
# The strip's leaves (strip_leaves) less those on nets that keep placement
# estimates (skip_nets), whose arrivals the extraction does not give.
proc eco_leaves {skip_nets} {
  set skip [dict create]
  foreach net $skip_nets {
    dict set skip [string map {\\ {}} $net] 1
  }
  set leaves {}
  foreach leaf [strip_leaves] {
    set name [lindex $leaf 0]
    set input [string map {\\ {}} [get_full_name [get_nets -of [get_pins $name/A]]]]
    set output [string map {\\ {}} [get_full_name [get_nets -of [get_pins $name/Y]]]]
    if {[dict exists $skip $input] || [dict exists $skip $output]} continue
    lappend leaves $leaf
  }
  return $leaves
}

# Delay buffers for each leaf whose registers come more than window ps
# before the latest leaf, as many as fit in the gap at step ps a buffer,
# rounded down. Returns a dict of leaf and buffer count.
proc eco_leaf_counts {window step skip_nets} {
  set leaves [eco_leaves $skip_nets]
  set latest [::tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
  set counts [dict create]
  foreach leaf $leaves {
    lassign $leaf name arrival
    set count [expr {int(($latest - $window - $arrival) / $step)}]
    if {$count > 0} {
      dict set counts $name $count
    }
  }
  return $counts
}

# Puts in the buffers of eco_leaf_counts beside each leaf. Returns the
# number of buffers.
proc eco_balance_leaves {window step skip_nets} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set buffers 0
  dict for {name count} [eco_leaf_counts $window $step $skip_nets] {
    lassign [[sta::sta_to_db_inst [get_cells $name]] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of [get_pins $name/A]] -load_pins [get_pins $name/A] \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name clk_balance -net_name clk_balance
      incr buffers
    }
  }
  return $buffers
}

# STRIP INSERTION
# Mean clock arrival of the strip's registers, of the tiles' registers (each
# tile's clock pin plus the tile's own mean insertion from its views) and of
# every register, weighted by flops, as the tree hook measures them
# (flow/anvil/post_cts.tcl). With a step, each strip leaf is given the delay
# that eco_balance_leaves would add, so that the strip's mean is known before
# the buffers go in. The tiles' clock pins can be read as if every row stood
# at the latest row's arrival (row_level 1).
# Arrivals at the top are read without the SDC's late derate (1.05), as
# the flat check takes the middle of early and late, while the tiles' own
# mean comes from their views. With the slow and the fast corner loaded, the
# early arrival would be the fast corner's.
set ::eco_late_derate 1.05

proc eco_clock_means {window step skip_nets row_level} {
  set handle [open $::env(TILE_VIEWS)/anvil_tile_clock.txt]
  lassign [split [string trim [read $handle]]] - tile_mean - tile_flops
  close $handle
  set added [dict create]
  if {$step > 0} {
    dict for {name count} [eco_leaf_counts $window $step $skip_nets] {
      dict set added $name [expr {$count * $step}]
    }
  }
  set strip_sum 0.0
  set strip_count 0
  foreach pin [get_pins -of [all_registers -clock clk -edge_triggered] -filter "direction == input && is_clock"] {
    if {[get_property [get_cells -of $pin] ref_name] eq "anvil_tile"} continue
    set arrival [get_property $pin arrival_max_rise]
    set driver [get_full_name [get_cells -of [get_pins -of [get_nets -of $pin] -filter "direction == output"]]]
    if {[dict exists $added $driver]} {
      set arrival [expr {$arrival + [dict get $added $driver]}]
    }
    set arrival [expr {$arrival / $::eco_late_derate}]
    set strip_sum [expr {$strip_sum + $arrival}]
    incr strip_count
  }
  set pins [lmap pin [get_pins u_tile_*/clk] {get_property $pin arrival_max_rise}]
  if {$row_level} {
    set latest [lindex [lsort -real [row_arrivals]] end]
    set pins [lmap pin $pins {set latest}]
  }
  set tile_sum [expr {[::tcl::mathop::+ {*}$pins] / $::eco_late_derate + [llength $pins] * $tile_mean}]
  set strip [expr {$strip_sum / $strip_count}]
  set tiles [expr {$tile_sum / [llength $pins]}]
  set mean [expr {($strip_sum + $tile_sum * $tile_flops) / ($strip_count + [llength $pins] * $tile_flops)}]
  return [list $strip $tiles $mean]
}

# The delay chain ahead of the strip's tree (clk_strip_delay*, from the tree
# hook), from the clock port on, and the delay of its middle buffer.
proc strip_chain {} {
  set chain {}
  foreach cell [get_cells -quiet clk_strip_delay*] {
    set name [get_full_name $cell]
    lappend chain [list $name [get_property [get_pins $name/Y] arrival_max_rise] \
      [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]]
  }
  set chain [lsort -real -index 1 $chain]
  if {[llength $chain] == 0} {
    return [list {} 0.0]
  }
  return [list [lmap link $chain {lindex $link 0}] [lindex $chain [expr {[llength $chain] / 2}] 2]]
}

# Takes the first count buffers of the strip's chain out by hand: each
# buffer's loads join its input net, and the buffer and its output net go.
# Returns the names of the input nets, whose extracted wires no longer hold.
proc shorten_strip_chain {count} {
  set block [ord::get_db_block]
  lassign [strip_chain] chain
  if {$count >= [llength $chain]} {
    utl::error FLW 943 "eco: the strip's chain has [llength $chain] buffers, $count cannot go"
  }
  set nets {}
  foreach name [lrange $chain 0 [expr {$count - 1}]] {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[$input getName] ni $nets} {
      lappend nets [$input getName]
    }
  }
  return $nets
}

# FAR SINKS
# A strip register more than max_um from its leaf buffer gets a buffer of its
# own beside its clock pin. Returns the number of buffers put in.
proc buffer_far_sinks {max_um} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set registers [dict create]
  foreach pin [get_pins -of [all_registers -clock clk -edge_triggered] -filter "direction == input && is_clock"] {
    dict set registers [get_full_name $pin] 1
  }
  set buffers 0
  foreach leaf [strip_leaves] {
    set name [lindex $leaf 0]
    set leaf_pin [sta::sta_to_db_pin [get_pins $name/Y]]
    lassign [$leaf_pin getAvgXY] - leaf_x leaf_y
    foreach sink [get_pins -of [get_nets -of [get_pins $name/Y]] -filter "direction == input"] {
      if {![dict exists $registers [get_full_name $sink]]} continue
      lassign [[sta::sta_to_db_pin $sink] getAvgXY] found x y
      if {!$found} continue
      set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($units)}]
      if {$distance <= $max_um} continue
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of $sink] -load_pins $sink \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name clk_far -net_name clk_far
      utl::info FLW 942 [format "eco: %s, %.1f um from %s, on a buffer of its own" [get_full_name $sink] $distance $name]
      incr buffers
    }
  }
  return $buffers
}

# CLOCK TRIM BY THRESHOLD VOLTAGE
# On the routed wires, each strip leaf whose registers stand more than
# window ps from the tiles' registers (their mean, eco_clock_means) is
# moved toward them by swapping the leaf buffer, then the balance buffers
# ahead of it one at a time, to SLVT when it is late or to RVT when it is
# early. Footprints, pins and wires stay, as in vt_swap_hold, and the swaps
# are written to the stored database. Returns the number of cells swapped.
proc eco_leaf_arrival {name} {
  set arrivals [lmap pin [get_pins -of [get_nets -of [get_pins $name/Y]] -filter "direction == input"] \
    {get_property $pin arrival_max_rise}]
  expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals] / $::eco_late_derate}
}

proc vt_trim_leaves {odb_file window} {
  lassign [eco_clock_means 0.0 0.0 {} 0] strip tiles mean
  set swaps [dict create]
  set trimmed 0
  set left 0
  foreach leaf [strip_leaves] {
    set name [lindex $leaf 0]
    set offset [expr {[eco_leaf_arrival $name] - $tiles}]
    if {abs($offset) <= $window} continue
    set flavor [expr {$offset > 0 ? "SL" : "R"}]
    set cells [list $name]
    set pin [get_pins $name/A]
    while {1} {
      set net [get_nets -of $pin]
      if {[llength [get_pins -of $net -filter "direction == input"]] != 1} break
      set driver [get_cells -quiet -of [get_pins -quiet -of $net -filter "direction == output"]]
      if {[llength $driver] != 1 || ![string match BUF* [get_property $driver ref_name]]} break
      lappend cells [get_full_name $driver]
      set pin [get_pins [get_full_name $driver]/A]
    }
    foreach cell $cells {
      set inst [sta::sta_to_db_inst [get_cells $cell]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_(L|R|SL)$} $master - stem]} continue
      set twin [[ord::get_db] findMaster ${stem}_$flavor]
      if {$twin eq "NULL" || [$twin getName] eq $master} continue
      $inst swapMaster $twin
      dict set swaps [$inst getName] [$twin getName]
      set offset [expr {[eco_leaf_arrival $name] - $tiles}]
      if {abs($offset) <= $window} break
    }
    if {abs($offset) <= $window} {
      incr trimmed
    } else {
      incr left
    }
  }
  utl::info FLW 938 [format "eco: tile registers at %.1f ps; %d leaves trimmed to within %.0f ps, %d left outside" \
    $tiles $trimmed $window $left]
  if {[dict size $swaps] == 0} {
    return 0
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb_file
  set written [[$db getChip] getBlock]
  dict for {name master} $swaps {
    set inst [$written findInst $name]
    set cell [$db findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL" || ![$inst swapMaster $cell]} {
      utl::error FLW 937 "eco: $name could not take $master in the written database"
    }
  }
  odb::write_db $db $odb_file
  return [dict size $swaps]
}
