// Input buffer of one token link, with three ordinary entries and one oldest-iteration entry.
module anvil_link_buffer
  import anvil_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] oldest_last,    // oldest as registered a cycle ago
  input  logic       push,
  input  logic       push_old,       // the token takes the oldest-iteration entry
  input  logic       push_ext,
  input  token_t     push_tok,
  input  logic       pop,
  output logic       head_vld,
  output logic       head_old,       // the head sits in the oldest-iteration entry
  output logic       head_oldest,    // the head is a token of the oldest iteration
  output logic       head_ext,
  output token_t     head_tok,
  output logic [15:0] holds          // tags of the tokens held
);

  localparam int LAST = LINK_DEPTH - 1;

  // Ordinary entries are kept in arrival order from entry 0, so a pop from the middle moves the
  // later entries down.
  logic                  old_filled;
  logic                  old_ext;
  token_t                old_tok;
  logic [LINK_DEPTH-1:0] filled;
  logic [LINK_DEPTH-1:0] entry_ext;
  token_t                entry_tok [LINK_DEPTH];

  // TAG COMPARE
  // The presentation compares with the oldest tag of the last cycle, because the current one
  // arrives late in the cycle. A token that has just become one of the oldest iteration is
  // presented a cycle later, and until then it is sent as an ordinary token.
  logic                  old_late_match;
  logic [LINK_DEPTH-1:0] entry_late_match;

  assign old_late_match = old_tok.tag == oldest_last;

  always_comb begin
    for (int k = 0; k < LINK_DEPTH; k++) begin
      entry_late_match[k] = entry_tok[k].tag == oldest_last;
    end
  end

  always_comb begin
    holds = tag_bit(old_filled, old_tok.tag);
    for (int k = 0; k < LINK_DEPTH; k++) begin
      holds = holds | tag_bit(filled[k], entry_tok[k].tag);
    end
  end

  // PRESENTATION
  logic [LINK_DEPTH-1:0] candidate;
  logic [LINK_DEPTH-1:0] head_select;

  assign candidate = filled & entry_late_match;
  assign head_select = (candidate != '0) ? (candidate & (~candidate + 1'b1)) : LINK_DEPTH'(filled[0]);

  always_comb begin
    head_ext = 1'b0;
    head_tok = '0;
    for (int k = 0; k < LINK_DEPTH; k++) begin
      if (head_select[k]) begin
        head_ext = head_ext | entry_ext[k];
        head_tok = head_tok | entry_tok[k];
      end
    end
    if (old_filled) begin
      head_ext = old_ext;
      head_tok = old_tok;
    end
  end

  assign head_vld = old_filled || filled[0];
  assign head_old = old_filled;
  assign head_oldest = old_filled ? old_late_match : (candidate != '0);

  // OLDEST-ITERATION ENTRY
  logic push_ordinary;
  logic push_oldest_entry;

  assign push_ordinary = push && !push_old;
  assign push_oldest_entry = push && push_old;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_filled <= 1'b0;
    end else begin
      old_filled <= (old_filled && !pop) || push_oldest_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (push_oldest_entry) begin
      old_ext <= push_ext;
      old_tok <= push_tok;
    end
  end

  // ORDINARY ENTRIES
  logic                  removed;
  logic [LINK_DEPTH-1:0] shift;
  logic [LINK_DEPTH-1:0] filled_kept;
  logic [LINK_DEPTH-1:0] write;

  always_comb begin
    removed = 1'b0;
    for (int k = 0; k < LINK_DEPTH; k++) begin
      removed = removed || head_select[k];
      shift[k] = pop && !old_filled && removed;
    end

    for (int k = 0; k < LINK_DEPTH; k++) begin
      if (k == LAST) begin
        filled_kept[k] = filled[k] && !shift[k];
      end else begin
        filled_kept[k] = shift[k] ? filled[k + 1] : filled[k];
      end
    end

    for (int k = 0; k < LINK_DEPTH; k++) begin
      if (k == 0) begin
        write[k] = push_ordinary && !filled_kept[k];
      end else begin
        write[k] = push_ordinary && !filled_kept[k] && filled_kept[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= filled_kept | write;
    end
  end

  for (genvar k = 0; k < LINK_DEPTH; k++) begin : g_entry
    if (k < LAST) begin : g_move
      always_ff @(posedge clk) begin
        if (write[k]) begin
          entry_ext[k] <= push_ext;
          entry_tok[k] <= push_tok;
        end else if (shift[k]) begin
          entry_ext[k] <= entry_ext[k + 1];
          entry_tok[k] <= entry_tok[k + 1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (write[k]) begin
          entry_ext[k] <= push_ext;
          entry_tok[k] <= push_tok;
        end
      end
    end
  end

  // CHECKS
  // The sender holds no credit for a full entry, even when an entry leaves in the same cycle.
  overflow : assert property (@(posedge clk) disable iff (!rst_n) !(push_ordinary && filled[LAST]));
  old_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(push_oldest_entry && old_filled));
  underflow : assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_vld));

endmodule
