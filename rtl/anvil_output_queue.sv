// Result queue of one PE, sending each result to its destinations one token per cycle.
module anvil_output_queue
  import anvil_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [2:0]  tile_id,

  // a pick holds a place until its result leaves the queue
  input  logic        reserve,
  output logic        space,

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

  output logic        busy
);

  localparam int PTR_W = $clog2(OUTQ_DEPTH);
  localparam int COUNT_W = $clog2(OUTQ_DEPTH + 1);

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  tag;
    dest_t       dest0;
    dest_t       dest1;
  } result_t;

  // STORAGE
  result_t            store_q [OUTQ_DEPTH];
  logic [PTR_W-1:0]   write_ptr_q;
  logic [PTR_W-1:0]   read_ptr_q;
  logic [COUNT_W-1:0] stored_q;
  logic [OUTQ_DEPTH-1:0] held_q;    // results in flight plus stored, as a thermometer
  logic               head_sent0_q;  // dest0 of the head result has left

  // OUTPUT REGISTER
  logic   out_vld_q;
  logic   out_ext_q;
  logic   out_byp_q;
  logic   out_pe_q;
  token_t out_tok_q;

  // RESULT WRITE
  // A STEER result that loses both destinations, or a slot with none, frees its place at once.
  logic   write;
  logic   drop;

  assign write = result_vld && (result_dest0.en || result_dest1.en);
  assign drop = result_vld && !write;

  always_ff @(posedge clk) begin
    if (write) begin
      store_q[write_ptr_q] <= '{data: result_data, tag: result_tag, dest0: result_dest0, dest1: result_dest1};
    end
  end

  // HEAD TOKEN
  result_t    head;
  logic [7:0] head_dst;
  logic       head_ext;
  logic       head_first;
  logic       head_last;
  logic       head_local;

  assign head = store_q[read_ptr_q];
  assign head_first = head.dest0.en && !head_sent0_q;
  assign head_dst = head_first ? head.dest0.dst : head.dest1.dst;
  assign head_ext = head_first ? head.dest0.ext : head.dest1.ext;
  assign head_last = !(head_first && head.dest1.en);
  assign head_local = !head_ext && head_dst[7:5] == tile_id;

  // HANDSHAKE
  // The bypass ready comes from the match decision of the target PE, late in the cycle. Every
  // next state is prepared for both outcomes and the handshake only selects between them.
  logic nonempty;
  logic taken;
  logic load_taken;
  logic load_held;
  logic pop_taken;
  logic pop_held;
  logic load;

  assign nonempty = stored_q != '0;
  assign taken = out_vld_q && (out_byp_q ? byp_out_rdy : sw_out_rdy);
  assign load_taken = nonempty;
  assign load_held = nonempty && !out_vld_q;
  assign pop_taken = load_taken && head_last;
  assign pop_held = load_held && head_last;
  assign load = taken ? load_taken : load_held;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_vld_q <= 1'b0;
      out_ext_q <= 1'b0;
      out_byp_q <= 1'b0;
      out_pe_q <= 1'b0;
      head_sent0_q <= 1'b0;
    end else begin
      out_vld_q <= taken ? nonempty : out_vld_q || nonempty;
      if (load) begin
        out_ext_q <= head_ext;
        out_byp_q <= head_local;
        out_pe_q <= dst_pe(head_dst);
        head_sent0_q <= !head_last;
      end
    end
  end

  // The token bits sit behind their own gate, which opens while the queue holds a token. The
  // handshake settles too late for a gate enable, so it selects between the head and the held
  // token instead.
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
    end
  end

  // POINTERS AND COUNTS
  logic [PTR_W-1:0]   read_ptr_inc;
  logic [COUNT_W-1:0] stored_taken;
  logic [COUNT_W-1:0] stored_held;

  assign read_ptr_inc = read_ptr_q == PTR_W'(OUTQ_DEPTH - 1) ? '0 : read_ptr_q + 1'b1;
  assign stored_taken = stored_q + COUNT_W'(write) - COUNT_W'(pop_taken);
  assign stored_held = stored_q + COUNT_W'(write) - COUNT_W'(pop_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      stored_q <= '0;
    end else begin
      if (write) begin
        write_ptr_q <= write_ptr_q == PTR_W'(OUTQ_DEPTH - 1) ? '0 : write_ptr_q + 1'b1;
      end
      if (taken ? pop_taken : pop_held) begin
        read_ptr_q <= read_ptr_inc;
      end
      stored_q <= taken ? stored_taken : stored_held;
    end
  end

  // RESERVATIONS
  // Kept as a thermometer, so that the pick and the handshake, which both settle late, only
  // select between shifted copies.
  function automatic logic [OUTQ_DEPTH-1:0] release_held(input logic [OUTQ_DEPTH-1:0] held,
                                                         input logic popped, input logic dropped);
    case ({popped, dropped})
      2'b00: return held;
      2'b11: return held >> 2;
      default: return held >> 1;
    endcase
  endfunction

  logic [OUTQ_DEPTH-1:0] held_taken;
  logic [OUTQ_DEPTH-1:0] held_kept;
  logic [OUTQ_DEPTH-1:0] held_released;
  logic [OUTQ_DEPTH-1:0] held_next;

  assign held_taken = release_held(held_q, pop_taken, drop);
  assign held_kept = release_held(held_q, pop_held, drop);
  assign held_released = taken ? held_taken : held_kept;
  assign held_next = reserve ? {held_released[OUTQ_DEPTH-2:0], 1'b1} : held_released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      held_q <= held_next;
    end
  end

  assign space = !held_q[OUTQ_DEPTH-1];
  assign busy = held_q[0] || out_vld_q;

  // PORTS
  assign sw_out_vld = out_vld_q && !out_byp_q;
  assign sw_out_ext = out_ext_q;
  assign sw_out_tok = out_tok_q;
  assign byp_out_vld = out_vld_q && out_byp_q;
  assign byp_out_pe = out_pe_q;
  assign byp_out_tok = out_tok_q;

  // ASSERTIONS
  load_when_stored: assert property (@(posedge clk) disable iff (!rst_n) !load || nonempty);

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(write && stored_q == COUNT_W'(OUTQ_DEPTH)));

  reserve_with_space: assert property (@(posedge clk) disable iff (!rst_n)
    !(reserve && !space));

  held_covers_stored: assert property (@(posedge clk) disable iff (!rst_n)
    stored_q == '0 || held_q[PTR_W'(stored_q - 1'b1)]);

endmodule
