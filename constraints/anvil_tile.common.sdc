# PORT ELECTRICAL
# The tile's timing views are written without the driving cell, because
# write_timing_model counts it into every arc and the top drives the pins itself.
if {![info exists ::env(BLOCK_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT GROUPS
set link_outputs [get_ports {n_out_vld n_out_ext n_out_tok* n_out_old e_out_vld e_out_ext e_out_tok* e_out_old s_out_vld s_out_ext s_out_tok* s_out_old w_out_vld w_out_ext w_out_tok* w_out_old}]
set link_credit_outputs [get_ports {n_out_crd n_out_old_crd e_out_crd e_out_old_crd s_out_crd s_out_old_crd w_out_crd w_out_old_crd}]
set link_tokens [get_ports {n_in_vld n_in_ext n_in_tok* n_in_old e_in_vld e_in_ext e_in_tok* e_in_old s_in_vld s_in_ext s_in_tok* s_in_old w_in_vld w_in_ext w_in_tok* w_in_old}]
set link_credits [get_ports {n_in_crd n_in_old_crd e_in_crd e_in_old_crd s_in_crd s_in_old_crd w_in_crd w_in_old_crd}]
set straps [get_ports {tile_id*}]
set top_inputs [get_ports {rst_n cfg_vld cfg_we cfg_addr* cfg_wdata* count_en}]
set window_inputs [get_ports {iter_oldest* iter_window*}]
set top_outputs [get_ports {cfg_rdata* cfg_rvld busy holds*}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]
