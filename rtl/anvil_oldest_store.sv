// Operand store of a PE for the oldest unretired iteration, one place for each operand of each slot.
module anvil_oldest_store
  import anvil_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [SLOTS-1:0] slot_two,
  input  logic [SLOTS-1:0] slot_taginc,
  input  logic [SLOTS-1:0] slot_extra,  // both results return to this PE
  input  logic [15:0]      admit,
  input  logic [3:0]       oldest,
  input  logic             space,       // a queue place for any result
  input  logic             space_old,   // a queue place for a result of the oldest iteration

  // switch port
  input  logic             sw_write,
  input  logic [2:0]       sw_slot,
  input  logic             sw_b,
  input  logic [3:0]       sw_tag,
  input  logic [31:0]      sw_data,
  output logic             sw_room,

  // bypass port, which goes first
  input  logic             byp_write,
  input  logic [2:0]       byp_slot,
  input  logic             byp_b,
  input  logic [3:0]       byp_tag,
  input  logic [31:0]      byp_data,
  output logic             byp_room,

  // pick of a held slot
  output logic             ready,       // a slot can go in this cycle
  output logic [2:0]       ready_slot,
  output logic             ready_old,   // and its result belongs to the oldest iteration
  input  logic             pick,
  output logic [3:0]       pick_tag,
  output logic [31:0]      pick_a,      // or the held operands of the slot that a token completes
  output logic [31:0]      pick_b,      // operand B of a two-input slot

  // pick of a token as it is written
  output logic             byp_fires,   // the bypass token completes its slot and can go
  output logic             sw_fires,    // the switch token does so with a held operand
  output logic             sw_fires_with_byp, // or with the bypass token's operand
  input  logic             byp_pick,
  input  logic             sw_pick,

  output logic             occupied,
  output logic             conflict,    // a token met its operand already present
  output logic [15:0]      holds        // tags of the tokens held, TAGINC under its result's tag
);

  // PLACES
  logic [SLOTS-1:0] a_full_q;
  logic [SLOTS-1:0] b_full_q;
  logic [3:0]       tag_q [SLOTS];
  logic [31:0]      a_q [SLOTS];
  logic [31:0]      b_q [SLOTS];
  logic [SLOTS-1:0] taken;

  assign taken = a_full_q | b_full_q;

  // ROOM
  // A place takes one tag at a time. A TAGINC whose iteration has retired moves out of its place
  // into the slot's pending register (below), so a token of the new oldest iteration waits for
  // at most the cycle of that move.
  function automatic logic place_free(input logic [2:0] slot, input logic b, input logic [3:0] tag);
    return !taken[slot] || (tag_q[slot] == tag && !(b ? b_full_q[slot] : a_full_q[slot]));
  endfunction

  logic same_place;

  assign same_place = byp_write && byp_slot == sw_slot && byp_b == sw_b;
  assign byp_room = place_free(byp_slot, byp_b, byp_tag);
  assign sw_room = place_free(sw_slot, sw_b, sw_tag) && !same_place;
  assign conflict = (byp_write && !byp_room && taken[byp_slot] && tag_q[byp_slot] == byp_tag) ||
                    (sw_write && !place_free(sw_slot, sw_b, sw_tag) && taken[sw_slot] && tag_q[sw_slot] == sw_tag);

  // PENDING TAGINC
  // A TAGINC taken while its iteration was the oldest may still wait for a queue place when that
  // iteration retires. It then starts the oldest iteration, and a token of that iteration for the
  // same slot must not wait behind it, or the queues fill with results that it holds up. It moves
  // to a register of its own, which the retirement keeps free until it fires, because its result
  // counts for the oldest iteration. A TAGINC has one input, so its operand waits in the place's
  // unused operand B.
  logic [SLOTS-1:0] pending_q;
  logic [3:0]       pending_tag_q [SLOTS];
  logic [SLOTS-1:0] move;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      move[s] = a_full_q[s] && slot_taginc[s] && tag_q[s] != oldest && !pending_q[s];
    end
  end

  // READY
  // A held slot is ready from registered state. A TAGINC starts a younger iteration, so its result takes an ordinary queue place, and one
  // with two own results waits until that iteration is the oldest, because the store holds no
  // table entry for its second token. Pending TAGINCs go first.
  logic [SLOTS-1:0]   place_ready;
  logic [SLOTS-1:0]   place_old;
  logic [SLOTS-1:0]   pending_ready;
  logic [SLOTS-1:0]   pending_old;
  logic [2*SLOTS-1:0] candidate;
  logic [2*SLOTS-1:0] first_ready;
  logic [SLOTS-1:0]   place_pick;
  logic [SLOTS-1:0]   pending_pick;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      place_old[s] = (slot_taginc[s] ? tag_q[s] + 4'd1 : tag_q[s]) == oldest;
      place_ready[s] = a_full_q[s] && (b_full_q[s] || !slot_two[s]) && !move[s] &&
                       (!slot_taginc[s] || admit[tag_q[s]]) &&
                       (place_old[s] ? space || space_old : space && !slot_extra[s]);
      pending_old[s] = pending_tag_q[s] + 4'd1 == oldest;
      pending_ready[s] = pending_q[s] && admit[pending_tag_q[s]] &&
                         (pending_old[s] ? space || space_old : space && !slot_extra[s]);
    end
  end

  assign candidate = {place_ready, pending_ready};
  assign first_ready = candidate & (~candidate + 1'b1);
  assign pending_pick = first_ready[SLOTS-1:0];
  assign place_pick = first_ready[2*SLOTS-1:SLOTS];
  assign ready = candidate != '0;
  assign ready_old = |(place_pick & place_old) || |(pending_pick & pending_old);

  // The operands of a held slot, or else those of the slot that a token completes, which the
  // bypass token claims first. The claim is made before the PE knows where the token goes.
  logic             byp_claim;
  logic             sw_claim;
  logic [SLOTS-1:0] place_read;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      place_read[s] = ready ? place_pick[s] : byp_claim ? byp_slot == 3'(s) : sw_claim && sw_slot == 3'(s);
    end
  end

  always_comb begin
    ready_slot = '0;
    pick_tag = '0;
    pick_a = '0;
    pick_b = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (place_pick[s]) begin
        ready_slot = ready_slot | 3'(s);
        pick_tag = pick_tag | tag_q[s];
      end
      if (place_read[s]) begin
        pick_a = pick_a | a_q[s];
        pick_b = pick_b | b_q[s];
      end
      if (pending_pick[s]) begin
        ready_slot = ready_slot | 3'(s);
        pick_tag = pick_tag | pending_tag_q[s];
        pick_a = pick_a | b_q[s];
      end
    end
  end

  // SAME-CYCLE PICK
  // A token that completes its slot can go in the cycle in which it arrives, as a token that
  // allocates a table entry can. Whether it completes its slot and may go is decided here
  // before the PE knows where the token goes, to keep this off the compare path. Both tokens
  // of the store carry the oldest tag, so the switch token also completes a slot whose other
  // operand the bypass token brings in the same cycle. The switch token completes a slot with
  // a held operand only while the bypass token does not claim the operand read. A token that
  // is not picked is written, and its slot is ready from the next cycle.
  logic byp_other_full;
  logic sw_other_full;
  logic byp_old;
  logic sw_old;
  logic sw_may_go;

  assign byp_other_full = byp_b ? a_full_q[byp_slot] : b_full_q[byp_slot];
  assign sw_other_full = sw_b ? a_full_q[sw_slot] : b_full_q[sw_slot];
  assign byp_old = (slot_taginc[byp_slot] ? byp_tag + 4'd1 : byp_tag) == oldest;
  assign sw_old = (slot_taginc[sw_slot] ? sw_tag + 4'd1 : sw_tag) == oldest;
  assign byp_fires = byp_room && (!slot_two[byp_slot] || byp_other_full) &&
                     (!slot_taginc[byp_slot] || admit[byp_tag]) &&
                     (byp_old ? space || space_old : space && !slot_extra[byp_slot]);
  assign sw_may_go = (!slot_taginc[sw_slot] || admit[sw_tag]) &&
                     (sw_old ? space || space_old : space && !slot_extra[sw_slot]);
  assign byp_claim = byp_room && slot_two[byp_slot] && byp_other_full;
  assign sw_claim = !byp_claim && slot_two[sw_slot] && sw_other_full;
  assign sw_fires = place_free(sw_slot, sw_b, sw_tag) && (!slot_two[sw_slot] || sw_claim) && sw_may_go;
  assign sw_fires_with_byp = place_free(sw_slot, sw_b, sw_tag) && slot_two[sw_slot] && !sw_other_full &&
                             byp_room && byp_slot == sw_slot && byp_b != sw_b && sw_may_go;

  // WRITES
  // A token for a one-input slot is kept as operand A whatever its operand bit says. A token
  // that goes at once clears its slot, and so does the switch token for the bypass token's
  // operand that it takes.
  logic [SLOTS-1:0] sw_a_on;
  logic [SLOTS-1:0] sw_b_on;
  logic [SLOTS-1:0] byp_a_on;
  logic [SLOTS-1:0] byp_b_on;
  logic [SLOTS-1:0] cleared;
  logic [SLOTS-1:0] fired;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      byp_a_on[s] = byp_write && byp_room && byp_slot == 3'(s) && !(byp_b && slot_two[s]);
      byp_b_on[s] = byp_write && byp_room && byp_slot == 3'(s) && byp_b && slot_two[s];
      sw_a_on[s] = sw_write && sw_room && sw_slot == 3'(s) && !(sw_b && slot_two[s]);
      sw_b_on[s] = sw_write && sw_room && sw_slot == 3'(s) && sw_b && slot_two[s];
      cleared[s] = (pick && place_pick[s]) || move[s];
      fired[s] = (byp_pick && byp_slot == 3'(s)) || (sw_pick && sw_slot == 3'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_full_q <= '0;
      b_full_q <= '0;
    end else begin
      a_full_q <= (a_full_q | byp_a_on | sw_a_on) & ~cleared & ~fired;
      b_full_q <= (b_full_q | byp_b_on | sw_b_on) & ~cleared & ~fired;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= (pending_q | move) & ~(pick ? pending_pick : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (move[s]) begin
        pending_tag_q[s] <= tag_q[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (byp_a_on[s] || byp_b_on[s]) begin
        tag_q[s] <= byp_tag;
      end else if (sw_a_on[s] || sw_b_on[s]) begin
        tag_q[s] <= sw_tag;
      end
      if (byp_a_on[s]) begin
        a_q[s] <= byp_data;
      end else if (sw_a_on[s]) begin
        a_q[s] <= sw_data;
      end
      if (move[s]) begin
        b_q[s] <= a_q[s];
      end else if (byp_b_on[s]) begin
        b_q[s] <= byp_data;
      end else if (sw_b_on[s]) begin
        b_q[s] <= sw_data;
      end
    end
  end

  // STATUS
  assign occupied = taken != '0 || pending_q != '0;

  always_comb begin
    holds = '0;
    for (int s = 0; s < SLOTS; s++) begin
      holds = holds | tag_bit(taken[s], slot_taginc[s] ? tag_q[s] + 4'd1 : tag_q[s]) |
              tag_bit(pending_q[s], pending_tag_q[s] + 4'd1);
    end
  end

  // ASSERTIONS
  no_write_on_pick: assert property (@(posedge clk) disable iff (!rst_n)
    (cleared & (byp_a_on | byp_b_on | sw_a_on | sw_b_on)) == '0);

  fired_when_written: assert property (@(posedge clk) disable iff (!rst_n)
    !(byp_pick && !(byp_write && byp_room && byp_fires)) &&
    !(sw_pick && !(sw_write && sw_room && (sw_fires || (sw_fires_with_byp && byp_write)))));

  fired_after_held: assert property (@(posedge clk) disable iff (!rst_n)
    !((byp_pick || sw_pick) && (ready || pick)) && !(byp_pick && sw_pick));

  pending_is_taginc: assert property (@(posedge clk) disable iff (!rst_n)
    (pending_q & ~slot_taginc) == '0);

endmodule
