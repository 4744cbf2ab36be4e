// Leading-zero anticipation for a non-negative difference, one place short at most.
module anvil_exec_lza (
  input  logic [28:0] minuend,
  input  logic [28:0] subtrahend_inv,  // subtrahend already inverted, carry-in 1 implied
  output logic [4:0]  count
);

  logic [28:0] propagate;
  logic [28:0] kill;
  logic [28:0] indicator;
  logic [31:1] padded;

  // INDICATOR STRING
  assign propagate = minuend ^ subtrahend_inv;
  assign kill = ~minuend & ~subtrahend_inv;

  always_comb begin
    indicator[0] = ~propagate[0];
    for (int i = 1; i < 29; i++) begin
      indicator[i] = ~propagate[i] & ~kill[i - 1];
    end
  end

  // A zero difference has no indicator bit, so the padding ends the count at 29. The
  // lowest group of every level then always holds a one and needs no valid bit.
  assign padded = {indicator, 2'b11};

  // LEADING-ZERO COUNT TREE
  logic [15:1]      valid1;
  logic [15:0]      count1;
  logic [7:1]       valid2;
  logic [7:0][1:0]  count2;
  logic [3:1]       valid3;
  logic [3:0][2:0]  count3;
  logic             valid4;
  logic [1:0][3:0]  count4;

  always_comb begin
    for (int k = 1; k < 16; k++) begin
      valid1[k] = padded[2 * k + 1] | padded[2 * k];
    end
    for (int k = 0; k < 16; k++) begin
      count1[k] = ~padded[2 * k + 1];
    end

    for (int k = 1; k < 8; k++) begin
      valid2[k] = valid1[2 * k + 1] | valid1[2 * k];
    end
    for (int k = 0; k < 8; k++) begin
      count2[k] = valid1[2 * k + 1] ? {1'b0, count1[2 * k + 1]} : {1'b1, count1[2 * k]};
    end

    for (int k = 1; k < 4; k++) begin
      valid3[k] = valid2[2 * k + 1] | valid2[2 * k];
    end
    for (int k = 0; k < 4; k++) begin
      count3[k] = valid2[2 * k + 1] ? {1'b0, count2[2 * k + 1]} : {1'b1, count2[2 * k]};
    end

    valid4 = valid3[3] | valid3[2];
    for (int k = 0; k < 2; k++) begin
      count4[k] = valid3[2 * k + 1] ? {1'b0, count3[2 * k + 1]} : {1'b1, count3[2 * k]};
    end

    count = valid4 ? {1'b0, count4[1]} : {1'b1, count4[0]};
  end

endmodule
