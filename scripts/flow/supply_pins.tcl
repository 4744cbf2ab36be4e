# The top is a hard macro that the chip's grid feeds from above, so its M9
# straps are its VDD and VSS pins, as define_pdn_grid -pins would make them.
# Sign-off found top-r1 without supply pins (grid: fed/VDD, fed/VSS). Each M9
# strap of a supply net becomes a pin of that net's port; no wire changes.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M9]
set made 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 975 "pins: no supply net $net_name"
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  if {[llength [$bterm getBPins]] > 0} {
    utl::info FLW 977 "pins: $net_name already has pins"
    continue
  }
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 978 "pins: $net_name has no M9 strap"
  }
  utl::info FLW 976 "pins: $count M9 pins on $net_name"
  incr made $count
}
