// Transaction-level reference model of the occupancy monitor
package occupancy_model_pkg;

  localparam int QUEUES = 2048;
  localparam int PORTS = 64;
  localparam int BINS = 16;
  localparam int PROFILES = 16;
  localparam int unsigned DEPTH_MAX = (1 << 20) - 1;

  // Error reporting shared with the testbench
  int unsigned error_count = 0;
  int unsigned error_print_limit = 40;
  longint unsigned now_cycle = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= error_print_limit) begin
      $display("ERROR cycle %0d: %s", now_cycle, message);
    end
  endfunction

  // One row as it appears on the delta lanes
  typedef struct packed {
    logic [7:0] valid;
    logic [87:0] queue;
    logic [111:0] length;
  } row_t;

  function automatic int unsigned lane_queue(row_t row, int lane);
    return int'(row.queue[11*lane +: 11]);
  endfunction

  function automatic int unsigned lane_length(row_t row, int lane);
    return int'(row.length[14*lane +: 14]);
  endfunction

  function automatic int unsigned depth_bin(int unsigned depth);
    int unsigned bin;
    if (depth == 0) begin
      return 0;
    end
    if (depth >= (1 << 14)) begin
      return 15;
    end
    bin = 0;
    while ((depth >> bin) != 0) begin
      bin++;
    end
    return bin;
  endfunction

  function automatic bit [63:0] make_record(int unsigned depth, int unsigned peak, int unsigned profile,
                                            bit flag);
    bit [63:0] record;
    record = '0;
    record[19:0] = depth[19:0];
    record[39:20] = peak[19:0];
    record[43:40] = profile[3:0];
    record[44] = flag;
    record[63] = ^record[62:0];
    return record;
  endfunction

  // State after one group, for matching reads that land between updates
  typedef struct {
    int unsigned depth;
    bit flag;
    int unsigned highest;
  } step_t;

  typedef struct {
    bit high;
    int unsigned depth;
    int unsigned mark;
    longint unsigned cycle;
    bit exact;
  } event_t;

  class queue_state;
    // Anchor: the last state known from a read of the record
    int unsigned anchor_depth;
    bit anchor_flag;
    int unsigned anchor_peak_low;
    int unsigned anchor_peak_high;
    step_t steps[$];

    // Tip: the state after every group sent so far
    int unsigned depth;
    bit flag;
    int unsigned profile;
    longint unclamped;
    int unsigned highest_max;

    // Set once a clamp happened while merging was possible
    bit bounded;
    bit parity_bad;
    event_t events[$];

    function new();
      clear();
    endfunction

    function void clear();
      anchor_depth = 0;
      anchor_flag = 0;
      anchor_peak_low = 0;
      anchor_peak_high = 0;
      steps.delete();
      depth = 0;
      flag = 0;
      profile = 0;
      unclamped = 0;
      highest_max = 0;
      bounded = 0;
      parity_bad = 0;
      events.delete();
    endfunction

    function int unsigned peak_low();
      int unsigned peak;
      peak = anchor_peak_low;
      foreach (steps[i]) begin
        if (steps[i].highest > peak) begin
          peak = steps[i].highest;
        end
      end
      return peak;
    endfunction

    function int unsigned peak_high();
      int unsigned peak;
      peak = anchor_peak_high;
      foreach (steps[i]) begin
        if (steps[i].highest > peak) begin
          peak = steps[i].highest;
        end
      end
      return peak;
    endfunction

    // Known exactly: drop the history
    function void settle(int unsigned new_depth, int unsigned new_peak, bit new_flag);
      steps.delete();
      anchor_depth = new_depth;
      anchor_flag = new_flag;
      anchor_peak_low = new_peak;
      anchor_peak_high = new_peak;
      depth = new_depth;
      flag = new_flag;
    endfunction
  endclass

  class occupancy_model;
    queue_state queues[QUEUES];
    int unsigned mark_high[PROFILES];
    int unsigned mark_low[PROFILES];

    longint unsigned histogram_expected[PORTS][BINS];
    longint unsigned histogram_received[PORTS][BINS];
    bit port_bins_inexact[PORTS];
    bit word_uncertain[PORTS][8];

    // Event depths are compared exactly only while no merge can happen
    bit exact_events;

    bit underflow_seen;
    bit overflow_seen;
    bit parity_seen;
    int parity_first_queue;
    int inject_queue;

    int unsigned events_checked;
    int unsigned reads_checked;
    int unsigned reads_exact;
    int unsigned histogram_words_checked;

    function new();
      for (int q = 0; q < QUEUES; q++) begin
        queues[q] = new();
      end
      exact_events = 0;
      events_checked = 0;
      reads_checked = 0;
      reads_exact = 0;
      histogram_words_checked = 0;
      reset();
    endfunction

    // Core reset: records, histograms and registers return to zero
    function void reset();
      for (int q = 0; q < QUEUES; q++) begin
        queues[q].clear();
      end
      for (int f = 0; f < PROFILES; f++) begin
        mark_high[f] = DEPTH_MAX;
        mark_low[f] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        port_bins_inexact[p] = 0;
        for (int b = 0; b < BINS; b++) begin
          histogram_expected[p][b] = 0;
          histogram_received[p][b] = 0;
        end
        for (int j = 0; j < 8; j++) begin
          word_uncertain[p][j] = 0;
        end
      end
      underflow_seen = 0;
      overflow_seen = 0;
      parity_seen = 0;
      parity_first_queue = -1;
      inject_queue = -1;
    endfunction

    function int outstanding_events();
      int count;
      count = 0;
      for (int q = 0; q < QUEUES; q++) begin
        count += queues[q].events.size();
      end
      return count;
    endfunction

    // Parity handling shared by every slot operation of a queue
    function void slot_operation_begin(int unsigned q);
      queue_state state;
      state = queues[q];
      if (state.parity_bad) begin
        state.parity_bad = 0;
        state.settle(0, 0, 0);
        if (!parity_seen) begin
          parity_first_queue = q;
        end
        parity_seen = 1;
      end
    endfunction

    function void slot_operation_end(int unsigned q);
      if (inject_queue == int'(q)) begin
        queues[q].parity_bad = 1;
        inject_queue = -1;
      end
    endfunction

    // One group: enqueue lengths in lane order and a dequeue sum
    function void apply_group(int unsigned q, int unsigned enqueues[$], int unsigned dequeue_sum,
                              longint unsigned cycle);
      queue_state state;
      int unsigned port;
      longint running;
      longint top;
      longint bottom;
      int unsigned highest;
      int unsigned final_depth;
      int unsigned high_mark;
      int unsigned low_mark;
      bit clamped;
      step_t step;
      event_t entry;

      state = queues[q];
      port = q >> 5;
      slot_operation_begin(q);

      running = state.depth;
      foreach (enqueues[i]) begin
        running += enqueues[i];
        histogram_expected[port][depth_bin((running > DEPTH_MAX) ? DEPTH_MAX : int'(running))]++;
        state.unclamped += enqueues[i];
      end
      top = running;
      bottom = running - dequeue_sum;
      state.unclamped -= dequeue_sum;

      clamped = 0;
      if (top > DEPTH_MAX) begin
        overflow_seen = 1;
        clamped = 1;
      end
      highest = (top > DEPTH_MAX) ? DEPTH_MAX : int'(top);
      if (bottom < 0) begin
        underflow_seen = 1;
        clamped = 1;
        final_depth = 0;
      end else if (bottom > DEPTH_MAX) begin
        final_depth = DEPTH_MAX;
      end else begin
        final_depth = int'(bottom);
      end

      if (clamped && !exact_events) begin
        state.bounded = 1;
        state.events.delete();
        port_bins_inexact[port] = 1;
      end

      high_mark = mark_high[state.profile];
      low_mark = mark_low[state.profile];
      if (!state.flag && highest >= high_mark) begin
        state.flag = 1;
        entry.high = 1;
        entry.depth = highest;
        entry.mark = high_mark;
        entry.cycle = cycle;
        entry.exact = exact_events;
        if (!state.bounded) begin
          state.events.push_back(entry);
        end
      end
      if (state.flag && final_depth <= low_mark) begin
        state.flag = 0;
        entry.high = 0;
        entry.depth = final_depth;
        entry.mark = low_mark;
        entry.cycle = cycle;
        entry.exact = exact_events;
        if (!state.bounded) begin
          state.events.push_back(entry);
        end
      end

      state.depth = final_depth;
      if (highest > state.highest_max) begin
        state.highest_max = highest;
      end
      step.depth = final_depth;
      step.flag = state.flag;
      step.highest = highest;
      state.steps.push_back(step);
      slot_operation_end(q);
    endfunction

    // A transferred row: the lanes of one queue form one group
    function void apply_row(row_t row, longint unsigned cycle);
      bit done[8];
      int unsigned enqueues[$];
      int unsigned dequeue_sum;
      int unsigned q;
      for (int lane = 0; lane < 8; lane++) begin
        done[lane] = 0;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (row.valid[lane] && !done[lane]) begin
          q = lane_queue(row, lane);
          enqueues.delete();
          dequeue_sum = 0;
          for (int other = lane; other < 8; other++) begin
            if (row.valid[other] && !done[other] && lane_queue(row, other) == q) begin
              done[other] = 1;
              if (other < 4) begin
                enqueues.push_back(lane_length(row, other));
              end else begin
                dequeue_sum += lane_length(row, other);
              end
            end
          end
          apply_group(q, enqueues, dequeue_sum, cycle);
        end
      end
    endfunction

    // Event seen at the port; returns the latency when it matched an exact expectation
    function int check_event(int unsigned q, bit high, int unsigned depth);
      queue_state state;
      event_t expected;
      int latency;
      state = queues[q];
      latency = -1;
      events_checked++;
      if (state.bounded) begin
        if (high && depth < mark_high[state.profile]) begin
          report_error($sformatf("queue %0d high event at depth %0d below its mark %0d", q, depth,
                                 mark_high[state.profile]));
        end
        if (!high && depth > mark_low[state.profile]) begin
          report_error($sformatf("queue %0d low event at depth %0d above its mark %0d", q, depth,
                                 mark_low[state.profile]));
        end
        return latency;
      end
      if (state.events.size() == 0) begin
        report_error($sformatf("queue %0d unexpected %s event at depth %0d", q, high ? "high" : "low",
                               depth));
        return latency;
      end
      expected = state.events.pop_front();
      if (expected.high != high) begin
        report_error($sformatf("queue %0d event kind %s, expected %s at depth %0d", q,
                               high ? "high" : "low", expected.high ? "high" : "low", expected.depth));
        return latency;
      end
      if (expected.exact) begin
        if (depth != expected.depth) begin
          report_error($sformatf("queue %0d %s event depth %0d, expected %0d", q, high ? "high" : "low",
                                 depth, expected.depth));
        end
        latency = int'(now_cycle - expected.cycle);
      end else if (high) begin
        if (depth < expected.depth || depth > state.highest_max) begin
          report_error($sformatf("queue %0d high event depth %0d outside [%0d, %0d]", q, depth,
                                 expected.depth, state.highest_max));
        end
      end else begin
        if (depth > expected.depth) begin
          report_error($sformatf("queue %0d low event depth %0d above %0d", q, depth, expected.depth));
        end
      end
      return latency;
    endfunction

    // Match a read of the record against the states the queue has passed through since its anchor.
    // A peak word clears the peak to the depth; a record read leaves it.
    function void check_read(int unsigned q, int unsigned depth, int unsigned peak, int unsigned profile,
                             bit flag, bit clears, bit at_tip, string what);
      queue_state state;
      int earliest_match;
      int latest_match;
      int unsigned running_high;
      int unsigned low;
      int unsigned high;
      int unsigned candidate_depth;
      bit candidate_flag;
      int unsigned between_high;
      int count;

      state = queues[q];
      slot_operation_begin(q);
      reads_checked++;

      if (profile != state.profile) begin
        report_error($sformatf("%s queue %0d profile %0d, expected %0d", what, q, profile, state.profile));
      end
      if (peak < depth) begin
        report_error($sformatf("%s queue %0d peak %0d below depth %0d", what, q, peak, depth));
      end

      if (state.bounded) begin
        if (peak > state.highest_max) begin
          report_error($sformatf("%s queue %0d peak %0d above the bound %0d", what, q, peak,
                                 state.highest_max));
        end
        if (at_tip) begin
          if (depth > state.depth || longint'(depth) < state.unclamped) begin
            report_error($sformatf("%s queue %0d depth %0d outside [%0d, %0d]", what, q, depth,
                                   state.unclamped < 0 ? 0 : state.unclamped, state.depth));
          end
        end
        state.anchor_peak_low = 0;
        state.anchor_peak_high = state.highest_max;
        slot_operation_end(q);
        return;
      end

      earliest_match = -1;
      latest_match = -1;
      running_high = 0;
      count = state.steps.size();
      for (int j = 0; j <= count; j++) begin
        if (j == 0) begin
          candidate_depth = state.anchor_depth;
          candidate_flag = state.anchor_flag;
        end else begin
          candidate_depth = state.steps[j-1].depth;
          candidate_flag = state.steps[j-1].flag;
          if (state.steps[j-1].highest > running_high) begin
            running_high = state.steps[j-1].highest;
          end
        end
        low = (state.anchor_peak_low > running_high) ? state.anchor_peak_low : running_high;
        high = (state.anchor_peak_high > running_high) ? state.anchor_peak_high : running_high;
        if ((!at_tip || j == count) && candidate_depth == depth && candidate_flag == flag &&
            peak >= low && peak <= high) begin
          if (earliest_match < 0) begin
            earliest_match = j;
          end
          latest_match = j;
        end
      end

      if (earliest_match < 0) begin
        report_error($sformatf("%s queue %0d depth %0d peak %0d flag %0d matches no state (now depth %0d peak %0d..%0d flag %0d, %0d updates since the last read)",
                               what, q, depth, peak, flag, state.depth, state.peak_low(), state.peak_high(),
                               state.flag, count));
        state.settle(depth, peak, flag);
        state.depth = depth;
        slot_operation_end(q);
        return;
      end

      if (earliest_match == latest_match && state.anchor_peak_low == state.anchor_peak_high) begin
        reads_exact++;
      end

      // Re-anchor at the latest matching state
      between_high = 0;
      for (int j = earliest_match + 1; j <= latest_match; j++) begin
        if (state.steps[j-1].highest > between_high) begin
          between_high = state.steps[j-1].highest;
        end
      end
      for (int j = 0; j < latest_match; j++) begin
        void'(state.steps.pop_front());
      end
      state.anchor_depth = depth;
      state.anchor_flag = flag;
      if (clears) begin
        state.anchor_peak_low = depth;
        state.anchor_peak_high = (between_high > depth) ? between_high : depth;
      end else begin
        state.anchor_peak_low = peak;
        state.anchor_peak_high = (between_high > peak) ? between_high : peak;
      end
      slot_operation_end(q);
    endfunction

    // Set profile through the record port, on a queue with nothing in flight
    function void set_profile(int unsigned q, int unsigned profile);
      queue_state state;
      int unsigned low;
      int unsigned high;
      state = queues[q];
      slot_operation_begin(q);
      low = state.peak_low();
      high = state.peak_high();
      state.settle(state.depth, low, 0);
      state.anchor_peak_high = high;
      state.profile = profile;
      slot_operation_end(q);
    endfunction

    // A read-clear or a lost result whose state is no longer known
    function void forget_peak(int unsigned q);
      queue_state state;
      state = queues[q];
      state.anchor_peak_high = state.peak_high();
      state.anchor_peak_low = 0;
      state.steps.delete();
      state.anchor_depth = state.depth;
      state.anchor_flag = state.flag;
    endfunction

    // Histogram word read-clear
    function void check_histogram_word(int unsigned port, int unsigned pair, bit [63:0] word, string what);
      longint unsigned counts[2];
      histogram_words_checked++;
      counts[0] = word[31:0];
      counts[1] = word[63:32];
      for (int half = 0; half < 2; half++) begin
        int unsigned bin;
        bin = 2 * pair + half;
        histogram_received[port][bin] += counts[half];
        if (!port_bins_inexact[port] && histogram_received[port][bin] > histogram_expected[port][bin]) begin
          report_error($sformatf("%s port %0d bin %0d counted %0d in all, only %0d enqueues sent", what, port,
                                 bin, histogram_received[port][bin], histogram_expected[port][bin]));
        end
      end
    endfunction

    // After a final sweep with no traffic: every enqueue counted exactly once
    function void check_conservation();
      for (int p = 0; p < PORTS; p++) begin
        longint unsigned sent;
        longint unsigned counted;
        bit uncertain;
        sent = 0;
        counted = 0;
        uncertain = 0;
        for (int b = 0; b < BINS; b++) begin
          sent += histogram_expected[p][b];
          counted += histogram_received[p][b];
          if (word_uncertain[p][b / 2]) begin
            uncertain = 1;
            if (histogram_received[p][b] > histogram_expected[p][b]) begin
              report_error($sformatf("port %0d bin %0d counted %0d, more than %0d sent", p, b,
                                     histogram_received[p][b], histogram_expected[p][b]));
            end
          end else if (!port_bins_inexact[p] && histogram_received[p][b] != histogram_expected[p][b]) begin
            report_error($sformatf("port %0d bin %0d counted %0d, expected %0d", p, b,
                                   histogram_received[p][b], histogram_expected[p][b]));
          end
        end
        if (!uncertain && counted != sent) begin
          report_error($sformatf("port %0d counted %0d enqueues, %0d sent", p, counted, sent));
        end
      end
    endfunction

    function longint unsigned enqueues_sent();
      longint unsigned sent;
      sent = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int b = 0; b < BINS; b++) begin
          sent += histogram_expected[p][b];
        end
      end
      return sent;
    endfunction
  endclass

endpackage
