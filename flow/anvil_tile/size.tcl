source scripts/flow/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set twins [scan_twins [scan_liberty_files]]
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# CELL AREA WITH SCAN FLOPS
# REMOVE_ABC_BUFFERS takes every synthesis buffer out right after this step,
# so buffers count only when they stay.
set drop_buffers [expr {[info exists ::env(REMOVE_ABC_BUFFERS)] && $::env(REMOVE_ABC_BUFFERS)}]
set buffer_masters {}
foreach cell [get_lib_cells */BUF*] {
  if {[$cell is_buffer]} {
    dict set buffer_masters [get_name $cell] 1
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$drop_buffers && [dict exists $buffer_masters [$master getName]]} continue
  set twin [expr {[dict exists $twins [$master getName]] ? [dict get $twins [$master getName]] : ""}]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# PORT BUFFERS AND TAPS
# Both are in place at global placement, so they count towards its utilization.
set buffer_area [get_property [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0] area]
set ports [expr {[llength [$block getBTerms]] - 1}]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [master_area $master]
    }
  }
}
set target [expr {$::env(TILE_UTILIZATION) / 100.0}]

# SIDE
# The side is a multiple of 2.16 um, so that the rows (0.27 um), the sites
# (0.054 um) and the M4 and M5 tracks (0.048 um) all fit it exactly. The side
# that the target gives is reported beside the fixed one.
set grid 2.16
set margin $::env(TILE_CORE_MARGIN)
set side $::env(TILE_SIDE)
if {abs($side / $grid - round($side / $grid)) > 1e-6} {
  utl::error FLW 932 "tile size: side $side um is not a multiple of $grid um"
}
set core_side [expr {$side - 2 * $margin}]
set rows [expr {int($core_side / 0.27)}]
set taps [expr {$rows * (2 + int(ceil($core_side / 25.0)))}]
set used [expr {$cell_area + $ports * $buffer_area + $taps * $tap_area}]
set utilization [expr {100.0 * $used / ($core_side * $core_side)}]
set target_side [expr {$grid * round((sqrt($used / $target) + 2 * $margin) / $grid)}]

set ::env(DIE_AREA) [list 0 0 $side $side]
set ::env(CORE_AREA) [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]
utl::info FLW 931 [format "tile size: %.1f um2 of cells with scan flops, %.1f um2 at global placement, side %.2f um, core utilization %.1f%% (target %s%% gives %.2f um)" \
  $cell_area $used $side $utilization $::env(TILE_UTILIZATION) $target_side]
if {abs($utilization - $::env(TILE_UTILIZATION)) > 1.5} {
  utl::warn FLW 933 [format "tile size: utilization %.1f%% is more than 1.5 points from the target" $utilization]
}
