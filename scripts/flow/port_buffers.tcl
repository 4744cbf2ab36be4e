# Output port buffers after scan stitching.
#
# The flow buffers ports at global placement, before the scan chains exist.
# A scan output is tied low in the RTL, so it gets no buffer there, and the
# stitch then hangs the port on the last chain flop (the tile) or on the
# gate that holds it low outside shift (the top). Every output port whose net
# is not driven by a buffer of its own gets one here, placed at the port and
# left to the later legalisation.

set block [ord::get_db_block]
set db [ord::get_db]

proc port_buffer_is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [$cell is_buffer]}]
}

set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 980 "port buffers: output [$bterm getName] has no net"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} {
    utl::error FLW 981 "port buffers: output [$bterm getName] has no driver"
  }
  set own [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1}]
  if {$own && [port_buffer_is_buffer $driver]} continue

  set vt [lindex [split [[$driver getMaster] getName] _] end]
  set master [$db findMaster BUFx2_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 982 "port buffers: no BUFx2_ASAP7_75t_$vt in the libraries"
  }
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ tag
  set buffer [odb::dbInst_create $block $master "port_buffer_$tag"]
  set port_net [odb::dbNet_create $block "port_net_$tag"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 983 "port buffers: [$bterm getName] now driven by [$buffer getName] ([$master getName])"
  incr added
}
utl::info FLW 984 "port buffers: $added added"
