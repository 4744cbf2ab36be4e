`timescale 1ns/1ps

module anvil_tb;

  // REGISTER MAP
  localparam logic [15:0] CONTROL = 16'h1000;
  localparam logic [15:0] STATUS = 16'h1001;
  localparam logic [15:0] CYCLES = 16'h1002;
  localparam logic [15:0] WINDOW = 16'h1003;
  localparam logic [15:0] RETIRED = 16'h1004;
  localparam logic [15:0] ERRORS = 16'h1005;
  localparam logic [15:0] FEEDER0_ISSUED = 16'h1104;
  localparam logic [15:0] FIRES0 = 16'h0100;
  localparam logic [15:0] FIRES1 = 16'h0101;
  localparam logic [15:0] STALLS0 = 16'h0102;
  localparam logic [15:0] STALLS1 = 16'h0103;
  localparam logic [15:0] TILE_STATUS = 16'h0104;
  localparam logic [15:0] TILE_CONTROL = 16'h0105;
  localparam int WINDOW_LIMIT = 16;

  // SCRIPT COMMANDS
  localparam int SCRIPT_LINES = 4096;
  localparam logic [31:0] CMD_END = 0;
  localparam logic [31:0] CMD_WRITE = 1;
  localparam logic [31:0] CMD_EXPECT = 2;
  localparam logic [31:0] CMD_POLL = 3;
  localparam logic [31:0] CMD_MEM_POKE = 4;
  localparam logic [31:0] CMD_MEM_EXPECT = 5;
  localparam logic [31:0] CMD_WAIT = 6;
  localparam logic [31:0] CMD_AXI_ERROR = 7;
  localparam logic [31:0] CMD_HEADER = 32'h414e_5649;
  localparam int POLL_LIMIT = 400;

  // CLOCKS AND RESETS
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  real period_ns;
  bit reg_clk_jitter;
  realtime rst_rise_time;

  initial begin
    period_ns = 1.0666;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // The register clock starts at a random phase. With jitter on, a low phase
  // is sometimes stretched, so accesses meet every phase of clk.
  initial begin
    reg_clk = 1'b0;
    #($urandom_range(9999) / 1000.0);
    forever begin
      #5.0 reg_clk = 1'b1;
      #5.0 reg_clk = 1'b0;
      if (reg_clk_jitter && $urandom_range(3) == 0) begin
        #($urandom_range(9000) / 1000.0);
      end
    end
  end

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rst_rise_time = 0;
  end

  // The design's assertions are armed once both resets have been held low
  // for the whole power-on time. Gate-level runs start from random or all-ones
  // state, and the reset synchronizers pass nothing before then.
  initial begin
    $assertoff;
    @(posedge rst_n);
    $asserton;
  end

  always @(posedge rst_n) begin
    rst_rise_time = $realtime;
  end

  // DESIGN
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = 8'h00;

  anvil dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // HOST AND MEMORY
  int axi_max_delay;
  int axi_read_latency;
  int axi_ready_percent;
  logic axi_hold_aw;
  logic axi_hold_ar;
  int axi_outstanding;

  initial begin
    axi_max_delay = 8;
    axi_read_latency = 0;
    axi_ready_percent = 80;
    axi_hold_aw = 1'b0;
    axi_hold_ar = 1'b0;
  end

  anvil_reg_host u_host (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  anvil_axi_slave u_axi (
    .clk(clk),
    .rst_n(rst_n),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .max_delay(axi_max_delay),
    .read_latency(axi_read_latency),
    .ready_percent(axi_ready_percent),
    .hold_aw(axi_hold_aw),
    .hold_ar(axi_hold_ar),
    .outstanding(axi_outstanding)
  );

  // CHECKS
  int errors;
  bit started;

  initial begin
    errors = 0;
    started = 1'b0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    errors++;
    if (errors + u_host.errors + u_axi.errors >= 20) begin
      finish_bench();
    end
  endtask

  task automatic finish_bench();
    int total;

    total = errors + u_host.errors + u_axi.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (started && scan_out != 8'h00) begin
      fail($sformatf("scan_out 0x%02x with scan_en low", scan_out));
    end
  end

  // write responses by ID, counted at the port
  int write_responses [2];

  initial begin
    write_responses[0] = 0;
    write_responses[1] = 0;
  end

  always @(posedge clk) begin
    if (rst_n && m_axi_bvalid && m_axi_bready) begin
      write_responses[m_axi_bid[0]]++;
    end
  end

  // write addresses by ID, with the clk cycle of the last one
  longint clk_cycle;
  int write_addresses [2];
  longint write_address_cycle [2];

  initial begin
    clk_cycle = 0;
    for (int id = 0; id < 2; id++) begin
      write_addresses[id] = 0;
      write_address_cycle[id] = 0;
    end
  end

  always @(posedge clk) begin
    clk_cycle++;
    if (rst_n && m_axi_awvalid && m_axi_awready) begin
      write_addresses[m_axi_awid[0]]++;
      write_address_cycle[m_axi_awid[0]] = clk_cycle;
    end
  end

  // LOADS IN FLIGHT
  // AR handshakes less last R beats, for each ID. The slave forgets every transaction in
  // a core reset, and the count starts again with it.
  localparam int READ_LIMIT = 8;

  int reads_accepted [2];
  int reads_open [2];

  initial begin
    for (int id = 0; id < 2; id++) begin
      reads_accepted[id] = 0;
      reads_open[id] = 0;
    end
  end

  always @(posedge clk) begin
    for (int id = 0; id < 2; id++) begin
      int open;

      open = reads_open[id];
      if (!rst_n) begin
        open = 0;
      end else begin
        if (m_axi_arvalid && m_axi_arready && m_axi_arid == 4'(id)) begin
          open++;
          reads_accepted[id]++;
        end
        if (m_axi_rvalid && m_axi_rready && m_axi_rlast && m_axi_rid == 4'(id)) begin
          open--;
        end
      end
      if (open > READ_LIMIT && reads_open[id] <= READ_LIMIT) begin
        fail($sformatf("unit %0d has %0d reads open at the AXI port, above its limit of %0d loads in flight", id,
                       open, READ_LIMIT));
      end
      reads_open[id] = open;
    end
  end

  // REGISTER ACCESS
  function automatic logic [15:0] tile_reg(input int tile, input logic [15:0] register);
    return 16'(tile << 9) | register;
  endfunction

  function automatic logic [15:0] feeder_reg(input int feeder, input int offset);
    return 16'h1100 + 16'(16 * feeder + offset);
  endfunction

  function automatic logic [15:0] collector_reg(input int collector, input int offset);
    return 16'h1180 + 16'(16 * collector + offset);
  endfunction

  function automatic logic [15:0] bank_reg(input int bank, input int word, input int half);
    return 16'h4000 | 16'(bank << 10) | 16'((word & 255) << 1) | 16'(half);
  endfunction

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    u_host.write(address, data);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    u_host.read(address, data);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;

    read(address, data);
    if (data != value) begin
      fail($sformatf("%s: 0x%04x reads 0x%08x, expected 0x%08x", what, address, data, value));
    end
  endtask

  task automatic wait_retired(input int count);
    logic [31:0] data;

    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read(RETIRED, data);
      if (int'(data[15:0]) >= count) begin
        return;
      end
    end
    fail($sformatf("RETIRED stuck at %0d, waiting for %0d", data[15:0], count));
  endtask

  // SCRIPTS
  logic [127:0] script [SCRIPT_LINES];
  logic [31:0]  case_generation;
  bit           case_generation_seen;

  initial begin
    case_generation = '0;
    case_generation_seen = 1'b0;
  end

  task automatic run_script(input string name);
    string path;
    logic [31:0] command;
    logic [31:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] data;
    int polls;

    path = {"tests/cases/", name, ".hex"};
    for (int line = 0; line < SCRIPT_LINES; line++) begin
      script[line] = '0;
    end
    $readmemh(path, script);
    if (script[0][127:96] != CMD_HEADER || script[0][63:32] >= SCRIPT_LINES - 1) begin
      fail($sformatf("%s is missing or unreadable", path));
      return;
    end
    if (script[script[0][63:32] + 1][127:96] != CMD_END) begin
      fail($sformatf("%s is truncated", path));
      return;
    end

    // A run that straddles a regeneration of the case files would compare the results of one
    // generation with the expectations of another, so every script of a run must match the first.
    if (!case_generation_seen) begin
      case_generation = script[0][95:64];
      case_generation_seen = 1'b1;
    end else if (script[0][95:64] != case_generation) begin
      fail($sformatf("%s is of case generation %08x, the run began with %08x", path,
                     script[0][95:64], case_generation));
      return;
    end

    for (int line = 1; line <= script[0][63:32]; line++) begin
      {command, address, value, mask} = script[line];
      case (command)
        CMD_WRITE: begin
          write(address[15:0], value);
        end
        CMD_EXPECT: begin
          read(address[15:0], data);
          if ((data & mask) != value) begin
            fail($sformatf("%s line %0d: 0x%04x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                           name, line, address[15:0], data, value, mask));
          end
        end
        CMD_POLL: begin
          polls = 0;
          do begin
            read(address[15:0], data);
            polls++;
          end while ((data & mask) != value && polls < POLL_LIMIT);
          if ((data & mask) != value) begin
            fail($sformatf("%s line %0d: 0x%04x stuck at 0x%08x, waiting for 0x%08x",
                           name, line, address[15:0], data, value));
          end
        end
        CMD_MEM_POKE: begin
          u_axi.mem[address[13:2]] = value;
        end
        CMD_MEM_EXPECT: begin
          if (u_axi.mem[address[13:2]] != value) begin
            fail($sformatf("%s line %0d: memory 0x%08x holds 0x%08x, expected 0x%08x",
                           name, line, address, u_axi.mem[address[13:2]], value));
          end
        end
        CMD_WAIT: begin
          repeat (address) @(posedge clk);
        end
        CMD_AXI_ERROR: begin
          if (value[0]) begin
            u_axi.refused[int'(address[13:2])] = 1'b1;
          end else begin
            u_axi.refused.delete();
          end
        end
        default: begin
          fail($sformatf("%s line %0d: unknown command 0x%08x", name, line, command));
        end
      endcase
    end
  endtask

  // POWER-ON
  task automatic power_on();
    #(20.0 + $urandom_range(20000) / 1000.0);
    reg_rst_n = 1'b1;
    #($urandom_range(20000) / 1000.0);
    rst_n = 1'b1;
    started = 1'b1;
  endtask

  // SUSTAINED WORKLOAD
  // Every fed half runs a chain of 14 one-input slots (the specification's
  // workload), so the program fires 14 times per fed token and 112 times per
  // iteration of four words. The limits are:
  //   feed    4 tokens per cycle x 14                       = 56 fires per cycle
  //   PEs     16 PEs, each 7 fires per iteration            = 16 fires per cycle
  //   window  W = 16 iterations in flight, latency L cycles = 16 x 112 / L
  // One chain step costs 7 cycles from pick to result and 2 in the output
  // queue, so h = 9 to 10 and L = 14 h + about 24 = 150 to 164 cycles. The
  // window is the bound, at 10.9 to 11.9 fires per cycle, and the PEs run at
  // about 0.75 of their peak. Both snapshots fall inside the full window, so
  // fill and drain are left out.
  task automatic snapshot(output longint fires, output longint cycles_first, output longint cycles_last);
    logic [31:0] data;

    fires = 0;
    read(CYCLES, data);
    cycles_first = longint'(data);
    for (int tile = 0; tile < 8; tile++) begin
      read(tile_reg(tile, FIRES0), data);
      fires += longint'(data);
      read(tile_reg(tile, FIRES1), data);
      fires += longint'(data);
    end
    read(CYCLES, data);
    cycles_last = longint'(data);
  endtask

  task automatic test_workload();
    realtime idle_start;
    realtime busy_start;
    realtime busy_end;
    longint fires_a;
    longint fires_b;
    longint first_a;
    longint first_b;
    longint last_a;
    longint last_b;
    real rate;
    logic [31:0] data;

    power_on();
    run_script("workload_setup");

    idle_start = $realtime;
    #1500.0;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    write(CONTROL, 1);
    wait_retired(32);
    busy_start = $realtime;
    snapshot(fires_a, first_a, last_a);
    snapshot(fires_b, first_b, last_b);
    busy_end = $realtime;
    read(STATUS, data);
    if (data[2]) begin
      fail("the feeders finished before the second snapshot, so the window was not full throughout");
    end

    rate = real'(fires_b - fires_a) / (real'(first_b + last_b - first_a - last_a) / 2.0);
    $display("FIGURE busy_start_ns %0.1f", busy_start);
    $display("FIGURE busy_end_ns %0.1f", busy_end);
    $display("FIGURE fires_per_cycle %0.3f", rate);
    $display("workload: %0d fires in %0.1f cycles between snapshots",
             fires_b - fires_a, real'(first_b + last_b - first_a - last_a) / 2.0);

    run_script("workload_check");

    // column 0 again, with feeder 1 taking the north link of tile (0,0)
    run_script("workload_hold_setup");
    write(CONTROL, 1);
    run_script("workload_hold_check");
  endtask

  // OPERATIONS
  task automatic test_ops();
    power_on();
    for (int phase = 0; phase < 2; phase++) begin
      run_script($sformatf("ops_setup%0d", phase));
      write(CONTROL, 1);
      run_script($sformatf("ops_check%0d", phase));
    end

    // FADD in all 16 PEs in turn, one word in flight
    run_script("ops_float_setup");
    write(CONTROL, 1);
    run_script("ops_float_check");
  endtask

  // FULL TABLES
  // Every PE of one row holds four TAGINC entries of iteration 1, which start
  // iteration 2 and so cannot fire at W = 2 while iteration 0 never retires. A
  // fifth token of iteration 1 waits behind them, so its STALLS count equals the
  // cycles its table was full. The tokens of iteration 0 go to the operand store
  // and count no stall. The run starts, and W = 3 is written a chosen number of
  // reg_clk cycles later (9.4 clk cycles each). A first short hold measures where
  // the tables fill, and the holds that follow step across the 1,024 cycles at
  // which STATUS must show a full table.
  localparam int FULL_PES = 8;
  localparam logic [31:0] FULL_WINDOW = 2;  // as in the matching_full scripts
  localparam real REG_PERIOD_NS = 10.0;
  localparam int FULL_FIRST_GAP = 40;   // reg_clk cycles
  localparam int FULL_LIMIT = 1024;
  localparam int FULL_START = 20;       // first step, cycles below the limit
  localparam int FULL_MARGIN = 2;       // fifth token behind the fourth, in cycles
  localparam int FULL_JITTER = 3;       // both writes cross the synchronizer
  localparam int FULL_STEPS = 8;

  typedef int full_counts_t [FULL_PES];
  typedef bit full_flags_t [FULL_PES];

  task automatic hold_full(input int row, input int gap, output full_counts_t stalls, output full_flags_t flagged);
    realtime start;
    logic [31:0] data;
    int polls;

    fork
      begin
        @(posedge reg_req);
        start = $realtime;
      end
      write(CONTROL, 1);
    join
    #(start + (gap - 0.5) * REG_PERIOD_NS - $realtime);
    write(WINDOW, FULL_WINDOW + 1);

    polls = 0;
    do begin
      read(STATUS, data);
      polls++;
    end while (data[1] && polls < POLL_LIMIT);
    write(CONTROL, 0);

    for (int pe = 0; pe < FULL_PES; pe++) begin
      read(tile_reg(4 * row + pe / 2, STALLS0 + 16'(pe % 2)), data);
      stalls[pe] = int'(data);
    end
    for (int column = 0; column < 4; column++) begin
      read(tile_reg(4 * row + column, TILE_STATUS), data);
      flagged[2 * column] = data[1];
      flagged[2 * column + 1] = data[2];
      write(tile_reg(4 * row + column, TILE_CONTROL), 1);
    end
    write(WINDOW, FULL_WINDOW);
  endtask

  task automatic test_full_tables(input int row);
    full_counts_t first;
    full_counts_t stalls;
    full_flags_t flagged;
    real per_gap;
    int gap;
    int most;
    int expected;
    int step;
    bit all_flagged;

    run_script($sformatf("matching_full%0d", row));
    per_gap = REG_PERIOD_NS / period_ns;
    hold_full(row, FULL_FIRST_GAP, first, flagged);
    most = 0;
    for (int pe = 0; pe < FULL_PES; pe++) begin
      if (first[pe] == 0 || first[pe] > int'(FULL_FIRST_GAP * per_gap) || flagged[pe]) begin
        fail($sformatf("row %0d PE %0d: %0d cycles full and flag %0d after a hold of %0d reg_clk cycles", row, pe,
                       first[pe], flagged[pe], FULL_FIRST_GAP));
        return;
      end
      most = first[pe] > most ? first[pe] : most;
    end

    // From just below the limit, a reg_clk cycle at a time, until every table is flagged
    gap = FULL_FIRST_GAP + int'($floor(real'(FULL_LIMIT - FULL_START - most) / per_gap));
    step = 0;
    do begin
      hold_full(row, gap, stalls, flagged);
      all_flagged = 1'b1;
      for (int pe = 0; pe < FULL_PES; pe++) begin
        expected = first[pe] + int'(real'(gap - FULL_FIRST_GAP) * per_gap);
        if (stalls[pe] < expected - FULL_JITTER || stalls[pe] > expected + FULL_JITTER) begin
          fail($sformatf("row %0d PE %0d: STALLS %0d after a hold of %0d reg_clk cycles, expected %0d", row, pe,
                         stalls[pe], gap, expected));
        end
        if (flagged[pe] && stalls[pe] < FULL_LIMIT - FULL_MARGIN) begin
          fail($sformatf("row %0d PE %0d: table flagged full after %0d cycles", row, pe, stalls[pe]));
        end
        if (!flagged[pe] && stalls[pe] >= FULL_LIMIT) begin
          fail($sformatf("row %0d PE %0d: table not flagged after %0d cycles full", row, pe, stalls[pe]));
        end
        if (step == 0 && stalls[pe] >= FULL_LIMIT - FULL_START / 2 - FULL_MARGIN) begin
          fail($sformatf("row %0d PE %0d: the first step starts at %0d cycles", row, pe, stalls[pe]));
        end
        all_flagged = all_flagged && flagged[pe];
      end
      gap++;
      step++;
    end while (!all_flagged && step < FULL_STEPS);
    if (!all_flagged) begin
      fail($sformatf("a row %0d table was never flagged full", row));
    end
    for (int tile = 4 * (1 - row); tile < 4 * (2 - row); tile++) begin
      write(tile_reg(tile, TILE_CONTROL), 1);
    end
  endtask

  // MATCHING
  // Host reads of unused bank words take the bank ahead of the feeders at
  // random, which moves the arrival skew of the ring's pairs around.
  task automatic test_matching();
    logic [31:0] data;

    power_on();
    test_full_tables(1);
    test_full_tables(0);
    run_script("matching_setup");
    write(CONTROL, 1);
    for (int poll = 0; poll < 60; poll++) begin
      read(RETIRED, data);
      if (data[15:0] >= 32) begin
        break;
      end
      read(bank_reg($urandom_range(3), 200 + $urandom_range(40), $urandom_range(1)), data);
    end
    run_script("matching_check");

    // B over the pod bypass, behind A
    run_script("matching_peer_setup");
    write(CONTROL, 1);
    for (int poll = 0; poll < 40; poll++) begin
      read(RETIRED, data);
      if (data[15:0] >= 40) begin
        break;
      end
      read(bank_reg(1, 200 + $urandom_range(40), $urandom_range(1)), data);
    end
    run_script("matching_peer_check");
    read(tile_reg(0, STALLS0), data);
    $display("matching: tile 0 PE 0 waited %0d cycles for an entry", data);
    if (data == 0) begin
      fail("tile 0 PE 0 counted no stall with its A halves filling the table");
    end

    // The design's present_operand assertion reports the waiting token as well, so
    // assertions stay off until the check has seen the table drain.
    run_script("matching_present_setup");
    $assertoff;
    write(CONTROL, 1);
    run_script("matching_present_check");
    $asserton;

    run_bypass();

    // operand B waiting in the operand store for A over the pod bypass
    run_script("matching_store_setup");
    write(CONTROL, 1);
    run_script("matching_store_check");
  endtask

  // CREDITS AND BACK-PRESSURE
  task automatic test_credits();
    logic [31:0] data;
    longint fires_a;
    longint fires_b;
    longint cycles_a;
    longint cycles_b;
    real rate;

    power_on();
    run_script("credits_stream");
    write(CONTROL, 1);
    wait_retired(24);

    fires_a = 0;
    fires_b = 0;
    read(CYCLES, data);
    cycles_a = longint'(data);
    read(tile_reg(5, FIRES0), data);
    fires_a += longint'(data);
    read(tile_reg(5, FIRES1), data);
    fires_a += longint'(data);
    read(CYCLES, data);
    cycles_a += longint'(data);

    read(CYCLES, data);
    cycles_b = longint'(data);
    read(tile_reg(5, FIRES0), data);
    fires_b += longint'(data);
    read(tile_reg(5, FIRES1), data);
    fires_b += longint'(data);
    read(CYCLES, data);
    cycles_b += longint'(data);

    read(FEEDER0_ISSUED, data);
    if (data[15:0] >= 500) begin
      fail("feeder 0 finished before the second snapshot");
    end
    rate = real'(fires_b - fires_a) / (real'(cycles_b - cycles_a) / 2.0);
    $display("FIGURE link_tokens_per_cycle %0.3f", rate);
    if (rate < 0.9) begin
      fail($sformatf("a feeder streaming every cycle delivers %0.3f tokens per cycle over three links", rate));
    end
    run_script("credits_stream_check");

    run_script("credits_pressure");
    write(CONTROL, 1);
    run_script("credits_pressure_check");
    read(tile_reg(2, STALLS0), data);
    if (data == 0) begin
      fail("tile 2 PE 0 counted no stall while its input was backed up");
    end
    read(tile_reg(1, STALLS0 + 16'd1), data);
    if (data == 0) begin
      fail("tile 1 PE 1 counted no stall while its input was backed up");
    end

    // two senders into an output held without credit
    run_script("credits_merge");
    write(CONTROL, 1);
    run_script("credits_merge_check");

    test_credits_blocked();
    test_credits_old();
    test_credits_local();

    run_script("credits_fanout");
    write(CONTROL, 1);
    run_script("credits_fanout_check");
  endtask

  // PE 0 of tile (0,2) sends north to a two-input slot of tile (1,2) whose other operand
  // is a load, and PE 1 sends west to collector 1. ARREADY is held low from the start, so
  // iteration 0 cannot retire and W = 16 admits iterations 0 to 15 only. The token of
  // iteration 0 goes to the operand store, and of the others 3 fill the table, 3 the PE's
  // input buffer and 3 the link buffer of tile (1,2). PE 0 therefore sends 10 tokens and
  // then waits at the local input without credit until the hold ends. The table is full
  // within a few tens of cycles, so tile (1,2) must count a stall of at least the hold.
  //
  // PE 1 depends on nothing held. Feeder 3 issues its 16 words in 32 cycles and the path
  // to collector 1 takes about 30 more, so all 16 words are written well inside the hold.
  // A switch that kept PE 0's turn would let PE 1 pass at most one token for each of PE
  // 0's 10, at two tokens per word, so PE 1 would stop at about 5 words. All 16 are
  // required, which leaves about 11 words against that fault.
  localparam int BLOCKED_HOLD = 300;   // cycles with ARREADY low

  task automatic test_credits_blocked();
    logic [31:0] written;
    logic [31:0] cycles;
    logic [31:0] waited;
    logic [31:0] retired;

    run_script("credits_blocked");
    axi_hold_ar = 1'b1;
    write(CONTROL, 1);
    repeat (BLOCKED_HOLD) @(posedge clk);
    read(collector_reg(1, 2), written);
    read(CYCLES, cycles);
    read(tile_reg(6, STALLS0), waited);
    read(RETIRED, retired);
    axi_hold_ar = 1'b0;

    $display("credits: PE 1 of tile 2 wrote %0d of %0d words in %0d cycles, tile 6 PE 0 waited %0d cycles for an entry",
             written[15:0], WINDOW_LIMIT, cycles, waited);
    if (retired[15:0] != 0 || waited < BLOCKED_HOLD) begin
      fail("the loads did not hold the north path of tile 2 PE 0");
    end
    if (written[15:0] < WINDOW_LIMIT) begin
      fail($sformatf("PE 1 of tile 2 wrote %0d of %0d words beside a PE waiting for credit",
                     written[15:0], WINDOW_LIMIT));
    end
    run_script("credits_blocked_check");
  endtask

  // Both operands of an ADD in tile (1,2) cross the north link of tile (0,2), operand A
  // from a stream and operand B from a load. ARREADY is held low until the stream has
  // filled every buffer on the way, so operand B of each oldest iteration must pass on
  // the oldest-iteration entries of the link and of the PE's input buffer.
  localparam int OLD_HOLD = 150;       // cycles with ARREADY low

  task automatic test_credits_old();
    run_script("credits_old");
    axi_hold_ar = 1'b1;
    write(CONTROL, 1);
    repeat (OLD_HOLD) @(posedge clk);
    axi_hold_ar = 1'b0;
    run_script("credits_old_check");
  endtask

  // Both PEs of tile (0,0) keep a token at the switch's local input, which takes one
  // token per cycle, so they must take turns there. Taking turns, PE 1 is about one
  // fire behind PE 0. Passed over, it falls behind until the window stops PE 0, by
  // about four on average. The mean of the two reads of FIRES0 stands for its count
  // at the time FIRES1 is read.
  localparam int LOCAL_SAMPLES = 6;

  task automatic test_credits_local();
    logic [31:0] first_a;
    logic [31:0] second;
    logic [31:0] first_b;
    logic [31:0] count;
    logic [31:0] issued;
    real behind;

    run_script("credits_local");
    write(CONTROL, 1);
    wait_retired(32);
    behind = 0.0;
    for (int sample = 0; sample < LOCAL_SAMPLES; sample++) begin
      read(tile_reg(0, FIRES0), first_a);
      read(tile_reg(0, FIRES1), second);
      read(tile_reg(0, FIRES0), first_b);
      behind += real'(int'(first_a) + int'(first_b)) / 2.0 - real'(second);
    end
    behind /= LOCAL_SAMPLES;
    $display("credits: PE 1 of tile 0 %0.1f fires behind PE 0 on average", behind);
    if (behind > 2.0) begin
      fail($sformatf("PE 1 of tile 0 %0.1f fires behind PE 0 at the local input", behind));
    end

    read(feeder_reg(1, 1), count);
    read(feeder_reg(1, 4), issued);
    if (issued[15:0] >= count[15:0]) begin
      fail("the stream of feeder 1 ended before the last sample");
    end
    run_script("credits_local_check");
  endtask

  // POD BYPASS
  // PE 0 of tile (1,2) passes a stream of one token per cycle to a chain of three
  // slots in PE 1, each of which returns its result to PE 1's own table. Tile (0,0)
  // does the same from PE 1 to PE 0. These cases close the matching run.
  task automatic run_bypass();
    run_script("bypass_partner");
    write(CONTROL, 1);
    run_script("bypass_partner_check");

    // a partner token with two table entries held by half-pairs
    run_script("bypass_reserve");
    write(CONTROL, 1);
    run_script("bypass_reserve_check");

    // partner tokens one per cycle into the last free entry
    run_script("bypass_fresh");
    write(CONTROL, 1);
    run_script("bypass_fresh_check");
  endtask

  // MEMORY ORDERING
  task automatic test_memory();
    axi_max_delay = 24;
    axi_ready_percent = 70;
    power_on();
    run_script("memory_setup");
    write(CONTROL, 1);

    wait_retired(8);
    axi_hold_ar = 1'b1;
    repeat (30) @(posedge clk);
    axi_hold_ar = 1'b0;

    wait_retired(20);
    axi_hold_aw = 1'b1;
    repeat (200) @(posedge clk);
    axi_hold_aw = 1'b0;

    run_script("memory_check");
    test_memory_wrap();
    test_memory_merge();

    run_script("memory_errors_setup");
    write(CONTROL, 1);
    run_script("memory_errors_check");
    test_memory_restart();
  endtask

  // LOADS ACROSS A RESTART
  // Every read waits RESTART_READ_LATENCY cycles. Once the eight loads of the first run
  // are accepted, the run is stopped and started again at once, and the loads of the new
  // run must wait for the old ones, which the read monitor checks at the port.
  localparam int RESTART_READ_LATENCY = 6000;
  localparam int RESTART_LOADS = 8;
  localparam int RESTART_ACCEPT_LIMIT = 4000;   // cycles

  task automatic test_memory_restart();
    int accepted;
    int waited;

    axi_read_latency = RESTART_READ_LATENCY;
    axi_ready_percent = 100;
    run_script("memory_restart_setup");
    accepted = reads_accepted[0];
    write(CONTROL, 1);
    waited = 0;
    while (reads_accepted[0] - accepted < RESTART_LOADS && waited < RESTART_ACCEPT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (reads_accepted[0] - accepted < RESTART_LOADS) begin
      fail($sformatf("memory: %0d of %0d loads accepted before the restart", reads_accepted[0] - accepted,
                     RESTART_LOADS));
    end

    run_script("memory_restart_change");
    write(CONTROL, 0);
    write(CONTROL, 1);
    run_script("memory_restart_check");
    $display("memory: %0d reads of unit 0 accepted across the restart", reads_accepted[0] - accepted);
    if (reads_accepted[0] - accepted != 2 * RESTART_LOADS) begin
      fail($sformatf("memory: %0d reads of unit 0 for %0d loads in each of two runs", reads_accepted[0] - accepted,
                     RESTART_LOADS));
    end
    axi_read_latency = 0;
  endtask

  // STORES ACROSS THE TAG WRAP
  // Each iteration of memory_wrap has two stores in unit 0, and it retires
  // only after both have their write responses.
  localparam int WRAP_STORES = 2;

  task automatic check_retired_stores(input int responses_before, output int retired);
    logic [31:0] data;

    read(RETIRED, data);
    retired = int'(data[15:0]);
    if (WRAP_STORES * retired > write_responses[0] - responses_before) begin
      fail($sformatf("RETIRED is %0d after %0d write responses of unit 0", retired,
                     write_responses[0] - responses_before));
    end
  endtask

  task automatic test_memory_wrap();
    int responses_before;
    int retired;
    int held;
    int polls;
    int admitted;
    logic [31:0] count;
    logic [31:0] issued0;
    logic [31:0] issued1;

    axi_max_delay = 2;
    axi_ready_percent = 90;
    run_script("memory_wrap_setup");
    read(feeder_reg(0, 1), count);
    responses_before = write_responses[0];
    write(CONTROL, 1);

    polls = 0;
    do begin
      check_retired_stores(responses_before, retired);
      polls++;
    end while (retired < 12 && polls < POLL_LIMIT);

    // AWREADY low: RETIRED must stop and the feeders must fill the window
    axi_hold_aw = 1'b1;
    repeat (150) @(posedge clk);
    check_retired_stores(responses_before, held);
    read(feeder_reg(0, 4), issued0);
    read(feeder_reg(1, 4), issued1);
    repeat (100) @(posedge clk);
    check_retired_stores(responses_before, retired);

    // Short stalls while the held stores drain, so that the master keeps a second
    // write waiting for one, two and three cycles in turn.
    for (int stall = 0; stall < 48; stall++) begin
      repeat (1 + stall % 3) @(posedge clk);
      axi_hold_aw = 1'b0;
      @(posedge clk);
      axi_hold_aw = 1'b1;
    end
    axi_hold_aw = 1'b0;
    $display("memory: RETIRED held at %0d with AWREADY low, feeders at %0d and %0d words", held,
             issued0[15:0], issued1[15:0]);
    if (retired != held) begin
      fail($sformatf("RETIRED moved from %0d to %0d with AWREADY low", held, retired));
    end
    admitted = held + WINDOW_LIMIT < int'(count[15:0]) ? held + WINDOW_LIMIT : int'(count[15:0]);
    if (int'(issued0[15:0]) != admitted || int'(issued1[15:0]) != admitted) begin
      fail($sformatf("feeders issued %0d and %0d words with RETIRED %0d and WINDOW above 16, expected %0d",
                     issued0[15:0], issued1[15:0], held, admitted));
    end

    polls = 0;
    do begin
      check_retired_stores(responses_before, retired);
      polls++;
    end while (retired < int'(count[15:0]) && polls < POLL_LIMIT);
    run_script("memory_wrap_check");
  endtask

  // MERGE AT THE EDGE PORT
  // Feeder 3 needs two of the ten tokens that each iteration puts on the link into
  // tile (0,3), and the edge port owes it one grant in three while it waits, so it
  // must keep up with feeders 0 and 1, which have their links to themselves. Each
  // sample stops the run at another point, where the stop freezes every ISSUED.
  localparam int MERGE_SAMPLES = 4;
  localparam int MERGE_LAG = 1;         // words, a word that waits at the stop
  localparam logic [15:0] UNIT0_LOADS = 16'h1205;
  localparam logic [15:0] UNIT1_LOADS = 16'h1215;

  task automatic test_memory_merge();
    logic [31:0] issued [4];
    logic [31:0] loads [2];
    logic [31:0] data;
    int front;

    axi_max_delay = 2;
    axi_ready_percent = 90;
    run_script("memory_merge_setup");
    for (int sample = 0; sample < MERGE_SAMPLES; sample++) begin
      write(CONTROL, 1);
      wait_retired(40 + 24 * sample);
      write(CONTROL, 0);
      check_drained();

      read(feeder_reg(0, 4), issued[0]);
      read(feeder_reg(1, 4), issued[1]);
      read(feeder_reg(3, 4), issued[3]);
      read(UNIT0_LOADS, loads[0]);
      read(UNIT1_LOADS, loads[1]);
      read(STATUS, data);
      $display("memory: stopped with feeders at %0d, %0d and %0d words, %0d and %0d loads",
               issued[0][15:0], issued[1][15:0], issued[3][15:0], loads[0], loads[1]);
      if (data[3]) begin
        fail("an error was flagged while feeder 3 shared its edge port with load data");
      end
      if (loads[0] != 4 * issued[0] || loads[1] != 4 * issued[1]) begin
        fail($sformatf("units loaded %0d and %0d words for %0d and %0d words fed", loads[0], loads[1],
                       issued[0][15:0], issued[1][15:0]));
      end
      front = int'(issued[0][15:0]) < int'(issued[1][15:0]) ? int'(issued[0][15:0]) : int'(issued[1][15:0]);
      if (int'(issued[3][15:0]) + MERGE_LAG < front) begin
        fail($sformatf("feeder 3 at %0d words behind feeders 0 and 1 at %0d, sharing its edge port with load data",
                       issued[3][15:0], front));
      end
    end
    run_script("memory_merge_check");
  endtask

  // ITERATION WINDOW
  // +window=GROUP runs one group alone.
  task automatic test_window();
    string only;

    only = "";
    void'($value$plusargs("window=%s", only));
    axi_max_delay = 60;
    axi_ready_percent = 50;
    power_on();

    if (only == "" || only == "loops") begin
      run_script("window_setup");
      write(CONTROL, 1);

      wait_retired(10);
      axi_hold_ar = 1'b1;
      repeat (40) @(posedge clk);
      axi_hold_ar = 1'b0;

      run_script("window_check");

      run_script("window_late_setup");
      write(CONTROL, 1);
      run_script("window_late_check");

      for (int window = 1; window <= 2; window++) begin
        run_script($sformatf("window_loop%0d_setup", window));
        write(CONTROL, 1);
        run_script($sformatf("window_loop%0d_check", window));
      end

      // two retire tokens for every iteration
      run_script("window_double_setup");
      write(CONTROL, 1);
      run_script("window_double_check");
    end

    if (only == "" || only == "held") begin
      test_held();
    end
  endtask

  // RETIREMENT BEHIND HELD TOKENS
  // An iteration retires only when the array holds none of its tokens, a TAGINC counting for
  // the iteration that it starts (Anvil-CGRA interface, section "Iteration window"). Every
  // probe below leaves a token in one PE that must keep its iteration, or a later one, from
  // retiring, and reads RETIRED once the rest of the program has long finished. Each PE is
  // probed alone, after a core reset, because any other PE holding the same tag would cover a
  // report that is missing.
  localparam int HELD_SETTLE = 100;             // cycles, beyond the path of a retire token
  localparam logic [31:0] OPCODE_ADD = 4;
  localparam logic [31:0] OPCODE_OR = 7;
  localparam logic [31:0] OPCODE_TAGINC = 16;
  localparam logic [31:0] USE_IMM = 32'h20;
  localparam logic [31:0] DEST_ON = 32'h200;
  localparam logic [31:0] DEST_EXT_ON = 32'h300;
  localparam logic [31:0] DEST1_ON = 32'h200_0000;
  localparam logic [31:0] FEEDER_ON = 32'h200;
  localparam int ENDPOINT_WINDOW = 3;

  function automatic logic [7:0] operand_dst(input int pe, input int slot, input int operand);
    return 8'(16 * pe + 2 * slot + operand);
  endfunction

  function automatic logic [15:0] slot_reg(input int pe, input int slot, input int word);
    return tile_reg(pe / 2, 16'(((pe % 2) << 7) | (slot << 4) | word));
  endfunction

  // retire tokens leave two columns away, so row 1 links carry them too
  function automatic logic [31:0] retire_dest(input int pe);
    return DEST_EXT_ON | 32'((((pe / 2) % 4 + 2) % 4) << 6) | 32'(ENDPOINT_WINDOW << 4);
  endfunction

  task automatic program_retire(input int pe, input int slot);
    write(slot_reg(pe, slot, 0), OPCODE_OR | USE_IMM);
    write(slot_reg(pe, slot, 2), retire_dest(pe));
  endtask

  task automatic expect_held(input string what, input int retired_expected, input bit busy_expected);
    logic [31:0] retired;
    logic [31:0] status;
    logic [31:0] flags;

    wait_retired(retired_expected);
    repeat (HELD_SETTLE) @(posedge clk);
    read(RETIRED, retired);
    read(STATUS, status);
    read(ERRORS, flags);
    if (retired[15:0] != 16'(retired_expected) || status[1] != busy_expected || flags != 0) begin
      fail($sformatf("held tokens: %s, but RETIRED is %0d, STATUS 0x%0x, ERRORS 0x%0x (expected RETIRED %0d, array %s)",
                     what, retired[15:0], status, flags, retired_expected, busy_expected ? "busy" : "idle"));
    end
  endtask

  // LONE HALVES
  // Feeder f (the PE's column) sends operand A of a two-input slot (ADD, no destination) and a
  // retire token through slot 1 for iterations 0 to n. Feeder g, two columns away, sends
  // operand B for iterations 0 to n - 1 only, so RETIRED must stop at n. The run is then
  // stopped, and the next probe of the same start takes a smaller n, so the halves left over
  // keep waiting and only hold later iterations.
  //
  // At W = 1 every token of iteration n arrives while n is the oldest, and the lone half waits
  // in the operand store. Those probes use slot 0, and the second of them starts afresh,
  // because a store place takes one tag at a time. At W = 3 the iterations are admitted in
  // threes, and n is never the first of its three, so its half arrives while the iteration
  // before it is in flight and waits in the matching table. The two tags of each place differ
  // in every bit. The tags change from tile to tile, the two PEs of a tile taking the same
  // four. Over the eight tiles, each PE position then holds tags 2 to 13 in its store and eight
  // tags in its table.
  localparam int LONE_PROBES = 4;
  localparam int LONE_TAGS [8][LONE_PROBES] = '{'{13, 10, 2, 5}, '{13, 12, 2, 3}, '{14, 13, 1, 2}, '{14, 9, 1, 6},
                                               '{11, 8, 4, 7}, '{11, 10, 4, 5}, '{10, 9, 5, 6}, '{10, 8, 5, 7}};
  localparam int LONE_SLOTS [LONE_PROBES] = '{2, 0, 4, 0};
  localparam bit LONE_IN_TABLE [LONE_PROBES] = '{1'b1, 1'b0, 1'b1, 1'b0};
  localparam bit LONE_FRESH [LONE_PROBES] = '{1'b1, 1'b0, 1'b0, 1'b1};
  localparam logic [31:0] LONE_TABLE_WINDOW = 3;

  task automatic lone_probes(input int pe);
    int column;
    int far;
    int slot;
    int last;
    string place;

    column = (pe / 2) % 4;
    far = (column + 2) % 4;
    for (int probe = 0; probe < LONE_PROBES; probe++) begin
      slot = LONE_SLOTS[probe];
      last = LONE_TAGS[pe / 2][probe];
      if (LONE_FRESH[probe]) begin
        restart_core();
        program_retire(pe, 1);
        write(feeder_reg(column, 3), FEEDER_ON | 32'(operand_dst(pe, 1, 0)));
      end
      write(slot_reg(pe, slot, 0), OPCODE_ADD);
      write(feeder_reg(column, 1), 32'(last + 1));
      write(feeder_reg(column, 2), FEEDER_ON | 32'(operand_dst(pe, slot, 0)));
      write(feeder_reg(far, 1), 32'(last));
      write(feeder_reg(far, 2), FEEDER_ON | 32'(operand_dst(pe, slot, 1)));
      write(WINDOW, LONE_IN_TABLE[probe] ? LONE_TABLE_WINDOW : 1);
      write(CONTROL, 1);
      if (LONE_IN_TABLE[probe]) begin
        place = "matching table";
      end else begin
        place = "operand store";
      end
      expect_held($sformatf("PE %0d holds operand A of slot %0d, iteration %0d, in its %s", pe, slot, last, place),
                  last, 1'b1);
      write(CONTROL, 0);
    end
  endtask

  // PENDING TAGINC
  // A TAGINC whose two results both return to its PE waits in the operand store until its
  // iteration has retired, and then moves to the slot's pending register for the cycle before
  // its pick. Iteration 0 sends one token to such a TAGINC and runs a chain of three slots in
  // the same PE, which keeps it from retiring until the retire token of iteration 1 is in.
  // Iteration 1 then has nothing left in the array but the pending TAGINC, whose first result
  // takes operand A of a two-input slot in the partner PE (the second goes to a NOP slot).
  // That half never completes, so RETIRED must stop at 1. The TAGINC takes slot PE + 1 (mod 8),
  // so every slot index is used in two PEs.
  localparam logic [31:0] PENDING_WINDOW = 2;

  task automatic pending_probe(input int pe);
    int column;
    int far;
    int taginc;
    int others [7];
    int count;
    int relay;
    int chain [3];
    int sink;

    column = (pe / 2) % 4;
    far = (column + 2) % 4;
    taginc = (pe + 1) % 8;
    count = 0;
    for (int slot = 0; slot < 8; slot++) begin
      if (slot != taginc) begin
        others[count] = slot;
        count++;
      end
    end
    relay = others[0];
    chain = '{others[1], others[2], others[3]};
    sink = others[5];

    restart_core();
    write(slot_reg(pe, taginc, 0), OPCODE_TAGINC);
    write(slot_reg(pe, taginc, 2), DEST_ON | DEST1_ON | 32'(operand_dst(pe, relay, 0)) |
                                   32'(operand_dst(pe, sink, 0)) << 16);
    write(slot_reg(pe, relay, 0), OPCODE_OR | USE_IMM);
    write(slot_reg(pe, relay, 2), DEST_ON | 32'(operand_dst(pe ^ 1, 0, 0)));
    write(slot_reg(pe ^ 1, 0, 0), OPCODE_ADD);
    for (int step = 0; step < 3; step++) begin
      write(slot_reg(pe, chain[step], 0), OPCODE_OR | USE_IMM);
      if (step < 2) begin
        write(slot_reg(pe, chain[step], 2), DEST_ON | 32'(operand_dst(pe, chain[step + 1], 0)));
      end
    end
    program_retire(pe, others[4]);
    write(feeder_reg(column, 1), 1);
    write(feeder_reg(column, 2), FEEDER_ON | 32'(operand_dst(pe, taginc, 0)));
    write(feeder_reg(column, 3), FEEDER_ON | 32'(operand_dst(pe, chain[0], 0)));
    write(feeder_reg(far, 1), 2);
    write(feeder_reg(far, 2), FEEDER_ON | 32'(operand_dst(pe, others[4], 0)));
    write(WINDOW, PENDING_WINDOW);
    write(CONTROL, 1);
    expect_held($sformatf("the TAGINC in slot %0d of PE %0d starts iteration 1 and leaves a lone half", taginc, pe),
                1, 1'b1);
  endtask

  // LEFTOVER TAGINC ENTRIES
  // A token left over from a stopped run counts for the iteration of its tag in the next run
  // (Anvil-CGRA interface, section "Run control"). Four TAGINC slots of one PE (no
  // destinations) take a token of every iteration at W = 2, and only iterations 0 to n - 2 get
  // a retire token. Iteration n - 1 then stays the oldest, and the four TAGINCs taken from
  // iteration n wait in the matching table for iteration n + 1 to be admitted. The run is
  // stopped with the table full, and the next run sends retire tokens alone at W = 1. The
  // waiting entries count for iteration n + 1 only, so iterations 0 to n must retire around
  // them, after which they fire, and the array drains with RETIRED at n + 2. An entry counted
  // under a tag at or below n would stop the window for good.
  localparam int LEFTOVER_TAG = 14;
  localparam logic [31:0] LEFTOVER_WINDOW = 2;

  task automatic leftover_probe(input int pe);
    int column;
    int far;
    int third;

    column = (pe / 2) % 4;
    far = (column + 2) % 4;
    third = (column + 1) % 4;

    restart_core();
    for (int slot = 0; slot < 4; slot++) begin
      write(slot_reg(pe, slot, 0), OPCODE_TAGINC);
    end
    program_retire(pe ^ 1, 0);
    write(feeder_reg(column, 1), LEFTOVER_TAG + 1);
    write(feeder_reg(column, 2), FEEDER_ON | 32'(operand_dst(pe, 0, 0)));
    write(feeder_reg(column, 3), FEEDER_ON | 32'(operand_dst(pe, 1, 0)));
    write(feeder_reg(far, 1), LEFTOVER_TAG + 1);
    write(feeder_reg(far, 2), FEEDER_ON | 32'(operand_dst(pe, 2, 0)));
    write(feeder_reg(far, 3), FEEDER_ON | 32'(operand_dst(pe, 3, 0)));
    write(feeder_reg(third, 1), LEFTOVER_TAG - 1);
    write(feeder_reg(third, 2), FEEDER_ON | 32'(operand_dst(pe ^ 1, 0, 0)));
    write(WINDOW, LEFTOVER_WINDOW);
    write(CONTROL, 1);
    expect_held($sformatf("PE %0d holds TAGINCs of iteration %0d, and iteration %0d has no retire token", pe,
                          LEFTOVER_TAG, LEFTOVER_TAG - 1), LEFTOVER_TAG - 1, 1'b1);
    write(CONTROL, 0);

    write(feeder_reg(column, 1), 0);
    write(feeder_reg(far, 1), 0);
    write(feeder_reg(third, 1), LEFTOVER_TAG + 2);
    write(WINDOW, 1);
    write(CONTROL, 1);
    expect_held($sformatf("PE %0d starts with TAGINC entries of tag %0d left in its table by a stopped run", pe,
                          LEFTOVER_TAG), LEFTOVER_TAG + 2, 1'b0);
  endtask

  // TAGINC HELD IN THE OPERAND STORE
  // The partner PE fires two slots of iteration 0, and each sends its result to two slots of
  // the PE, the last one to a TAGINC. Two other feeders send iterations 0 and 1 straight to
  // four more slots, so tokens reach the PE through the switch and the bypass in the same
  // cycles, and some of them wait a cycle for their pick. The TAGINC then waits in the operand
  // store. It starts iteration 1, which W = 2 admits, so it must go while iteration 0 is still
  // the oldest. No retire token is sent, and the array must drain with RETIRED at 0. The
  // TAGINC takes the slot of the tile's number, so each PE position tries every slot.
  localparam logic [31:0] BURST_WINDOW = 2;

  task automatic burst_probe(input int pe);
    int column;
    int taginc;
    int others [7];
    int count;

    column = (pe / 2) % 4;
    taginc = pe / 2;
    count = 0;
    for (int slot = 0; slot < 8; slot++) begin
      if (slot != taginc) begin
        others[count] = slot;
        count++;
      end
    end

    restart_core();
    for (int slot = 0; slot < 7; slot++) begin
      write(slot_reg(pe, others[slot], 0), OPCODE_OR | USE_IMM);
    end
    write(slot_reg(pe, taginc, 0), OPCODE_TAGINC);
    for (int slot = 0; slot < 2; slot++) begin
      write(slot_reg(pe ^ 1, slot, 0), OPCODE_OR | USE_IMM);
      write(slot_reg(pe ^ 1, slot, 2), DEST_ON | DEST1_ON | 32'(operand_dst(pe, others[2 * slot], 0)) |
                                       32'(operand_dst(pe, slot == 0 ? others[1] : taginc, 0)) << 16);
    end
    write(feeder_reg(column, 1), 1);
    write(feeder_reg(column, 2), FEEDER_ON | 32'(operand_dst(pe ^ 1, 0, 0)));
    write(feeder_reg(column, 3), FEEDER_ON | 32'(operand_dst(pe ^ 1, 1, 0)));
    for (int feeder = 1; feeder < 3; feeder++) begin
      write(feeder_reg((column + feeder) % 4, 1), 2);
      write(feeder_reg((column + feeder) % 4, 2), FEEDER_ON | 32'(operand_dst(pe, others[2 * feeder + 1], 0)));
      write(feeder_reg((column + feeder) % 4, 3), FEEDER_ON | 32'(operand_dst(pe, others[2 * feeder + 2], 0)));
    end
    write(WINDOW, BURST_WINDOW);
    write(CONTROL, 1);
    expect_held($sformatf("PE %0d takes a TAGINC of iteration 0 into slot %0d in a burst from the switch and its partner",
                          pe, taginc), 0, 1'b0);
  endtask

  // OWN CHAIN INTO A LONE HALF
  // A token of iteration 0 passes seven slots of the PE, each sending its result back to the
  // next, and ends as operand A of an ADD whose B never comes. The partner sends the retire
  // token at once, so it is in while the chain still runs, and between two picks the chain's
  // token is held only by the own queue. RETIRED must stay at 0.
  localparam int OWN_CHAIN_SLOTS = 7;

  task automatic own_chain_probe(input int pe);
    int column;

    column = (pe / 2) % 4;
    restart_core();
    for (int slot = 0; slot < OWN_CHAIN_SLOTS; slot++) begin
      write(slot_reg(pe, slot, 0), OPCODE_OR | USE_IMM);
      write(slot_reg(pe, slot, 2), DEST_ON | 32'(operand_dst(pe, slot + 1, 0)));
    end
    write(slot_reg(pe, OWN_CHAIN_SLOTS, 0), OPCODE_ADD);
    program_retire(pe ^ 1, 0);
    write(feeder_reg(column, 1), 1);
    write(feeder_reg(column, 2), FEEDER_ON | 32'(operand_dst(pe, 0, 0)));
    write(feeder_reg(column, 3), FEEDER_ON | 32'(operand_dst(pe ^ 1, 0, 0)));
    write(WINDOW, 1);
    write(CONTROL, 1);
    expect_held($sformatf("PE %0d passes a token of iteration 0 through %0d own steps into a lone half", pe,
                          OWN_CHAIN_SLOTS), 0, 1'b1);
    write(CONTROL, 0);
  endtask

  // PENDING TAGINC AFTER A STOP
  // Every slot of the PE is a TAGINC, fed by four slots of the partner, each with two
  // destinations. At W = 1 iteration 0 retires and the TAGINCs of iteration 1 wait in the
  // operand store, because iteration 2 is not admitted and iteration 1 has no retire token.
  // The run is stopped there, and the next run starts at iteration 0 with no feeder. Each
  // TAGINC moves to its pending register and must stay there, since iteration 2 is still not
  // admitted, so the PE must not fire. W stays at 1 between the runs, because a wider window
  // would admit iteration 2 while iteration 1 is still the oldest.
  task automatic restart_pending_probe(input int pe);
    int column;
    int far;
    int third;
    logic [31:0] retired;
    logic [31:0] status;
    logic [31:0] fires;

    column = (pe / 2) % 4;
    far = (column + 2) % 4;
    third = (column + 1) % 4;
    restart_core();
    for (int slot = 0; slot < 8; slot++) begin
      write(slot_reg(pe, slot, 0), OPCODE_TAGINC);
    end
    program_retire(pe ^ 1, 0);
    for (int relay = 1; relay <= 4; relay++) begin
      write(slot_reg(pe ^ 1, relay, 0), OPCODE_OR | USE_IMM);
      write(slot_reg(pe ^ 1, relay, 2), DEST_ON | DEST1_ON | 32'(operand_dst(pe, 2 * relay - 2, 0)) |
                                        32'(operand_dst(pe, 2 * relay - 1, 0)) << 16);
    end
    write(feeder_reg(far, 1), 1);
    write(feeder_reg(far, 2), FEEDER_ON | 32'(operand_dst(pe ^ 1, 0, 0)));
    write(feeder_reg(column, 1), 2);
    write(feeder_reg(column, 2), FEEDER_ON | 32'(operand_dst(pe ^ 1, 1, 0)));
    write(feeder_reg(column, 3), FEEDER_ON | 32'(operand_dst(pe ^ 1, 2, 0)));
    write(feeder_reg(third, 1), 2);
    write(feeder_reg(third, 2), FEEDER_ON | 32'(operand_dst(pe ^ 1, 3, 0)));
    write(feeder_reg(third, 3), FEEDER_ON | 32'(operand_dst(pe ^ 1, 4, 0)));
    write(WINDOW, 1);
    write(CONTROL, 1);
    expect_held($sformatf("PE %0d holds eight TAGINCs of iteration 1 in its operand store", pe), 1, 1'b1);
    write(CONTROL, 0);

    write(tile_reg(pe / 2, TILE_CONTROL), 1);
    write(feeder_reg(far, 1), 0);
    write(feeder_reg(column, 1), 0);
    write(feeder_reg(third, 1), 0);
    write(CONTROL, 1);
    repeat (HELD_SETTLE) @(posedge clk);
    read(RETIRED, retired);
    read(STATUS, status);
    read(tile_reg(pe / 2, FIRES0 + 16'(pe % 2)), fires);
    if (retired[15:0] != 0 || !status[1] || fires != 0) begin
      fail($sformatf("held tokens: PE %0d starts with TAGINCs of iteration 1 left in its operand store, but RETIRED is %0d, STATUS 0x%0x and the PE fired %0d times (expected 0, busy, 0)",
                     pe, retired[15:0], status, fires));
    end
    write(CONTROL, 0);
  endtask

  task automatic test_held();
    for (int pe = 0; pe < 16; pe++) begin
      lone_probes(pe);
      pending_probe(pe);
      leftover_probe(pe);
      burst_probe(pe);
    end
    own_chain_probe(0);
    restart_pending_probe(0);
    restart_core();
  endtask

  // COLLECTOR
  task automatic test_collector();
    power_on();
    run_script("collector_setup");
    write(CONTROL, 1);
    run_script("collector_check");
    run_script("collector_errors");

    // lone high halves, written at the stop
    run_script("collector_flush_setup");
    write(CONTROL, 1);
    run_script("collector_flush_check");

    // a high half that arrives after the stop, then a new run
    run_script("collector_restart_setup");
    axi_hold_ar = 1'b1;
    write(CONTROL, 1);
    repeat (300) @(posedge clk);     // the low half is held by then
    write(CONTROL, 0);
    run_script("collector_restart_check");
    axi_hold_ar = 1'b0;
    check_drained();
    run_script("collector_restart2_setup");
    write(CONTROL, 1);
    run_script("collector_restart2_check");
  endtask

  // OWN-RESULT QUEUE
  // Every scripted case runs on PE 0 of tile 0 and is checked in two scripts. The
  // _check script runs only when the polls of the _wait script pass, and a case that
  // stops is reported with its counters. A core reset between groups clears what
  // a stopped case leaves in the array.
  localparam int OWN_TAGINC_DELAY = 120;     // cycles, read latency of the slave
  localparam int OWN_HOLD = 100;             // cycles with ARREADY low before the DEST write
  localparam int OWN_FULL_HOLD = 200;        // cycles with ARREADY low and the table full
  localparam int OWN_CHAIN = 3;
  localparam int OWN_LOOP_HOLD = 300;
  localparam int OWN_LOOP_ITERATIONS = 40;

  task automatic report_stop(input string name);
    logic [31:0] cycles;
    logic [31:0] retired;
    logic [31:0] status;
    logic [31:0] flags;
    logic [31:0] tile_status;
    logic [31:0] stalls;
    logic [31:0] fires0;
    logic [31:0] fires1;

    read(CYCLES, cycles);
    read(RETIRED, retired);
    read(STATUS, status);
    read(ERRORS, flags);
    read(tile_reg(0, TILE_STATUS), tile_status);
    read(tile_reg(0, STALLS0), stalls);
    read(tile_reg(0, FIRES0), fires0);
    read(tile_reg(0, FIRES1), fires1);
    $display("own: %s stopped by cycle %0d: RETIRED %0d, STATUS 0x%0x, ERRORS 0x%0x, tile 0 STATUS 0x%0x, STALLS0 %0d, FIRES0 %0d, FIRES1 %0d",
             name, cycles, retired[15:0], status, flags, tile_status, stalls, fires0, fires1);
  endtask

  task automatic finish_case(input string name, output bit passed);
    int errors_at_start;

    errors_at_start = errors;
    run_script({name, "_wait"});
    if (errors != errors_at_start) begin
      report_stop(name);
      write(CONTROL, 0);
      passed = 1'b0;
      return;
    end
    run_script({name, "_check"});
    passed = errors == errors_at_start;
    $display("own: %s %s", name, passed ? "passed" : "failed");
  endtask

  task automatic restart_core();
    axi_hold_ar = 1'b0;
    core_reset_pulse(0.0);
  endtask

  task automatic run_own_case(input string name);
    bit passed;

    run_script({name, "_setup"});
    write(CONTROL, 1);
    finish_case(name, passed);
  endtask

  // The fifth token must wait while the table is full.
  task automatic run_own_full(input string name);
    logic [31:0] stalls;
    bit passed;

    run_script({name, "_setup"});
    axi_hold_ar = 1'b1;
    write(CONTROL, 1);
    repeat (OWN_FULL_HOLD) @(posedge clk);
    axi_hold_ar = 1'b0;
    finish_case(name, passed);
    read(tile_reg(0, STALLS0), stalls);
    $display("own: %s waited %0d cycles for an entry", name, stalls);
    if (passed && stalls == 0) begin
      fail($sformatf("%s: the token behind a full table counted no stall", name));
    end
  endtask

  // The only firing of slot 1 waits for its load while DEST is written.
  task automatic run_own_dest(input string name);
    bit passed;

    run_script({name, "_setup"});
    axi_hold_ar = 1'b1;
    write(CONTROL, 1);
    repeat (OWN_HOLD) @(posedge clk);
    run_script({name, "_change"});
    axi_hold_ar = 1'b0;
    finish_case(name, passed);
  endtask

  task automatic run_own_stream();
    logic [31:0] count;
    logic [31:0] fires;
    int chained;
    bit passed;

    run_script("own_dest_c_setup");
    read(feeder_reg(0, 1), count);
    write(CONTROL, 1);
    run_script("own_dest_c_change");
    finish_case("own_dest_c", passed);
    if (!passed) begin
      return;
    end
    read(tile_reg(0, FIRES0), fires);
    chained = (int'(fires) - int'(count[15:0])) / OWN_CHAIN;
    $display("own: own_dest_c sent %0d of %0d words through the own chain", chained, count[15:0]);
    if ((int'(fires) - int'(count[15:0])) % OWN_CHAIN != 0 || chained <= 0 || chained >= int'(count[15:0])) begin
      fail($sformatf("own_dest_c: FIRES0 %0d for %0d words does not fit one DEST write in the stream", fires,
                     count[15:0]));
    end
  endtask

  task automatic run_own_loop(input int window);
    int errors_at_start;
    string name;

    name = $sformatf("own_loop%0d", window);
    run_script({name, "_setup"});
    axi_hold_ar = 1'b1;
    write(CONTROL, 1);
    repeat (OWN_LOOP_HOLD) @(posedge clk);
    axi_hold_ar = 1'b0;
    errors_at_start = errors;
    wait_retired(OWN_LOOP_ITERATIONS);
    if (errors != errors_at_start) begin
      report_stop(name);
    end
    run_script({name, "_check"});
    $display("own: %s %s", name, errors == errors_at_start ? "passed" : "failed");
    restart_core();
  endtask

  // OWN-PE STEPS
  // Both PEs of tile 0 run a chain of ADD slots with an immediate, each sending its sum to
  // the next slot of the same PE. The last slot sends the sum to the PE's unit as store
  // address and data. A chain holds one token at a time, so no pick waits behind another and
  // a step takes h = 9 cycles: seven from pick to result, two through the own queue, and the
  // next pick in the cycle the token arrives (Anvil-CGRA specification, section "Sustained
  // workload"). Both PEs run seven slots, then PE 1 runs one and then PE 0 runs one, so each
  // unit's AW moves six steps against the other's. The two AWs are compared with each other
  // because the start of a run crosses from reg_clk. No retire token is sent, so iteration 0
  // stays the oldest and its tokens take the operand store. A STEER in front of each chain,
  // fed by a feeder of its own with the condition in the high half, then runs the chains on
  // iteration 1 (matching table) and on iteration 0, and sends the other word to a skip.
  localparam int STEP_SLOTS = 7;
  localparam int STEP_CYCLES = 9;
  localparam int STEP_LIMIT = 2000;             // cycles for both stores
  localparam int STEP_WORD = 240;               // bank 0, the STEER words follow in banks 0 and 1
  localparam logic [31:0] STEP_ADDRESS [2] = '{32'h2000, 32'h3000};
  localparam logic [31:0] STEP_IMM = 4;
  localparam int STEER_SLOT = 7;
  localparam logic [31:0] STEER_WINDOW = 3;
  localparam logic [31:0] OPCODE_STEER = 15;
  localparam int KIND_STORE_ADDRESS = 1;
  localparam int KIND_STORE_DATA = 2;
  localparam int KIND_SKIP = 3;

  function automatic logic [15:0] unit_reg(input int unit, input int offset);
    return 16'h1200 + 16'(16 * unit + offset);
  endfunction

  // sequence 0 of the unit, leaving the array at column 0
  function automatic logic [31:0] unit_dest(input int unit, input int kind);
    return DEST_EXT_ON | 32'(((unit + 1) << 4) | (kind << 2));
  endfunction

  function automatic logic [31:0] store_dest(input int unit);
    return unit_dest(unit, KIND_STORE_ADDRESS) | unit_dest(unit, KIND_STORE_DATA) << 16;
  endfunction

  function automatic logic [31:0] step_sum(input int pe, input int slots);
    return STEP_ADDRESS[pe] + 32'(slots) * STEP_IMM;
  endfunction

  task automatic step_chain(input int pe);
    for (int slot = 0; slot < STEP_SLOTS; slot++) begin
      write(slot_reg(pe, slot, 0), OPCODE_ADD | USE_IMM);
      write(slot_reg(pe, slot, 1), STEP_IMM);
      write(slot_reg(pe, slot, 2), slot == STEP_SLOTS - 1 ? store_dest(pe)
                                                          : DEST_ON | 32'(operand_dst(pe, slot + 1, 0)));
    end
    write(unit_reg(pe, 0), 1);
  endtask

  task automatic step_steer(input int pe);
    write(slot_reg(pe, STEER_SLOT, 0), OPCODE_STEER);
    write(slot_reg(pe, STEER_SLOT, 2), DEST_ON | 32'(operand_dst(pe, 0, 0)) | unit_dest(pe, KIND_SKIP) << 16);
    write(feeder_reg(pe, 0), STEP_WORD + 1);
    write(feeder_reg(pe, 1), 2);
    write(feeder_reg(pe, 2), FEEDER_ON | 32'(operand_dst(pe, STEER_SLOT, 0)));
    write(feeder_reg(pe, 3), FEEDER_ON | 32'(operand_dst(pe, STEER_SLOT, 1)));
  endtask

  // One run with the given lengths of the two chains, giving unit 0's AW cycle less unit 1's
  task automatic step_run(input string what, input int slots [2], output longint apart, output bit done);
    int earlier [2];
    int waited;
    int polls;
    logic [31:0] data;
    logic [31:0] sum;

    apart = 0;
    done = 1'b0;
    for (int pe = 0; pe < 2; pe++) begin
      write(slot_reg(pe, 0, 2), slots[pe] == 1 ? store_dest(pe) : DEST_ON | 32'(operand_dst(pe, 1, 0)));
      earlier[pe] = write_addresses[pe];
      u_axi.mem[step_sum(pe, slots[pe]) >> 2] = '0;
    end
    write(CONTROL, 1);

    waited = 0;
    while ((write_addresses[0] == earlier[0] || write_addresses[1] == earlier[1]) && waited < STEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end

    // A start clears no token, so the next run needs the array drained.
    polls = 0;
    do begin
      read(STATUS, data);
      polls++;
    end while (data[1] && polls < POLL_LIMIT);
    if (data[1]) begin
      fail($sformatf("own steps, %s, %0d and %0d slots: the array is still busy after the stores", what, slots[0],
                     slots[1]));
      return;
    end
    read(ERRORS, data);
    write(CONTROL, 0);
    for (int pe = 0; pe < 2; pe++) begin
      if (write_addresses[pe] - earlier[pe] != 1) begin
        fail($sformatf("own steps, %s, %0d and %0d slots: %0d stores from unit %0d, expected 1", what, slots[0],
                       slots[1], write_addresses[pe] - earlier[pe], pe));
        return;
      end
      sum = step_sum(pe, slots[pe]);
      if (u_axi.mem[sum >> 2] != sum) begin
        fail($sformatf("own steps, %s, %0d and %0d slots: memory 0x%08x holds 0x%08x, expected 0x%08x", what,
                       slots[0], slots[1], sum, u_axi.mem[sum >> 2], sum));
        return;
      end
    end
    if (data != 0) begin
      fail($sformatf("own steps, %s, %0d and %0d slots: ERRORS 0x%0x", what, slots[0], slots[1], data));
      return;
    end
    apart = write_address_cycle[0] - write_address_cycle[1];
    done = 1'b1;
  endtask

  task automatic step_pair(input string what);
    longint apart [3];
    longint took [2];
    bit done [3];
    string figures;

    step_run(what, '{STEP_SLOTS, STEP_SLOTS}, apart[0], done[0]);
    step_run(what, '{STEP_SLOTS, 1}, apart[1], done[1]);
    step_run(what, '{1, STEP_SLOTS}, apart[2], done[2]);
    if (!done[0] || !done[1] || !done[2]) begin
      return;
    end
    took[0] = apart[0] - apart[2];
    took[1] = apart[1] - apart[0];
    figures = $sformatf("unit 0's AW less unit 1's is %0d cycles with %0d slots in each PE, %0d with 1 in PE 1 and %0d with 1 in PE 0",
                        apart[0], STEP_SLOTS, apart[1], apart[2]);
    $display("own: steps, %s: %s", what, figures);
    for (int pe = 0; pe < 2; pe++) begin
      if (took[pe] != (STEP_SLOTS - 1) * STEP_CYCLES) begin
        fail($sformatf("own steps, %s: %s, so %0d steps in PE %0d took %0d cycles, expected %0d", what, figures,
                       STEP_SLOTS - 1, pe, took[pe], (STEP_SLOTS - 1) * STEP_CYCLES));
      end
    end
  endtask

  task automatic run_own_steps();
    axi_max_delay = 0;
    axi_ready_percent = 100;
    for (int pe = 0; pe < 2; pe++) begin
      step_chain(pe);
    end

    // one word, its halves into the two chains
    write(bank_reg(0, STEP_WORD, 0), STEP_ADDRESS[0]);
    write(bank_reg(0, STEP_WORD, 1), STEP_ADDRESS[1]);
    write(feeder_reg(0, 0), STEP_WORD);
    write(feeder_reg(0, 1), 1);
    write(feeder_reg(0, 2), FEEDER_ON | 32'(operand_dst(0, 0, 0)));
    write(feeder_reg(0, 3), FEEDER_ON | 32'(operand_dst(1, 0, 0)));
    write(WINDOW, WINDOW_LIMIT);
    step_pair("iteration 0 alone");

    // two words through a STEER, one of them steered to a skip
    for (int pe = 0; pe < 2; pe++) begin
      step_steer(pe);
    end
    write(WINDOW, STEER_WINDOW);
    for (int running = 1; running >= 0; running--) begin
      for (int pe = 0; pe < 2; pe++) begin
        for (int iteration = 0; iteration < 2; iteration++) begin
          write(bank_reg(pe, STEP_WORD + 1 + iteration, 0), STEP_ADDRESS[pe]);
          write(bank_reg(pe, STEP_WORD + 1 + iteration, 1), 32'(iteration == running));
        end
      end
      step_pair($sformatf("iteration %0d of 2", running));
    end

    axi_max_delay = 8;
    axi_ready_percent = 80;
  endtask

  // +own=NAME runs one group alone.
  task automatic test_own();
    string only;

    only = "";
    void'($value$plusargs("own=%s", only));
    power_on();

    // two own results of one firing
    if (only == "" || only == "two") begin
      run_own_case("own_two");
      restart_core();
    end

    // two-own slots at the bound of the program rule
    if (only == "" || only == "rule") begin
      run_own_case("own_pair");
      restart_core();
      run_own_case("own_chain");
      restart_core();
    end

    // a waiting TAGINC entry beside half-pairs
    if (only == "" || only == "taginc") begin
      axi_max_delay = OWN_TAGINC_DELAY;
      axi_ready_percent = 100;
      run_own_case("own_taginc");
      restart_core();
      axi_max_delay = 8;
      axi_ready_percent = 80;
    end

    // DEST written between allocation and pick, then the table at its limit
    if (only == "" || only == "dest_a") begin
      run_own_case("own_reserve0");
      run_own_dest("own_dest_a");
      run_own_case("own_reserve1");
      restart_core();
    end
    if (only == "" || only == "dest_b") begin
      run_own_full("own_full0");
      run_own_dest("own_dest_b");
      run_own_full("own_full1");
      restart_core();
    end

    // DEST written between picks and their results
    if (only == "" || only == "dest_c") begin
      run_own_stream();
      restart_core();
    end

    // TAGINC loop at the top of the window
    if (only == "" || only == "loop") begin
      run_own_loop(WINDOW_LIMIT - 1);
      run_own_loop(WINDOW_LIMIT);
    end

    // one-token chains, each step picked in the cycle it returns
    if (only == "" || only == "steps") begin
      run_own_steps();
    end
  endtask

  // EXCHANGE BETWEEN TILES
  // Every case starts from a core reset and must retire the COUNT of its feeders. A case
  // whose RETIRED stands still for EXCHANGE_STALL cycles has stopped: its counters are
  // read back into the failure, and the next case follows a core reset.
  localparam int EXCHANGE_STALL = 3000;         // cycles
  localparam int EXCHANGE_RANDOM_CASES = 6;

  task automatic report_exchange_stop(input string name, input int count);
    logic [31:0] data;
    string counters;

    read(RETIRED, data);
    counters = $sformatf("RETIRED %0d of %0d, ISSUED", data[15:0], count);
    for (int feeder = 0; feeder < 4; feeder++) begin
      read(feeder_reg(feeder, 4), data);
      counters = {counters, $sformatf(" %0d", data[15:0])};
    end
    read(STATUS, data);
    counters = {counters, $sformatf(", STATUS 0x%0x", data)};
    read(ERRORS, data);
    counters = {counters, $sformatf(", ERRORS 0x%0x, tile STATUS/STALLS0/STALLS1", data)};
    for (int tile = 0; tile < 8; tile++) begin
      read(tile_reg(tile, TILE_STATUS), data);
      counters = {counters, $sformatf(" %0d:0x%0x", tile, data)};
      read(tile_reg(tile, STALLS0), data);
      counters = {counters, $sformatf("/%0d", data)};
      read(tile_reg(tile, STALLS1), data);
      counters = {counters, $sformatf("/%0d", data)};
    end
    fail($sformatf("exchange: %s stopped: %s", name, counters));
  endtask

  task automatic wait_exchange(input string name, output bit finished);
    logic [31:0] data;
    realtime moved;
    int count;
    int retired;

    count = 0;
    for (int feeder = 0; feeder < 4; feeder++) begin
      read(feeder_reg(feeder, 1), data);
      count = int'(data[15:0]) > count ? int'(data[15:0]) : count;
    end
    retired = -1;
    moved = $realtime;
    forever begin
      read(RETIRED, data);
      if (int'(data[15:0]) >= count) begin
        finished = 1'b1;
        return;
      end
      if (int'(data[15:0]) != retired) begin
        retired = int'(data[15:0]);
        moved = $realtime;
      end else if ($realtime - moved > EXCHANGE_STALL * period_ns) begin
        report_exchange_stop(name, count);
        finished = 1'b0;
        return;
      end
    end
  endtask

  task automatic run_exchange_case(input string name);
    realtime start;
    int errors_at_start;
    bit finished;

    start = $realtime;
    errors_at_start = errors;
    run_script({name, "_setup"});
    write(CONTROL, 1);
    wait_exchange(name, finished);
    if (finished) begin
      run_script({name, "_check"});
    end
    $display("exchange: %s %s after %0.1f us", name, errors == errors_at_start ? "passed" : "failed",
             ($realtime - start) / 1000.0);
    restart_core();
  endtask

  // +exchange=GROUP runs one group alone.
  task automatic test_exchange();
    string only;

    only = "";
    void'($value$plusargs("exchange=%s", only));
    power_on();
    run_script("exchange_data");

    // two tiles passing tokens both ways, side by side and one above the other
    if (only == "" || only == "pair") begin
      run_exchange_case("exchange_pair01");
      run_exchange_case("exchange_pair26");
    end

    // partner PEs over the pod bypass
    if (only == "" || only == "partner") begin
      run_exchange_case("exchange_partner");
    end

    // a chain of PEs over a ring of links
    if (only == "" || only == "ring") begin
      run_exchange_case("exchange_ring");
    end

    // random programs with no cycle between PEs
    if (only == "" || only == "random") begin
      for (int number = 0; number < EXCHANGE_RANDOM_CASES; number++) begin
        run_exchange_case($sformatf("exchange_random%0d", number));
      end
    end
  endtask

  // REGISTER PORT
  task automatic test_regport();
    reg_clk_jitter = 1'b1;
    power_on();
    run_script("regport");
  endtask

  // DRAIN
  // Every run ends with no token in the array and no AXI transaction open.
  task automatic check_drained();
    logic [31:0] data;
    int polls;

    polls = 0;
    do begin
      read(STATUS, data);
      polls++;
    end while (data[1] && polls < POLL_LIMIT);
    if (data[1]) begin
      fail("the array is still busy at the end of the run");
    end
    for (int tile = 0; tile < 8; tile++) begin
      read(tile_reg(tile, TILE_STATUS), data);
      if (data[0]) begin
        fail($sformatf("tile %0d is still busy at the end of the run", tile));
      end
    end
    if (axi_outstanding != 0 || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid) begin
      fail($sformatf("%0d AXI transactions open at the end of the run", axi_outstanding));
    end
  endtask

  // RESETS
  // The first access after rst_n rises must wait for the end of the core's
  // 32-cycle reset stretch.
  task automatic check_first_access();
    realtime rise;
    logic [31:0] value;

    rise = rst_rise_time;
    value = 5 + $urandom_range(10);
    write(WINDOW, value);
    if (u_host.last_ack_time - rise < 32.0 * period_ns) begin
      fail($sformatf("register write acknowledged %0.1f ns after rst_n rose, inside the core reset",
                     u_host.last_ack_time - rise));
    end
    expect_reg(WINDOW, value, "first access after the core reset");
    expect_reg(RETIRED, 0, "RETIRED after the core reset");
    expect_reg(CONTROL, 0, "CONTROL after the core reset");
  endtask

  task automatic core_reset_pulse(input real delay_ns);
    #(delay_ns);
    rst_n = 1'b0;
    #(30.0 + $urandom_range(50000) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic test_reset_core();
    logic [31:0] high0;
    logic [31:0] high1;
    logic [31:0] high2;
    logic [31:0] low2;
    logic [31:0] keep_low;
    logic [31:0] keep_high;
    logic [31:0] data;

    axi_max_delay = 40;
    axi_ready_percent = 60;
    power_on();

    keep_low = $urandom;
    keep_high = $urandom;
    high0 = $urandom;
    high1 = $urandom;
    high2 = $urandom;
    low2 = $urandom;
    write(bank_reg(3, 200, 0), keep_low);
    write(bank_reg(3, 200, 1), keep_high);
    write(bank_reg(3, 201, 0), 32'h1234_5678);
    write(bank_reg(3, 201, 1), high0);

    run_script("reset_core_setup");
    write(CONTROL, 1);
    wait_retired(2);
    while (axi_outstanding == 0) begin
      @(posedge clk);
    end

    // write in flight, AXI outstanding, with the staging register set again
    // because the setup script left its own low half there
    write(bank_reg(3, 201, 0), 32'h1234_5678);
    fork
      write(bank_reg(3, 201, 1), high1);
      begin
        @(posedge reg_req);
        core_reset_pulse($urandom_range(30000) / 1000.0);
      end
    join
    check_first_access();

    read(bank_reg(3, 201, 1), data);
    if (data != high0 && data != high1) begin
      fail($sformatf("word cut by the core reset holds 0x%08x, neither 0x%08x nor 0x%08x", data, high0, high1));
    end
    expect_reg(bank_reg(3, 201, 0), 32'h1234_5678, "low half of the word cut by the core reset");
    write(bank_reg(3, 201, 0), low2);
    write(bank_reg(3, 201, 1), high2);
    repeat (200) @(posedge clk);
    expect_reg(bank_reg(3, 201, 1), high2, "write after the core reset, with a stale write before it");
    expect_reg(bank_reg(3, 201, 0), low2, "write after the core reset");
    expect_reg(bank_reg(3, 200, 0), keep_low, "scratchpad through a core reset");
    expect_reg(bank_reg(3, 200, 1), keep_high, "scratchpad through a core reset");

    // read in flight, cut before the request can reach the core
    fork
      begin
        read(bank_reg(3, 200, 1), data);
        if (data != 0) begin
          fail($sformatf("read cut by the core reset returned 0x%08x, not 0", data));
        end
      end
      begin
        @(posedge reg_req);
        core_reset_pulse(0.5);
      end
    join
    check_first_access();

    // half store through a core reset
    run_script("reset_core_store_setup");
    write(CONTROL, 1);
    run_script("reset_core_store_hold");
    while (axi_outstanding != 0 || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid) begin
      @(posedge clk);
    end
    core_reset_pulse(0.0);
    run_script("reset_core_store_check");

    // the program again from the start, with no trace of the cut transactions
    run_script("reset_core_setup");
    write(CONTROL, 1);
    run_script("reset_core_check");
  endtask

  task automatic test_reset_reg();
    logic [31:0] high0;
    logic [31:0] high1;
    logic [31:0] high2;
    logic [31:0] low2;
    logic [31:0] data;
    logic [31:0] unused;
    bit acked;

    power_on();
    high0 = $urandom;
    high1 = $urandom;
    high2 = $urandom;
    low2 = $urandom;
    write(bank_reg(3, 210, 0), 32'h0bad_f00d);
    write(bank_reg(3, 210, 1), high0);
    run_script("reset_reg_setup");
    write(CONTROL, 1);

    write(bank_reg(3, 210, 0), 32'h0bad_f00d);
    fork
      u_host.access(1'b1, bank_reg(3, 210, 1), high1, unused, acked);
      begin
        @(posedge reg_req);
        #($urandom_range(40000) / 1000.0);
        reg_rst_n = 1'b0;
        #(20.0 + $urandom_range(30000) / 1000.0);
        reg_rst_n = 1'b1;
      end
    join

    // first access right after the reset
    read(bank_reg(3, 210, 1), data);
    if (data != high0 && data != high1) begin
      fail($sformatf("word cut by the register reset holds 0x%08x, neither 0x%08x nor 0x%08x", data, high0, high1));
    end
    expect_reg(bank_reg(3, 210, 0), 32'h0bad_f00d, "low half of the word cut by the register reset");
    write(bank_reg(3, 210, 0), low2);
    write(bank_reg(3, 210, 1), high2);
    repeat (200) @(posedge clk);
    expect_reg(bank_reg(3, 210, 1), high2, "write after the register reset, with a stale write before it");
    expect_reg(bank_reg(3, 210, 0), low2, "write after the register reset");

    run_script("reset_reg_check");
    sweep_reset_reg();
  endtask

  // RESET ACROSS AN ACKNOWLEDGE
  // A read is cut by a reg_rst_n pulse that is low at exactly two reg_clk edges. The
  // sweep moves the pulse across the access in 1 ns steps, so that in some phases the
  // acknowledge comes back from the core while the pin is low. reg_ack must stay low from
  // the fall of reg_rst_n until the synchronized reset releases, at the second edge with
  // reg_rst_n high, and the next read must return its own data.
  localparam int SWEEP_PHASES = 80;
  localparam real SWEEP_STEP_NS = 1.0;
  localparam real SWEEP_OFFSET_NS = 0.5;        // keeps both reset edges off the clock edges
  localparam real SWEEP_SETTLE_NS = 0.05;

  bit ack_watch;
  realtime ack_seen;

  initial begin
    ack_watch = 1'b0;
    ack_seen = -1.0;
  end

  always @(posedge reg_ack) begin
    if (ack_watch && ack_seen < 0.0) begin
      ack_seen = $realtime;
    end
  end

  task automatic sweep_phase(input int phase, input logic [15:0] address, input logic [31:0] value, output bit high);
    realtime fall;
    realtime rise;
    realtime last_low_edge;
    realtime first_edge;
    logic [31:0] data;
    bit acked;
    string when;

    fork
      u_host.access(1'b0, address, '0, data, acked);
      begin
        @(posedge reg_req);
        #(phase * SWEEP_STEP_NS + SWEEP_OFFSET_NS);
        reg_rst_n = 1'b0;
        fall = $realtime;
        #(SWEEP_SETTLE_NS);
        ack_seen = reg_ack ? $realtime : -1.0;
        ack_watch = 1'b1;
        repeat (2) @(posedge reg_clk);
        last_low_edge = $realtime;
        #(fall + 2.0 * REG_PERIOD_NS - $realtime);
        reg_rst_n = 1'b1;
        rise = $realtime;
        @(posedge reg_clk);
        first_edge = $realtime;
        #(REG_PERIOD_NS - SWEEP_OFFSET_NS);
        ack_watch = 1'b0;
      end
    join

    high = ack_seen >= 0.0;
    if (acked && data != value) begin
      fail($sformatf("reset_reg: phase %0d, read of 0x%04x acknowledged before the reset returned 0x%08x, not 0x%08x",
                     phase, address, data, value));
    end
    if (first_edge - last_low_edge > REG_PERIOD_NS + 0.01) begin
      fail($sformatf("reset_reg: phase %0d, reg_rst_n pulse from %0.1f to %0.1f ns is not low at exactly two edges",
                     phase, fall, rise));
    end else if (high) begin
      if (ack_seen < rise) begin
        when = "while low";
      end else if (ack_seen < first_edge) begin
        when = "before the first edge with the pin high";
      end else begin
        when = "before the second edge with the pin high";
      end
      fail($sformatf("reset_reg: phase %0d, reg_ack high at %0.1f ns with reg_rst_n low from %0.1f to %0.1f ns, %s",
                     phase, ack_seen, fall, rise, when));
    end
  endtask

  task automatic sweep_reset_reg();
    logic [15:0] address [2];
    logic [31:0] value [2];
    bit high;
    int failed;

    // IMM of two NOP slots in tile 7
    for (int index = 0; index < 2; index++) begin
      address[index] = tile_reg(7, 16'((1 << 7) | ((6 + index) << 4) | 1));
      value[index] = $urandom;
      write(address[index], value[index]);
    end

    failed = 0;
    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
      sweep_phase(phase, address[phase % 2], value[phase % 2], high);
      failed += int'(high);
      expect_reg(address[1 - phase % 2], value[1 - phase % 2], $sformatf("first read after reset phase %0d", phase));
    end
    $display("reset_reg: reg_ack rose before the synchronized reset released in %0d of %0d phases", failed,
             SWEEP_PHASES);
  endtask

  // RUNS
  initial begin
    string test;
    int seed;
    int watchdog_us;

    reg_clk_jitter = 1'b0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    watchdog_us = test == "exchange" ? 800 : test == "window" ? 500 : 250;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0d us", test, watchdog_us));
        finish_bench();
      end
    join_none

    case (test)
      "workload": test_workload();
      "ops": test_ops();
      "matching": test_matching();
      "bypass": begin
        power_on();
        run_bypass();
      end
      "credits": test_credits();
      "memory": test_memory();
      "window": test_window();
      "collector": test_collector();
      "regport": test_regport();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "own": test_own();
      "exchange": test_exchange();
      default: fail($sformatf("unknown test %s", test));
    endcase
    check_drained();
    finish_bench();
  end

endmodule
