// Iteration window: retires iterations in order and bounds the iterations in flight.
module anvil_iter_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run_start,
  input  logic [4:0]       window,
  input  logic [3:0]       retire_vld,
  input  logic [3:0][3:0]  retire_tag,
  input  logic [3:0]       coll_enabled,
  input  logic [3:0][15:0] coll_done,
  input  logic [1:0]       mem_enabled,
  input  logic [1:0][15:0] mem_finished,
  input  logic [15:0]      holds,        // tags of the tokens in the array, two cycles old
  input  logic             running,
  input  logic [3:0]       feeder_enabled,
  input  logic [3:0]       feeder_finished,
  input  logic [3:0][15:0] feeder_issued,
  output logic [15:0]      oldest,
  output logic [4:0]       window_eff,
  output logic             retire_pulse,
  output logic [3:0]       retire_tag_out,
  output logic             err_double_retire
);

  import anvil_pkg::*;

  logic [15:0] retired;
  logic [15:0] marked;                  // retire token seen, by tag
  logic [TAG_W-1:0] oldest_tag;

  assign oldest_tag = retired[TAG_W-1:0];
  assign oldest = retired;

  // RETIRE CONDITION
  // The tags that the array holds arrive two cycles late, so the other conditions are taken
  // two cycles late as well. Once they held, no new token of the iteration can appear except
  // from one that the array still held then, so the iteration retires only after its last
  // token has gone.
  logic [15:0]      tag_ready;
  logic [15:0]      tag_ready_d1;
  logic [15:0]      tag_ready_d2;
  logic [1:0][15:0] finished_d1;
  logic [1:0][15:0] finished_d2;
  logic [1:0]       unit_ok;
  logic [1:0][15:0] unit_ahead;
  logic [3:0][15:0] issued_d1;
  logic [3:0][15:0] issued_d2;
  logic [3:0]       stopped_d1;
  logic [3:0]       stopped_d2;
  logic [3:0]       feeder_ok;
  logic [3:0][15:0] feeder_ahead;
  logic             retire_now;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      tag_ready[t] = marked[t];
      for (int c = 0; c < 4; c++) begin
        if (coll_enabled[c] && !coll_done[c][t]) begin
          tag_ready[t] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      tag_ready_d1 <= '0;
      tag_ready_d2 <= '0;
      finished_d1 <= '0;
      finished_d2 <= '0;
      issued_d1 <= '0;
      issued_d2 <= '0;
      stopped_d1 <= '0;
      stopped_d2 <= '0;
    end else begin
      tag_ready_d1 <= tag_ready;
      tag_ready_d2 <= tag_ready_d1;
      finished_d1 <= mem_finished;
      finished_d2 <= finished_d1;
      issued_d1 <= feeder_issued;
      issued_d2 <= issued_d1;
      stopped_d1 <= ~feeder_enabled | feeder_finished | {4{!running}};
      stopped_d2 <= stopped_d1;
    end
  end

  // finished - RETIRED wraps at 2^16, so a unit counts as ahead when the difference is positive
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      unit_ahead[u] = finished_d2[u] - retired;
      unit_ok[u] = !mem_enabled[u] || (unit_ahead[u] != 16'd0 && !unit_ahead[u][15]);
    end
  end

  // A feeder that has not sent its word of the iteration could still send tokens of it
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      feeder_ahead[f] = issued_d2[f] - retired;
      feeder_ok[f] = stopped_d2[f] || (feeder_ahead[f] != 16'd0 && !feeder_ahead[f][15]);
    end
  end

  assign retire_now = tag_ready_d2[oldest_tag] && (&unit_ok) && (&feeder_ok) && !holds[oldest_tag];

  // RETIRE TOKENS
  // A token for a tag that is already marked is dropped, so it cannot retire the next
  // iteration that carries the same tag.
  logic [15:0] token_set;
  logic        token_twice;

  always_comb begin
    token_set = '0;
    token_twice = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (retire_vld[p]) begin
        if (marked[retire_tag[p]] || token_set[retire_tag[p]]) begin
          token_twice = 1'b1;
        end else begin
          token_set[retire_tag[p]] = 1'b1;
        end
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      retired <= '0;
      marked <= '0;
      retire_pulse <= 1'b0;
      retire_tag_out <= '0;
      err_double_retire <= 1'b0;
    end else begin
      retire_pulse <= retire_now;
      retire_tag_out <= oldest_tag;
      if (retire_now) begin
        retired <= retired + 16'd1;
      end
      for (int t = 0; t < 16; t++) begin
        if (retire_now && oldest_tag == t[TAG_W-1:0]) begin
          marked[t] <= 1'b0;
        end else if (token_set[t]) begin
          marked[t] <= 1'b1;
        end
      end
      if (token_twice) begin
        err_double_retire <= 1'b1;
      end
    end
  end

  // WINDOW SIZE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_eff <= 5'd1;
    end else if (window == 5'd0) begin
      window_eff <= 5'd1;
    end else if (window > 5'd16) begin
      window_eff <= 5'd16;
    end else begin
      window_eff <= window;
    end
  end

endmodule
