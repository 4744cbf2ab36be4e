// DEST read of the operand register's slot: an AND-OR over the slots, selected by the slot
// decoded behind the register. It is a module of its own, kept as a level of hierarchy in
// synthesis, so that the mux is built from the decoded selects alone and each slot flop drives
// only the decoder in front of it.
module anvil_dest_read #(
  parameter int SLOTS = 8,
  parameter int WIDTH = 20
) (
  input  logic [SLOTS-1:0]            sel,    // one-hot slot
  input  logic [SLOTS-1:0][WIDTH-1:0] dest,   // DEST word of each slot
  output logic [WIDTH-1:0]            q
);

  always_comb begin
    q = '0;
    for (int s = 0; s < SLOTS; s++) begin
      q = q | (dest[s] & {WIDTH{sel[s]}});
    end
  end

endmodule
