// Tile partition: token switch, two PEs with their pod bypass, and tile control.
module anvil_tile
  import anvil_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_id,

  // LINKS
  output logic        n_out_vld,
  output logic        n_out_ext,
  output logic [43:0] n_out_tok,
  output logic        n_out_old,
  output logic        n_out_crd,
  output logic        n_out_old_crd,
  input  logic        n_in_vld,
  input  logic        n_in_ext,
  input  logic [43:0] n_in_tok,
  input  logic        n_in_old,
  input  logic        n_in_crd,
  input  logic        n_in_old_crd,

  output logic        e_out_vld,
  output logic        e_out_ext,
  output logic [43:0] e_out_tok,
  output logic        e_out_old,
  output logic        e_out_crd,
  output logic        e_out_old_crd,
  input  logic        e_in_vld,
  input  logic        e_in_ext,
  input  logic [43:0] e_in_tok,
  input  logic        e_in_old,
  input  logic        e_in_crd,
  input  logic        e_in_old_crd,

  output logic        s_out_vld,
  output logic        s_out_ext,
  output logic [43:0] s_out_tok,
  output logic        s_out_old,
  output logic        s_out_crd,
  output logic        s_out_old_crd,
  input  logic        s_in_vld,
  input  logic        s_in_ext,
  input  logic [43:0] s_in_tok,
  input  logic        s_in_old,
  input  logic        s_in_crd,
  input  logic        s_in_old_crd,

  output logic        w_out_vld,
  output logic        w_out_ext,
  output logic [43:0] w_out_tok,
  output logic        w_out_old,
  output logic        w_out_crd,
  output logic        w_out_old_crd,
  input  logic        w_in_vld,
  input  logic        w_in_ext,
  input  logic [43:0] w_in_tok,
  input  logic        w_in_old,
  input  logic        w_in_crd,
  input  logic        w_in_old_crd,

  // CONFIGURATION
  input  logic        cfg_vld,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_rvld,

  // RUN STATE
  input  logic        count_en,
  input  logic [3:0]  iter_oldest,
  input  logic [4:0]  iter_window,
  output logic        busy,
  output logic [15:0] holds,          // tags of the tokens in the tile, registered

  // SCAN
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,        // used once chains are stitched
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        test_mode,
  output logic [3:0]  scan_out
);

  // RESET
  // Every unit takes the reset from a flop of its own tile, so that the clock-gate enables
  // that hold the gates open in reset start from a register rather than from the pin.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // PE SIDE OF THE SWITCH
  logic        pe0_sw_vld;
  logic        pe0_sw_ext;
  token_t      pe0_sw_tok;
  logic        pe0_sw_rdy;
  logic        pe1_sw_vld;
  logic        pe1_sw_ext;
  token_t      pe1_sw_tok;
  logic        pe1_sw_rdy;
  logic        pe0_in_vld;
  logic        pe1_in_vld;
  logic        pe_in_old;
  token_t      pe_in_tok;
  logic        pe0_in_crd;
  logic        pe1_in_crd;
  logic        pe0_in_old_crd;
  logic        pe1_in_old_crd;
  logic        switch_busy;
  logic [15:0] switch_holds;

  anvil_switch u_switch (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .tile_id(tile_id),
    .n_out_vld(n_out_vld),
    .n_out_ext(n_out_ext),
    .n_out_tok(n_out_tok),
    .n_out_old(n_out_old),
    .n_out_crd(n_out_crd),
    .n_out_old_crd(n_out_old_crd),
    .n_in_vld(n_in_vld),
    .n_in_ext(n_in_ext),
    .n_in_tok(n_in_tok),
    .n_in_old(n_in_old),
    .n_in_crd(n_in_crd),
    .n_in_old_crd(n_in_old_crd),
    .e_out_vld(e_out_vld),
    .e_out_ext(e_out_ext),
    .e_out_tok(e_out_tok),
    .e_out_old(e_out_old),
    .e_out_crd(e_out_crd),
    .e_out_old_crd(e_out_old_crd),
    .e_in_vld(e_in_vld),
    .e_in_ext(e_in_ext),
    .e_in_tok(e_in_tok),
    .e_in_old(e_in_old),
    .e_in_crd(e_in_crd),
    .e_in_old_crd(e_in_old_crd),
    .s_out_vld(s_out_vld),
    .s_out_ext(s_out_ext),
    .s_out_tok(s_out_tok),
    .s_out_old(s_out_old),
    .s_out_crd(s_out_crd),
    .s_out_old_crd(s_out_old_crd),
    .s_in_vld(s_in_vld),
    .s_in_ext(s_in_ext),
    .s_in_tok(s_in_tok),
    .s_in_old(s_in_old),
    .s_in_crd(s_in_crd),
    .s_in_old_crd(s_in_old_crd),
    .w_out_vld(w_out_vld),
    .w_out_ext(w_out_ext),
    .w_out_tok(w_out_tok),
    .w_out_old(w_out_old),
    .w_out_crd(w_out_crd),
    .w_out_old_crd(w_out_old_crd),
    .w_in_vld(w_in_vld),
    .w_in_ext(w_in_ext),
    .w_in_tok(w_in_tok),
    .w_in_old(w_in_old),
    .w_in_crd(w_in_crd),
    .w_in_old_crd(w_in_old_crd),
    .pe0_sw_vld(pe0_sw_vld),
    .pe0_sw_ext(pe0_sw_ext),
    .pe0_sw_tok(pe0_sw_tok),
    .pe0_sw_rdy(pe0_sw_rdy),
    .pe1_sw_vld(pe1_sw_vld),
    .pe1_sw_ext(pe1_sw_ext),
    .pe1_sw_tok(pe1_sw_tok),
    .pe1_sw_rdy(pe1_sw_rdy),
    .pe0_in_vld(pe0_in_vld),
    .pe1_in_vld(pe1_in_vld),
    .pe_in_old(pe_in_old),
    .pe_in_tok(pe_in_tok),
    .pe0_in_crd(pe0_in_crd),
    .pe1_in_crd(pe1_in_crd),
    .pe0_in_old_crd(pe0_in_old_crd),
    .pe1_in_old_crd(pe1_in_old_crd),
    .oldest(iter_oldest),
    .holds(switch_holds),
    .busy(switch_busy)
  );

  // CONTROL
  logic [1:0]  slot_we;
  logic [2:0]  slot_index;
  logic [1:0]  slot_word;
  logic [31:0] slot_wdata;
  logic [31:0] pe0_slot_rdata;
  logic [31:0] pe1_slot_rdata;
  logic        pe_count_en;
  logic        clear_counters;
  logic [31:0] pe0_fires;
  logic [31:0] pe1_fires;
  logic [31:0] pe0_stalls;
  logic [31:0] pe1_stalls;
  logic [1:0]  pe_full_flag;
  logic [1:0]  pe_present_flag;
  logic [1:0]  pe_busy;
  logic [1:0][15:0] pe_holds;

  anvil_tile_control u_control (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .tile_id(tile_id),
    .cfg_vld(cfg_vld),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_rvld(cfg_rvld),
    .slot_we(slot_we),
    .slot_index(slot_index),
    .slot_word(slot_word),
    .slot_wdata(slot_wdata),
    .pe0_slot_rdata(pe0_slot_rdata),
    .pe1_slot_rdata(pe1_slot_rdata),
    .count_en(count_en),
    .pe_count_en(pe_count_en),
    .clear_counters(clear_counters),
    .pe0_fires(pe0_fires),
    .pe1_fires(pe1_fires),
    .pe0_stalls(pe0_stalls),
    .pe1_stalls(pe1_stalls),
    .pe_full_flag(pe_full_flag),
    .pe_present_flag(pe_present_flag),
    .pe_busy(pe_busy),
    .switch_busy(switch_busy),
    .busy(busy)
  );

  // POD BYPASS
  // Each PE keeps the results for its own table inside, so the bypass between the PEs only
  // carries results for the partner.
  logic        pe0_byp_vld;
  token_t      pe0_byp_tok;
  logic        pe0_byp_rdy;
  logic        pe1_byp_vld;
  token_t      pe1_byp_tok;
  logic        pe1_byp_rdy;

  // PES
  anvil_pe #(
    .PE_INDEX(1'b0)
  ) u_pe0 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .tile_id(tile_id),
    .cfg_slot_we(slot_we[0]),
    .cfg_slot(slot_index),
    .cfg_word(slot_word),
    .cfg_wdata(slot_wdata),
    .cfg_slot_rdata(pe0_slot_rdata),
    .in_vld(pe0_in_vld),
    .in_old(pe_in_old),
    .in_tok(pe_in_tok),
    .in_crd(pe0_in_crd),
    .in_old_crd(pe0_in_old_crd),
    .peer_byp_vld(pe1_byp_vld),
    .peer_byp_tok(pe1_byp_tok),
    .peer_byp_rdy(pe1_byp_rdy),
    .sw_out_vld(pe0_sw_vld),
    .sw_out_ext(pe0_sw_ext),
    .sw_out_tok(pe0_sw_tok),
    .sw_out_rdy(pe0_sw_rdy),
    .byp_out_vld(pe0_byp_vld),
    .byp_out_tok(pe0_byp_tok),
    .byp_out_rdy(pe0_byp_rdy),
    .iter_oldest(iter_oldest),
    .iter_window(iter_window),
    .count_en(pe_count_en),
    .clear_counters(clear_counters),
    .fires(pe0_fires),
    .stalls(pe0_stalls),
    .full_flag(pe_full_flag[0]),
    .present_flag(pe_present_flag[0]),
    .busy(pe_busy[0]),
    .holds(pe_holds[0])
  );

  anvil_pe #(
    .PE_INDEX(1'b1)
  ) u_pe1 (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .tile_id(tile_id),
    .cfg_slot_we(slot_we[1]),
    .cfg_slot(slot_index),
    .cfg_word(slot_word),
    .cfg_wdata(slot_wdata),
    .cfg_slot_rdata(pe1_slot_rdata),
    .in_vld(pe1_in_vld),
    .in_old(pe_in_old),
    .in_tok(pe_in_tok),
    .in_crd(pe1_in_crd),
    .in_old_crd(pe1_in_old_crd),
    .peer_byp_vld(pe0_byp_vld),
    .peer_byp_tok(pe0_byp_tok),
    .peer_byp_rdy(pe0_byp_rdy),
    .sw_out_vld(pe1_sw_vld),
    .sw_out_ext(pe1_sw_ext),
    .sw_out_tok(pe1_sw_tok),
    .sw_out_rdy(pe1_sw_rdy),
    .byp_out_vld(pe1_byp_vld),
    .byp_out_tok(pe1_byp_tok),
    .byp_out_rdy(pe1_byp_rdy),
    .iter_oldest(iter_oldest),
    .iter_window(iter_window),
    .count_en(pe_count_en),
    .clear_counters(clear_counters),
    .fires(pe1_fires),
    .stalls(pe1_stalls),
    .full_flag(pe_full_flag[1]),
    .present_flag(pe_present_flag[1]),
    .busy(pe_busy[1]),
    .holds(pe_holds[1])
  );

  // SCAN
  // Chains are stitched in the netlist, so the RTL only ties the outputs low.
  assign scan_out = 4'd0;

  // TOKENS HELD
  // Registered here so that the OR across the array starts from the tile's pins.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      holds <= '0;
    end else begin
      holds <= pe_holds[0] | pe_holds[1] | switch_holds;
    end
  end

endmodule
