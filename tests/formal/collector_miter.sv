// Two collectors on the same inputs, one of them changed by a patch, compared at every output.
module collector_miter (
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cfg_sel,
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [7:0]  cfg_wdata,
  input  logic        run_start,
  input  logic        run_stop,
  input  logic [7:0]  retired,
  input  logic        retire_pulse,
  input  logic [3:0]  retire_tag,
  input  logic        in_vld,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_tag,
  input  logic        in_high,
  input  logic        write_gnt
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
  logic [1:0]       in_rdy;
  logic [1:0]       write_vld;
  logic [1:0][7:0]  write_addr;
  logic [1:0][63:0] write_data;
  logic [1:0]       enabled;
  logic [1:0][15:0] done;

  anvil_collector u_design (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .cfg_sel(cfg_sel), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_rdata(cfg_rdata[0]),
    .run_start(run_start), .run_stop(run_stop), .retired(retired), .retire_pulse(retire_pulse),
    .retire_tag(retire_tag),
    .in_vld(in_vld), .in_data(in_data), .in_tag(in_tag), .in_high(in_high), .in_rdy(in_rdy[0]),
    .write_vld(write_vld[0]), .write_addr(write_addr[0]), .write_data(write_data[0]), .write_gnt(write_gnt),
    .enabled(enabled[0]), .done(done[0])
  );

  anvil_collector_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .cfg_sel(cfg_sel), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_rdata(cfg_rdata[1]),
    .run_start(run_start), .run_stop(run_stop), .retired(retired), .retire_pulse(retire_pulse),
    .retire_tag(retire_tag),
    .in_vld(in_vld), .in_data(in_data), .in_tag(in_tag), .in_high(in_high), .in_rdy(in_rdy[1]),
    .write_vld(write_vld[1]), .write_addr(write_addr[1]), .write_data(write_data[1]), .write_gnt(write_gnt),
    .enabled(enabled[1]), .done(done[1])
  );

  // OUTPUTS
  always @* begin
    if (steps >= 4'd5) begin
      assert (cfg_rdata[0] == cfg_rdata[1]);
      assert (in_rdy[0] == in_rdy[1]);
      assert (write_vld[0] == write_vld[1]);
      assert (write_addr[0] == write_addr[1]);
      assert (write_data[0] == write_data[1]);
      assert (enabled[0] == enabled[1]);
      assert (done[0] == done[1]);
    end
  end

endmodule
