# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# CASE ANALYSIS
# Scan shift, with every clock gate opened by test_mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/anvil_tile.common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port gets half the shift period. The hold budgets stay as in
# functional mode because the neighbour clock skew is the same.
set_input_delay {*}$core -max 5000 [concat $link_tokens $link_credits $top_inputs $window_inputs $test_inputs]
set_input_delay {*}$core -min -45 [concat $link_tokens $link_credits]
set_input_delay {*}$core -min -30 [concat $top_inputs $window_inputs $test_inputs]
set_output_delay {*}$core -max 5000 [concat $link_outputs $link_credit_outputs $top_outputs $test_outputs]
set_output_delay {*}$core -min -20 [concat $link_outputs $link_credit_outputs $top_outputs $test_outputs]

# Static straps, as in functional mode
set_input_delay -clock clk 0 $straps
set_max_delay 1066.6 -ignore_clock_latency -from $straps
set_false_path -hold -from $straps
