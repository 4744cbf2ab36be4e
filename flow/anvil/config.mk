export DESIGN_NAME = anvil
export DESIGN_NICKNAME = anvil
export PLATFORM = asap7
export WORK_HOME = build/flow/anvil
export NUM_CORES = 4

# SOURCES
export VERILOG_FILES = rtl/anvil_pkg.sv $(filter-out rtl/anvil_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE = constraints/anvil.func.sdc
export TOP_SDC = constraints/anvil.func.sdc
export TEST_PINS_FREE = 1

# HARDENED TILE AND SRAMS
# The tile comes in as the abstract and timing views of the routed tile, the
# views that sign-off reads, and its GDS is merged at the end. The SRAMs have
# a typical view only, which both corners read, and no layout.
export TILE_RESULTS = build/flow/anvil_tile/results/asap7/anvil_tile/base
export TILE_VIEWS = $(TILE_RESULTS)
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(TILE_VIEWS)/anvil_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/anvil_tile_slow.lib $(SRAM_LIBS)
export ADDITIONAL_GDS = $(TILE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# DONT_USE_CELLS goes on make's command line as for the tile.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/anvil_tile_slow.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/anvil_tile_fast.lib $(SRAM_LIBS)

# FLOORPLAN
# Channels of at most 10 um on the row and track grid: four rows (8.64 um)
# above the strip and between the tile rows, 23 sites (9.936 um) between the
# columns. The strip takes the height that this frees within the outline.
export TILE_CHANNEL_X = 9.936
export TILE_CHANNEL_Y = 8.64
export STRIP_HEIGHT = 49.68
export PRE_FLOORPLAN_TCL = flow/anvil/size.tcl
export MACRO_PLACEMENT_TCL = flow/anvil/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export FOOTPRINT_TCL = flow/anvil/pins.tcl
export PDN_TCL = flow/anvil/pdn.tcl
export POST_FLOORPLAN_TCL = scripts/flow/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = flow/anvil/post_global_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = scripts/flow/connect_supplies.tcl

# Top chain k runs through the four chains of tile k first, then through the
# top's own flops of strip k.
export SCAN_CHAINS = 8
export SCAN_CHAIN_START = u_tile_%d/scan_out[3]

# The reg_clk flops end chain 0, whose strip holds the register bridge at the
# west edge. The shift constraints strobe scan_out[0] by reg_clk.
export SCAN_HOST_CHAIN = 0

# CLOCK TREE AND REPAIR
export PRE_CTS_TCL = flow/anvil/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/anvil/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
# Flat timing reads an AXI input path about 4 ps worse than the top's own
# sign-off (its reference register lies later), so the repairs aim 10 ps over
# zero, as the tile's do.
export SETUP_SLACK_MARGIN = 10

# ROUTING
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/anvil/pre_global_route.tcl

# FINISHING
export PRE_FINAL_REPORT_TCL = flow/anvil/pre_final_report.tcl
