source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 4}]
set scan_masters [lsort -unique [dict values [scan_twins [scan_liberty_files]]]]

# The scan flop on a net's SI load, or NULL
proc scan_successor {net masters} {
  set found NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    if {[[[$iterm getInst] getMaster] getName] ni $masters} continue
    if {$found ne "NULL"} {
      utl::error FLW 961 "scan segments: net [$net getName] feeds two scan inputs"
    }
    set found [$iterm getInst]
  }
  return $found
}

# The port whose clock reaches a pin through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} break
    set net NULL
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        set net [$candidate getNet]
      }
    }
  }
  return ""
}

# CHAINS AS STITCHED
# Each chain is read back from its start pin along the SI links. Its end is the
# scan_out load (the port, or the port buffer) on the last flop's QN net.
set chains {}
set ends {}
set chain_of {}
set chain_start {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[info exists ::env(SCAN_CHAIN_START)]} {
    set start_pin [format $::env(SCAN_CHAIN_START) $chain]
    set start_net [[$block findITerm $start_pin] getNet]
  } else {
    set start_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  }
  if {$start_net eq "NULL"} {
    utl::error FLW 962 "scan segments: chain $chain has no start net"
  }
  dict set chain_start $chain $start_net

  set order {}
  set net $start_net
  while {[set flop [scan_successor $net $scan_masters]] ne "NULL"} {
    lappend order $flop
    dict set chain_of $flop $chain
    set net [[$flop findITerm QN] getNet]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set end NULL
  foreach bterm [$net getBTerms] {
    if {$bterm eq $port} { set end $bterm }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set buffer [$iterm getInst]
    set cell [lindex [get_lib_cells -quiet */[[$buffer getMaster] getName]] 0]
    if {$cell eq "" || ![$cell is_buffer]} continue
    set output_net NULL
    foreach pin [$buffer getITerms] {
      if {[$pin isOutputSignal]} { set output_net [$pin getNet] }
    }
    if {$output_net ne "NULL" && [$output_net getBTerms] eq [list $port]} { set end $iterm }
  }
  if {[llength $order] == 0 || $end eq "NULL"} {
    utl::error FLW 963 "scan segments: chain $chain does not reach scan_out\[$chain\] through its flops"
  }
  lappend chains $order
  lappend ends $end
}

# CLOCK DOMAINS
set host_flops {}
foreach order $chains {
  foreach flop $order {
    set port [clock_port [$flop findITerm CLK]]
    if {$port eq ""} {
      utl::error FLW 964 "scan segments: the clock of [$flop getName] comes from no port"
    }
    if {$port eq "reg_clk"} {
      lappend host_flops $flop
    } elseif {$port ne "clk"} {
      utl::error FLW 965 "scan segments: [$flop getName] is clocked from $port"
    }
  }
}
if {[llength $host_flops] == 0} {
  utl::error FLW 966 "scan segments: no reg_clk flop on the chains"
}

# SYNCHRONIZER STAGES
# A first stage is always followed by its own second stage, so that it feeds
# nothing but that stage in either mode and no chain ends on it.
set second_of {}
foreach order $chains {
  foreach flop $order {
    if {![regexp {^(.*)/meta(\\\[\d+\\\])?\$} [$flop getName] -> path index]} continue
    set second NULL
    foreach other [concat {*}$chains] {
      if {[string first "$path/q$index\$" [$other getName]] == 0} { set second $other }
    }
    if {$second eq "NULL"} {
      utl::error FLW 967 "scan segments: [$flop getName] has no second stage on a chain"
    }
    dict set second_of $flop $second
  }
}
set seconds [dict values $second_of]

set changed {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order {}
  foreach flop [lindex $chains $chain] {
    if {$flop in $host_flops || $flop in $seconds} continue
    lappend order $flop
    if {[dict exists $second_of $flop]} {
      lappend order [dict get $second_of $flop]
    }
  }
  if {$order ne [lindex $chains $chain]} { lappend changed $chain }
  lset chains $chain $order
}

