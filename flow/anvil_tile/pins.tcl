set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set side [ord::dbu_to_microns [$die xMax]]

# TRACKS
# Pins sit on the routing tracks of their layer, so that a neighbour across
# the channel meets them on the same track.
set horizontal_layer M4
set vertical_layer M5
set pin_length 0.192
set m4_grid [$block findTrackGrid [$tech findLayer $horizontal_layer]]
set m5_grid [$block findTrackGrid [$tech findLayer $vertical_layer]]
set y_tracks [lmap y [$m4_grid getGridY] { ord::dbu_to_microns $y }]
set x_tracks [lmap x [$m5_grid getGridX] { ord::dbu_to_microns $x }]

# Ports by name, buses in bit order
proc ports {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp "^${pattern}(\\\[(\\d+)\\\])?\$" $name -> bus bit]} continue
    lappend found [list $name [expr {$bit eq "" ? -1 : $bit}]]
  }
  return [lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }]
}

proc link {block edge direction} {
  return [concat \
    [ports $block ${edge}_${direction}_vld] \
    [ports $block ${edge}_${direction}_ext] \
    [ports $block ${edge}_${direction}_tok] \
    [ports $block ${edge}_${direction}_crd] \
    [ports $block ${edge}_${direction}_old] \
    [ports $block ${edge}_${direction}_old_crd]]
}

# Indices of count tracks, step apart, centred on the middle of the edge
proc centred {tracks count step} {
  set first [expr {([llength $tracks] - ($count - 1) * $step) / 2}]
  if {$first < 0} {
    utl::error FLW 920 "pins: $count pins $step tracks apart do not fit the edge"
  }
  set indices {}
  for {set i 0} {$i < $count} {incr i} {
    lappend indices [expr {$first + $i * $step}]
  }
  return $indices
}

proc place {names layer tracks indices edge side length} {
  foreach name $names index $indices {
    set position [lindex $tracks $index]
    switch $edge {
      south { place_pin -pin_name $name -layer $layer -location [list $position [expr {$length / 2}]] -pin_size [list 0.024 $length] }
      north { place_pin -pin_name $name -layer $layer -location [list $position [expr {$side - $length / 2}]] -pin_size [list 0.024 $length] }
      west  { place_pin -pin_name $name -layer $layer -location [list [expr {$length / 2}] $position] -pin_size [list $length 0.024] }
      east  { place_pin -pin_name $name -layer $layer -location [list [expr {$side - $length / 2}] $position] -pin_size [list $length 0.024] }
    }
  }
}

# EAST AND WEST LINKS
# Each output sits on the track of the opposite edge's input of the same bit,
# so that e_out of one tile meets w_in of its east neighbour straight across.
set link_step 8
set west_to_east [link $block e out]
set east_to_west [link $block w out]
set count [llength $west_to_east]
set slots [centred $y_tracks [expr {2 * $count}] $link_step]
set lower [lrange $slots 0 [expr {$count - 1}]]
set upper [lrange $slots $count end]
place $west_to_east $horizontal_layer $y_tracks $lower east $side $pin_length
place [link $block w in] $horizontal_layer $y_tracks $lower west $side $pin_length
place $east_to_west $horizontal_layer $y_tracks $upper west $side $pin_length
place [link $block e in] $horizontal_layer $y_tracks $upper east $side $pin_length

# NORTH AND SOUTH LINKS
# The same rule on M5, with the clock pin in the middle of the south band.
set link_step 6
set south_to_north [link $block n out]
set north_to_south [link $block s out]
set count [llength $south_to_north]
set slots [centred $x_tracks [expr {2 * $count + 1}] $link_step]
set western [lrange $slots 0 [expr {$count - 1}]]
set clock_slot [lindex $slots $count]
set eastern [lrange $slots [expr {$count + 1}] end]
place $north_to_south $vertical_layer $x_tracks $western south $side $pin_length
place [link $block n in] $vertical_layer $x_tracks $western north $side $pin_length
place $south_to_north $vertical_layer $x_tracks $eastern north $side $pin_length
place [link $block s in] $vertical_layer $x_tracks $eastern south $side $pin_length
place clk $vertical_layer $x_tracks [list $clock_slot] south $side $pin_length

# SOUTH CONTROL PINS
# Configuration writes come in west of the link band and everything else
# leaves east of it. Scan pins take the ends and the inner corners, near the
# strips that their chains cover.
set west_group [concat \
  scan_in\[0\] scan_out\[0\] \
  [ports $block rst_n] [ports $block tile_id] [ports $block cfg_vld] [ports $block cfg_we] \
  [ports $block cfg_addr] [ports $block cfg_wdata] \
  scan_in\[1\] scan_out\[1\]]
set east_group [concat \
  scan_in\[2\] scan_out\[2\] \
  [ports $block cfg_rdata] [ports $block cfg_rvld] [ports $block busy] [ports $block holds] [ports $block count_en] \
  [ports $block iter_oldest] [ports $block iter_window] [ports $block scan_en] [ports $block test_mode] \
  scan_in\[3\] scan_out\[3\]]

set band_start [lindex $western 0]
set band_end [lindex $eastern end]
set margin 4
set room [expr {min($band_start, [llength $x_tracks] - 1 - $band_end) - $margin - 2}]
set group_size [expr {max([llength $west_group], [llength $east_group])}]
set control_step [expr {min(10, $room / $group_size)}]
if {$control_step < 2} {
  utl::error FLW 921 "pins: the south edge has no room for [llength $west_group] and [llength $east_group] control pins"
}
set west_slots [lmap offset [lsearch -all $west_group *] { expr {$band_start - 2 - ([llength $west_group] - $offset) * $control_step} }]
set east_slots [lmap offset [lsearch -all $east_group *] { expr {$band_end + 2 + ($offset + 1) * $control_step} }]
place $west_group $vertical_layer $x_tracks $west_slots south $side $pin_length
place $east_group $vertical_layer $x_tracks $east_slots south $side $pin_length

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 922 "pins: [$bterm getName] has no place"
  }
}
