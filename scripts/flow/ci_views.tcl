source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 947 "ci_views: one corner per session, not '$corner'"
}

# DESIGN
if {![file exists $::env(CI_DB)]} {
  utl::error FLW 948 "ci_views: $::env(CI_DB) is missing"
}
read_db $::env(CI_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# CONSTRAINTS
# The clock is left ideal, because global placement has no tree, so the port
# budgets count from the clock edge at the pin.
set ::env(BLOCK_VIEWS) 1
read_sdc $::env(TILE_SDC)

# VIEWS
file mkdir $::env(CI_VIEWS)
write_timing_model -scene $corner $::env(CI_VIEWS)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(CI_VIEWS)/$::env(DESIGN_NAME).lef
}
