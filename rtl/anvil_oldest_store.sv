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

  // pick
  output logic             ready,       // a slot can go in this cycle
  output logic [2:0]       ready_slot,
  output logic             ready_old,   // and its result belongs to the oldest iteration
  input  logic             pick,
  output logic [3:0]       pick_tag,
  output logic [31:0]      pick_a,
  output logic [31:0]      pick_b,      // operand B of a two-input slot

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
  // A slot takes one tag at a time. A TAGINC of the retired iteration that still waits for its
  // next iteration keeps its slot, and a token of the new oldest iteration waits behind it.
  function automatic logic place_free(input logic [2:0] slot, input logic b, input logic [3:0] tag);
    return !taken[slot] || (tag_q[slot] == tag && !(b ? b_full_q[slot] : a_full_q[slot]));
  endfunction

  logic same_place;

  assign same_place = byp_write && byp_slot == sw_slot && byp_b == sw_b;
  assign byp_room = place_free(byp_slot, byp_b, byp_tag);
  assign sw_room = place_free(sw_slot, sw_b, sw_tag) && !same_place;
  assign conflict = (byp_write && !byp_room && taken[byp_slot] && tag_q[byp_slot] == byp_tag) ||
                    (sw_write && !place_free(sw_slot, sw_b, sw_tag) && taken[sw_slot] && tag_q[sw_slot] == sw_tag);

  // READY SLOTS
  // Taken from registered state only, so a token written in this cycle is picked from the next.
  // A TAGINC starts a younger iteration, so its result takes an ordinary queue place, and one
  // with two own results waits until that iteration is the oldest, because the store holds no
  // table entry for its second token.
  logic [SLOTS-1:0] slot_ready;
  logic [SLOTS-1:0] slot_old;
  logic [SLOTS-1:0] first_ready;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_old[s] = (slot_taginc[s] ? tag_q[s] + 4'd1 : tag_q[s]) == oldest;
      slot_ready[s] = a_full_q[s] && (b_full_q[s] || !slot_two[s]) && (!slot_taginc[s] || admit[tag_q[s]]) &&
                      (slot_old[s] ? space || space_old : space && !slot_extra[s]);
    end
  end

  assign first_ready = slot_ready & (~slot_ready + 1'b1);
  assign ready = slot_ready != '0;
  assign ready_old = |(first_ready & slot_old);

  always_comb begin
    ready_slot = '0;
    pick_tag = '0;
    pick_a = '0;
    pick_b = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (first_ready[s]) begin
        ready_slot = ready_slot | 3'(s);
        pick_tag = pick_tag | tag_q[s];
        pick_a = pick_a | a_q[s];
        pick_b = pick_b | b_q[s];
      end
    end
  end

  // WRITES
  // A token for a one-input slot is kept as operand A whatever its operand bit says.
  logic [SLOTS-1:0] sw_a_on;
  logic [SLOTS-1:0] sw_b_on;
  logic [SLOTS-1:0] byp_a_on;
  logic [SLOTS-1:0] byp_b_on;
  logic [SLOTS-1:0] cleared;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      byp_a_on[s] = byp_write && byp_room && byp_slot == 3'(s) && !(byp_b && slot_two[s]);
      byp_b_on[s] = byp_write && byp_room && byp_slot == 3'(s) && byp_b && slot_two[s];
      sw_a_on[s] = sw_write && sw_room && sw_slot == 3'(s) && !(sw_b && slot_two[s]);
      sw_b_on[s] = sw_write && sw_room && sw_slot == 3'(s) && sw_b && slot_two[s];
      cleared[s] = pick && first_ready[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_full_q <= '0;
      b_full_q <= '0;
    end else begin
      a_full_q <= (a_full_q | byp_a_on | sw_a_on) & ~cleared;
      b_full_q <= (b_full_q | byp_b_on | sw_b_on) & ~cleared;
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
      if (byp_b_on[s]) begin
        b_q[s] <= byp_data;
      end else if (sw_b_on[s]) begin
        b_q[s] <= sw_data;
      end
    end
  end

  // STATUS
  assign occupied = taken != '0;

  always_comb begin
    holds = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (taken[s]) begin
        holds[slot_taginc[s] ? tag_q[s] + 4'd1 : tag_q[s]] = 1'b1;
      end
    end
  end

  // ASSERTIONS
  no_write_on_pick: assert property (@(posedge clk) disable iff (!rst_n)
    (cleared & (byp_a_on | byp_b_on | sw_a_on | sw_b_on)) == '0);

endmodule
