# CLOCKS
create_clock -name clk -period 1066.6 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 32 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# CASE ANALYSIS
# Functional mode holds both test pins low. The layout flow sets TEST_PINS_FREE
# and leaves them free, so that it also repairs hold on the shift paths.
if {![info exists ::env(TEST_PINS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Both test pins are constant in either mode and change only at the 10 ns
  # shift period, so the flow gives their trees four cycles rather than
  # repairing them as functional paths.
  set_multicycle_path -setup 4 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 3 -from [get_ports {scan_en test_mode}]
}

source constraints/anvil.common.sdc

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous and meet only at the register bridge, whose
# synchronizers take every crossing. Each data path is bounded to one clk period
# from its launch, and hold across the crossing is not a real check.
set_max_delay 1066.6 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1066.6 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival reg_clk]

# AXI4 master to the memory controller
set_input_delay {*}$core -max 430 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 430 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Register port
set_input_delay {*}$host -max 5000 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set_output_delay {*}$host -max 5000 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# Core reset
# rst_n is asynchronous at the pin and only feeds its two-flop synchronizer,
# so it is bounded like a crossing rather than timed against clk.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 1066.6 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Register-port reset
# reg_rst_n is asynchronous too. It feeds its synchronizer and gates reg_ack
# directly, so it is bounded by one reg_clk period rather than by the 5 ns
# budget of the register port, which an input-to-output path can never meet.
set_input_delay {*}$host 0 [get_ports reg_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Test pins
set_input_delay {*}$core -max 500 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 500 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
# scan_in reaches only the scan inputs of flops and tiles, which take it only
# with scan_en at 1. With scan_en held at 0 the SI arcs of the kit's scan flops
# and of the tile's views stay in the timing graph, so the scan_in ports are
# false paths in this mode. Proof: sign-off's check of the netlist against the
# register-transfer level (group rtl) proves, at each level with scan_en = 0
# and test_mode = 0, every register's next state and every output equal to the
# register-transfer level's, in which no register or output reads scan_in (the
# tile leaves its scan_in unread and ties scan_out low). Shift mode times these
# paths at the shift period.
if {![info exists ::env(TEST_PINS_FREE)]} {
  set_false_path -from [get_ports scan_in*]
}
