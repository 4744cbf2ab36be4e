# Slow loads of wide nets, split behind new buffers. Sourced by the tile's
# tree hook (flow/anvil_tile/post_cts.tcl) and its ECO (flow/anvil_tile/eco.tcl).

# repair_design judges a net by its driver's slew on the net's lumped load,
# and passes nets whose far loads are slower: on this RTL's placement it
# leaves the switch's grants (47 and 48 loads) at up to 385 ps at SS on its
# own estimates, against the 0.32 ns limit. Here every net of more than
# min_loads loads whose slowest load, at any loaded corner, is over target_ps
# gets its loads split into groups of at most group_size, cut in halves across
# the longer side of their box, and each group is driven by a new buffer at
# its middle. Nets on ports and nets that may not be touched are left. Returns
# the number of buffers put in.
proc split_load_groups {pins group_size} {
  if {[llength $pins] <= $group_size} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [split_pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $pin]
  }
  set sorted [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_load_groups [lrange $sorted 0 [expr {$half - 1}]] $group_size] \
    [split_load_groups [lrange $sorted $half end] $group_size]]
}

proc split_pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc split_slow_loads {target_ps min_loads group_size buffer_cell prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets {}
  foreach driver [get_pins -hierarchical -quiet -filter "direction == output" *] {
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net isDoNotTouch]
        || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]] > 0} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= $min_loads} continue
    set worst 0.0
    foreach load $loads {
      set slew [get_property $load slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $target_ps} {
      lappend nets [list $net $loads $worst]
    }
  }
  set buffers 0
  foreach entry $nets {
    lassign $entry net loads worst
    set name [get_full_name $net]
    set groups [split_load_groups $loads $group_size]
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      foreach pin $group {
        lassign [split_pin_location $pin] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [llength $group]
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $group \
        -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]] \
        -buffer_name $prefix -net_name ${prefix}_net
      incr buffers
    }
    utl::info FLW 939 [format "%s: %s, %d loads up to %.1f ps, split into %d groups" \
      $prefix $name [llength $loads] $worst [llength $groups]]
  }
  utl::info FLW 938 "$prefix: [llength $nets] nets split with $buffers buffers"
  return $buffers
}
