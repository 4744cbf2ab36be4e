# Extraction for the top's second ECO round, in a session of its own: the
# extraction takes the router's patches off the wires in its session, and the
# second round keeps most wires, so it must route on a database that no
# extraction has touched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_fix_before.spef
