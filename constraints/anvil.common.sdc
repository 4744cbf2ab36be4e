# PORT ELECTRICAL
# The hand-off timing views are written without the driving cell, because
# write_timing_model counts it into every arc.
if {![info exists ::env(BLOCK_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DESIGN RULES
# The placement and ECO repairs split every signal net to at most 40 loads.
# Without a limit, a wide select such as u_mem_0/issue_entry[0] (177 mux
# loads) was served by one large repeater whose net broke the slew limit at FF.
# The limit stays above the clock tree's largest leaf (32 sinks on top-r6),
# because no repair splits a clock net and sign-off holds clock nets to it too.
set_max_fanout 40 [current_design]

# The tile's timing views give its input pins no slew limit, so without one
# here a placed top drove 150 tile inputs over 320 ps (iter_oldest[2] of tile 7
# through a 260 um unbuffered row-channel wire: 808 ps, 268 ps of wire delay).
# The limit is the cells' own Liberty default, which the tile's input port
# buffers hold the wire to when the layout is read flat.
set_max_transition 320 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays get 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# PORT GROUPS
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp* m_axi_arready m_axi_rvalid m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast}]
set axi_outputs [get_ports {m_axi_awvalid m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready m_axi_arvalid m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready}]
set host_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set host_outputs [get_ports {reg_ack reg_rdata*}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]
