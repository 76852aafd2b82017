// Event output register, round robin between the two row event registers
module event_output (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic [1:0]        row_valid,
  input  logic [63:0]       row_data,
  output logic [1:0]        row_take,

  output logic        event_valid,
  output logic [10:0] event_queue,
  output logic        event_high,
  output logic [19:0] event_depth
);

  logic        last_row;
  logic [31:0] pick_data;

  assign row_take[0] = row_valid[0] & (~row_valid[1] | last_row);
  assign row_take[1] = row_valid[1] & (~row_valid[0] | ~last_row);
  assign pick_data = row_take[1] ? row_data[63:32] : row_data[31:0];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      event_valid <= 1'b0;
      last_row <= 1'b0;
    end else begin
      event_valid <= |row_valid;
      if (row_take[1]) begin
        last_row <= 1'b1;
      end else if (row_take[0]) begin
        last_row <= 1'b0;
      end
    end
  end

  // Event word is {queue, high, depth}
  always_ff @(posedge core_clk) begin
    if (|row_valid) begin
      event_queue <= pick_data[31:21];
      event_high <= pick_data[20];
      event_depth <= pick_data[19:0];
    end
  end

endmodule
