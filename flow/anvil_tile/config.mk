export DESIGN_NAME = anvil_tile
export DESIGN_NICKNAME = anvil_tile
export PLATFORM = asap7
export WORK_HOME = build/flow/anvil_tile
export NUM_CORES = 8

# SOURCES
export VERILOG_FILES = rtl/anvil_pkg.sv $(filter-out rtl/anvil_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE = constraints/anvil_tile.func.sdc
export TILE_SDC = constraints/anvil_tile.func.sdc
export TEST_PINS_FREE = 1

# SYNTHESIS
# DONT_USE_CELLS must be given on make's command line, with DFFHQx4_ASAP7*
# added to the platform's list, because the platform overwrites it. DFFHQx4
# has no scan twin, so every flop has to come out of synthesis as DFFHQN.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# FLOORPLAN
# The side is fixed, because it sets the array's pitch at the top. The size
# script reports the utilization that it gives against the target.
export TILE_SIDE = 127.44
export TILE_UTILIZATION = 58
export TILE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = flow/anvil_tile/size.tcl
export FOOTPRINT_TCL = flow/anvil_tile/pins.tcl
export POST_FLOORPLAN_TCL = flow/anvil_tile/post_floorplan.tcl
export PDN_TCL = flow/anvil_tile/pdn.tcl

# The stock repair at floorplan works without wires, one endpoint at a time,
# and did not converge on this netlist. Removing the synthesis buffers there
# leaves the repair to placement, which sees the wires.
export REMOVE_ABC_BUFFERS = 1

# PLACEMENT
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = flow/anvil_tile/post_global_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = scripts/flow/connect_supplies.tcl

# CLOCK TREE AND REPAIR
export PRE_CTS_TCL = flow/anvil_tile/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/anvil_tile/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
# tile-r1 missed setup by 3.0 ps at SS on routed parasitics and the switch's
# select nets reached 0.352 ns against the 0.32 ns slew limit; the repairs
# aim short of both limits.
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN = 20

# ROUTING
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = flow/anvil_tile/pre_global_route.tcl

# FINISHING
export PRE_FINAL_REPORT_TCL = flow/anvil_tile/pre_final_report.tcl
