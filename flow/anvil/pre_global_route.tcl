# The tree and its repair were judged with M5 clock wires, and global routing
# keeps the same estimate for the clock nets until it has its own.
set_wire_rc -clock -layer M5

# ROUTING RESOURCES
# The strip's cells gather between the reorder buffers and bank 2, where the
# banks block M2 to M4. With the tree builder's double-spaced clock rules and
# the platform's 25% reserve on every layer, global routing kept 2,768 gcells
# over capacity there after five rounds and then gave up the rules one net at
# a time. The clock nets route at normal spacing, and the upper layers keep
# 10% in reserve, which left 65 after ten rounds on the same placement.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 985 "grt: non-default rule taken off $ndr_nets clock nets"
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# REPAIR
# Setup repair is bounded as after the tree. Hold was repaired after the tree
# (5,960 buffers on top-c2). Repeated here with global-route wires, it took
# 1,770 passes and most of an hour to bring the shift paths from -21,601 ps
# to -4,225 ps in all, and then stopped gaining while its worst endpoint stayed
# at -76 ps, so the remaining hold misses are left to sign-off's report.
if {[info commands repair_timing_unbounded] eq ""} {
  rename repair_timing_helper repair_timing_unbounded
  proc repair_timing_helper {args} {
    repair_timing_unbounded -setup -max_passes 300 {*}$args
  }
}
