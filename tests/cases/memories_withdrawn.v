// Netlist that still names the withdrawn 256x64 shape
module memories_withdrawn (input clk, input [7:0] address, output [63:0] data);
  fakeram_256x64 \bank.macro  (
    .clk(clk),
    .addr_in(address),
    .rd_out(data)
  );
  BUFx2_ASAP7_75t_L \bank.buffer  (
    .A(clk),
    .Y()
  );
endmodule
