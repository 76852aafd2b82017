// Miter of two sweep engines whose histogram result data differs while not valid
//
// Both copies are the unchanged sweep engine and start from one free state.
// All inputs are shared except the histogram result data. The word of bank i
// may differ between the copies in every cycle in which valid bit i equals
// FREE_WHILE_VALID, and is the same in the other cycles. The core reset is free
// in every cycle, because equal copies stay equal under any reset.
module sweep_masking_miter #(
  parameter bit  FREE_WHILE_VALID = 1'b0,
  parameter bit  STRENGTHEN = 1'b1,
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
  input  logic [8*64-1:0]      other_hist_sweep_result_data,
  input  logic [ROOM_BITS-1:0] fifo_write_room
);

  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // Result data tied in the other cycles
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      if (hist_sweep_result_valid[bank] != FREE_WHILE_VALID) begin
        assume (hist_sweep_result_data[64*bank +: 64] == other_hist_sweep_result_data[64*bank +: 64]);
      end
    end
  end

  // Two unchanged copies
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

  outputs_t reference_out;
  outputs_t other_out;

  sweep_engine #(
    .BANKS      (BANKS),
    .FIFO_DEPTH (FIFO_DEPTH)
  ) reference (
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .telemetry_in_reset      (telemetry_in_reset),
    .init_done               (init_done),
    .sweep_start             (sweep_start),
    .sweep_interval          (sweep_interval),
    .dropped_clear           (dropped_clear),
    .sweep_busy              (reference_out.sweep_busy),
    .sweep_refused_pulse     (reference_out.sweep_refused_pulse),
    .sweep_sequence          (reference_out.sweep_sequence),
    .dropped_results         (reference_out.dropped_results),
    .sweep_valid             (reference_out.sweep_valid),
    .sweep_ready             (sweep_ready),
    .sweep_queue             (reference_out.sweep_queue),
    .sweep_result_valid      (sweep_result_valid),
    .sweep_result_data       (sweep_result_data),
    .hist_sweep_valid        (reference_out.hist_sweep_valid),
    .hist_sweep_ready        (hist_sweep_ready),
    .hist_sweep_address      (reference_out.hist_sweep_address),
    .hist_sweep_result_valid (hist_sweep_result_valid),
    .hist_sweep_result_data  (hist_sweep_result_data),
    .fifo_write_valid        (reference_out.fifo_write_valid),
    .fifo_write_data         (reference_out.fifo_write_data),
    .fifo_write_room         (fifo_write_room)
  );

  sweep_engine #(
    .BANKS      (BANKS),
    .FIFO_DEPTH (FIFO_DEPTH)
  ) other (
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .telemetry_in_reset      (telemetry_in_reset),
    .init_done               (init_done),
    .sweep_start             (sweep_start),
    .sweep_interval          (sweep_interval),
    .dropped_clear           (dropped_clear),
    .sweep_busy              (other_out.sweep_busy),
    .sweep_refused_pulse     (other_out.sweep_refused_pulse),
    .sweep_sequence          (other_out.sweep_sequence),
    .dropped_results         (other_out.dropped_results),
    .sweep_valid             (other_out.sweep_valid),
    .sweep_ready             (sweep_ready),
    .sweep_queue             (other_out.sweep_queue),
    .sweep_result_valid      (sweep_result_valid),
    .sweep_result_data       (sweep_result_data),
    .hist_sweep_valid        (other_out.hist_sweep_valid),
    .hist_sweep_ready        (hist_sweep_ready),
    .hist_sweep_address      (other_out.hist_sweep_address),
    .hist_sweep_result_valid (hist_sweep_result_valid),
    .hist_sweep_result_data  (other_hist_sweep_result_data),
    .fifo_write_valid        (other_out.fifo_write_valid),
    .fifo_write_data         (other_out.fifo_write_data),
    .fifo_write_room         (fifo_write_room)
  );

  // Same state at power-up
  always_comb begin
    if (~started) begin
      assume (reference.timer_prescale == other.timer_prescale);
      assume (reference.timer_count == other.timer_count);
      assume (reference.timer_fire == other.timer_fire);
      assume (reference.sweep_refused_pulse == other.sweep_refused_pulse);
      assume (reference.sweep_sequence == other.sweep_sequence);
      assume (reference.state == other.state);
      assume (reference.op_index == other.op_index);
      assume (reference.in_flight == other.in_flight);
      assume (reference.dropping == other.dropping);
      assume (reference.sweep_valid == other.sweep_valid);
      assume (reference.hist_sweep_valid == other.hist_sweep_valid);
      assume (reference.sweep_queue == other.sweep_queue);
      assume (reference.hist_sweep_address == other.hist_sweep_address);
      assume (reference.out_valid == other.out_valid);
      assume (reference.out_first == other.out_first);
      assume (reference.out_last == other.out_last);
      assume (reference.result_count == other.result_count);
      assume (reference.out_data == other.out_data);
      assume (reference.dropped_results == other.dropped_results);
    end
  end

  // Induction strengthening, every register equal
  always_comb begin
    if (STRENGTHEN) begin
      assert (reference.timer_prescale == other.timer_prescale);
      assert (reference.timer_count == other.timer_count);
      assert (reference.timer_fire == other.timer_fire);
      assert (reference.sweep_refused_pulse == other.sweep_refused_pulse);
      assert (reference.sweep_sequence == other.sweep_sequence);
      assert (reference.state == other.state);
      assert (reference.op_index == other.op_index);
      assert (reference.in_flight == other.in_flight);
      assert (reference.dropping == other.dropping);
      assert (reference.sweep_valid == other.sweep_valid);
      assert (reference.hist_sweep_valid == other.hist_sweep_valid);
      assert (reference.sweep_queue == other.sweep_queue);
      assert (reference.hist_sweep_address == other.hist_sweep_address);
      assert (reference.out_valid == other.out_valid);
      assert (reference.out_first == other.out_first);
      assert (reference.out_last == other.out_last);
      assert (reference.result_count == other.result_count);
      assert (reference.out_data == other.out_data);
      assert (reference.dropped_results == other.dropped_results);
    end
  end

  // Output compare
  always_comb begin
    assert (reference_out.sweep_busy == other_out.sweep_busy);
    assert (reference_out.sweep_refused_pulse == other_out.sweep_refused_pulse);
    assert (reference_out.sweep_sequence == other_out.sweep_sequence);
    assert (reference_out.dropped_results == other_out.dropped_results);
    assert (reference_out.sweep_valid == other_out.sweep_valid);
    assert (reference_out.sweep_queue == other_out.sweep_queue);
    assert (reference_out.hist_sweep_valid == other_out.hist_sweep_valid);
    assert (reference_out.hist_sweep_address == other_out.hist_sweep_address);
    assert (reference_out.fifo_write_valid == other_out.fifo_write_valid);
    assert (reference_out.fifo_write_data == other_out.fifo_write_data);
  end

endmodule
