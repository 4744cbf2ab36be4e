// Execute pipeline of a PE: BF16 multiply with FP32 add, and 32-bit integer operations.
module anvil_pe_execute
  import anvil_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        issue_possible,
  input  logic        issue_vld,
  input  logic [4:0]  issue_opcode,
  input  logic [31:0] issue_a,
  input  logic [31:0] issue_b,
  input  logic [3:0]  issue_tag,
  input  logic [2:0]  issue_slot,
  input  logic [1:0]  issue_own,          // dest1, dest0 return to this PE, as read at the pick
  input  logic        issue_held,         // the second own result has a held table entry
  output logic [2:0]  op_slot,            // slot in the operand register, for the DEST read
  input  dest_t       op_dest0,           // DEST of op_slot as it was at the pick
  input  dest_t       op_dest1,
  output logic        result_vld,
  output logic [31:0] result_data,
  output logic [3:0]  result_tag,
  output dest_t       result_dest0,
  output dest_t       result_dest1,
  output logic        result_pred,
  output logic [1:0]  result_own,
  output logic        result_held,
  output logic        result_steer,
  output logic        busy,
  output logic [15:0] holds               // tags of the operations in flight
);

  localparam logic [9:0] ZERO_EXP = 10'h300;  // -256, below every nonzero operand

  // integer result select
  localparam int SEL_SUM = 0;
  localparam int SEL_AND = 1;
  localparam int SEL_OR = 2;
  localparam int SEL_XOR = 3;
  localparam int SEL_SHIFT = 4;
  localparam int SEL_PASS = 5;
  localparam int SEL_SHL = 6;

  // Controls and operand bits that fan out across the datapath are registered in copies, each
  // feeding a few mux bits, which keeps every flop at 16 sinks or fewer after synthesis.

  // VALID CHAIN
  logic op_vld;
  logic e1_vld;
  logic e2_vld;
  logic e3_vld;
  logic e4_vld;
  logic e5_vld;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_vld <= 1'b0;
      e1_vld <= 1'b0;
      e2_vld <= 1'b0;
      e3_vld <= 1'b0;
      e4_vld <= 1'b0;
      e5_vld <= 1'b0;
      result_vld <= 1'b0;
    end else begin
      op_vld <= issue_vld;
      e1_vld <= op_vld;
      e2_vld <= e1_vld;
      e3_vld <= e2_vld;
      e4_vld <= e3_vld;
      e5_vld <= e4_vld;
      result_vld <= e5_vld;
    end
  end

  assign busy = op_vld | e1_vld | e2_vld | e3_vld | e4_vld | e5_vld | result_vld;

  // STAGE CLOCK GATES
  logic [6:0] stage_enable;
  logic [6:0] stage_clk;

  assign stage_enable = {e5_vld, e4_vld, e3_vld, e2_vld, e1_vld, op_vld, issue_possible} | {7{~rst_n}};

  for (genvar stage = 0; stage < 7; stage++) begin : g_gate
    anvil_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .test_enable(test_mode),
      .gated_clk(stage_clk[stage])
    );
  end

  // OPERAND REGISTER
  logic [4:0]  op_code;
  logic [31:0] op_a;
  logic [31:0] op_b;
  logic [3:0]  op_tag;
  logic [1:0]  op_own;
  logic        op_held;

  logic [7:0][4:0]  op_amount_q;                // integer shift amount, 4 bits per copy
  logic [7:0]       op_reverse_q;               // SHL bit reversal, 4 bits per copy
  logic [1:0][6:0]  op_mult_x_q;                // BF16 mantissas, four partial products per copy
  logic [1:0][6:0]  op_mult_y_q;
  logic [15:0]      op_exp_q;                   // BF16 exponents for the product exponent

  always_ff @(posedge stage_clk[0]) begin
    op_code <= issue_opcode;
    op_a <= issue_a;
    op_b <= issue_b;
    op_tag <= issue_tag;
    op_slot <= issue_slot;
    op_own <= issue_own;
    op_held <= issue_held;
  end

  anvil_exec_copy #(.WIDTH(5), .COPIES(8)) op_amount_copy (.clk(stage_clk[0]), .d(issue_b[4:0]), .q(op_amount_q));
  anvil_exec_copy #(.WIDTH(7), .COPIES(2)) op_mult_x_copy (.clk(stage_clk[0]), .d(issue_a[22:16]), .q(op_mult_x_q));
  anvil_exec_copy #(.WIDTH(7), .COPIES(2)) op_mult_y_copy (.clk(stage_clk[0]), .d(issue_a[6:0]), .q(op_mult_y_q));
  anvil_exec_copy #(.WIDTH(16), .COPIES(1)) op_exp_copy (.clk(stage_clk[0]), .d({issue_a[30:23], issue_a[14:7]}), .q(op_exp_q));

  // Opcode bit 1 is clear for SHL alone among the shifts. The reversal copies take the bit
  // itself, because a decode here would lengthen the pick path in front of the register.
  anvil_exec_copy #(.WIDTH(1), .COPIES(8)) op_reverse_copy (.clk(stage_clk[0]), .d(~issue_opcode[1]), .q(op_reverse_q));

  // E1 DECODE
  logic is_fmul;
  logic is_fadd;
  logic is_product;
  logic is_float;
  logic is_invert;
  logic is_shift;

  assign is_fmul = op_code == OP_FMUL;
  assign is_fadd = op_code == OP_FADD;
  assign is_product = (op_code == OP_FMA) | is_fmul;
  assign is_float = is_product | is_fadd;
  assign is_invert = (op_code == OP_SUB) | (op_code == OP_EQ) | (op_code == OP_LT) | (op_code == OP_LTU);
  assign is_shift = (op_code == OP_SHL) | (op_code == OP_SHR) | (op_code == OP_SRA);

  // E1 CLASSIFY
  logic hi_zero;
  logic hi_max;
  logic lo_zero;
  logic lo_max;
  logic hi_nan;
  logic hi_inf;
  logic lo_nan;
  logic lo_inf;
  logic a_nan;
  logic a_inf;
  logic b_zero;
  logic b_max;
  logic b_nan;
  logic b_inf;

  assign hi_zero = op_a[30:23] == 8'h00;
  assign hi_max = op_a[30:23] == 8'hff;
  assign lo_zero = op_a[14:7] == 8'h00;
  assign lo_max = op_a[14:7] == 8'hff;
  assign hi_nan = hi_max & (op_a[22:16] != 7'h00);
  assign hi_inf = hi_max & (op_a[22:16] == 7'h00);
  assign lo_nan = lo_max & (op_a[6:0] != 7'h00);
  assign lo_inf = lo_max & (op_a[6:0] == 7'h00);
  assign a_nan = hi_max & (op_a[22:0] != 23'h0);
  assign a_inf = hi_max & (op_a[22:0] == 23'h0);
  assign b_zero = op_b[30:23] == 8'h00;
  assign b_max = op_b[30:23] == 8'hff;
  assign b_nan = b_max & (op_b[22:0] != 23'h0);
  assign b_inf = b_max & (op_b[22:0] == 23'h0);

  // E1 PARTIAL PRODUCTS
  // The product leaves E1 in carry-save form, and E2 adds the two rows.
  // X copies split the rows and Y copies split the columns.
  logic [1:0][7:0]  mult_x;
  logic [1:0][7:0]  mult_y;
  logic [7:0][7:0]  product_bits;
  logic [7:0][15:0] partial;

  assign mult_x[0] = {1'b1, op_mult_x_q[0]};
  assign mult_x[1] = {1'b1, op_mult_x_q[1]};
  assign mult_y[0] = {1'b1, op_mult_y_q[0]};
  assign mult_y[1] = {1'b1, op_mult_y_q[1]};

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 8; column++) begin
        product_bits[row][column] = mult_x[row / 4][column] & mult_y[column / 4][row];
      end
      partial[row] = {8'h00, product_bits[row]} << row;
    end
  end

  // E1 CARRY-SAVE TREE
  logic [15:0] level1_sum0;
  logic [15:0] level1_carry0;
  logic [15:0] level1_sum1;
  logic [15:0] level1_carry1;
  logic [15:0] level2_sum0;
  logic [15:0] level2_carry0;
  logic [15:0] level2_sum1;
  logic [15:0] level2_carry1;
  logic [15:0] level3_sum;
  logic [15:0] level3_carry;
  logic [15:0] tree_sum;
  logic [15:0] tree_carry;

  assign level1_sum0 = partial[0] ^ partial[1] ^ partial[2];
  assign level1_carry0 = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign level1_sum1 = partial[3] ^ partial[4] ^ partial[5];
  assign level1_carry1 = ((partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])) << 1;

  assign level2_sum0 = level1_sum0 ^ level1_carry0 ^ level1_sum1;
  assign level2_carry0 = ((level1_sum0 & level1_carry0) | (level1_sum0 & level1_sum1) | (level1_carry0 & level1_sum1)) << 1;
  assign level2_sum1 = level1_carry1 ^ partial[6] ^ partial[7];
  assign level2_carry1 = ((level1_carry1 & partial[6]) | (level1_carry1 & partial[7]) | (partial[6] & partial[7])) << 1;

  assign level3_sum = level2_sum0 ^ level2_carry0 ^ level2_sum1;
  assign level3_carry = ((level2_sum0 & level2_carry0) | (level2_sum0 & level2_sum1) | (level2_carry0 & level2_sum1)) << 1;

  assign tree_sum = level3_sum ^ level3_carry ^ level2_carry1;
  assign tree_carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry1) | (level3_carry & level2_carry1)) << 1;

  // E1 OPERAND X
  // FADD and the integer operations carry A in the sum row with a zero carry row, so
  // the E2 adder passes it through and the integer ALU reads the sum row directly.
  logic x_zero;
  logic x_nan;
  logic x_inf;
  logic x_sign;
  logic [9:0]  x_exp;
  logic [9:0]  x_exp_low;
  logic [15:0] x_sum;
  logic [15:0] x_carry;
  logic [7:0]  x_low;

  assign x_zero = is_product ? (hi_zero | lo_zero) : (is_fadd & hi_zero);
  assign x_nan = is_product ? (hi_nan | lo_nan | (hi_inf & lo_zero) | (lo_inf & hi_zero)) : a_nan;
  assign x_inf = ~x_nan & (is_product ? (hi_inf | lo_inf) : a_inf);
  assign x_sign = is_product ? (op_a[31] ^ op_a[15]) : op_a[31];

  always_comb begin
    if (x_zero) begin
      x_exp = ZERO_EXP;
      x_exp_low = ZERO_EXP - 10'd1;
      x_sum = 16'h0;
      x_carry = 16'h0;
      x_low = 8'h00;
    end else if (is_product) begin
      x_exp = {2'b00, op_exp_q[15:8]} + {2'b00, op_exp_q[7:0]} - 10'd126;
      x_exp_low = {2'b00, op_exp_q[15:8]} + {2'b00, op_exp_q[7:0]} - 10'd127;
      x_sum = tree_sum;
      x_carry = tree_carry;
      x_low = 8'h00;
    end else begin
      x_exp = {2'b00, op_a[30:23]};
      x_exp_low = {2'b00, op_a[30:23]} - 10'd1;
      x_sum = {is_fadd, op_a[22:8]};
      x_carry = 16'h0;
      x_low = op_a[7:0];
    end
  end

  // E1 INTEGER SHIFT
  // SHL reverses A and shifts right, and the E2 result select reverses it back. The shifted
  // word replaces B in the Y fields.
  logic [31:0]      shift_in;
  logic [5:0][31:0] shift_stage;
  logic             shift_fill;

  assign shift_fill = (op_code == OP_SRA) & op_a[31];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      shift_in[i] = op_reverse_q[i / 4] ? op_a[31 - i] : op_a[i];
    end
  end

  assign shift_stage[0] = shift_in;

  for (genvar level = 0; level < 5; level++) begin : g_int_shift
    for (genvar i = 0; i < 32; i++) begin : g_bit
      if (i + (1 << level) < 32) begin : g_move
        assign shift_stage[level + 1][i] = op_amount_q[i / 4][level] ? shift_stage[level][i + (1 << level)] : shift_stage[level][i];
      end else begin : g_fill
        assign shift_stage[level + 1][i] = op_amount_q[i / 4][level] ? shift_fill : shift_stage[level][i];
      end
    end
  end

  // E1 OPERAND Y
  logic [31:0] b_int;
  logic [31:0] y_word;
  logic y_zero;
  logic y_sign;
  logic y_float_sign;
  logic [9:0]  y_exp;
  logic [23:0] y_mant;

  // FMUL adds -0, which leaves every product unchanged, -0 included.
  assign b_int = is_invert ? ~op_b : op_b;
  assign y_word = is_shift ? shift_stage[5] : b_int;
  assign y_zero = is_fmul | (is_float & b_zero);
  assign y_sign = is_fmul | y_word[31];
  assign y_float_sign = is_fmul | b_int[31];
  assign y_exp = y_zero ? ZERO_EXP : {2'b00, y_word[30:23]};
  assign y_mant = y_zero ? 24'h0 : {is_float, y_word[22:0]};

  // E1 SPECIAL RESULTS
  logic y_nan;
  logic y_inf;
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign y_nan = ~is_fmul & b_nan;
  assign y_inf = ~is_fmul & b_inf;
  assign special_nan = is_float & (x_nan | y_nan | (x_inf & y_inf & (x_sign ^ y_float_sign)));
  assign special_inf = is_float & ~special_nan & (x_inf | y_inf);
  assign special_sign = x_inf ? x_sign : y_float_sign;

  // E1 REGISTER
  logic [3:0]  op_result_tag;
  logic [6:0]  int_select;
  logic        e1_x_sign;
  logic [9:0]  e1_x_exp;
  logic [9:0]  e1_x_exp_low;
  logic [14:0] e1_x_sum;
  logic [15:0] e1_x_carry;
  logic [7:0]  e1_x_low;
  logic        e1_y_sign;
  logic [9:0]  e1_y_exp;
  logic [23:0] e1_y_mant;
  logic        e1_int;
  logic        e1_nan;
  logic        e1_inf;
  logic        e1_inf_sign;
  logic        e1_invert;
  logic        e1_eq;
  logic        e1_lt;
  logic        e1_ltu;
  logic        e1_pred;
  logic [3:0]  e1_tag;
  dest_t       e1_dest0;
  dest_t       e1_dest1;
  logic [1:0]  e1_own;
  logic        e1_held;
  logic        e1_steer;
  logic [5:0]      e1_int_q;                   // integer result into the X fields, 6 bits per copy
  logic [3:0][6:0] e1_select_q;                // integer result select, 8 bits per copy
  logic [9:0]      e1_x_exp_copy;              // X for the product and the compare
  logic [15:0]     e1_x_sum_copy;
  logic [9:0]      e1_y_exp_copy;              // Y for the compare
  logic [23:0]     e1_y_mant_copy;
  logic [1:0][9:0] e1_x_exp_diff;              // exponents for the two differences
  logic [1:0][9:0] e1_y_exp_diff;
  logic [7:0]      e1_x_low_compare;           // X low bits for the compares

  always_ff @(posedge stage_clk[1]) begin
    e1_x_sign <= x_sign;
    e1_x_exp <= x_exp;
    e1_x_exp_low <= x_exp_low;
    e1_x_sum <= x_sum[14:0];
    e1_x_carry <= x_carry;
    e1_x_low <= x_low;
    e1_y_sign <= y_sign;
    e1_y_exp <= y_exp;
    e1_y_mant <= y_mant;
    e1_int <= ~is_float;
    e1_nan <= special_nan;
    e1_inf <= special_inf;
    e1_inf_sign <= special_sign;
    e1_invert <= is_invert;
    e1_eq <= op_code == OP_EQ;
    e1_lt <= op_code == OP_LT;
    e1_ltu <= op_code == OP_LTU;
    e1_pred <= op_b != 32'h0;
    e1_tag <= op_result_tag;
    e1_dest0 <= op_dest0;
    e1_dest1 <= op_dest1;
    e1_own <= op_own;
    e1_held <= op_held;
    e1_steer <= op_code == OP_STEER;
  end

  assign op_result_tag = (op_code == OP_TAGINC) ? op_tag + 4'd1 : op_tag;

  assign int_select[SEL_SUM] = (op_code == OP_ADD) | (op_code == OP_SUB);
  assign int_select[SEL_AND] = op_code == OP_AND;
  assign int_select[SEL_OR] = op_code == OP_OR;
  assign int_select[SEL_XOR] = op_code == OP_XOR;
  assign int_select[SEL_SHIFT] = (op_code == OP_SHR) | (op_code == OP_SRA);
  assign int_select[SEL_SHL] = op_code == OP_SHL;
  assign int_select[SEL_PASS] = (op_code == OP_STEER) | (op_code == OP_TAGINC);

  anvil_exec_copy #(.WIDTH(1), .COPIES(6)) e1_int_copy (.clk(stage_clk[1]), .d(~is_float), .q(e1_int_q));
  anvil_exec_copy #(.WIDTH(7), .COPIES(4)) e1_select_copy (.clk(stage_clk[1]), .d(int_select), .q(e1_select_q));
  anvil_exec_copy #(.WIDTH(26), .COPIES(1)) e1_x_copy (.clk(stage_clk[1]), .d({x_exp, x_sum}), .q({e1_x_exp_copy, e1_x_sum_copy}));
  anvil_exec_copy #(.WIDTH(34), .COPIES(1)) e1_y_copy (.clk(stage_clk[1]), .d({y_exp, y_mant}), .q({e1_y_exp_copy, e1_y_mant_copy}));
  anvil_exec_copy #(.WIDTH(20), .COPIES(1)) e1_x_diff_copy (.clk(stage_clk[1]), .d({x_exp_low, x_exp}), .q(e1_x_exp_diff));
  anvil_exec_copy #(.WIDTH(10), .COPIES(2)) e1_y_diff_copy (.clk(stage_clk[1]), .d(y_exp), .q(e1_y_exp_diff));
  anvil_exec_copy #(.WIDTH(8), .COPIES(1)) e1_x_low_copy (.clk(stage_clk[1]), .d(x_low), .q(e1_x_low_compare));

  // E2 PRODUCT
  // X leaves E2 unnormalized, with both exponents, and E3 applies the product top bit. The top
  // bit settles last in E2 and would otherwise select all 34 X field muxes there.
  logic [15:0] product;
  logic        x_top;

  assign product = e1_x_sum_copy + e1_x_carry;
  assign x_top = product[15];

  // E2 MAGNITUDE COMPARE
  // Both normalizations of X are compared with Y, and E3 picks one by the product top bit.
  logic larger_top;
  logic larger_low;

  assign larger_top = {~e1_x_exp_copy[9], e1_x_exp_copy[8:0], product, e1_x_low_compare} >= {~e1_y_exp_copy[9], e1_y_exp_copy[8:0], e1_y_mant_copy};
  assign larger_low = {~e1_x_exp_low[9], e1_x_exp_low[8:0], product[14:0], e1_x_low_compare, 1'b0} >= {~e1_y_exp_copy[9], e1_y_exp_copy[8:0], e1_y_mant_copy};

  // E2 EXPONENT DIFFERENCE
  // The larger operand by magnitude also has the larger exponent, so the shift is the saturated
  // absolute difference of the exponents. It is formed for both normalizations of X without
  // waiting for the magnitude compare, and the product top bit picks one.
  logic [10:0] diff_top;
  logic [10:0] diff_low;
  logic [4:0]  amount_top;
  logic [4:0]  amount_low;
  logic [4:0]  align_amount;

  // A shift of 31 leaves only the sticky bit, as any larger one would.
  function automatic logic [4:0] saturated_distance(input logic [10:0] diff);
    if (!diff[10]) begin
      return (diff[9:5] != 5'h00) ? 5'd31 : diff[4:0];
    end
    return ((diff[9:5] != 5'h1f) | (diff[4:0] == 5'h00)) ? 5'd31 : 5'(~diff[4:0] + 5'd1);
  endfunction

  assign diff_top = {e1_x_exp_diff[0][9], e1_x_exp_diff[0]} - {e1_y_exp_diff[0][9], e1_y_exp_diff[0]};
  assign diff_low = {e1_x_exp_diff[1][9], e1_x_exp_diff[1]} - {e1_y_exp_diff[1][9], e1_y_exp_diff[1]};
  assign amount_top = saturated_distance(diff_top);
  assign amount_low = saturated_distance(diff_low);

  // Integer operations shift S out and drop its sticky bit, so the adder passes the L fields through.
  assign align_amount = e1_int ? 5'd31 : (x_top ? amount_top : amount_low);

  // E2 INTEGER ALU
  logic [31:0] int_a;
  logic [31:0] int_b;
  logic [32:0] int_sum;
  logic        int_eq;
  logic        int_lt;
  logic        int_ltu;
  logic        int_compare;
  logic [31:0] int_result;

  // Shifts arrive with the shifted word in place of B.
  assign int_a = {e1_x_sign, e1_x_exp[7:0], e1_x_sum, e1_x_low};
  assign int_b = {e1_y_sign, e1_y_exp[7:0], e1_y_mant[22:0]};

  // SUB and the compares arrive with B inverted, so the carry-in completes A - B.
  assign int_sum = {1'b0, int_a} + {1'b0, int_b} + {32'h0, e1_invert};
  assign int_eq = &(int_a ^ int_b);
  assign int_ltu = ~int_sum[32];
  assign int_lt = (int_a[31] == int_b[31]) ? int_a[31] : int_sum[31];
  assign int_compare = (e1_eq & int_eq) | (e1_lt & int_lt) | (e1_ltu & int_ltu);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      int_result[i] = (e1_select_q[i / 8][SEL_SUM] & int_sum[i])
                    | (e1_select_q[i / 8][SEL_AND] & int_a[i] & int_b[i])
                    | (e1_select_q[i / 8][SEL_OR] & (int_a[i] | int_b[i]))
                    | (e1_select_q[i / 8][SEL_XOR] & (int_a[i] ^ int_b[i]))
                    | (e1_select_q[i / 8][SEL_SHIFT] & int_b[i])
                    | (e1_select_q[i / 8][SEL_PASS] & int_a[i])
                    | (e1_select_q[i / 8][SEL_SHL] & int_b[31 - i]);
    end
    int_result[0] = int_result[0] | int_compare;
  end

  // E2 UNNORMALIZED X
  // The integer result takes the X fields with the top bit forced, and E3 then always picks X as L.
  logic [33:0] x_fields;

  always_comb begin
    for (int i = 0; i < 34; i++) begin
      if (i < 8) begin
        x_fields[i] = e1_int_q[i / 6] ? int_result[i] : e1_x_low[i];
      end else if (i < 24) begin
        x_fields[i] = e1_int_q[i / 6] ? int_result[i] : product[i - 8];
      end else if (i < 32) begin
        x_fields[i] = e1_int_q[i / 6] ? int_result[i] : e1_x_exp[i - 24];
      end else begin
        x_fields[i] = ~e1_int_q[i / 6] & e1_x_exp[i - 24];
      end
    end
  end

  // E2 REGISTER
  logic        e2_x_sign;
  logic [9:0]  e2_x_exp;
  logic [9:0]  e2_x_exp_low;
  logic [23:0] e2_x_mant;
  logic        e2_y_sign;
  logic [9:0]  e2_y_exp;
  logic [23:0] e2_y_mant;
  logic        e2_int;
  logic        e2_nan;
  logic        e2_inf;
  logic        e2_inf_sign;
  logic        e2_pred;
  logic [3:0]  e2_tag;
  dest_t       e2_dest0;
  dest_t       e2_dest1;
  logic [1:0]  e2_own;
  logic        e2_held;
  logic        e2_steer;
  logic [12:0]     e2_top_q;                   // X normalization, 4 bits per copy, then swap selects
  logic [14:0]     e2_larger_top_q;            // operand swap, 4 bits per copy
  logic [14:0]     e2_larger_low_q;
  logic [8:0][4:0] e2_align_q;                 // alignment shift, 4 bits per copy, sticky mask
  logic [2:0]      e2_sub_q;                   // subtrahend inversion, 10 bits per copy

  always_ff @(posedge stage_clk[2]) begin
    e2_x_sign <= e1_x_sign;
    e2_x_exp <= x_fields[33:24];
    e2_x_exp_low <= e1_x_exp_low;
    e2_x_mant <= x_fields[23:0];
    e2_y_sign <= e1_y_sign;
    e2_y_exp <= e1_y_exp;
    e2_y_mant <= e1_y_mant;
    e2_int <= e1_int;
    e2_nan <= e1_nan;
    e2_inf <= e1_inf;
    e2_inf_sign <= e1_inf_sign;
    e2_pred <= e1_pred;
    e2_tag <= e1_tag;
    e2_dest0 <= e1_dest0;
    e2_dest1 <= e1_dest1;
    e2_own <= e1_own;
    e2_held <= e1_held;
    e2_steer <= e1_steer;
  end

  anvil_exec_copy #(.WIDTH(1), .COPIES(13)) e2_top_copy (.clk(stage_clk[2]), .d(x_top | e1_int), .q(e2_top_q));
  anvil_exec_copy #(.WIDTH(1), .COPIES(15)) e2_larger_top_copy (.clk(stage_clk[2]), .d(larger_top | e1_int), .q(e2_larger_top_q));
  anvil_exec_copy #(.WIDTH(1), .COPIES(15)) e2_larger_low_copy (.clk(stage_clk[2]), .d(larger_low | e1_int), .q(e2_larger_low_q));
  anvil_exec_copy #(.WIDTH(5), .COPIES(9)) e2_align_copy (.clk(stage_clk[2]), .d(align_amount), .q(e2_align_q));
  anvil_exec_copy #(.WIDTH(1), .COPIES(3)) e2_sub_copy (.clk(stage_clk[2]), .d(~e1_int & (e1_x_sign ^ e1_y_sign)), .q(e2_sub_q));

  // E3 X NORMALIZE
  logic [33:0] x_norm;
  logic [14:0] larger;

  always_comb begin
    for (int i = 0; i < 34; i++) begin
      if (i == 0) begin
        x_norm[i] = e2_top_q[0] & e2_x_mant[0];
      end else if (i < 24) begin
        x_norm[i] = e2_top_q[i / 4] ? e2_x_mant[i] : e2_x_mant[i - 1];
      end else begin
        x_norm[i] = e2_top_q[i / 4] ? e2_x_exp[i - 24] : e2_x_exp_low[i - 24];
      end
    end
    for (int group = 0; group < 15; group++) begin
      larger[group] = e2_top_q[9 + group / 4] ? e2_larger_top_q[group] : e2_larger_low_q[group];
    end
  end

  // E3 OPERAND SWAP
  logic        l_sign;
  logic [33:0] l_fields;
  logic [23:0] s_mant;

  assign l_sign = larger[14] ? e2_x_sign : e2_y_sign;

  always_comb begin
    for (int i = 0; i < 34; i++) begin
      if (i < 24) begin
        l_fields[i] = larger[i / 4] ? x_norm[i] : e2_y_mant[i];
      end else begin
        l_fields[i] = larger[i / 4] ? x_norm[i] : e2_y_exp[i - 24];
      end
    end
    for (int i = 0; i < 24; i++) begin
      s_mant[i] = larger[(34 + i) / 4] ? e2_y_mant[i] : x_norm[i];
    end
  end

  // E3 ALIGNMENT SHIFT
  // The window runs from 2^1 (bit 28) to 2^-26, and bit 0 is the sticky bit below it.
  logic [5:0][26:0] align_stage;
  logic        sticky;
  logic [28:0] s_window;

  assign align_stage[0] = {s_mant, 3'b000};

  for (genvar level = 0; level < 5; level++) begin : g_align
    for (genvar i = 0; i < 27; i++) begin : g_bit
      if (i + (1 << level) < 27) begin : g_move
        assign align_stage[level + 1][i] = e2_align_q[i / 4][level] ? align_stage[level][i + (1 << level)] : align_stage[level][i];
      end else begin : g_fill
        assign align_stage[level + 1][i] = ~e2_align_q[i / 4][level] & align_stage[level][i];
      end
    end
  end

  // Mantissa bit j drops below the window once the shift reaches j + 4.
  always_comb begin
    sticky = 1'b0;
    for (int j = 0; j < 24; j++) begin
      sticky = sticky | (s_mant[j] & (e2_align_q[7 + j / 12] >= 5'(j + 4)));
    end
    sticky = sticky & ~e2_int;
  end

  always_comb begin
    for (int i = 0; i < 29; i++) begin
      if (i == 0) begin
        s_window[i] = sticky ^ e2_sub_q[0];
      end else if (i == 28) begin
        s_window[i] = e2_sub_q[2];
      end else begin
        s_window[i] = align_stage[5][i - 1] ^ e2_sub_q[i / 10];
      end
    end
  end

  // E3 REGISTER
  logic        e3_l_sign;
  logic [9:0]  e3_l_exp;
  logic [23:0] e3_l_mant;
  logic [28:0] e3_s_window;
  logic        e3_sub;
  logic        e3_int;
  logic        e3_nan;
  logic        e3_inf;
  logic        e3_inf_sign;
  logic        e3_pred;
  logic [3:0]  e3_tag;
  dest_t       e3_dest0;
  dest_t       e3_dest1;
  logic [1:0]  e3_own;
  logic        e3_held;
  logic        e3_steer;

  always_ff @(posedge stage_clk[3]) begin
    e3_l_sign <= l_sign;
    e3_l_exp <= l_fields[33:24];
    e3_l_mant <= l_fields[23:0];
    e3_s_window <= s_window;
    e3_sub <= e2_sub_q[0];
    e3_int <= e2_int;
    e3_nan <= e2_nan;
    e3_inf <= e2_inf;
    e3_inf_sign <= e2_inf_sign;
    e3_pred <= e2_pred;
    e3_tag <= e2_tag;
    e3_dest0 <= e2_dest0;
    e3_dest1 <= e2_dest1;
    e3_own <= e2_own;
    e3_held <= e2_held;
    e3_steer <= e2_steer;
  end

  // E4 ADD AND ANTICIPATE
  logic [28:0] l_window;
  logic [28:0] sum;
  logic [4:0]  lza_count;
  logic [4:0]  norm_count;

  assign l_window = {1'b0, e3_l_mant, 4'h0};
  assign sum = l_window + e3_s_window + {28'h0, e3_sub};

  anvil_exec_lza u_lza (
    .minuend(l_window),
    .subtrahend_inv(e3_s_window),
    .count(lza_count)
  );

  // An effective addition leaves the leading one at bit 28 or 27, which E5 sorts out.
  assign norm_count = e3_sub ? lza_count : 5'd0;

  // E4 REGISTER
  logic        e4_l_sign;
  logic [9:0]  e4_l_exp;
  logic [28:0] e4_sum;
  logic        e4_sub;
  logic        e4_nan;
  logic        e4_inf;
  logic        e4_inf_sign;
  logic        e4_pred;
  logic [3:0]  e4_tag;
  dest_t       e4_dest0;
  dest_t       e4_dest1;
  logic [1:0]  e4_own;
  logic        e4_held;
  logic        e4_steer;
  logic [8:0][4:0] e4_count_q;                 // normalize shift, 4 bits per copy, exponent
  logic [4:0]      e4_int_q;                   // unshifted integer, 7 bits per copy, exponent

  always_ff @(posedge stage_clk[4]) begin
    e4_l_sign <= e3_l_sign;
    e4_l_exp <= e3_l_exp;
    e4_sum <= sum;
    e4_sub <= e3_sub;
    e4_nan <= e3_nan;
    e4_inf <= e3_inf;
    e4_inf_sign <= e3_inf_sign;
    e4_pred <= e3_pred;
    e4_tag <= e3_tag;
    e4_dest0 <= e3_dest0;
    e4_dest1 <= e3_dest1;
    e4_own <= e3_own;
    e4_held <= e3_held;
    e4_steer <= e3_steer;
  end

  anvil_exec_copy #(.WIDTH(5), .COPIES(9)) e4_count_copy (.clk(stage_clk[4]), .d(norm_count), .q(e4_count_q));
  anvil_exec_copy #(.WIDTH(1), .COPIES(5)) e4_int_copy (.clk(stage_clk[4]), .d(e3_int), .q(e4_int_q));

  // E5 NORMALIZE SHIFT
  logic [5:0][28:0] norm_stage;
  logic        norm_top;
  logic [27:0] norm_mant;

  assign norm_stage[0] = e4_sum;

  for (genvar level = 0; level < 5; level++) begin : g_norm
    for (genvar i = 0; i < 29; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_move
        assign norm_stage[level + 1][i] = e4_count_q[i / 4][level] ? norm_stage[level][i - (1 << level)] : norm_stage[level][i];
      end else begin : g_fill
        assign norm_stage[level + 1][i] = ~e4_count_q[i / 4][level] & norm_stage[level][i];
      end
    end
  end

  // The anticipated count can be one short, so one more place is shifted here. The leading
  // one itself is not kept. Integer results pass unshifted.
  assign norm_top = norm_stage[5][28];

  always_comb begin
    for (int i = 0; i < 28; i++) begin
      norm_mant[i] = (norm_top | e4_int_q[i / 7]) ? norm_stage[5][i] : ((i == 0) ? 1'b0 : norm_stage[5][i - 1]);
    end
  end

  // E5 EXPONENT CANDIDATES
  // The exponent after rounding is one of three values, and each is formed with its flush flags
  // beside the shifter. The top bit and E6 then only select.
  logic [9:0] norm_exp;
  logic [9:0] norm_exp_one;
  logic [9:0] norm_exp_two;
  logic       norm_up;

  function automatic logic overflows(input logic [9:0] exponent);
    return ~exponent[9] & (exponent[8:0] >= 9'd255);
  endfunction

  function automatic logic underflows(input logic [9:0] exponent);
    return exponent[9] | (exponent[8:0] == 9'd0);
  endfunction

  assign norm_exp = e4_l_exp - {5'h0, e4_count_q[8]};
  assign norm_exp_one = norm_exp + 10'd1;
  assign norm_exp_two = norm_exp + 10'd2;
  assign norm_up = norm_top & ~e4_int_q[4];

  // E5 REGISTER
  logic        e5_l_sign;
  logic [7:0]  e5_exp;
  logic [7:0]  e5_exp_up;
  logic        e5_over;
  logic        e5_over_up;
  logic        e5_under;
  logic        e5_under_up;
  logic [27:0] e5_mant;
  logic        e5_zero;
  logic        e5_sub;
  logic        e5_nan;
  logic        e5_inf;
  logic        e5_inf_sign;
  logic        e5_pred;
  logic [3:0]  e5_tag;
  dest_t       e5_dest0;
  dest_t       e5_dest1;
  logic [1:0]  e5_own;
  logic        e5_held;
  logic        e5_steer;
  logic [5:0]      e5_int_q;                   // result select, 6 bits per copy

  always_ff @(posedge stage_clk[5]) begin
    e5_l_sign <= e4_l_sign;
    e5_exp <= norm_up ? norm_exp_one[7:0] : norm_exp[7:0];
    e5_exp_up <= norm_up ? norm_exp_two[7:0] : norm_exp_one[7:0];
    e5_over <= norm_up ? overflows(norm_exp_one) : overflows(norm_exp);
    e5_over_up <= norm_up ? overflows(norm_exp_two) : overflows(norm_exp_one);
    e5_under <= norm_up ? underflows(norm_exp_one) : underflows(norm_exp);
    e5_under_up <= norm_up ? underflows(norm_exp_two) : underflows(norm_exp_one);
    e5_mant <= norm_mant;
    e5_zero <= ~norm_top & ~norm_stage[5][27];
    e5_sub <= e4_sub;
    e5_nan <= e4_nan;
    e5_inf <= e4_inf;
    e5_inf_sign <= e4_inf_sign;
    e5_pred <= e4_pred;
    e5_tag <= e4_tag;
    e5_dest0 <= e4_dest0;
    e5_dest1 <= e4_dest1;
    e5_own <= e4_own;
    e5_held <= e4_held;
    e5_steer <= e4_steer;
  end

  anvil_exec_copy #(.WIDTH(1), .COPIES(6)) e5_int_copy (.clk(stage_clk[5]), .d(e4_int_q[4]), .q(e5_int_q));

  // E6 ROUND
  logic        guard;
  logic        round_sticky;
  logic        round_up;
  logic        round_carry;
  logic [22:0] round_frac;
  logic [7:0]  round_exp;
  logic        overflow;
  logic        underflow;

  assign guard = e5_mant[4];
  assign round_sticky = e5_mant[3:0] != 4'h0;
  assign round_up = guard & (round_sticky | e5_mant[5]);
  assign {round_carry, round_frac} = {1'b0, e5_mant[27:5]} + {23'h0, round_up};

  // The flush test uses the exponent after rounding, as if the exponent were unbounded.
  assign round_exp = round_carry ? e5_exp_up : e5_exp;
  assign overflow = round_carry ? e5_over_up : e5_over;
  assign underflow = round_carry ? e5_under_up : e5_under;

  // E6 PACK AND SELECT
  logic [31:0] fp_result;
  logic [31:0] next_result;

  always_comb begin
    if (e5_nan) begin
      fp_result = FP32_QNAN;
    end else if (e5_inf) begin
      fp_result = {e5_inf_sign, 8'hff, 23'h0};
    end else if (e5_zero) begin
      fp_result = {e5_l_sign & ~e5_sub, 31'h0};
    end else if (overflow) begin
      fp_result = {e5_l_sign, 8'hff, 23'h0};
    end else if (underflow) begin
      fp_result = {e5_l_sign, 31'h0};
    end else begin
      fp_result = {e5_l_sign, round_exp, round_frac};
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (i < 24) begin
        next_result[i] = e5_int_q[i / 6] ? e5_mant[i + 4] : fp_result[i];
      end else begin
        next_result[i] = e5_int_q[i / 6] ? e5_exp[i - 24] : fp_result[i];
      end
    end
  end

  // E6 REGISTER
  always_ff @(posedge stage_clk[6]) begin
    result_data <= next_result;
    result_tag <= e5_tag;
    result_dest0 <= e5_dest0;
    result_dest1 <= e5_dest1;
    result_pred <= e5_pred;
    result_own <= e5_own;
    result_held <= e5_held;
    result_steer <= e5_steer;
  end

  // TAGS IN FLIGHT
  // The operand register is counted by the tag of its result, so a TAGINC counts for the
  // iteration that it starts.
  assign holds = tag_bit(op_vld, op_result_tag) | tag_bit(e1_vld, e1_tag) | tag_bit(e2_vld, e2_tag) |
                 tag_bit(e3_vld, e3_tag) | tag_bit(e4_vld, e4_tag) | tag_bit(e5_vld, e5_tag) |
                 tag_bit(result_vld, result_tag);

  // ASSERTIONS
  logic [6:0] issue_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_history <= 7'h0;
    end else begin
      issue_history <= {issue_history[5:0], issue_vld};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) result_vld == issue_history[6]);
  assert property (@(posedge clk) disable iff (!rst_n) !issue_vld || issue_possible);
  assert property (@(posedge clk) disable iff (!rst_n) !(op_vld & is_shift) || (op_reverse_q[0] == (op_code == OP_SHL)));

endmodule
