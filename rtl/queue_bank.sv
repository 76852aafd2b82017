// One queue bank: staging queue, slot, record memory, update unit and event FIFO
//
// The slot takes a record operation, else a sweep operation, else the oldest
// staging entry, and drives the macro read address. A staging entry is issued
// only while the event FIFO and the histogram request FIFO have room for every
// update in flight, so nothing stalls past the slot. The initialization pass
// owns the write port and holds the slot while it runs.
module queue_bank #(
  parameter int BANK = 0,
  parameter int BANKS = 16,
  parameter int STAGING_DEPTH = 6,
  parameter int EVENT_FIFO_DEPTH = 8,
  parameter int HIST_FIFO_DEPTH = 6,
  parameter int CANDIDATES = 16,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int LOCAL_BITS = 11 - BANK_BITS
) (
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  test_enable,

  input  logic                                  init_active,
  input  logic [6:0]                            init_row,
  input  logic                                  init_done,

  // Grant stage
  input  logic [CANDIDATES*LOCAL_BITS-1:0]      candidate_local,
  input  logic [CANDIDATES*56-1:0]              candidate_length,
  input  logic [CANDIDATES*3-1:0]               candidate_enqueues,
  input  logic [CANDIDATES*16-1:0]              candidate_dequeue_sum,
  input  logic [CANDIDATES*3-1:0]               candidate_dequeues,
  input  logic [2*CANDIDATES-1:0]               port_select,
  input  logic [1:0]                            port_valid,
  output logic [1:0]                            credit_return,

  // Sweep operations
  input  logic                                  sweep_valid,
  output logic                                  sweep_ready,
  input  logic [10:0]                           sweep_queue,
  output logic                                  sweep_result_valid,
  output logic [63:0]                           sweep_result_data,

  // Record operations
  input  logic                                  record_valid,
  output logic                                  record_ready,
  input  logic [1:0]                            record_op,
  input  logic [10:0]                           record_queue,
  input  logic [3:0]                            record_profile,
  output logic                                  record_result_valid,
  output logic [63:0]                           record_result_data,

  // Profile marks
  output logic [3:0]                            profile_index,
  input  logic [19:0]                           profile_high,
  input  logic [19:0]                           profile_low,

  // Status
  input  logic                                  parity_inject_armed,
  input  logic [10:0]                           parity_inject_queue,
  output logic                                  parity_inject_taken,
  output logic                                  underflow_pulse,
  output logic                                  overflow_pulse,
  output logic                                  parity_error_pulse,
  output logic [10:0]                           parity_error_queue,

  // Histogram requests
  output logic                                  hreq_valid,
  output logic [5:0]                            hreq_port,
  output logic [15:0]                           hreq_bin,
  output logic [3:0]                            hreq_mask,
  input  logic                                  hreq_pop,

  // Events, word is {queue, high, depth}
  output logic                                  event_valid,
  output logic [31:0]                           event_data,
  input  logic                                  event_pop
);

  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_READ_RECORD = 2'd1;
  localparam logic [1:0] OP_SET_PROFILE = 2'd2;
  localparam logic [1:0] OP_SWEEP = 2'd3;
  localparam int EVENT_BITS = LOCAL_BITS + 21;
  localparam int EVENT_COUNT_BITS = $clog2(EVENT_FIFO_DEPTH + 1);
  localparam int HIST_COUNT_BITS = $clog2(HIST_FIFO_DEPTH + 1);

  // Sum of two 17-bit words with Kogge-Stone carries
  function automatic logic [16:0] fast_sum(input logic [16:0] left, input logic [16:0] right);
    logic [16:0] generated;
    logic [16:0] propagated;

    generated = left & right;
    propagated = left ^ right;
    for (int span = 1; span < 17; span = span * 2) begin
      for (int bit_index = 16; bit_index >= span; bit_index--) begin
        generated[bit_index] = generated[bit_index] | (propagated[bit_index] & generated[bit_index - span]);
        propagated[bit_index] = propagated[bit_index] & propagated[bit_index - span];
      end
    end
    fast_sum = left ^ right ^ {generated[15:0], 1'b0};
  endfunction

  // One carry-save row: the sum and the carry, already shifted
  function automatic logic [33:0] carry_save(input logic [16:0] first, input logic [16:0] second,
                                             input logic [16:0] third);
    logic [15:0] majority;

    majority = (first[15:0] & second[15:0]) | (first[15:0] & third[15:0]) | (second[15:0] & third[15:0]);
    carry_save = {first ^ second ^ third, majority, 1'b0};
  endfunction

  // Staging queue
  logic                  head_valid;
  logic [LOCAL_BITS-1:0] head_local;
  logic [55:0]           head_length;
  logic [2:0]            head_enqueues;
  logic [15:0]           head_dequeue_sum;
  logic                  issue;

  staging_queue #(
    .DEPTH      (STAGING_DEPTH),
    .CANDIDATES (CANDIDATES),
    .LOCAL_BITS (LOCAL_BITS)
  ) staging (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .test_enable           (test_enable),
    .candidate_local       (candidate_local),
    .candidate_length      (candidate_length),
    .candidate_enqueues    (candidate_enqueues),
    .candidate_dequeue_sum (candidate_dequeue_sum),
    .candidate_dequeues    (candidate_dequeues),
    .port_select           (port_select),
    .port_valid            (port_valid),
    .issue                 (issue),
    .head_valid            (head_valid),
    .head_local            (head_local),
    .head_length           (head_length),
    .head_enqueues         (head_enqueues),
    .head_dequeue_sum      (head_dequeue_sum),
    .credit_return         (credit_return)
  );

  // Operation handshakes; a record operation wins the slot over a sweep
  logic op_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= init_done;
    end
  end

  // Both queue buses are shared, so the bank bits carry nothing here
  logic [2*BANK_BITS-1:0] unused_queue_bank;

  assign unused_queue_bank = {sweep_queue[BANK_BITS-1:0], record_queue[BANK_BITS-1:0]};
  assign record_ready = op_ready;
  assign sweep_ready = op_ready & ~record_valid;

  // Room for the updates in flight
  logic                        stage4_valid;
  logic [1:0]                  stage4_op;
  logic [LOCAL_BITS-1:0]       stage4_local;
  logic                        stage5_valid;
  logic                        stage5_update;
  logic [LOCAL_BITS-1:0]       stage5_local;
  logic [EVENT_COUNT_BITS-1:0] event_count;
  logic [HIST_COUNT_BITS-1:0]  hist_used;
  logic                        hreq_push;
  logic [2:0]                  in_flight;
  logic                        room;

  assign in_flight = 3'd1 + 3'(stage4_valid & (stage4_op == OP_UPDATE)) + 3'(stage5_update);
  assign room = ((EVENT_COUNT_BITS + 2)'(EVENT_FIFO_DEPTH) - (EVENT_COUNT_BITS + 2)'(event_count)
                 >= (EVENT_COUNT_BITS + 2)'({in_flight, 1'b0}))
              & ((HIST_COUNT_BITS + 2)'(HIST_FIFO_DEPTH) - (HIST_COUNT_BITS + 2)'(hist_used)
                 >= (HIST_COUNT_BITS + 2)'(in_flight));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hist_used <= '0;
    end else begin
      hist_used <= hist_used + HIST_COUNT_BITS'(hreq_push) - HIST_COUNT_BITS'(hreq_pop);
    end
  end

  // Slot
  logic                  take_record;
  logic                  take_sweep;
  logic                  slot_valid;
  logic [1:0]            slot_op;
  logic [LOCAL_BITS-1:0] slot_local;
  logic [63:0]           slot_sum;
  logic [16:0]           slot_net;
  logic [3:0]            slot_mask;

  assign take_record = record_valid & record_ready;
  assign take_sweep = sweep_valid & sweep_ready;
  assign issue = head_valid & ~init_active & ~take_record & ~take_sweep & room;
  assign slot_valid = take_record | take_sweep | issue;

  always_comb begin
    if (take_record) begin
      slot_op = (record_op == OP_SET_PROFILE) ? OP_SET_PROFILE : OP_READ_RECORD;
      slot_local = record_queue[10:BANK_BITS];
    end else if (take_sweep) begin
      slot_op = OP_SWEEP;
      slot_local = sweep_queue[10:BANK_BITS];
    end else begin
      slot_op = OP_UPDATE;
      slot_local = head_local;
    end
  end

  // Prefix sums of the enqueue lengths from carry-save rows, each with one
  // carry tree, so no sum waits on the one before it. The net adds ~D and the
  // one in the free carry bit. Operations read the sums too, and the update
  // unit drops them by the registered operation, which keeps the slot select
  // out of the sums.
  logic [3:0][16:0] length;
  logic [33:0]      third_row;
  logic [33:0]      fourth_row;
  logic [33:0]      net_row;
  logic [16:0]      second_sum;
  logic [16:0]      third_sum;
  logic [16:0]      fourth_sum;
  logic             unused_sum_bits;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      length[i] = 17'(head_length[14*i +: 14]);
    end
    third_row = carry_save(length[0], length[1], length[2]);
    fourth_row = carry_save(third_row[33:17], third_row[16:0], length[3]);
    net_row = carry_save(fourth_row[33:17], fourth_row[16:0], ~17'(head_dequeue_sum));
    second_sum = fast_sum(length[0], length[1]);
    third_sum = fast_sum(third_row[33:17], third_row[16:0]);
    fourth_sum = fast_sum(fourth_row[33:17], fourth_row[16:0]);
    slot_sum[15:0] = length[0][15:0];
    slot_sum[31:16] = second_sum[15:0];
    slot_sum[47:32] = third_sum[15:0];
    slot_sum[63:48] = fourth_sum[15:0];
    slot_net = fast_sum(net_row[33:17], net_row[16:0] | 17'd1);
    unused_sum_bits = length[0][16] ^ second_sum[16] ^ third_sum[16] ^ fourth_sum[16];
    for (int i = 0; i < 4; i++) begin
      slot_mask[i] = (slot_op == OP_UPDATE) & (3'(i) < head_enqueues);
    end
  end

  // Stage 4 register with the forward selects of stage 5
  logic             stage4_near;
  logic             stage4_from_far;
  logic             stage4_from_memory;
  logic             near_next;
  logic             far_next;
  logic [63:0]      stage4_sum;
  logic [16:0]      stage4_net;
  logic [3:0]       stage4_mask;
  logic [3:0]       stage4_profile;

  assign near_next = stage4_valid & (stage4_local == slot_local);
  assign far_next = stage5_valid & (stage5_local == slot_local);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= slot_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage4_op <= slot_op;
    stage4_local <= slot_local;
    stage4_near <= near_next;
    stage4_from_far <= ~near_next & far_next;
    stage4_from_memory <= ~near_next & ~far_next;
    stage4_sum <= slot_sum;
    stage4_net <= slot_net;
    stage4_mask <= slot_mask;
    stage4_profile <= record_profile;
  end

  // Record memory
  logic [63:0]           read_data;
  logic                  update_write;
  logic [LOCAL_BITS-1:0] update_queue;
  logic [63:0]           update_data;

  queue_memory #(
    .LOCAL_BITS (LOCAL_BITS)
  ) memory (
    .clk          (core_clk),
    .read_enable  (slot_valid),
    .read_queue   (slot_local),
    .read_data    (read_data),
    .write_enable (init_active | update_write),
    .write_all    (init_active),
    .write_queue  (init_active ? (LOCAL_BITS'(init_row) << (LOCAL_BITS - 7)) : update_queue),
    .write_data   (init_active ? 64'd0 : update_data)
  );

  // Update unit
  logic                  event_push_first;
  logic [EVENT_BITS-1:0] event_first;
  logic                  event_push_second;
  logic [EVENT_BITS-1:0] event_second;

  bank_update #(
    .BANK  (BANK),
    .BANKS (BANKS)
  ) update (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .stage4_valid        (stage4_valid),
    .stage4_op           (stage4_op),
    .stage4_local        (stage4_local),
    .stage4_near         (stage4_near),
    .stage4_from_far     (stage4_from_far),
    .stage4_from_memory  (stage4_from_memory),
    .stage4_sum          (stage4_sum),
    .stage4_net          (stage4_net),
    .stage4_mask         (stage4_mask),
    .stage4_profile      (stage4_profile),
    .read_data           (read_data),
    .stage5_valid        (stage5_valid),
    .stage5_update       (stage5_update),
    .stage5_local        (stage5_local),
    .profile_index       (profile_index),
    .profile_high        (profile_high),
    .profile_low         (profile_low),
    .write_enable        (update_write),
    .write_queue         (update_queue),
    .write_data          (update_data),
    .parity_inject_armed (parity_inject_armed),
    .parity_inject_queue (parity_inject_queue),
    .parity_inject_taken (parity_inject_taken),
    .event_push_first    (event_push_first),
    .event_first         (event_first),
    .event_push_second   (event_push_second),
    .event_second        (event_second),
    .hreq_push           (hreq_push),
    .hreq_valid          (hreq_valid),
    .hreq_port           (hreq_port),
    .hreq_bin            (hreq_bin),
    .hreq_mask           (hreq_mask),
    .sweep_result_valid  (sweep_result_valid),
    .sweep_result_data   (sweep_result_data),
    .record_result_valid (record_result_valid),
    .record_result_data  (record_result_data),
    .underflow_pulse     (underflow_pulse),
    .overflow_pulse      (overflow_pulse),
    .parity_error_pulse  (parity_error_pulse),
    .parity_error_queue  (parity_error_queue)
  );

  // Event FIFO
  logic [EVENT_BITS-1:0] event_head;

  event_fifo #(
    .DEPTH (EVENT_FIFO_DEPTH),
    .WIDTH (EVENT_BITS)
  ) events (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .test_enable (test_enable),
    .push_first  (event_push_first),
    .data_first  (event_first),
    .push_second (event_push_second),
    .data_second (event_second),
    .head_valid  (event_valid),
    .head_data   (event_head),
    .pop         (event_pop),
    .count       (event_count)
  );

  assign event_data = {event_head[EVENT_BITS-1:21], BANK_BITS'(BANK), event_head[20:0]};

endmodule
