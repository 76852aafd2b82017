// Formal model of the 128x64 register file macro in the memory miter
//
// The harness drives read_word, the same word to this macro in both copies,
// and checks that both copies write alike, so the word stands for the row
// contents, for an unknown first value and for a read that collides with a
// write. The output holds between reads, as in the simulation model.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  wire [63:0] read_word;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word;
    end
  end

endmodule
