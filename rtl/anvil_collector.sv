// Collector, packs result halves into bank words placed by iteration.
module anvil_collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        cfg_sel,
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [7:0]  cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic        run_start,
  input  logic        run_stop,
  input  logic [7:0]  retired,       // RETIRED[7:0]
  input  logic        retire_pulse,
  input  logic [3:0]  retire_tag,

  // EDGE PORT
  input  logic        in_vld,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_tag,
  input  logic        in_high,       // info[0]
  output logic        in_rdy,

  // BANK
  output logic        write_vld,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,
  input  logic        write_gnt,

  output logic        enabled,
  output logic [15:0] done           // word written, per tag
);

  logic [7:0]  base;
  logic [1:0]  halves;               // [0] low expected, [1] high expected

  logic [15:0] held;
  logic [15:0] held_high;
  logic [31:0] held_data [16];
  logic [15:0] written;
  logic [3:0]  write_tag;
  logic        flushing;
  logic [3:0]  flush_tag;

  logic        accept;
  logic        slot_free;
  logic        partner_held;
  logic        duplicate;
  logic        hold_half;
  logic        complete;
  logic        unexpected;
  logic        flush_write;
  logic [3:0]  place_tag;
  logic [7:0]  iteration;
  logic [31:0] partner;
  logic        active;
  logic        cfg_clk;
  logic        data_clk;
  logic        write_clk;

  // CONFIGURATION
  anvil_clock_gate u_cfg_gate (
    .clk(clk),
    .enable((cfg_sel && cfg_we) || !rst_n),
    .test_enable(test_mode),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      base <= '0;
      halves <= '0;
    end else begin
      case (cfg_addr)
        4'd0: base <= cfg_wdata[7:0];
        4'd1: halves <= cfg_wdata[1:0];
        default: ;
      endcase
    end
  end

  always_comb begin
    case (cfg_addr)
      4'd0: cfg_rdata = {24'd0, base};
      4'd1: cfg_rdata = {30'd0, halves};
      4'd2: cfg_rdata = {16'd0, written};
      default: cfg_rdata = '0;
    endcase
  end

  assign enabled = (halves != 2'b00);

  // ARRIVAL
  // The write register is the only buffer, so a token is taken only when it is free or
  // being granted. A stop flush has the write register to itself.
  assign slot_free = !write_vld || write_gnt;
  assign in_rdy = slot_free && !flushing;
  assign accept = in_vld && in_rdy;

  assign partner_held = held[in_tag];
  assign duplicate = partner_held && (held_high[in_tag] == in_high);
  assign unexpected = !halves[in_high];
  assign hold_half = accept && (halves == 2'b11) && !partner_held && !unexpected;
  assign complete = accept && !unexpected && !duplicate && !hold_half;

  // FLUSH
  assign flush_write = flushing && slot_free && held[flush_tag];

  // PLACEMENT
  // The iteration is the admitted one that carries the tag. It cannot retire while its
  // word is still here, so the current RETIRED gives the same answer at any time.
  assign place_tag = flushing ? flush_tag : in_tag;
  assign partner = held_data[place_tag];
  assign iteration = retired + {4'd0, place_tag - retired[3:0]};

  // CLOCK GATE
  assign active = in_vld || write_vld || flushing || run_start || run_stop || retire_pulse;

  anvil_clock_gate u_data_gate (
    .clk(clk),
    .enable(active || !rst_n),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  // WRITE REGISTER
  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      write_vld <= 1'b0;
    end else if (run_start) begin
      write_vld <= 1'b0;
    end else if (complete || flush_write) begin
      write_vld <= 1'b1;
    end else if (write_gnt) begin
      write_vld <= 1'b0;
    end
  end

  anvil_clock_gate u_write_gate (
    .clk(clk),
    .enable(complete || flush_write || !rst_n),
    .test_enable(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= base + iteration;
    write_tag <= place_tag;
    if (flush_write) begin
      write_data <= held_high[flush_tag] ? {partner, 32'd0} : {32'd0, partner};
    end else if (halves != 2'b11) begin
      write_data <= in_high ? {in_data, 32'd0} : {32'd0, in_data};
    end else begin
      write_data <= in_high ? {in_data, partner} : {partner, in_data};
    end
  end

  // HELD HALVES
  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      held <= '0;
      held_high <= '0;
    end else if (run_start) begin
      held <= '0;
    end else begin
      if (hold_half) begin
        held[in_tag] <= 1'b1;
        held_high[in_tag] <= in_high;
      end

      if (complete && (halves == 2'b11)) begin
        held[in_tag] <= 1'b0;
      end

      if (flush_write) begin
        held[flush_tag] <= 1'b0;
      end
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_data;

    anvil_clock_gate u_entry_gate (
      .clk(clk),
      .enable((hold_half && (in_tag == 4'(entry))) || !rst_n),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data;
    end

    assign held_data[entry] = entry_data;
  end

  // FLUSH SEQUENCE
  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      flush_tag <= '0;
    end else if (run_start) begin
      flushing <= 1'b0;
    end else if (run_stop) begin
      flushing <= 1'b1;
      flush_tag <= '0;
    end else if (flushing && slot_free) begin
      flush_tag <= flush_tag + 4'd1;
      if (flush_tag == 4'd15) begin
        flushing <= 1'b0;
      end
    end
  end

  // DONE AND COUNT
  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      done <= '0;
      written <= '0;
    end else if (run_start) begin
      done <= '0;
      written <= '0;
    end else begin
      if (retire_pulse) begin
        done[retire_tag] <= 1'b0;
      end

      if (write_gnt) begin
        done[write_tag] <= 1'b1;
        written <= written + 16'd1;
      end
    end
  end

endmodule
