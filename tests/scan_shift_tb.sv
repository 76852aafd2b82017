// Scan shift through every chain of an occupancy_monitor netlist, in shift mode
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 24;
  localparam int Cycles = 1400;
  localparam int LongestChain = 1200;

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
  logic snapshot_ready = 1'b0;
  logic config_in_valid = 1'b0;
  logic [31:0] config_in_data = '0;
  logic [3:0] config_node_id = '0;
  wire config_out_valid;
  wire [31:0] config_out_data;
  logic scan_enable = 1'b1;
  logic test_mode = 1'b1;
  logic [Chains-1:0] scan_in = 'x;
  wire [Chains-1:0] scan_out;

  occupancy_monitor dut (.*);

  // Both clocks shift at 100 MHz, in phase
  always #5 core_clk = ~core_clk;
  always #5 telemetry_clk = ~telemetry_clk;

  logic [Chains-1:0] shifted_in [Cycles];
  logic [Chains-1:0] shifted_out [Cycles + 1];

  int flops;
  int total;
  int failures;
  logic [31:0] pattern = 32'h1f2e3d4c;

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL: no +flops= count given");
      $finish;
    end

    // Resets pulse once, with the enables already high
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    telemetry_rst_n = 1'b1;

    // One pseudo-random bit into each chain per cycle, the outputs read half a cycle after each edge
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge core_clk);
      shifted_out[cycle] = scan_out;
      // xorshift pattern, whose low bits, unlike $urandom's in Icarus, do not repeat across chains
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 17);
      pattern = pattern ^ (pattern << 5);
      scan_in = pattern[Chains-1:0];
      shifted_in[cycle] = scan_in;
    end
    @(negedge core_clk);
    shifted_out[Cycles] = scan_out;

    // A chain of n flops shows the first bit n edges after it went in, inverted or not
    total = 0;
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int length;
      logic inverted;
      int mismatches;
      length = 0;
      for (int cycle = 1; cycle <= Cycles; cycle++) begin
        if (length == 0 && shifted_out[cycle][chain] !== 1'bx && shifted_out[cycle][chain] !== 1'bz) begin
          length = cycle;
        end
      end
      if (length == 0 || length > LongestChain) begin
        $display("chain %0d: output never follows the input (first known after %0d edges)", chain, length);
        failures++;
        continue;
      end
      inverted = shifted_out[length][chain] ^ shifted_in[0][chain];
      mismatches = 0;
      for (int cycle = length; cycle <= Cycles; cycle++) begin
        if (shifted_out[cycle][chain] !== (shifted_in[cycle - length][chain] ^ inverted)) begin
          mismatches++;
        end
      end
      $display("chain %0d: %0d flops, %s, %0d mismatches in %0d bits", chain, length,
               inverted ? "inverted" : "not inverted", mismatches, Cycles - length + 1);
      if (mismatches != 0) begin
        failures++;
      end
      total += length;
    end

    $display("scan flops in chains %0d, in the netlist %0d", total, flops);
    if (total != flops) begin
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d findings", failures);
    end
    $finish;
  end

endmodule
