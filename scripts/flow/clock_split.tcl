# Port registers and the clock leaves that make them late, shared by the
# tile's tree hook and its ECO on the routed database.
#
# Sign-off holds each port register within a share of the period of the mean
# clock arrival over all registers. On tile-r2 the registers at the bottom
# edge came up to 61.1 ps after that mean (53.3 ps allowed): their leaf
# buffers hang on a parent buffer whose long wire reaches them last. Such
# leaves are moved onto a copy of the parent placed among them.

proc clock_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc clock_mean {clock_pins} {
  set total 0.0
  foreach pin $clock_pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  expr {$total / [llength $clock_pins]}
}

# A register whose data pin is reached from an input, or whose output reaches
# an output. The test pins are constant in each sign-off mode and reach every
# register, so they do not make a register a port register.
proc port_registers {} {
  set cells [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend inputs $port
    }
  }
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $cells
}

# The worst distance of a port register's clock arrival from the mean.
proc port_skew {clock_pins port_cells} {
  set mean [clock_mean $clock_pins]
  set worst 0.0
  foreach pin $clock_pins {
    if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} continue
    set worst [expr {max($worst, abs([clock_arrival $pin] - $mean))}]
  }
  list $mean $worst
}

# Leaf buffers that clock a port register more than margin after the mean,
# grouped by their parent buffer. A parent with at least two such leaves gets a
# copy of itself at their centroid, on the parent's input net, and the leaves
# move onto it. Returns the number of copies made.
proc split_late_leaves {margin prefix} {
  set block [ord::get_db_block]
  set clock_pins [all_registers -edge_triggered -clock_pins]
  set port_cells [port_registers]
  set mean [clock_mean $clock_pins]
  set late_leaves [dict create]
  foreach pin $clock_pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $port_cells $cell]} continue
    if {[clock_arrival $pin] - $mean <= $margin} continue
    set leaf_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set leaf [sta::sta_to_db_inst [get_cells -of_objects $leaf_pin]]
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set parent ""
    foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [$iterm getInst]
      }
    }
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
    # A copy beside a parent that hangs on a clock gate loads the gate's weak
    # output and makes every register behind the gate late, so such leaves stay.
    set feeds_gate 0
    foreach iterm [[[$parent findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set feeds_gate 1
      }
    }
    if {$feeds_gate} continue
    dict set late_leaves [$parent getName] [$leaf getName] $leaf
  }
  utl::info FLW 991 [format "split: mean clock arrival %.1f ps, %d port registers, %d parents with late leaves" \
    $mean [dict size $port_cells] [dict size $late_leaves]]

  set split 0
  dict for {parent_name leaves} $late_leaves {
    if {[dict size $leaves] < 2} continue
    set parent [$block findInst $parent_name]
    set x 0
    set y 0
    dict for {name leaf} $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      incr x $leaf_x
      incr y $leaf_y
    }
    set count [dict size $leaves]
    set copy [odb::dbInst_create $block [$parent getMaster] clkbuf_${prefix}_${split}]
    $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
    $copy setPlacementStatus PLACED
    $copy setSourceType TIMING
    [$copy findITerm A] connect [[$parent findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_${prefix}_${split}]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    dict for {name leaf} $leaves {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $net
    }
    utl::info FLW 992 "split: $count leaves of $parent_name moved to [$copy getName]"
    incr split
  }
  global_connect
  return $split
}
