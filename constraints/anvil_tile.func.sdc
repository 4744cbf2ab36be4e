# CLOCK
create_clock -name clk -period 1066.6 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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

source constraints/anvil_tile.common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Links to the neighbours, one channel cycle
# A sender's latest output and its receiver's closing time are 80 ps apart,
# which covers 60 ps of neighbour skew and 10 ps of channel wire. Receivers
# close hold 45 ps ahead of their clock, so with the sender's 20 ps of hold a
# receiver may be clocked up to 65 ps after its neighbour.
set_output_delay {*}$core -max 786.6 $link_outputs
set_output_delay {*}$core -min -20 $link_outputs
set_input_delay {*}$core -max 360 $link_tokens
set_input_delay {*}$core -min -45 $link_tokens

# A credit leaves its flop straight for the pin and feeds the grant at the
# far end, so it gets a tighter share at the sender and more at the receiver.
set_output_delay {*}$core -max 916.6 $link_credit_outputs
set_output_delay {*}$core -min -20 $link_credit_outputs
set_input_delay {*}$core -max 230 $link_credits
set_input_delay {*}$core -min -45 $link_credits

# Configuration, counters and iteration window from the top
# These come over up to 250 um of the top's repeated wire. The tile's timing
# view takes an ideal edge at the pin and its own clock, so the top's sign-off
# cannot see the slow edge and the earlier capture clock of a tile in the
# array. The tile closes with margin for both, and for the far tile's late
# arrival, at 620 ps for configuration and 580 ps for the window.
set_input_delay {*}$core -max 620 $top_inputs
set_input_delay {*}$core -min -30 $top_inputs
set_input_delay {*}$core -max 580 $window_inputs
set_input_delay {*}$core -min -30 $window_inputs
set_output_delay {*}$core -max 500 $top_outputs
set_output_delay {*}$core -min -20 $top_outputs

# The tile_id straps are tied at the top and never change. They feed the
# route compute combinationally, so they are bounded like a static input, by
# one period from the pin, and have no hold check. Their delay counts from the
# clock edge itself, since no register launches them.
set_input_delay -clock clk 0 $straps
set_max_delay 1066.6 -ignore_clock_latency -from $straps
set_false_path -hold -from $straps

# Test pins
set_input_delay {*}$core -max 500 $test_inputs
set_input_delay {*}$core -min -30 $test_inputs
set_output_delay {*}$core -max 500 $test_outputs
set_output_delay {*}$core -min -20 $test_outputs
