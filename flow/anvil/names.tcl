# Names and supply pins of the routed top, ahead of the final stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco_hold.odb 5_route.sdc
source scripts/flow/unique_names.tcl
source scripts/flow/supply_pins.tcl
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
