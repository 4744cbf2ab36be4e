// Core side of the register bridge, one access per host request.
module anvil_reg_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        request,          // level from the register-port side
  input  logic        request_we,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic        ready,
  output logic [31:0] rdata,

  output logic        access_vld,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic request_sync;
  logic armed;
  logic busy;
  logic start;
  logic capture_clk;
  logic rdata_clk;

  // The request synchronizer is not reset with the core, so after a core reset it still
  // shows the real level and a request left high from before is not taken as new.
  anvil_sync u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_sync)
  );

  // HANDSHAKE
  assign start = armed && request_sync && !busy && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      access_vld <= 1'b0;
    end else begin
      ready <= 1'b1;
      access_vld <= 1'b0;

      if (!request_sync) begin
        armed <= 1'b1;
      end

      if (start) begin
        busy <= 1'b1;
        access_vld <= 1'b1;
      end

      if (access_done) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
      end else if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // ACCESS CAPTURE
  anvil_clock_gate u_capture_gate (
    .clk(clk),
    .enable(start || !rst_n),
    .test_enable(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_we <= request_we;
    access_addr <= request_addr;
    access_wdata <= request_wdata;
  end

  // CHECKS
  done_in_access: assert property (@(posedge clk) disable iff (!rst_n) !(access_done && !busy));

  // READ DATA
  // Not reset: the register-port side may still be sampling it while the acknowledge
  // falls at the start of a core reset.
  anvil_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(access_done || !rst_n),
    .test_enable(test_mode),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (access_done) begin
      rdata <= access_rdata;
    end
  end

endmodule
