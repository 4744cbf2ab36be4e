// Reorder-buffer store, 64 entries of 64 bits, one write and one read port.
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

  // read_data is valid in the cycle after a read with read_enable high
  fakeregfile_64x64 u_ram (
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data)
  );

endmodule
