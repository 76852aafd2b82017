// Netlist with one macro of each current shape
module memories_current (input clk, input [6:0] address, output [63:0] record, output [63:0] counts);
  fakeregfile_128x64 \queue.macro  (
    .rclk(clk),
    .raddr_in(address),
    .rdata_out(record)
  );
  fakeregfile_64x64 \histogram.macro  (
    .rclk(clk),
    .raddr_in(address[5:0]),
    .rdata_out(counts)
  );
  INVx1_ASAP7_75t_L \tie.inverter  (
    .A(clk),
    .Y()
  );
endmodule
