// Anvil-CGRA top level: eight tiles above the south strip.
module anvil
  import anvil_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // AXI4 MASTER
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // TEST
  input  logic         scan_en,        // used once chains are stitched
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic reg_side_rst_n;

  anvil_reset_sync u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .core_rst_n(core_rst_n),
    .reg_side_rst_n(reg_side_rst_n)
  );

  // REGISTER BRIDGE AND CONFIGURATION BUS
  logic        access_vld;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  anvil_reg_bridge u_bridge (
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_side_rst_n),
    .reg_rst_pin_n(reg_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_vld(access_vld),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  logic             tile_cfg_vld;
  logic             tile_cfg_we;
  logic [11:0]      tile_cfg_addr;
  logic [31:0]      tile_cfg_wdata;
  logic [7:0][31:0] tile_cfg_rdata;
  logic [7:0]       tile_cfg_rvld;
  logic             control_sel;
  logic [3:0]       feeder_sel;
  logic [3:0]       collector_sel;
  logic [1:0]       mem_sel;
  logic [31:0]      control_rdata;
  logic [3:0][31:0] feeder_rdata;
  logic [3:0][31:0] collector_rdata;
  logic [1:0][31:0] mem_rdata;
  logic [3:0]       bank_host_vld;
  logic [63:0]      bank_host_wdata;
  logic [3:0][63:0] bank_rdata;

  anvil_cfg_bus u_cfg (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .access_vld(access_vld),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .tile_cfg_vld(tile_cfg_vld),
    .tile_cfg_we(tile_cfg_we),
    .tile_cfg_addr(tile_cfg_addr),
    .tile_cfg_wdata(tile_cfg_wdata),
    .tile_cfg_rdata(tile_cfg_rdata),
    .tile_cfg_rvld(tile_cfg_rvld),
    .control_sel(control_sel),
    .feeder_sel(feeder_sel),
    .collector_sel(collector_sel),
    .mem_sel(mem_sel),
    .control_rdata(control_rdata),
    .feeder_rdata(feeder_rdata),
    .collector_rdata(collector_rdata),
    .mem_rdata(mem_rdata),
    .bank_vld(bank_host_vld),
    .bank_wdata(bank_host_wdata),
    .bank_rdata(bank_rdata)
  );

  // RUN CONTROL AND ITERATION WINDOW
  logic        run_start;
  logic        run_stop;
  logic        running;
  logic [4:0]  window;
  logic [15:0] retired;
  logic [4:0]  window_eff;
  logic        count_en;
  logic [15:0] admit_oldest;
  logic [4:0]  admit_window;
  logic        retire_pulse;
  logic [3:0]  retire_tag;
  logic        err_double_retire;
  logic [7:0]  tile_busy;
  logic [7:0][15:0] tile_holds;
  logic [15:0] array_holds;
  logic [3:0]  port_busy;
  logic [1:0]  mem_busy;
  logic [3:0]  feeder_enabled;
  logic [3:0]  feeder_finished;
  logic [3:0][15:0] feeder_issued;
  logic [3:0][15:0] port_holds;
  logic [15:0] ports_holds_q;
  logic [1:0]  err_busy_entry;
  logic [1:0]  err_resp;
  logic [3:0]  err_endpoint;
  logic [3:0]  retire_vld;
  logic [3:0][3:0]  retire_tags;
  logic [3:0]  coll_enabled;
  logic [3:0][15:0] coll_done;
  logic [1:0]  mem_enabled;
  logic [1:0][15:0] mem_finished;

  anvil_run_control u_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_sel(control_sel),
    .cfg_we(access_we),
    .cfg_addr(access_addr[7:0]),
    .cfg_wdata(access_wdata[4:0]),
    .cfg_rdata(control_rdata),
    .run_start(run_start),
    .run_stop(run_stop),
    .running(running),
    .window(window),
    .retired(retired),
    .window_eff(window_eff),
    .count_en(count_en),
    .oldest(admit_oldest),
    .admit_window(admit_window),
    .tile_busy(tile_busy),
    .port_busy(port_busy),
    .mem_busy(mem_busy),
    .feeder_enabled(feeder_enabled),
    .feeder_finished(feeder_finished),
    .err_double_retire(err_double_retire),
    .err_busy_entry(err_busy_entry),
    .err_resp(err_resp),
    .err_endpoint(err_endpoint)
  );

  anvil_iter_window u_window (
    .clk(clk),
    .rst_n(core_rst_n),
    .run_start(run_start),
    .window(window),
    .retire_vld(retire_vld),
    .retire_tag(retire_tags),
    .coll_enabled(coll_enabled),
    .coll_done(coll_done),
    .mem_enabled(mem_enabled),
    .mem_finished(mem_finished),
    .holds(array_holds),
    .running(running),
    .feeder_enabled(feeder_enabled),
    .feeder_finished(feeder_finished),
    .feeder_issued(feeder_issued),
    .oldest(retired),
    .window_eff(window_eff),
    .retire_pulse(retire_pulse),
    .retire_tag_out(retire_tag),
    .err_double_retire(err_double_retire)
  );

  // TOKENS IN THE ARRAY
  // Each tile registers the tags that it holds, and this register ORs them with the edge ports'
  // registered tags, so the window sees the array as it was two cycles before.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ports_holds_q <= '0;
      array_holds <= '0;
    end else begin
      ports_holds_q <= port_holds[0] | port_holds[1] | port_holds[2] | port_holds[3];
      array_holds <= tile_holds[0] | tile_holds[1] | tile_holds[2] | tile_holds[3] |
                     tile_holds[4] | tile_holds[5] | tile_holds[6] | tile_holds[7] | ports_holds_q;
    end
  end

  // TILE ARRAY
  // Tile t sits at column t[1:0] and row t[2]. Link signals are indexed by tile.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]       n_out_vld;
  logic [7:0]       n_out_ext;
  logic [7:0][43:0] n_out_tok;
  logic [7:0]       n_out_old;
  logic [7:0]       n_out_crd;
  logic [7:0]       n_out_old_crd;
  logic [7:0]       n_in_vld;
  logic [7:0]       n_in_ext;
  logic [7:0][43:0] n_in_tok;
  logic [7:0]       n_in_old;
  logic [7:0]       n_in_crd;
  logic [7:0]       n_in_old_crd;
  logic [7:0]       e_out_vld;
  logic [7:0]       e_out_ext;
  logic [7:0][43:0] e_out_tok;
  logic [7:0]       e_out_old;
  logic [7:0]       e_out_crd;
  logic [7:0]       e_out_old_crd;
  logic [7:0]       e_in_vld;
  logic [7:0]       e_in_ext;
  logic [7:0][43:0] e_in_tok;
  logic [7:0]       e_in_old;
  logic [7:0]       e_in_crd;
  logic [7:0]       e_in_old_crd;
  logic [7:0]       s_out_vld;
  logic [7:0]       s_out_ext;
  logic [7:0][43:0] s_out_tok;
  logic [7:0]       s_out_old;
  logic [7:0]       s_out_crd;
  logic [7:0]       s_out_old_crd;
  logic [7:0]       s_in_vld;
  logic [7:0]       s_in_ext;
  logic [7:0][43:0] s_in_tok;
  logic [7:0]       s_in_old;
  logic [7:0]       s_in_crd;
  logic [7:0]       s_in_old_crd;
  logic [7:0]       w_out_vld;
  logic [7:0]       w_out_ext;
  logic [7:0][43:0] w_out_tok;
  logic [7:0]       w_out_old;
  logic [7:0]       w_out_crd;
  logic [7:0]       w_out_old_crd;
  logic [7:0]       w_in_vld;
  logic [7:0]       w_in_ext;
  logic [7:0][43:0] w_in_tok;
  logic [7:0]       w_in_old;
  logic [7:0]       w_in_crd;
  logic [7:0]       w_in_old_crd;
  logic [7:0][3:0]  tile_scan_in;
  logic [7:0][3:0]  tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Links between neighbours. Edges that face no tile are tied off, and no token may be
  // routed there, so those outputs are left open.
  for (genvar tile = 0; tile < 8; tile++) begin : g_link
    localparam int COLUMN = tile % 4;
    localparam int ROW = tile / 4;

    if (COLUMN < 3) begin : g_east
      assign e_in_vld[tile] = w_out_vld[tile + 1];
      assign e_in_ext[tile] = w_out_ext[tile + 1];
      assign e_in_tok[tile] = w_out_tok[tile + 1];
      assign e_in_old[tile] = w_out_old[tile + 1];
      assign e_in_crd[tile] = w_out_crd[tile + 1];
      assign e_in_old_crd[tile] = w_out_old_crd[tile + 1];
    end else begin : g_east_edge
      assign e_in_vld[tile] = 1'b0;
      assign e_in_ext[tile] = 1'b0;
      assign e_in_tok[tile] = '0;
      assign e_in_old[tile] = 1'b0;
      assign e_in_crd[tile] = 1'b0;
      assign e_in_old_crd[tile] = 1'b0;
    end

    if (COLUMN > 0) begin : g_west
      assign w_in_vld[tile] = e_out_vld[tile - 1];
      assign w_in_ext[tile] = e_out_ext[tile - 1];
      assign w_in_tok[tile] = e_out_tok[tile - 1];
      assign w_in_old[tile] = e_out_old[tile - 1];
      assign w_in_crd[tile] = e_out_crd[tile - 1];
      assign w_in_old_crd[tile] = e_out_old_crd[tile - 1];
    end else begin : g_west_edge
      assign w_in_vld[tile] = 1'b0;
      assign w_in_ext[tile] = 1'b0;
      assign w_in_tok[tile] = '0;
      assign w_in_old[tile] = 1'b0;
      assign w_in_crd[tile] = 1'b0;
      assign w_in_old_crd[tile] = 1'b0;
    end

    if (ROW == 0) begin : g_north
      assign n_in_vld[tile] = s_out_vld[tile + 4];
      assign n_in_ext[tile] = s_out_ext[tile + 4];
      assign n_in_tok[tile] = s_out_tok[tile + 4];
      assign n_in_old[tile] = s_out_old[tile + 4];
      assign n_in_crd[tile] = s_out_crd[tile + 4];
      assign n_in_old_crd[tile] = s_out_old_crd[tile + 4];
    end else begin : g_north_edge
      assign n_in_vld[tile] = 1'b0;
      assign n_in_ext[tile] = 1'b0;
      assign n_in_tok[tile] = '0;
      assign n_in_old[tile] = 1'b0;
      assign n_in_crd[tile] = 1'b0;
      assign n_in_old_crd[tile] = 1'b0;
    end

    // Row 0 faces the edge ports, whose side is driven below
    if (ROW == 1) begin : g_south
      assign s_in_vld[tile] = n_out_vld[tile - 4];
      assign s_in_ext[tile] = n_out_ext[tile - 4];
      assign s_in_tok[tile] = n_out_tok[tile - 4];
      assign s_in_old[tile] = n_out_old[tile - 4];
      assign s_in_crd[tile] = n_out_crd[tile - 4];
      assign s_in_old_crd[tile] = n_out_old_crd[tile - 4];
    end

    // Scan chains run through the four chains of each tile in turn
    assign tile_scan_in[tile][0] = scan_in[tile];
    assign tile_scan_in[tile][3:1] = tile_scan_out[tile][2:0];
  end

  // Chains are stitched by the flow, so the RTL drives them low
  assign scan_out = '0;

  anvil_tile u_tile_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_id(3'd0),
    .n_out_vld(n_out_vld[0]),
    .n_out_ext(n_out_ext[0]),
    .n_out_tok(n_out_tok[0]),
    .n_out_old(n_out_old[0]),
    .n_out_crd(n_out_crd[0]),
    .n_out_old_crd(n_out_old_crd[0]),
    .n_in_vld(n_in_vld[0]),
    .n_in_ext(n_in_ext[0]),
    .n_in_tok(n_in_tok[0]),
    .n_in_old(n_in_old[0]),
    .n_in_crd(n_in_crd[0]),
    .n_in_old_crd(n_in_old_crd[0]),
    .e_out_vld(e_out_vld[0]),
    .e_out_ext(e_out_ext[0]),
    .e_out_tok(e_out_tok[0]),
    .e_out_old(e_out_old[0]),
    .e_out_crd(e_out_crd[0]),
    .e_out_old_crd(e_out_old_crd[0]),
    .e_in_vld(e_in_vld[0]),
    .e_in_ext(e_in_ext[0]),
    .e_in_tok(e_in_tok[0]),
    .e_in_old(e_in_old[0]),
    .e_in_crd(e_in_crd[0]),
    .e_in_old_crd(e_in_old_crd[0]),
    .s_out_vld(s_out_vld[0]),
    .s_out_ext(s_out_ext[0]),
    .s_out_tok(s_out_tok[0]),
    .s_out_old(s_out_old[0]),
    .s_out_crd(s_out_crd[0]),
    .s_out_old_crd(s_out_old_crd[0]),
    .s_in_vld(s_in_vld[0]),
    .s_in_ext(s_in_ext[0]),
    .s_in_tok(s_in_tok[0]),
    .s_in_old(s_in_old[0]),
    .s_in_crd(s_in_crd[0]),
    .s_in_old_crd(s_in_old_crd[0]),
    .w_out_vld(w_out_vld[0]),
    .w_out_ext(w_out_ext[0]),
    .w_out_tok(w_out_tok[0]),
    .w_out_old(w_out_old[0]),
    .w_out_crd(w_out_crd[0]),
    .w_out_old_crd(w_out_old_crd[0]),
    .w_in_vld(w_in_vld[0]),
    .w_in_ext(w_in_ext[0]),
    .w_in_tok(w_in_tok[0]),
    .w_in_old(w_in_old[0]),
    .w_in_crd(w_in_crd[0]),
    .w_in_old_crd(w_in_old_crd[0]),
    .cfg_vld(tile_cfg_vld),
    .cfg_we(tile_cfg_we),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_rdata(tile_cfg_rdata[0]),
    .cfg_rvld(tile_cfg_rvld[0]),
    .count_en(count_en),
    .iter_oldest(admit_oldest[3:0]),
    .iter_window(admit_window),
    .busy(tile_busy[0]),
    .holds(tile_holds[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[0]),
    .scan_out(tile_scan_out[0])
  );

  anvil_tile u_tile_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_id(3'd1),
    .n_out_vld(n_out_vld[1]),
    .n_out_ext(n_out_ext[1]),
    .n_out_tok(n_out_tok[1]),
    .n_out_old(n_out_old[1]),
    .n_out_crd(n_out_crd[1]),
    .n_out_old_crd(n_out_old_crd[1]),
    .n_in_vld(n_in_vld[1]),
    .n_in_ext(n_in_ext[1]),
    .n_in_tok(n_in_tok[1]),
    .n_in_old(n_in_old[1]),
    .n_in_crd(n_in_crd[1]),
    .n_in_old_crd(n_in_old_crd[1]),
    .e_out_vld(e_out_vld[1]),
    .e_out_ext(e_out_ext[1]),
    .e_out_tok(e_out_tok[1]),
    .e_out_old(e_out_old[1]),
    .e_out_crd(e_out_crd[1]),
    .e_out_old_crd(e_out_old_crd[1]),
    .e_in_vld(e_in_vld[1]),
    .e_in_ext(e_in_ext[1]),
    .e_in_tok(e_in_tok[1]),
    .e_in_old(e_in_old[1]),
    .e_in_crd(e_in_crd[1]),
    .e_in_old_crd(e_in_old_crd[1]),
    .s_out_vld(s_out_vld[1]),
    .s_out_ext(s_out_ext[1]),
    .s_out_tok(s_out_tok[1]),
    .s_out_old(s_out_old[1]),
    .s_out_crd(s_out_crd[1]),
    .s_out_old_crd(s_out_old_crd[1]),
    .s_in_vld(s_in_vld[1]),
    .s_in_ext(s_in_ext[1]),
    .s_in_tok(s_in_tok[1]),
    .s_in_old(s_in_old[1]),
    .s_in_crd(s_in_crd[1]),
    .s_in_old_crd(s_in_old_crd[1]),
    .w_out_vld(w_out_vld[1]),
    .w_out_ext(w_out_ext[1]),
    .w_out_tok(w_out_tok[1]),
    .w_out_old(w_out_old[1]),
    .w_out_crd(w_out_crd[1]),
    .w_out_old_crd(w_out_old_crd[1]),
    .w_in_vld(w_in_vld[1]),
    .w_in_ext(w_in_ext[1]),
    .w_in_tok(w_in_tok[1]),
    .w_in_old(w_in_old[1]),
    .w_in_crd(w_in_crd[1]),
    .w_in_old_crd(w_in_old_crd[1]),
    .cfg_vld(tile_cfg_vld),
    .cfg_we(tile_cfg_we),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_rdata(tile_cfg_rdata[1]),
    .cfg_rvld(tile_cfg_rvld[1]),
    .count_en(count_en),
    .iter_oldest(admit_oldest[3:0]),
    .iter_window(admit_window),
    .busy(tile_busy[1]),
    .holds(tile_holds[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[1]),
    .scan_out(tile_scan_out[1])
  );

  anvil_tile u_tile_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_id(3'd2),
    .n_out_vld(n_out_vld[2]),
    .n_out_ext(n_out_ext[2]),
    .n_out_tok(n_out_tok[2]),
    .n_out_old(n_out_old[2]),
    .n_out_crd(n_out_crd[2]),
    .n_out_old_crd(n_out_old_crd[2]),
    .n_in_vld(n_in_vld[2]),
    .n_in_ext(n_in_ext[2]),
    .n_in_tok(n_in_tok[2]),
    .n_in_old(n_in_old[2]),
    .n_in_crd(n_in_crd[2]),
    .n_in_old_crd(n_in_old_crd[2]),
    .e_out_vld(e_out_vld[2]),
    .e_out_ext(e_out_ext[2]),
    .e_out_tok(e_out_tok[2]),
    .e_out_old(e_out_old[2]),
    .e_out_crd(e_out_crd[2]),
    .e_out_old_crd(e_out_old_crd[2]),
    .e_in_vld(e_in_vld[2]),
    .e_in_ext(e_in_ext[2]),
    .e_in_tok(e_in_tok[2]),
    .e_in_old(e_in_old[2]),
    .e_in_crd(e_in_crd[2]),
    .e_in_old_crd(e_in_old_crd[2]),
    .s_out_vld(s_out_vld[2]),
    .s_out_ext(s_out_ext[2]),
    .s_out_tok(s_out_tok[2]),
    .s_out_old(s_out_old[2]),
    .s_out_crd(s_out_crd[2]),
    .s_out_old_crd(s_out_old_crd[2]),
    .s_in_vld(s_in_vld[2]),
    .s_in_ext(s_in_ext[2]),
    .s_in_tok(s_in_tok[2]),
    .s_in_old(s_in_old[2]),
    .s_in_crd(s_in_crd[2]),
    .s_in_old_crd(s_in_old_crd[2]),
    .w_out_vld(w_out_vld[2]),
    .w_out_ext(w_out_ext[2]),
    .w_out_tok(w_out_tok[2]),
    .w_out_old(w_out_old[2]),
    .w_out_crd(w_out_crd[2]),
    .w_out_old_crd(w_out_old_crd[2]),
    .w_in_vld(w_in_vld[2]),
    .w_in_ext(w_in_ext[2]),
    .w_in_tok(w_in_tok[2]),
    .w_in_old(w_in_old[2]),
    .w_in_crd(w_in_crd[2]),
    .w_in_old_crd(w_in_old_crd[2]),
    .cfg_vld(tile_cfg_vld),
    .cfg_we(tile_cfg_we),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_rdata(tile_cfg_rdata[2]),
    .cfg_rvld(tile_cfg_rvld[2]),
    .count_en(count_en),
    .iter_oldest(admit_oldest[3:0]),
    .iter_window(admit_window),
    .busy(tile_busy[2]),
    .holds(tile_holds[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[2]),
    .scan_out(tile_scan_out[2])
  );

  anvil_tile u_tile_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_id(3'd3),
    .n_out_vld(n_out_vld[3]),
    .n_out_ext(n_out_ext[3]),
    .n_out_tok(n_out_tok[3]),
    .n_out_old(n_out_old[3]),
    .n_out_crd(n_out_crd[3]),
    .n_out_old_crd(n_out_old_crd[3]),
    .n_in_vld(n_in_vld[3]),
    .n_in_ext(n_in_ext[3]),
    .n_in_tok(n_in_tok[3]),
    .n_in_old(n_in_old[3]),
    .n_in_crd(n_in_crd[3]),
    .n_in_old_crd(n_in_old_crd[3]),
    .e_out_vld(e_out_vld[3]),
    .e_out_ext(e_out_ext[3]),
    .e_out_tok(e_out_tok[3]),
    .e_out_old(e_out_old[3]),
    .e_out_crd(e_out_crd[3]),
    .e_out_old_crd(e_out_old_crd[3]),
    .e_in_vld(e_in_vld[3]),
    .e_in_ext(e_in_ext[3]),
    .e_in_tok(e_in_tok[3]),
    .e_in_old(e_in_old[3]),
    .e_in_crd(e_in_crd[3]),
    .e_in_old_crd(e_in_old_crd[3]),
    .s_out_vld(s_out_vld[3]),
    .s_out_ext(s_out_ext[3]),
    .s_out_tok(s_out_tok[3]),
    .s_out_old(s_out_old[3]),
    .s_out_crd(s_out_crd[3]),
    .s_out_old_crd(s_out_old_crd[3]),
    .s_in_vld(s_in_vld[3]),
    .s_in_ext(s_in_ext[3]),
    .s_in_tok(s_in_tok[3]),
    .s_in_old(s_in_old[3]),
    .s_in_crd(s_in_crd[3]),
    .s_in_old_crd(s_in_old_crd[3]),
    .w_out_vld(w_out_vld[3]),
    .w_out_ext(w_out_ext[3]),
    .w_out_tok(w_out_tok[3]),
    .w_out_old(w_out_old[3]),
    .w_out_crd(w_out_crd[3]),
    .w_out_old_crd(w_out_old_crd[3]),
    .w_in_vld(w_in_vld[3]),
    .w_in_ext(w_in_ext[3]),
    .w_in_tok(w_in_tok[3]),
    .w_in_old(w_in_old[3]),
    .w_in_crd(w_in_crd[3]),
    .w_in_old_crd(w_in_old_crd[3]),
    .cfg_vld(tile_cfg_vld),
    .cfg_we(tile_cfg_we),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_rdata(tile_cfg_rdata[3]),
    .cfg_rvld(tile_cfg_rvld[3]),
    .count_en(count_en),
    .iter_oldest(admit_oldest[3:0]),
    .iter_window(admit_window),
    .busy(tile_busy[3]),
    .holds(tile_holds[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[3]),
    .scan_out(tile_scan_out[3])
  );

  anvil_tile u_tile_4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_id(3'd4),
    .n_out_vld(n_out_vld[4]),
    .n_out_ext(n_out_ext[4]),
    .n_out_tok(n_out_tok[4]),
    .n_out_old(n_out_old[4]),
    .n_out_crd(n_out_crd[4]),
    .n_out_old_crd(n_out_old_crd[4]),
    .n_in_vld(n_in_vld[4]),
    .n_in_ext(n_in_ext[4]),
    .n_in_tok(n_in_tok[4]),
    .n_in_old(n_in_old[4]),
    .n_in_crd(n_in_crd[4]),
    .n_in_old_crd(n_in_old_crd[4]),
    .e_out_vld(e_out_vld[4]),
    .e_out_ext(e_out_ext[4]),
    .e_out_tok(e_out_tok[4]),
    .e_out_old(e_out_old[4]),
    .e_out_crd(e_out_crd[4]),
    .e_out_old_crd(e_out_old_crd[4]),
    .e_in_vld(e_in_vld[4]),
    .e_in_ext(e_in_ext[4]),
    .e_in_tok(e_in_tok[4]),
    .e_in_old(e_in_old[4]),
    .e_in_crd(e_in_crd[4]),
    .e_in_old_crd(e_in_old_crd[4]),
    .s_out_vld(s_out_vld[4]),
    .s_out_ext(s_out_ext[4]),
    .s_out_tok(s_out_tok[4]),
    .s_out_old(s_out_old[4]),
    .s_out_crd(s_out_crd[4]),
    .s_out_old_crd(s_out_old_crd[4]),
    .s_in_vld(s_in_vld[4]),
    .s_in_ext(s_in_ext[4]),
    .s_in_tok(s_in_tok[4]),
    .s_in_old(s_in_old[4]),
    .s_in_crd(s_in_crd[4]),
    .s_in_old_crd(s_in_old_crd[4]),
    .w_out_vld(w_out_vld[4]),
    .w_out_ext(w_out_ext[4]),
    .w_out_tok(w_out_tok[4]),
    .w_out_old(w_out_old[4]),
    .w_out_crd(w_out_crd[4]),
    .w_out_old_crd(w_out_old_crd[4]),
    .w_in_vld(w_in_vld[4]),
    .w_in_ext(w_in_ext[4]),
    .w_in_tok(w_in_tok[4]),
    .w_in_old(w_in_old[4]),
    .w_in_crd(w_in_crd[4]),
    .w_in_old_crd(w_in_old_crd[4]),
    .cfg_vld(tile_cfg_vld),
    .cfg_we(tile_cfg_we),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_rdata(tile_cfg_rdata[4]),
    .cfg_rvld(tile_cfg_rvld[4]),
    .count_en(count_en),
    .iter_oldest(admit_oldest[3:0]),
    .iter_window(admit_window),
    .busy(tile_busy[4]),
    .holds(tile_holds[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[4]),
    .scan_out(tile_scan_out[4])
  );

  anvil_tile u_tile_5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_id(3'd5),
    .n_out_vld(n_out_vld[5]),
    .n_out_ext(n_out_ext[5]),
    .n_out_tok(n_out_tok[5]),
    .n_out_old(n_out_old[5]),
    .n_out_crd(n_out_crd[5]),
    .n_out_old_crd(n_out_old_crd[5]),
    .n_in_vld(n_in_vld[5]),
    .n_in_ext(n_in_ext[5]),
    .n_in_tok(n_in_tok[5]),
    .n_in_old(n_in_old[5]),
    .n_in_crd(n_in_crd[5]),
    .n_in_old_crd(n_in_old_crd[5]),
    .e_out_vld(e_out_vld[5]),
    .e_out_ext(e_out_ext[5]),
    .e_out_tok(e_out_tok[5]),
    .e_out_old(e_out_old[5]),
    .e_out_crd(e_out_crd[5]),
    .e_out_old_crd(e_out_old_crd[5]),
    .e_in_vld(e_in_vld[5]),
    .e_in_ext(e_in_ext[5]),
    .e_in_tok(e_in_tok[5]),
    .e_in_old(e_in_old[5]),
    .e_in_crd(e_in_crd[5]),
    .e_in_old_crd(e_in_old_crd[5]),
    .s_out_vld(s_out_vld[5]),
    .s_out_ext(s_out_ext[5]),
    .s_out_tok(s_out_tok[5]),
    .s_out_old(s_out_old[5]),
    .s_out_crd(s_out_crd[5]),
    .s_out_old_crd(s_out_old_crd[5]),
    .s_in_vld(s_in_vld[5]),
    .s_in_ext(s_in_ext[5]),
    .s_in_tok(s_in_tok[5]),
    .s_in_old(s_in_old[5]),
    .s_in_crd(s_in_crd[5]),
    .s_in_old_crd(s_in_old_crd[5]),
    .w_out_vld(w_out_vld[5]),
    .w_out_ext(w_out_ext[5]),
    .w_out_tok(w_out_tok[5]),
    .w_out_old(w_out_old[5]),
    .w_out_crd(w_out_crd[5]),
    .w_out_old_crd(w_out_old_crd[5]),
    .w_in_vld(w_in_vld[5]),
    .w_in_ext(w_in_ext[5]),
    .w_in_tok(w_in_tok[5]),
    .w_in_old(w_in_old[5]),
    .w_in_crd(w_in_crd[5]),
    .w_in_old_crd(w_in_old_crd[5]),
    .cfg_vld(tile_cfg_vld),
    .cfg_we(tile_cfg_we),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_rdata(tile_cfg_rdata[5]),
    .cfg_rvld(tile_cfg_rvld[5]),
    .count_en(count_en),
    .iter_oldest(admit_oldest[3:0]),
    .iter_window(admit_window),
    .busy(tile_busy[5]),
    .holds(tile_holds[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[5]),
    .scan_out(tile_scan_out[5])
  );

  anvil_tile u_tile_6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_id(3'd6),
    .n_out_vld(n_out_vld[6]),
    .n_out_ext(n_out_ext[6]),
    .n_out_tok(n_out_tok[6]),
    .n_out_old(n_out_old[6]),
    .n_out_crd(n_out_crd[6]),
    .n_out_old_crd(n_out_old_crd[6]),
    .n_in_vld(n_in_vld[6]),
    .n_in_ext(n_in_ext[6]),
    .n_in_tok(n_in_tok[6]),
    .n_in_old(n_in_old[6]),
    .n_in_crd(n_in_crd[6]),
    .n_in_old_crd(n_in_old_crd[6]),
    .e_out_vld(e_out_vld[6]),
    .e_out_ext(e_out_ext[6]),
    .e_out_tok(e_out_tok[6]),
    .e_out_old(e_out_old[6]),
    .e_out_crd(e_out_crd[6]),
    .e_out_old_crd(e_out_old_crd[6]),
    .e_in_vld(e_in_vld[6]),
    .e_in_ext(e_in_ext[6]),
    .e_in_tok(e_in_tok[6]),
    .e_in_old(e_in_old[6]),
    .e_in_crd(e_in_crd[6]),
    .e_in_old_crd(e_in_old_crd[6]),
    .s_out_vld(s_out_vld[6]),
    .s_out_ext(s_out_ext[6]),
    .s_out_tok(s_out_tok[6]),
    .s_out_old(s_out_old[6]),
    .s_out_crd(s_out_crd[6]),
    .s_out_old_crd(s_out_old_crd[6]),
    .s_in_vld(s_in_vld[6]),
    .s_in_ext(s_in_ext[6]),
    .s_in_tok(s_in_tok[6]),
    .s_in_old(s_in_old[6]),
    .s_in_crd(s_in_crd[6]),
    .s_in_old_crd(s_in_old_crd[6]),
    .w_out_vld(w_out_vld[6]),
    .w_out_ext(w_out_ext[6]),
    .w_out_tok(w_out_tok[6]),
    .w_out_old(w_out_old[6]),
    .w_out_crd(w_out_crd[6]),
    .w_out_old_crd(w_out_old_crd[6]),
    .w_in_vld(w_in_vld[6]),
    .w_in_ext(w_in_ext[6]),
    .w_in_tok(w_in_tok[6]),
    .w_in_old(w_in_old[6]),
    .w_in_crd(w_in_crd[6]),
    .w_in_old_crd(w_in_old_crd[6]),
    .cfg_vld(tile_cfg_vld),
    .cfg_we(tile_cfg_we),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_rdata(tile_cfg_rdata[6]),
    .cfg_rvld(tile_cfg_rvld[6]),
    .count_en(count_en),
    .iter_oldest(admit_oldest[3:0]),
    .iter_window(admit_window),
    .busy(tile_busy[6]),
    .holds(tile_holds[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[6]),
    .scan_out(tile_scan_out[6])
  );

  anvil_tile u_tile_7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_id(3'd7),
    .n_out_vld(n_out_vld[7]),
    .n_out_ext(n_out_ext[7]),
    .n_out_tok(n_out_tok[7]),
    .n_out_old(n_out_old[7]),
    .n_out_crd(n_out_crd[7]),
    .n_out_old_crd(n_out_old_crd[7]),
    .n_in_vld(n_in_vld[7]),
    .n_in_ext(n_in_ext[7]),
    .n_in_tok(n_in_tok[7]),
    .n_in_old(n_in_old[7]),
    .n_in_crd(n_in_crd[7]),
    .n_in_old_crd(n_in_old_crd[7]),
    .e_out_vld(e_out_vld[7]),
    .e_out_ext(e_out_ext[7]),
    .e_out_tok(e_out_tok[7]),
    .e_out_old(e_out_old[7]),
    .e_out_crd(e_out_crd[7]),
    .e_out_old_crd(e_out_old_crd[7]),
    .e_in_vld(e_in_vld[7]),
    .e_in_ext(e_in_ext[7]),
    .e_in_tok(e_in_tok[7]),
    .e_in_old(e_in_old[7]),
    .e_in_crd(e_in_crd[7]),
    .e_in_old_crd(e_in_old_crd[7]),
    .s_out_vld(s_out_vld[7]),
    .s_out_ext(s_out_ext[7]),
    .s_out_tok(s_out_tok[7]),
    .s_out_old(s_out_old[7]),
    .s_out_crd(s_out_crd[7]),
    .s_out_old_crd(s_out_old_crd[7]),
    .s_in_vld(s_in_vld[7]),
    .s_in_ext(s_in_ext[7]),
    .s_in_tok(s_in_tok[7]),
    .s_in_old(s_in_old[7]),
    .s_in_crd(s_in_crd[7]),
    .s_in_old_crd(s_in_old_crd[7]),
    .w_out_vld(w_out_vld[7]),
    .w_out_ext(w_out_ext[7]),
    .w_out_tok(w_out_tok[7]),
    .w_out_old(w_out_old[7]),
    .w_out_crd(w_out_crd[7]),
    .w_out_old_crd(w_out_old_crd[7]),
    .w_in_vld(w_in_vld[7]),
    .w_in_ext(w_in_ext[7]),
    .w_in_tok(w_in_tok[7]),
    .w_in_old(w_in_old[7]),
    .w_in_crd(w_in_crd[7]),
    .w_in_old_crd(w_in_old_crd[7]),
    .cfg_vld(tile_cfg_vld),
    .cfg_we(tile_cfg_we),
    .cfg_addr(tile_cfg_addr),
    .cfg_wdata(tile_cfg_wdata),
    .cfg_rdata(tile_cfg_rdata[7]),
    .cfg_rvld(tile_cfg_rvld[7]),
    .count_en(count_en),
    .iter_oldest(admit_oldest[3:0]),
    .iter_window(admit_window),
    .busy(tile_busy[7]),
    .holds(tile_holds[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[7]),
    .scan_out(tile_scan_out[7])
  );

  // SOUTH STRIP
  logic [1:0]       ret_vld;
  token_t [1:0]     ret_tok;
  logic [1:0]       ret_rdy;
  logic [3:0][1:0]  load_rdy;
  logic [3:0][1:0]  port_req_vld;
  token_t [3:0]     port_req_tok;
  logic [1:0][3:0]  mem_req_vld;
  logic [1:0][3:0]  mem_req_rdy;
  logic [3:0][1:0]  port_req_rdy;
  logic [3:0]       feeder_vld;
  token_t [3:0]     feeder_tok;
  logic [3:0]       feeder_rdy;
  logic [3:0]       feeder_read_vld;
  logic [3:0][7:0]  feeder_read_addr;
  logic [3:0]       feeder_read_gnt;
  logic [3:0]       coll_vld;
  logic [3:0][31:0] coll_data;
  logic [3:0][3:0]  coll_tag;
  logic [3:0]       coll_high;
  logic [3:0]       coll_rdy;
  logic [3:0]       coll_write_vld;
  logic [3:0][7:0]  coll_write_addr;
  logic [3:0][63:0] coll_write_data;
  logic [3:0]       coll_write_gnt;

  for (genvar column = 0; column < 4; column++) begin : g_column
    anvil_edge_port #(
      .COLUMN(2'(column))
    ) u_port (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .to_tile_vld(s_in_vld[column]),
      .to_tile_old(s_in_old[column]),
      .to_tile_tok(s_in_tok[column]),
      .to_tile_crd(s_out_crd[column]),
      .to_tile_old_crd(s_out_old_crd[column]),
      .feeder_vld(feeder_vld[column]),
      .feeder_tok(feeder_tok[column]),
      .feeder_rdy(feeder_rdy[column]),
      .load_vld(ret_vld),
      .load_tok(ret_tok),
      .load_rdy(load_rdy[column]),
      .from_tile_vld(s_out_vld[column]),
      .from_tile_old(s_out_old[column]),
      .from_tile_ext(s_out_ext[column]),
      .from_tile_tok(s_out_tok[column]),
      .from_tile_crd(s_in_crd[column]),
      .from_tile_old_crd(s_in_old_crd[column]),
      .coll_vld(coll_vld[column]),
      .coll_data(coll_data[column]),
      .coll_tag(coll_tag[column]),
      .coll_high(coll_high[column]),
      .coll_rdy(coll_rdy[column]),
      .coll_enabled(coll_enabled[column]),
      .req_vld(port_req_vld[column]),
      .req_tok(port_req_tok[column]),
      .req_rdy(port_req_rdy[column]),
      .mem_enabled(mem_enabled),
      .retire_vld(retire_vld[column]),
      .retire_tag(retire_tags[column]),
      .err_endpoint(err_endpoint[column]),
      .busy(port_busy[column]),
      .oldest(admit_oldest[3:0]),
      .retired(retired[3:0]),
      .holds(port_holds[column])
    );

    // Feeder and load tokens are operand tokens
    assign s_in_ext[column] = 1'b0;

    assign mem_req_vld[0][column] = port_req_vld[column][0];
    assign mem_req_vld[1][column] = port_req_vld[column][1];
    assign port_req_rdy[column] = {mem_req_rdy[1][column], mem_req_rdy[0][column]};
  end

  // Only the port of the load token's column grants it
  assign ret_rdy[0] = load_rdy[0][0] || load_rdy[1][0] || load_rdy[2][0] || load_rdy[3][0];
  assign ret_rdy[1] = load_rdy[0][1] || load_rdy[1][1] || load_rdy[2][1] || load_rdy[3][1];

  anvil_bank u_bank_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .host_vld(bank_host_vld[0]),
    .host_we(access_we),
    .host_addr(access_addr[8:1]),
    .host_wdata(bank_host_wdata),
    .write_vld(coll_write_vld[0]),
    .write_addr(coll_write_addr[0]),
    .write_data(coll_write_data[0]),
    .write_gnt(coll_write_gnt[0]),
    .read_vld(feeder_read_vld[0]),
    .read_addr(feeder_read_addr[0]),
    .read_gnt(feeder_read_gnt[0]),
    .rdata(bank_rdata[0])
  );

  anvil_feeder u_feeder_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cfg_sel(feeder_sel[0]),
    .cfg_we(access_we),
    .cfg_addr(access_addr[3:0]),
    .cfg_wdata(access_wdata[15:0]),
    .cfg_rdata(feeder_rdata[0]),
    .run_start(run_start),
    .running(running),
    .oldest(admit_oldest),
    .window(admit_window),
    .read_vld(feeder_read_vld[0]),
    .read_addr(feeder_read_addr[0]),
    .read_gnt(feeder_read_gnt[0]),
    .read_data(bank_rdata[0]),
    .tok_vld(feeder_vld[0]),
    .tok(feeder_tok[0]),
    .tok_rdy(feeder_rdy[0]),
    .enabled(feeder_enabled[0]),
    .finished(feeder_finished[0]),
    .issued_words(feeder_issued[0])
  );

  anvil_collector u_collector_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cfg_sel(collector_sel[0]),
    .cfg_we(access_we),
    .cfg_addr(access_addr[3:0]),
    .cfg_wdata(access_wdata[7:0]),
    .cfg_rdata(collector_rdata[0]),
    .run_start(run_start),
    .run_stop(run_stop),
    .retired(retired[7:0]),
    .retire_pulse(retire_pulse),
    .retire_tag(retire_tag),
    .in_vld(coll_vld[0]),
    .in_data(coll_data[0]),
    .in_tag(coll_tag[0]),
    .in_high(coll_high[0]),
    .in_rdy(coll_rdy[0]),
    .write_vld(coll_write_vld[0]),
    .write_addr(coll_write_addr[0]),
    .write_data(coll_write_data[0]),
    .write_gnt(coll_write_gnt[0]),
    .enabled(coll_enabled[0]),
    .done(coll_done[0])
  );

  anvil_bank u_bank_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .host_vld(bank_host_vld[1]),
    .host_we(access_we),
    .host_addr(access_addr[8:1]),
    .host_wdata(bank_host_wdata),
    .write_vld(coll_write_vld[1]),
    .write_addr(coll_write_addr[1]),
    .write_data(coll_write_data[1]),
    .write_gnt(coll_write_gnt[1]),
    .read_vld(feeder_read_vld[1]),
    .read_addr(feeder_read_addr[1]),
    .read_gnt(feeder_read_gnt[1]),
    .rdata(bank_rdata[1])
  );

  anvil_feeder u_feeder_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cfg_sel(feeder_sel[1]),
    .cfg_we(access_we),
    .cfg_addr(access_addr[3:0]),
    .cfg_wdata(access_wdata[15:0]),
    .cfg_rdata(feeder_rdata[1]),
    .run_start(run_start),
    .running(running),
    .oldest(admit_oldest),
    .window(admit_window),
    .read_vld(feeder_read_vld[1]),
    .read_addr(feeder_read_addr[1]),
    .read_gnt(feeder_read_gnt[1]),
    .read_data(bank_rdata[1]),
    .tok_vld(feeder_vld[1]),
    .tok(feeder_tok[1]),
    .tok_rdy(feeder_rdy[1]),
    .enabled(feeder_enabled[1]),
    .finished(feeder_finished[1]),
    .issued_words(feeder_issued[1])
  );

  anvil_collector u_collector_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cfg_sel(collector_sel[1]),
    .cfg_we(access_we),
    .cfg_addr(access_addr[3:0]),
    .cfg_wdata(access_wdata[7:0]),
    .cfg_rdata(collector_rdata[1]),
    .run_start(run_start),
    .run_stop(run_stop),
    .retired(retired[7:0]),
    .retire_pulse(retire_pulse),
    .retire_tag(retire_tag),
    .in_vld(coll_vld[1]),
    .in_data(coll_data[1]),
    .in_tag(coll_tag[1]),
    .in_high(coll_high[1]),
    .in_rdy(coll_rdy[1]),
    .write_vld(coll_write_vld[1]),
    .write_addr(coll_write_addr[1]),
    .write_data(coll_write_data[1]),
    .write_gnt(coll_write_gnt[1]),
    .enabled(coll_enabled[1]),
    .done(coll_done[1])
  );

  anvil_bank u_bank_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .host_vld(bank_host_vld[2]),
    .host_we(access_we),
    .host_addr(access_addr[8:1]),
    .host_wdata(bank_host_wdata),
    .write_vld(coll_write_vld[2]),
    .write_addr(coll_write_addr[2]),
    .write_data(coll_write_data[2]),
    .write_gnt(coll_write_gnt[2]),
    .read_vld(feeder_read_vld[2]),
    .read_addr(feeder_read_addr[2]),
    .read_gnt(feeder_read_gnt[2]),
    .rdata(bank_rdata[2])
  );

  anvil_feeder u_feeder_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cfg_sel(feeder_sel[2]),
    .cfg_we(access_we),
    .cfg_addr(access_addr[3:0]),
    .cfg_wdata(access_wdata[15:0]),
    .cfg_rdata(feeder_rdata[2]),
    .run_start(run_start),
    .running(running),
    .oldest(admit_oldest),
    .window(admit_window),
    .read_vld(feeder_read_vld[2]),
    .read_addr(feeder_read_addr[2]),
    .read_gnt(feeder_read_gnt[2]),
    .read_data(bank_rdata[2]),
    .tok_vld(feeder_vld[2]),
    .tok(feeder_tok[2]),
    .tok_rdy(feeder_rdy[2]),
    .enabled(feeder_enabled[2]),
    .finished(feeder_finished[2]),
    .issued_words(feeder_issued[2])
  );

  anvil_collector u_collector_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cfg_sel(collector_sel[2]),
    .cfg_we(access_we),
    .cfg_addr(access_addr[3:0]),
    .cfg_wdata(access_wdata[7:0]),
    .cfg_rdata(collector_rdata[2]),
    .run_start(run_start),
    .run_stop(run_stop),
    .retired(retired[7:0]),
    .retire_pulse(retire_pulse),
    .retire_tag(retire_tag),
    .in_vld(coll_vld[2]),
    .in_data(coll_data[2]),
    .in_tag(coll_tag[2]),
    .in_high(coll_high[2]),
    .in_rdy(coll_rdy[2]),
    .write_vld(coll_write_vld[2]),
    .write_addr(coll_write_addr[2]),
    .write_data(coll_write_data[2]),
    .write_gnt(coll_write_gnt[2]),
    .enabled(coll_enabled[2]),
    .done(coll_done[2])
  );

  anvil_bank u_bank_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .host_vld(bank_host_vld[3]),
    .host_we(access_we),
    .host_addr(access_addr[8:1]),
    .host_wdata(bank_host_wdata),
    .write_vld(coll_write_vld[3]),
    .write_addr(coll_write_addr[3]),
    .write_data(coll_write_data[3]),
    .write_gnt(coll_write_gnt[3]),
    .read_vld(feeder_read_vld[3]),
    .read_addr(feeder_read_addr[3]),
    .read_gnt(feeder_read_gnt[3]),
    .rdata(bank_rdata[3])
  );

  anvil_feeder u_feeder_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cfg_sel(feeder_sel[3]),
    .cfg_we(access_we),
    .cfg_addr(access_addr[3:0]),
    .cfg_wdata(access_wdata[15:0]),
    .cfg_rdata(feeder_rdata[3]),
    .run_start(run_start),
    .running(running),
    .oldest(admit_oldest),
    .window(admit_window),
    .read_vld(feeder_read_vld[3]),
    .read_addr(feeder_read_addr[3]),
    .read_gnt(feeder_read_gnt[3]),
    .read_data(bank_rdata[3]),
    .tok_vld(feeder_vld[3]),
    .tok(feeder_tok[3]),
    .tok_rdy(feeder_rdy[3]),
    .enabled(feeder_enabled[3]),
    .finished(feeder_finished[3]),
    .issued_words(feeder_issued[3])
  );

  anvil_collector u_collector_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cfg_sel(collector_sel[3]),
    .cfg_we(access_we),
    .cfg_addr(access_addr[3:0]),
    .cfg_wdata(access_wdata[7:0]),
    .cfg_rdata(collector_rdata[3]),
    .run_start(run_start),
    .run_stop(run_stop),
    .retired(retired[7:0]),
    .retire_pulse(retire_pulse),
    .retire_tag(retire_tag),
    .in_vld(coll_vld[3]),
    .in_data(coll_data[3]),
    .in_tag(coll_tag[3]),
    .in_high(coll_high[3]),
    .in_rdy(coll_rdy[3]),
    .write_vld(coll_write_vld[3]),
    .write_addr(coll_write_addr[3]),
    .write_data(coll_write_data[3]),
    .write_gnt(coll_write_gnt[3]),
    .enabled(coll_enabled[3]),
    .done(coll_done[3])
  );

  // MEMORY UNITS AND AXI MASTER
  logic [1:0]        ar_vld;
  logic [1:0][31:0]  ar_addr;
  logic [1:0]        ar_rdy;
  logic [1:0]        aw_vld;
  logic [1:0][31:0]  aw_addr;
  logic [1:0][31:0]  w_data;
  logic [1:0]        aw_rdy;
  logic [1:0]        b_vld;
  logic [1:0][1:0]   b_resp;
  logic [1:0]        r_vld;
  logic [1:0][127:0] r_data;
  logic [1:0][1:0]   r_resp;

  anvil_mem_unit #(
    .UNIT(1'b0)
  ) u_mem_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .run_start(run_start),
    .cfg_sel(mem_sel[0]),
    .cfg_we(access_we),
    .cfg_addr(access_addr[3:0]),
    .cfg_wdata(access_wdata),
    .cfg_rdata(mem_rdata[0]),
    .req_vld(mem_req_vld[0]),
    .req_tok(port_req_tok),
    .req_rdy(mem_req_rdy[0]),
    .ret_vld(ret_vld[0]),
    .ret_tok(ret_tok[0]),
    .ret_rdy(ret_rdy[0]),
    .ar_vld(ar_vld[0]),
    .ar_addr(ar_addr[0]),
    .ar_rdy(ar_rdy[0]),
    .aw_vld(aw_vld[0]),
    .aw_addr(aw_addr[0]),
    .w_data(w_data[0]),
    .aw_rdy(aw_rdy[0]),
    .b_vld(b_vld[0]),
    .b_resp(b_resp[0]),
    .r_vld(r_vld[0]),
    .r_data(r_data[0]),
    .r_resp(r_resp[0]),
    .enabled(mem_enabled[0]),
    .finished(mem_finished[0]),
    .err_busy_entry(err_busy_entry[0]),
    .err_resp(err_resp[0]),
    .busy(mem_busy[0])
  );

  anvil_mem_unit #(
    .UNIT(1'b1)
  ) u_mem_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .run_start(run_start),
    .cfg_sel(mem_sel[1]),
    .cfg_we(access_we),
    .cfg_addr(access_addr[3:0]),
    .cfg_wdata(access_wdata),
    .cfg_rdata(mem_rdata[1]),
    .req_vld(mem_req_vld[1]),
    .req_tok(port_req_tok),
    .req_rdy(mem_req_rdy[1]),
    .ret_vld(ret_vld[1]),
    .ret_tok(ret_tok[1]),
    .ret_rdy(ret_rdy[1]),
    .ar_vld(ar_vld[1]),
    .ar_addr(ar_addr[1]),
    .ar_rdy(ar_rdy[1]),
    .aw_vld(aw_vld[1]),
    .aw_addr(aw_addr[1]),
    .w_data(w_data[1]),
    .aw_rdy(aw_rdy[1]),
    .b_vld(b_vld[1]),
    .b_resp(b_resp[1]),
    .r_vld(r_vld[1]),
    .r_data(r_data[1]),
    .r_resp(r_resp[1]),
    .enabled(mem_enabled[1]),
    .finished(mem_finished[1]),
    .err_busy_entry(err_busy_entry[1]),
    .err_resp(err_resp[1]),
    .busy(mem_busy[1])
  );

  anvil_axi_master u_axi (
    .clk(clk),
    .rst_n(core_rst_n),
    .u0_ar_vld(ar_vld[0]),
    .u0_ar_addr(ar_addr[0]),
    .u0_ar_rdy(ar_rdy[0]),
    .u0_aw_vld(aw_vld[0]),
    .u0_aw_addr(aw_addr[0]),
    .u0_w_data(w_data[0]),
    .u0_aw_rdy(aw_rdy[0]),
    .u0_b_vld(b_vld[0]),
    .u0_b_resp(b_resp[0]),
    .u0_r_vld(r_vld[0]),
    .u0_r_data(r_data[0]),
    .u0_r_resp(r_resp[0]),
    .u1_ar_vld(ar_vld[1]),
    .u1_ar_addr(ar_addr[1]),
    .u1_ar_rdy(ar_rdy[1]),
    .u1_aw_vld(aw_vld[1]),
    .u1_aw_addr(aw_addr[1]),
    .u1_w_data(w_data[1]),
    .u1_aw_rdy(aw_rdy[1]),
    .u1_b_vld(b_vld[1]),
    .u1_b_resp(b_resp[1]),
    .u1_r_vld(r_vld[1]),
    .u1_r_data(r_data[1]),
    .u1_r_resp(r_resp[1]),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast)
  );

endmodule
