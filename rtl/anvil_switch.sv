// Five-port token switch of a tile, with credit flow control on its four links.
module anvil_switch
  import anvil_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [2:0]  tile_id,

  // LINKS
  output logic        n_out_vld,
  output logic        n_out_ext,
  output logic [43:0] n_out_tok,
  output logic        n_out_old,
  output logic        n_out_crd,
  output logic        n_out_old_crd,
  input  logic        n_in_vld,
  input  logic        n_in_ext,
  input  logic [43:0] n_in_tok,
  input  logic        n_in_old,
  input  logic        n_in_crd,
  input  logic        n_in_old_crd,

  output logic        e_out_vld,
  output logic        e_out_ext,
  output logic [43:0] e_out_tok,
  output logic        e_out_old,
  output logic        e_out_crd,
  output logic        e_out_old_crd,
  input  logic        e_in_vld,
  input  logic        e_in_ext,
  input  logic [43:0] e_in_tok,
  input  logic        e_in_old,
  input  logic        e_in_crd,
  input  logic        e_in_old_crd,

  output logic        s_out_vld,
  output logic        s_out_ext,
  output logic [43:0] s_out_tok,
  output logic        s_out_old,
  output logic        s_out_crd,
  output logic        s_out_old_crd,
  input  logic        s_in_vld,
  input  logic        s_in_ext,
  input  logic [43:0] s_in_tok,
  input  logic        s_in_old,
  input  logic        s_in_crd,
  input  logic        s_in_old_crd,

  output logic        w_out_vld,
  output logic        w_out_ext,
  output logic [43:0] w_out_tok,
  output logic        w_out_old,
  output logic        w_out_crd,
  output logic        w_out_old_crd,
  input  logic        w_in_vld,
  input  logic        w_in_ext,
  input  logic [43:0] w_in_tok,
  input  logic        w_in_old,
  input  logic        w_in_crd,
  input  logic        w_in_old_crd,

  // LOCAL PORT, FROM THE PES
  input  logic        pe0_sw_vld,
  input  logic        pe0_sw_ext,
  input  token_t      pe0_sw_tok,
  output logic        pe0_sw_rdy,
  input  logic        pe1_sw_vld,
  input  logic        pe1_sw_ext,
  input  token_t      pe1_sw_tok,
  output logic        pe1_sw_rdy,

  // LOCAL PORT, TO THE PES
  output logic        pe0_in_vld,
  output logic        pe1_in_vld,
  output logic        pe_in_old,
  output token_t      pe_in_tok,
  input  logic        pe0_in_crd,
  input  logic        pe1_in_crd,
  input  logic        pe0_in_old_crd,
  input  logic        pe1_in_old_crd,

  // OLDEST ITERATION
  input  logic [3:0]  oldest,
  output logic [15:0] holds,          // tags of the tokens held

  output logic        busy
);

  localparam int PORTS = 5;
  localparam int LINKS = 4;
  localparam int N = 0;
  localparam int E = 1;
  localparam int S = 2;
  localparam int W = 3;
  localparam int L = 4;

  // Tokens enter the array only at row 0 (south input) and from the PEs, so under
  // column-first routing a north input never turns east or west. No port turns back.
  function automatic logic reach(input int o, input int i);
    return (o == L) || ((i != o) && !(i == N && (o == E || o == W)));
  endfunction

  // ROUTE
  function automatic logic [PORTS-1:0] route(input logic [2:0] id, input logic ext, input logic [7:0] dst);
    logic [1:0] column;
    logic row;
    logic [PORTS-1:0] port;
    column = ext ? dst[7:6] : dst_tile_x(dst);
    row = dst_tile_y(dst);
    port = '0;
    if (column > id[1:0]) begin
      port[E] = 1'b1;
    end else if (column < id[1:0]) begin
      port[W] = 1'b1;
    end else if (ext) begin
      port[S] = 1'b1;
    end else if (row && !id[2]) begin
      port[N] = 1'b1;
    end else if (!row && id[2]) begin
      port[S] = 1'b1;
    end else begin
      port[L] = 1'b1;
    end
    return port;
  endfunction

  // OLDEST TAG
  // Heads are compared with a registered copy of the oldest tag, because the broadcast arrives
  // late in the cycle and the compare feeds the grant.
  logic [3:0] oldest_q;

  always_ff @(posedge clk) begin
    oldest_q <= oldest;
  end

  // LINK INPUTS
  logic [LINKS-1:0] in_vld;
  logic [LINKS-1:0] in_old;
  logic [LINKS-1:0] in_ext;
  token_t in_tok [LINKS];
  logic [LINKS-1:0] in_crd;
  logic [LINKS-1:0] in_old_crd;

  assign in_vld = {w_in_vld, s_in_vld, e_in_vld, n_in_vld};
  assign in_old = {w_in_old, s_in_old, e_in_old, n_in_old};
  assign in_ext = {w_in_ext, s_in_ext, e_in_ext, n_in_ext};
  assign in_tok[N] = n_in_tok;
  assign in_tok[E] = e_in_tok;
  assign in_tok[S] = s_in_tok;
  assign in_tok[W] = w_in_tok;
  assign in_crd = {w_in_crd, s_in_crd, e_in_crd, n_in_crd};
  assign in_old_crd = {w_in_old_crd, s_in_old_crd, e_in_old_crd, n_in_old_crd};

  logic [LINKS-1:0] head_vld;
  logic [LINKS-1:0] head_old;        // head sits in the oldest-iteration entry
  logic [PORTS-1:0] head_oldest;     // head is a token of the oldest iteration
  logic [PORTS-1:0] head_ext;
  token_t head_tok [PORTS];
  logic [PORTS-1:0] pop;
  logic [LINKS-1:0] crd_out;
  logic [LINKS-1:0] crd_old_out;
  logic [LINKS-1:0][15:0] buffer_holds;

  // Link buffers and credit flops stay on the free-running clock, because a token or
  // credit can arrive in any cycle.
  for (genvar i = 0; i < LINKS; i++) begin : g_input
    anvil_link_buffer u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .oldest_last(oldest_q),
      .push(in_vld[i]),
      .push_old(in_old[i]),
      .push_ext(in_ext[i]),
      .push_tok(in_tok[i]),
      .pop(pop[i]),
      .head_vld(head_vld[i]),
      .head_old(head_old[i]),
      .head_oldest(head_oldest[i]),
      .head_ext(head_ext[i]),
      .head_tok(head_tok[i]),
      .holds(buffer_holds[i])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        crd_out[i] <= 1'b0;
        crd_old_out[i] <= 1'b0;
      end else begin
        crd_out[i] <= pop[i] && !head_old[i];
        crd_old_out[i] <= pop[i] && head_old[i];
      end
    end
  end

  assign n_out_crd = crd_out[N];
  assign e_out_crd = crd_out[E];
  assign s_out_crd = crd_out[S];
  assign w_out_crd = crd_out[W];
  assign n_out_old_crd = crd_old_out[N];
  assign e_out_old_crd = crd_old_out[E];
  assign s_out_old_crd = crd_old_out[S];
  assign w_out_old_crd = crd_old_out[W];

  // CREDITS IN HAND
  // An arriving credit counts for this cycle's grant before the counter takes it, which
  // closes the credit loop in three cycles. A token of the oldest iteration may use either
  // kind of credit, any other token only an ordinary one.
  logic [1:0] link_credit [LINKS];
  logic [LINKS-1:0] link_old_credit;
  logic [1:0][1:0] pe_credit;
  logic [1:0] pe_old_credit;
  logic [LINKS-1:0] link_ready;
  logic [LINKS-1:0] link_old_ready;
  logic [1:0] pe_ready;
  logic [1:0] pe_old_ready;
  logic [1:0] pe_in_crd;
  logic [1:0] pe_in_old_crd;

  assign pe_in_crd = {pe1_in_crd, pe0_in_crd};
  assign pe_in_old_crd = {pe1_in_old_crd, pe0_in_old_crd};

  for (genvar o = 0; o < LINKS; o++) begin : g_link_ready
    assign link_ready[o] = (link_credit[o] != 2'd0) || in_crd[o];
    assign link_old_ready[o] = link_old_credit[o] || in_old_crd[o];
  end

  for (genvar p = 0; p < 2; p++) begin : g_pe_ready
    assign pe_ready[p] = (pe_credit[p] != 2'd0) || pe_in_crd[p];
    assign pe_old_ready[p] = pe_old_credit[p] || pe_in_old_crd[p];
  end

  // REQUESTS
  logic [PORTS-1:0][PORTS-1:0] head_route;   // [input][output]
  logic [PORTS-1:0][PORTS-1:0] routed;       // [output][input]
  logic [PORTS-1:0][PORTS-1:0] request;      // [output][input]
  logic [PORTS-1:0][PORTS-1:0] grant;        // [output][input]
  logic [PORTS-1:0] wanted;
  logic [PORTS-1:0] send;

  for (genvar i = 0; i < LINKS; i++) begin : g_route
    assign head_route[i] = head_vld[i] ? route(tile_id, head_ext[i], head_tok[i].dst) : '0;
  end

  // LOCAL INPUT
  // The two PEs take turns, but a PE whose head has no credit at its output is passed
  // over, so that it cannot hold up the other PE behind it.
  logic [1:0] local_vld;
  logic [1:0] local_ext;
  token_t local_tok [2];
  logic [1:0][PORTS-1:0] local_route;
  logic [1:0] local_oldest;
  logic [1:0] local_eligible;
  logic local_pick;   // PE offered to the switch this cycle
  logic local_last;   // PE served last

  assign local_vld = {pe1_sw_vld, pe0_sw_vld};
  assign local_ext = {pe1_sw_ext, pe0_sw_ext};
  assign local_tok[0] = pe0_sw_tok;
  assign local_tok[1] = pe1_sw_tok;

  for (genvar p = 0; p < 2; p++) begin : g_local
    logic to_pe;
    logic link_free;
    logic eject_free;

    assign to_pe = dst_pe(local_tok[p].dst);
    assign local_route[p] = local_vld[p] ? route(tile_id, local_ext[p], local_tok[p].dst) : '0;
    assign local_oldest[p] = local_tok[p].tag == oldest_q;
    assign link_free = (local_route[p][LINKS-1:0] & (link_ready | (local_oldest[p] ? link_old_ready : '0))) != '0;
    assign eject_free = local_route[p][L] && (pe_ready[to_pe] || (local_oldest[p] && pe_old_ready[to_pe]));
    assign local_eligible[p] = link_free || eject_free;
  end

  always_comb begin
    if (local_eligible != 2'b00) begin
      local_pick = local_eligible[1] && (!local_eligible[0] || !local_last);
    end else begin
      local_pick = local_vld[1] && (!local_vld[0] || !local_last);
    end
  end

  assign head_ext[L] = local_ext[local_pick];
  assign head_tok[L] = local_tok[local_pick];
  assign head_oldest[L] = local_oldest[local_pick];
  assign head_route[L] = local_route[local_pick];
  assign pe0_sw_rdy = pop[L] && !local_pick;
  assign pe1_sw_rdy = pop[L] && local_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_last <= 1'b0;
    end else if (pop[L]) begin
      local_last <= local_pick;
    end
  end

  for (genvar o = 0; o < PORTS; o++) begin : g_request
    for (genvar i = 0; i < PORTS; i++) begin : g_input
      logic ready;
      if (o == L) begin : g_local
        assign ready = pe_ready[dst_pe(head_tok[i].dst)] || (head_oldest[i] && pe_old_ready[dst_pe(head_tok[i].dst)]);
      end else begin : g_link
        assign ready = link_ready[o] || (head_oldest[i] && link_old_ready[o]);
      end
      assign routed[o][i] = reach(o, i) && head_route[i][o];
      assign request[o][i] = routed[o][i] && ready;

      if (!reach(o, i)) begin : g_unreachable
        unreachable : assert property (@(posedge clk) disable iff (!rst_n) !head_route[i][o]);
      end
    end
    assign wanted[o] = |routed[o];
    assign send[o] = |request[o];
  end

  always_comb begin
    pop = '0;
    for (int o = 0; o < PORTS; o++) begin
      pop = pop | grant[o];
    end
  end

  // OUTPUT PORTS
  // Each output has its own clock gate, open while a head routes to it or a credit is
  // outstanding, so that returning credits are always counted.
  logic [PORTS-1:0] port_enable;
  logic [PORTS-1:0] port_clk;
  logic [LINKS-1:0] out_vld;
  logic [LINKS-1:0] out_old;
  logic [LINKS-1:0] out_ext;
  token_t out_tok [LINKS];
  logic [LINKS-1:0][15:0] out_holds;
  logic [1:0] eject_vld;
  logic eject_old;
  token_t eject_tok;

  for (genvar o = 0; o < PORTS; o++) begin : g_output
    anvil_clock_gate u_gate (
      .clk(clk),
      .enable(port_enable[o]),
      .test_enable(test_mode),
      .gated_clk(port_clk[o])
    );

    anvil_switch_arbiter #(
      .WIDTH(PORTS)
    ) u_arbiter (
      .clk(port_clk[o]),
      .rst_n(rst_n),
      .request(request[o]),
      .grant(grant[o])
    );
  end

  for (genvar o = 0; o < LINKS; o++) begin : g_link_out
    logic wanted_oldest;
    logic selected_oldest;
    logic selected_ext;
    token_t selected_tok;
    logic use_old;      // the token goes on the oldest-iteration credit
    logic vld;
    logic old;
    logic ext;
    token_t tok;
    logic [1:0] credit;
    logic old_credit;

    assign port_enable[o] = !rst_n || wanted[o] || (credit != 2'(LINK_DEPTH)) || !old_credit;

    always_comb begin
      selected_oldest = 1'b0;
      selected_ext = 1'b0;
      selected_tok = '0;
      for (int i = 0; i < PORTS; i++) begin
        if (grant[o][i]) begin
          selected_oldest = selected_oldest | head_oldest[i];
          selected_ext = selected_ext | head_ext[i];
          selected_tok = selected_tok | head_tok[i];
        end
      end
    end

    assign wanted_oldest = (routed[o] & head_oldest) != '0;
    assign use_old = selected_oldest && link_old_ready[o];

    always_ff @(posedge port_clk[o]) begin
      if (!rst_n) begin
        vld <= 1'b0;
        old <= 1'b0;
        ext <= 1'b0;
        credit <= 2'(LINK_DEPTH);
        old_credit <= 1'b1;
      end else begin
        vld <= send[o];
        old <= use_old;
        if (send[o]) begin
          ext <= selected_ext;
        end
        credit <= credit + 2'(in_crd[o]) - 2'(send[o] && !use_old);
        old_credit <= (old_credit || in_old_crd[o]) && !use_old;
      end
    end

    always_ff @(posedge port_clk[o]) begin
      if (send[o]) begin
        tok <= selected_tok;
      end
    end

    assign out_vld[o] = vld;
    assign out_old[o] = old;
    assign out_ext[o] = ext;
    assign out_tok[o] = tok;
    assign out_holds[o] = tag_bit(vld, tok.tag);
    assign link_credit[o] = credit;
    assign link_old_credit[o] = old_credit;

    // CHECKS
    full_rate : assert property (@(posedge clk) disable iff (!rst_n) !(wanted[o] && link_ready[o]) || send[o]);
    oldest_rate : assert property (@(posedge clk) disable iff (!rst_n) !(wanted_oldest && link_old_ready[o]) || send[o]);
    credit_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(in_crd[o] && credit == 2'(LINK_DEPTH)));
    old_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(in_old_crd[o] && old_credit));
  end

  assign n_out_vld = out_vld[N];
  assign n_out_old = out_old[N];
  assign n_out_ext = out_ext[N];
  assign n_out_tok = out_tok[N];
  assign e_out_vld = out_vld[E];
  assign e_out_old = out_old[E];
  assign e_out_ext = out_ext[E];
  assign e_out_tok = out_tok[E];
  assign s_out_vld = out_vld[S];
  assign s_out_old = out_old[S];
  assign s_out_ext = out_ext[S];
  assign s_out_tok = out_tok[S];
  assign w_out_vld = out_vld[W];
  assign w_out_old = out_old[W];
  assign w_out_ext = out_ext[W];
  assign w_out_tok = out_tok[W];

  // EJECT TO THE PES
  logic eject_pe;
  logic eject_oldest;
  logic eject_use_old;
  token_t eject_selected;

  assign port_enable[L] = !rst_n || wanted[L] || (pe_credit[0] != 2'(LINK_DEPTH)) || (pe_credit[1] != 2'(LINK_DEPTH)) ||
                          (pe_old_credit != 2'b11);

  always_comb begin
    eject_oldest = 1'b0;
    eject_selected = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (grant[L][i]) begin
        eject_oldest = eject_oldest | head_oldest[i];
        eject_selected = eject_selected | head_tok[i];
      end
    end
  end

  assign eject_pe = dst_pe(eject_selected.dst);
  assign eject_use_old = eject_oldest && pe_old_ready[eject_pe];

  always_ff @(posedge port_clk[L]) begin
    if (!rst_n) begin
      eject_vld <= 2'b00;
      eject_old <= 1'b0;
      pe_credit[0] <= 2'(LINK_DEPTH);
      pe_credit[1] <= 2'(LINK_DEPTH);
      pe_old_credit <= 2'b11;
    end else begin
      eject_vld[0] <= send[L] && !eject_pe;
      eject_vld[1] <= send[L] && eject_pe;
      eject_old <= eject_use_old;
      pe_credit[0] <= pe_credit[0] + 2'(pe_in_crd[0]) - 2'(send[L] && !eject_pe && !eject_use_old);
      pe_credit[1] <= pe_credit[1] + 2'(pe_in_crd[1]) - 2'(send[L] && eject_pe && !eject_use_old);
      pe_old_credit[0] <= (pe_old_credit[0] || pe_in_old_crd[0]) && !(eject_use_old && !eject_pe);
      pe_old_credit[1] <= (pe_old_credit[1] || pe_in_old_crd[1]) && !(eject_use_old && eject_pe);
    end
  end

  always_ff @(posedge port_clk[L]) begin
    if (send[L]) begin
      eject_tok <= eject_selected;
    end
  end

  assign pe0_in_vld = eject_vld[0];
  assign pe1_in_vld = eject_vld[1];
  assign pe_in_old = eject_old;
  assign pe_in_tok = eject_tok;

  assign busy = (|head_vld) || (|out_vld) || (|eject_vld);

  // OLDEST ITERATION
  always_comb begin
    holds = tag_bit(eject_vld != 2'b00, eject_tok.tag);
    for (int i = 0; i < LINKS; i++) begin
      holds = holds | buffer_holds[i] | out_holds[i];
    end
  end

  // CHECKS
  // A head with a free path is forwarded at once, so without contention its credit is
  // back at the sender three cycles after the token was sent.
  for (genvar o = 0; o < PORTS; o++) begin : g_check
    logic contended;
    assign contended = (request[o] & (request[o] - 5'd1)) != '0;
    uncontended : assert property (@(posedge clk) disable iff (!rst_n) contended || (grant[o] == request[o]));
    one_grant : assert property (@(posedge clk) disable iff (!rst_n) (grant[o] & (grant[o] - 5'd1)) == '0);
  end

  // A token sent in cycle c into an empty buffer that meets no contention is forwarded in
  // cycle c + 1, and its credit is on the wire in cycle c + 2, where the sender's grant counts
  // it (full_rate), so the loop closes in three cycles.
  for (genvar i = 0; i < LINKS; i++) begin : g_credit_return
    logic alone;

    always_comb begin
      alone = 1'b0;
      for (int o = 0; o < PORTS; o++) begin
        if (request[o][i] && (request[o] & ~(PORTS'(1) << i)) == '0) begin
          alone = 1'b1;
        end
      end
    end

    // The expectation is registered and checked a cycle later, not written with |=>, because
    // the |=> form in this loop fails under Verilator 5.046 in cycles where its antecedent is
    // false.
    logic arrived;      // a token entered the empty buffer at the last edge
    logic arrived_old;  // and took the oldest-iteration entry
    logic due;          // its credit is on the wire now
    logic due_old;

    always_ff @(posedge clk) begin
      arrived <= in_vld[i] && !head_vld[i];
      arrived_old <= in_old[i];
      due <= arrived && alone && !arrived_old;
      due_old <= arrived && alone && arrived_old;
    end

    credit_return : assert property (@(posedge clk) disable iff (!rst_n) !due || crd_out[i]);
    old_credit_return : assert property (@(posedge clk) disable iff (!rst_n) !due_old || crd_old_out[i]);
  end

  // A token of the oldest iteration for a PE that has its oldest-iteration credit in hand is
  // never held back.
  for (genvar p = 0; p < 2; p++) begin : g_eject_check
    logic wanted_oldest_pe;

    always_comb begin
      wanted_oldest_pe = 1'b0;
      for (int i = 0; i < PORTS; i++) begin
        if (routed[L][i] && head_oldest[i] && dst_pe(head_tok[i].dst) == p[0]) begin
          wanted_oldest_pe = 1'b1;
        end
      end
    end

    eject_oldest_rate : assert property (@(posedge clk) disable iff (!rst_n) !(wanted_oldest_pe && pe_old_ready[p]) || send[L]);
  end

  pe0_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(pe0_in_crd && pe_credit[0] == 2'(LINK_DEPTH)));
  pe1_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(pe1_in_crd && pe_credit[1] == 2'(LINK_DEPTH)));
  pe0_old_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(pe0_in_old_crd && pe_old_credit[0]));
  pe1_old_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(pe1_in_old_crd && pe_old_credit[1]));

endmodule
