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
  output logic        n_out_crd,
  input  logic        n_in_vld,
  input  logic        n_in_ext,
  input  logic [43:0] n_in_tok,
  input  logic        n_in_crd,

  output logic        e_out_vld,
  output logic        e_out_ext,
  output logic [43:0] e_out_tok,
  output logic        e_out_crd,
  input  logic        e_in_vld,
  input  logic        e_in_ext,
  input  logic [43:0] e_in_tok,
  input  logic        e_in_crd,

  output logic        s_out_vld,
  output logic        s_out_ext,
  output logic [43:0] s_out_tok,
  output logic        s_out_crd,
  input  logic        s_in_vld,
  input  logic        s_in_ext,
  input  logic [43:0] s_in_tok,
  input  logic        s_in_crd,

  output logic        w_out_vld,
  output logic        w_out_ext,
  output logic [43:0] w_out_tok,
  output logic        w_out_crd,
  input  logic        w_in_vld,
  input  logic        w_in_ext,
  input  logic [43:0] w_in_tok,
  input  logic        w_in_crd,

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
  output token_t      pe_in_tok,
  input  logic        pe0_in_crd,
  input  logic        pe1_in_crd,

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

  // LINK INPUTS
  logic [LINKS-1:0] in_vld;
  logic [LINKS-1:0] in_ext;
  token_t in_tok [LINKS];
  logic [LINKS-1:0] in_crd;

  assign in_vld = {w_in_vld, s_in_vld, e_in_vld, n_in_vld};
  assign in_ext = {w_in_ext, s_in_ext, e_in_ext, n_in_ext};
  assign in_tok[N] = n_in_tok;
  assign in_tok[E] = e_in_tok;
  assign in_tok[S] = s_in_tok;
  assign in_tok[W] = w_in_tok;
  assign in_crd = {w_in_crd, s_in_crd, e_in_crd, n_in_crd};

  logic [LINKS-1:0] head_vld;
  logic [PORTS-1:0] head_ext;
  token_t head_tok [PORTS];
  logic [PORTS-1:0] pop;
  logic [LINKS-1:0] crd_out;

  // Link buffers and credit flops stay on the free-running clock, because a token or
  // credit can arrive in any cycle.
  for (genvar i = 0; i < LINKS; i++) begin : g_input
    anvil_link_buffer u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .push(in_vld[i]),
      .push_ext(in_ext[i]),
      .push_tok(in_tok[i]),
      .pop(pop[i]),
      .head_vld(head_vld[i]),
      .head_ext(head_ext[i]),
      .head_tok(head_tok[i])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        crd_out[i] <= 1'b0;
      end else begin
        crd_out[i] <= pop[i];
      end
    end
  end

  assign n_out_crd = crd_out[N];
  assign e_out_crd = crd_out[E];
  assign s_out_crd = crd_out[S];
  assign w_out_crd = crd_out[W];

  // CREDITS IN HAND
  // An arriving credit counts for this cycle's grant before the counter takes it, which
  // closes the credit loop in three cycles.
  logic [1:0] link_credit [LINKS];
  logic [1:0][1:0] pe_credit;
  logic [LINKS-1:0] link_ready;
  logic [1:0] pe_ready;
  logic [1:0] pe_in_crd;

  assign pe_in_crd = {pe1_in_crd, pe0_in_crd};

  for (genvar o = 0; o < LINKS; o++) begin : g_link_ready
    assign link_ready[o] = (link_credit[o] != 2'd0) || in_crd[o];
  end

  for (genvar p = 0; p < 2; p++) begin : g_pe_ready
    assign pe_ready[p] = (pe_credit[p] != 2'd0) || pe_in_crd[p];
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
  logic [1:0][PORTS-1:0] local_route;
  logic [1:0] local_eligible;
  logic local_pick;   // PE offered to the switch this cycle
  logic local_last;   // PE served last

  assign local_vld = {pe1_sw_vld, pe0_sw_vld};
  assign local_route[0] = pe0_sw_vld ? route(tile_id, pe0_sw_ext, pe0_sw_tok.dst) : '0;
  assign local_route[1] = pe1_sw_vld ? route(tile_id, pe1_sw_ext, pe1_sw_tok.dst) : '0;
  assign local_eligible[0] = (|(local_route[0][LINKS-1:0] & link_ready)) || (local_route[0][L] && pe_ready[dst_pe(pe0_sw_tok.dst)]);
  assign local_eligible[1] = (|(local_route[1][LINKS-1:0] & link_ready)) || (local_route[1][L] && pe_ready[dst_pe(pe1_sw_tok.dst)]);

  always_comb begin
    if (local_eligible != 2'b00) begin
      local_pick = local_eligible[1] && (!local_eligible[0] || !local_last);
    end else begin
      local_pick = local_vld[1] && (!local_vld[0] || !local_last);
    end
  end

  assign head_ext[L] = local_pick ? pe1_sw_ext : pe0_sw_ext;
  assign head_tok[L] = local_pick ? pe1_sw_tok : pe0_sw_tok;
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
        assign ready = pe_ready[dst_pe(head_tok[i].dst)];
      end else begin : g_link
        assign ready = link_ready[o];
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
  logic [LINKS-1:0] out_ext;
  token_t out_tok [LINKS];
  logic [1:0] eject_vld;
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
    logic selected_ext;
    token_t selected_tok;
    logic vld;
    logic ext;
    token_t tok;
    logic [1:0] credit;

    assign port_enable[o] = !rst_n || wanted[o] || (credit != 2'(LINK_DEPTH));

    always_comb begin
      selected_ext = 1'b0;
      selected_tok = '0;
      for (int i = 0; i < PORTS; i++) begin
        if (grant[o][i]) begin
          selected_ext = selected_ext | head_ext[i];
          selected_tok = selected_tok | head_tok[i];
        end
      end
    end

    always_ff @(posedge port_clk[o]) begin
      if (!rst_n) begin
        vld <= 1'b0;
        ext <= 1'b0;
        credit <= 2'(LINK_DEPTH);
      end else begin
        vld <= send[o];
        if (send[o]) begin
          ext <= selected_ext;
        end
        credit <= credit + 2'(in_crd[o]) - 2'(send[o]);
      end
    end

    always_ff @(posedge port_clk[o]) begin
      if (send[o]) begin
        tok <= selected_tok;
      end
    end

    assign out_vld[o] = vld;
    assign out_ext[o] = ext;
    assign out_tok[o] = tok;
    assign link_credit[o] = credit;

    // CHECKS
    full_rate : assert property (@(posedge clk) disable iff (!rst_n) !(wanted[o] && link_ready[o]) || send[o]);
    credit_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(in_crd[o] && credit == 2'(LINK_DEPTH)));
  end

  assign n_out_vld = out_vld[N];
  assign n_out_ext = out_ext[N];
  assign n_out_tok = out_tok[N];
  assign e_out_vld = out_vld[E];
  assign e_out_ext = out_ext[E];
  assign e_out_tok = out_tok[E];
  assign s_out_vld = out_vld[S];
  assign s_out_ext = out_ext[S];
  assign s_out_tok = out_tok[S];
  assign w_out_vld = out_vld[W];
  assign w_out_ext = out_ext[W];
  assign w_out_tok = out_tok[W];

  // EJECT TO THE PES
  logic eject_pe;
  token_t eject_selected;

  assign port_enable[L] = !rst_n || wanted[L] || (pe_credit[0] != 2'(LINK_DEPTH)) || (pe_credit[1] != 2'(LINK_DEPTH));

  always_comb begin
    eject_selected = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (grant[L][i]) begin
        eject_selected = eject_selected | head_tok[i];
      end
    end
  end

  assign eject_pe = dst_pe(eject_selected.dst);

  always_ff @(posedge port_clk[L]) begin
    if (!rst_n) begin
      eject_vld <= 2'b00;
      pe_credit[0] <= 2'(LINK_DEPTH);
      pe_credit[1] <= 2'(LINK_DEPTH);
    end else begin
      eject_vld[0] <= send[L] && !eject_pe;
      eject_vld[1] <= send[L] && eject_pe;
      pe_credit[0] <= pe_credit[0] + 2'(pe_in_crd[0]) - 2'(send[L] && !eject_pe);
      pe_credit[1] <= pe_credit[1] + 2'(pe_in_crd[1]) - 2'(send[L] && eject_pe);
    end
  end

  always_ff @(posedge port_clk[L]) begin
    if (send[L]) begin
      eject_tok <= eject_selected;
    end
  end

  assign pe0_in_vld = eject_vld[0];
  assign pe1_in_vld = eject_vld[1];
  assign pe_in_tok = eject_tok;

  assign busy = (|head_vld) || (|out_vld) || (|eject_vld);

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

    logic arrived;        // a token entered the empty buffer at the last edge
    logic credit_due;

    always_ff @(posedge clk) begin
      arrived <= in_vld[i] && !head_vld[i];
      credit_due <= arrived && alone;
    end

    credit_return : assert property (@(posedge clk) disable iff (!rst_n) !credit_due || crd_out[i]);
  end

  pe0_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(pe0_in_crd && pe_credit[0] == 2'(LINK_DEPTH)));
  pe1_credit_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(pe1_in_crd && pe_credit[1] == 2'(LINK_DEPTH)));

endmodule
