`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 64;   // synchronizers, the 32-cycle core reset stretch and the reg_clk side
  localparam int CHECK_CYCLES = 200;

  // CLOCKS
  reg clk = 1'b0;
  reg reg_clk = 1'b0;

  always #0.5333 clk = ~clk;
  always #5.0 reg_clk = ~reg_clk;

  // STIMULUS
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;

  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         m_axi_awvalid;
  wire [3:0]   m_axi_awid;
  wire [31:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire [2:0]   m_axi_awsize;
  wire [1:0]   m_axi_awburst;
  wire         m_axi_wvalid;
  wire [127:0] m_axi_wdata;
  wire [15:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  wire         m_axi_bready;
  wire         m_axi_arvalid;
  wire [3:0]   m_axi_arid;
  wire [31:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire         m_axi_rready;
  wire [7:0]   scan_out;

  // The memory side is an idle slave that accepts every address and data beat.
  anvil dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'h0000),
    .reg_wdata(32'h0000_0000),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(1'b1),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(1'b1),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(1'b0),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(4'h0),
    .m_axi_bresp(2'b00),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(1'b1),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(4'h0),
    .m_axi_rdata(128'h0),
    .m_axi_rresp(2'b00),
    .m_axi_rlast(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  integer unknown = 0;

  task check_known(input [8*16:1] name, input [7:0] value, input integer cycle);
    if (^value === 1'bx) begin
      if (unknown < 10) begin
        $display("unknown: %0s = %b at cycle %0d after reset", name, value, cycle);
      end
      unknown = unknown + 1;
    end
  endtask

  // SEQUENCE
  integer cycle;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Outputs are sampled at the falling edge, half a cycle after they switch.
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      check_known("reg_ack", reg_ack, cycle);
      check_known("m_axi_awvalid", m_axi_awvalid, cycle);
      check_known("m_axi_wvalid", m_axi_wvalid, cycle);
      check_known("m_axi_arvalid", m_axi_arvalid, cycle);
      check_known("m_axi_bready", m_axi_bready, cycle);
      check_known("m_axi_rready", m_axi_rready, cycle);
      check_known("scan_out", scan_out, cycle);
    end

    if (unknown > 0) begin
      $display("FAIL four_state: %0d samples of control outputs X or Z in %0d cycles after reset", unknown, CHECK_CYCLES);
    end else begin
      $display("PASS four_state: reg_ack, 5 AXI valid/ready and scan_out[7:0] known for %0d cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
