source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 951 "abstract: one corner per session, not '$corner'"
}

# DESIGN AND CONSTRAINTS
# BLOCK_VIEWS leaves out the driving cell, which write_timing_model would
# otherwise count into every arc of the view.
read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(BLOCK_VIEWS) 1
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# VIEWS
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
