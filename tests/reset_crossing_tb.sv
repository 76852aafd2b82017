// Reset crossings of the occupancy monitor, checked inside the design around the self-checking testbench
`timescale 1ns/1ps

module reset_crossing_tb;
  import occupancy_model_pkg::*;

  occupancy_monitor_tb bench ();

  // Phase marks for the bench
  initial begin
    bench.phase_marks = 1;
  end

  always @(posedge bench.dut.sweep.result_arrive or negedge bench.dut.sweep.result_arrive) begin
    bench.result_arriving = bench.dut.sweep.result_arrive;
  end

  always @(posedge bench.dut.snapshot_buffer.read_valid or negedge bench.dut.snapshot_buffer.read_valid) begin
    bench.word_loading = bench.dut.snapshot_buffer.read_valid;
  end

  // Each domain may see the other domain's reset change only at its own rising edge. A change between edges
  // reaches the registers behind it on different sides of the next edge, which a zero-delay simulation does not
  // show, so the monitors report it and then make that split at the next edge themselves.
  realtime core_rise_time = 0.0;
  realtime telemetry_rise_time = 0.0;
  realtime telemetry_in_reset_time = 0.0;
  realtime core_in_reset_time = 0.0;
  int crossing_splits = 0;

  always @(posedge bench.dut.telemetry_in_reset or negedge bench.dut.telemetry_in_reset) begin
    telemetry_in_reset_time = $realtime;
  end

  always @(posedge bench.dut.core_in_reset or negedge bench.dut.core_in_reset) begin
    core_in_reset_time = $realtime;
  end

  // Words written into the snapshot FIFO, in order, from its own write port
  bit [65:0] fifo_words[$];
  longint unsigned results_arrived = 0;
  longint unsigned results_written = 0;
  int dropped_checks = 0;
  longint unsigned words_checked = 0;

  // The sweep engine's in_flight takes the edge as if the telemetry reset had not arrived, while out_valid and
  // DROPPED_RESULTS discard the result that arrives at that edge
  always @(posedge bench.core_clk) begin
    bit between_edges;
    bit arriving;
    logic [5:0] kept;
    between_edges = bench.crossing_checks && telemetry_in_reset_time > core_rise_time &&
                    telemetry_in_reset_time < $realtime;
    core_rise_time = $realtime;
    if (bench.crossing_checks) begin
      if (bench.dut.sweep.result_arrive === 1'b1) begin
        results_arrived++;
      end
      if (bench.dut.snapshot_buffer.write_accept === 1'b1) begin
        fifo_words.push_back(bench.dut.snapshot_buffer.write_data);
        if (!bench.dut.snapshot_buffer.write_data[65]) begin
          results_written++;
        end
      end
    end
    if (between_edges) begin
      report_error($sformatf("telemetry_in_reset changed to %b at %0.3f ns, between core edges",
                             bench.dut.telemetry_in_reset, telemetry_in_reset_time));
      if (bench.dut.telemetry_in_reset === 1'b1 && bench.dut.core_reset === 1'b0) begin
        arriving = bench.dut.sweep.result_arrive;
        kept = bench.dut.sweep.reserve - 6'(bench.dut.sweep.out_valid) - 6'(arriving & bench.dut.sweep.dropping);
        #0.001;
        force bench.dut.sweep.in_flight = 5'(kept);
        release bench.dut.sweep.in_flight;
        crossing_splits++;
        $display("split at the core edge of %0.3f ns: in_flight %0d as without the reset, result arriving %b",
                 core_rise_time, kept, arriving);
      end
    end
  end

  // DROPPED_RESULTS against the results that arrived and never reached the FIFO since the bench cleared it
  always @(bench.dropped_cleared) begin
    results_arrived = 0;
    results_written = 0;
  end

  always @(bench.dropped_read) begin
    dropped_checks++;
    if (bench.phase_dropped != 32'(results_arrived - results_written)) begin
      report_error($sformatf("DROPPED_RESULTS %0d after %s, %0d results arrived and %0d written", bench.phase_dropped,
                             bench.phase_case, results_arrived, results_written));
    end
  end

  function automatic void check_taken_word(bit [65:0] word);
    int position;
    position = -1;
    words_checked++;
    foreach (fifo_words[i]) begin
      if (fifo_words[i] == word) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      report_error($sformatf("snapshot word taken with first %b last %b data %016h is no FIFO word after the last one taken",
                             word[65], word[64], word[63:0]));
      return;
    end
    for (int i = 0; i <= position; i++) begin
      void'(fifo_words.pop_front());
    end
  endfunction

  // The flags of the snapshot output register take the edge as if the core reset had not arrived, while
  // snapshot_data sees the FIFO held and keeps its word
  always @(posedge bench.telemetry_clk) begin
    bit between_edges;
    bit fifo_word;
    bit held_valid;
    bit held_first;
    bit held_last;
    between_edges = bench.crossing_checks && core_in_reset_time > telemetry_rise_time &&
                    core_in_reset_time < $realtime;
    telemetry_rise_time = $realtime;
    if (bench.crossing_checks && bench.snapshot_valid === 1'b1 && bench.snapshot_ready === 1'b1) begin
      check_taken_word({bench.snapshot_first, bench.snapshot_last, bench.snapshot_data});
    end
    if (between_edges) begin
      report_error($sformatf("core_in_reset changed to %b at %0.3f ns, between telemetry edges",
                             bench.dut.core_in_reset, core_in_reset_time));
      if (bench.dut.core_in_reset === 1'b1) begin
        held_valid = bench.dut.snapshot_out.snapshot_valid;
        held_first = bench.dut.snapshot_out.snapshot_first;
        held_last = bench.dut.snapshot_out.snapshot_last;
        fifo_word = (bench.dut.snapshot_buffer.read_gray != bench.dut.snapshot_buffer.write_gray_seen);
        if (bench.dut.telemetry_reset === 1'b1) begin
          held_valid = 0;
          held_first = 0;
          held_last = 0;
        end else if (fifo_word && (!held_valid || bench.snapshot_ready === 1'b1)) begin
          held_valid = 1;
          held_first = bench.dut.snapshot_buffer.read_data[65];
          held_last = bench.dut.snapshot_buffer.read_data[64];
        end else if (bench.snapshot_ready === 1'b1) begin
          held_valid = 0;
        end
        #0.001;
        force bench.dut.snapshot_out.snapshot_valid = held_valid;
        force bench.dut.snapshot_out.snapshot_first = held_first;
        force bench.dut.snapshot_out.snapshot_last = held_last;
        release bench.dut.snapshot_out.snapshot_valid;
        release bench.dut.snapshot_out.snapshot_first;
        release bench.dut.snapshot_out.snapshot_last;
        crossing_splits++;
        $display("split at the telemetry edge of %0.3f ns: flags valid %b first %b last %b as without the reset",
                 telemetry_rise_time, held_valid, held_first, held_last);
      end
    end
  end

  // Verdict of the wrapper, after the bench's own. A run without phase cases, or one in which a DROPPED_RESULTS
  // read or a taken word went unchecked, fails here even when every check that ran has passed.
  final begin
    $display("reset crossings split by the wrapper: %0d", crossing_splits);
    $display("phase cases %0d, DROPPED_RESULTS compared %0d of %0d, snapshot words checked %0d", bench.phase_cases,
             dropped_checks, bench.telemetry_phase_cases, words_checked);
    if (error_count == 0 && bench.phase_marks && bench.phase_cases > 0 &&
        dropped_checks == bench.telemetry_phase_cases && words_checked > 0) begin
      $display("RESET CROSSING PASS");
    end else begin
      $display("RESET CROSSING FAIL");
    end
  end

endmodule
