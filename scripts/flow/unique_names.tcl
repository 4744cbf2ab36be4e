# Verilog keeps instance and net names in one name space. insert_buffer numbers
# the buffer and the net that it makes from one counter, so where both are
# given the same stem (the top's leaf balance, clk_balance) a net can take the
# name of another buffer. The written netlist then does not read back (on
# top-r1: "Cannot add cell clk_balance10000 because a signal with the same name
# was already created"). Each net whose name is also an instance's name takes
# the suffix _net.
#
# A net that carries a port's name but is not the port's own net is written
# as the port: on top-r1 the tie cells of 33 constant AXI outputs drove nets
# named after the outputs, ahead of the port buffers, and the netlist then
# showed each output driven by its tie cell and by its port buffer, which read
# the output back (a loop). Such nets take the suffix _net as well.
#
# Names only change: no cell, pin or wire moves.
set block [ord::get_db_block]
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  set port_name [expr {$port ne "NULL" && [$port getNet] ne $net}]
  if {![dict exists $instances $name] && !$port_name} continue
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [dict exists $instances $new]} {
    append new _
  }
  $net rename $new
  incr renamed
}
utl::info FLW 998 "names: $renamed nets renamed apart from instances and ports"
