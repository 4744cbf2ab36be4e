set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own beside its pins, fed from the net
# that drives the nearest leaf buffer of the register tree. Its pins then see
# the leaf level's arrival, and no leaf carries the long wire to a macro pin.
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend sram_pins [list $inst_name $net_name] $pin_name
}
set sram_buffers 0
dict for {key pin_names} $sram_pins {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set best ""
  set best_distance 0
  foreach leaf [$block getInsts] {
    if {![regexp "^clkbuf_leaf_\\d+_[regsub -all {[][\\/]} $net_name {\\&}]_regs\$" [$leaf getName]]} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 969 "cts: no leaf of $net_name for $inst_name"
  }
  set master [$best getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$sram_buffers]
  $buffer setLocation [expr {$x - [$master getWidth] - [ord::microns_to_dbu 2.16]}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_sram_$sram_buffers]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  utl::info FLW 961 "cts: $inst_name ([join $pin_names {, }]) on [$buffer getName], beside [$best getName]"
  incr sram_buffers
}

# TILE CLOCK TRUNK
# The tile clock pins sit in the middle of the tiles' south edges, in the two
# row channels. A buffered H-tree in the channels gives each pin the same wire:
# from a source above the strip to a centre node in the middle column channel,
# down and up to a node in each row channel, out to a node in the column
# channel between each pair of tiles, and on to the two pins.
set units [$block getDbUnitsPerMicron]
set channel [expr {round($::env(TILE_CHANNEL_Y) * $units)}]
set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc trunk_node {name x y input_net} {
  set block [ord::get_db_block]
  set master $::trunk_master
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

set pins {}
set clock_net ""
foreach entry $::tile_clock_pins {
  lassign $entry inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  set box [$iterm getBBox]
  lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  set clock_net [$block findNet $net_name]
}
set rows [lsort -integer -unique [lmap pin $pins {lindex $pin 2}]]
if {[llength $rows] != 2 || [llength $pins] != 8} {
  utl::error FLW 966 "cts: expected eight tile pins in two rows, found [llength $pins] in [llength $rows]"
}
set middle_x [expr {round([::tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / 8.0)}]
set row_y [lmap y $rows {expr {$y - $channel / 2}}]
set centre_y [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2}]

set source_net [trunk_node clk_trunk_source $middle_x [lindex $row_y 0] $clock_net]
set centre_net [trunk_node clk_trunk_centre $middle_x $centre_y $source_net]
foreach y $rows channel_y $row_y row {0 1} {
  set row_net [trunk_node clk_trunk_row$row $middle_x $channel_y $centre_net]
  set row_pins [lsort -integer -index 1 [lsearch -all -inline -index 2 $pins $y]]
  foreach half {0 1} {
    set pair [lrange $row_pins [expr {2 * $half}] [expr {2 * $half + 1}]]
    set pair_x [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}]
    set pair_net [trunk_node clk_trunk_row${row}_pair$half $pair_x $channel_y $row_net]
    foreach pin $pair {
      [lindex $pin 0] connect $pair_net
    }
  }
}
source scripts/flow/connect_supplies.tcl
utl::info FLW 967 "cts: trunk of 8 buffers to the tile clock pins"

# INSERTION DELAY
# The tree is measured as a whole: the strip's registers, and each tile's
# registers at the tile's clock pin plus the tile's own mean insertion. Delay
# buffers ahead of the strip's tree bring its registers level with the tiles'
# registers, and a chain at the root then brings the mean to the plan's 595 ps
# at SS.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

proc clock_means {} {
  set handle [open $::env(TILE_VIEWS)/anvil_tile_clock.txt]
  lassign [split [string trim [read $handle]]] - tile_mean - tile_flops
  close $handle
  set strip_sum 0.0
  set strip_count 0
  foreach pin [get_pins -of [all_registers -clock clk -edge_triggered] -filter "direction == input && is_clock"] {
    if {[get_property [get_cells -of $pin] ref_name] eq "anvil_tile"} continue
    set strip_sum [expr {$strip_sum + [get_property $pin arrival_max_rise]}]
    incr strip_count
  }
  set tile_sum 0.0
  set tile_count 0
  foreach pin [get_pins u_tile_*/clk] {
    set tile_sum [expr {$tile_sum + [get_property $pin arrival_max_rise] + $tile_mean}]
    incr tile_count
  }
  set strip [expr {$strip_sum / $strip_count}]
  set tiles [expr {$tile_sum / $tile_count}]
  set mean [expr {($strip_sum + $tile_sum * $tile_flops) / ($strip_count + $tile_count * $tile_flops)}]
  return [list $strip $tiles $mean]
}

