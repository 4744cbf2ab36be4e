// Two arbiters of the east output in column 3, one of them changed by a patch, compared at every output.
module switch_arbiter_miter (
  input  logic       rst_n,
  input  logic [4:0] request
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

  // COLUMN 3 EAST OUTPUT
  // The switch routes a token east only to a higher column, so no input requests this output.
  always @* begin
    assume (request == 5'd0);
  end

  // COPIES
  logic [1:0][4:0] grant;

  anvil_switch_arbiter #(
    .WIDTH(5)
  ) u_design (
    .clk(clk), .rst_n(rst_n), .request(request), .grant(grant[0])
  );

  anvil_switch_arbiter_mutant #(
    .WIDTH(5)
  ) u_mutant (
    .clk(clk), .rst_n(rst_n), .request(request), .grant(grant[1])
  );

  // OUTPUTS
  always @* begin
    if (steps >= 4'd5) begin
      assert (grant[0] == grant[1]);
    end
  end

endmodule
