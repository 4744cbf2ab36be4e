// Token buffer between the switch's L output and the matching table.
module anvil_pe_input_buffer
  import anvil_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] oldest,
  input  logic       in_vld,
  input  logic       in_old,        // the token takes the oldest-iteration entry
  input  token_t     in_tok,
  output logic       in_crd,
  output logic       in_old_crd,
  output logic       head_vld,
  output token_t     head_tok,
  input  logic       head_pop,
  output logic [15:0] holds          // tags of the tokens held
);

  localparam int PLACES = LINK_DEPTH + 1;

  // Place 0 is always the head, so the table compares straight from flops. The other places
  // keep arrival order. The token to present next is moved into place 0 as the next state is
  // formed: the oldest-iteration entry's token, else the first token tagged oldest, else the
  // earliest. The next state is prepared both with and without a pop, because the pop settles
  // late in the cycle.
  logic [PLACES-1:0] filled_q;
  logic [PLACES-1:0] old_q;       // the token holds the oldest-iteration entry
  token_t            entry_q [PLACES];

  // TAG COMPARE
  logic [PLACES-1:0] match;
  logic              in_match;

  always_comb begin
    for (int k = 0; k < PLACES; k++) begin
      match[k] = entry_q[k].tag == oldest;
    end
  end

  assign in_match = in_tok.tag == oldest;
  always_comb begin
    holds = '0;
    for (int k = 0; k < PLACES; k++) begin
      holds = holds | tag_bit(filled_q[k], entry_q[k].tag);
    end
  end

  // NEXT STATE, WITHOUT AND WITH A POP
  logic [1:0][PLACES-1:0] next_filled;
  logic [1:0][PLACES-1:0] next_old;
  token_t                 next_entry [2][PLACES];

  for (genvar c = 0; c < 2; c++) begin : g_case
    logic [PLACES-1:0] kept_filled;
    logic [PLACES-1:0] kept_old;
    logic [PLACES-1:0] kept_match;
    token_t kept_entry [PLACES];
    logic [PLACES-1:0] write;
    logic [PLACES-1:0] joined_filled;
    logic [PLACES-1:0] joined_old;
    logic [PLACES-1:0] joined_match;
    token_t joined_entry [PLACES];
    logic [PLACES-1:0] wanted;
    logic [PLACES-1:0] chosen;
    logic [PLACES-1:0] moved;

    // Entries left after the pop
    always_comb begin
      for (int k = 0; k < PLACES; k++) begin
        if (c == 0) begin
          kept_filled[k] = filled_q[k];
          kept_old[k] = old_q[k];
          kept_match[k] = match[k];
          kept_entry[k] = entry_q[k];
        end else if (k < PLACES - 1) begin
          kept_filled[k] = filled_q[k + 1];
          kept_old[k] = old_q[k + 1];
          kept_match[k] = match[k + 1];
          kept_entry[k] = entry_q[k + 1];
        end else begin
          kept_filled[k] = 1'b0;
          kept_old[k] = 1'b0;
          kept_match[k] = 1'b0;
          kept_entry[k] = entry_q[k];
        end
      end
    end

    // Arriving token behind them
    always_comb begin
      for (int k = 0; k < PLACES; k++) begin
        if (k == 0) begin
          write[k] = in_vld && !kept_filled[k];
        end else begin
          write[k] = in_vld && !kept_filled[k] && kept_filled[k - 1];
        end
        joined_filled[k] = kept_filled[k] || write[k];
        joined_old[k] = write[k] ? in_old : kept_old[k];
        joined_match[k] = write[k] ? in_match : kept_match[k];
        joined_entry[k] = write[k] ? in_tok : kept_entry[k];
      end
    end

    // Token to present, moved to place 0 with the earlier ones one place back
    assign wanted = ((joined_filled & joined_old) != '0) ? (joined_filled & joined_old) : (joined_filled & joined_match);
    assign chosen = (wanted != '0) ? (wanted & (~wanted + 1'b1)) : PLACES'(1);

    always_comb begin
      logic later;
      later = 1'b0;
      for (int k = PLACES - 1; k >= 0; k--) begin
        later = later || chosen[k];
        moved[k] = later && k != 0;
      end
    end

    always_comb begin
      next_filled[c][0] = joined_filled[0];
      next_old[c][0] = 1'b0;
      next_entry[c][0] = '0;
      for (int k = 0; k < PLACES; k++) begin
        if (chosen[k]) begin
          next_old[c][0] = next_old[c][0] | joined_old[k];
          next_entry[c][0] = next_entry[c][0] | joined_entry[k];
        end
      end

      for (int k = 1; k < PLACES; k++) begin
        next_filled[c][k] = joined_filled[k];
        next_old[c][k] = moved[k] ? joined_old[k - 1] : joined_old[k];
        next_entry[c][k] = moved[k] ? joined_entry[k - 1] : joined_entry[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_q <= '0;
    end else begin
      filled_q <= next_filled[head_pop];
    end
  end

  always_ff @(posedge clk) begin
    old_q <= next_old[head_pop];
    for (int k = 0; k < PLACES; k++) begin
      entry_q[k] <= next_entry[head_pop][k];
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_crd <= 1'b0;
      in_old_crd <= 1'b0;
    end else begin
      in_crd <= head_pop && !old_q[0];
      in_old_crd <= head_pop && old_q[0];
    end
  end

  assign head_vld = filled_q[0];
  assign head_tok = entry_q[0];

  // ASSERTIONS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_vld && !in_old && $countones(filled_q & ~old_q) == LINK_DEPTH && !(head_pop && !old_q[0])));

  no_old_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_vld && in_old && (filled_q & old_q) != '0 && !(head_pop && old_q[0])));

  // A token written into an empty buffer and taken by the table at once has its credit on
  // the wire one cycle later, three cycles after the switch granted it.
  logic arrived;
  logic arrived_old;
  logic credit_due;
  logic old_credit_due;

  always_ff @(posedge clk) begin
    arrived <= in_vld && !filled_q[0];
    arrived_old <= in_old;
    credit_due <= arrived && !arrived_old && head_pop;
    old_credit_due <= arrived && arrived_old && head_pop;
  end

  credit_return: assert property (@(posedge clk) disable iff (!rst_n) !credit_due || in_crd);

  old_credit_return: assert property (@(posedge clk) disable iff (!rst_n) !old_credit_due || in_old_crd);

  pop_needs_head: assert property (@(posedge clk) disable iff (!rst_n)
    !(head_pop && !filled_q[0]));

endmodule
