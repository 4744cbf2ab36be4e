// Edge port under the south link of a row-0 tile.
module anvil_edge_port
  import anvil_pkg::*;
#(
  parameter logic [1:0] COLUMN = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // INTO THE ARRAY
  output logic        to_tile_vld,
  output logic        to_tile_old,   // the token takes the tile's oldest-iteration entry
  output token_t      to_tile_tok,
  input  logic        to_tile_crd,
  input  logic        to_tile_old_crd,

  input  logic        feeder_vld,
  input  token_t      feeder_tok,
  output logic        feeder_rdy,
  input  logic [1:0]  load_vld,      // load data of memory units 0 and 1, any column
  input  token_t [1:0] load_tok,
  output logic [1:0]  load_rdy,

  // OUT OF THE ARRAY
  input  logic        from_tile_vld,
  input  logic        from_tile_old,
  input  logic        from_tile_ext,
  input  token_t      from_tile_tok,
  output logic        from_tile_crd,
  output logic        from_tile_old_crd,

  output logic        coll_vld,
  output logic [31:0] coll_data,
  output logic [3:0]  coll_tag,
  output logic        coll_high,
  input  logic        coll_rdy,
  input  logic        coll_enabled,

  output logic [1:0]  req_vld,
  output token_t      req_tok,
  input  logic [1:0]  req_rdy,
  input  logic [1:0]  mem_enabled,

  output logic        retire_vld,
  output logic [3:0]  retire_tag,

  output logic        err_endpoint,  // token dropped
  output logic        busy,

  // OLDEST ITERATION
  input  logic [3:0]  oldest,        // the run control's copy, for the assertion only
  input  logic [3:0]  retired,       // the window's tag, which that copy takes one cycle late
  output logic [15:0] holds          // tags of the tokens held
);

  // OLDEST TAG
  // The port keeps its own copy, loaded exactly like the run control's, so that it equals that
  // copy in every cycle while the compares below start from a register beside them rather than
  // from the far end of the strip.
  logic [3:0] oldest_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_copy <= '0;
    end else begin
      oldest_copy <= retired;
    end
  end

  // SEND SIDE
  logic [1:0] credits;
  logic       old_credit;
  logic [1:0] load_here;
  logic [2:0] source_oldest;
  logic [2:0] oldest_vld;
  logic [2:0] oldest_first;
  logic       ordinary_ready;
  logic       old_ready;
  logic       use_old;
  logic [2:0] source_vld;
  logic [2:0] grant;
  logic [2:0] priority_mask;
  logic [2:0] masked;
  logic       send;
  token_t     send_tok;
  logic       token_clk;

  assign ordinary_ready = (credits != 2'd0) || to_tile_crd;
  assign old_ready = old_credit || to_tile_old_crd;
  assign load_here[0] = load_vld[0] && (dst_tile_x(load_tok[0].dst) == COLUMN);
  assign load_here[1] = load_vld[1] && (dst_tile_x(load_tok[1].dst) == COLUMN);
  assign source_vld = {load_here, feeder_vld};

  // Tokens of the oldest iteration take the oldest-iteration credit when it is in hand. They go
  // ahead of the others only when no ordinary credit is in hand, so that the turns between the
  // feeder and the load data stay as the interface states them. The compare uses the tag that
  // the feeders see in this cycle, never an older one, because the feeders may start the
  // iteration sixteen ahead as soon as the oldest moves, and its tokens must not be taken for
  // the oldest.
  assign source_oldest[0] = feeder_tok.tag == oldest_copy;
  assign source_oldest[1] = load_tok[0].tag == oldest_copy;
  assign source_oldest[2] = load_tok[1].tag == oldest_copy;
  assign oldest_vld = source_vld & source_oldest;
  assign oldest_first = oldest_vld & (~oldest_vld + 3'd1);

  // The source after the last winner has the highest priority
  assign masked = source_vld & priority_mask;

  always_comb begin
    grant = 3'b000;
    if (masked[0]) begin
      grant = 3'b001;
    end else if (masked[1]) begin
      grant = 3'b010;
    end else if (masked[2]) begin
      grant = 3'b100;
    end else if (source_vld[0]) begin
      grant = 3'b001;
    end else if (source_vld[1]) begin
      grant = 3'b010;
    end else if (source_vld[2]) begin
      grant = 3'b100;
    end

    if (!ordinary_ready) begin
      grant = old_ready ? oldest_first : 3'b000;
    end
  end

  assign send = |grant;
  assign use_old = ((grant & source_oldest) != 3'b000) && old_ready;
  assign feeder_rdy = grant[0];
  assign load_rdy = grant[2:1];
  assign send_tok = grant[0] ? feeder_tok : (grant[1] ? load_tok[0] : load_tok[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd3;
      old_credit <= 1'b1;
      priority_mask <= 3'b111;
      to_tile_vld <= 1'b0;
      to_tile_old <= 1'b0;
    end else begin
      credits <= credits - {1'b0, send && !use_old} + {1'b0, to_tile_crd};
      old_credit <= (old_credit || to_tile_old_crd) && !use_old;
      to_tile_vld <= send;
      to_tile_old <= use_old;

      if (send) begin
        priority_mask <= {grant[1] | grant[0], grant[0], 1'b0} | {3{grant[2]}};
      end
    end
  end

  anvil_clock_gate u_token_gate (
    .clk(clk),
    .enable(send || !rst_n),
    .test_enable(test_mode),
    .gated_clk(token_clk)
  );

  always_ff @(posedge token_clk) begin
    to_tile_tok <= send_tok;
  end

  // RECEIVE BUFFER
  logic        head_vld;
  logic        head_old;
  logic        head_ext;
  token_t      head_tok;
  logic [15:0] receive_holds;
  logic [1:0]  endpoint;
  logic        deliverable;
  logic        pop_now;
  logic        pop;

  // The port's copy is the current tag, so the presentation reads it as it stands.
  anvil_link_buffer u_receive (
    .clk(clk),
    .rst_n(rst_n),
    .oldest_last(oldest_copy),
    .push(from_tile_vld),
    .push_old(from_tile_old),
    .push_ext(from_tile_ext),
    .push_tok(from_tile_tok),
    .pop(pop),
    .head_vld(head_vld),
    .head_old(head_old),
    .head_oldest(),
    .head_ext(head_ext),
    .head_tok(head_tok),
    .holds(receive_holds)
  );

  assign endpoint = head_tok.dst[5:4];

  // ROUTING BY ENDPOINT
  always_comb begin
    coll_vld = 1'b0;
    req_vld = 2'b00;
    retire_vld = 1'b0;
    deliverable = 1'b0;

    if (head_vld && head_ext) begin
      case (endpoint)
        EP_COLLECTOR: begin
          deliverable = coll_enabled;
          coll_vld = coll_enabled;
        end
        EP_MEM0: begin
          deliverable = mem_enabled[0];
          req_vld[0] = mem_enabled[0];
        end
        EP_MEM1: begin
          deliverable = mem_enabled[1];
          req_vld[1] = mem_enabled[1];
        end
        default: begin
          deliverable = 1'b1;
          retire_vld = 1'b1;
        end
      endcase
    end
  end

  // The readies come late from the collector and the memory units, so each one is gated by
  // its own valid at the last level of the pop.
  assign err_endpoint = head_vld && !deliverable;
  assign pop_now = retire_vld || err_endpoint;
  assign pop = pop_now || (coll_vld && coll_rdy) || (req_vld[0] && req_rdy[0]) || (req_vld[1] && req_rdy[1]);

  assign coll_data = head_tok.data;
  assign coll_tag = head_tok.tag;
  assign coll_high = head_tok.dst[0];
  assign req_tok = head_tok;
  assign retire_tag = head_tok.tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_tile_crd <= 1'b0;
      from_tile_old_crd <= 1'b0;
    end else begin
      from_tile_crd <= pop && !head_old;
      from_tile_old_crd <= pop && head_old;
    end
  end

  assign busy = head_vld || to_tile_vld;

  assign holds = receive_holds | tag_bit(to_tile_vld, to_tile_tok.tag);

  // CHECKS
  logic arrived;
  logic arrived_old;
  logic credit_due;
  logic old_credit_due;

  always_ff @(posedge clk) begin
    arrived <= from_tile_vld && !head_vld;
    arrived_old <= from_tile_old;
    credit_due <= arrived && !arrived_old && pop;
    old_credit_due <= arrived && arrived_old && pop;
  end

  oldest_copy_equal: assert property (@(posedge clk) disable iff (!rst_n) oldest_copy == oldest);
  credit_return: assert property (@(posedge clk) disable iff (!rst_n) !credit_due || from_tile_crd);
  old_credit_return: assert property (@(posedge clk) disable iff (!rst_n) !old_credit_due || from_tile_old_crd);
  credit_bound: assert property (@(posedge clk) disable iff (!rst_n) !(to_tile_crd && (credits == 2'd3)));
  old_credit_bound: assert property (@(posedge clk) disable iff (!rst_n) !(to_tile_old_crd && old_credit));

endmodule
