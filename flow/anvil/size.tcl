set db [ord::get_db]

# OUTLINE
# Tiles stand in two rows of four at a pitch of their side plus one channel,
# above the south strip. Every offset is a multiple of 2.16 um in y (rows and
# M4 tracks) and of 0.432 um in x (sites and M5 tracks), so that a tile's pins
# meet the top's tracks.
set tile [$db findMaster anvil_tile]
if {$tile eq "NULL"} {
  utl::error FLW 941 "top size: the anvil_tile abstract is not loaded"
}
set side [ord::dbu_to_microns [$tile getWidth]]
set channel_x $::env(TILE_CHANNEL_X)
set channel_y $::env(TILE_CHANNEL_Y)
set west_margin 5.184
set north_margin 6.48
set strip $::env(STRIP_HEIGHT)

set width [expr {2 * $west_margin + 4 * $side + 3 * $channel_x}]
set height [expr {$strip + $channel_y + 2 * $side + $channel_y + $north_margin}]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 1.08 1.08 [expr {$width - 1.08}] [expr {$height - 1.08}]]

utl::info FLW 942 [format "top size: die %.3f x %.3f um, tile pitch %.3f x %.3f um" $width $height \
  [expr {$side + $channel_x}] [expr {$side + $channel_y}]]
