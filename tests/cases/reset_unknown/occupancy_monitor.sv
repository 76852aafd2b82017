// Top with the specified ports whose event_valid register is never reset
module occupancy_monitor (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic telemetry_clk,
  input  logic telemetry_rst_n,
  input  logic [7:0] delta_valid,
  input  logic [87:0] delta_queue,
  input  logic [111:0] delta_length,
  output logic delta_ready,
  output logic event_valid,
  output logic [10:0] event_queue,
  output logic event_high,
  output logic [19:0] event_depth,
  output logic snapshot_valid,
  output logic snapshot_first,
  output logic snapshot_last,
  output logic [63:0] snapshot_data,
  input  logic snapshot_ready,
  input  logic config_in_valid,
  input  logic [31:0] config_in_data,
  input  logic [3:0] config_node_id,
  output logic config_out_valid,
  output logic [31:0] config_out_data,
  input  logic scan_enable,
  input  logic test_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  logic event_valid_q;

  always_ff @(posedge core_clk) begin
    event_valid_q <= event_valid_q | delta_valid[0];
  end

  assign delta_ready = 1'b0;
  assign event_valid = event_valid_q;
  assign event_queue = '0;
  assign event_high = 1'b0;
  assign event_depth = '0;
  assign snapshot_valid = 1'b0;
  assign snapshot_first = 1'b0;
  assign snapshot_last = 1'b0;
  assign snapshot_data = '0;
  assign config_out_valid = 1'b0;
  assign config_out_data = '0;
  assign scan_out = '0;

endmodule
