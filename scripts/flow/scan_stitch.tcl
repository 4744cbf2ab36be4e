source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set chain_count [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 4}]
set scan_masters [lsort -unique [dict values [scan_twins [scan_liberty_files]]]]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 911 "scan stitch: [$inst getName] is stitched already"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 912 "scan stitch: [llength $flops] scan flops for $chain_count chains"
}

# CHAIN ORDER
# Chain k takes the k-th of equal strips from west to east. It runs north
# through the western half of its strip and back south through the eastern
# half, so that both its ends lie near the scan pins on the south edge.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]
  lappend chains [concat $north $south]
}

# PORT NETS
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 913 "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan_out low. Follow the port buffers back to the tie
# cell, remove it and let the chain drive that net instead.
proc chain_end_net {block name} {
  set net [port_net $block $name]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [$driver getMaster]
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell ne "" && [$cell is_buffer]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      continue
    }
    if {[string match TIE* [$master getName]]} {
      odb::dbInst_destroy $driver
      return $net
    }
    utl::error FLW 914 "scan stitch: $name is driven by [$driver getName], not by a tie cell"
  }
}

# Chain k starts at scan_in[k], or with SCAN_CHAIN_START (a format such as
# u_tile_%d/scan_out[3]) at the last chain output of a hardened block, so
# that the block's own chains run first.
proc chain_start_net {block chain} {
  if {![info exists ::env(SCAN_CHAIN_START)]} {
    return [port_net $block "scan_in\[$chain\]"]
  }
  set pin_name [format $::env(SCAN_CHAIN_START) $chain]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 916 "scan stitch: no pin $pin_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_start_$chain"]
    $iterm connect $net
  }
  return $net
}

# STITCH
# SDFH has only QN, so every chain inverts at each flop.
set chain 0
foreach order $chains {
  set net [chain_start_net $block $chain]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
  }
  set end [chain_end_net $block "scan_out\[$chain\]"]
  set loads [$end getITerms]
  set ports [$end getBTerms]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm $ports {
    $bterm disconnect
    $bterm connect $net
  }
  odb::dbNet_destroy $end
  utl::info FLW 915 "scan stitch: chain $chain has [llength $order] flops"
  incr chain
}
