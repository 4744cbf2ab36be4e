# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 32 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# CASE ANALYSIS
# Scan shift, with every clock gate opened by test_mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/anvil.common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival reg_clk]

# Every port gets half the shift period
set_input_delay {*}$core -max 5000 [concat $axi_inputs $test_inputs]
set_input_delay {*}$core -min 0 [concat $axi_inputs $test_inputs]
set_output_delay {*}$core -max 5000 [concat $axi_outputs $test_outputs]
set_output_delay {*}$core -min 0 [concat $axi_outputs $test_outputs]
set_input_delay {*}$host -max 5000 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set_output_delay {*}$host -max 5000 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# Scan outputs
# The chain that holds the reg_clk segment is launched by reg_clk at its end,
# so each scan output is strobed against both clocks and checked only against
# the one that launches it. The tester drives both clocks from one source.
set_output_delay {*}$host -max 5000 -add_delay $test_outputs
set_output_delay {*}$host -min 0 -add_delay $test_outputs
set_false_path -from [get_clocks clk] -through $test_outputs -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through $test_outputs -to [get_clocks clk]

# Core reset, as in functional mode: rst_n is asynchronous at the pin and only
# feeds its two-flop synchronizer, so it is bounded by one clk period like a
# crossing, and its hold is not a real check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Register-port reset, as in functional mode
set_input_delay {*}$host 0 [get_ports reg_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
