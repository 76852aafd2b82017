// Formal harness of the staging queue merges
//
// Each granted group is applied at once, in port order, to a group shadow of
// its queue, and each issued entry to an entry shadow. In every cycle the
// entry shadow, advanced over the waiting entries of its queue in ring order
// and then over the groups still in the port registers, must equal the group
// shadow in depth, peak, flag and enqueue lane count, which is what makes
// merging exact. The marks are fixed per queue with high above low and the
// records start in a state the rule can reach. The shadows are SHADOW_BITS
// wide, and a grant is only made while the group shadow stays below CEILING,
// where the narrow rule equals the 20-bit one.
module staging_merge_check #(
  parameter int DEPTH = 6,
  parameter int LENGTH_BITS = 1,
  parameter int SHADOW_BITS = 7,
  parameter bit DEQUEUE_PAIRS = 1'b1,
  parameter int CHECK_GROUP = -1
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
  localparam logic [W-1:0] CEILING = W'((1 << W) - 16);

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

  function automatic logic consistent(input shadow_t record, input logic [W-1:0] high, input logic [W-1:0] low);
    consistent = record.flag ? (record.depth > low) : (record.depth < high);
  endfunction

  function automatic logic one_hot(input logic [DEPTH-1:0] value);
    one_hot = (value != '0) & ((value & (value - DEPTH'(1))) == '0);
  endfunction

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] position);
    rotate = {position[DEPTH-2:0], position[DEPTH-1]};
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
  // candidate each, never the same one twice, within the credits. Each bit
  // of the credit return gives back one credit.
  logic [2:0] credit = 3'(DEPTH);
  logic [1:0] granted;

  assign granted = 2'(port_valid[0]) + 2'(port_valid[1]);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credit <= 3'(DEPTH);
    end else begin
      credit <= credit - 3'(granted) + 3'(credit_return[0]) + 3'(credit_return[1]);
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
  logic [1:0][2:0]       in_dequeues;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      in_local[p] = '0;
      in_length[p] = '0;
      in_enqueues[p] = '0;
      in_dequeue_sum[p] = '0;
      in_dequeues[p] = '0;
      for (int c = 0; c < 2; c++) begin
        if (port_select[p][c]) begin
          in_local[p] = candidate_local[c];
          in_length[p] = candidate_length[c];
          in_enqueues[p] = candidate_enqueues[c];
          in_dequeue_sum[p] = candidate_dequeue_sum[c];
          in_dequeues[p] = candidate_dequeues[c];
        end
      end
    end
  end

  // Both ports on one queue with four dequeues each, left out when
  // DEQUEUE_PAIRS is clear
  always_comb begin
    if (~DEQUEUE_PAIRS) begin
      assume (~(port_valid[1] & (in_local[0] == in_local[1]) & (in_dequeues[0] == 3'd4) & (in_dequeues[1] == 3'd4)));
    end
  end

  // Granted groups on their way through the port registers
  logic [1:0]            pending_valid;
  logic [1:0][6:0]       pending_local;
  logic [1:0][3:0][13:0] pending_length;
  logic [1:0][2:0]       pending_enqueues;
  logic [1:0][15:0]      pending_dequeue_sum;
  logic [1:0][2:0]       pending_dequeues;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= port_valid;
    end
    for (int p = 0; p < 2; p++) begin
      if (port_valid[p]) begin
        pending_local[p] <= in_local[p];
        pending_length[p] <= in_length[p];
        pending_enqueues[p] <= in_enqueues[p];
        pending_dequeue_sum[p] <= in_dequeue_sum[p];
        pending_dequeues[p] <= in_dequeues[p];
      end
    end
  end

  // The issue takes the record after the head slot rather than applying the
  // rule to the head outputs again. Both are checked to give the same record
  // below, and one copy of the rule per slot keeps the induction step small.
  shadow_t [DEPTH-1:0] entry_result;

  // Group shadows and entry shadows
  shadow_t [1:0] group_shadow;
  shadow_t [1:0] entry_shadow;
  shadow_t [1:0] group_next;
  shadow_t [1:0] entry_next;
  shadow_t [1:0] group_first;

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
      if (p == 0) begin
        group_first = group_next;
      end
    end
    for (int q = 0; q < 2; q++) begin
      if (issue & (head_local == tracked_queue[q])) begin
        for (int j = 0; j < DEPTH; j++) begin
          if (staging.head_at[j]) begin
            entry_next[q] = entry_result[j];
          end
        end
      end
    end
  end

  // The first records are free but reachable, and no grant takes a record
  // to the ceiling. Only grants are held back by this, so every trace whose
  // records stay below the ceiling group by group is covered.
  always_comb begin
    if (~started) begin
      for (int q = 0; q < 2; q++) begin
        assume (start_depth[q] < CEILING);
        assume (start_flag[q] ? (start_depth[q] > low_mark[q]) : (start_depth[q] < high_mark[q]));
      end
    end else begin
      for (int q = 0; q < 2; q++) begin
        assume (group_first[q].depth < CEILING);
        assume (group_next[q].depth < CEILING);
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

  // Waiting entries in ring order from the head
  logic [DEPTH-1:0]      age_position [DEPTH];
  logic [DEPTH-1:0]      age_valid;
  logic [DEPTH-1:0]      age_young;
  logic [DEPTH-1:0]      age_second;
  logic [3:0]            entries_used;
  logic [DEPTH-1:0]      tail_expected;

  always_comb begin
    logic [DEPTH-1:0] position;

    position = staging.head_at;
    entries_used = '0;
    tail_expected = staging.head_at;
    for (int age = 0; age < DEPTH; age++) begin
      age_position[age] = position;
      age_valid[age] = |(position & staging.entry_valid);
      age_young[age] = |(position & staging.entry_young);
      age_second[age] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (position[j]) begin
          age_second[age] = staging.entry_local[j] == tracked_queue[1];
        end
      end
      entries_used = entries_used + 4'(age_valid[age]);
      position = rotate(position);
    end
    for (int age = DEPTH - 1; age >= 0; age--) begin
      if (~age_valid[age]) begin
        tail_expected = age_position[age];
      end
    end
  end

  // Youngest entry of each queue, from the tail backwards
  logic [DEPTH-1:0] young_expected;

  always_comb begin
    logic [1:0] seen;

    seen = '0;
    for (int age = DEPTH - 1; age >= 0; age--) begin
      young_expected[age] = 1'b0;
      if (age_valid[age]) begin
        young_expected[age] = ~seen[age_second[age]];
        seen[age_second[age]] = 1'b1;
      end
    end
  end

  // Merge decisions of the ring, for the record before each new entry
  logic [DEPTH-1:0] keep;
  logic             merge_first;
  logic             merge_second;
  logic             allocate_first;
  logic             allocate_second;
  logic [DEPTH-1:0] new_first;
  logic [DEPTH-1:0] new_second;

  always_comb begin
    keep = issue ? ~staging.head_at : '1;
    merge_first = |(staging.target_first & keep);
    merge_second = staging.same_queue ? (merge_first ? |(staging.target_both & keep) : staging.fit_both)
                                      : |(staging.target_second & keep);
    allocate_first = pending_valid[0] & ~merge_first;
    allocate_second = pending_valid[1] & ~merge_second;
    new_first = allocate_first ? staging.tail_at : '0;
    new_second = allocate_second ? (allocate_first ? rotate(staging.tail_at) : staging.tail_at) : '0;
  end

  // Records of its queue before and after each granted group and each
  // waiting entry, kept as the groups are granted and written. These only
  // name the intermediate records, so a wrong value can make a check fail but
  // never hide a difference.
  shadow_t [1:0] pending_before;
  shadow_t [1:0] pending_after;
  shadow_t [DEPTH-1:0] entry_before;
  shadow_t [DEPTH-1:0] entry_after;

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (port_valid[p]) begin
        if (p == 0) begin
          pending_before[p] <= group_shadow[in_local[p] == tracked_queue[1]];
          pending_after[p] <= group_first[in_local[p] == tracked_queue[1]];
        end else begin
          pending_before[p] <= group_first[in_local[p] == tracked_queue[1]];
          pending_after[p] <= group_next[in_local[p] == tracked_queue[1]];
        end
      end
    end
    for (int j = 0; j < DEPTH; j++) begin
      if (new_first[j]) begin
        entry_before[j] <= pending_before[0];
      end else if (new_second[j]) begin
        entry_before[j] <= pending_before[1];
      end
      if (staging.write_second[j]) begin
        entry_after[j] <= pending_after[1];
      end else if (staging.write_first[j]) begin
        entry_after[j] <= pending_after[0];
      end
    end
  end

  // Predecessor of each waiting entry in its queue, none for the oldest
  logic [DEPTH-1:0][DEPTH-1:0] entry_link;
  logic [DEPTH-1:0] first_link;
  logic [DEPTH-1:0] second_link;

  assign first_link = staging.hit_first & keep;
  assign second_link = staging.same_queue ? staging.write_first : (staging.hit_second & keep);

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (new_first[j]) begin
        entry_link[j] <= first_link;
      end else if (new_second[j]) begin
        entry_link[j] <= second_link;
      end else if (issue) begin
        entry_link[j] <= entry_link[j] & ~staging.head_at;
      end
    end
  end

  // Slot ages and queues, last record of each queue in the ring
  logic [DEPTH-1:0][3:0] entry_age;
  logic [DEPTH-1:0] entry_second;
  shadow_t [1:0]    ring_last;

  always_comb begin
    ring_last = entry_shadow;
    for (int j = 0; j < DEPTH; j++) begin
      entry_age[j] = '0;
      for (int age = 0; age < DEPTH; age++) begin
        if (age_position[age][j]) begin
          entry_age[j] = 4'(age);
        end
      end
      entry_second[j] = staging.entry_local[j] == tracked_queue[1];
      if (staging.entry_valid[j] & staging.entry_young[j]) begin
        ring_last[entry_second[j]] = entry_after[j];
      end
    end
  end

  // Each waiting entry and each group in the port registers takes the record
  // before it to the record after it
  logic [DEPTH-1:0] entry_steps;
  logic [1:0]       pending_steps;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      logic second;

      second = staging.entry_local[j] == tracked_queue[1];
      entry_result[j] = apply_update(entry_before[j], staging.entry_enqueues[j], staging.entry_length[j],
                                     staging.entry_dequeue_sum[j], high_mark[second], low_mark[second]);
      entry_steps[j] = entry_result[j] == entry_after[j];
    end
    for (int p = 0; p < 2; p++) begin
      logic second;

      second = pending_local[p] == tracked_queue[1];
      pending_steps[p] = apply_update(pending_before[p], pending_enqueues[p], pending_length[p],
                                      pending_dequeue_sum[p], high_mark[second], low_mark[second])
                       == pending_after[p];
    end
  end

  // The waiting entries in ring order, then the port registers, chain up:
  // each starts from the record the one before it in its queue left, the
  // first from the entry shadow, and the last leaves the group shadow.
  // Together with the steps above this is the entry shadow advanced over all
  // of them.
  localparam int ITEMS = DEPTH + 2;

  logic [ITEMS-1:0] item_valid;
  logic [ITEMS-1:0] item_second;
  shadow_t          item_before [ITEMS];
  shadow_t          item_after [ITEMS];
  logic [1:0]       drained;
  shadow_t [1:0]    chain_end;
  logic             chain_holds;
  logic             reachable;
  logic             below_ceiling;

  always_comb begin
    for (int age = 0; age < DEPTH; age++) begin
      item_valid[age] = age_valid[age];
      item_second[age] = age_second[age];
      item_before[age] = '0;
      item_after[age] = '0;
      for (int j = 0; j < DEPTH; j++) begin
        if (age_position[age][j]) begin
          item_before[age] = entry_before[j];
          item_after[age] = entry_after[j];
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      item_valid[DEPTH + p] = pending_valid[p];
      item_second[DEPTH + p] = pending_local[p] == tracked_queue[1];
      item_before[DEPTH + p] = pending_before[p];
      item_after[DEPTH + p] = pending_after[p];
    end
  end

  always_comb begin
    drained = '1;
    chain_end = entry_shadow;
    chain_holds = 1'b1;
    reachable = consistent(entry_shadow[0], high_mark[0], low_mark[0])
              & consistent(entry_shadow[1], high_mark[1], low_mark[1]);
    below_ceiling = (entry_shadow[0].depth < CEILING) & (entry_shadow[1].depth < CEILING);
    for (int item = 0; item < ITEMS; item++) begin
      for (int q = 0; q < 2; q++) begin
        if (item_valid[item] & (item_second[item] == q[0])) begin
          drained[q] = 1'b0;
          chain_holds = chain_holds & (item_before[item] == chain_end[q]);
          chain_end[q] = item_after[item];
          reachable = reachable & consistent(item_after[item], high_mark[q], low_mark[q]);
          below_ceiling = below_ceiling & (item_after[item].depth < CEILING);
        end
      end
    end
  end

  // Check groups of the split proof
  localparam int RING_GROUP = 0;
  localparam int LINK_GROUP = 1;
  localparam int RECORD_GROUP = 2;
  localparam int CHAIN_GROUP = 3;
  localparam int PENDING_GROUP = 4;
  localparam int QUEUE_GROUP = 5;
  localparam int SHADOW_GROUP = 6;
  localparam int ENTRY_GROUP = 7;
  localparam int GROUPS = ENTRY_GROUP + DEPTH;

  // Assert unless another group is chosen, and clear the group bit on failure
  `define STAGING_CHECK(HOLDS, GROUP, EXPRESSION) \
    begin \
      if ((CHECK_GROUP < 0) | (CHECK_GROUP == (GROUP))) begin \
        assert (EXPRESSION); \
      end \
      HOLDS[GROUP] = HOLDS[GROUP] & (EXPRESSION); \
    end

  logic [GROUPS-1:0] record_holds;
  logic [GROUPS-1:0] ring_holds;
  logic [GROUPS-1:0] link_holds;

  // Checks on the records, the credits and the head
  always_comb begin
    record_holds = '1;
    if (started) begin
      `STAGING_CHECK(record_holds, CHAIN_GROUP, chain_holds)
      for (int j = 0; j < DEPTH; j++) begin
        if (staging.entry_valid[j]) begin
          `STAGING_CHECK(record_holds, ENTRY_GROUP + j, entry_steps[j])
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (pending_valid[p]) begin
          `STAGING_CHECK(record_holds, PENDING_GROUP, pending_steps[p])
        end
      end
      for (int q = 0; q < 2; q++) begin
        `STAGING_CHECK(record_holds, CHAIN_GROUP, chain_end[q] == group_shadow[q])
      end
      `STAGING_CHECK(record_holds, RING_GROUP,
                     6'(credit) + 6'(pending_valid[0]) + 6'(pending_valid[1]) + 6'(entries_used)
                     + 6'(staging.merge_pending) + 6'(credit_return[0]) + 6'(credit_return[1]) == 6'(DEPTH))
      `STAGING_CHECK(record_holds, RING_GROUP, head_valid == (entries_used != '0))
      if (head_valid) begin
        `STAGING_CHECK(record_holds, RING_GROUP, head_enqueues <= 3'd4)
        `STAGING_CHECK(record_holds, RING_GROUP, head_dequeue_sum <= 16'(4 * ((1 << LENGTH_BITS) - 1)))
        for (int lane = 0; lane < 4; lane++) begin
          `STAGING_CHECK(record_holds, RING_GROUP, head_length[14*lane +: 14] < 14'(1 << LENGTH_BITS))
          if (3'(lane) >= head_enqueues) begin
            `STAGING_CHECK(record_holds, RING_GROUP, head_length[14*lane +: 14] == '0)
          end
        end
        for (int j = 0; j < DEPTH; j++) begin
          if (staging.head_at[j]) begin
            `STAGING_CHECK(record_holds, RING_GROUP, head_local == staging.entry_local[j])
            `STAGING_CHECK(record_holds, RING_GROUP, head_length == staging.entry_length[j])
            `STAGING_CHECK(record_holds, RING_GROUP, head_enqueues == staging.entry_enqueues[j])
            `STAGING_CHECK(record_holds, RING_GROUP, head_dequeue_sum == staging.entry_dequeue_sum[j])
          end
        end
      end
    end
  end

  // Invariants that make the checks inductive: the flag against the marks
  // (which merging relies on), the records below the ceiling, a contiguous
  // ring, the youngest flags, the port registers and the entry contents
  always_comb begin
    ring_holds = '1;
    if (started) begin
      `STAGING_CHECK(ring_holds, CHAIN_GROUP, reachable)
      `STAGING_CHECK(ring_holds, CHAIN_GROUP, below_ceiling)
      `STAGING_CHECK(ring_holds, RING_GROUP, one_hot(staging.head_at))
      `STAGING_CHECK(ring_holds, RING_GROUP, staging.tail_at == tail_expected)
      for (int age = 1; age < DEPTH; age++) begin
        `STAGING_CHECK(ring_holds, RING_GROUP, ~age_valid[age] | age_valid[age - 1])
      end
      for (int age = 0; age < DEPTH; age++) begin
        if (age_valid[age]) begin
          `STAGING_CHECK(ring_holds, RING_GROUP, age_young[age] == young_expected[age])
        end
      end
      `STAGING_CHECK(ring_holds, RING_GROUP, staging.in_valid == pending_valid)
      if (~DEQUEUE_PAIRS) begin
        `STAGING_CHECK(ring_holds, RING_GROUP, ~(pending_valid[1] & (pending_local[0] == pending_local[1])
                                                 & (pending_dequeues[0] == 3'd4) & (pending_dequeues[1] == 3'd4)))
      end
      for (int p = 0; p < 2; p++) begin
        if (pending_valid[p]) begin
          `STAGING_CHECK(ring_holds, RING_GROUP,
                         (pending_local[p] == tracked_queue[0]) | (pending_local[p] == tracked_queue[1]))
          `STAGING_CHECK(ring_holds, RING_GROUP, pending_enqueues[p] <= 3'd4)
          `STAGING_CHECK(ring_holds, RING_GROUP, pending_dequeues[p] <= 3'd4)
          `STAGING_CHECK(ring_holds, RING_GROUP, (pending_enqueues[p] != 3'd0) | (pending_dequeues[p] != 3'd0))
          `STAGING_CHECK(ring_holds, RING_GROUP,
                         pending_dequeue_sum[p] <= 16'(pending_dequeues[p]) * 16'((1 << LENGTH_BITS) - 1))
          for (int lane = 0; lane < 4; lane++) begin
            `STAGING_CHECK(ring_holds, RING_GROUP, pending_length[p][lane] < 14'(1 << LENGTH_BITS))
            if (3'(lane) >= pending_enqueues[p]) begin
              `STAGING_CHECK(ring_holds, RING_GROUP, pending_length[p][lane] == '0)
            end
          end
          `STAGING_CHECK(ring_holds, RING_GROUP, staging.in_local[p] == pending_local[p])
          `STAGING_CHECK(ring_holds, RING_GROUP, staging.in_length[p] == pending_length[p])
          `STAGING_CHECK(ring_holds, RING_GROUP, staging.in_enqueues[p] == pending_enqueues[p])
          `STAGING_CHECK(ring_holds, RING_GROUP, staging.in_dequeue_sum[p] == pending_dequeue_sum[p])
          `STAGING_CHECK(ring_holds, RING_GROUP, staging.in_dequeues[p] == pending_dequeues[p])
        end
      end
      for (int j = 0; j < DEPTH; j++) begin
        if (staging.entry_valid[j]) begin
          `STAGING_CHECK(ring_holds, RING_GROUP, staging.entry_enqueues[j] <= 3'd4)
          `STAGING_CHECK(ring_holds, RING_GROUP, staging.entry_dequeues[j] <= 3'd4)
          `STAGING_CHECK(ring_holds, RING_GROUP,
                         (staging.entry_enqueues[j] != 3'd0) | (staging.entry_dequeues[j] != 3'd0))
          `STAGING_CHECK(ring_holds, RING_GROUP,
                         staging.entry_dequeue_sum[j]
                         <= 16'(staging.entry_dequeues[j]) * 16'((1 << LENGTH_BITS) - 1))
          `STAGING_CHECK(ring_holds, RING_GROUP,
                         (staging.entry_local[j] == tracked_queue[0]) | (staging.entry_local[j] == tracked_queue[1]))
          for (int lane = 0; lane < 4; lane++) begin
            `STAGING_CHECK(ring_holds, RING_GROUP, staging.entry_length[j][14*lane +: 14] < 14'(1 << LENGTH_BITS))
            if (3'(lane) >= staging.entry_enqueues[j]) begin
              `STAGING_CHECK(ring_holds, RING_GROUP, staging.entry_length[j][14*lane +: 14] == '0)
            end
          end
        end
      end
    end
  end

  // Chain along the links, without the ring order
  always_comb begin
    link_holds = '1;
    if (started) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (staging.entry_valid[j]) begin
          logic [2:0] followers;

          `STAGING_CHECK(link_holds, LINK_GROUP, (entry_link[j] & (entry_link[j] - DEPTH'(1))) == '0)
          if (staging.head_at[j]) begin
            `STAGING_CHECK(link_holds, LINK_GROUP, entry_link[j] == '0)
          end
          followers = '0;
          for (int i = 0; i < DEPTH; i++) begin
            if (entry_link[j][i]) begin
              `STAGING_CHECK(link_holds, LINK_GROUP, staging.entry_valid[i])
              `STAGING_CHECK(link_holds, LINK_GROUP, ~staging.entry_young[i])
              `STAGING_CHECK(link_holds, LINK_GROUP, staging.entry_local[i] == staging.entry_local[j])
              `STAGING_CHECK(link_holds, LINK_GROUP, entry_age[i] < entry_age[j])
              `STAGING_CHECK(link_holds, RECORD_GROUP, entry_before[j] == entry_after[i])
            end
            if (staging.entry_valid[i] & entry_link[i][j]) begin
              followers = followers + 3'd1;
            end
            if (staging.entry_valid[i] & (i != j) & (entry_link[i] == '0) & (entry_link[j] == '0)) begin
              `STAGING_CHECK(link_holds, LINK_GROUP, staging.entry_local[i] != staging.entry_local[j])
            end
          end
          `STAGING_CHECK(link_holds, LINK_GROUP, followers == (staging.entry_young[j] ? 3'd0 : 3'd1))
          if (entry_link[j] == '0) begin
            `STAGING_CHECK(link_holds, RECORD_GROUP, entry_before[j] == entry_shadow[entry_second[j]])
          end
          `STAGING_CHECK(link_holds, ENTRY_GROUP + j,
                         consistent(entry_before[j], high_mark[entry_second[j]], low_mark[entry_second[j]]))
          `STAGING_CHECK(link_holds, ENTRY_GROUP + j,
                         consistent(entry_after[j], high_mark[entry_second[j]], low_mark[entry_second[j]]))
          `STAGING_CHECK(link_holds, ENTRY_GROUP + j, entry_before[j].depth < CEILING)
          `STAGING_CHECK(link_holds, ENTRY_GROUP + j, entry_after[j].depth < CEILING)
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (pending_valid[p]) begin
          logic second;

          second = pending_local[p] == tracked_queue[1];
          `STAGING_CHECK(link_holds, PENDING_GROUP,
                         consistent(pending_before[p], high_mark[second], low_mark[second]))
          `STAGING_CHECK(link_holds, PENDING_GROUP,
                         consistent(pending_after[p], high_mark[second], low_mark[second]))
          `STAGING_CHECK(link_holds, PENDING_GROUP, pending_after[p].depth < CEILING)
          if ((p == 1) & pending_valid[0] & (pending_local[0] == pending_local[1])) begin
            `STAGING_CHECK(link_holds, QUEUE_GROUP, pending_before[p] == pending_after[0])
          end else begin
            `STAGING_CHECK(link_holds, QUEUE_GROUP, pending_before[p] == ring_last[second])
            for (int j = 0; j < DEPTH; j++) begin
              if (staging.entry_valid[j] & staging.entry_young[j]
                  & (staging.entry_local[j] == pending_local[p])) begin
                `STAGING_CHECK(link_holds, QUEUE_GROUP, pending_before[p] == entry_after[j])
              end
            end
          end
        end
      end
      for (int q = 0; q < 2; q++) begin
        `STAGING_CHECK(link_holds, SHADOW_GROUP, consistent(entry_shadow[q], high_mark[q], low_mark[q]))
        `STAGING_CHECK(link_holds, SHADOW_GROUP, consistent(group_shadow[q], high_mark[q], low_mark[q]))
        `STAGING_CHECK(link_holds, SHADOW_GROUP, entry_shadow[q].depth < CEILING)
        `STAGING_CHECK(link_holds, SHADOW_GROUP, group_shadow[q].depth < CEILING)
        if (pending_valid[1] & (pending_local[1] == tracked_queue[q])) begin
          `STAGING_CHECK(link_holds, QUEUE_GROUP, group_shadow[q] == pending_after[1])
        end else if (pending_valid[0] & (pending_local[0] == tracked_queue[q])) begin
          `STAGING_CHECK(link_holds, QUEUE_GROUP, group_shadow[q] == pending_after[0])
        end else begin
          `STAGING_CHECK(link_holds, QUEUE_GROUP, group_shadow[q] == ring_last[q])
        end
      end
    end
  end

  // With CHECK_GROUP set, the other groups are assumed only as they held one
  // cycle earlier, so no task assumes anything about the cycle it checks, and
  // none assumes the chain. The chain task assumes the others in the same
  // cycle, which is sound because they hold without it. The proof needs every
  // group's task to pass; one alone proves nothing.
  logic [GROUPS-1:0] group_holds;
  logic [GROUPS-1:0] group_held = '1;

  assign group_holds = record_holds & ring_holds & link_holds;

  always_ff @(posedge core_clk) begin
    group_held <= group_holds;
  end

  always_comb begin
    if (CHECK_GROUP >= 0) begin
      for (int group = 0; group < GROUPS; group++) begin
        if ((group != CHECK_GROUP) & (group != CHAIN_GROUP)) begin
          if (CHECK_GROUP == CHAIN_GROUP) begin
            assume (group_holds[group]);
          end else begin
            assume (group_held[group]);
          end
        end
      end
    end
  end

  // Reached within the depth
  always_comb begin
    if (started) begin
      cover (merge_first);
      cover (staging.in_valid[1] & merge_second & staging.same_queue);
      cover (staging.in_valid[1] & merge_second & ~staging.same_queue);
      cover (pending_valid[0] & (|staging.hit_first) & ~(|staging.target_first));
      cover (issue & pending_valid[0] & (pending_local[0] == head_local));
      cover (entries_used == 4'(DEPTH));
      cover (drained[0] & (entry_shadow[0].lanes >= 8'd6) & (entry_shadow[0].flag != first_flag[0]));
    end
  end

  `undef STAGING_CHECK

endmodule
