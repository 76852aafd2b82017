// Formal harness of the staging queue merges
//
// Each written group is applied at once, in port order, to a group shadow of
// its queue, and each issued entry to an entry shadow. In every cycle the
// entry shadow, advanced over the waiting entries of its queue in ring order,
// must equal the group shadow in depth, peak, flag and enqueue lane count,
// which is what makes merging exact. The marks are fixed per queue with high
// above low and the records start in a state the rule can reach. The shadows
// are SHADOW_BITS wide, which is exact while depths stay below the ceiling.
module staging_merge_check #(
  parameter int DEPTH = 6,
  parameter int LENGTH_BITS = 1,
  parameter int SHADOW_BITS = 7
) (
  input  logic                       core_clk,

  // Tracked queues and their fixed marks and first records
  input  logic [1:0][6:0]            tracked_queue,
  input  logic [1:0][SHADOW_BITS-1:0] high_mark,
  input  logic [1:0][SHADOW_BITS-1:0] low_mark,
  input  logic [1:0][SHADOW_BITS-1:0] start_depth,
  input  logic [1:0][SHADOW_BITS-1:0] start_peak,
  input  logic [1:0]                 start_flag,

  // Two candidate groups and the two grant ports
  input  logic [1:0][6:0]            candidate_local,
  input  logic [1:0][3:0][13:0]      candidate_length,
  input  logic [1:0][2:0]            candidate_enqueues,
  input  logic [1:0][15:0]           candidate_dequeue_sum,
  input  logic [1:0][2:0]            candidate_dequeues,
  input  logic [1:0][1:0]            port_select,
  input  logic [1:0]                 port_valid,

  input  logic                       issue
);

  localparam int W = SHADOW_BITS;

  typedef struct packed {
    logic [W-1:0] depth;
    logic [W-1:0] peak;
    logic        flag;
    logic [7:0]  lanes;
  } shadow_t;

  // Update rule on depth, peak and flag, below the ceiling
  function automatic shadow_t apply_update(input shadow_t record, input logic [2:0] enqueues,
                                           input logic [55:0] length, input logic [15:0] dequeue_sum,
                                           input logic [W-1:0] high, input logic [W-1:0] low);
    shadow_t      next;
    logic [W-1:0] highest;
    logic [W+1:0] net;
    logic [W-1:0] final_depth;

    highest = record.depth;
    for (int lane = 0; lane < 4; lane++) begin
      if (3'(lane) < enqueues) begin
        highest = highest + W'(length[14*lane +: LENGTH_BITS]);
      end
    end
    net = (W+2)'(highest) - (W+2)'(dequeue_sum[LENGTH_BITS+1:0]);
    final_depth = net[W+1] ? '0 : net[W-1:0];

    next = record;
    next.depth = final_depth;
    if (highest > record.peak) begin
      next.peak = highest;
    end
    if (~record.flag & (highest >= high)) begin
      next.flag = 1'b1;
    end
    if (next.flag & (final_depth <= low)) begin
      next.flag = 1'b0;
    end
    next.lanes = record.lanes + 8'(enqueues);
    apply_update = next;
  endfunction

  logic started = 1'b0;
  logic core_reset;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  assign core_reset = ~started;

  // Design under test
  logic        head_valid;
  logic [6:0]  head_local;
  logic [55:0] head_length;
  logic [2:0]  head_enqueues;
  logic [15:0] head_dequeue_sum;
  logic [1:0]  credit_return;

  staging_queue #(
    .DEPTH      (DEPTH),
    .CANDIDATES (2),
    .LOCAL_BITS (7)
  ) staging (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .test_enable           (1'b0),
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

  // Groups as the lane merge builds them, on the tracked queues
  logic [1:0][6:0] tracked_last;
  logic [1:0][W-1:0] high_last;
  logic [1:0][W-1:0] low_last;

  always_ff @(posedge core_clk) begin
    tracked_last <= tracked_queue;
    high_last <= high_mark;
    low_last <= low_mark;
  end

  always_comb begin
    if (started) begin
      assume (tracked_queue == tracked_last);
      assume (high_mark == high_last);
      assume (low_mark == low_last);
    end
    assume (tracked_queue[0] != tracked_queue[1]);
    for (int q = 0; q < 2; q++) begin
      assume (high_mark[q] > low_mark[q]);
    end
    for (int c = 0; c < 2; c++) begin
      assume ((candidate_local[c] == tracked_queue[0]) | (candidate_local[c] == tracked_queue[1]));
      assume (candidate_enqueues[c] <= 3'd4);
      assume (candidate_dequeues[c] <= 3'd4);
      assume ((candidate_enqueues[c] != 3'd0) | (candidate_dequeues[c] != 3'd0));
      assume (candidate_dequeue_sum[c] <= 16'(candidate_dequeues[c]) * 16'((1 << LENGTH_BITS) - 1));
      for (int lane = 0; lane < 4; lane++) begin
        assume (candidate_length[c][lane] < 14'(1 << LENGTH_BITS));
        if (3'(lane) >= candidate_enqueues[c]) begin
          assume (candidate_length[c][lane] == '0);
        end
      end
    end
  end

  // Grants as the grant stage makes them: port 1 only with port 0, one
  // candidate each, never the same one twice, within the credits
  logic [2:0] credit = 3'(DEPTH);
  logic [1:0] granted;

  assign granted = 2'(port_valid[0]) + 2'(port_valid[1]);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credit <= 3'(DEPTH);
    end else begin
      credit <= credit - 3'(granted) + 3'(credit_return);
    end
  end

  always_comb begin
    assume (~port_valid[1] | port_valid[0]);
    assume ((port_select[0] & port_select[1]) == '0);
    for (int p = 0; p < 2; p++) begin
      assume (port_select[p] != 2'b11);
      assume (~port_valid[p] | (port_select[p] != '0));
    end
    assume (3'(granted) <= credit);
    assume (~issue | head_valid);
    if (~started) begin
      assume (port_valid == '0);
      assume (~issue);
    end
  end

  // Selected groups
  logic [1:0][6:0]       in_local;
  logic [1:0][3:0][13:0] in_length;
  logic [1:0][2:0]       in_enqueues;
  logic [1:0][15:0]      in_dequeue_sum;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      in_local[p] = '0;
      in_length[p] = '0;
      in_enqueues[p] = '0;
      in_dequeue_sum[p] = '0;
      for (int c = 0; c < 2; c++) begin
        if (port_select[p][c]) begin
          in_local[p] = candidate_local[c];
          in_length[p] = candidate_length[c];
          in_enqueues[p] = candidate_enqueues[c];
          in_dequeue_sum[p] = candidate_dequeue_sum[c];
        end
      end
    end
  end

  // Group shadows and entry shadows
  shadow_t [1:0] group_shadow;
  shadow_t [1:0] entry_shadow;
  shadow_t [1:0] group_next;
  shadow_t [1:0] entry_next;

  always_comb begin
    group_next = group_shadow;
    entry_next = entry_shadow;
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 2; q++) begin
        if (port_valid[p] & (in_local[p] == tracked_queue[q])) begin
          group_next[q] = apply_update(group_next[q], in_enqueues[p], in_length[p], in_dequeue_sum[p],
                                       high_mark[q], low_mark[q]);
        end
      end
    end
    for (int q = 0; q < 2; q++) begin
      if (issue & (head_local == tracked_queue[q])) begin
        entry_next[q] = apply_update(entry_shadow[q], head_enqueues, head_length, head_dequeue_sum,
                                     high_mark[q], low_mark[q]);
      end
    end
  end

  // The first records are free but reachable
  always_comb begin
    if (~started) begin
      for (int q = 0; q < 2; q++) begin
        assume (start_depth[q] < W'(1 << (W - 1)));
        assume (start_flag[q] ? (start_depth[q] > low_mark[q]) : (start_depth[q] < high_mark[q]));
      end
    end
  end

  logic [1:0] first_flag;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      first_flag <= start_flag;
      for (int q = 0; q < 2; q++) begin
        group_shadow[q] <= {start_depth[q], start_peak[q], start_flag[q], 8'd0};
        entry_shadow[q] <= {start_depth[q], start_peak[q], start_flag[q], 8'd0};
      end
    end else begin
      group_shadow <= group_next;
      entry_shadow <= entry_next;
    end
  end

  // Entry shadows advanced over the waiting entries
  logic [1:0]    drained;
  logic [3:0]    entries_used;
  shadow_t [1:0] entry_ahead;
  logic          reachable;

  function automatic logic consistent(input shadow_t record, input logic [W-1:0] high, input logic [W-1:0] low);
    consistent = record.flag ? (record.depth > low) : (record.depth < high);
  endfunction

  always_comb begin
    logic [2:0]  slot;
    logic        valid;
    logic [6:0]  queue;
    logic [2:0]  enqueues;
    logic [55:0] length;
    logic [15:0] dequeue_sum;

    drained = '1;
    entries_used = '0;
    entry_ahead = entry_shadow;
    reachable = consistent(entry_shadow[0], high_mark[0], low_mark[0])
              & consistent(entry_shadow[1], high_mark[1], low_mark[1]);
    for (int j = 0; j < DEPTH; j++) begin
      entries_used = entries_used + 4'(staging.entry_valid[j]);
    end
    for (int age = 0; age < DEPTH; age++) begin
      slot = (4'(staging.head) + 4'(age) >= 4'(DEPTH)) ? 3'(4'(staging.head) + 4'(age) - 4'(DEPTH))
                                                      : 3'(4'(staging.head) + 4'(age));
      valid = 1'b0;
      queue = '0;
      enqueues = '0;
      length = '0;
      dequeue_sum = '0;
      for (int j = 0; j < DEPTH; j++) begin
        if (slot == 3'(j)) begin
          valid = staging.entry_valid[j];
          queue = staging.entry_local[j];
          enqueues = staging.entry_enqueues[j];
          length = staging.entry_length[j];
          dequeue_sum = staging.entry_dequeue_sum[j];
        end
      end
      for (int q = 0; q < 2; q++) begin
        if (valid & (queue == tracked_queue[q])) begin
          drained[q] = 1'b0;
          entry_ahead[q] = apply_update(entry_ahead[q], enqueues, length, dequeue_sum, high_mark[q], low_mark[q]);
          reachable = reachable & consistent(entry_ahead[q], high_mark[q], low_mark[q]);
        end
      end
    end
  end

  // Checks; the flag against the marks is the invariant that merging relies on
  always_comb begin
    if (started) begin
      assert (reachable);
      for (int q = 0; q < 2; q++) begin
        assert (entry_ahead[q] == group_shadow[q]);
        assert (group_shadow[q].depth < W'((1 << W) - 16));
      end
      assert (4'(credit) + 4'(credit_return) + entries_used == 4'(DEPTH));
      assert (head_valid == (entries_used != '0));
      if (head_valid) begin
        assert (head_enqueues <= 3'd4);
        assert (head_dequeue_sum <= 16'(4 * ((1 << LENGTH_BITS) - 1)));
        for (int lane = 0; lane < 4; lane++) begin
          assert (head_length[14*lane +: 14] < 14'(1 << LENGTH_BITS));
          if (3'(lane) >= head_enqueues) begin
            assert (head_length[14*lane +: 14] == '0);
          end
        end
      end
      for (int j = 0; j < DEPTH; j++) begin
        if (staging.entry_valid[j]) begin
          assert (staging.entry_enqueues[j] <= 3'd4);
          assert (staging.entry_dequeues[j] <= 3'd4);
          assert (staging.entry_dequeue_sum[j] <= 16'(staging.entry_dequeues[j]) * 16'((1 << LENGTH_BITS) - 1));
          assert ((staging.entry_local[j] == tracked_queue[0]) | (staging.entry_local[j] == tracked_queue[1]));
          for (int lane = 0; lane < 4; lane++) begin
            assert (staging.entry_length[j][14*lane +: 14] < 14'(1 << LENGTH_BITS));
            if (3'(lane) >= staging.entry_enqueues[j]) begin
              assert (staging.entry_length[j][14*lane +: 14] == '0);
            end
          end
        end
      end
    end
  end

  // Reached within the depth
  always_comb begin
    if (started) begin
      cover (staging.merge_first);
      cover (staging.merge_second & staging.same_queue);
      cover (staging.merge_second & ~staging.same_queue);
      cover (port_valid[0] & (|staging.hit_first) & ~(|staging.target_first));
      cover (issue & port_valid[0] & (in_local[0] == head_local));
      cover (entries_used == 4'(DEPTH));
      cover (drained[0] & (entry_shadow[0].lanes >= 8'd6) & (entry_shadow[0].flag != first_flag[0]));
    end
  end

endmodule
