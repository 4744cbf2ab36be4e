# Port budgets count from the built tree's mean arrival, so the SDC is read
# again once the tree exists, before the flow repairs setup and hold.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
