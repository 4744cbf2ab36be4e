set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block findTrackGrid [$tech findLayer M5]]
set tracks [lmap x [$grid getGridX] { ord::dbu_to_microns $x }]
set top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set index 40
foreach bterm [$block getBTerms] {
  place_pin -pin_name [$bterm getName] -layer M5 -location [list [lindex $tracks $index] [expr {$top - 0.096}]] -pin_size {0.024 0.192}
  incr index 6
}
