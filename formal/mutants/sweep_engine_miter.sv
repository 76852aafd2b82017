// Equivalence miter of the sweep engine and a mutated copy
//
// The two copies start from one free state, which stands for the unknown
// state at power-up. With a free state each, even two equal copies would
// differ in the registers that have no reset.
module sweep_engine_miter #(
  parameter int RESET_CYCLES = 8,
  parameter bit STRENGTHEN = 1'b1,
  parameter int INVERTED_BIT = 7,
  localparam int BANKS = 8,
  localparam int FIFO_DEPTH = 16,
  localparam int ROOM_BITS = $clog2(FIFO_DEPTH) + 1
) (
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 telemetry_in_reset,
  input  logic                 init_done,
  input  logic                 sweep_start,
  input  logic [23:0]          sweep_interval,
  input  logic                 dropped_clear,
  input  logic [BANKS-1:0]     sweep_ready,
  input  logic [BANKS-1:0]     sweep_result_valid,
  input  logic [BANKS*64-1:0]  sweep_result_data,
  input  logic [7:0]           hist_sweep_ready,
  input  logic [7:0]           hist_sweep_result_valid,
  input  logic [8*64-1:0]      hist_sweep_result_data,
  input  logic [ROOM_BITS-1:0] fifo_write_room
);

  // Reset held for RESET_CYCLES whenever it rises
  logic       started = 1'b0;
  logic [3:0] reset_run = '0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    if (~core_reset) begin
      reset_run <= '0;
    end else if (reset_run != 4'(RESET_CYCLES)) begin
      reset_run <= reset_run + 4'd1;
    end
  end

  always_comb begin
    if (~started | ((reset_run != '0) & (reset_run < 4'(RESET_CYCLES)))) begin
      assume (core_reset);
    end
  end

  // Original and mutated copies
  typedef struct packed {
    logic                 sweep_busy;
    logic                 sweep_refused_pulse;
    logic [15:0]          sweep_sequence;
    logic [15:0]          dropped_results;
    logic [BANKS-1:0]     sweep_valid;
    logic [10:0]          sweep_queue;
    logic [7:0]           hist_sweep_valid;
    logic [5:0]           hist_sweep_address;
    logic                 fifo_write_valid;
    logic [65:0]          fifo_write_data;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  sweep_engine #(
    .BANKS      (BANKS),
    .FIFO_DEPTH (FIFO_DEPTH)
  ) original (
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .telemetry_in_reset      (telemetry_in_reset),
    .init_done               (init_done),
    .sweep_start             (sweep_start),
    .sweep_interval          (sweep_interval),
    .dropped_clear           (dropped_clear),
    .sweep_busy              (original_out.sweep_busy),
    .sweep_refused_pulse     (original_out.sweep_refused_pulse),
    .sweep_sequence          (original_out.sweep_sequence),
    .dropped_results         (original_out.dropped_results),
    .sweep_valid             (original_out.sweep_valid),
    .sweep_ready             (sweep_ready),
    .sweep_queue             (original_out.sweep_queue),
    .sweep_result_valid      (sweep_result_valid),
    .sweep_result_data       (sweep_result_data),
    .hist_sweep_valid        (original_out.hist_sweep_valid),
    .hist_sweep_ready        (hist_sweep_ready),
    .hist_sweep_address      (original_out.hist_sweep_address),
    .hist_sweep_result_valid (hist_sweep_result_valid),
    .hist_sweep_result_data  (hist_sweep_result_data),
    .fifo_write_valid        (original_out.fifo_write_valid),
    .fifo_write_data         (original_out.fifo_write_data),
    .fifo_write_room         (fifo_write_room)
  );

  sweep_engine_mutant #(
    .BANKS      (BANKS),
    .FIFO_DEPTH (FIFO_DEPTH)
  ) mutant (
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .telemetry_in_reset      (telemetry_in_reset),
    .init_done               (init_done),
    .sweep_start             (sweep_start),
    .sweep_interval          (sweep_interval),
    .dropped_clear           (dropped_clear),
    .sweep_busy              (mutant_out.sweep_busy),
    .sweep_refused_pulse     (mutant_out.sweep_refused_pulse),
    .sweep_sequence          (mutant_out.sweep_sequence),
    .dropped_results         (mutant_out.dropped_results),
    .sweep_valid             (mutant_out.sweep_valid),
    .sweep_ready             (sweep_ready),
    .sweep_queue             (mutant_out.sweep_queue),
    .sweep_result_valid      (sweep_result_valid),
    .sweep_result_data       (sweep_result_data),
    .hist_sweep_valid        (mutant_out.hist_sweep_valid),
    .hist_sweep_ready        (hist_sweep_ready),
    .hist_sweep_address      (mutant_out.hist_sweep_address),
    .hist_sweep_result_valid (hist_sweep_result_valid),
    .hist_sweep_result_data  (hist_sweep_result_data),
    .fifo_write_valid        (mutant_out.fifo_write_valid),
    .fifo_write_data         (mutant_out.fifo_write_data),
    .fifo_write_room         (fifo_write_room)
  );

  // Same state at power-up
  always_comb begin
    if (~started) begin
      assume (original.timer_prescale == mutant.timer_prescale);
      assume (original.timer_count == mutant.timer_count);
      assume (original.timer_fire == mutant.timer_fire);
      assume (original.sweep_refused_pulse == mutant.sweep_refused_pulse);
      assume (original.sweep_sequence == mutant.sweep_sequence);
      assume (original.state == mutant.state);
      assume (original.op_index == mutant.op_index);
      assume (original.in_flight == mutant.in_flight);
      assume (original.dropping == mutant.dropping);
      assume (original.sweep_valid == mutant.sweep_valid);
      assume (original.hist_sweep_valid == mutant.hist_sweep_valid);
      assume (original.sweep_queue == mutant.sweep_queue);
      assume (original.hist_sweep_address == mutant.hist_sweep_address);
      assume (original.out_valid == mutant.out_valid);
      assume (original.out_first == mutant.out_first);
      assume (original.out_last == mutant.out_last);
      assume (original.result_count == mutant.result_count);
      assume (original.out_data == mutant.out_data);
      assume (original.dropped_results == mutant.dropped_results);
    end
  end

  // Induction strengthening. A mutant that reads bit INVERTED_BIT of the
  // prescaler inverted (any bit but 0) stores the original count with that bit
  // flipped on odd counts, and its compare with 8'hFF matches in the same
  // cycle. All other registers are equal.
  always_comb begin
    if (STRENGTHEN) begin
      if (started) begin
        assert (mutant.timer_prescale == (original.timer_prescale
                                          ^ ({8{original.timer_prescale[0]}} & (8'd1 << INVERTED_BIT))));
      end
      assert (original.timer_count == mutant.timer_count);
      assert (original.timer_fire == mutant.timer_fire);
      assert (original.sweep_refused_pulse == mutant.sweep_refused_pulse);
      assert (original.sweep_sequence == mutant.sweep_sequence);
      assert (original.state == mutant.state);
      assert (original.op_index == mutant.op_index);
      assert (original.in_flight == mutant.in_flight);
      assert (original.dropping == mutant.dropping);
      assert (original.sweep_valid == mutant.sweep_valid);
      assert (original.hist_sweep_valid == mutant.hist_sweep_valid);
      assert (original.sweep_queue == mutant.sweep_queue);
      assert (original.hist_sweep_address == mutant.hist_sweep_address);
      assert (original.out_valid == mutant.out_valid);
      assert (original.out_first == mutant.out_first);
      assert (original.out_last == mutant.out_last);
      assert (original.result_count == mutant.result_count);
      assert (original.out_data == mutant.out_data);
      assert (original.dropped_results == mutant.dropped_results);
    end
  end

  // Output compare
  always_comb begin
    assert (original_out.sweep_busy == mutant_out.sweep_busy);
    assert (original_out.sweep_refused_pulse == mutant_out.sweep_refused_pulse);
    assert (original_out.sweep_sequence == mutant_out.sweep_sequence);
    assert (original_out.dropped_results == mutant_out.dropped_results);
    assert (original_out.sweep_valid == mutant_out.sweep_valid);
    assert (original_out.sweep_queue == mutant_out.sweep_queue);
    assert (original_out.hist_sweep_valid == mutant_out.hist_sweep_valid);
    assert (original_out.hist_sweep_address == mutant_out.hist_sweep_address);
    assert (original_out.fifo_write_valid == mutant_out.fifo_write_valid);
    assert (original_out.fifo_write_data == mutant_out.fifo_write_data);
  end

endmodule
