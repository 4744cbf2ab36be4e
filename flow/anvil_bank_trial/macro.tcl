# The bank's pins lie on its west edge, 0.012 um off a 0.048 um pitch. Turned
# by R270 they face north, and an x origin on a multiple of 0.432 um puts each
# of them on an M5 track. BANK_ORIENT=R0 runs the same trial upright.
set orient [expr {[info exists ::env(BANK_ORIENT)] ? $::env(BANK_ORIENT) : "R270"}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu 10.8] [ord::microns_to_dbu [expr {$orient eq "R0" ? 10.8 : 38.88}]]
  $inst setPlacementStatus FIRM
}
