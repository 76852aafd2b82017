// Four-state check that no control output of occupancy_monitor is unknown once reset has acted
`timescale 1ns / 1ps

module reset_outputs_tb;

  localparam int ResetCycles = 16;
  localparam int SettleCycles = 4;
  localparam int RunCycles = 400;

  logic core_clk = 1'b0;
  logic telemetry_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic telemetry_rst_n = 1'b0;
  logic [7:0] delta_valid = '0;
  logic [87:0] delta_queue = '0;
  logic [111:0] delta_length = '0;
  wire delta_ready;
  wire event_valid;
  wire [10:0] event_queue;
  wire event_high;
  wire [19:0] event_depth;
  wire snapshot_valid;
  wire snapshot_first;
  wire snapshot_last;
  wire [63:0] snapshot_data;
  logic snapshot_ready = 1'b1;
  logic config_in_valid = 1'b0;
  logic [31:0] config_in_data = '0;
  logic [3:0] config_node_id = 4'd3;
  wire config_out_valid;
  wire [31:0] config_out_data;
  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  occupancy_monitor dut (.*);

  // 800 MHz and 400 MHz, out of phase with each other
  always #0.625 core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #1.25 telemetry_clk = ~telemetry_clk;
  end

  int core_cycle = 0;
  int unknown_core = 0;
  int unknown_telemetry = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle >= SettleCycles) begin
      if ((^{delta_ready, event_valid, config_out_valid}) === 1'bx) begin
        if (unknown_core < 10) begin
          $display("cycle %0d: delta_ready %b event_valid %b config_out_valid %b", core_cycle,
                   delta_ready, event_valid, config_out_valid);
        end
        unknown_core++;
      end
    end
  end

  always @(posedge telemetry_clk) begin
    if (core_cycle >= SettleCycles) begin
      if ((^{snapshot_valid, snapshot_first, snapshot_last}) === 1'bx) begin
        if (unknown_telemetry < 10) begin
          $display("cycle %0d: snapshot_valid %b snapshot_first %b snapshot_last %b", core_cycle,
                   snapshot_valid, snapshot_first, snapshot_last);
        end
        unknown_telemetry++;
      end
    end
  end

  initial begin
    repeat (ResetCycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    telemetry_rst_n = 1'b1;
    repeat (RunCycles) @(negedge core_clk);
    $display("unknown samples: %0d core, %0d telemetry", unknown_core, unknown_telemetry);
    if (unknown_core == 0 && unknown_telemetry == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
