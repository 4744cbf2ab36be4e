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
  // The bypass ready comes from the match decision of the target PE, late in the cycle. Every
  // next state is prepared for both outcomes and the handshake only selects between them. An
  // untaken token is replaced when a result of the oldest iteration waits behind it.
  logic nonempty;
  logic out_old;
  logic replace;
  logic taken;
  logic load_taken;
  logic load_held;
  logic load;

  assign nonempty = avail != '0;
  assign out_old = (out_entry_q & old_q) != '0;
  assign replace = out_vld_q && !out_old && any_old;
  assign taken = out_vld_q && (out_byp_q ? byp_out_rdy : sw_out_rdy);
  assign load_taken = nonempty;
  assign load_held = out_vld_q ? replace : nonempty;
  assign load = taken ? load_taken : load_held;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_vld_q <= 1'b0;
      out_ext_q <= 1'b0;
      out_byp_q <= 1'b0;
      out_pe_q <= 1'b0;
    end else begin
      out_vld_q <= taken ? nonempty : out_vld_q || nonempty;
      if (load) begin
        out_ext_q <= head_ext;
        out_byp_q <= head_local;
        out_pe_q <= dst_pe(head_dst);
      end
    end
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
    if (load) begin
      out_tok_q <= '{data: head.data, tag: head.tag, dst: head_dst};
      out_entry_q <= head_sel;
      out_last_q <= head_last;
    end
  end

  // ENTRY STATE
  // A taken token frees its entry when it was the last of its result, else it marks dest0 sent.
  logic [OUTQ_PLACES-1:0] taken_last;
  logic [OUTQ_PLACES-1:0] taken_first;

  assign taken_last = out_last_q ? out_entry_q : '0;
  assign taken_first = out_last_q ? '0 : out_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (taken ? valid_q & ~taken_last : valid_q) | write_entry;
    end
  end

  always_ff @(posedge clk) begin
    sent0_q <= (taken ? sent0_q | taken_first : sent0_q) & ~write_entry;
  end

  // RESERVATIONS
  // Kept as a thermometer, so that the pick and the handshake, which both settle late, only
  // select between shifted copies.
  function automatic logic [OUTQ_PLACES-1:0] release_held(input logic [OUTQ_PLACES-1:0] held,
                                                          input logic popped, input logic dropped);
    case ({popped, dropped})
      2'b00: return held;
      2'b11: return held >> 2;
      default: return held >> 1;
    endcase
  endfunction

  logic [OUTQ_PLACES-1:0] held_taken;
  logic [OUTQ_PLACES-1:0] held_kept;
  logic [OUTQ_PLACES-1:0] held_released;
  logic [OUTQ_PLACES-1:0] held_next;

  assign held_taken = release_held(held_q, out_last_q, drop);
  assign held_kept = release_held(held_q, 1'b0, drop);
  assign held_released = taken ? held_taken : held_kept;
  assign held_next = reserve ? {held_released[OUTQ_PLACES-2:0], 1'b1} : held_released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      held_q <= held_next;
    end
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
