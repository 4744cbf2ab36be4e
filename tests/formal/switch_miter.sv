// Two switches from one start state on the same inputs, one of them changed by a patch, compared register by register.
module switch_miter (
  input  logic             global_clock,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [2:0]       tile_id,
  input  logic             n_in_vld,
  input  logic             n_in_ext,
  input  logic [43:0]      n_in_tok,
  input  logic             n_in_old,
  input  logic             n_in_crd,
  input  logic             n_in_old_crd,
  input  logic             e_in_vld,
  input  logic             e_in_ext,
  input  logic [43:0]      e_in_tok,
  input  logic             e_in_old,
  input  logic             e_in_crd,
  input  logic             e_in_old_crd,
  input  logic             s_in_vld,
  input  logic             s_in_ext,
  input  logic [43:0]      s_in_tok,
  input  logic             s_in_old,
  input  logic             s_in_crd,
  input  logic             s_in_old_crd,
  input  logic             w_in_vld,
  input  logic             w_in_ext,
  input  logic [43:0]      w_in_tok,
  input  logic             w_in_old,
  input  logic             w_in_crd,
  input  logic             w_in_old_crd,
  input  logic             pe0_sw_vld,
  input  logic             pe0_sw_ext,
  input  logic [43:0]      pe0_sw_tok,
  input  logic             pe1_sw_vld,
  input  logic             pe1_sw_ext,
  input  logic [43:0]      pe1_sw_tok,
  input  logic             pe0_in_crd,
  input  logic             pe1_in_crd,
  input  logic             pe0_in_old_crd,
  input  logic             pe1_in_old_crd,
  input  logic [3:0]       oldest
);

  // CLOCK
  // read_slang has no global clock, so the proof script turns the two registers on
  // global_clock into registers of the solver step, and the clock toggles at every step.
  // The port stays unused, but sby's preparation traces a replaced clock back to a top input.
  logic clk = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // COPIES
  // The switch's own assertions hold only on states reached from reset, so the proof script
  // removes them.
  logic [1:0]       n_out_vld;
  logic [1:0]       n_out_ext;
  logic [1:0][43:0] n_out_tok;
  logic [1:0]       n_out_old;
  logic [1:0]       n_out_crd;
  logic [1:0]       n_out_old_crd;
  logic [1:0]       e_out_vld;
  logic [1:0]       e_out_ext;
  logic [1:0][43:0] e_out_tok;
  logic [1:0]       e_out_old;
  logic [1:0]       e_out_crd;
  logic [1:0]       e_out_old_crd;
  logic [1:0]       s_out_vld;
  logic [1:0]       s_out_ext;
  logic [1:0][43:0] s_out_tok;
  logic [1:0]       s_out_old;
  logic [1:0]       s_out_crd;
  logic [1:0]       s_out_old_crd;
  logic [1:0]       w_out_vld;
  logic [1:0]       w_out_ext;
  logic [1:0][43:0] w_out_tok;
  logic [1:0]       w_out_old;
  logic [1:0]       w_out_crd;
  logic [1:0]       w_out_old_crd;
  logic [1:0]       pe0_sw_rdy;
  logic [1:0]       pe1_sw_rdy;
  logic [1:0]       pe0_in_vld;
  logic [1:0]       pe1_in_vld;
  logic [1:0]       pe_in_old;
  logic [1:0][43:0] pe_in_tok;
  logic [1:0][15:0] holds;
  logic [1:0]       busy;

  anvil_switch u_design (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .tile_id(tile_id), .n_in_vld(n_in_vld),
    .n_in_ext(n_in_ext), .n_in_tok(n_in_tok), .n_in_old(n_in_old), .n_in_crd(n_in_crd),
    .n_in_old_crd(n_in_old_crd), .e_in_vld(e_in_vld), .e_in_ext(e_in_ext), .e_in_tok(e_in_tok),
    .e_in_old(e_in_old), .e_in_crd(e_in_crd), .e_in_old_crd(e_in_old_crd), .s_in_vld(s_in_vld),
    .s_in_ext(s_in_ext), .s_in_tok(s_in_tok), .s_in_old(s_in_old), .s_in_crd(s_in_crd),
    .s_in_old_crd(s_in_old_crd), .w_in_vld(w_in_vld), .w_in_ext(w_in_ext), .w_in_tok(w_in_tok),
    .w_in_old(w_in_old), .w_in_crd(w_in_crd), .w_in_old_crd(w_in_old_crd), .pe0_sw_vld(pe0_sw_vld),
    .pe0_sw_ext(pe0_sw_ext), .pe0_sw_tok(pe0_sw_tok), .pe1_sw_vld(pe1_sw_vld), .pe1_sw_ext(pe1_sw_ext),
    .pe1_sw_tok(pe1_sw_tok), .pe0_in_crd(pe0_in_crd), .pe1_in_crd(pe1_in_crd),
    .pe0_in_old_crd(pe0_in_old_crd), .pe1_in_old_crd(pe1_in_old_crd), .oldest(oldest),
    .n_out_vld(n_out_vld[0]), .n_out_ext(n_out_ext[0]), .n_out_tok(n_out_tok[0]), .n_out_old(n_out_old[0]),
    .n_out_crd(n_out_crd[0]), .n_out_old_crd(n_out_old_crd[0]), .e_out_vld(e_out_vld[0]),
    .e_out_ext(e_out_ext[0]), .e_out_tok(e_out_tok[0]), .e_out_old(e_out_old[0]), .e_out_crd(e_out_crd[0]),
    .e_out_old_crd(e_out_old_crd[0]), .s_out_vld(s_out_vld[0]), .s_out_ext(s_out_ext[0]),
    .s_out_tok(s_out_tok[0]), .s_out_old(s_out_old[0]), .s_out_crd(s_out_crd[0]),
    .s_out_old_crd(s_out_old_crd[0]), .w_out_vld(w_out_vld[0]), .w_out_ext(w_out_ext[0]),
    .w_out_tok(w_out_tok[0]), .w_out_old(w_out_old[0]), .w_out_crd(w_out_crd[0]),
    .w_out_old_crd(w_out_old_crd[0]), .pe0_sw_rdy(pe0_sw_rdy[0]), .pe1_sw_rdy(pe1_sw_rdy[0]),
    .pe0_in_vld(pe0_in_vld[0]), .pe1_in_vld(pe1_in_vld[0]), .pe_in_old(pe_in_old[0]),
    .pe_in_tok(pe_in_tok[0]), .holds(holds[0]), .busy(busy[0])
  );

  anvil_switch_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .tile_id(tile_id), .n_in_vld(n_in_vld),
    .n_in_ext(n_in_ext), .n_in_tok(n_in_tok), .n_in_old(n_in_old), .n_in_crd(n_in_crd),
    .n_in_old_crd(n_in_old_crd), .e_in_vld(e_in_vld), .e_in_ext(e_in_ext), .e_in_tok(e_in_tok),
    .e_in_old(e_in_old), .e_in_crd(e_in_crd), .e_in_old_crd(e_in_old_crd), .s_in_vld(s_in_vld),
    .s_in_ext(s_in_ext), .s_in_tok(s_in_tok), .s_in_old(s_in_old), .s_in_crd(s_in_crd),
    .s_in_old_crd(s_in_old_crd), .w_in_vld(w_in_vld), .w_in_ext(w_in_ext), .w_in_tok(w_in_tok),
    .w_in_old(w_in_old), .w_in_crd(w_in_crd), .w_in_old_crd(w_in_old_crd), .pe0_sw_vld(pe0_sw_vld),
    .pe0_sw_ext(pe0_sw_ext), .pe0_sw_tok(pe0_sw_tok), .pe1_sw_vld(pe1_sw_vld), .pe1_sw_ext(pe1_sw_ext),
    .pe1_sw_tok(pe1_sw_tok), .pe0_in_crd(pe0_in_crd), .pe1_in_crd(pe1_in_crd),
    .pe0_in_old_crd(pe0_in_old_crd), .pe1_in_old_crd(pe1_in_old_crd), .oldest(oldest),
    .n_out_vld(n_out_vld[1]), .n_out_ext(n_out_ext[1]), .n_out_tok(n_out_tok[1]), .n_out_old(n_out_old[1]),
    .n_out_crd(n_out_crd[1]), .n_out_old_crd(n_out_old_crd[1]), .e_out_vld(e_out_vld[1]),
    .e_out_ext(e_out_ext[1]), .e_out_tok(e_out_tok[1]), .e_out_old(e_out_old[1]), .e_out_crd(e_out_crd[1]),
    .e_out_old_crd(e_out_old_crd[1]), .s_out_vld(s_out_vld[1]), .s_out_ext(s_out_ext[1]),
    .s_out_tok(s_out_tok[1]), .s_out_old(s_out_old[1]), .s_out_crd(s_out_crd[1]),
    .s_out_old_crd(s_out_old_crd[1]), .w_out_vld(w_out_vld[1]), .w_out_ext(w_out_ext[1]),
    .w_out_tok(w_out_tok[1]), .w_out_old(w_out_old[1]), .w_out_crd(w_out_crd[1]),
    .w_out_old_crd(w_out_old_crd[1]), .pe0_sw_rdy(pe0_sw_rdy[1]), .pe1_sw_rdy(pe1_sw_rdy[1]),
    .pe0_in_vld(pe0_in_vld[1]), .pe1_in_vld(pe1_in_vld[1]), .pe_in_old(pe_in_old[1]),
    .pe_in_tok(pe_in_tok[1]), .holds(holds[1]), .busy(busy[1])
  );

  // REGISTERS
  // Every register that reaches an output. The gates' latches and the registers of the
  // switch's own checks are left out.
  `define SWITCH_REGISTERS(unit) { \
    unit.oldest_q, unit.crd_out, unit.crd_old_out, unit.local_last, unit.eject_vld, unit.eject_old, \
    unit.pe_credit, unit.pe_old_credit, unit.eject_tok, unit.g_input[0].u_buffer.old_filled, \
    unit.g_input[0].u_buffer.old_ext, unit.g_input[0].u_buffer.old_tok, unit.g_input[0].u_buffer.filled, \
    unit.g_input[0].u_buffer.entry_ext, unit.g_input[0].u_buffer.entry_tok[0], \
    unit.g_input[0].u_buffer.entry_tok[1], unit.g_input[0].u_buffer.entry_tok[2], \
    unit.g_input[1].u_buffer.old_filled, unit.g_input[1].u_buffer.old_ext, unit.g_input[1].u_buffer.old_tok, \
    unit.g_input[1].u_buffer.filled, unit.g_input[1].u_buffer.entry_ext, \
    unit.g_input[1].u_buffer.entry_tok[0], unit.g_input[1].u_buffer.entry_tok[1], \
    unit.g_input[1].u_buffer.entry_tok[2], unit.g_input[2].u_buffer.old_filled, \
    unit.g_input[2].u_buffer.old_ext, unit.g_input[2].u_buffer.old_tok, unit.g_input[2].u_buffer.filled, \
    unit.g_input[2].u_buffer.entry_ext, unit.g_input[2].u_buffer.entry_tok[0], \
    unit.g_input[2].u_buffer.entry_tok[1], unit.g_input[2].u_buffer.entry_tok[2], \
    unit.g_input[3].u_buffer.old_filled, unit.g_input[3].u_buffer.old_ext, unit.g_input[3].u_buffer.old_tok, \
    unit.g_input[3].u_buffer.filled, unit.g_input[3].u_buffer.entry_ext, \
    unit.g_input[3].u_buffer.entry_tok[0], unit.g_input[3].u_buffer.entry_tok[1], \
    unit.g_input[3].u_buffer.entry_tok[2], unit.g_link_out[0].vld, unit.g_link_out[0].old, \
    unit.g_link_out[0].ext, unit.g_link_out[0].tok, unit.g_link_out[0].credit, unit.g_link_out[0].old_credit, \
    unit.g_link_out[1].vld, unit.g_link_out[1].old, unit.g_link_out[1].ext, unit.g_link_out[1].tok, \
    unit.g_link_out[1].credit, unit.g_link_out[1].old_credit, unit.g_link_out[2].vld, unit.g_link_out[2].old, \
    unit.g_link_out[2].ext, unit.g_link_out[2].tok, unit.g_link_out[2].credit, unit.g_link_out[2].old_credit, \
    unit.g_link_out[3].vld, unit.g_link_out[3].old, unit.g_link_out[3].ext, unit.g_link_out[3].tok, \
    unit.g_link_out[3].credit, unit.g_link_out[3].old_credit, unit.g_output[0].u_arbiter.last, \
    unit.g_output[1].u_arbiter.last, unit.g_output[2].u_arbiter.last, unit.g_output[3].u_arbiter.last, \
    unit.g_output[4].u_arbiter.last}

  logic same_registers;

  assign same_registers = `SWITCH_REGISTERS(u_design) == `SWITCH_REGISTERS(u_mutant);

  // START STATE
  // Both copies power up in one arbitrary state, as two simulations of one testbench do.
  // The latch of each clock gate starts on its own.
  always_comb begin
    if (!started) begin
      assume (same_registers);
    end
  end

  // INDUCTION
  // Equal registers at every step close the induction within three steps, because a closed
  // gate then has each gated register's input equal to its output.
  always_comb begin
    assert (same_registers);
  end

  // OUTPUTS
  always_comb begin
    assert (n_out_vld[0] == n_out_vld[1]);
    assert (n_out_ext[0] == n_out_ext[1]);
    assert (n_out_tok[0] == n_out_tok[1]);
    assert (n_out_old[0] == n_out_old[1]);
    assert (n_out_crd[0] == n_out_crd[1]);
    assert (n_out_old_crd[0] == n_out_old_crd[1]);
    assert (e_out_vld[0] == e_out_vld[1]);
    assert (e_out_ext[0] == e_out_ext[1]);
    assert (e_out_tok[0] == e_out_tok[1]);
    assert (e_out_old[0] == e_out_old[1]);
    assert (e_out_crd[0] == e_out_crd[1]);
    assert (e_out_old_crd[0] == e_out_old_crd[1]);
    assert (s_out_vld[0] == s_out_vld[1]);
    assert (s_out_ext[0] == s_out_ext[1]);
    assert (s_out_tok[0] == s_out_tok[1]);
    assert (s_out_old[0] == s_out_old[1]);
    assert (s_out_crd[0] == s_out_crd[1]);
    assert (s_out_old_crd[0] == s_out_old_crd[1]);
    assert (w_out_vld[0] == w_out_vld[1]);
    assert (w_out_ext[0] == w_out_ext[1]);
    assert (w_out_tok[0] == w_out_tok[1]);
    assert (w_out_old[0] == w_out_old[1]);
    assert (w_out_crd[0] == w_out_crd[1]);
    assert (w_out_old_crd[0] == w_out_old_crd[1]);
    assert (pe0_sw_rdy[0] == pe0_sw_rdy[1]);
    assert (pe1_sw_rdy[0] == pe1_sw_rdy[1]);
    assert (pe0_in_vld[0] == pe0_in_vld[1]);
    assert (pe1_in_vld[0] == pe1_in_vld[1]);
    assert (pe_in_old[0] == pe_in_old[1]);
    assert (pe_in_tok[0] == pe_in_tok[1]);
    assert (holds[0] == holds[1]);
    assert (busy[0] == busy[1]);
  end

endmodule
