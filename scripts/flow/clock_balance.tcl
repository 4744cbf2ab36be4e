proc chain_next {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match *delaybuf_* [[lindex $loads 0] getName]]} {
    return [lindex $loads 0]
  }
  return ""
}

# Runs of at least three builder delay buffers in series, from the root side,
# and shorter runs that hang on another delay buffer. The shorter ones come
# first.
proc delay_chains {} {
  set block [ord::get_db_block]
  set followers [dict create]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match *delaybuf_* [$inst getName]]} continue
    lappend buffers $inst
    set next [chain_next $inst]
    if {$next ne ""} {
      dict set followers [$next getName] 1
    }
  }
  set chains {}
  set nested {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers] {
    if {[dict exists $followers [$inst getName]]} continue
    set chain [list $inst]
    while {[set next [chain_next [lindex $chain end]]] ne ""} {
      lappend chain $next
    }
    if {[llength $chain] >= 3} {
      lappend chains [list $chain 0]
    } else {
      set driver [chain_driver [lindex $chain 0]]
      if {$driver ne "" && [string match *delaybuf_* [$driver getName]]} {
        lappend nested [list $chain 1]
      }
    }
  }
  return [concat $nested $chains]
}

proc chain_driver {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Every instance on the clock path of a register clock pin, through the gates.
proc clock_path {pin} {
  set path {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    lappend path [$driver getName]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $path
}

# With both corners loaded, the late arrival is the slow corner's and the early
# arrival the fast corner's.
proc pin_means {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $pins]
  list [expr {$late / $count}] [expr {$early / $count}]
}

proc stage_delays {inst} {
  set name [$inst getName]
  set in [get_pins $name/A]
  set out [get_pins $name/Y]
  list [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}] \
    [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
}

# Takes the last buffer of a chain out, its loads onto its input net.
proc bypass_buffer {inst} {
  set block [ord::get_db_block]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc rvt_twin {inst} {
  [ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _R]
}

# The builder levels the ungated registers and the switch and control gates
# with the PE root gates through chains of LVT delay buffers. Its chains come
# late at SS already, and later at FF, because the RVT ICGx1 in each PE branch
# speeds up more from SS to FF than the buffers do. Each chain is cut short and
# part of the rest swapped to RVT, taking the pair of counts that leaves its
# registers closest to the others at both corners. Returns the counts cut and
# swapped.
proc balance_delay_chains {} {
  set chains [delay_chains]
  if {[llength $chains] == 0} {
    return {0 0}
  }
  set heads [dict create]
  foreach entry $chains {
    dict set heads [[lindex $entry 0 0] getName] {}
  }
  set others {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set owned 0
    foreach name [clock_path $pin] {
      if {[dict exists $heads $name]} {
        dict lappend heads $name $pin
        set owned 1
      }
    }
    if {!$owned} {
      lappend others $pin
    }
  }
  lassign [pin_means $others] reference_late reference_early

  set removed 0
  set swapped 0
  foreach entry $chains {
    lassign $entry chain nested
    set head [[lindex $chain 0] getName]
    set pins [dict get $heads $head]
    if {[llength $pins] == 0} continue
    lassign [pin_means $pins] late early
    set slow_gap [expr {$late - $reference_late}]
    set fast_gap [expr {$early - $reference_early}]

    # STEP SIZES
    # One LVT buffer of the chain is read as it is and as its RVT twin. The
    # twin is put back before anything is changed.
    set lvt_buffers [lmap inst $chain {expr {[string match *_L [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set probe [lindex $chain end]
    set swap_slow 0.0
    set swap_fast 0.0
    if {[llength $lvt_buffers] > 0} {
      set probe [lindex $lvt_buffers end]
    }
    lassign [stage_delays $probe] cut_slow cut_fast
    if {[llength $lvt_buffers] > 0} {
      set lvt [$probe getMaster]
      $probe swapMaster [rvt_twin $probe]
      lassign [stage_delays $probe] rvt_slow rvt_fast
      $probe swapMaster $lvt
      set swap_slow [expr {$rvt_slow - $cut_slow}]
      set swap_fast [expr {$rvt_fast - $cut_fast}]
    }

    # A chain of its own keeps its first buffer, so that the branch keeps its
    # driver. Cuts take buffers from the load end, swaps take LVT buffers from
    # the root end.
    set length [llength $chain]
    set best [list [expr {max(abs($slow_gap), abs($fast_gap))}] 0 0]
    for {set cut 0} {$cut < $length + $nested} {incr cut} {
      set left [llength [lmap inst [lrange $chain 0 end-$cut] {expr {[lsearch -exact $lvt_buffers $inst] >= 0 ? 1 : [continue]}}]]
      for {set swap 0} {$swap <= $left} {incr swap} {
        set slow [expr {$slow_gap - $cut * $cut_slow + $swap * $swap_slow}]
        set fast [expr {$fast_gap - $cut * $cut_fast + $swap * $swap_fast}]
        set cost [expr {max(abs($slow), abs($fast))}]
        if {$cost < [lindex $best 0] - 1.0} {
          set best [list $cost $cut $swap]
        }
      }
    }
    lassign $best - cut swap
    for {set i 0} {$i < $cut} {incr i} {
      bypass_buffer [lindex $chain end]
      set chain [lrange $chain 0 end-1]
    }
    foreach inst [lrange [lmap inst $chain {expr {[lsearch -exact $lvt_buffers $inst] >= 0 ? $inst : [continue]}}] 0 [expr {$swap - 1}]] {
      $inst swapMaster [rvt_twin $inst]
    }
    incr removed $cut
    incr swapped $swap
    estimate_parasitics -placement
    lassign [pin_means $pins] late early
    utl::info FLW 981 [format "balance: %s, %d buffers, %d registers: SS %+.1f to %+.1f ps, FF %+.1f to %+.1f ps (%d cut, %d to RVT)" \
      $head $length [llength $pins] $slow_gap [expr {$late - $reference_late}] \
      $fast_gap [expr {$early - $reference_early}] $cut $swap]
  }
  list $removed $swapped
}
