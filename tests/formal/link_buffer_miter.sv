// Two link buffers at the east edge of the array, one of them changed by a patch, compared at every output.
module link_buffer_miter (
  input  logic        rst_n,
  input  logic [3:0]  oldest_last,
  input  logic        push,
  input  logic        push_old,
  input  logic        push_ext,
  input  logic [43:0] push_tok,
  input  logic        pop
);

  // CLOCK AND RESET
  // The clock toggles at every step of the solver, and the reset is held over the
  // first two rising edges. Every register starts from an arbitrary value.
  (* gclk *) logic global_clock;
  logic       clk;
  logic [3:0] steps;

  initial begin
    clk = 1'b0;
    steps = 4'd0;
  end

  always @(posedge global_clock) begin
    clk <= !clk;
    if (steps != 4'd15) begin
      steps <= steps + 4'd1;
    end
  end

  always @* begin
    if (steps < 4'd5) begin
      assume (!rst_n);
    end
  end

  // EDGE TIE
  // The top ties the east link input of a column-3 tile low, so that buffer never takes a token.
  always @* begin
    assume (!push);
  end

  // COPIES
  logic [1:0]       head_vld;
  logic [1:0]       head_old;
  logic [1:0]       head_oldest;
  logic [1:0]       head_ext;
  logic [1:0][43:0] head_tok;
  logic [1:0][15:0] holds;

  anvil_link_buffer u_design (
    .clk(clk), .rst_n(rst_n), .oldest_last(oldest_last),
    .push(push), .push_old(push_old), .push_ext(push_ext), .push_tok(push_tok), .pop(pop),
    .head_vld(head_vld[0]), .head_old(head_old[0]), .head_oldest(head_oldest[0]), .head_ext(head_ext[0]),
    .head_tok(head_tok[0]), .holds(holds[0])
  );

  anvil_link_buffer_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .oldest_last(oldest_last),
    .push(push), .push_old(push_old), .push_ext(push_ext), .push_tok(push_tok), .pop(pop),
    .head_vld(head_vld[1]), .head_old(head_old[1]), .head_oldest(head_oldest[1]), .head_ext(head_ext[1]),
    .head_tok(head_tok[1]), .holds(holds[1])
  );

  // OUTPUTS
  always @* begin
    if (steps >= 4'd5) begin
      assert (head_vld[0] == head_vld[1]);
      assert (head_old[0] == head_old[1]);
      assert (head_oldest[0] == head_oldest[1]);
      assert (head_ext[0] == head_ext[1]);
      assert (head_tok[0] == head_tok[1]);
      assert (holds[0] == holds[1]);
    end
  end

endmodule
