`timescale 1ns/1ps

module anvil_reg_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int ACCESS_TIMEOUT = 400;  // reg_clk cycles

  int errors;
  int accesses;
  realtime last_ack_time;               // rising edge of the last acknowledge
  int release_edges;                    // edges sampled high since the last low one
  bit armed;                            // the power-on reset has ended
  logic previous_ack;
  logic previous_req;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    errors = 0;
    accesses = 0;
    last_ack_time = 0;
    release_edges = 0;
    armed = 1'b0;
    previous_ack = 1'b0;
    previous_req = 1'b0;
  end

  task automatic report(input string message);
    $display("BENCH FAIL %0.1f ns reg port: %s", $realtime, message);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d register-port errors", errors);
      $finish;
    end
  endtask

  // Signals are driven and sampled 1 ns after the rising edge, clear of any
  // race with the design's own edge.
  task automatic next_edge();
    @(posedge reg_clk);
    #1.0;
  endtask

  // FOUR-PHASE ACCESS
  // Returns with acked = 0 when reg_rst_n cut the access short, which the
  // bridge is allowed to answer with no acknowledge.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit acked);
    int cycles;

    rdata = '0;
    acked = 1'b0;
    next_edge();
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    accesses++;

    cycles = 0;
    do begin
      next_edge();
      cycles++;
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (cycles > ACCESS_TIMEOUT) begin
        report($sformatf("no acknowledge for %s 0x%04x", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end while (!reg_ack);

    rdata = reg_rdata;
    acked = 1'b1;
    last_ack_time = $realtime - 1.0;
    reg_req = 1'b0;

    cycles = 0;
    do begin
      next_edge();
      cycles++;
      if (!reg_rst_n) begin
        return;
      end
      if (cycles > ACCESS_TIMEOUT) begin
        report($sformatf("acknowledge stuck high after 0x%04x", address));
        return;
      end
    end while (reg_ack);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;

    access(1'b1, address, data, unused, acked);
    if (!acked && reg_rst_n) begin
      report($sformatf("write 0x%04x not acknowledged", address));
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    bit acked;

    access(1'b0, address, '0, data, acked);
    if (!acked && reg_rst_n) begin
      report($sformatf("read 0x%04x not acknowledged", address));
    end
  endtask

  // PROTOCOL MONITOR
  always @(negedge reg_clk) begin
    if (armed && reg_ack && (!reg_rst_n || release_edges < 2)) begin
      report("acknowledge high during reg_rst_n or in the cycle after it");
    end
    if (armed && reg_ack && !previous_ack && !previous_req && reg_rst_n) begin
      report("acknowledge raised with no request");
    end
    release_edges <= reg_rst_n ? release_edges + (release_edges < 2 ? 1 : 0) : 0;
    previous_ack <= reg_ack;
    previous_req <= reg_req;
    if (release_edges >= 2) begin
      armed <= 1'b1;
    end
  end

endmodule
