// Run control, status and error registers of the array.
module anvil_run_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_sel,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [4:0]  cfg_wdata,
  output logic [31:0] cfg_rdata,

  output logic        run_start,     // one cycle, before running rises
  output logic        run_stop,      // one cycle, as running falls
  output logic        running,
  output logic [4:0]  window,        // WINDOW as written

  // ITERATION WINDOW
  input  logic [15:0] retired,
  input  logic [4:0]  window_eff,

  // TILE AND FEEDER COPIES
  output logic        count_en,
  output logic [15:0] oldest,
  output logic [4:0]  admit_window,

  // STATUS SOURCES
  input  logic [7:0]  tile_busy,
  input  logic [3:0]  port_busy,
  input  logic [1:0]  mem_busy,
  input  logic [3:0]  feeder_enabled,
  input  logic [3:0]  feeder_finished,

  // ERROR SOURCES
  input  logic        err_double_retire,
  input  logic [1:0]  err_busy_entry,
  input  logic [1:0]  err_resp,
  input  logic [3:0]  err_endpoint
);

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_CYCLES = 8'h02;
  localparam logic [7:0] REG_WINDOW = 8'h03;
  localparam logic [7:0] REG_RETIRED = 8'h04;
  localparam logic [7:0] REG_ERRORS = 8'h05;

  logic        control_write;
  logic [31:0] cycles;
  logic [3:0]  errors;
  logic        array_busy;
  logic        feeders_finished;
  logic [3:0]  status;

  // RUN AND STOP
  assign control_write = cfg_sel && cfg_we && (cfg_addr == REG_CONTROL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_start <= 1'b0;
      run_stop <= 1'b0;
      running <= 1'b0;
    end else begin
      run_start <= control_write && cfg_wdata[0] && !running && !run_start;
      run_stop <= control_write && !cfg_wdata[0] && running;

      if (run_start) begin
        running <= 1'b1;
      end else if (control_write && !cfg_wdata[0]) begin
        running <= 1'b0;
      end
    end
  end

  // WINDOW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
    end else if (cfg_sel && cfg_we && (cfg_addr == REG_WINDOW)) begin
      window <= cfg_wdata[4:0];
    end
  end

  // CYCLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (run_start) begin
      cycles <= '0;
    end else if (running) begin
      cycles <= cycles + 32'd1;
    end
  end

  // ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else if (run_start) begin
      errors <= '0;
    end else begin
      errors[0] <= errors[0] || err_double_retire;
      errors[1] <= errors[1] || (|err_busy_entry);
      errors[2] <= errors[2] || (|err_resp);
      errors[3] <= errors[3] || (|err_endpoint);
    end
  end

  // TILE AND FEEDER COPIES
  // The tiles and the feeders see the same copy of the oldest iteration, one cycle late.
  // A late copy only admits fewer iterations, and sharing it keeps their tags consistent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_en <= 1'b0;
      oldest <= '0;
      admit_window <= 5'd1;
    end else begin
      count_en <= running;
      oldest <= retired;
      admit_window <= window_eff;
    end
  end

  // STATUS
  assign array_busy = (|tile_busy) || (|port_busy) || (|mem_busy);
  assign feeders_finished = &(feeder_finished | ~feeder_enabled);
  assign status = {(|errors), feeders_finished, array_busy, running};

  // READ
  always_comb begin
    case (cfg_addr)
      REG_CONTROL: cfg_rdata = {31'd0, running};
      REG_STATUS: cfg_rdata = {28'd0, status};
      REG_CYCLES: cfg_rdata = cycles;
      REG_WINDOW: cfg_rdata = {27'd0, window};
      REG_RETIRED: cfg_rdata = {16'd0, retired};
      REG_ERRORS: cfg_rdata = {28'd0, errors};
      default: cfg_rdata = '0;
    endcase
  end

endmodule
