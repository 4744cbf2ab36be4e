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
  output token_t      to_tile_tok,
  input  logic        to_tile_crd,

  input  logic        feeder_vld,
  input  token_t      feeder_tok,
  output logic        feeder_rdy,
  input  logic [1:0]  load_vld,      // load data of memory units 0 and 1, any column
  input  token_t [1:0] load_tok,
  output logic [1:0]  load_rdy,

  // OUT OF THE ARRAY
  input  logic        from_tile_vld,
  input  logic        from_tile_ext,
  input  token_t      from_tile_tok,
  output logic        from_tile_crd,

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
  output logic        busy
);

  // SEND SIDE
  logic [1:0] credits;
  logic [1:0] load_here;
  logic       can_send;
  logic [2:0] source_vld;
  logic [2:0] grant;
  logic [2:0] priority_mask;
  logic [2:0] masked;
  logic       send;
  token_t     send_tok;
  logic       token_clk;

  assign can_send = (credits != 2'd0) || to_tile_crd;
  assign load_here[0] = load_vld[0] && (dst_tile_x(load_tok[0].dst) == COLUMN);
  assign load_here[1] = load_vld[1] && (dst_tile_x(load_tok[1].dst) == COLUMN);
  assign source_vld = {load_here, feeder_vld};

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

    if (!can_send) begin
      grant = 3'b000;
    end
  end

  assign send = |grant;
  assign feeder_rdy = grant[0];
  assign load_rdy = grant[2:1];
  assign send_tok = grant[0] ? feeder_tok : (grant[1] ? load_tok[0] : load_tok[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd3;
      priority_mask <= 3'b111;
      to_tile_vld <= 1'b0;
    end else begin
      credits <= credits - {1'b0, send} + {1'b0, to_tile_crd};
      to_tile_vld <= send;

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
  logic [44:0] entries [LINK_DEPTH];
  logic [1:0]  fill;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic        head_ext;
  token_t      head_tok;
  logic [1:0]  endpoint;
  logic        head_vld;
  logic        deliverable;
  logic        taken;
  logic        pop;

  always_ff @(posedge clk) begin
    if (from_tile_vld) begin
      entries[write_ptr] <= {from_tile_ext, from_tile_tok};
    end
  end

  assign head_vld = (fill != 2'd0);
  assign {head_ext, head_tok} = entries[read_ptr];
  assign endpoint = head_tok.dst[5:4];

  // ROUTING BY ENDPOINT
  always_comb begin
    coll_vld = 1'b0;
    req_vld = 2'b00;
    retire_vld = 1'b0;
    deliverable = 1'b0;
    taken = 1'b0;

    if (head_vld && head_ext) begin
      case (endpoint)
        EP_COLLECTOR: begin
          deliverable = coll_enabled;
          coll_vld = coll_enabled;
          taken = coll_rdy;
        end
        EP_MEM0: begin
          deliverable = mem_enabled[0];
          req_vld[0] = mem_enabled[0];
          taken = req_rdy[0];
        end
        EP_MEM1: begin
          deliverable = mem_enabled[1];
          req_vld[1] = mem_enabled[1];
          taken = req_rdy[1];
        end
        default: begin
          deliverable = 1'b1;
          retire_vld = 1'b1;
          taken = 1'b1;
        end
      endcase
    end
  end

  assign err_endpoint = head_vld && !deliverable;
  assign pop = head_vld && (taken || !deliverable);

  assign coll_data = head_tok.data;
  assign coll_tag = head_tok.tag;
  assign coll_high = head_tok.dst[0];
  assign req_tok = head_tok;
  assign retire_tag = head_tok.tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      from_tile_crd <= 1'b0;
    end else begin
      fill <= fill + {1'b0, from_tile_vld} - {1'b0, pop};
      from_tile_crd <= pop;

      if (from_tile_vld) begin
        write_ptr <= (write_ptr == 2'(LINK_DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end

      if (pop) begin
        read_ptr <= (read_ptr == 2'(LINK_DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
      end
    end
  end

  assign busy = head_vld || to_tile_vld;

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(from_tile_vld && (fill == 2'(LINK_DEPTH)) && !pop));
  logic arrived;
  logic credit_due;

  always_ff @(posedge clk) begin
    arrived <= from_tile_vld && fill == 2'd0;
    credit_due <= arrived && pop;
  end

  credit_return: assert property (@(posedge clk) disable iff (!rst_n) !credit_due || from_tile_crd);
  credit_bound: assert property (@(posedge clk) disable iff (!rst_n) !(to_tile_crd && (credits == 2'd3)));

endmodule
