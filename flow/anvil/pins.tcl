set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set pin_length 0.192
set x_tracks [lmap x [[$block findTrackGrid [$tech findLayer M5]] getGridX] { ord::dbu_to_microns $x }]
set y_tracks [lmap y [[$block findTrackGrid [$tech findLayer M4]] getGridY] { ord::dbu_to_microns $y }]

proc ports {block patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![regexp "^${pattern}(\\\[(\\d+)\\\])?\$" $name -> bus bit]} continue
      lappend group [list $name [expr {$bit eq "" ? -1 : $bit}]]
    }
    lappend found {*}[lmap entry [lsort -integer -index 1 $group] { lindex $entry 0 }]
  }
  return $found
}

# SOUTH EDGE
# The AXI pins sit in the middle of the strip, next to the memory units and
# their reorder buffers, with clk in their middle.
set axi [ports $block {m_axi_aw[a-z]+ m_axi_w[a-z]+ m_axi_b[a-z]+ m_axi_ar[a-z]+ m_axi_r[a-z]+}]
set step 2
set half [expr {[llength $axi] / 2}]
set centre [lsearch -real -sorted -bisect $x_tracks [expr {$width / 2}]]
set first [expr {$centre - ($half + 1) * $step}]
set index $first
foreach name [concat [lrange $axi 0 [expr {$half - 1}]] clk [lrange $axi $half end]] {
  place_pin -pin_name $name -layer M5 -location [list [lindex $x_tracks $index] [expr {$pin_length / 2}]] -pin_size [list 0.024 $pin_length]
  incr index $step
}

# WEST EDGE
# Register port, resets and test pins, beside the bridge at the west end of
# the strip.
set west [ports $block {reg_clk reg_rst_n rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata scan_en test_mode scan_in scan_out}]
set step [expr {max(2, min(5, int(($::env(STRIP_HEIGHT) - 2.0) / 0.048 / [llength $west])))}]
set index [lsearch -real -sorted -bisect $y_tracks 2.0]
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] [lindex $y_tracks $index]] -pin_size [list $pin_length 0.024]
  incr index $step
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 946 "top pins: [$bterm getName] has no place"
  }
}
