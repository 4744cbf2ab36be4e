# The caller defines fail. Line buffering keeps the log complete up to a crash
# of the timer.
fconfigure stdout -buffering line

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
set corner [setting FLAT_CORNER ""]
if {$corner ni {slow fast}} {
  fail "FLAT_CORNER must be slow or fast, not '$corner'"
}
set mode [setting FLAT_MODE func]
if {$mode ni {func shift}} {
  fail "FLAT_MODE must be func or shift, not '$mode'"
}
set clocks [setting FLAT_CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
  fail "FLAT_CLOCKS must be propagated or ideal, not '$clocks'"
}

# The SDC sources its neighbours by paths from the project root.
cd [file normalize [file join [file dirname [info script]] ../..]]

set tile_results build/flow/anvil_tile/results/asap7/anvil_tile/base
set top_results build/flow/anvil/results/asap7/anvil/base
set tile_netlist [setting TILE_NETLIST $tile_results/6_final.v]
set top_netlist [setting TOP_NETLIST $top_results/6_final.v]
set tile_spef [setting TILE_SPEF $tile_results/6_final.spef]
set top_spef [setting TOP_SPEF $top_results/6_final.spef]
set sdc_file [setting FLAT_SDC constraints/anvil.$mode.sdc]
set out_dir [setting FLAT_OUT build/flat/$mode.$corner]

foreach file [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $out_dir

source scripts/checks/corner_libraries.tcl

# NETLISTS
# The tile is read as a module, so its own cells are timed in every copy and its
# abstract plays no part.
foreach file [list $tile_netlist $top_netlist] {
  if {[catch {read_verilog $file} message]} {
    fail "read_verilog $file: $message"
  }
}
sta::redirect_string_begin
set status [catch {link_design anvil} message]
set link_log [sta::redirect_string_end]
if {$status} {
  fail "link_design anvil: $message"
}

set unlinked {}
set leaf_count 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaf_count
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
  }
}
$iterator finish
if {[llength $unlinked] > 0} {
  fail "[llength $unlinked] cells have no Liberty, first [lrange $unlinked 0 4]"
}

set tiles {}
foreach cell [get_cells -quiet -filter "ref_name == anvil_tile" *] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort -dictionary $tiles]
set expected {}
for {set k 0} {$k < 8} {incr k} {
  lappend expected u_tile_$k
}
if {$tiles ne $expected} {
  fail "the top holds anvil_tile copies '$tiles', not u_tile_0..u_tile_7"
}
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    fail "$tile is linked to a Liberty cell, not to the netlist of anvil_tile"
  }
}
set pin_warnings [regexp -all -line {^Warning.*(pin|port).*not found} $link_log]
if {$pin_warnings > 0} {
  fail "link_design left $pin_warnings pins unconnected: [lindex [split [string trim $link_log] \n] 0]"
}
puts "design: $leaf_count cells, tile copies $tiles, $mended clock gate arcs mended"

# PARASITICS
# The tile's SPEF is read once for each copy, under the copy's path.
sta::redirect_string_begin
set status [catch {
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
} message]
set spef_log [sta::redirect_string_end]
if {$status} {
  fail "read_spef: $message"
}
set spef_warnings [regexp -all -line {^Warning} $spef_log]

# Only nets driven by a tie cell may go without parasitics. They are constant,
# so no delay depends on them, and extraction may leave such a short net out.
# An output on no net at all, such as the Y pin of the tree builder's dummy
# loads (clkload*, 3,540 at the top of top-r1), drives nothing and has no
# parasitics to read; it is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
  fail "parasitic annotation report not understood"
}
set unannotated {}
set constant 0
set dangling 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [string match TIE* [get_name [[$pin instance] cell]]]} {
    incr constant
  } elseif {$pin ne "" && [$pin net] eq "NULL"} {
    incr dangling
  } else {
    lappend unannotated $name
  }
}
set limit [setting FLAT_UNANNOTATED_MAX 0]
puts "parasitics: [llength $unannotated] drivers without full parasitics, $constant more on tie cells, $dangling outputs on no net, $spef_warnings SPEF warnings"
if {[llength $unannotated] > $limit} {
  fail "[llength $unannotated] drivers without full parasitics (limit $limit), first [lrange $unannotated 0 4]"
}
if {$spef_warnings > [setting FLAT_SPEF_WARNINGS_MAX 0]} {
  fail "read_spef: $spef_warnings warnings, first [lindex [regexp -all -line -inline {^Warning.*} $spef_log] 0]"
}

# CONSTRAINTS
# The flow's TEST_PINS_FREE would leave scan_en and test_mode untied. Port
# budgets follow the propagated tree once ::clock_tree_built is set.
unset -nocomplain ::env(TEST_PINS_FREE)
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set sdc_log [sta::redirect_string_end]
if {$status} {
  fail "read_sdc $sdc_file: $message"
}
set sdc_warnings [regexp -all -line -inline {^Warning.*} $sdc_log]
if {[llength $sdc_warnings] > 0} {
  fail "read_sdc $sdc_file: [llength $sdc_warnings] warnings, first [lindex $sdc_warnings 0]"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Every register must see a clock, or its paths drop out unseen.
set registers [all_registers -clock_pins]
set unclocked {}
foreach pin $registers {
  if {[llength [get_property $pin clocks]] == 0} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] of [llength $registers] register clock pins see no clock, first [lrange $unclocked 0 2]"
}
