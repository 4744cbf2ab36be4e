source [file join [file dirname [info script]] scan_cells.tcl]

# SETTINGS
# CHECK_LEVEL is anvil_tile or anvil. CHECK_DB replaces the level's database
# from global placement.
set level $::env(CHECK_LEVEL)
set config_file flow/$level/config.mk
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/$level/results/asap7/$level/base/3_3_place_gp.odb"}]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc setting {text name} {
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

proc limit {file section key} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "\\\[$section\\\]\[^\\\[\]*\\m$key\\s*=\\s*\"(\[^\"\]*)\"" $text -> value]} {
    return ""
  }
  return $value
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

foreach file [list $config_file $database signoff/$level.limits.toml] {
  if {![file exists $file]} {
    puts "FAIL cannot run: $file is missing"
    exit 1
  }
}
set channel [open $config_file]
set config [read $channel]
close $channel

# ROUTING LAYERS
set top_layer [limit signoff/$level.limits.toml routing top_layer]
set max_layer [setting $config MAX_ROUTING_LAYER]
if {$top_layer eq "" || $max_layer ne $top_layer} {
  fail "routing: MAX_ROUTING_LAYER is '$max_layer', the specification's top layer '$top_layer'"
} else {
  pass "routing: signals up to $max_layer"
}

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set top_level [$tech findLayer $top_layer]

# PINS
# Tile links: n_ and s_ on M5 at the north and south edges, e_ and w_ on M4 at
# the east and west edges, every output on the track of the opposite edge's
# input. Every other tile pin is on the south edge on M5, clk in its middle.
proc pin_box {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    return ""
  }
  set box [lindex [$pin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_edge {box die} {
  lassign $box layer x0 y0 x1 y1
  if {$y0 == [$die yMin]} { return south }
  if {$y1 == [$die yMax]} { return north }
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  return inside
}

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "pins: [$bterm getName] is not placed"
    continue
  }
  dict set pins [$bterm getName] $box
}

if {$level eq "anvil_tile"} {
  set expected_layer {n M5 s M5 e M4 w M4}
  set expected_edge {n north s south e east w west}
  set opposite {n s s n e w w e}
  set wrong 0
  set misaligned 0
  dict for {name box} $pins {
    set edge [pin_edge $box $die]
    set layer [lindex $box 0]
    if {[regexp {^([nesw])_(in|out)_(.*)$} $name -> side direction rest]} {
      if {$edge ne [dict get $expected_edge $side] || $layer ne [dict get $expected_layer $side]} {
        fail "pins: $name is on $layer at the $edge edge"
        incr wrong
        continue
      }
      if {$direction eq "out"} {
        set partner "[dict get $opposite $side]_in_$rest"
        if {![dict exists $pins $partner]} {
          fail "pins: $name has no partner $partner"
          incr misaligned
          continue
        }
        set other [dict get $pins $partner]
        set axis [expr {$side in {n s} ? 1 : 2}]
        if {[lindex $box $axis] != [lindex $other $axis]} {
          fail "pins: $name at [microns [lindex $box $axis]] um, $partner at [microns [lindex $other $axis]] um"
          incr misaligned
        }
      }
    } elseif {$edge ne "south" || $layer ne "M5"} {
      fail "pins: $name is on $layer at the $edge edge"
      incr wrong
    }
  }
  if {!$wrong && !$misaligned} {
    pass "pins: [dict size $pins] on their edges and layers, links aligned across the channel"
  }
  if {[dict exists $pins clk]} {
    lassign [dict get $pins clk] layer x0 y0 x1 y1
    set offset [expr {abs(($x0 + $x1) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
    if {[microns $offset] > 1.0} {
      fail "pins: clk is [microns $offset] um from the middle of the south edge"
    } else {
      pass "pins: clk [format %.2f [microns $offset]] um from the middle of the south edge"
    }
  }
}

# Top: AXI and clk on the south edge on M5, clk in its middle, the register
# port, resets and test pins on the west edge on M4.
if {$level eq "anvil"} {
  set wrong 0
  dict for {name box} $pins {
    set edge [pin_edge $box $die]
    set layer [lindex $box 0]
    if {[string match m_axi_* $name] || $name eq "clk"} {
      set expected {south M5}
    } else {
      set expected {west M4}
    }
    if {[list $edge $layer] ne $expected} {
      fail "pins: $name is on $layer at the $edge edge, not [lindex $expected 1] at the [lindex $expected 0] edge"
      incr wrong
    }
  }
  if {!$wrong} {
    pass "pins: [dict size $pins] on their edges and layers"
  }
  lassign [dict get $pins clk] layer x0 y0 x1 y1
  set offset [microns [expr {abs(($x0 + $x1) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]]
  if {$offset > 1.0} {
    fail "pins: clk is $offset um from the middle of the south edge"
  } else {
    pass [format "pins: clk %.2f um from the middle of the south edge" $offset]
  }
}

dict for {name box} $pins {
  set layer [$tech findLayer [lindex $box 0]]
  if {[$layer getRoutingLevel] > [$top_level getRoutingLevel]} {
    fail "routing: pin $name is on [lindex $box 0], above $top_layer"
  }
}

# OUTLINE AND UTILIZATION
set cell_area 0.0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue

  # Global placement is not legal yet, so a cell counts by its centre
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    incr outside
  }
}
if {$outside} {
  fail "keep-out: $outside cells lie outside the core"
} else {
  pass "keep-out: every cell inside the core, [microns [expr {[$core xMin] - [$die xMin]}]] um from the die edge"
}

if {$level eq "anvil_tile"} {
  set target [setting $config TILE_UTILIZATION]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  # The target holds at global placement. Repair adds cells after it, so a
  # later database only reports the figure.
  if {![string match *3_3_place_gp.odb $database]} {
    pass [format "utilization: %.1f%% in [file tail $database], target %s%% at global placement" $utilization $target]
  } elseif {$target eq "" || abs($utilization - $target) > 1.5} {
    fail [format "utilization: %.1f%% at global placement, target %s%% within 1.5" $utilization $target]
  } else {
    pass [format "utilization: %.1f%% at global placement, target %s%%" $utilization $target]
  }
  if {$die_width != $die_height} {
    fail "outline: the die is $die_width by $die_height um, not square"
  } elseif {abs($die_width / 2.16 - round($die_width / 2.16)) > 1e-6} {
    fail "outline: the side of $die_width um is off the 2.16 um row and track grid"
  } else {
    pass "outline: square, side $die_width um"
  }
}

# MACROS
# The SRAMs stand upright (R0) in one row along the south edge, every signal
# pin on the west edge. Turned orientations failed the pin-access trial.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} continue
  set box [$inst getBBox]
  set away 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[$iterm getBBox] xMax] > [$box xMin] + [$box getDX] / 10} {
      incr away
    }
  }
  set height [microns [expr {[$box yMin] - [$core yMin]}]]
  if {[$inst getOrient] ne "R0"} {
    fail "macros: [$inst getName] is placed [$inst getOrient], not R0"
  } elseif {$away} {
    fail "macros: [$inst getName] has $away pins away from its west edge"
  } elseif {$height > 5.0} {
    fail "macros: [$inst getName] stands $height um above the south row"
  } else {
    pass "macros: [$inst getName] R0 on the south edge, pins facing west"
  }
}

