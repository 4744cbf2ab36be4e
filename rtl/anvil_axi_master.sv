// AXI4 master shared by the two memory units, one four-byte beat per transfer.
module anvil_axi_master (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         u0_ar_vld,
  input  logic [31:0]  u0_ar_addr,
  output logic         u0_ar_rdy,
  input  logic         u0_aw_vld,
  input  logic [31:0]  u0_aw_addr,
  input  logic [31:0]  u0_w_data,
  output logic         u0_aw_rdy,
  output logic         u0_b_vld,
  output logic [1:0]   u0_b_resp,
  output logic         u0_r_vld,
  output logic [127:0] u0_r_data,
  output logic [1:0]   u0_r_resp,

  input  logic         u1_ar_vld,
  input  logic [31:0]  u1_ar_addr,
  output logic         u1_ar_rdy,
  input  logic         u1_aw_vld,
  input  logic [31:0]  u1_aw_addr,
  input  logic [31:0]  u1_w_data,
  output logic         u1_aw_rdy,
  output logic         u1_b_vld,
  output logic [1:0]   u1_b_resp,
  output logic         u1_r_vld,
  output logic [127:0] u1_r_data,
  output logic [1:0]   u1_r_resp,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast
);

  import anvil_pkg::*;

  localparam logic [7:0] AXI_LEN = 8'd0;
  localparam logic [2:0] AXI_SIZE = 3'd2;       // four bytes
  localparam logic [1:0] AXI_BURST = 2'b01;     // INCR

  // READ ADDRESS ARBITER
  // The units clear address bits [1:0] before a request reaches the master.
  // Ready to the units depends only on the spare register, so no AXI input reaches them
  // in the same cycle.
  logic        ar_out_vld;
  logic        ar_out_id;
  logic [31:0] ar_out_addr;
  logic        ar_spare_vld;
  logic        ar_spare_id;
  logic [31:0] ar_spare_addr;
  logic        ar_prefer1;                      // unit 1 wins the next tie
  logic        ar_grant0;
  logic        ar_grant1;
  logic        ar_in_vld;
  logic        ar_in_id;
  logic [31:0] ar_in_addr;
  logic        ar_take;

  assign ar_grant0 = !ar_spare_vld && u0_ar_vld && (!u1_ar_vld || !ar_prefer1);
  assign ar_grant1 = !ar_spare_vld && u1_ar_vld && (!u0_ar_vld || ar_prefer1);
  assign u0_ar_rdy = ar_grant0;
  assign u1_ar_rdy = ar_grant1;
  assign ar_in_vld = ar_grant0 || ar_grant1;
  assign ar_in_id = ar_grant1;
  assign ar_in_addr = ar_grant1 ? u1_ar_addr : u0_ar_addr;
  assign ar_take = ar_out_vld && m_axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_out_vld <= 1'b0;
      ar_spare_vld <= 1'b0;
      ar_prefer1 <= 1'b0;
    end else begin
      if (ar_take || !ar_out_vld) begin
        ar_out_vld <= ar_spare_vld || ar_in_vld;
      end
      if (ar_take && ar_spare_vld) begin
        ar_spare_vld <= 1'b0;
      end else if (ar_out_vld && !ar_take && ar_in_vld) begin
        ar_spare_vld <= 1'b1;
      end
      if (ar_grant0) begin
        ar_prefer1 <= 1'b1;
      end else if (ar_grant1) begin
        ar_prefer1 <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take || !ar_out_vld) begin
      if (ar_spare_vld) begin
        ar_out_id <= ar_spare_id;
        ar_out_addr <= ar_spare_addr;
      end else begin
        ar_out_id <= ar_in_id;
        ar_out_addr <= ar_in_addr;
      end
    end
    if (ar_in_vld) begin
      ar_spare_id <= ar_in_id;
      ar_spare_addr <= ar_in_addr;
    end
  end

  // Valids and readies fall with the synchronized reset itself, so no handshake completes in reset
  assign m_axi_arvalid = ar_out_vld && rst_n;
  assign m_axi_arid = {3'b000, ar_out_id};
  assign m_axi_araddr = ar_out_addr;
  assign m_axi_arlen = AXI_LEN;
  assign m_axi_arsize = AXI_SIZE;
  assign m_axi_arburst = AXI_BURST;

  // WRITE ADDRESS AND DATA ARBITER
  // AW and W leave together, and each valid drops on its own handshake.
  logic        aw_pending;
  logic        w_pending;
  logic        aw_out_vld;
  logic        aw_out_id;
  logic [31:0] aw_out_addr;
  logic [31:0] aw_out_data;
  logic        aw_spare_vld;
  logic        aw_spare_id;
  logic [31:0] aw_spare_addr;
  logic [31:0] aw_spare_data;
  logic        aw_prefer1;
  logic        aw_grant0;
  logic        aw_grant1;
  logic        aw_in_vld;
  logic        aw_in_id;
  logic [31:0] aw_in_addr;
  logic [31:0] aw_in_data;
  logic        aw_take;

  assign aw_out_vld = aw_pending || w_pending;
  assign aw_grant0 = !aw_spare_vld && u0_aw_vld && (!u1_aw_vld || !aw_prefer1);
  assign aw_grant1 = !aw_spare_vld && u1_aw_vld && (!u0_aw_vld || aw_prefer1);
  assign u0_aw_rdy = aw_grant0;
  assign u1_aw_rdy = aw_grant1;
  assign aw_in_vld = aw_grant0 || aw_grant1;
  assign aw_in_id = aw_grant1;
  assign aw_in_addr = aw_grant1 ? u1_aw_addr : u0_aw_addr;
  assign aw_in_data = aw_grant1 ? u1_w_data : u0_w_data;
  assign aw_take = aw_out_vld && (!aw_pending || m_axi_awready) && (!w_pending || m_axi_wready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
      aw_spare_vld <= 1'b0;
      aw_prefer1 <= 1'b0;
    end else begin
      if (aw_take || !aw_out_vld) begin
        aw_pending <= aw_spare_vld || aw_in_vld;
        w_pending <= aw_spare_vld || aw_in_vld;
      end else begin
        aw_pending <= aw_pending && !m_axi_awready;
        w_pending <= w_pending && !m_axi_wready;
      end
      if (aw_take && aw_spare_vld) begin
        aw_spare_vld <= 1'b0;
      end else if (aw_out_vld && !aw_take && aw_in_vld) begin
        aw_spare_vld <= 1'b1;
      end
      if (aw_grant0) begin
        aw_prefer1 <= 1'b1;
      end else if (aw_grant1) begin
        aw_prefer1 <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take || !aw_out_vld) begin
      if (aw_spare_vld) begin
        aw_out_id <= aw_spare_id;
        aw_out_addr <= aw_spare_addr;
        aw_out_data <= aw_spare_data;
      end else begin
        aw_out_id <= aw_in_id;
        aw_out_addr <= aw_in_addr;
        aw_out_data <= aw_in_data;
      end
    end
    if (aw_in_vld) begin
      aw_spare_id <= aw_in_id;
      aw_spare_addr <= aw_in_addr;
      aw_spare_data <= aw_in_data;
    end
  end

  assign m_axi_awvalid = aw_pending && rst_n;
  assign m_axi_awid = {3'b000, aw_out_id};
  assign m_axi_awaddr = aw_out_addr;
  assign m_axi_awlen = AXI_LEN;
  assign m_axi_awsize = AXI_SIZE;
  assign m_axi_awburst = AXI_BURST;
  assign m_axi_wvalid = w_pending && rst_n;
  assign m_axi_wdata = {4{aw_out_data}};
  assign m_axi_wstrb = 16'h000f << {aw_out_addr[3:2], 2'b00};
  assign m_axi_wlast = 1'b1;

  // RESPONSES
  // Inputs are registered before they are routed by ID. Responses with an ID other than
  // 0 or 1 are dropped. Every read is one beat, so a beat without RLAST is passed on as
  // SLVERR.
  logic         ready_q;
  logic         b_vld_q;
  logic [3:0]   b_id_q;
  logic [1:0]   b_resp_q;
  logic         r_vld_q;
  logic [3:0]   r_id_q;
  logic [127:0] r_data_q;
  logic [1:0]   r_resp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      b_vld_q <= 1'b0;
      r_vld_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      b_vld_q <= m_axi_bvalid && ready_q;
      r_vld_q <= m_axi_rvalid && ready_q;
    end
  end

  // payload flops load every cycle, which costs no enable mux on 128 bits
  always_ff @(posedge clk) begin
    b_id_q <= m_axi_bid;
    b_resp_q <= m_axi_bresp;
    r_id_q <= m_axi_rid;
    r_data_q <= m_axi_rdata;
    r_resp_q <= m_axi_rlast ? m_axi_rresp : 2'b10;
  end

  assign m_axi_bready = ready_q && rst_n;
  assign m_axi_rready = ready_q && rst_n;

  assign u0_b_vld = b_vld_q && b_id_q == 4'd0;
  assign u1_b_vld = b_vld_q && b_id_q == 4'd1;
  assign u0_b_resp = b_resp_q;
  assign u1_b_resp = b_resp_q;
  assign u0_r_vld = r_vld_q && r_id_q == 4'd0;
  assign u1_r_vld = r_vld_q && r_id_q == 4'd1;
  assign u0_r_data = r_data_q;
  assign u1_r_data = r_data_q;
  assign u0_r_resp = r_resp_q;
  assign u1_r_resp = r_resp_q;

  // ASSERTIONS
  logic         ar_stalled;
  logic         aw_stalled;
  logic         w_stalled;
  logic [35:0]  ar_last;
  logic [35:0]  aw_last;
  logic [143:0] w_last;

  always_ff @(posedge clk) begin
    ar_stalled <= m_axi_arvalid && !m_axi_arready;
    aw_stalled <= m_axi_awvalid && !m_axi_awready;
    w_stalled <= m_axi_wvalid && !m_axi_wready;
    ar_last <= {m_axi_arid, m_axi_araddr};
    aw_last <= {m_axi_awid, m_axi_awaddr};
    w_last <= {m_axi_wstrb, m_axi_wdata};
  end

  a_ar_held: assert property (@(posedge clk) disable iff (!rst_n)
    !ar_stalled || (m_axi_arvalid && {m_axi_arid, m_axi_araddr} == ar_last));
  a_aw_held: assert property (@(posedge clk) disable iff (!rst_n)
    !aw_stalled || (m_axi_awvalid && {m_axi_awid, m_axi_awaddr} == aw_last));
  a_w_held: assert property (@(posedge clk) disable iff (!rst_n)
    !w_stalled || (m_axi_wvalid && {m_axi_wstrb, m_axi_wdata} == w_last));

endmodule
