source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set twins [scan_twins [scan_liberty_files]]

# SCAN ENABLE NET
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 901 "scan swap: the block has no scan_en port"
}
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

# SWAP
# SDFH has the flop's D, CLK and QN plus SE and SI, so each flop is rebuilt
# under its own name. SI stays open until the chains are stitched by location.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} continue
  set twin [dict get $twins $master_name]
  if {$twin eq ""} {
    lappend kept "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}

if {[llength $kept]} {
  utl::error FLW 902 "scan swap: no scan twin for [llength $kept] flops, such as [lindex $kept 0]"
}
utl::info FLW 903 "scan swap: $swapped flops now scan flops"
