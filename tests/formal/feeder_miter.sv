// Two feeders on the same inputs, one of them changed by a patch, compared at every output.
module feeder_miter (
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cfg_sel,
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  input  logic        run_start,
  input  logic        running,
  input  logic [15:0] oldest,
  input  logic [4:0]  window,
  input  logic        read_gnt,
  input  logic [63:0] read_data,
  input  logic        tok_rdy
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
  logic [1:0]       read_vld;
  logic [1:0][7:0]  read_addr;
  logic [1:0]       tok_vld;
  logic [1:0][43:0] tok;
  logic [1:0]       enabled;
  logic [1:0]       finished;
  logic [1:0][15:0] issued_words;

  anvil_feeder u_design (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .cfg_sel(cfg_sel), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_rdata(cfg_rdata[0]),
    .run_start(run_start), .running(running), .oldest(oldest), .window(window),
    .read_vld(read_vld[0]), .read_addr(read_addr[0]), .read_gnt(read_gnt), .read_data(read_data),
    .tok_vld(tok_vld[0]), .tok(tok[0]), .tok_rdy(tok_rdy),
    .enabled(enabled[0]), .finished(finished[0]), .issued_words(issued_words[0])
  );

  anvil_feeder_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .cfg_sel(cfg_sel), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_rdata(cfg_rdata[1]),
    .run_start(run_start), .running(running), .oldest(oldest), .window(window),
    .read_vld(read_vld[1]), .read_addr(read_addr[1]), .read_gnt(read_gnt), .read_data(read_data),
    .tok_vld(tok_vld[1]), .tok(tok[1]), .tok_rdy(tok_rdy),
    .enabled(enabled[1]), .finished(finished[1]), .issued_words(issued_words[1])
  );

  // OUTPUTS
  always @* begin
    if (steps >= 4'd5) begin
      assert (cfg_rdata[0] == cfg_rdata[1]);
      assert (read_vld[0] == read_vld[1]);
      assert (read_addr[0] == read_addr[1]);
      assert (tok_vld[0] == tok_vld[1]);
      assert (tok[0] == tok[1]);
      assert (enabled[0] == enabled[1]);
      assert (finished[0] == finished[1]);
      assert (issued_words[0] == issued_words[1]);
    end
  end

endmodule
