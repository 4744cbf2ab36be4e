# The tree and its repair were judged with M5 clock wires, and global routing
# keeps the same estimate for the clock nets until it has its own.
set_wire_rc -clock -layer M5

# The repair after global routing is bounded as after the tree.
if {[info commands repair_timing_unbounded] eq ""} {
  rename repair_timing_helper repair_timing_unbounded
  proc repair_timing_helper {args} {
    repair_timing_unbounded -max_passes 300 {*}$args
  }
}
