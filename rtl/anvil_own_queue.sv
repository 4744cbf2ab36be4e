// Result queue for the tokens a PE sends back into its own matching table.
module anvil_own_queue
  import anvil_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [3:0]  oldest,

  // a pick with an own destination holds a place until the last own token of its result is taken
  input  logic        reserve,
  output logic        space,          // a place for any pick
  output logic        space_old,      // a place for a pick of the oldest iteration

  input  logic        result_vld,
  input  logic [31:0] result_data,
  input  logic [3:0]  result_tag,
  input  logic        result_send0,
  input  logic [7:0]  result_dst0,
  input  logic        result_send1,
  input  logic [7:0]  result_dst1,
  input  logic        result_held,    // the second token has a held table entry

  output logic        out_vld,
  output token_t      out_tok,
  output logic        out_second,     // second token of a result that sends both here
  output logic        out_held,
  input  logic        out_rdy,

  output logic        pending,        // an own result is in execute or in the queue
  output logic [15:0] holds           // tags of the stored results
);

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  tag;
    logic        send0;
    logic        send1;
    logic [7:0]  dst0;
    logic [7:0]  dst1;
    logic        held;
  } result_t;

  // STORAGE
  result_t                                 store_q [OUTQ_PLACES];
  logic [OUTQ_PLACES-1:0]                  valid_q;
  logic [OUTQ_PLACES-1:0]                  old_q;       // the result carries the oldest tag
  logic [OUTQ_PLACES-1:0][OUTQ_PLACES-1:0] before_q;    // [i][j] for i < j: entry i arrived first
  logic [OUTQ_PLACES-1:0]                  held_q;      // results in flight plus stored, as a thermometer

  // OUTPUT REGISTER
  // A copy of the next token of one stored result. The second token of a result that sends
  // both here is loaded as soon as the first is taken, so the table sees the two in a row.
  logic [OUTQ_PLACES-1:0] out_entry_q;
  logic                   out_last_q;   // the token is the last of its result

  // RESULT WRITE
  // A STEER whose selected destination is not this PE frees its place at once.
  logic                   write;
  logic                   drop;
  logic [OUTQ_PLACES-1:0] free;
  logic [OUTQ_PLACES-1:0] write_entry;

  assign write = result_vld && (result_send0 || result_send1);
  assign drop = result_vld && !write;
  assign free = ~valid_q;
  assign write_entry = write ? free & (~free + 1'b1) : '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUTQ_PLACES; i++) begin
      if (write_entry[i]) begin
        store_q[i] <= '{data: result_data, tag: result_tag, send0: result_send0, send1: result_send1,
                        dst0: result_dst0, dst1: result_dst1, held: result_held};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUTQ_PLACES; i++) begin
      for (int j = i + 1; j < OUTQ_PLACES; j++) begin
        if (write_entry[j]) begin
          before_q[i][j] <= 1'b1;
        end else if (write_entry[i]) begin
          before_q[i][j] <= 1'b0;
        end
      end
    end
  end

  // OLDEST ITERATION
  // Registered per entry like the output queue, because the oldest tag arrives late.
  logic [OUTQ_PLACES-1:0] tag_oldest;
  logic                   result_oldest;

  assign result_oldest = result_tag == oldest;

  always_comb begin
    for (int i = 0; i < OUTQ_PLACES; i++) begin
      tag_oldest[i] = store_q[i].tag == oldest;
    end
  end

  always_ff @(posedge clk) begin
    old_q <= (write_entry & {OUTQ_PLACES{result_oldest}}) | (~write_entry & tag_oldest);
  end

  always_comb begin
    holds = '0;
    for (int i = 0; i < OUTQ_PLACES; i++) begin
      holds = holds | tag_bit(valid_q[i], store_q[i].tag);
    end
  end

  // HEAD RESULT
  // The oldest stored result of the oldest iteration if there is one, else the oldest stored
  // result, leaving out the result in the output register.
  logic [OUTQ_PLACES-1:0] avail;
  logic [OUTQ_PLACES-1:0] avail_old;
  logic [OUTQ_PLACES-1:0] candidate;
  logic [OUTQ_PLACES-1:0] head_sel;
  logic                   any_old;
  result_t                head;
  logic                   head_last;
  logic [7:0]             head_dst;
  token_t                 head_tok;
  logic [7:0]             second_dst;
  token_t                 second_tok;

  assign avail = valid_q & ~(out_vld ? out_entry_q : '0);
  assign avail_old = avail & old_q;
  assign any_old = avail_old != '0;
  assign candidate = any_old ? avail_old : avail;

  // first candidate by arrival
  always_comb begin
    for (int i = 0; i < OUTQ_PLACES; i++) begin
      head_sel[i] = candidate[i];
      for (int j = 0; j < OUTQ_PLACES; j++) begin
        if (j < i && candidate[j] && before_q[j][i]) begin
          head_sel[i] = 1'b0;
        end
        if (j > i && candidate[j] && !before_q[i][j]) begin
          head_sel[i] = 1'b0;
        end
      end
    end
  end

  // one-hot read
  always_comb begin
    head = '0;
    second_dst = '0;
    for (int i = 0; i < OUTQ_PLACES; i++) begin
      if (head_sel[i]) begin
        head = head | store_q[i];
      end
      if (out_entry_q[i]) begin
        second_dst = second_dst | store_q[i].dst1;
      end
    end
  end

  assign head_dst = head.send0 ? head.dst0 : head.dst1;
  assign head_last = !(head.send0 && head.send1);
  assign head_tok = '{data: head.data, tag: head.tag, dst: head_dst};
  assign second_tok = '{data: out_tok.data, tag: out_tok.tag, dst: second_dst};

  // HANDSHAKE
  // The ready comes from the match decision late in the cycle, so every next state is
  // prepared for both outcomes and the ready only selects between the two. An untaken token
  // other than a second one is replaced when a result of the oldest iteration waits behind it.
  logic   nonempty;
  logic   out_old;
  logic   replace;
  logic   taken;
  logic   load_held;
  token_t next_tok;

  assign nonempty = avail != '0;
  assign out_old = (out_entry_q & old_q) != '0;
  assign replace = out_vld && !out_second && !out_old && any_old;
  assign taken = out_vld && out_rdy;
  assign load_held = out_vld ? replace : nonempty;
  assign next_tok = out_last_q ? head_tok : second_tok;

  // RESERVATIONS
  // The handshake selects first and the pick last.
  function automatic logic [OUTQ_PLACES-1:0] release_held(input logic [OUTQ_PLACES-1:0] held,
                                                          input logic popped, input logic dropped);
    case ({popped, dropped})
      2'b00: return held;
      2'b11: return held >> 2;
      default: return held >> 1;
    endcase
  endfunction

  // NEXT STATE
  // Both outcomes are worked out from the state alone, and the ready picks one of them. With
  // the register empty the two are equal. Reset clears both, so the select stays last. The
  // token bits take only their load controls from this select, to avoid a second copy of the
  // token.
  typedef struct packed {
    logic                   vld;
    logic                   second;
    logic                   held;
    logic                   load;
    logic                   popped;
    logic [OUTQ_PLACES-1:0] entry;
    logic                   last;
    logic [OUTQ_PLACES-1:0] valid;
    logic [OUTQ_PLACES-1:0] released;
  } state_t;

  state_t outcome [2];   // the waiting token stays (0) or is taken (1)
  state_t next;

  always_comb begin
    for (int took = 0; took < 2; took++) begin
      logic popped;
      logic load;

      popped = out_vld && took == 1;
      load = popped ? !out_last_q || nonempty : load_held;
      outcome[took] = '{vld: popped ? !out_last_q || nonempty : out_vld || nonempty,
                        second: out_second, held: out_held, load: load, popped: popped,
                        entry: out_entry_q, last: out_last_q,
                        valid: (popped && out_last_q ? valid_q & ~out_entry_q : valid_q) | write_entry,
                        released: release_held(held_q, popped && out_last_q, drop)};
      if (load) begin
        outcome[took].second = popped && !out_last_q;
        if (out_last_q) begin
          outcome[took].held = head.held;
        end
        if (!popped || out_last_q) begin
          outcome[took].entry = head_sel;
        end
        outcome[took].last = (popped && !out_last_q) || head_last;
      end

      if (!rst_n) begin
        {outcome[took].vld, outcome[took].second, outcome[took].held} = 3'b000;
        outcome[took].valid = '0;
        outcome[took].released = '0;
      end
    end
  end

  anvil_late_select #(
    .WIDTH($bits(state_t))
  ) u_next (
    .sel        (out_rdy),
    .when_set   (outcome[1]),
    .when_clear (outcome[0]),
    .q          (next)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_vld <= next.vld;
    out_second <= next.second;
    out_held <= next.held;
  end

  logic out_clk;

  anvil_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (nonempty || (out_vld && !out_last_q)),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (next.load) begin
      out_tok <= next.popped ? next_tok : head_tok;
    end
    out_entry_q <= next.entry;
    out_last_q <= next.last;
  end

  // ENTRY STATE
  logic [OUTQ_PLACES-1:0] held_next;

  // A reservation fills the lowest place, except during reset.
  anvil_late_select #(
    .WIDTH(OUTQ_PLACES)
  ) u_reserve (
    .sel        (reserve),
    .when_set   ({next.released[OUTQ_PLACES-2:0], rst_n}),
    .when_clear (next.released),
    .q          (held_next)
  );

  always_ff @(posedge clk) begin
    valid_q <= next.valid;
    held_q <= held_next;
  end

  assign space = !held_q[OUTQ_DEPTH-1];
  assign space_old = !held_q[OUTQ_PLACES-1];
  assign pending = held_q[0];

  // ASSERTIONS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(write && free == '0));

  reserve_with_space: assert property (@(posedge clk) disable iff (!rst_n)
    !(reserve && !space_old));

  result_has_place: assert property (@(posedge clk) disable iff (!rst_n)
    !result_vld || (free != '0 && held_q[$countones(valid_q)]));

  held_covers_stored: assert property (@(posedge clk) disable iff (!rst_n)
    valid_q == '0 || held_q[$countones(valid_q) - 1]);

  register_is_stored: assert property (@(posedge clk) disable iff (!rst_n)
    !out_vld || (out_entry_q & valid_q) != '0);

  logic [3:0] oldest_last;
  logic       second_due;
  logic       replace_due;

  always_ff @(posedge clk) begin
    oldest_last <= oldest;
    second_due <= taken && !out_last_q;
    replace_due <= out_vld && !taken && !out_second && !out_old && any_old && oldest == oldest_last;
  end

  second_follows_first: assert property (@(posedge clk) disable iff (!rst_n)
    !second_due || (out_vld && out_second));

  // The class of an entry follows the oldest tag one cycle late, so the check holds the tag still.
  oldest_goes_first: assert property (@(posedge clk) disable iff (!rst_n)
    !replace_due || oldest != oldest_last || out_old);

endmodule
