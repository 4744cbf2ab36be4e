// Scratchpad bank with its arbiter for host, collector and feeder.
module anvil_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        host_vld,
  input  logic        host_we,
  input  logic [7:0]  host_addr,
  input  logic [63:0] host_wdata,

  input  logic        write_vld,      // collector
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  output logic        write_gnt,

  input  logic        read_vld,       // feeder
  input  logic [7:0]  read_addr,
  output logic        read_gnt,

  output logic [63:0] rdata           // the cycle after a granted read
);

  logic       feeder_turn;
  logic       ram_enable;
  logic       ram_write;
  logic [7:0] ram_addr;
  logic [63:0] ram_wdata;

  // ARBITRATION
  assign write_gnt = !host_vld && write_vld && (!read_vld || !feeder_turn);
  assign read_gnt = !host_vld && read_vld && (!write_vld || feeder_turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeder_turn <= 1'b0;
    end else if (write_gnt) begin
      feeder_turn <= 1'b1;
    end else if (read_gnt) begin
      feeder_turn <= 1'b0;
    end
  end

  // RAM PORT
  assign ram_enable = host_vld || write_vld || read_vld;
  assign ram_write = host_vld ? host_we : write_gnt;
  assign ram_addr = host_vld ? host_addr : (write_gnt ? write_addr : read_addr);
  assign ram_wdata = host_vld ? host_wdata : write_data;

  anvil_bank_ram u_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(rdata)
  );

endmodule
