// Result queue for the tokens a PE sends back into its own matching table.
module anvil_own_queue
  import anvil_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // a pick with an own destination holds a place until its result leaves the queue
  input  logic        reserve,
  output logic        space,

  input  logic        result_vld,
  input  logic [31:0] result_data,
  input  logic [3:0]  result_tag,
  input  logic        result_send0,
  input  logic [7:0]  result_dst0,
  input  logic        result_send1,
  input  logic [7:0]  result_dst1,

  output logic        out_vld,
  output token_t      out_tok,
  output logic        out_second,     // second token of a result that sends both here
  input  logic        out_rdy,

  output logic        pending         // an own result is in execute or in the queue
);

  localparam int PTR_W = $clog2(OUTQ_DEPTH);
  localparam int COUNT_W = $clog2(OUTQ_DEPTH + 1);

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  tag;
    logic        send0;
    logic        send1;
    logic [7:0]  dst0;
    logic [7:0]  dst1;
  } result_t;

  // STORAGE
  result_t               store_q [OUTQ_DEPTH];
  logic [PTR_W-1:0]      write_ptr_q;
  logic [PTR_W-1:0]      read_ptr_q;
  logic [COUNT_W-1:0]    stored_q;
  logic [OUTQ_DEPTH-1:0] held_q;       // results in flight plus stored, as a thermometer
  logic                  head_sent0_q;

  // RESULT WRITE
  // A STEER whose selected destination is not this PE frees its place at once.
  logic write;
  logic drop;

  assign write = result_vld && (result_send0 || result_send1);
  assign drop = result_vld && !write;

  always_ff @(posedge clk) begin
    if (write) begin
      store_q[write_ptr_q] <= '{data: result_data, tag: result_tag, send0: result_send0, send1: result_send1,
                                dst0: result_dst0, dst1: result_dst1};
    end
  end

  // HEAD TOKEN
  result_t    head;
  logic       head_first;
  logic       head_last;
  logic [7:0] head_dst;

  assign head = store_q[read_ptr_q];
  assign head_first = head.send0 && !head_sent0_q;
  assign head_dst = head_first ? head.dst0 : head.dst1;
  assign head_last = !(head_first && head.send1);

  // HANDSHAKE
  // The ready comes from the match decision late in the cycle, so every next state is
  // prepared for both outcomes.
  logic nonempty;
  logic taken;
  logic load_taken;
  logic load_held;
  logic pop_taken;
  logic pop_held;
  logic load;

  assign nonempty = stored_q != '0;
  assign taken = out_vld && out_rdy;
  assign load_taken = nonempty;
  assign load_held = nonempty && !out_vld;
  assign pop_taken = load_taken && head_last;
  assign pop_held = load_held && head_last;
  assign load = taken ? load_taken : load_held;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_vld <= 1'b0;
      out_second <= 1'b0;
      head_sent0_q <= 1'b0;
    end else begin
      out_vld <= taken ? nonempty : out_vld || nonempty;
      if (load) begin
        out_second <= !head_first && head.send0;
        head_sent0_q <= !head_last;
      end
    end
  end

  logic out_clk;

  anvil_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (nonempty),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (load) begin
      out_tok <= '{data: head.data, tag: head.tag, dst: head_dst};
    end
  end

  // POINTERS AND COUNTS
  logic [COUNT_W-1:0] stored_taken;
  logic [COUNT_W-1:0] stored_held;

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
        read_ptr_q <= read_ptr_q == PTR_W'(OUTQ_DEPTH - 1) ? '0 : read_ptr_q + 1'b1;
      end
      stored_q <= taken ? stored_taken : stored_held;
    end
  end

  // RESERVATIONS
  function automatic logic [OUTQ_DEPTH-1:0] release_held(input logic [OUTQ_DEPTH-1:0] held,
                                                         input logic popped, input logic dropped);
    case ({popped, dropped})
      2'b00: return held;
      2'b11: return held >> 2;
      default: return held >> 1;
    endcase
  endfunction

  logic [OUTQ_DEPTH-1:0] held_released;
  logic [OUTQ_DEPTH-1:0] held_next;

  assign held_released = taken ? release_held(held_q, pop_taken, drop) : release_held(held_q, pop_held, drop);
  assign held_next = reserve ? {held_released[OUTQ_DEPTH-2:0], 1'b1} : held_released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      held_q <= held_next;
    end
  end

  assign space = !held_q[OUTQ_DEPTH-1];
  assign pending = held_q[0] || out_vld;

  // ASSERTIONS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(write && stored_q == COUNT_W'(OUTQ_DEPTH)));

  reserve_with_space: assert property (@(posedge clk) disable iff (!rst_n)
    !(reserve && !space));

  result_has_place: assert property (@(posedge clk) disable iff (!rst_n)
    !result_vld || (stored_q != COUNT_W'(OUTQ_DEPTH) && held_q[PTR_W'(stored_q)]));

  held_covers_stored: assert property (@(posedge clk) disable iff (!rst_n)
    stored_q == '0 || held_q[PTR_W'(stored_q - 1'b1)]);

endmodule