# TILES
# Eight tiles in R0, in two rows of four, with channels of at most 10 um
# (Top outline) between neighbours.
set channel_limit 10.0
if {$level eq "anvil"} {
  set columns {}
  set rows {}
  set turned 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "anvil_tile"} continue
    if {[$inst getOrient] ne "R0"} {
      incr turned
    }
    set box [$inst getBBox]
    lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
    lappend rows [list [microns [$box yMin]] [microns [$box yMax]]]
  }
  set columns [lsort -unique -real -index 0 $columns]
  set rows [lsort -unique -real -index 0 $rows]
  set gaps {}
  foreach {spans} [list $columns $rows] {
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lappend gaps [format %.3f [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
    }
  }
  set wide [lmap gap $gaps {expr {$gap > $channel_limit || $gap <= 0 ? $gap : [continue]}}]
  if {$turned || [llength $columns] != 4 || [llength $rows] != 2} {
    fail "tiles: [llength $columns] columns and [llength $rows] rows, $turned turned"
  } elseif {[llength $wide]} {
    fail "tiles: channels of [join $wide {, }] um, at most $channel_limit um allowed"
  } else {
    pass "tiles: 4 by 2 in R0, channels of [join [lsort -unique $gaps] { and }] um"
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI and QN of its flops to scan_out[k],
# possibly through buffers that the flow inserted on the way and, at the top,
# through the lockup latch and the output gate.
set twins [scan_twins [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib]]
set scan_masters [lsort -unique [dict values $twins]]
set failures_before_scan $failures
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $scan_masters} {
    incr scan_flops
  } elseif {[dict exists $twins $name]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "scan: $plain_flops flops were not swapped for scan flops"
}

proc chain_next {net scan_masters} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "SI" && [$master getName] in $scan_masters} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
      # A hardened block's chain k runs from its scan_in[k] to its scan_out[k]
      set output [$inst findITerm "scan_out\[$index\]"]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[chain_next [$output getNet] $scan_masters]
      }
    } elseif {[string match BUF* [$master getName]] || [string match HB* [$master getName]]
              || [string match DLLx1* [$master getName]] || [string match scan_out_gate_* [$inst getName]]} {
      # Buffers, the top's lockup latch and its scan_en gate at the chain end
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_next [$output getNet] $scan_masters]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set chains 0
set lengths {}
set seen 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next {}
    set ports {}
    foreach found [chain_next $net $scan_masters] {
      if {[lindex $found 0] eq "port"} {
        lappend ports $found
      } else {
        lappend next $found
      }
    }
    if {[llength $ports] && ![llength $next]} {
      set end [lindex $ports 0 1]
      break
    }
    if {[llength $next] != 1} {
      fail "scan: chain $chain splits or stops after $length flops"
      break
    }
    incr length
    set net [[[lindex $next 0 1] findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "scan: chain $chain from scan_in\[$chain\] ends at '$end' after $length flops"
  }
  lappend lengths $length
  incr seen $length
  incr chains
}

set expected_chains [expr {$level eq "anvil_tile" ? 4 : 8}]
if {$failures > $failures_before_scan} {
  puts "scan: [expr {$failures - $failures_before_scan}] failures above"
} elseif {$chains != $expected_chains} {
  fail "scan: $chains chains, $expected_chains expected"
} elseif {$seen != $scan_flops} {
  fail "scan: the chains hold $seen of $scan_flops scan flops"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan: chain lengths $lengths differ by more than one"
} else {
  pass "scan: $chains chains of $lengths flops, every flop a scan flop"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
exit 0
