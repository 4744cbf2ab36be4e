// Reset synchronizers for the core and register-port domains.
module anvil_reset_sync (
  input  logic clk,
  input  logic rst_n,            // pin, asynchronous
  input  logic reg_clk,
  input  logic reg_rst_n,        // pin, asynchronous
  output logic core_rst_n,
  output logic reg_side_rst_n
);

  logic       core_pin_sync;
  logic [4:0] hold_count;
  logic       released;

  // CORE DOMAIN
  anvil_sync u_core_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(core_pin_sync)
  );

  // Hold the core in reset for 32 cycles after the synchronized pin rises
  always_ff @(posedge clk) begin
    if (!core_pin_sync) begin
      hold_count <= '0;
      released <= 1'b0;
    end else if (!released) begin
      hold_count <= hold_count + 5'd1;
      released <= (hold_count == 5'd31);
    end
  end

  // The AND takes the synchronizer output straight to the reset tree, so assertion costs no extra cycle
  assign core_rst_n = core_pin_sync & released;

  // REGISTER-PORT DOMAIN
  anvil_sync u_reg_sync (
    .clk(reg_clk),
    .rst_n(1'b1),
    .d(reg_rst_n),
    .q(reg_side_rst_n)
  );

endmodule
