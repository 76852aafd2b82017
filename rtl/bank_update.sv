// Read-modify-write unit of one queue bank, stages 5 and 6
//
// Stage 5 takes the record from the stage 5 register, the stage 6 register or
// the macro read data, as selected a cycle early by the queue compares of the
// slot, and computes the highest and final depth, the new peak and the bins of
// the prefix depths. Stage 6 reads the marks of the record's profile, raises
// the high and low events, settles the flag, adds the parity and drives the
// macro write port, so the write lands at the edge that ends stage 6. The flag
// of the update one ahead is only known in stage 6, so it is forwarded there.
module bank_update #(
  parameter int BANK = 0,
  parameter int BANKS = 16,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int LOCAL_BITS = 11 - BANK_BITS,
  localparam int EVENT_BITS = LOCAL_BITS + 21
) (
  input  logic                  core_clk,
  input  logic                  core_reset,

  // Stage 4 register
  input  logic                  stage4_valid,
  input  logic [1:0]            stage4_op,
  input  logic [LOCAL_BITS-1:0] stage4_local,
  input  logic                  stage4_near,
  input  logic                  stage4_far,
  input  logic [63:0]           stage4_sum,
  input  logic [16:0]           stage4_net,
  input  logic [3:0]            stage4_mask,
  input  logic [3:0]            stage4_profile,
  input  logic [63:0]           read_data,

  output logic                  stage5_valid,
  output logic                  stage5_update,
  output logic [LOCAL_BITS-1:0] stage5_local,

  // Profile marks of the stage 5 record
  output logic [3:0]            profile_index,
  input  logic [19:0]           profile_high,
  input  logic [19:0]           profile_low,

  // Write-back
  output logic                  write_enable,
  output logic [LOCAL_BITS-1:0] write_queue,
  output logic [63:0]           write_data,
  input  logic                  parity_inject_armed,
  input  logic [10:0]           parity_inject_queue,
  output logic                  parity_inject_taken,

  // Events, word is {local queue, high, depth}
  output logic                  event_push_first,
  output logic [EVENT_BITS-1:0] event_first,
  output logic                  event_push_second,
  output logic [EVENT_BITS-1:0] event_second,

  // Histogram request register
  output logic                  hreq_push,
  output logic                  hreq_valid,
  output logic [5:0]            hreq_port,
  output logic [15:0]           hreq_bin,
  output logic [3:0]            hreq_mask,

  // Operation results and status
  output logic                  sweep_result_valid,
  output logic [63:0]           sweep_result_data,
  output logic                  record_result_valid,
  output logic [63:0]           record_result_data,
  output logic                  underflow_pulse,
  output logic                  overflow_pulse,
  output logic                  parity_error_pulse,
  output logic [10:0]           parity_error_queue
);

  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_SET_PROFILE = 2'd2;
  localparam logic [1:0] OP_SWEEP = 2'd3;
  localparam logic [19:0] DEPTH_MAX = 20'hFFFFF;

  function automatic logic [3:0] depth_bin(input logic [20:0] depth);
    depth_bin = 4'd0;
    if (|depth[20:14]) begin
      depth_bin = 4'd15;
    end else begin
      for (int k = 0; k < 14; k++) begin
        if (depth[k]) begin
          depth_bin = 4'(k + 1);
        end
      end
    end
  endfunction

  // Stage 5 register
  logic [1:0]            s5_op;
  logic                  s5_near;
  logic [19:0]           s5_depth;
  logic [19:0]           s5_peak;
  logic [19:0]           s5_aux;
  logic [3:0]            s5_profile;
  logic                  s5_flag;
  logic                  s5_parity_error;
  logic                  s5_underflow;
  logic                  s5_overflow;
  logic [15:0]           s5_bin;
  logic [3:0]            s5_mask;

  // Stage 6 register
  logic [LOCAL_BITS-1:0] s6_local;
  logic [19:0]           s6_depth;
  logic [19:0]           s6_peak;
  logic [19:0]           s6_aux;
  logic [3:0]            s6_profile;
  logic                  s6_flag;
  logic                  s6_parity;

  // Record source
  logic        from_near;
  logic        from_far;
  logic        from_memory;
  logic [19:0] depth_in;
  logic [19:0] peak_in;
  logic [3:0]  profile_in;
  logic        flag_in;
  logic        parity_error;

  assign from_near = stage4_near;
  assign from_far = ~stage4_near & stage4_far;
  assign from_memory = ~stage4_near & ~stage4_far;

  assign depth_in = (s5_depth & {20{from_near}}) | (s6_depth & {20{from_far}}) | (read_data[19:0] & {20{from_memory}});
  assign peak_in = (s5_peak & {20{from_near}}) | (s6_peak & {20{from_far}}) | (read_data[39:20] & {20{from_memory}});
  assign profile_in = (s5_profile & {4{from_near}}) | (s6_profile & {4{from_far}}) | (read_data[43:40] & {4{from_memory}});
  assign flag_in = (s6_flag & from_far) | (read_data[44] & from_memory);
  assign parity_error = from_memory & (^read_data);

  // Depth arithmetic
  logic              is_update;
  logic              is_sweep;
  logic [20:0]       highest_sum;
  logic [19:0]       highest;
  logic [21:0]       final_sum;
  logic [19:0]       final_depth;
  logic [21:0]       peak_margin;
  logic [19:0]       peak_max;
  logic [19:0]       zero_final;
  logic [19:0]       next_depth;
  logic [19:0]       next_peak;
  logic [19:0]       next_aux;

  assign is_update = (stage4_op == OP_UPDATE);
  assign is_sweep = (stage4_op == OP_SWEEP);

  assign highest_sum = {1'b0, depth_in} + 21'(stage4_sum[63:48]);
  assign highest = highest_sum[20] ? DEPTH_MAX : highest_sum[19:0];
  // Two's complement sum, so bit 21 is the sign and bit 20 the ceiling
  assign final_sum = {2'b00, depth_in} + {{5{stage4_net[16]}}, stage4_net};

  always_comb begin
    if (final_sum[21]) begin
      final_depth = '0;
    end else if (final_sum[20]) begin
      final_depth = DEPTH_MAX;
    end else begin
      final_depth = final_sum[19:0];
    end
  end

  // The peak compare is taken from the sources as one three-input sum, in
  // parallel with the highest depth, so no compare follows the adder.
  assign peak_margin = {2'b00, peak_in} - {2'b00, depth_in} - 22'(stage4_sum[63:48]);
  assign peak_max = (signed'(peak_margin) < 0) ? highest : peak_in;

  // A record with bad parity counts as depth 0 and peak 0, from which the
  // results only depend on the entry, so they are selected last.
  assign zero_final = stage4_net[16] ? '0 : 20'(stage4_net[15:0]);

  always_comb begin
    if (parity_error) begin
      next_depth = zero_final;
      next_peak = 20'(stage4_sum[63:48]);
      next_aux = 20'(stage4_sum[63:48]);
    end else begin
      next_depth = final_depth;
      if (is_update) begin
        next_peak = peak_max;
        next_aux = highest;
      end else if (is_sweep) begin
        next_peak = depth_in;
        next_aux = peak_in;
      end else begin
        next_peak = peak_in;
        next_aux = highest;
      end
    end
  end

  // Bins of the prefix depths
  logic [19:0] bin_base;
  logic [15:0] next_bin;

  assign bin_base = parity_error ? '0 : depth_in;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      next_bin[4*i +: 4] = depth_bin({1'b0, bin_base} + 21'(stage4_sum[16*i +: 16]));
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s5_op <= stage4_op;
    stage5_local <= stage4_local;
    s5_near <= stage4_near;
    s5_depth <= next_depth;
    s5_peak <= next_peak;
    s5_aux <= next_aux;
    s5_profile <= (stage4_op == OP_SET_PROFILE) ? stage4_profile : profile_in;
    s5_flag <= flag_in & ~parity_error;
    s5_parity_error <= parity_error;
    s5_underflow <= is_update & (parity_error ? stage4_net[16] : final_sum[21]);
    s5_overflow <= is_update & ~parity_error & highest_sum[20];
    s5_bin <= next_bin;
    s5_mask <= stage4_mask;
  end

  assign stage5_update = stage5_valid & (s5_op == OP_UPDATE);

  // Stage 6: marks, events and flag
  logic        flag_before;
  logic        high_event;
  logic        flag_high;
  logic        low_event;
  logic        flag_after;
  logic [62:0] record;
  logic        parity;
  logic [10:0] queue;
  logic        inject;
  logic        inject_done;

  assign profile_index = s5_profile;
  assign queue = {stage5_local, BANK_BITS'(BANK)};

  assign flag_before = s5_near ? s6_flag : s5_flag;
  assign high_event = stage5_update & ~flag_before & (s5_aux >= profile_high);
  assign flag_high = flag_before | high_event;
  assign low_event = stage5_update & flag_high & (s5_depth <= profile_low);
  assign flag_after = (s5_op == OP_SET_PROFILE) ? 1'b0 : (flag_high & ~low_event);

  assign event_push_first = high_event | low_event;
  assign event_first = {stage5_local, high_event, high_event ? s5_aux : s5_depth};
  assign event_push_second = high_event & low_event;
  assign event_second = {stage5_local, 1'b0, s5_depth};

  // Write-back with parity; only the flag is late, so it is added last
  assign record = {18'b0, flag_after, s5_profile, s5_peak, s5_depth};
  assign parity = (^{s5_profile, s5_peak, s5_depth}) ^ flag_after;
  assign inject = stage5_valid & parity_inject_armed & ~inject_done & (queue == parity_inject_queue);

  assign write_enable = stage5_valid;
  assign write_queue = stage5_local;
  assign write_data = {parity ^ inject, record};

  // Histogram request
  assign hreq_push = stage5_update & (|s5_mask);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hreq_valid <= 1'b0;
    end else begin
      hreq_valid <= hreq_push;
    end
  end

  always_ff @(posedge core_clk) begin
    hreq_port <= queue[10:5];
    hreq_bin <= s5_bin;
    hreq_mask <= s5_mask;
  end

  // Stage 6 register, results and status
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sweep_result_valid <= 1'b0;
      record_result_valid <= 1'b0;
      underflow_pulse <= 1'b0;
      overflow_pulse <= 1'b0;
      parity_error_pulse <= 1'b0;
      parity_inject_taken <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      sweep_result_valid <= stage5_valid & (s5_op == OP_SWEEP);
      record_result_valid <= stage5_valid & (s5_op != OP_UPDATE) & (s5_op != OP_SWEEP);
      underflow_pulse <= stage5_valid & s5_underflow;
      overflow_pulse <= stage5_valid & s5_overflow;
      parity_error_pulse <= stage5_valid & s5_parity_error;
      parity_inject_taken <= inject;
      inject_done <= parity_inject_armed & (inject_done | inject);
    end
  end

  always_ff @(posedge core_clk) begin
    s6_local <= stage5_local;
    s6_depth <= s5_depth;
    s6_peak <= s5_peak;
    s6_aux <= s5_aux;
    s6_profile <= s5_profile;
    s6_flag <= flag_after;
    s6_parity <= parity;
  end

  assign parity_error_queue = {s6_local, BANK_BITS'(BANK)};
  assign sweep_result_data = {8'b0, s6_local, BANK_BITS'(BANK), s6_flag, s6_profile, s6_aux, s6_depth};
  assign record_result_data = {s6_parity, 18'b0, s6_flag, s6_profile, s6_peak, s6_depth};

endmodule
