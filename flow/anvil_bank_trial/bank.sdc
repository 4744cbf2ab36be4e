create_clock -name clk -period 1066.6 [get_ports clk]
set_input_delay -clock clk 200 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay -clock clk 200 [all_outputs]