# HOST SEGMENT
# The reg_clk flops go to the end of the chain that holds most of them, that
# is the strip of the register bridge, or of chain SCAN_HOST_CHAIN where it is
# set. The shift constraints strobe each scan output by the clock of its last
# flop, so they name that chain too. A plain flop comes first, then the
# nearest unit each time, a synchronizer's two stages counting as one.
set counts [lrepeat $chain_count 0]
foreach flop $host_flops {
  lset counts [dict get $chain_of $flop] [expr {[lindex $counts [dict get $chain_of $flop]] + 1}]
}
if {[info exists ::env(SCAN_HOST_CHAIN)]} {
  set segment_chain $::env(SCAN_HOST_CHAIN)
  if {$segment_chain < 0 || $segment_chain >= $chain_count} {
    utl::error FLW 917 "scan segments: SCAN_HOST_CHAIN $segment_chain is not one of $chain_count chains"
  }
} else {
  set segment_chain [lsearch -exact $counts [tcl::mathfunc::max {*}$counts]]
}

set units {}
foreach flop $host_flops {
  if {$flop in $seconds} continue
  set unit [list $flop]
  if {[dict exists $second_of $flop]} { lappend unit [dict get $second_of $flop] }
  lappend units $unit
}

set segment {}
lassign [[lindex [lindex $chains $segment_chain] end] getLocation] x y
while {[llength $units]} {
  set best -1
  set best_distance 0
  foreach unit $units {
    if {![llength $segment] && [llength $unit] > 1} continue
    lassign [[lindex $unit 0] getLocation] unit_x unit_y
    set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best [lsearch -exact $units $unit]
      set best_distance $distance
    }
  }
  if {$best < 0} {
    utl::error FLW 968 "scan segments: every reg_clk flop is a synchronizer stage, none can follow the lockup latch"
  }
  set unit [lindex $units $best]
  set units [lreplace $units $best $best]
  lappend segment {*}$unit
  lassign [[lindex $unit end] getLocation] x y
}
if {$segment_chain ni $changed} { lappend changed $segment_chain }

# RESTITCH
# Every chain that changed is unhooked whole and linked again in its new order.
foreach end $ends {
  $end disconnect
}
foreach flop [concat {*}$chains $segment] {
  if {[dict get $chain_of $flop] in $changed} {
    [$flop findITerm SI] disconnect
  }
}

proc link_flops {block net flops} {
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$flop getId]"]
      [$flop findITerm QN] connect $net
    }
  }
  return $net
}

set tail_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  if {$chain ni $changed} {
    lappend tail_nets [[[lindex $order end] findITerm QN] getNet]
    continue
  }
  set net [link_flops $block [dict get $chain_start $chain] $order]
  # The lockup latch is open while clk is low, so it holds the last clk
  # flop's value through the high phase, when a late reg_clk edge may still
  # sample it.
  if {$chain == $segment_chain} {
    lassign [[lindex $segment 0] getLocation] x y
    set vt [lindex [split [[[lindex $segment 0] getMaster] getName] _] end]
    set master [$db findMaster DLLx1_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      utl::error FLW 971 "scan segments: no DLLx1_ASAP7_75t_$vt in the libraries"
    }
    set latch [odb::dbInst_create $block $master scan_lockup]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
    set net [odb::dbNet_create $block scan_lockup_q]
    [$latch findITerm Q] connect $net
    set net [link_flops $block $net $segment]
    utl::info FLW 969 "scan segments: chain $chain ends with [llength $segment] reg_clk flops behind lockup latch scan_lockup"
  }
  lappend tail_nets $net
}

# GATED SCAN OUTPUTS
# scan_out follows the chain only while scan_en is high, so that the port and
# its wire stay quiet in functional mode.
set scan_en_net [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [lindex $tail_nets $chain]
  set last [expr {$chain == $segment_chain ? [lindex $segment end] : [lindex [lindex $chains $chain] end]}]
  set vt [lindex [split [[$last getMaster] getName] _] end]
  set master [$db findMaster AND2x2_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 972 "scan segments: no AND2x2_ASAP7_75t_$vt in the libraries"
  }
  set gate [odb::dbInst_create $block $master "scan_out_gate_$chain"]
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_en_net
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  [lindex $ends $chain] connect $gated
  set length [llength [lindex $chains $chain]]
  if {$chain == $segment_chain} { incr length [llength $segment] }
  utl::info FLW 970 "scan segments: chain $chain has $length top flops, scan_out gated by scan_en"
}

# Links that lost their only load
foreach net [$block getNets] {
  if {[string match scan_link_* [$net getName]] && [llength [$net getITerms]] == 1} {
    odb::dbNet_destroy $net
  }
}
