// Processing element: instruction slots, matching table, execute pipeline and output queues.
module anvil_pe
  import anvil_pkg::*;
#(
  parameter logic PE_INDEX = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [2:0]  tile_id,

  // slot configuration, decoded by tile control
  input  logic        cfg_slot_we,
  input  logic [2:0]  cfg_slot,
  input  logic [1:0]  cfg_word,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_slot_rdata,

  // switch L output
  input  logic        in_vld,
  input  logic        in_old,
  input  token_t      in_tok,
  output logic        in_crd,
  output logic        in_old_crd,

  // pod bypass input from the partner
  input  logic        peer_byp_vld,
  input  token_t      peer_byp_tok,
  output logic        peer_byp_rdy,

  // output queue head
  output logic        sw_out_vld,
  output logic        sw_out_ext,
  output token_t      sw_out_tok,
  input  logic        sw_out_rdy,
  output logic        byp_out_vld,
  output token_t      byp_out_tok,
  input  logic        byp_out_rdy,

  // iteration window
  input  logic [3:0]  iter_oldest,
  input  logic [4:0]  iter_window,

  // counters and status
  input  logic        count_en,
  input  logic        clear_counters,
  output logic [31:0] fires,
  output logic [31:0] stalls,
  output logic        full_flag,
  output logic        present_flag,
  output logic        busy,
  output logic [15:0] holds           // tags of the tokens and operations held
);

  // ROOT CLOCK GATE
  // Link and bypass valids open the gate for the edge that writes their token. Both come from
  // flops inside the tile, so this enable path stays short. The credit flop is kept in the
  // enable so that its pulse can end after the buffer has emptied.
  logic gated_clk;
  logic clock_enable;
  logic buffer_vld;
  logic table_occupied;
  logic execute_busy;
  logic queue_busy;
  logic own_pending;
  logic dest_we_q;

  assign clock_enable = !rst_n || cfg_slot_we || dest_we_q || clear_counters || in_vld || in_crd || in_old_crd ||
                        peer_byp_vld || buffer_vld || table_occupied ||
                        execute_busy || queue_busy || own_pending;

  anvil_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // INSTRUCTION SLOTS
  // The kind of each slot is decoded when INSTR is written, so the match path reads it from flops.
  slot_t            slot_q [SLOTS];
  logic [SLOTS-1:0] slot_two_q;      // takes operand B from a token
  logic [SLOTS-1:0] slot_nop_q;
  logic [SLOTS-1:0] slot_taginc_q;
  logic [SLOTS-1:0] slot_steer_q;
  logic [SLOTS-1:0] slot_own0_q;     // dest0 returns to this PE
  logic [SLOTS-1:0] slot_own1_q;
  logic [SLOTS-1:0] slot_extra_q;    // both results return to this PE (STEER sends only one)

  // Own destinations of a DEST write
  logic own0_write;
  logic own1_write;

  assign own0_write = cfg_wdata[9] && !cfg_wdata[8] && cfg_wdata[7:4] == {tile_id, PE_INDEX};
  assign own1_write = cfg_wdata[25] && !cfg_wdata[24] && cfg_wdata[23:20] == {tile_id, PE_INDEX};

  // A DEST write reaches the slot one cycle after its own bits. The operand register reads DEST
  // one cycle after the pick, so it sees the DEST whose own bits the pick used.
  logic [2:0] dest_slot_q;
  dest_t      dest_write0_q;
  dest_t      dest_write1_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      dest_we_q <= 1'b0;
    end else begin
      dest_we_q <= cfg_slot_we && cfg_word == 2'd2;
    end
    if (cfg_slot_we) begin
      dest_slot_q <= cfg_slot;
      dest_write0_q <= '{en: cfg_wdata[9], ext: cfg_wdata[8], dst: cfg_wdata[7:0]};
      dest_write1_q <= '{en: cfg_wdata[25], ext: cfg_wdata[24], dst: cfg_wdata[23:16]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_q[s] <= '0;
      end
      slot_two_q <= '0;
      slot_nop_q <= '1;
      slot_taginc_q <= '0;
      slot_steer_q <= '0;
      slot_own0_q <= '0;
      slot_own1_q <= '0;
      slot_extra_q <= '0;
    end else begin
      if (dest_we_q) begin
        slot_q[dest_slot_q].dest0 <= dest_write0_q;
        slot_q[dest_slot_q].dest1 <= dest_write1_q;
      end
      if (cfg_slot_we) begin
        case (cfg_word)
          2'd0: begin
            slot_q[cfg_slot].opcode <= cfg_wdata[4:0];
            slot_q[cfg_slot].use_imm <= cfg_wdata[5];
            slot_two_q[cfg_slot] <= op_two_input(cfg_wdata[4:0], cfg_wdata[5]);
            slot_nop_q[cfg_slot] <= cfg_wdata[4:0] == OP_NOP;
            slot_taginc_q[cfg_slot] <= cfg_wdata[4:0] == OP_TAGINC;
            slot_steer_q[cfg_slot] <= cfg_wdata[4:0] == OP_STEER;
            slot_extra_q[cfg_slot] <= slot_own0_q[cfg_slot] && slot_own1_q[cfg_slot] && cfg_wdata[4:0] != OP_STEER;
          end
          2'd1: slot_q[cfg_slot].imm <= cfg_wdata;
          2'd2: begin
            slot_own0_q[cfg_slot] <= own0_write;
            slot_own1_q[cfg_slot] <= own1_write;
            slot_extra_q[cfg_slot] <= own0_write && own1_write && !slot_steer_q[cfg_slot];
          end
          default: ;
        endcase
      end
    end
  end

  slot_t read_slot;

  assign read_slot = slot_q[cfg_slot];

  always_comb begin
    case (cfg_word)
      2'd0: cfg_slot_rdata = {26'd0, read_slot.use_imm, read_slot.opcode};
      2'd1: cfg_slot_rdata = read_slot.imm;
      2'd2: cfg_slot_rdata = {6'd0, read_slot.dest1.en, read_slot.dest1.ext, read_slot.dest1.dst,
                              6'd0, read_slot.dest0.en, read_slot.dest0.ext, read_slot.dest0.dst};
      default: cfg_slot_rdata = '0;
    endcase
  end

  // OLDEST ITERATION
  // Every unit of the PE classifies against this copy, registered beside the admission so that
  // both change in the same cycle, and the broadcast stays off the buffer and queue grant paths.
  logic [3:0] oldest_q;

  // INPUT BUFFER
  logic [15:0] buffer_holds;
  logic [15:0] execute_holds;
  logic [15:0] queue_holds;
  logic [15:0] own_holds;
  token_t buffer_tok;
  logic   buffer_pop;

  anvil_pe_input_buffer u_input_buffer (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .oldest     (oldest_q),
    .in_vld     (in_vld),
    .in_old     (in_old),
    .in_tok     (in_tok),
    .in_crd     (in_crd),
    .in_old_crd (in_old_crd),
    .head_vld   (buffer_vld),
    .head_tok   (buffer_tok),
    .head_pop   (buffer_pop),
    .holds      (buffer_holds)
  );

  // ITERATION ADMISSION
  // Registered on the free-running clock, so it is current when the root gate opens. The pick
  // sees the window one cycle late. A TAGINC is admitted only while the new iteration is fewer
  // than 15 ahead of the oldest, because at 16 the 4-bit distance wraps and admits every tag.
  logic [15:0] admit_q;
  logic [15:0] admit_next;
  logic [4:0]  window;

  always_comb begin
    if (iter_window == 5'd0) begin
      window = 5'd1;
    end else if (iter_window > 5'd15) begin
      window = 5'd15;
    end else begin
      window = iter_window;
    end

    // Measured from the new tag, so a TAGINC whose own iteration has already retired still fires
    for (int t = 0; t < 16; t++) begin
      admit_next[t] = {1'b0, 4'(4'(t) + 4'd1 - iter_oldest)} < window;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_q <= '0;
      oldest_q <= '0;
    end else begin
      admit_q <= admit_next;
      oldest_q <= iter_oldest;
    end
  end

  // MATCHING TABLE
  logic        queue_space;
  logic        own_space;
  logic        issue_own;
  logic [1:0]  issue_own_dest;
  logic        self_vld;
  token_t      self_tok;
  logic        self_second;
  logic        self_held;
  logic        self_rdy;
  logic        queue_space_old;
  logic        own_space_old;
  logic        issue_held;
  logic [15:0] table_holds;
  logic        issue_vld;
  logic [4:0]  issue_opcode;
  logic [31:0] issue_a;
  logic [31:0] issue_b;
  logic [3:0]  issue_tag;
  logic [2:0]  issue_slot;
  logic        table_full;
  logic        entry_wait;
  logic        present_hit;

  anvil_match_table u_match_table (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .slots        (slot_q),
    .slot_two     (slot_two_q),
    .slot_nop     (slot_nop_q),
    .slot_taginc  (slot_taginc_q),
    .slot_own0    (slot_own0_q),
    .slot_own1    (slot_own1_q),
    .slot_extra   (slot_extra_q),
    .sw_vld       (buffer_vld),
    .sw_tok       (buffer_tok),
    .sw_accept    (buffer_pop),
    .self_vld     (self_vld),
    .self_tok     (self_tok),
    .self_second  (self_second),
    .self_held    (self_held),
    .self_accept  (self_rdy),
    .peer_vld     (peer_byp_vld),
    .peer_tok     (peer_byp_tok),
    .peer_accept  (peer_byp_rdy),
    .admit        (admit_q),
    .oldest       (oldest_q),
    .own_pending  (own_pending),
    .issue_space  (queue_space && own_space),
    .issue_space_old (queue_space_old && own_space_old),
    .issue_vld    (issue_vld),
    .issue_held   (issue_held),
    .issue_own    (issue_own),
    .issue_own_dest (issue_own_dest),
    .issue_opcode (issue_opcode),
    .issue_a      (issue_a),
    .issue_b      (issue_b),
    .issue_tag    (issue_tag),
    .issue_slot   (issue_slot),
    .occupied     (table_occupied),
    .full         (table_full),
    .entry_wait   (entry_wait),
    .present_hit  (present_hit),
    .holds        (table_holds)
  );

  // EXECUTE
  logic        result_vld;
  logic [31:0] result_data;
  logic [3:0]  result_tag;
  logic        result_pred;
  logic [1:0]  result_own;
  logic        result_held;
  logic        result_steer;
  dest_t       result_dest0;
  dest_t       result_dest1;
  logic [2:0]  op_slot;

  // The pick settles late in the cycle, so the operand register's clock gate opens whenever a
  // token waits anywhere that the pick reads, and the register takes a don't-care word when no
  // slot is picked.
  logic issue_possible;

  assign issue_possible = buffer_vld || table_occupied || self_vld || peer_byp_vld;

  // DEST READ
  // The operand register's slot is decoded behind the register and the DEST read is an AND-OR
  // over the decoded slots in a module of its own (anvil_dest_read), so the wide fanout of the
  // read sits on the decode gates and each slot flop drives only the decoder, while the pick
  // path in front of the register stays as it was.
  localparam int DEST_BITS = 2 * $bits(dest_t);

  logic [SLOTS-1:0]                op_slot_sel;
  logic [SLOTS-1:0][DEST_BITS-1:0] slot_dest;
  logic [DEST_BITS-1:0]            op_dest;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      op_slot_sel[s] = op_slot == s[2:0];
      slot_dest[s] = {slot_q[s].dest1, slot_q[s].dest0};
    end
  end

  anvil_dest_read #(.SLOTS(SLOTS), .WIDTH(DEST_BITS)) u_dest_read (
    .sel  (op_slot_sel),
    .dest (slot_dest),
    .q    (op_dest)
  );

  anvil_pe_execute u_execute (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .issue_possible (issue_possible),
    .issue_vld    (issue_vld),
    .issue_opcode (issue_opcode),
    .issue_a      (issue_a),
    .issue_b      (issue_b),
    .issue_tag    (issue_tag),
    .issue_slot   (issue_slot),
    .issue_own    (issue_own_dest),
    .issue_held   (issue_held),
    .op_slot      (op_slot),
    .op_dest0     (op_dest[$bits(dest_t)-1:0]),
    .op_dest1     (op_dest[DEST_BITS-1:$bits(dest_t)]),
    .result_vld   (result_vld),
    .result_data  (result_data),
    .result_tag   (result_tag),
    .result_dest0 (result_dest0),
    .result_dest1 (result_dest1),
    .result_pred  (result_pred),
    .result_own   (result_own),
    .result_held  (result_held),
    .result_steer (result_steer),
    .busy         (execute_busy),
    .holds        (execute_holds)
  );

  // OUTPUT QUEUES
  // DEST travels with the operation from the operand register, so a result goes where DEST
  // pointed at its pick. STEER keeps dest0 when its predicate is set and dest1 otherwise.
  // Tokens for the own table go to a queue of their own, so that they never wait behind a
  // token for the switch or the partner. The room that the table keeps for them is then never
  // held up by the partner's table.
  logic  result_keep0;
  logic  result_keep1;
  logic  result_send0;
  logic  result_send1;
  dest_t away_dest0;
  dest_t away_dest1;

  assign result_keep0 = !result_steer || result_pred;
  assign result_keep1 = !result_steer || !result_pred;
  assign result_send0 = result_own[0] && result_keep0;
  assign result_send1 = result_own[1] && result_keep1;

  always_comb begin
    away_dest0 = result_dest0;
    away_dest1 = result_dest1;
    away_dest0.en = result_dest0.en && result_keep0 && !result_own[0];
    away_dest1.en = result_dest1.en && result_keep1 && !result_own[1];
  end

  logic byp_out_pe;

  anvil_output_queue u_output_queue (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .tile_id      (tile_id),
    .oldest       (oldest_q),
    .reserve      (issue_vld),
    .space        (queue_space),
    .space_old    (queue_space_old),
    .result_vld   (result_vld),
    .result_data  (result_data),
    .result_tag   (result_tag),
    .result_dest0 (away_dest0),
    .result_dest1 (away_dest1),
    .sw_out_vld   (sw_out_vld),
    .sw_out_ext   (sw_out_ext),
    .sw_out_tok   (sw_out_tok),
    .sw_out_rdy   (sw_out_rdy),
    .byp_out_vld  (byp_out_vld),
    .byp_out_pe   (byp_out_pe),
    .byp_out_tok  (byp_out_tok),
    .byp_out_rdy  (byp_out_rdy),
    .busy         (queue_busy),
    .holds        (queue_holds)
  );

  anvil_own_queue u_own_queue (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .oldest       (oldest_q),
    .reserve      (issue_own),
    .space        (own_space),
    .space_old    (own_space_old),
    .result_vld   (result_vld && result_own != 2'b00),
    .result_data  (result_data),
    .result_tag   (result_tag),
    .result_send0 (result_send0),
    .result_dst0  (result_dest0.dst),
    .result_send1 (result_send1),
    .result_dst1  (result_dest1.dst),
    .result_held  (result_held),
    .out_vld      (self_vld),
    .out_tok      (self_tok),
    .out_second   (self_second),
    .out_held     (self_held),
    .out_rdy      (self_rdy),
    .pending      (own_pending),
    .holds        (own_holds)
  );

  // TAGS HELD
  assign holds = table_holds | buffer_holds | execute_holds | queue_holds | own_holds;

  // COUNTERS AND STATUS
  // Fire and stall events are registered before they are counted, because the match decision
  // settles late. Each counter byte keeps a registered all-ones flag, so the carry into a byte
  // is a short AND of flags and the count stays exact.
  localparam int BYTES = 4;

  logic             fire_q;
  logic             stall_q;
  logic [BYTES-2:0] fires_ones_q;
  logic [BYTES-2:0] stalls_ones_q;
  logic [BYTES-1:0] fires_carry;
  logic [BYTES-1:0] stalls_carry;
  logic [31:0]      fires_next;
  logic [31:0]      stalls_next;
  logic [9:0]       full_cycles_q;

  assign fires_carry[0] = fire_q;
  assign stalls_carry[0] = stall_q;

  for (genvar b = 0; b < BYTES; b++) begin : g_byte
    if (b > 0) begin : g_carry
      assign fires_carry[b] = fires_carry[b - 1] && fires_ones_q[b - 1];
      assign stalls_carry[b] = stalls_carry[b - 1] && stalls_ones_q[b - 1];
    end

    assign fires_next[8 * b +: 8] = fires[8 * b +: 8] + {7'd0, fires_carry[b]};
    assign stalls_next[8 * b +: 8] = stalls[8 * b +: 8] + {7'd0, stalls_carry[b]};
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || clear_counters) begin
      fire_q <= 1'b0;
      stall_q <= 1'b0;
      fires <= '0;
      stalls <= '0;
      fires_ones_q <= '0;
      stalls_ones_q <= '0;
      full_cycles_q <= '0;
      full_flag <= 1'b0;
      present_flag <= 1'b0;
    end else begin
      fire_q <= count_en && issue_vld;
      stall_q <= count_en && entry_wait;
      fires <= fires_next;
      stalls <= stalls_next;
      for (int b = 0; b < BYTES - 1; b++) begin
        fires_ones_q[b] <= &fires_next[8 * b +: 8];
        stalls_ones_q[b] <= &stalls_next[8 * b +: 8];
      end

      if (!table_full) begin
        full_cycles_q <= '0;
      end else if (full_cycles_q != 10'd1023) begin
        full_cycles_q <= full_cycles_q + 1'b1;
      end
      if (table_full && full_cycles_q == 10'd1023) begin
        full_flag <= 1'b1;
      end

      if (present_hit) begin
        present_flag <= 1'b1;
      end
    end
  end

  assign busy = buffer_vld || table_occupied || execute_busy || queue_busy || own_pending;

  // ASSERTIONS
  link_token_is_ours: assert property (@(posedge clk) disable iff (!rst_n)
    !in_vld || (dst_pe(in_tok.dst) == PE_INDEX && in_tok.dst[7:5] == tile_id));

  self_token_is_ours: assert property (@(posedge clk) disable iff (!rst_n)
    !self_vld || (dst_pe(self_tok.dst) == PE_INDEX && self_tok.dst[7:5] == tile_id));

  bypass_out_to_partner: assert property (@(posedge clk) disable iff (!rst_n)
    !byp_out_vld || byp_out_pe != PE_INDEX);

  own_bits_match_dest: assert property (@(posedge clk) disable iff (!rst_n)
    !result_vld ||
    (result_own[0] == (result_dest0.en && !result_dest0.ext && result_dest0.dst[7:4] == {tile_id, PE_INDEX}) &&
     result_own[1] == (result_dest1.en && !result_dest1.ext && result_dest1.dst[7:4] == {tile_id, PE_INDEX})));

  peer_token_is_ours: assert property (@(posedge clk) disable iff (!rst_n)
    !peer_byp_vld || (dst_pe(peer_byp_tok.dst) == PE_INDEX && peer_byp_tok.dst[7:5] == tile_id));

endmodule
