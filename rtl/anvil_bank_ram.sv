// Scratchpad bank, 256 words of 64 bits, one read/write port.
module anvil_bank_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // rdata is valid in the cycle after a read with enable high
  fakeram_256x64 u_ram (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
