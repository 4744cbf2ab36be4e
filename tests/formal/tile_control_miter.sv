// Two tile controls on the same inputs, one of them changed by a patch, compared as the top sees them.
module tile_control_miter (
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [2:0]  tile_id,
  input  logic        cfg_vld,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [31:0] pe0_slot_rdata,
  input  logic [31:0] pe1_slot_rdata,
  input  logic        count_en,
  input  logic [31:0] pe0_fires,
  input  logic [31:0] pe1_fires,
  input  logic [31:0] pe0_stalls,
  input  logic [31:0] pe1_stalls,
  input  logic [1:0]  pe_full_flag,
  input  logic [1:0]  pe_present_flag,
  input  logic [1:0]  pe_busy,
  input  logic        switch_busy
);

  // CLOCK AND RESET
  // The clock toggles at every step of the solver, and the reset is held over the
  // first two rising edges. Every register starts from an arbitrary value.
  (* gclk *) logic global_clock;
  logic       clk;
  logic [3:0] steps;

  initial begin
    clk = 1'b0;
    steps = 4'd0;
  end

  always @(posedge global_clock) begin
    clk <= !clk;
    if (steps != 4'd15) begin
      steps <= steps + 4'd1;
    end
  end

  always @* begin
    if (steps < 4'd5) begin
      assume (!rst_n);
    end
  end

  // COPIES
  logic [1:0][31:0] cfg_rdata;
  logic [1:0]       cfg_rvld;
  logic [1:0][1:0]  slot_we;
  logic [1:0][2:0]  slot_index;
  logic [1:0][1:0]  slot_word;
  logic [1:0][31:0] slot_wdata;
  logic [1:0]       pe_count_en;
  logic [1:0]       clear_counters;
  logic [1:0]       busy;

  anvil_tile_control u_design (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .tile_id(tile_id),
    .cfg_vld(cfg_vld), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[0]), .cfg_rvld(cfg_rvld[0]),
    .slot_we(slot_we[0]), .slot_index(slot_index[0]), .slot_word(slot_word[0]), .slot_wdata(slot_wdata[0]),
    .pe0_slot_rdata(pe0_slot_rdata), .pe1_slot_rdata(pe1_slot_rdata),
    .count_en(count_en), .pe_count_en(pe_count_en[0]), .clear_counters(clear_counters[0]),
    .pe0_fires(pe0_fires), .pe1_fires(pe1_fires), .pe0_stalls(pe0_stalls), .pe1_stalls(pe1_stalls),
    .pe_full_flag(pe_full_flag), .pe_present_flag(pe_present_flag), .pe_busy(pe_busy),
    .switch_busy(switch_busy), .busy(busy[0])
  );

  anvil_tile_control_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .tile_id(tile_id),
    .cfg_vld(cfg_vld), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[1]), .cfg_rvld(cfg_rvld[1]),
    .slot_we(slot_we[1]), .slot_index(slot_index[1]), .slot_word(slot_word[1]), .slot_wdata(slot_wdata[1]),
    .pe0_slot_rdata(pe0_slot_rdata), .pe1_slot_rdata(pe1_slot_rdata),
    .count_en(count_en), .pe_count_en(pe_count_en[1]), .clear_counters(clear_counters[1]),
    .pe0_fires(pe0_fires), .pe1_fires(pe1_fires), .pe0_stalls(pe0_stalls), .pe1_stalls(pe1_stalls),
    .pe_full_flag(pe_full_flag), .pe_present_flag(pe_present_flag), .pe_busy(pe_busy),
    .switch_busy(switch_busy), .busy(busy[1])
  );

  // OUTPUTS
  // The top takes a tile's read data as cfg_rvld AND cfg_rdata and reads neither port
  // elsewhere, so that term is compared instead of either port. A valid with zero data adds
  // nothing to the OR-ed bus, and data under a low valid is never seen.
  always @* begin
    if (steps >= 4'd5) begin
      assert ((cfg_rvld[0] ? cfg_rdata[0] : 32'd0) == (cfg_rvld[1] ? cfg_rdata[1] : 32'd0));
      assert (slot_we[0] == slot_we[1]);
      assert (slot_index[0] == slot_index[1]);
      assert (slot_word[0] == slot_word[1]);
      assert (slot_wdata[0] == slot_wdata[1]);
      assert (pe_count_en[0] == pe_count_en[1]);
      assert (clear_counters[0] == clear_counters[1]);
      assert (busy[0] == busy[1]);
    end
  end

endmodule
