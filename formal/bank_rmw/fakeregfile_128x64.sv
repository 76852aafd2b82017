// Formal model of the 128x64 register file macro
//
// Only the rows named in tracked_row are stored, and the harness keeps every
// address inside that set. The rows, the first contents and unknown_word are
// free values of the harness bank_rmw_check, taken by upward reference. A read
// returns unknown_word when the same row is written at the same edge or when
// the read is not enabled, so a design that uses such data shows a mismatch.
module fakeregfile_128x64 #(
  parameter int ROWS = 2
) (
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

  logic [ROWS-1:0][6:0]  tracked_row;
  logic [63:0]           unknown_word;
  logic [ROWS-1:0][63:0] contents;

  assign tracked_row = bank_rmw_check.tracked_row;
  assign unknown_word = bank_rmw_check.unknown_word;

  // Read port
  always_ff @(posedge rclk) begin
    rdata_out <= unknown_word;
    if (ren_in & ~(wen_in & (waddr_in == raddr_in))) begin
      for (int row = 0; row < ROWS; row++) begin
        if (raddr_in == tracked_row[row]) begin
          rdata_out <= contents[row];
        end
      end
    end
  end

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int row = 0; row < ROWS; row++) begin
        if (waddr_in == tracked_row[row]) begin
          contents[row] <= (contents[row] & ~wmask_in) | (wdata_in & wmask_in);
        end
      end
    end
  end

endmodule