# LEAF BALANCE
# The builder's branches across the wide, flat strip land up to about 110 ps
# apart, the gated ones included, while a tile's own registers span about
# 65 ps. Each leaf of registers or SRAMs that comes more than 40 ps before the
# latest gets delay buffers (scripts/flow/strip_leaves.tcl). Two rounds, since
# a buffer's delay depends on its load.
source scripts/flow/strip_leaves.tcl
set balance_buffers 0
foreach round {0 1} {
  incr balance_buffers [balance_strip_leaves 40.0 18.0 cts]
  estimate_parasitics -placement
}
set leaves [strip_leaves]
utl::info FLW 972 [format "cts: %d strip leaves from %.1f to %.1f ps after %d balance buffers" [llength $leaves] \
  [::tcl::mathfunc::min {*}[lmap leaf $leaves {lindex $leaf 1}]] [::tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]] $balance_buffers]

set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {[$port_box xMin] / double($units)}]
set port_y [expr {[$port_box yMin] / double($units) + 2.0}]

lassign [clock_means] strip tiles mean
utl::info FLW 962 [format "cts: strip registers %.1f ps, tile registers %.1f ps, mean %.1f ps" $strip $tiles $mean]
set strip_loads [get_pins -of [get_nets [$clock_net getName]] -filter "direction == input"]
set strip_loads [lsearch -all -inline -not -exact [lmap pin $strip_loads {get_full_name $pin}] clk_trunk_source/A]
set strip_net [$clock_net getName]
set strip_buffers 0
while {$strip < $tiles - 8.0 && $strip_buffers < 40} {
  set location [list $port_x [expr {$port_y + 2.0}]]
  if {$strip_buffers == 0} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $strip_net] -load_pins [get_pins $strip_loads] \
      -location $location -buffer_name clk_strip_delay -net_name clk_strip
  } else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $strip_net] \
      -location $location -buffer_name clk_strip_delay -net_name clk_strip
  }
  # The resizer numbers the names it is given, so the chain's last net is
  # found again from the strip's loads.
  set strip_net [get_full_name [get_nets -of [get_pins [lindex $strip_loads 0]]]]
  incr strip_buffers
  estimate_parasitics -placement
  lassign [clock_means] strip tiles mean
}
utl::info FLW 968 [format "cts: strip registers %.1f ps behind %d delay buffers" $strip $strip_buffers]

set target 595.0
set root_buffers 0
while {$mean < $target - 12.0 && $root_buffers < 40} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$clock_net getName]] -location [list $port_x $port_y] \
    -buffer_name clk_root_delay -net_name clk_root
  incr root_buffers
  estimate_parasitics -placement
  lassign [clock_means] strip tiles mean
}
utl::info FLW 963 [format "cts: mean insertion %.1f ps with %d root buffers (strip %.1f, tiles %.1f)" $mean $root_buffers $strip $tiles]

# REPAIR
# Port budgets count from the built tree's mean arrival, so the SDC is read
# again now, before the flow repairs setup and hold. The flow leaves the test
# pins free, and the bound between clk and reg_clk would then time scan_en as
# a crossing into every reg_clk scan flop. Both pins are constant in each
# sign-off mode, so the flow drops those paths.
read_sdc $::env(TOP_SDC)
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk]
# scan_in reaches only the scan inputs of flops and tiles, which take it only
# in shift mode, at the 10 ns shift period. The flow gives it the same four
# cycles as the test pins, rather than buffering 400 um of wire to 1066 ps.
set_multicycle_path -setup 4 -from [get_ports scan_in*]
set_multicycle_path -hold 3 -from [get_ports scan_in*]
# The scan inputs of flops and tiles take data only with scan_en at 1, and
# sign-off times them in shift mode at its 10 ns period. With the test pins
# free, the flow also holds those paths to the functional period, so a hold
# buffer on a shift path must meet a setup check that no functional data
# makes. On top-c2 hold repair stopped at -42.9 ps on shift paths after 5,960
# buffers. The flow gives these pins nine functional cycles (9.6 ns) for setup
# and keeps their hold check at the same edge.
set scan_data [concat \
  [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SI"] \
  [get_pins -quiet u_tile_*/scan_in*]]
if {[llength $scan_data] == 0} {
  utl::error FLW 974 "cts: no scan data pins found"
}
set_multicycle_path -setup 9 -to $scan_data
set_multicycle_path -hold 8 -to $scan_data
utl::info FLW 973 "cts: [llength $scan_data] scan data pins timed at the shift period"
# Setup repair is bounded to 300 passes, because an unbounded repair on the
# earlier tree spent hours on endpoints that no resizing could mend.
estimate_parasitics -placement
repair_timing_helper -max_passes 300
detailed_placement
check_placement -verbose
