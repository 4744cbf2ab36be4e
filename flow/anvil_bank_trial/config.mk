export DESIGN_NAME = anvil_bank_ram
export DESIGN_NICKNAME = anvil_bank_trial
export PLATFORM = asap7
export WORK_HOME = build/flow/anvil_bank_trial
export NUM_CORES = 2

# SOURCES
export VERILOG_FILES = rtl/anvil_bank_ram.sv
export SDC_FILE = flow/anvil_bank_trial/bank.sdc
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# FLOORPLAN
# One bank turned as in the top's strip, its pins facing north, and every
# signal brought out to the north edge, so that routing must reach each pin.
export DIE_AREA = 0 0 64.8 64.8
export CORE_AREA = 2.16 2.16 62.64 62.64
export MACRO_PLACEMENT_TCL = flow/anvil_bank_trial/macro.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export FOOTPRINT_TCL = flow/anvil_bank_trial/pins.tcl
export PDN_TCL = flow/anvil_bank_trial/pdn.tcl
export PLACE_DENSITY = 0.3
export DONT_BUFFER_PORTS = 1
export MAX_ROUTING_LAYER = M7
