// Two register-port sides of the bridge on the same inputs, one of them changed by a patch, compared at every output.
module reg_bridge_host_miter (
  input  logic        reg_rst_n,
  input  logic        reg_rst_pin_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        core_acknowledge,
  input  logic        core_ready,
  input  logic [31:0] core_rdata
);

  // CLOCK AND RESET
  // The clock toggles at every step of the solver, and the reset is held over the
  // first two rising edges. Every register starts from an arbitrary value.
  (* gclk *) logic global_clock;
  logic       reg_clk;
  logic [3:0] steps;

  initial begin
    reg_clk = 1'b0;
    steps = 4'd0;
  end

  always @(posedge global_clock) begin
    reg_clk <= !reg_clk;
    if (steps != 4'd15) begin
      steps <= steps + 4'd1;
    end
  end

  always @* begin
    if (steps < 4'd5) begin
      assume (!reg_rst_n);
    end
  end

  // COPIES
  logic [1:0]       reg_ack;
  logic [1:0][31:0] reg_rdata;
  logic [1:0]       request;
  logic [1:0]       request_we;
  logic [1:0][15:0] request_addr;
  logic [1:0][31:0] request_wdata;

  anvil_reg_bridge_host u_design (
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_rst_pin_n(reg_rst_pin_n), .test_mode(test_mode),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[0]), .reg_rdata(reg_rdata[0]),
    .request(request[0]), .request_we(request_we[0]), .request_addr(request_addr[0]),
    .request_wdata(request_wdata[0]),
    .core_acknowledge(core_acknowledge), .core_ready(core_ready), .core_rdata(core_rdata)
  );

  anvil_reg_bridge_host_mutant u_mutant (
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_rst_pin_n(reg_rst_pin_n), .test_mode(test_mode),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[1]), .reg_rdata(reg_rdata[1]),
    .request(request[1]), .request_we(request_we[1]), .request_addr(request_addr[1]),
    .request_wdata(request_wdata[1]),
    .core_acknowledge(core_acknowledge), .core_ready(core_ready), .core_rdata(core_rdata)
  );

  // OUTPUTS
  always @* begin
    if (steps >= 4'd5) begin
      assert (reg_ack[0] == reg_ack[1]);
      assert (reg_rdata[0] == reg_rdata[1]);
      assert (request[0] == request[1]);
      assert (request_we[0] == request_we[1]);
      assert (request_addr[0] == request_addr[1]);
      assert (request_wdata[0] == request_wdata[1]);
    end
  end

endmodule
