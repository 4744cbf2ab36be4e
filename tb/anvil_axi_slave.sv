`timescale 1ns/1ps

module anvil_axi_slave (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  int           max_delay,     // cycles from accept to memory access
  input  int           read_latency,  // cycles from accept to read access, 0 for a random delay
  input  int           ready_percent, // chance of each ready in a cycle
  input  logic         hold_aw,
  input  logic         hold_ar,
  output int           outstanding
);

  localparam int MEM_WORDS = 4096;
  localparam int RESET_TAIL = 32;     // core reset stretch after rst_n rises

  typedef struct {
    logic [3:0]  id;
    logic [31:0] addr;
    longint      due;
  } request_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strb;
  } beat_t;

  typedef struct {
    logic [3:0]  id;
    logic [31:0] data;
    logic [1:0]  lane;
    logic [1:0]  resp;
  } response_t;

  logic [31:0] mem [0:MEM_WORDS-1];
  bit refused [int];                  // words answered with SLVERR, and never written

  request_t  aw_queue[$];
  beat_t     w_queue[$];
  request_t  write_queue[2][$];
  request_t  read_queue[2][$];
  beat_t     write_beat[2][$];
  response_t b_queue[2][$];
  response_t r_queue[2][$];

  longint now;
  int errors;
  int reads_done;
  int writes_done;
  int reset_edges;
  int release_edges;
  bit armed;                          // the power-on reset has ended
  int b_pick;
  int r_pick;

  // previous cycle, for the valid and payload stability checks
  logic        aw_waiting;
  logic [48:0] aw_held;
  logic        w_waiting;
  logic [144:0] w_held;
  logic        ar_waiting;
  logic [48:0] ar_held;

  initial begin
    for (int i = 0; i < MEM_WORDS; i++) begin
      mem[i] = '0;
    end
    now = 0;
    errors = 0;
    reads_done = 0;
    writes_done = 0;
    reset_edges = 0;
    release_edges = 0;
    armed = 1'b0;
    b_pick = -1;
    r_pick = -1;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    ar_waiting = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    rvalid = 1'b0;
    bid = '0;
    bresp = '0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    outstanding = 0;
  end

  task automatic report(input string message);
    $display("BENCH FAIL %0.1f ns axi: %s", $realtime, message);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d AXI errors", errors);
      $finish;
    end
  endtask

  function automatic longint delay();
    int pick;

    pick = $urandom_range(15);
    if (max_delay <= 0) begin
      return 0;
    end
    if (pick == 0) begin
      return longint'(max_delay) * 3;
    end
    return longint'($urandom_range(max_delay));
  endfunction

  function automatic bit ready_now();
    return $urandom_range(99) < ready_percent;
  endfunction

  // Every transfer is one beat of four bytes at a word address.
  task automatic check_request(input string channel, input logic [3:0] id, input logic [31:0] addr,
                               input logic [7:0] len, input logic [2:0] size, input logic [1:0] burst);
    if (id > 1) begin
      report($sformatf("%s id %0d", channel, id));
    end
    if (len != 0 || size != 3'd2 || burst != 2'd1) begin
      report($sformatf("%s len %0d size %0d burst %0d", channel, len, size, burst));
    end
    if (addr[1:0] != 2'b00 || addr >= 4 * MEM_WORDS) begin
      report($sformatf("%s address 0x%08x", channel, addr));
    end
  endtask

  task automatic clear();
    aw_queue.delete();
    w_queue.delete();
    for (int id = 0; id < 2; id++) begin
      write_queue[id].delete();
      read_queue[id].delete();
      write_beat[id].delete();
      b_queue[id].delete();
      r_queue[id].delete();
    end
    b_pick = -1;
    r_pick = -1;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    ar_waiting = 1'b0;
  endtask

  always @(posedge clk) begin
    now++;

    // RESET
    // The master's valids and readies must be low from the second edge of a
    // low rst_n until the core's reset stretch has ended.
    if (!rst_n) begin
      if (armed && reset_edges >= 2 && (awvalid || wvalid || arvalid || bready || rready)) begin
        report($sformatf("valids %b%b%b and readies %b%b high at edge %0d of a low rst_n",
                         awvalid, wvalid, arvalid, bready, rready, reset_edges + 1));
      end
      reset_edges <= reset_edges + 1;
      release_edges <= 0;
      clear();
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      outstanding <= 0;
    end else begin
      if (armed && release_edges < RESET_TAIL && (awvalid || wvalid || arvalid || bready || rready)) begin
        report($sformatf("valids %b%b%b and readies %b%b high %0d edges after rst_n rose",
                         awvalid, wvalid, arvalid, bready, rready, release_edges + 1));
      end
      reset_edges <= 0;
      if (release_edges < RESET_TAIL) begin
        release_edges <= release_edges + 1;
      end else begin
        armed <= 1'b1;
      end

      // STABILITY
      if (aw_waiting && (!awvalid || aw_held != {awid, awaddr, awlen, awsize, awburst})) begin
        report("AW changed before it was accepted");
      end
      if (w_waiting && (!wvalid || w_held != {wdata, wstrb, wlast})) begin
        report("W changed before it was accepted");
      end
      if (ar_waiting && (!arvalid || ar_held != {arid, araddr, arlen, arsize, arburst})) begin
        report("AR changed before it was accepted");
      end
      aw_waiting <= awvalid && !awready;
      aw_held <= {awid, awaddr, awlen, awsize, awburst};
      w_waiting <= wvalid && !wready;
      w_held <= {wdata, wstrb, wlast};
      ar_waiting <= arvalid && !arready;
      ar_held <= {arid, araddr, arlen, arsize, arburst};

      // REQUESTS
      if (awvalid && awready) begin
        check_request("AW", awid, awaddr, awlen, awsize, awburst);
        aw_queue.push_back('{id: awid, addr: awaddr, due: 0});
      end
      if (wvalid && wready) begin
        if (!wlast) begin
          report("WLAST low");
        end
        w_queue.push_back('{data: wdata, strb: wstrb});
      end
      if (arvalid && arready) begin
        check_request("AR", arid, araddr, arlen, arsize, arburst);
        read_queue[arid[0]].push_back('{id: arid, addr: araddr,
                                        due: now + (read_latency > 0 ? longint'(read_latency) : delay())});
      end

      // Address and data pair up in order, each write then waits its own delay.
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        request_t request;
        beat_t beat;

        request = aw_queue.pop_front();
        beat = w_queue.pop_front();
        if (beat.strb != (16'hf << (4 * request.addr[3:2]))) begin
          report($sformatf("WSTRB 0x%04x for address 0x%08x", beat.strb, request.addr));
        end
        request.due = now + delay();
        write_queue[request.id[0]].push_back(request);
        write_beat[request.id[0]].push_back(beat);
      end

      // MEMORY ACCESS
      // Reads and writes reach memory in their own order, each ID in request order.
      for (int id = 0; id < 2; id++) begin
        if (write_queue[id].size() > 0 && write_queue[id][0].due <= now) begin
          request_t request;
          beat_t beat;

          request = write_queue[id].pop_front();
          beat = write_beat[id].pop_front();
          if (refused.exists(int'(request.addr[13:2]))) begin
            b_queue[id].push_back('{id: request.id, data: '0, lane: '0, resp: 2'b10});
          end else begin
            mem[request.addr[13:2]] = beat.data[32 * request.addr[3:2] +: 32];
            b_queue[id].push_back('{id: request.id, data: '0, lane: '0, resp: 2'b00});
          end
          writes_done++;
        end
        if (read_queue[id].size() > 0 && read_queue[id][0].due <= now) begin
          request_t request;

          request = read_queue[id].pop_front();
          r_queue[id].push_back('{id: request.id, data: mem[request.addr[13:2]],
                                  lane: request.addr[3:2],
                                  resp: refused.exists(int'(request.addr[13:2])) ? 2'b10 : 2'b00});
          reads_done++;
        end
      end

      // RESPONSES
      if (bvalid && bready) begin
        void'(b_queue[b_pick].pop_front());
        b_pick = -1;
      end
      if (rvalid && rready) begin
        void'(r_queue[r_pick].pop_front());
        r_pick = -1;
      end
      if (b_pick < 0) begin
        b_pick = pick_queue(b_queue[0].size() > 0, b_queue[1].size() > 0);
      end
      if (r_pick < 0) begin
        r_pick = pick_queue(r_queue[0].size() > 0, r_queue[1].size() > 0);
      end

      if (b_pick >= 0) begin
        bvalid <= 1'b1;
        bid <= b_queue[b_pick][0].id;
        bresp <= b_queue[b_pick][0].resp;
      end else begin
        bvalid <= 1'b0;
      end

      if (r_pick >= 0) begin
        rvalid <= 1'b1;
        rid <= r_queue[r_pick][0].id;
        if (!rvalid || rready) begin
          rdata <= {$urandom, $urandom, $urandom, $urandom};
          rdata[32 * r_queue[r_pick][0].lane +: 32] <= r_queue[r_pick][0].data;
        end
        rresp <= r_queue[r_pick][0].resp;
        rlast <= 1'b1;
      end else begin
        rvalid <= 1'b0;
      end

      outstanding <= aw_queue.size() + write_queue[0].size() + write_queue[1].size()
                   + b_queue[0].size() + b_queue[1].size()
                   + read_queue[0].size() + read_queue[1].size()
                   + r_queue[0].size() + r_queue[1].size();

      awready <= !hold_aw && ready_now();
      wready <= ready_now();
      arready <= !hold_ar && ready_now();
    end
  end

  function automatic int pick_queue(input bit ready0, input bit ready1);
    if (ready0 && ready1) begin
      return $urandom_range(1);
    end
    if (ready0) begin
      return 0;
    end
    if (ready1) begin
      return 1;
    end
    return -1;
  endfunction


endmodule
