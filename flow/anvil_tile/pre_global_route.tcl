# The tree and its repair were judged with M5 clock wires, and global routing
# keeps the same estimate for the clock nets until it has its own.
set_wire_rc -clock -layer M5

# The flow's repair at global route is left out. On the tile at 127.44 um it
# ran 2,200 passes in 40 minutes and stayed at -34 ps on 1,485 endpoints, the
# same paths that the tree's repair left. The ECO repairs setup and hold on the
# extracted routed wires instead (eco.tcl).
set ::env(SKIP_INCREMENTAL_REPAIR) 1
