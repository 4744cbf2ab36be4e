// Feeder, streams bank words into the array as two tokens each.
module anvil_feeder
  import anvil_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        cfg_sel,
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic        run_start,
  input  logic        running,
  input  logic [15:0] oldest,        // RETIRED
  input  logic [4:0]  window,        // W, 1 to 16

  // BANK
  output logic        read_vld,
  output logic [7:0]  read_addr,
  input  logic        read_gnt,
  input  logic [63:0] read_data,

  // EDGE PORT
  output logic        tok_vld,
  output token_t      tok,
  input  logic        tok_rdy,

  output logic        enabled,
  output logic        finished,
  output logic [15:0] issued_words
);

  localparam int DEPTH = 3;

  logic [7:0]  base;
  logic [15:0] count;
  logic [7:0]  dest_low;
  logic        low_enable;
  logic [7:0]  dest_high;
  logic        high_enable;

  logic [15:0] read_index;            // words requested from the bank
  logic [15:0] issued;                // words whose tokens have all gone
  logic        read_pending;
  logic [1:0]  fill;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic        high_next;             // the head word's low token has gone
  logic [63:0] words [DEPTH];

  logic [15:0] distance;
  logic        admitted;
  logic        head_vld;
  logic        send_low;
  logic        pop;
  logic        flush;
  logic        active;
  logic        cfg_clk;
  logic        data_clk;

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
      count <= '0;
      dest_low <= '0;
      low_enable <= 1'b0;
      dest_high <= '0;
      high_enable <= 1'b0;
    end else begin
      case (cfg_addr)
        4'd0: base <= cfg_wdata[7:0];
        4'd1: count <= cfg_wdata[15:0];
        4'd2: begin
          dest_low <= cfg_wdata[7:0];
          low_enable <= cfg_wdata[9];
        end
        4'd3: begin
          dest_high <= cfg_wdata[7:0];
          high_enable <= cfg_wdata[9];
        end
        default: ;
      endcase
    end
  end

  always_comb begin
    case (cfg_addr)
      4'd0: cfg_rdata = {24'd0, base};
      4'd1: cfg_rdata = {16'd0, count};
      4'd2: cfg_rdata = {22'd0, low_enable, 1'b0, dest_low};
      4'd3: cfg_rdata = {22'd0, high_enable, 1'b0, dest_high};
      4'd4: cfg_rdata = {16'd0, issued};
      default: cfg_rdata = '0;
    endcase
  end

  assign enabled = (count != 16'd0);
  assign finished = (issued == count);
  assign issued_words = issued;

  // CLOCK GATE
  assign active = (running && (read_index != count)) || (fill != 2'd0) || read_pending || run_start;

  anvil_clock_gate u_data_gate (
    .clk(clk),
    .enable(active || !rst_n),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  // READ AHEAD
  assign read_vld = running && (read_index != count) && ({1'b0, fill} + {2'd0, read_pending} < 3'(DEPTH));
  assign read_addr = base + read_index[7:0];

  // HEAD WORD
  // Word i goes out only while iteration i is admitted. A stop lets the word in progress
  // finish and drops the words read ahead.
  assign distance = issued - oldest;
  assign admitted = (distance < {11'd0, window});
  assign head_vld = (fill != 2'd0) && admitted && (running || high_next);
  assign send_low = low_enable && !high_next;
  assign tok_vld = head_vld && (send_low || high_enable);
  assign pop = head_vld && !(send_low && high_enable) && (tok_rdy || !tok_vld);
  assign flush = !running && !high_next;

  assign tok.data = send_low ? words[read_ptr][31:0] : words[read_ptr][63:32];
  assign tok.tag = issued[3:0];
  assign tok.dst = send_low ? dest_low : dest_high;

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      read_index <= '0;
      issued <= '0;
      read_pending <= 1'b0;
      fill <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      high_next <= 1'b0;
    end else if (run_start) begin
      read_index <= '0;
      issued <= '0;
      read_pending <= 1'b0;
      fill <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      high_next <= 1'b0;
    end else if (flush) begin
      read_pending <= 1'b0;
      fill <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      read_pending <= read_gnt;

      if (read_gnt) begin
        read_index <= read_index + 16'd1;
      end

      if (read_pending) begin
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end

      if (head_vld && send_low && high_enable && tok_rdy) begin
        high_next <= 1'b1;
      end

      if (pop) begin
        high_next <= 1'b0;
        issued <= issued + 16'd1;
        read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
      end

      fill <= fill + {1'b0, read_pending} - {1'b0, pop};
    end
  end

  // WORD STORE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_word
    logic        word_clk;
    logic [63:0] word;

    anvil_clock_gate u_word_gate (
      .clk(clk),
      .enable((read_pending && !flush && !run_start && (write_ptr == 2'(entry))) || !rst_n),
      .test_enable(test_mode),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= read_data;
    end

    assign words[entry] = word;
  end

endmodule
