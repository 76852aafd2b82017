// Equivalence miter of the histogram bank and a mutated copy
//
// The two copies start from one free state, which stands for the unknown
// state at power-up, and one initialization sequencer drives both, as in the
// design. The reset rule matters here, because the mutant is only equivalent
// when the initialization pass is active in the last reset cycle.
module histogram_bank_miter #(
  parameter int  RESET_CYCLES = 8,
  parameter bit  RAW_DATA = 1'b0,
  parameter bit  STRENGTHEN = 1'b1,
  localparam int BANKS = 8
) (
  input  logic               core_clk,
  input  logic               core_reset,
  input  logic               sweep_valid,
  input  logic [5:0]         sweep_address,
  input  logic               op_valid,
  input  logic [5:0]         op_address,
  input  logic [BANKS*3-1:0] op_count_low,
  input  logic [BANKS*3-1:0] op_count_high,

  // Free values of the macro model
  input  logic [5:0]         tracked_row,
  input  logic [63:0]        other_word,
  input  logic [63:0]        collision_word
);

  // Reset held for RESET_CYCLES whenever it rises
  logic       started = 1'b0;
  logic [3:0] reset_run = '0;
  logic [3:0] reset_history = '0;
  logic [5:0] tracked_row_last;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    reset_history <= {reset_history[2:0], core_reset};
    tracked_row_last <= tracked_row;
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
    if (started) begin
      assume (tracked_row == tracked_row_last);
    end
  end

  // Initialization pass
  logic       init_active;
  logic [6:0] init_row;
  logic       init_done;

  init_sequencer init (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .init_active (init_active),
    .init_row    (init_row),
    .init_done   (init_done)
  );

  // Original and mutated copies
  typedef struct packed {
    logic        sweep_ready;
    logic        sweep_result_valid;
    logic [63:0] sweep_result_data;
    logic        op_ready;
    logic        saturated_pulse;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  histogram_bank #(
    .BANKS (BANKS)
  ) original (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .init_active        (init_active),
    .init_row           (init_row),
    .sweep_valid        (sweep_valid),
    .sweep_ready        (original_out.sweep_ready),
    .sweep_address      (sweep_address),
    .sweep_result_valid (original_out.sweep_result_valid),
    .sweep_result_data  (original_out.sweep_result_data),
    .op_valid           (op_valid),
    .op_ready           (original_out.op_ready),
    .op_address         (op_address),
    .op_count_low       (op_count_low),
    .op_count_high      (op_count_high),
    .saturated_pulse    (original_out.saturated_pulse)
  );

  histogram_bank_mutant #(
    .BANKS (BANKS)
  ) mutant (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .init_active        (init_active),
    .init_row           (init_row),
    .sweep_valid        (sweep_valid),
    .sweep_ready        (mutant_out.sweep_ready),
    .sweep_address      (sweep_address),
    .sweep_result_valid (mutant_out.sweep_result_valid),
    .sweep_result_data  (mutant_out.sweep_result_data),
    .op_valid           (op_valid),
    .op_ready           (mutant_out.op_ready),
    .op_address         (op_address),
    .op_count_low       (op_count_low),
    .op_count_high      (op_count_high),
    .saturated_pulse    (mutant_out.saturated_pulse)
  );

  // Free values of the macro model
  assign original.memory.macro.tracked_row = tracked_row;
  assign original.memory.macro.other_word = other_word;
  assign original.memory.macro.collision_word = collision_word;
  assign mutant.memory.macro.tracked_row = tracked_row;
  assign mutant.memory.macro.other_word = other_word;
  assign mutant.memory.macro.collision_word = collision_word;

  // Same state at power-up
  always_comb begin
    if (~started) begin
      assume (original.first_valid == mutant.first_valid);
      assume (original.first_match_second == mutant.first_match_second);
      assume (original.first_match_third == mutant.first_match_third);
      assume (original.first_clear == mutant.first_clear);
      assume (original.first_sweep == mutant.first_sweep);
      assume (original.first_address == mutant.first_address);
      assume (original.first_add_low == mutant.first_add_low);
      assume (original.first_add_high == mutant.first_add_high);
      assume (original.second_valid == mutant.second_valid);
      assume (original.second_clear == mutant.second_clear);
      assume (original.second_sweep == mutant.second_sweep);
      assume (original.second_address == mutant.second_address);
      assume (original.second_data == mutant.second_data);
      assume (original.saturated_pulse == mutant.saturated_pulse);
      assume (original.sweep_result_valid == mutant.sweep_result_valid);
      assume (original.third_clear == mutant.third_clear);
      assume (original.sweep_result_data == mutant.sweep_result_data);
      assume (original.memory.macro.rdata_out == mutant.memory.macro.rdata_out);
      assume (original.memory.macro.contents == mutant.memory.macro.contents);
    end
  end

  // Both copies read alike, which makes the one tracked row stand for all
  always_comb begin
    assert (original.memory.macro.ren_in == mutant.memory.macro.ren_in);
    assert (original.memory.macro.raddr_in == mutant.memory.macro.raddr_in);
    assert (original.memory.macro.rdata_out == mutant.memory.macro.rdata_out);
  end

  // Induction strengthening. After a reset the mutant carries one extra
  // operation down the pipeline. It is a clear of row 0, because the
  // initialization pass is active in the last reset cycle. The copies may
  // therefore differ in first_valid right after a reset cycle, in second_valid
  // and first_match_second one cycle later, in second_data one cycle after
  // that, and in the result data in the fourth cycle. Row 0 may differ until
  // the pass writes it, which is while init_row is at most 2, because a reset
  // that comes back restarts the pass. No read is taken during the pass.
  logic after_first;
  logic after_second;
  logic after_third;
  logic after_fourth;

  assign after_first = reset_history[0];
  assign after_second = reset_history[1] & ~reset_history[0];
  assign after_third = reset_history[2] & ~reset_history[1];
  assign after_fourth = reset_history[3] & ~reset_history[2];

  always_comb begin
    if (STRENGTHEN) begin
      if (reset_run != '0) begin
        assert (init_active & (init_row == '0) & ~init_done);
      end
      if (~after_first) begin
        assert (original.first_valid == mutant.first_valid);
      end
      if (~after_second) begin
        assert (original.second_valid == mutant.second_valid);
        assert (original.first_match_second == mutant.first_match_second);
      end
      if (~after_third) begin
        assert (original.second_data == mutant.second_data);
      end
      if (~(init_active & (init_row <= 7'd2) & (tracked_row == '0))) begin
        assert (original.memory.macro.contents == mutant.memory.macro.contents);
      end
      if (~after_fourth) begin
        assert (original.sweep_result_data == mutant.sweep_result_data);
      end
      assert (original.first_match_third == mutant.first_match_third);
      assert (original.first_clear == mutant.first_clear);
      assert (original.first_sweep == mutant.first_sweep);
      assert (original.first_address == mutant.first_address);
      assert (original.first_add_low == mutant.first_add_low);
      assert (original.first_add_high == mutant.first_add_high);
      assert (original.second_clear == mutant.second_clear);
      assert (original.second_sweep == mutant.second_sweep);
      assert (original.second_address == mutant.second_address);
      assert (original.saturated_pulse == mutant.saturated_pulse);
      assert (original.sweep_result_valid == mutant.sweep_result_valid);
      assert (original.third_clear == mutant.third_clear);
    end
  end

  // Output compare. The sweep engine masks the result data with its valid, so
  // without RAW_DATA the data is compared only while valid is set.
  always_comb begin
    assert (original_out.sweep_ready == mutant_out.sweep_ready);
    assert (original_out.sweep_result_valid == mutant_out.sweep_result_valid);
    assert (original_out.op_ready == mutant_out.op_ready);
    assert (original_out.saturated_pulse == mutant_out.saturated_pulse);
    if (RAW_DATA | original_out.sweep_result_valid) begin
      assert (original_out.sweep_result_data == mutant_out.sweep_result_data);
    end
  end

endmodule
