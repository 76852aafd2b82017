// Telemetry output register for the snapshot stream
module snapshot_output (
  input  logic        telemetry_clk,
  input  logic        telemetry_reset,
  input  logic        core_in_reset,

  // FIFO read side, word is {first, last, data}
  input  logic        fifo_valid,
  input  logic [65:0] fifo_data,
  output logic        fifo_pop,

  output logic        snapshot_valid,
  output logic        snapshot_first,
  output logic        snapshot_last,
  output logic [63:0] snapshot_data,
  input  logic        snapshot_ready
);

  logic load;

  assign load = fifo_valid & (~snapshot_valid | snapshot_ready);
  assign fifo_pop = load;

  // A reset of either domain withdraws the word on the port. core_in_reset
  // comes from a synchronizer on telemetry_clk, and the FIFO holds read_valid
  // low while it is high, so no word is loaded as the flags are cleared.
  always_ff @(posedge telemetry_clk) begin
    if (telemetry_reset | core_in_reset) begin
      snapshot_valid <= 1'b0;
      snapshot_first <= 1'b0;
      snapshot_last <= 1'b0;
    end else if (load) begin
      snapshot_valid <= 1'b1;
      snapshot_first <= fifo_data[65];
      snapshot_last <= fifo_data[64];
    end else if (snapshot_ready) begin
      snapshot_valid <= 1'b0;
    end
  end

  always_ff @(posedge telemetry_clk) begin
    if (load) begin
      snapshot_data <= fifo_data[63:0];
    end
  end

endmodule
