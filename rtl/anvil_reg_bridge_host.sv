// Register-port side of the bridge, four-phase handshake on reg_clk.
module anvil_reg_bridge_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,       // synchronized register-port reset
  input  logic        reg_rst_pin_n,   // the pin itself
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,         // level to the core side
  output logic        request_we,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_acknowledge, // level from the core side
  input  logic        core_ready,       // low while the core is in reset
  input  logic [31:0] core_rdata        // stable while core_acknowledge is high
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    ACKED
  } state_t;

  state_t     state;
  logic       acked;
  logic       request_in;
  logic [2:0] settle_count;
  logic       settled;
  logic       acknowledge_sync;
  logic       core_ready_sync;
  logic       hold_clk;

  // SYNCHRONIZERS
  anvil_sync u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(core_acknowledge),
    .q(acknowledge_sync)
  );

  anvil_sync u_ready_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(core_ready),
    .q(core_ready_sync)
  );

  // After a reset of this side alone the core may still raise and drop the acknowledge
  // of the access it had in flight. Wait seven cycles before starting a new access so
  // that a late acknowledge is never taken for the new one.
  assign settled = (settle_count == 3'd7);

  // HANDSHAKE
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      request_in <= 1'b0;
      settle_count <= '0;
      request <= 1'b0;
      acked <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request_in <= reg_req;

      if (!settled) begin
        settle_count <= settle_count + 3'd1;
      end

      case (state)
        IDLE: begin
          if (request_in && settled && core_ready_sync && !acknowledge_sync) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        // A core reset ends the access with zero data, ahead of a late acknowledge
        WAIT_ACK: begin
          if (!core_ready_sync) begin
            request <= 1'b0;
            acked <= 1'b1;
            reg_rdata <= '0;
            state <= ACKED;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            acked <= 1'b1;
            reg_rdata <= core_rdata;
            state <= ACKED;
          end
        end

        default: begin
          if (!request_in) begin
            acked <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The pin gates the acknowledge, so it falls with reg_rst_n at once rather than two
  // edges later through the synchronizer. The synchronized reset gates it as well, because
  // an acknowledge that crosses while the pin is low can set acked before the reset reaches
  // the handshake, and only the synchronized reset clears it.
  assign reg_ack = acked && reg_rst_pin_n && reg_rst_n;

  // REQUEST HOLD
  // Held while request is high, so the core side samples them as qualified data.
  anvil_clock_gate u_hold_gate (
    .clk(reg_clk),
    .enable((state == IDLE) || !reg_rst_n),
    .test_enable(test_mode),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_we <= reg_we;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

endmodule
