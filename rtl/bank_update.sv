// Read-modify-write unit of one queue bank, stages 5 and 6
//
// Stage 5 takes the record from the stage 5 register, the stage 6 register or
// the macro read data, as selected a cycle early by the queue compares of the
// slot and registered one-hot. It computes the highest and final depth, the new peak and the bins of
// the prefix depths from the record as read, and in parallel the same results
// from the zero record, which only depend on the entry; the parity check picks
// one of the two at the end. The marks of the record's profile are looked up
// here too and registered. Stage 6 raises the high and low events, settles the
// flag, adds the parity and drives the macro write port, so the write lands at
// the edge that ends stage 6. The flag of the update one ahead is only known in
// stage 6, so it is forwarded there.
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
  input  logic                  stage4_from_far,
  input  logic                  stage4_from_memory,
  input  logic [63:0]           stage4_sum,
  input  logic [16:0]           stage4_net,
  input  logic [3:0]            stage4_mask,
  input  logic [3:0]            stage4_profile,
  input  logic [63:0]           read_data,

  output logic                  stage5_valid,
  output logic                  stage5_update,
  output logic [LOCAL_BITS-1:0] stage5_local,

  // Profile marks of the record in stage 5, registered for stage 6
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

  // Sum of two 22-bit words with Kogge-Stone carries
  function automatic logic [21:0] fast_sum(input logic [21:0] left, input logic [21:0] right,
                                           input logic carry_in);
    logic [21:0] generated;
    logic [21:0] propagated;

    generated = left & right;
    propagated = left ^ right;
    generated[0] = generated[0] | (propagated[0] & carry_in);
    for (int span = 1; span < 22; span = span * 2) begin
      for (int bit_index = 21; bit_index >= span; bit_index--) begin
        generated[bit_index] = generated[bit_index] | (propagated[bit_index] & generated[bit_index - span]);
        propagated[bit_index] = propagated[bit_index] & propagated[bit_index - span];
      end
    end
    fast_sum = left ^ right ^ {generated[20:0], carry_in};
  endfunction

  // Bits [k] of the result: some bit at k or above is set
  function automatic logic [19:0] upper_any(input logic [19:0] value);
    upper_any = value;
    for (int span = 1; span < 20; span = span * 2) begin
      for (int bit_index = 0; bit_index < 20 - span; bit_index++) begin
        upper_any[bit_index] = upper_any[bit_index] | upper_any[bit_index + span];
      end
    end
  endfunction

  // Carries into bits 0 to 14 of a 14-bit sum, as a Kogge-Stone tree
  function automatic logic [14:0] low_carries(input logic [13:0] left, input logic [13:0] right);
    logic [13:0] generated;
    logic [13:0] propagated;

    generated = left & right;
    propagated = left | right;
    for (int span = 1; span < 14; span = span * 2) begin
      for (int bit_index = 13; bit_index >= span; bit_index--) begin
        generated[bit_index] = generated[bit_index] | (propagated[bit_index] & generated[bit_index - span]);
        propagated[bit_index] = propagated[bit_index] & propagated[bit_index - span];
      end
    end
    low_carries = {generated, 1'b0};
  endfunction

  // Bin from the thermometer code above[k] = (depth >= 2^k), k = 0..14
  function automatic logic [3:0] thermometer_bin(input logic [14:0] above);
    thermometer_bin[3] = above[7];
    thermometer_bin[2] = (above[3] & ~above[7]) | above[11];
    thermometer_bin[1] = (above[1] & ~above[3]) | (above[5] & ~above[7]) | (above[9] & ~above[11]) | above[13];
    thermometer_bin[0] = above[14];
    for (int k = 0; k < 14; k = k + 2) begin
      thermometer_bin[0] = thermometer_bin[0] | (above[k] & ~above[k + 1]);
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
  logic [19:0]           s5_high_mark;
  logic [19:0]           s5_low_mark;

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
  assign from_far = stage4_from_far;
  assign from_memory = stage4_from_memory;

  assign depth_in = (s5_depth & {20{from_near}}) | (s6_depth & {20{from_far}}) | (read_data[19:0] & {20{from_memory}});
  assign peak_in = (s5_peak & {20{from_near}}) | (s6_peak & {20{from_far}}) | (read_data[39:20] & {20{from_memory}});
  assign profile_in = (s5_profile & {4{from_near}}) | (s6_profile & {4{from_far}}) | (read_data[43:40] & {4{from_memory}});
  assign flag_in = (s6_flag & from_far) | (read_data[44] & from_memory);
  assign parity_error = from_memory & (^read_data);

  assign profile_index = profile_in;

  // Entry terms; operations add nothing, so their depth passes unchanged
  logic        is_update;
  logic        is_sweep;
  logic [15:0] enqueue_sum;
  logic [16:0] net;

  assign is_update = (stage4_op == OP_UPDATE);
  assign is_sweep = (stage4_op == OP_SWEEP);
  assign enqueue_sum = stage4_sum[63:48] & {16{is_update}};
  assign net = stage4_net & {17{is_update}};

  // Depth arithmetic on the record as read
  logic [20:0] highest_sum;
  logic [19:0] highest;
  logic [21:0] final_sum;
  logic [19:0] final_depth;
  logic [21:0] peak_margin;
  logic [19:0] peak_max;
  logic [19:0] read_peak;
  logic [19:0] read_aux;
  logic [21:0] highest_wide;
  logic        unused_highest_wide;

  assign highest_wide = fast_sum({2'b00, depth_in}, 22'(enqueue_sum), 1'b0);
  assign highest_sum = highest_wide[20:0];
  assign unused_highest_wide = highest_wide[21];
  assign highest = highest_sum[20] ? DEPTH_MAX : highest_sum[19:0];
  // Two's complement sum, so bit 21 is the sign and bit 20 the ceiling
  assign final_sum = fast_sum({2'b00, depth_in}, {{5{net[16]}}, net}, 1'b0);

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
  // parallel with the highest depth, so no compare follows the adder. The
  // operands P, ~d and ~E are reduced by one carry-save row, and the two
  // increments go in as the free carry bit and the carry in.
  logic [21:0] margin_left;
  logic [21:0] margin_right;
  logic [21:0] margin_carry;

  assign margin_left = {2'b00, peak_in};
  assign margin_right = ~{2'b00, depth_in};
  assign margin_carry = ~22'(enqueue_sum);
  assign peak_margin = fast_sum(margin_left ^ margin_right ^ margin_carry,
                                {(margin_left[20:0] & margin_right[20:0]) | (margin_left[20:0] & margin_carry[20:0])
                                 | (margin_right[20:0] & margin_carry[20:0]), 1'b1}, 1'b1);
  assign peak_max = (signed'(peak_margin) < 0) ? highest : peak_in;

  always_comb begin
    if (is_update) begin
      read_peak = peak_max;
      read_aux = highest;
    end else if (is_sweep) begin
      read_peak = depth_in;
      read_aux = peak_in;
    end else begin
      read_peak = peak_in;
      read_aux = highest;
    end
  end

  // The same results from the zero record
  logic [19:0] zero_final;
  logic [19:0] zero_highest;

  assign zero_final = net[16] ? '0 : 20'(net[15:0]);
  assign zero_highest = 20'(enqueue_sum);

  // Bins of the prefix depths. The bin of a depth is the number of powers 2^j
  // (j = 0..14) it reaches, and d + s >= 2^j holds exactly when d or s has a
  // bit at j or above or the low j bits carry, so no sum is formed.
  logic [14:0] depth_upper;
  logic [15:0] read_bin;
  logic [15:0] zero_bin;

  assign depth_upper = 15'(upper_any(depth_in));

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [14:0] sum_upper;
      logic [14:0] carry;

      sum_upper = 15'(upper_any(20'(stage4_sum[16*i +: 16])));
      carry = low_carries(depth_in[13:0], stage4_sum[16*i +: 14]);
      read_bin[4*i +: 4] = thermometer_bin(depth_upper | sum_upper | carry);
      zero_bin[4*i +: 4] = thermometer_bin(sum_upper);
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
    s5_depth <= parity_error ? zero_final : final_depth;
    s5_peak <= parity_error ? zero_highest : read_peak;
    s5_aux <= parity_error ? zero_highest : read_aux;
    s5_profile <= (stage4_op == OP_SET_PROFILE) ? stage4_profile : profile_in;
    s5_flag <= flag_in & ~parity_error;
    s5_parity_error <= parity_error;
    s5_underflow <= is_update & (parity_error ? net[16] : final_sum[21]);
    s5_overflow <= is_update & ~parity_error & highest_sum[20];
    s5_bin <= parity_error ? zero_bin : read_bin;
    s5_mask <= stage4_mask;
    s5_high_mark <= profile_high;
    s5_low_mark <= profile_low;
  end

  assign stage5_update = stage5_valid & (s5_op == OP_UPDATE);

  // Stage 6: events and flag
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

  assign queue = {stage5_local, BANK_BITS'(BANK)};

  assign flag_before = s5_near ? s6_flag : s5_flag;
  assign high_event = stage5_update & ~flag_before & (s5_aux >= s5_high_mark);
  assign flag_high = flag_before | high_event;
  assign low_event = stage5_update & flag_high & (s5_depth <= s5_low_mark);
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
