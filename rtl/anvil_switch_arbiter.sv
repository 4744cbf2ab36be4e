// Round-robin arbiter with a one-hot grant.
module anvil_switch_arbiter #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] last;       // one-hot, last requester served
  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;

  assign above_last = ~(last | (last - WIDTH'(1)));
  assign masked = request & above_last;
  assign grant = (masked != '0) ? (masked & (~masked + WIDTH'(1))) : (request & (~request + WIDTH'(1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= WIDTH'(1) << (WIDTH - 1);
    end else if (request != '0) begin
      last <= grant;
    end
  end

endmodule
