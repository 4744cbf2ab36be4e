// Register-port bridge between reg_clk and the core clock.
module anvil_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_rst_pin_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_vld,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        core_acknowledge;
  logic        core_ready;
  logic [31:0] core_rdata;

  anvil_reg_bridge_host u_host (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_rst_pin_n(reg_rst_pin_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .request_we(request_we),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .core_acknowledge(core_acknowledge),
    .core_ready(core_ready),
    .core_rdata(core_rdata)
  );

  anvil_reg_bridge_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .request(request),
    .request_we(request_we),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(core_acknowledge),
    .ready(core_ready),
    .rdata(core_rdata),
    .access_vld(access_vld),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

endmodule
