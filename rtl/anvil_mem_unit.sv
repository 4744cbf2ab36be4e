// Memory unit: reorder buffer that issues loads and stores in program order over AXI.
module anvil_mem_unit #(
  parameter logic UNIT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             run_start,
  input  logic             cfg_sel,
  input  logic             cfg_we,
  input  logic [3:0]       cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      cfg_wdata,    // [7:0] used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      cfg_rdata,
  input  logic [3:0]       req_vld,
  input  logic [3:0][43:0] req_tok,
  output logic [3:0]       req_rdy,
  output logic             ret_vld,
  output logic [43:0]      ret_tok,
  input  logic             ret_rdy,
  output logic             ar_vld,
  output logic [31:0]      ar_addr,
  input  logic             ar_rdy,
  output logic             aw_vld,
  output logic [31:0]      aw_addr,
  output logic [31:0]      w_data,
  input  logic             aw_rdy,
  input  logic             b_vld,
  input  logic [1:0]       b_resp,
  input  logic             r_vld,
  input  logic [127:0]     r_data,
  input  logic [1:0]       r_resp,
  output logic             enabled,
  output logic [15:0]      finished,
  output logic             err_busy_entry,
  output logic             err_resp,
  output logic             busy
);

  import anvil_pkg::*;

  // A unit keeps at most this many loads in flight, which bounds the read FIFO
  localparam int READ_LIMIT = 8;

  // CONFIGURATION
  logic [2:0]       ops;
  logic [3:0][7:0]  load_dest;
  logic [31:0]      loads_done;
  logic [31:0]      stores_done;
  logic [1:0]       last_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ops <= '0;
      load_dest <= '0;
    end else if (cfg_sel && cfg_we) begin
      if (cfg_addr == 4'd0) begin
        ops <= cfg_wdata[2:0];
      end
      for (int s = 0; s < 4; s++) begin
        if (cfg_addr == 4'(s + 1)) begin
          load_dest[s] <= cfg_wdata[7:0];
        end
      end
    end
  end

  always_comb begin
    cfg_rdata = '0;
    if (cfg_sel) begin
      case (cfg_addr)
        4'd0: cfg_rdata = {29'd0, ops};
        4'd1: cfg_rdata = {24'd0, load_dest[0]};
        4'd2: cfg_rdata = {24'd0, load_dest[1]};
        4'd3: cfg_rdata = {24'd0, load_dest[2]};
        4'd4: cfg_rdata = {24'd0, load_dest[3]};
        4'd5: cfg_rdata = loads_done;
        4'd6: cfg_rdata = stores_done;
        default: cfg_rdata = '0;
      endcase
    end
  end

  // OPS above 4 acts as 4
  assign enabled = ops != 3'd0;
  assign last_seq = ops[2] ? 2'd3 : ops[1:0] - 2'd1;

  // REQUEST ARBITER
  logic [1:0]  column_next;             // round-robin start
  logic [1:0]  column;
  logic        in_free;

  always_comb begin
    column = column_next;
    for (int k = 3; k >= 0; k--) begin
      if (req_vld[2'(column_next + 2'(k))]) begin
        column = 2'(column_next + 2'(k));
      end
    end
  end

  // The requests arrive late from the edge ports. Each column's ready is therefore built from
  // the columns ahead of it, decoded from the registered start, and the requests enter last.
  logic [3:0][3:0] ahead;               // [c][j]: column j goes before column c

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 4; j++) begin
        ahead[c][j] = 2'(2'(j) - column_next) < 2'(2'(c) - column_next);
      end
      req_rdy[c] = in_free && req_vld[c] && ((req_vld & ahead[c]) == 4'b0000);
    end
  end

  // REQUEST REGISTER
  logic        in_vld;
  logic [5:0]  in_entry;                // {tag, seq}
  logic [1:0]  in_kind;
  logic [31:0] in_data;
  token_t      picked;
  logic        take_request;

  assign picked = req_tok[column];
  assign take_request = in_free && (req_vld != 4'b0000);

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      in_vld <= 1'b0;
      column_next <= '0;
    end else begin
      if (take_request) begin
        in_vld <= 1'b1;
        column_next <= column + 2'd1;
      end else if (in_free) begin
        in_vld <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_request) begin
      in_entry <= {picked.tag, picked.dst[1:0]};
      in_kind <= picked.dst[3:2];
      in_data <= picked.data;
    end
  end

  // ENTRY TABLE
  // The entry flops and the read FIFO sit behind one clock gate. It is open in reset, on a
  // run start, and while a request waits in its register, an operation is issued but not
  // done, or a load is in the second issue cycle.
  logic        table_clk;
  logic        table_enable;
  // Each entry holds one of: nothing, load, skip, store address, store data, or both
  // halves of a store. Three bits code them: has_addr for a load or store address,
  // has_data for store data, and single for a load or skip, which needs no other request.
  logic [63:0] has_addr;
  logic [63:0] has_data;
  logic [63:0] single;
  logic [63:0] occupied;

  assign occupied = has_addr | has_data | single;

  anvil_clock_gate u_table_gate (
    .clk(clk),
    .enable(table_enable),
    .test_enable(test_mode),
    .gated_clk(table_clk)
  );

  // REQUEST CHECK
  logic in_busy;
  logic in_unplaced;
  logic in_commit;
  logic in_writes;
  logic in_drain;
  logic r_write;

  always_comb begin
    case (in_kind)
      KIND_STORE_ADDR: in_busy = has_addr[in_entry] || single[in_entry];
      KIND_STORE_DATA: in_busy = has_data[in_entry] || single[in_entry];
      default: in_busy = occupied[in_entry];
    endcase
  end

  // A request for a sequence number at or above OPS is never issued, so it is dropped
  // at once and flagged like a busy entry.
  assign in_unplaced = !enabled || (!ops[2] && in_entry[1:0] > last_seq);
  assign in_writes = in_vld && !in_busy && !in_unplaced && in_kind != KIND_SKIP;
  assign in_drain = in_vld && (!r_write || !in_writes);
  assign in_commit = in_drain && !in_busy && !in_unplaced;
  assign in_free = !in_vld || in_drain;

  // POINTERS
  function automatic logic [5:0] next_entry(input logic [5:0] entry, input logic [1:0] last);
    if (entry[1:0] == last) begin
      return {entry[5:2] + 4'd1, 2'd0};
    end
    return {entry[5:2], entry[1:0] + 2'd1};
  endfunction

  logic [5:0]  issue_entry;             // {tag, seq}
  logic [5:0]  done_entry;
  logic        issue_skip;
  logic        issue_load;
  logic        issue_store;
  logic        issue_read;
  logic        issue_complete;
  logic        issue_free;
  logic        done_other;
  logic        done_skip;
  logic        done_load_ready;         // a load may step once the return register is free
  logic        done_load;
  logic        done_step;
  logic        done_last;
  logic [6:0]  issued_count;            // operations between the done and issue pointers
  logic [3:0]  reads_out;               // loads issued without read data
  logic [6:0]  stale_reads;             // read beats still due from before the run start
  logic [6:0]  reads_in_flight;
  logic [6:0]  writes_out;              // stores issued without response
  logic [6:0]  loads_ready;             // read data the done pointer has not yet used
  logic [6:0]  responses;               // responses the done pointer has not yet used
  logic        s1_vld;
  logic        s1_load;
  logic [5:0]  s1_entry;
  logic        r1_vld;
  logic [5:0]  r1_entry;
  logic        r1_last;
  logic        ret_last;

  // The issue pointer can be a whole lap ahead, on an entry the done pointer still holds
  assign issue_free = issue_entry != done_entry || issued_count == '0;
  assign issue_complete = single[issue_entry] || (has_addr[issue_entry] && has_data[issue_entry]);

  // Loads of an earlier run whose data is still due count against the limit
  assign reads_in_flight = 7'(reads_out) + stale_reads;

  always_comb begin
    issue_skip = 1'b0;
    issue_load = 1'b0;
    issue_store = 1'b0;
    if (enabled && issue_complete && issue_free) begin
      if (single[issue_entry] && !has_addr[issue_entry]) begin
        issue_skip = 1'b1;
      end else if (single[issue_entry]) begin
        issue_load = writes_out == '0 && reads_in_flight < 7'(READ_LIMIT) && !s1_vld && (!ar_vld || ar_rdy);
      end else begin
        issue_store = reads_out == '0 && !s1_vld && (!aw_vld || aw_rdy);
      end
    end
  end

  assign issue_read = issue_load || issue_store;

  // The done pointer finishes an iteration with a store or skip only when no load data
  // token is still on its way out, because finished must count iterations in order.
  assign done_last = done_entry[1:0] == last_seq;

  assign done_skip = single[done_entry] && !has_addr[done_entry];

  always_comb begin
    done_other = 1'b0;
    done_load_ready = 1'b0;
    if (enabled && issued_count != '0) begin
      if (done_skip || (!single[done_entry] && responses != '0)) begin
        done_other = !done_last || (!r1_vld && !ret_vld);
      end else if (single[done_entry] && loads_ready != '0) begin
        done_load_ready = !issue_read && !r1_vld;
      end
    end
  end

  // RETURN HANDSHAKE
  // ret_rdy settles late, because it comes from the edge ports' merge of feeder and load
  // tokens. Every next state that depends on it is computed for both of its values, and
  // ret_rdy selects between them in a level of hierarchy of its own, so that synthesis cannot
  // fold it back into the counters' carry chains.
  typedef struct packed {
    logic        read;                  // RAM read enable
    logic        load;
    logic        step;
    logic [5:0]  done_entry;
    logic [6:0]  issued_count;
    logic [6:0]  loads_ready;
    logic [15:0] finished;
    logic [31:0] loads_done;
  } ret_outcome_t;

  logic [5:0]         done_next;
  logic [1:0]         take_if;          // [1]: ret_rdy high
  logic [1:0]         load_if;
  logic [1:0]         step_if;
  ret_outcome_t [1:0] outcome_if;
  ret_outcome_t       outcome;

  assign done_next = next_entry(done_entry, last_seq);
  assign take_if = {ret_vld, 1'b0};
  assign load_if = {done_load_ready, done_load_ready && !ret_vld};
  assign step_if = {2{done_other}} | load_if;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      outcome_if[r].read = issue_read || load_if[r];
      outcome_if[r].load = load_if[r];
      outcome_if[r].step = step_if[r];
      outcome_if[r].done_entry = step_if[r] ? done_next : done_entry;
      outcome_if[r].issued_count = issued_count + 7'(issue_skip || issue_read) - 7'(step_if[r]);
      outcome_if[r].loads_ready = loads_ready + 7'(r_write) - 7'(load_if[r]);
      outcome_if[r].finished = finished + 16'((done_other && done_last) || (take_if[r] && ret_last));
      outcome_if[r].loads_done = loads_done + 32'(take_if[r]);
    end
  end

  anvil_late_select #(
    .WIDTH($bits(ret_outcome_t))
  ) u_ret_select (
    .sel(ret_rdy),
    .when_set(outcome_if[1]),
    .when_clear(outcome_if[0]),
    .q(outcome)
  );

  assign done_load = outcome.load;
  assign done_step = outcome.step;

  // READ ORDER FIFO
  // AXI returns read data of one ID in request order, so each beat belongs to the oldest
  // load in this FIFO. Entries are {entry, lane}. The done pointer also takes loads in
  // order, so a count of written beats tells whether the load under it has its data.
  logic [READ_LIMIT-1:0][7:0] read_fifo;
  logic [3:0]       fifo_wr;
  logic [3:0]       fifo_rd;
  logic [3:0]       fifo_count;
  logic [7:0]       fifo_head;
  logic             fifo_push;
  logic [7:0]       stale_writes;
  logic             r_stale;
  logic             b_stale;
  logic             b_count;

  assign fifo_count = fifo_wr - fifo_rd;
  assign fifo_head = read_fifo[fifo_rd[2:0]];
  assign fifo_push = s1_vld && s1_load && !run_start;
  assign r_stale = r_vld && stale_reads != '0;
  assign r_write = r_vld && !r_stale && fifo_count != '0;
  assign b_stale = b_vld && stale_writes != '0;
  assign b_count = b_vld && !b_stale;

  // RAM PORTS
  logic        ram_we;
  logic [5:0]  ram_waddr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;
  logic        ram_re;
  logic [5:0]  ram_raddr;
  logic [63:0] ram_rdata;
  logic [31:0] r_lane;

  always_comb begin
    case (fifo_head[1:0])
      2'd0: r_lane = r_data[31:0];
      2'd1: r_lane = r_data[63:32];
      2'd2: r_lane = r_data[95:64];
      default: r_lane = r_data[127:96];
    endcase
  end

  // read data takes the write port, and a request waits in its register meanwhile
  always_comb begin
    ram_we = r_write || in_writes;
    if (r_write) begin
      ram_waddr = fifo_head[7:2];
      ram_wdata = {r_lane, 32'd0};
      ram_wmask = {{32{1'b1}}, 32'd0};
    end else begin
      ram_waddr = in_entry;
      ram_wdata = {in_data, in_data[31:2], 2'b00};
      if (in_kind == KIND_STORE_DATA) begin
        ram_wmask = {{32{1'b1}}, 32'd0};
      end else begin
        ram_wmask = {32'd0, {32{1'b1}}};
      end
    end
  end

  assign ram_re = outcome.read;
  assign ram_raddr = issue_read ? issue_entry : done_entry;

  anvil_rob_ram u_ram (
    .clk(clk),
    .write_enable(ram_we),
    .write_addr(ram_waddr),
    .write_data(ram_wdata),
    .write_mask(ram_wmask),
    .read_enable(ram_re),
    .read_addr(ram_raddr),
    .read_data(ram_rdata)
  );

  // TABLE UPDATE
  assign table_enable = !rst_n || run_start || in_vld || s1_vld || issued_count != '0;

  always_ff @(posedge table_clk) begin
    if (!rst_n || run_start) begin
      has_addr <= '0;
      has_data <= '0;
      single <= '0;
    end else begin
      if (in_commit) begin
        if (in_kind == KIND_LOAD || in_kind == KIND_STORE_ADDR) begin
          has_addr[in_entry] <= 1'b1;
        end
        if (in_kind == KIND_STORE_DATA) begin
          has_data[in_entry] <= 1'b1;
        end
        if (in_kind == KIND_LOAD || in_kind == KIND_SKIP) begin
          single[in_entry] <= 1'b1;
        end
      end
      if (done_step) begin
        has_addr[done_entry] <= 1'b0;
        has_data[done_entry] <= 1'b0;
        single[done_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge table_clk) begin
    if (fifo_push) begin
      read_fifo[fifo_wr[2:0]] <= {s1_entry, ram_rdata[3:2]};
    end
  end

  // ISSUE AND DONE STATE
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      issue_entry <= '0;
      done_entry <= '0;
      s1_vld <= 1'b0;
      s1_load <= 1'b0;
      r1_vld <= 1'b0;
      r1_last <= 1'b0;
      issued_count <= '0;
      reads_out <= '0;
      loads_ready <= '0;
      writes_out <= '0;
      responses <= '0;
      fifo_wr <= '0;
      fifo_rd <= '0;
      finished <= '0;
    end else begin
      if (issue_skip || issue_read) begin
        issue_entry <= next_entry(issue_entry, last_seq);
      end
      s1_vld <= issue_read;
      s1_load <= issue_load;
      issued_count <= outcome.issued_count;
      reads_out <= reads_out + 4'(issue_load) - 4'(r_write);
      loads_ready <= outcome.loads_ready;
      writes_out <= writes_out + 7'(issue_store) - 7'(b_count);
      responses <= responses + 7'(b_count) - 7'(done_other && !done_skip);
      if (fifo_push) begin
        fifo_wr <= fifo_wr + 4'd1;
      end
      if (r_write) begin
        fifo_rd <= fifo_rd + 4'd1;
      end
      done_entry <= outcome.done_entry;
      r1_vld <= done_load;
      r1_last <= done_last;
      finished <= outcome.finished;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      s1_entry <= issue_entry;
    end
    if (done_load) begin
      r1_entry <= done_entry;
    end
  end

  // Responses to requests issued before a run start are still due after it, and are
  // counted off here so that they are never matched to a new request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_reads <= '0;
      stale_writes <= '0;
    end else if (run_start) begin
      stale_reads <= stale_reads + 7'(fifo_count) - 7'(r_vld && (r_stale || fifo_count != '0));
      stale_writes <= stale_writes + 8'(writes_out) - 8'(s1_vld && !s1_load) - 8'(b_vld);
    end else begin
      stale_reads <= stale_reads - 7'(r_stale);
      stale_writes <= stale_writes - 8'(b_stale);
    end
  end

  // AXI REQUEST REGISTERS
  // These keep their contents over a run start, because AXI lets no valid drop before
  // its handshake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_vld <= 1'b0;
      aw_vld <= 1'b0;
    end else begin
      if (s1_vld && s1_load && !run_start) begin
        ar_vld <= 1'b1;
      end else if (ar_rdy) begin
        ar_vld <= 1'b0;
      end
      if (s1_vld && !s1_load && !run_start) begin
        aw_vld <= 1'b1;
      end else if (aw_rdy) begin
        aw_vld <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_vld && s1_load) begin
      ar_addr <= ram_rdata[31:0];
    end
    if (s1_vld && !s1_load) begin
      aw_addr <= ram_rdata[31:0];
      w_data <= ram_rdata[63:32];
    end
  end

  // LOAD DATA TOKEN
  token_t ret_word;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      ret_vld <= 1'b0;
      ret_last <= 1'b0;
    end else if (r1_vld) begin
      ret_vld <= 1'b1;
      ret_last <= r1_last;
    end else if (ret_rdy) begin
      ret_vld <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_vld) begin
      ret_word.data <= ram_rdata[63:32];
      ret_word.tag <= r1_entry[5:2];
      ret_word.dst <= load_dest[r1_entry[1:0]];
    end
  end

  assign ret_tok = ret_word;

  // COUNTERS AND ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      loads_done <= '0;
      stores_done <= '0;
      err_busy_entry <= 1'b0;
      err_resp <= 1'b0;
    end else begin
      loads_done <= outcome.loads_done;
      if (b_count) begin
        stores_done <= stores_done + 32'd1;
      end
      if (in_vld && (in_busy || in_unplaced) && enabled) begin
        err_busy_entry <= 1'b1;
      end
      if ((r_vld && r_resp != 2'b00) || (b_vld && b_resp != 2'b00)) begin
        err_resp <= 1'b1;
      end
    end
  end

  assign busy = in_vld || (|occupied) || s1_vld || r1_vld || ret_vld || ar_vld || aw_vld
             || reads_out != '0 || writes_out != '0 || responses != '0
             || stale_reads != '0 || stale_writes != '0;

  // ASSERTIONS
  logic        ar_stalled;
  logic        aw_stalled;
  logic [31:0] ar_last;
  logic [63:0] aw_last;

  logic        unarmed;             // high until the first reset

  always_ff @(posedge clk) begin
    ar_stalled <= ar_vld && !ar_rdy;
    aw_stalled <= aw_vld && !aw_rdy;
    ar_last <= ar_addr;
    aw_last <= {aw_addr, w_data};
  end

  // The checks wait for the first reset, because a start with every flop at one looks like a
  // running unit with full tables. The flag is stored inverted so that such a start disarms it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unarmed <= 1'b0;
    end
  end

  a_busy_entry: assert property (@(posedge clk) disable iff (!rst_n || unarmed)
    !(in_vld && in_busy));
  a_ar_held: assert property (@(posedge clk) disable iff (!rst_n || unarmed)
    !ar_stalled || (ar_vld && ar_addr == ar_last));
  a_aw_held: assert property (@(posedge clk) disable iff (!rst_n || unarmed)
    !aw_stalled || (aw_vld && {aw_addr, w_data} == aw_last));
  a_read_expected: assert property (@(posedge clk) disable iff (!rst_n || unarmed)
    !r_vld || r_stale || fifo_count != '0);
  a_response_expected: assert property (@(posedge clk) disable iff (!rst_n || unarmed)
    !b_vld || b_stale || writes_out != '0);
  a_own_endpoint: assert property (@(posedge clk) disable iff (!rst_n || unarmed)
    !(|req_vld) || req_tok[column][5:4] == (UNIT ? EP_MEM1 : EP_MEM0));

endmodule
