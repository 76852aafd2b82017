// Behavioural model of the 64x64 register file macro for simulation
module fakeregfile_64x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] rows [64];
  logic [63:0] read_value;

  // Edge bookkeeping for read-write collisions. The stamps are blocking so
  // that whichever port runs second at a shared edge sees the other.
  realtime read_time;
  realtime write_time;
  logic [5:0] read_row;
  logic [5:0] write_row;
  int read_count;
  logic read_collided;
  int collided_read;

  initial begin
    read_time = -1.0;
    write_time = -1.0;
    read_count = 0;
    read_collided = 1'b0;
    collided_read = -1;
    for (int row = 0; row < 64; row++) begin
      rows[row] = 'x;
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      read_time = $realtime;
      read_row = raddr_in;
      read_count = read_count + 1;
      read_collided = (ren_in !== 1'b1) || (^raddr_in === 1'bx) || (write_time == read_time && write_row == read_row);
      read_value <= rows[raddr_in];
    end
  end

  // Masked write port
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      write_time = $realtime;
      write_row = waddr_in;
      if (wen_in !== 1'b1 || ^waddr_in === 1'bx) begin
        for (int row = 0; row < 64; row++) begin
          rows[row] <= 'x;
        end
      end else begin
        rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
      if (read_time == write_time && read_row == write_row) begin
        collided_read = read_count;
      end
    end
  end

  assign rdata_out = (read_collided || collided_read == read_count) ? 'x : read_value;

endmodule
