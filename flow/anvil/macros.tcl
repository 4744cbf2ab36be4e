set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
proc snap {microns step} {
  return [expr {$step * round($microns / $step)}]
}

set width [ord::dbu_to_microns [$die xMax]]
set side [ord::dbu_to_microns [[$db findMaster anvil_tile] getWidth]]
set pitch_x [expr {$side + $::env(TILE_CHANNEL_X)}]
set pitch_y [expr {$side + $::env(TILE_CHANNEL_Y)}]
set origin_x [snap [expr {($width - 4 * $side - 3 * $::env(TILE_CHANNEL_X)) / 2}] 0.432]
set origin_y [expr {$::env(STRIP_HEIGHT) + $::env(TILE_CHANNEL_Y)}]

# TILES
# Tile t sits in column t[1:0] and row t[2], row 0 next to the strip. All
# tiles keep R0, so each link output faces its neighbour's input on one track.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "anvil_tile"} continue
  if {![regexp {u_tile_(\d+)$} [$inst getName] -> index]} {
    utl::error FLW 943 "top macros: cannot tell the position of [$inst getName]"
  }
  set column [expr {$index & 3}]
  set row [expr {$index >> 2}]
  $inst setOrient R0
  $inst setLocation [dbu [expr {$origin_x + $column * $pitch_x}]] [dbu [expr {$origin_y + $row * $pitch_y}]]
  $inst setPlacementStatus FIRM
}

# SRAMS
# The SRAMs stand upright (R0) along the south edge, pins on their west edge.
# Turned by 90 degrees they would make the strip 30 um tall, but the router
# found no access point for their M4 pins in any turned orientation, because
# the pins sit inside the macro's M4 obstruction and only a planar M4 wire from
# the west reaches them. Bank k stands under tile column k, and the two reorder
# buffers share the middle of the strip next to the AXI pins.
set sram_y 2.16
set middle [expr {$width / 2}]
set gap 10.8
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set sram_width [ord::dbu_to_microns [$master getWidth]]
  if {[$master getName] eq "fakeram_256x64"} {
    if {![regexp {u_bank_(\d+)/} $name -> bank]} {
      utl::error FLW 944 "top macros: cannot tell the bank of $name"
    }
    set x [expr {$origin_x + $bank * $pitch_x + ($side - $sram_width) / 2}]
  } elseif {[$master getName] eq "fakeregfile_64x64"} {
    if {![regexp {u_mem_(\d+)/} $name -> unit]} {
      utl::error FLW 945 "top macros: cannot tell the memory unit of $name"
    }
    set x [expr {$unit == 0 ? $middle - $gap / 2 - $sram_width : $middle + $gap / 2}]
  } else {
    continue
  }
  $inst setOrient R0
  $inst setLocation [dbu [snap $x 0.432]] [dbu $sram_y]
  $inst setPlacementStatus FIRM
}
