# Leaf balance of the top's strip, shared by the tree hook (post_cts.tcl) and
# the routed top's ECO.
#
# A leaf is a buffer that drives register or SRAM clock pins outside the
# tiles. Leaves that feed clock gates are left alone, since the leaves behind
# the gates are balanced themselves.
proc strip_leaves {} {
  set arrivals [dict create]
  foreach pin [get_pins -of [all_registers -clock clk -edge_triggered] -filter "direction == input && is_clock"] {
    if {[get_property [get_cells -of $pin] ref_name] eq "anvil_tile"} continue
    set driver [get_cells -of [get_pins -of [get_nets -of $pin] -filter "direction == output"]]
    if {![string match BUF* [get_property $driver ref_name]]} continue
    dict lappend arrivals [get_full_name $driver] [get_property $pin arrival_max_rise]
  }
  set leaves {}
  dict for {name values} $arrivals {
    set sinks [get_pins -of [get_nets -of [get_pins $name/Y]] -filter "direction == input"]
    if {[llength [get_cells -quiet -of $sinks -filter "ref_name =~ ICG*"]] > 0} continue
    lappend leaves [list $name [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return $leaves
}

# Each leaf whose registers come more than window ps before the latest leaf's
# gets delay buffers of about step ps each ahead of its leaf buffer, up to
# that bound. Returns the number of buffers put in.
proc balance_strip_leaves {window step stage} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set leaves [strip_leaves]
  set latest [::tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
  set earliest [::tcl::mathfunc::min {*}[lmap leaf $leaves {lindex $leaf 1}]]
  utl::info FLW 971 [format "%s: %d strip leaves from %.1f to %.1f ps" $stage [llength $leaves] $earliest $latest]
  set buffers 0
  foreach leaf $leaves {
    lassign $leaf name arrival
    set count [expr {int(($latest - $window - $arrival) / $step + 0.5)}]
    lassign [[sta::sta_to_db_inst [get_cells $name]] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of [get_pins $name/A]] -load_pins [get_pins $name/A] \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name clk_balance -net_name clk_balance
      incr buffers
    }
  }
  return $buffers
}
