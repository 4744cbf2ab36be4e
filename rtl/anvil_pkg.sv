// Shared sizes, token fields and encodings of the Anvil-CGRA array.
package anvil_pkg;

  // SIZES
  localparam int MT_DEPTH = 4;          // matching-table entries per PE
  localparam int SLOTS = 8;             // instruction slots per PE
  localparam int LINK_DEPTH = 3;        // link input buffer entries
  localparam int OUTQ_DEPTH = 8;        // PE output queue places for any pick
  localparam int OUTQ_PLACES = 10;      // the same with the two places of the oldest iteration
  localparam int EXEC_STAGES = 6;       // E1 to E6
  localparam int TOKEN_W = 44;
  localparam int TAG_W = 4;
  localparam int DST_W = 8;

  // TOKEN
  // tok[43:12] data, tok[11:8] tag, tok[7:0] dst
  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  tag;
    logic [7:0]  dst;
  } token_t;

  // One-hot tag of a held token, for the drain of the oldest iteration
  function automatic logic [15:0] tag_bit(input logic held, input logic [3:0] tag);
    return held ? 16'd1 << tag : 16'd0;
  endfunction

  // PE operand destination (ext = 0): {tile_y, tile_x[1:0], pe, slot[2:0], operand}
  function automatic logic dst_tile_y(input logic [7:0] dst);
    return dst[7];
  endfunction

  function automatic logic [1:0] dst_tile_x(input logic [7:0] dst);
    return dst[6:5];
  endfunction

  function automatic logic dst_pe(input logic [7:0] dst);
    return dst[4];
  endfunction

  function automatic logic [2:0] dst_slot(input logic [7:0] dst);
    return dst[3:1];
  endfunction

  function automatic logic dst_operand(input logic [7:0] dst);
    return dst[0];
  endfunction

  // Array exit destination (ext = 1): {column[1:0], endpoint[1:0], info[3:0]}
  localparam logic [1:0] EP_COLLECTOR = 2'd0;
  localparam logic [1:0] EP_MEM0 = 2'd1;
  localparam logic [1:0] EP_MEM1 = 2'd2;
  localparam logic [1:0] EP_WINDOW = 2'd3;

  // Memory request kinds, info = {kind[1:0], sequence[1:0]}
  localparam logic [1:0] KIND_LOAD = 2'd0;
  localparam logic [1:0] KIND_STORE_ADDR = 2'd1;
  localparam logic [1:0] KIND_STORE_DATA = 2'd2;
  localparam logic [1:0] KIND_SKIP = 2'd3;

  // OPCODES
  localparam logic [4:0] OP_NOP = 5'd0;
  localparam logic [4:0] OP_FMA = 5'd1;     // bf16 A[31:16] x bf16 A[15:0] + fp32 B
  localparam logic [4:0] OP_FADD = 5'd2;    // fp32 A + fp32 B
  localparam logic [4:0] OP_FMUL = 5'd3;    // bf16 A[31:16] x bf16 A[15:0], one input
  localparam logic [4:0] OP_ADD = 5'd4;
  localparam logic [4:0] OP_SUB = 5'd5;
  localparam logic [4:0] OP_AND = 5'd6;
  localparam logic [4:0] OP_OR = 5'd7;
  localparam logic [4:0] OP_XOR = 5'd8;
  localparam logic [4:0] OP_SHL = 5'd9;
  localparam logic [4:0] OP_SHR = 5'd10;
  localparam logic [4:0] OP_SRA = 5'd11;
  localparam logic [4:0] OP_EQ = 5'd12;
  localparam logic [4:0] OP_LT = 5'd13;
  localparam logic [4:0] OP_LTU = 5'd14;
  localparam logic [4:0] OP_STEER = 5'd15;  // A to dest 0 if B is nonzero, else to dest 1
  localparam logic [4:0] OP_TAGINC = 5'd16; // A with tag + 1, one input

  localparam logic [31:0] FP32_QNAN = 32'h7fc0_0000;

  // A slot takes operand B from the token stream unless it is one-input
  function automatic logic op_two_input(input logic [4:0] opcode, input logic use_imm);
    logic single;
    single = (opcode == OP_FMUL) || (opcode == OP_TAGINC) || use_imm;
    return (opcode != OP_NOP) && !single;
  endfunction

  // SLOT WORDS
  // word 0 INSTR: [4:0] opcode, [5] use_imm
  // word 1 IMM: operand B when use_imm is set
  // word 2 DEST: [7:0] dst0, [8] ext0, [9] en0, [23:16] dst1, [24] ext1, [25] en1
  typedef struct packed {
    logic       en;
    logic       ext;
    logic [7:0] dst;
  } dest_t;

  typedef struct packed {
    logic [4:0]  opcode;
    logic        use_imm;
    logic [31:0] imm;
    dest_t       dest0;
    dest_t       dest1;
  } slot_t;

  // TILE REGISTER ADDRESSES (cfg_addr[11:9] is the tile, cfg_addr[8:0] the register)
  localparam logic [8:0] TREG_FIRES0 = 9'h100;
  localparam logic [8:0] TREG_FIRES1 = 9'h101;
  localparam logic [8:0] TREG_STALLS0 = 9'h102;
  localparam logic [8:0] TREG_STALLS1 = 9'h103;
  localparam logic [8:0] TREG_STATUS = 9'h104;
  localparam logic [8:0] TREG_CONTROL = 9'h105;

endpackage
