// Identical copies of a registered control, one per group of datapath sinks.
module anvil_exec_copy #(
  parameter int WIDTH = 1,
  parameter int COPIES = 2
) (
  input  logic                         clk,
  input  logic [WIDTH-1:0]             d,
  output logic [COPIES-1:0][WIDTH-1:0] q
);

  // Each copy has its own always_ff with (* keep *), because synthesis would otherwise merge
  // the copies back into one flop with the whole fanout.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *) always_ff @(posedge clk) begin
      q[copy] <= d;
    end
  end

endmodule
