// Result queue of one PE, sending each result to its destinations one token per cycle.
module anvil_output_queue
  import anvil_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [2:0]  tile_id,
  input  logic [3:0]  oldest,

  // a pick holds a place until the last token of its result is taken
  input  logic        reserve,
  output logic        space,         // a place for any pick
  output logic        space_old,     // a place for a pick of the oldest iteration

  input  logic        result_vld,
  input  logic [31:0] result_data,
  input  logic [3:0]  result_tag,
  input  dest_t       result_dest0,
  input  dest_t       result_dest1,

  output logic        sw_out_vld,
  output logic        sw_out_ext,
  output token_t      sw_out_tok,
  input  logic        sw_out_rdy,

  output logic        byp_out_vld,
  output logic        byp_out_pe,
  output token_t      byp_out_tok,
  input  logic        byp_out_rdy,

  output logic        busy,
  output logic [15:0] holds          // tags of the stored results
);

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  tag;
    dest_t       dest0;
    dest_t       dest1;
  } result_t;

  // STORAGE
  // A result is written to the lowest free entry, and its arrival order is kept beside it.
  result_t                                 store_q [OUTQ_PLACES];
  logic [OUTQ_PLACES-1:0]                  valid_q;
  logic [OUTQ_PLACES-1:0]                  sent0_q;     // dest0 of the result has been taken
  logic [OUTQ_PLACES-1:0]                  old_q;       // the result carries the oldest tag
  logic [OUTQ_PLACES-1:0][OUTQ_PLACES-1:0] before_q;    // [i][j] for i < j: entry i arrived first
  logic [OUTQ_PLACES-1:0]                  held_q;      // results in flight plus stored, as a thermometer

  // OUTPUT REGISTER
  // The register holds a copy of the next token of one stored result, which stays stored
  // until its last token is taken.
  logic                   out_vld_q;
  logic                   out_ext_q;
  logic                   out_byp_q;
  logic                   out_pe_q;
  token_t                 out_tok_q;
  logic [OUTQ_PLACES-1:0] out_entry_q;
  logic                   out_last_q;    // the token is the last of its result

  // RESULT WRITE
  // A STEER result that loses both destinations, or a slot with none, frees its place at once.
  logic                   write;
  logic                   drop;
  logic [OUTQ_PLACES-1:0] free;
  logic [OUTQ_PLACES-1:0] write_entry;

  assign write = result_vld && (result_dest0.en || result_dest1.en);
  assign drop = result_vld && !write;
  assign free = ~valid_q;
  assign write_entry = write ? free & (~free + 1'b1) : '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUTQ_PLACES; i++) begin
      if (write_entry[i]) begin
        store_q[i] <= '{data: result_data, tag: result_tag, dest0: result_dest0, dest1: result_dest1};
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
  // The oldest tag arrives late in the cycle, so each entry's class is registered and the
  // head is chosen from flops. The class then lags a change of the oldest tag by one cycle,
  // which only delays the priority of results that have just become the oldest.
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

  // HEAD TOKEN
  // The head is the next token not yet in the output register: of the oldest stored result of
  // the oldest iteration if there is one, else of the oldest stored result.
  logic [OUTQ_PLACES-1:0] in_register;
  logic [OUTQ_PLACES-1:0] avail;
  logic [OUTQ_PLACES-1:0] avail_old;
  logic [OUTQ_PLACES-1:0] candidate;
  logic [OUTQ_PLACES-1:0] head_sel;
  logic [OUTQ_PLACES-1:0] dest0_due;
  logic                   any_old;
  result_t                head;
  logic [7:0]             head_dst;
  logic                   head_ext;
  logic                   head_first;
  logic                   head_last;
  logic                   head_local;

  assign in_register = out_vld_q ? out_entry_q : '0;
  assign avail = valid_q & ~(out_last_q ? in_register : '0);
  assign avail_old = avail & old_q;
  assign any_old = avail_old != '0;
  assign candidate = any_old ? avail_old : avail;
  assign dest0_due = ~sent0_q & ~in_register;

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
    for (int i = 0; i < OUTQ_PLACES; i++) begin
      if (head_sel[i]) begin
        head = head | store_q[i];
      end
    end
  end

  assign head_first = head.dest0.en && (head_sel & dest0_due) != '0;
  assign head_dst = head_first ? head.dest0.dst : head.dest1.dst;
  assign head_ext = head_first ? head.dest0.ext : head.dest1.ext;
  assign head_last = !(head_first && head.dest1.en);
  assign head_local = !head_ext && head_dst[7:5] == tile_id;

  // HANDSHAKE
  // The switch ready follows the grant and the bypass ready follows the match decision of the
  // target PE, both late in the cycle. Every next state is prepared for both outcomes from
  // flops and early signals, and the ready only selects between the two just ahead of the
  // flops. An untaken token is replaced when a result of the oldest iteration waits behind it.
  logic nonempty;
  logic out_old;
  logic replace;
  logic ready;
  logic taken;
  logic load_held;

  assign nonempty = avail != '0;
  assign out_old = (out_entry_q & old_q) != '0;
  assign replace = out_vld_q && !out_old && any_old;
  assign ready = out_byp_q ? byp_out_rdy : sw_out_rdy;
  assign taken = out_vld_q && ready;
  assign load_held = out_vld_q ? replace : nonempty;

  // ENTRY RELEASE
  // A taken token frees its entry when it was the last of its result, else it marks dest0 sent.
  logic [OUTQ_PLACES-1:0] taken_last;
  logic [OUTQ_PLACES-1:0] taken_first;

  assign taken_last = out_last_q ? out_entry_q : '0;
  assign taken_first = out_last_q ? '0 : out_entry_q;

  // RESERVATIONS
  // Kept as a thermometer, so that the pick and the handshake, which both settle late, only
  // select between shifted copies. The handshake selects first and the pick last.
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
  // the register empty the two are equal. Reset clears both, so the select stays last.
  typedef struct packed {
    logic                   vld;
    logic                   ext;
    logic                   byp;
    logic                   pe;
    token_t                 tok;
    logic [OUTQ_PLACES-1:0] entry;
    logic                   last;
    logic [OUTQ_PLACES-1:0] valid;
    logic [OUTQ_PLACES-1:0] sent0;
    logic [OUTQ_PLACES-1:0] released;
  } state_t;

  state_t current;
  state_t loaded;
  state_t outcome [2];   // the waiting token stays (0) or is taken (1)
  state_t next;

  always_comb begin
    current = '{vld: out_vld_q, ext: out_ext_q, byp: out_byp_q, pe: out_pe_q, tok: out_tok_q,
                entry: out_entry_q, last: out_last_q, valid: valid_q, sent0: sent0_q,
                released: held_q};
    loaded = current;
    loaded.ext = head_ext;
    loaded.byp = head_local;
    loaded.pe = dst_pe(head_dst);
    loaded.tok = '{data: head.data, tag: head.tag, dst: head_dst};
    loaded.entry = head_sel;
    loaded.last = head_last;

    for (int took = 0; took < 2; took++) begin
      logic popped;

      popped = out_vld_q && took == 1;
      outcome[took] = (popped ? nonempty : load_held) ? loaded : current;
      outcome[took].vld = popped ? nonempty : out_vld_q || nonempty;
      outcome[took].valid = (popped ? valid_q & ~taken_last : valid_q) | write_entry;
      outcome[took].sent0 = (popped ? sent0_q | taken_first : sent0_q) & ~write_entry;
      outcome[took].released = release_held(held_q, popped && out_last_q, drop);

      if (!rst_n) begin
        {outcome[took].vld, outcome[took].ext, outcome[took].byp, outcome[took].pe} = 4'b0000;
        outcome[took].valid = '0;
        outcome[took].released = '0;
      end
    end
  end

  anvil_late_select #(
    .WIDTH($bits(state_t))
  ) u_next (
    .sel        (ready),
    .when_set   (outcome[1]),
    .when_clear (outcome[0]),
    .q          (next)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_vld_q <= next.vld;
    out_ext_q <= next.ext;
    out_byp_q <= next.byp;
    out_pe_q <= next.pe;
  end

  // The token bits sit behind their own gate, which opens while a token waits to be loaded.
  // The handshake settles too late for a gate enable, so it selects between the head and the
  // held token instead.
  logic out_clk;

  anvil_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (nonempty),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_tok_q <= next.tok;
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
    sent0_q <= next.sent0;
    held_q <= held_next;
  end

  // An ordinary pick leaves the last two places to the oldest iteration.
  assign space = !held_q[OUTQ_DEPTH-1];
  assign space_old = !held_q[OUTQ_PLACES-1];
  assign busy = held_q[0];

  // PORTS
  assign sw_out_vld = out_vld_q && !out_byp_q;
  assign sw_out_ext = out_ext_q;
  assign sw_out_tok = out_tok_q;
  assign byp_out_vld = out_vld_q && out_byp_q;
  assign byp_out_pe = out_pe_q;
  assign byp_out_tok = out_tok_q;

  // ASSERTIONS
  logic load;

  assign load = taken ? nonempty : load_held;

  load_when_stored: assert property (@(posedge clk) disable iff (!rst_n) !load || nonempty);

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(write && free == '0));

  reserve_with_space: assert property (@(posedge clk) disable iff (!rst_n)
    !(reserve && !space_old));

  held_covers_stored: assert property (@(posedge clk) disable iff (!rst_n)
    valid_q == '0 || held_q[$countones(valid_q) - 1]);

  register_is_stored: assert property (@(posedge clk) disable iff (!rst_n)
    !out_vld_q || (out_entry_q & valid_q) != '0);

  // The class of an entry follows the oldest tag one cycle late, so the check holds the tag still.
  logic [3:0] oldest_last;
  logic       replace_due;

  always_ff @(posedge clk) begin
    oldest_last <= oldest;
    replace_due <= out_vld_q && !taken && !out_old && any_old && oldest == oldest_last;
  end

  oldest_goes_first: assert property (@(posedge clk) disable iff (!rst_n)
    !replace_due || oldest != oldest_last || out_old);

endmodule
