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

# CLOCK CROSSINGS
# The tester drives clk and reg_clk from one source at the shift period, so
# here they are related clocks and every crossing is timed, not bounded. The
# only crossing in the chains is the lockup latch into the reg_clk segment,
# which changes at the falling clk edge and so keeps half a shift period of
# hold against the reg_clk flop behind it.
# No chain runs from reg_clk back into clk, because the segment ends its chain
# at scan_out[0]. What crosses that way ends on D pins of the bridge's core
# side (the request synchronizer and the access registers it qualifies), which
# scan_en deselects, so hold is cut in that direction. On top-r6 these read
# about -415 ps of hold, from the 420 ps between the two trees.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival reg_clk]

# Every port gets half the shift period
set_input_delay {*}$core -max 5000 [concat $axi_inputs $test_inputs]
set_input_delay {*}$core -min 0 [concat $axi_inputs $test_inputs]
set_output_delay {*}$core -max 5000 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs
set_input_delay {*}$host -max 5000 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set_output_delay {*}$host -max 5000 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# Scan outputs
# Each scan output is strobed by the clock of its chain's last flop. The flow
# puts the reg_clk segment at the end of chain 0 (SCAN_HOST_CHAIN), so
# scan_out[0] leaves a reg_clk flop and every other chain ends on a clk flop.
set host_scan_outputs [get_ports {scan_out[0]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$host -max 5000 $host_scan_outputs
set_output_delay {*}$host -min 0 $host_scan_outputs
set_output_delay {*}$core -max 5000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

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
