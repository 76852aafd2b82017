// Formal model of the 64x64 register file macro in the histogram miter
//
// Only the row tracked_row is stored. A read of any other row returns
// other_word, and a read of the row written at the same edge returns
// collision_word. The harness gives all three the same value in both copies
// and checks that both copies read the same data in every cycle. The output
// holds between reads, as in the simulation model.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  wire [5:0]   tracked_row;
  wire [63:0]  other_word;
  wire [63:0]  collision_word;
  logic [63:0] contents;

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in & (waddr_in == raddr_in)) begin
        rdata_out <= collision_word;
      end else if (raddr_in == tracked_row) begin
        rdata_out <= contents;
      end else begin
        rdata_out <= other_word;
      end
    end
  end

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in & (waddr_in == tracked_row)) begin
      contents <= (contents & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
