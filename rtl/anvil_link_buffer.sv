// Three-entry input buffer of one token link.
module anvil_link_buffer
  import anvil_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  input  logic   push,
  input  logic   push_ext,
  input  token_t push_tok,
  input  logic   pop,
  output logic   head_vld,
  output logic   head_ext,
  output token_t head_tok
);

  logic [1:0] read_index;
  logic [1:0] write_index;
  logic [1:0] count;
  logic [LINK_DEPTH-1:0] entry_ext;
  token_t entry_tok [LINK_DEPTH];

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'(LINK_DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 2'd0;
      write_index <= 2'd0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entry_ext[write_index] <= push_ext;
      entry_tok[write_index] <= push_tok;
    end
  end

  assign head_vld = (count != 2'd0);
  assign head_ext = entry_ext[read_index];
  assign head_tok = entry_tok[read_index];

  // CHECKS
  // The sender holds no credit for a full buffer, even when an entry leaves in the same cycle.
  overflow : assert property (@(posedge clk) disable iff (!rst_n) !(push && count == 2'(LINK_DEPTH)));
  underflow : assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == 2'd0));

endmodule
