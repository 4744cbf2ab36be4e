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

  // Entry 0 is always the head, so the table compares straight from flops. The next state is
  // prepared both with and without a pop, because the pop settles late in the cycle.
  logic [LINK_DEPTH-1:0] filled_q;
  token_t                entry_q [LINK_DEPTH];

  logic [LINK_DEPTH-1:0] write_hold;
  logic [LINK_DEPTH-1:0] write_pop;
  logic [LINK_DEPTH-1:0] filled_hold;
  logic [LINK_DEPTH-1:0] filled_pop;

  // WRITE POSITION
  always_comb begin
    for (int k = 0; k < LINK_DEPTH; k++) begin
      if (k == 0) begin
        write_hold[k] = in_vld && !filled_q[k];
        write_pop[k] = in_vld && !filled_q[k + 1];
      end else if (k == LINK_DEPTH - 1) begin
        write_hold[k] = in_vld && !filled_q[k] && filled_q[k - 1];
        write_pop[k] = in_vld && filled_q[k];
      end else begin
        write_hold[k] = in_vld && !filled_q[k] && filled_q[k - 1];
        write_pop[k] = in_vld && !filled_q[k + 1] && filled_q[k];
      end
    end

    filled_hold = filled_q | write_hold;
    filled_pop = (filled_q >> 1) | write_pop;
  end

  // SHIFT AND WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_q <= '0;
    end else begin
      filled_q <= head_pop ? filled_pop : filled_hold;
    end
  end

  for (genvar k = 0; k < LINK_DEPTH; k++) begin : g_entry
    token_t entry_hold;
    token_t entry_pop;

    assign entry_hold = write_hold[k] ? in_tok : entry_q[k];

    if (k < LINK_DEPTH - 1) begin : g_shift
      assign entry_pop = write_pop[k] ? in_tok : entry_q[k + 1];
    end else begin : g_last
      assign entry_pop = write_pop[k] ? in_tok : entry_q[k];
    end

    always_ff @(posedge clk) begin
      entry_q[k] <= head_pop ? entry_pop : entry_hold;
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

  // A token written into an empty buffer and taken by the table at once has its credit on
  // the wire one cycle later, three cycles after the switch granted it.
  logic arrived;
  logic credit_due;

  always_ff @(posedge clk) begin
    arrived <= in_vld && !filled_q[0];
    credit_due <= arrived && head_pop;
  end

  credit_return: assert property (@(posedge clk) disable iff (!rst_n) !credit_due || in_crd);

  pop_needs_head: assert property (@(posedge clk) disable iff (!rst_n)
    !(head_pop && !filled_q[0]));

endmodule
