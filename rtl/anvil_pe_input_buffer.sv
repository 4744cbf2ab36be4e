// Three-entry token buffer between the switch's L output and the matching table.
module anvil_pe_input_buffer
  import anvil_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  input  logic   in_vld,
  input  token_t in_tok,
  output logic   in_crd,
  output logic   head_vld,
  output token_t head_tok,
  input  logic   head_pop
);

  // Entry 0 is always the head, so the table compares straight from flops.
  logic [LINK_DEPTH-1:0] filled_q;
  token_t                entry_q [LINK_DEPTH];

  logic [LINK_DEPTH-1:0] kept;
  logic [LINK_DEPTH-1:0] write_here;

  // SHIFT AND WRITE
  always_comb begin
    for (int k = 0; k < LINK_DEPTH; k++) begin
      if (k == LINK_DEPTH - 1) begin
        kept[k] = filled_q[k] && !head_pop;
      end else begin
        kept[k] = head_pop ? filled_q[k + 1] : filled_q[k];
      end
    end

    for (int k = 0; k < LINK_DEPTH; k++) begin
      if (k == 0) begin
        write_here[k] = in_vld && !kept[k];
      end else begin
        write_here[k] = in_vld && !kept[k] && kept[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_q <= '0;
    end else begin
      filled_q <= kept | write_here;
    end
  end

  for (genvar k = 0; k < LINK_DEPTH; k++) begin : g_entry
    if (k < LINK_DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (write_here[k]) begin
          entry_q[k] <= in_tok;
        end else if (head_pop) begin
          entry_q[k] <= entry_q[k + 1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (write_here[k]) begin
          entry_q[k] <= in_tok;
        end
      end
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_crd <= 1'b0;
    end else begin
      in_crd <= head_pop;
    end
  end

  assign head_vld = filled_q[0];
  assign head_tok = entry_q[0];

  // ASSERTIONS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_vld && filled_q[LINK_DEPTH - 1] && !head_pop));

  pop_needs_head: assert property (@(posedge clk) disable iff (!rst_n)
    !(head_pop && !filled_q[0]));

endmodule
