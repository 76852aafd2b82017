// RTL wrapper that still instantiates the withdrawn 256x64 shape
module memories_withdrawn (
  input  logic        clk,
  input  logic [7:0]  address,
  output logic [63:0] data
);

  fakeram_256x64 macro (
    .clk     (clk),
    .addr_in (address),
    .rd_out  (data)
  );

endmodule
