// Two memory units from one start state on the same inputs, one of them changed by a patch, compared register by register.
module mem_unit_miter (
  input  logic             global_clock,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             run_start,
  input  logic             cfg_sel,
  input  logic             cfg_we,
  input  logic [3:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  input  logic [3:0]       req_vld,
  input  logic [3:0][43:0] req_tok,
  input  logic             ret_rdy,
  input  logic             ar_rdy,
  input  logic             aw_rdy,
  input  logic             b_vld,
  input  logic [1:0]       b_resp,
  input  logic             r_vld,
  input  logic [127:0]     r_data,
  input  logic [1:0]       r_resp,
  input  logic [63:0]      store_read_data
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
  // The unit's own assertions hold only on states reached from reset, so the proof script
  // removes them.
  logic [1:0][31:0]  cfg_rdata;
  logic [1:0][3:0]   req_rdy;
  logic [1:0]        ret_vld;
  logic [1:0][43:0]  ret_tok;
  logic [1:0]        ar_vld;
  logic [1:0][31:0]  ar_addr;
  logic [1:0]        aw_vld;
  logic [1:0][31:0]  aw_addr;
  logic [1:0][31:0]  w_data;
  logic [1:0]        enabled;
  logic [1:0][15:0]  finished;
  logic [1:0]        err_busy_entry;
  logic [1:0]        err_resp;
  logic [1:0]        busy;

  anvil_mem_unit #(
    .UNIT(1'b1)
  ) u_design (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .run_start(run_start),
    .cfg_sel(cfg_sel), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_rdata(cfg_rdata[0]),
    .req_vld(req_vld), .req_tok(req_tok), .req_rdy(req_rdy[0]),
    .ret_vld(ret_vld[0]), .ret_tok(ret_tok[0]), .ret_rdy(ret_rdy),
    .ar_vld(ar_vld[0]), .ar_addr(ar_addr[0]), .ar_rdy(ar_rdy),
    .aw_vld(aw_vld[0]), .aw_addr(aw_addr[0]), .w_data(w_data[0]), .aw_rdy(aw_rdy),
    .b_vld(b_vld), .b_resp(b_resp), .r_vld(r_vld), .r_data(r_data), .r_resp(r_resp),
    .enabled(enabled[0]), .finished(finished[0]), .err_busy_entry(err_busy_entry[0]),
    .err_resp(err_resp[0]), .busy(busy[0])
  );

  anvil_mem_unit_mutant #(
    .UNIT(1'b1)
  ) u_mutant (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .run_start(run_start),
    .cfg_sel(cfg_sel), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_rdata(cfg_rdata[1]),
    .req_vld(req_vld), .req_tok(req_tok), .req_rdy(req_rdy[1]),
    .ret_vld(ret_vld[1]), .ret_tok(ret_tok[1]), .ret_rdy(ret_rdy),
    .ar_vld(ar_vld[1]), .ar_addr(ar_addr[1]), .ar_rdy(ar_rdy),
    .aw_vld(aw_vld[1]), .aw_addr(aw_addr[1]), .w_data(w_data[1]), .aw_rdy(aw_rdy),
    .b_vld(b_vld), .b_resp(b_resp), .r_vld(r_vld), .r_data(r_data), .r_resp(r_resp),
    .enabled(enabled[1]), .finished(finished[1]), .err_busy_entry(err_busy_entry[1]),
    .err_resp(err_resp[1]), .busy(busy[1])
  );

  // REGISTERS
  // Every register that reaches an output, gated or not. The gate's latch and the
  // registers of the unit's own assertions are left out.
  `define MEM_UNIT_REGISTERS(unit) { \
    unit.ops, unit.load_dest, unit.loads_done, unit.stores_done, \
    unit.column_next, unit.in_vld, unit.in_entry, unit.in_kind, unit.in_data, \
    unit.has_addr, unit.has_data, unit.single, unit.read_fifo, \
    unit.issue_entry, unit.done_entry, unit.s1_vld, unit.s1_load, unit.s1_entry, \
    unit.r1_vld, unit.r1_last, unit.r1_entry, unit.issued_count, unit.reads_out, \
    unit.loads_ready, unit.writes_out, unit.responses, unit.fifo_wr, unit.fifo_rd, \
    unit.finished, unit.stale_reads, unit.stale_writes, \
    unit.ar_vld, unit.ar_addr, unit.aw_vld, unit.aw_addr, unit.w_data, \
    unit.ret_vld, unit.ret_last, unit.ret_word, unit.err_busy_entry, unit.err_resp}

  `define MEM_UNIT_STORE_PORTS(unit) { \
    unit.ram_we, unit.ram_waddr, unit.ram_wdata, unit.ram_wmask, unit.ram_re, unit.ram_raddr}

  logic same_registers;
  logic same_store_ports;

  assign same_registers = `MEM_UNIT_REGISTERS(u_design) == `MEM_UNIT_REGISTERS(u_mutant);
  assign same_store_ports = `MEM_UNIT_STORE_PORTS(u_design) == `MEM_UNIT_STORE_PORTS(u_mutant);

  // START STATE
  // Both copies power up in one arbitrary state, as two simulations of one testbench do.
  // The latch of each clock gate starts on its own.
  always_comb begin
    if (!started) begin
      assume (same_registers);
    end
  end

  // INDUCTION
  // Equal registers at every step close the induction at a depth of three steps, because a
  // closed gate then has each gated register's input equal to its output.
  always_comb begin
    assert (same_registers);
    assert (same_store_ports);
  end

  // OUTPUTS
  always_comb begin
    assert (cfg_rdata[0] == cfg_rdata[1]);
    assert (req_rdy[0] == req_rdy[1]);
    assert (ret_vld[0] == ret_vld[1]);
    assert (ret_tok[0] == ret_tok[1]);
    assert (ar_vld[0] == ar_vld[1]);
    assert (ar_addr[0] == ar_addr[1]);
    assert (aw_vld[0] == aw_vld[1]);
    assert (aw_addr[0] == aw_addr[1]);
    assert (w_data[0] == w_data[1]);
    assert (enabled[0] == enabled[1]);
    assert (finished[0] == finished[1]);
    assert (err_busy_entry[0] == err_busy_entry[1]);
    assert (err_resp[0] == err_resp[1]);
    assert (busy[0] == busy[1]);
  end

endmodule

// Reorder-buffer store of both copies, reduced to one free read word.
module anvil_rob_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  // The miter compares the store's ports, so two stores that start equal stay equal, and
  // a free word shared by both copies covers every value they can read. With the real
  // store of 4,096 bits in each copy the proof did not finish in 30 minutes.
  assign read_data = mem_unit_miter.store_read_data;

endmodule
