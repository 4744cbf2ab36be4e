// Configuration bus from the register bridge to the tiles, the strip units and the banks.
module anvil_cfg_bus (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // BRIDGE
  input  logic                access_vld,
  input  logic                access_we,
  input  logic [15:0]         access_addr,
  input  logic [31:0]         access_wdata,
  output logic                access_done,
  output logic [31:0]         access_rdata,

  // TILES
  output logic                tile_cfg_vld,
  output logic                tile_cfg_we,
  output logic [11:0]         tile_cfg_addr,
  output logic [31:0]         tile_cfg_wdata,
  input  logic [7:0][31:0]    tile_cfg_rdata,
  input  logic [7:0]          tile_cfg_rvld,

  // STRIP UNITS
  output logic                control_sel,
  output logic [3:0]          feeder_sel,
  output logic [3:0]          collector_sel,
  output logic [1:0]          mem_sel,
  input  logic [31:0]         control_rdata,
  input  logic [3:0][31:0]    feeder_rdata,
  input  logic [3:0][31:0]    collector_rdata,
  input  logic [1:0][31:0]    mem_rdata,

  // BANKS
  output logic [3:0]          bank_vld,
  output logic [63:0]         bank_wdata,
  input  logic [3:0][63:0]    bank_rdata
);

  logic        tile_region;
  logic        control_region;
  logic        feeder_region;
  logic        collector_region;
  logic        mem_region;
  logic        bank_region;
  logic        staging_write;
  logic        tile_pending;
  logic        tile_return;
  logic [3:0]  bank_read;
  logic [3:0]  stage_valid;
  logic [31:0] staging;
  logic [31:0] strip_rdata;
  logic [31:0] control_held;
  logic [63:0] bank_word;
  logic [31:0] bank_half;
  logic [31:0] tile_rdata;
  logic        staging_clk;
  logic        data_clk;
  logic        broadcast_clk;
  logic        data_enable;

  // DECODE
  assign tile_region = (access_addr[15:12] == 4'h0);
  assign control_region = (access_addr[15:8] == 8'h10);
  assign feeder_region = (access_addr[15:6] == 10'h044);
  assign collector_region = (access_addr[15:6] == 10'h046);
  assign mem_region = (access_addr[15:5] == 11'h090);
  assign bank_region = (access_addr[15:12] == 4'h4) && !access_addr[9];
  assign staging_write = access_vld && access_we && bank_region && !access_addr[0];

  // Strip units and banks take we, addr and wdata straight from the bridge registers,
  // which hold them for the whole access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_sel <= 1'b0;
      feeder_sel <= '0;
      collector_sel <= '0;
      mem_sel <= '0;
      bank_vld <= '0;
      tile_pending <= 1'b0;
    end else begin
      control_sel <= access_vld && control_region;
      feeder_sel <= (access_vld && feeder_region) ? (4'b0001 << access_addr[5:4]) : 4'b0000;
      collector_sel <= (access_vld && collector_region) ? (4'b0001 << access_addr[5:4]) : 4'b0000;
      mem_sel <= (access_vld && mem_region) ? (2'b01 << access_addr[4]) : 2'b00;
      bank_vld <= (access_vld && bank_region && !staging_write) ? (4'b0001 << access_addr[11:10]) : 4'b0000;
      tile_pending <= access_vld && tile_region;
    end
  end

  // STAGING REGISTER
  anvil_clock_gate u_staging_gate (
    .clk(clk),
    .enable(staging_write || !rst_n),
    .test_enable(test_mode),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      staging <= '0;
    end else begin
      staging <= access_wdata;
    end
  end

  assign bank_wdata = {access_wdata, staging};

  // TILE BROADCAST
  // This register is placed halfway up the array, since row-1 tiles are about 300 um from the strip.
  assign data_enable = access_vld || (|stage_valid) || !rst_n;

  anvil_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_enable),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  // A tile registers the request before it decodes it, so its read data returns two cycles
  // after tile_cfg_vld.
  logic tile_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_cfg_vld <= 1'b0;
      tile_request <= 1'b0;
      tile_return <= 1'b0;
    end else begin
      tile_cfg_vld <= tile_pending;
      tile_request <= tile_cfg_vld;
      tile_return <= tile_request;
    end
  end

  anvil_clock_gate u_broadcast_gate (
    .clk(clk),
    .enable(tile_pending || !rst_n),
    .test_enable(test_mode),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    if (!rst_n) begin
      tile_cfg_we <= 1'b0;
      tile_cfg_addr <= '0;
      tile_cfg_wdata <= '0;
    end else begin
      tile_cfg_we <= access_we;
      tile_cfg_addr <= access_addr[11:0];
      tile_cfg_wdata <= access_wdata;
    end
  end

  // READ RETURN
  // The run control's read data is registered once before it joins the result, because its
  // status word ORs the busy flags of the whole array. The result is taken only at
  // access_done, so the extra cycle changes no read.
  always_comb begin
    strip_rdata = control_held;
    for (int unit = 0; unit < 4; unit++) begin
      strip_rdata |= feeder_sel[unit] ? feeder_rdata[unit] : '0;
      strip_rdata |= collector_sel[unit] ? collector_rdata[unit] : '0;
    end
    for (int unit = 0; unit < 2; unit++) begin
      strip_rdata |= mem_sel[unit] ? mem_rdata[unit] : '0;
    end
  end

  always_comb begin
    bank_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_word |= bank_read[bank] ? bank_rdata[bank] : '0;
    end
  end

  assign bank_half = access_addr[0] ? bank_word[63:32] : bank_word[31:0];

  always_comb begin
    tile_rdata = '0;
    for (int tile = 0; tile < 8; tile++) begin
      tile_rdata |= tile_cfg_rvld[tile] ? tile_cfg_rdata[tile] : '0;
    end
  end

  // Every access completes five cycles after access_vld, whatever it addressed; the
  // result register collects the one source that answers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= '0;
      stage_valid <= '0;
      access_done <= 1'b0;
    end else begin
      bank_read <= access_we ? 4'b0000 : bank_vld;
      stage_valid <= {stage_valid[2:0], access_vld};
      access_done <= stage_valid[3];
    end
  end

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      control_held <= '0;
      access_rdata <= '0;
    end else begin
      control_held <= control_sel ? control_rdata : '0;
      if (access_vld) begin
        access_rdata <= '0;
      end else begin
        access_rdata <= access_rdata | strip_rdata | bank_half | (tile_return ? tile_rdata : '0);
      end
    end
  end

  // CHECKS
  one_access: assert property (@(posedge clk) disable iff (!rst_n) !(access_vld && ((stage_valid != 4'b0000) || access_done)));

endmodule
