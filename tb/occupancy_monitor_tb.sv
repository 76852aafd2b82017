// Self-checking top-level testbench of the occupancy monitor
`timescale 1ns/1ps

module occupancy_monitor_tb;
  import occupancy_model_pkg::*;

  // Register map
  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0001;
  localparam bit [15:0] ADDRESS_SWEEP_CONTROL = 16'h0002;
  localparam bit [15:0] ADDRESS_SWEEP_SEQUENCE = 16'h0003;
  localparam bit [15:0] ADDRESS_DROPPED_RESULTS = 16'h0004;
  localparam bit [15:0] ADDRESS_PARITY_QUEUE = 16'h0005;
  localparam bit [15:0] ADDRESS_PARITY_INJECT = 16'h0006;
  localparam bit [15:0] ADDRESS_RECORD_CONTROL = 16'h0007;
  localparam bit [15:0] ADDRESS_RECORD_DATA_LOW = 16'h0008;
  localparam bit [15:0] ADDRESS_RECORD_DATA_HIGH = 16'h0009;
  localparam bit [15:0] ADDRESS_PROFILE_BASE = 16'h0010;

  localparam int STATUS_INIT_DONE = 0;
  localparam int STATUS_SWEEP_BUSY = 1;
  localparam int STATUS_RECORD_BUSY = 2;
  localparam int STATUS_RECORD_REFUSED = 3;
  localparam int STATUS_UNDERFLOW = 4;
  localparam int STATUS_OVERFLOW = 5;
  localparam int STATUS_PARITY = 6;
  localparam int STATUS_SATURATED = 7;
  localparam int STATUS_SWEEP_REFUSED = 8;

  localparam int SWEEP_WORDS = 2561;
  localparam int PEAK_WORDS = 2048;
  localparam int INIT_CYCLES = 128;
  localparam realtime TELEMETRY_PERIOD = 2.5;
  localparam realtime RESET_MINIMUM = 10.0;

  // Clocks and resets
  realtime core_period;
  // Clocks start low at power-up
  // Power-up randomization also sets bench variables: a clock that came up high fell at time 0 when the clock
  // process cleared it, which stepped the cycle counters and the traffic generator once more and gave another
  // traffic sample.
  logic core_clk = 1'b0;
  logic telemetry_clk = 1'b0;
  logic core_rst_n;
  logic telemetry_rst_n;

  // Ports of the design
  logic [7:0] delta_valid;
  logic [87:0] delta_queue;
  logic [111:0] delta_length;
  logic delta_ready;
  logic event_valid;
  logic [10:0] event_queue;
  logic event_high;
  logic [19:0] event_depth;
  logic snapshot_valid;
  logic snapshot_first;
  logic snapshot_last;
  logic [63:0] snapshot_data;
  logic snapshot_ready;
  logic config_in_valid;
  logic [31:0] config_in_data;
  logic [3:0] config_node_id;
  logic config_out_valid;
  logic [31:0] config_out_data;
  logic scan_enable;
  logic test_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  occupancy_monitor dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .telemetry_clk(telemetry_clk),
    .telemetry_rst_n(telemetry_rst_n),
    .delta_valid(delta_valid),
    .delta_queue(delta_queue),
    .delta_length(delta_length),
    .delta_ready(delta_ready),
    .event_valid(event_valid),
    .event_queue(event_queue),
    .event_high(event_high),
    .event_depth(event_depth),
    .snapshot_valid(snapshot_valid),
    .snapshot_first(snapshot_first),
    .snapshot_last(snapshot_last),
    .snapshot_data(snapshot_data),
    .snapshot_ready(snapshot_ready),
    .config_in_valid(config_in_valid),
    .config_in_data(config_in_data),
    .config_node_id(config_node_id),
    .config_out_valid(config_out_valid),
    .config_out_data(config_out_data),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  occupancy_model model;
  string test_name;

  // Random numbers (xorshift64*), so every run repeats exactly from its seed
  bit [63:0] random_state;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return random32() % limit;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low) begin
      return low;
    end
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int unsigned per_mille);
    return random_below(1000) < per_mille;
  endfunction

  // Clocks

  initial begin
    core_period = 1.25;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core_clk period %0.3f ns", core_period);
    end
    core_clk = 0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The telemetry clock starts at an odd phase so that its edges never meet the core edges
  initial begin
    telemetry_clk = 0;
    #0.37;
    forever begin
      #(TELEMETRY_PERIOD / 2.0);
      telemetry_clk = ~telemetry_clk;
    end
  end

  // Reset mirrors: the two-stage release that each domain applies to its own reset.
  // An edge is a reset edge when the logic behind a port is held in reset at that edge.

  logic core_sync_first;
  logic core_sync_second;
  logic core_edge_in_reset;
  logic telemetry_sync_first;
  logic telemetry_sync_second;
  logic telemetry_edge_in_reset;

  initial begin
    core_sync_first = 0;
    core_sync_second = 0;
    core_edge_in_reset = 1;
    telemetry_sync_first = 0;
    telemetry_sync_second = 0;
    telemetry_edge_in_reset = 1;
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_sync_first <= 0;
      core_sync_second <= 0;
    end else begin
      core_sync_first <= 1;
      core_sync_second <= core_sync_first;
    end
  end

  always @(posedge core_clk) begin
    core_edge_in_reset <= !core_sync_second || !core_rst_n;
  end

  always @(posedge telemetry_clk or negedge telemetry_rst_n) begin
    if (!telemetry_rst_n) begin
      telemetry_sync_first <= 0;
      telemetry_sync_second <= 0;
    end else begin
      telemetry_sync_first <= 1;
      telemetry_sync_second <= telemetry_sync_first;
    end
  end

  always @(posedge telemetry_clk) begin
    telemetry_edge_in_reset <= !telemetry_sync_second || !telemetry_rst_n;
  end

  // Core cycle bookkeeping

  longint unsigned core_cycle;
  bit edge_reset_history [8];
  bit previous_edge_reset;
  longint unsigned init_start_cycle;
  longint unsigned core_reset_count;
  longint unsigned last_core_reset_cycle;
  bit check_ready_rise;

  // Delta driver state
  typedef enum {
    GENERATE_NONE,
    GENERATE_SPREAD,
    GENERATE_LIGHT,
    GENERATE_TWO_BANKS,
    GENERATE_ONE_BANK,
    GENERATE_HOT_QUEUE,
    GENERATE_HOT_PORT,
    GENERATE_CONTENTION,
    GENERATE_MERGE
  } generator_t;

  generator_t generator;
  row_t row_queue[$];
  row_t presented_row;
  bit presenting;
  bit presented_ready;
  longint unsigned rows_transferred;
  longint unsigned deltas_transferred;
  longint unsigned last_transfer_cycle;
  longint unsigned refused_cycles;
  int unsigned shadow_depth [QUEUES];
  bit shadow_follows_reset;
  int unsigned generator_step;
  int unsigned generator_bank;
  int unsigned generator_index;
  bit generator_dequeue;
  int unsigned hot_queue_id;
  bit hot_queue_both;
  int unsigned hot_port_base;
  int unsigned contention_queues[$];
  int unsigned depth_limit;

  // Event monitor state
  longint unsigned events_seen;
  longint unsigned last_event_cycle;
  bit measure_latency;
  int worst_latency;
  int latency_samples;

  // Test enable windows
  bit outputs_unjudged;
  int held_event_queue;
  int unsigned held_event_depth;
  int held_event_seen;

  // Ring driver and monitor state
  typedef struct {
    bit valid;
    bit [31:0] data;
    int tag;
    bit is_data;
  } ring_word_t;

  typedef enum {
    PAIR_PASS,
    PAIR_WRITE,
    PAIR_READ
  } pair_kind_t;

  ring_word_t ring_send[$];
  ring_word_t ring_release_words[$];
  ring_word_t ring_input_history [8];
  bit ring_noise;
  int ring_next_tag;
  bit ring_expect_data;
  pair_kind_t ring_pair_kind;
  int ring_pair_tag;
  bit [1:0] ring_pair_status;
  bit ring_pair_dropped;
  bit [31:0] response_data [int];
  bit [1:0] response_status [int];
  bit write_done [int];
  longint unsigned ring_words_checked;
  bit previous_core_sync_second;

  // Row construction

  function automatic row_t empty_row();
    row_t row;
    row.valid = '0;
    for (int lane = 0; lane < 8; lane++) begin
      row.queue[11*lane +: 11] = 11'(random32());
      row.length[14*lane +: 14] = 14'(random32());
    end
    return row;
  endfunction

  function automatic void set_lane(ref row_t row, input int lane, input int unsigned q,
                                   input int unsigned length);
    row.valid[lane] = 1;
    row.queue[11*lane +: 11] = 11'(q);
    row.length[14*lane +: 14] = 14'(length);
  endfunction

  function automatic int unsigned enqueue_length();
    if (chance(40)) begin
      return random_below(16384);
    end
    if (chance(100)) begin
      return 0;
    end
    return random_below(128);
  endfunction

  // Lengths that keep every queue between 0 and the depth limit, judged from the generator's view
  function automatic void fill_lengths(ref row_t row);
    int unsigned pending [int unsigned];
    int unsigned q;
    int unsigned length;
    int unsigned available;
    for (int lane = 0; lane < 8; lane++) begin
      if (row.valid[lane]) begin
        q = lane_queue(row, lane);
        if (!pending.exists(q)) begin
          pending[q] = shadow_depth[q];
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (row.valid[lane]) begin
        q = lane_queue(row, lane);
        length = enqueue_length();
        if (pending[q] + length > depth_limit) begin
          length = 0;
        end
        pending[q] += length;
        row.length[14*lane +: 14] = 14'(length);
      end
    end
    for (int lane = 4; lane < 8; lane++) begin
      if (row.valid[lane]) begin
        q = lane_queue(row, lane);
        available = (pending[q] > 16383) ? 16383 : pending[q];
        if (chance(500)) begin
          length = random_range(available / 2, available);
        end else begin
          length = random_below(available + 1);
        end
        pending[q] -= length;
        row.length[14*lane +: 14] = 14'(length);
      end
    end
  endfunction

  // Split a total over the lanes of one kind, at most 16,383 a lane
  function automatic void spread_total(ref row_t row, input int first_lane, input int unsigned q,
                                       input int unsigned total);
    int unsigned left;
    int unsigned part;
    left = total;
    for (int lane = first_lane; lane < first_lane + 4; lane++) begin
      if (lane == first_lane + 3) begin
        part = left;
      end else begin
        part = random_below(left + 1);
        if (part > 16383) begin
          part = 16383;
        end
      end
      set_lane(row, lane, q, part);
      left -= part;
    end
  endfunction

  // One queue on all lanes, with a fixed pattern of crossings: up, none, down, none, both, none
  function automatic row_t hot_queue_row();
    row_t row;
    queue_state state;
    int unsigned depth;
    int unsigned high_mark;
    int unsigned low_mark;
    int unsigned highest;
    int unsigned final_depth;
    int kind;
    row = empty_row();
    state = model.queues[hot_queue_id];
    depth = shadow_depth[hot_queue_id];
    high_mark = model.mark_high[state.profile];
    low_mark = model.mark_low[state.profile];
    kind = hot_queue_both ? 4 : generator_step % 6;
    if ((kind == 0 || kind == 4) && state.flag) begin
      kind = 1;
    end
    if (kind == 2 && !state.flag) begin
      kind = 1;
    end
    case (kind)
      0: begin
        highest = random_range(high_mark, high_mark + 40);
        final_depth = random_range(low_mark + 1, high_mark - 1);
      end
      2: begin
        highest = depth + random_below(30);
        final_depth = random_range(0, low_mark);
      end
      4: begin
        highest = random_range(high_mark, high_mark + 40);
        final_depth = random_range(0, low_mark);
      end
      default: begin
        if (state.flag) begin
          highest = depth + random_below(30);
          final_depth = random_range(low_mark + 1, highest);
        end else begin
          highest = random_range(depth, high_mark - 1);
          final_depth = random_range(0, highest);
        end
      end
    endcase
    if (highest < depth) begin
      highest = depth;
    end
    if (final_depth > highest) begin
      final_depth = highest;
    end
    spread_total(row, 0, hot_queue_id, highest - depth);
    spread_total(row, 4, hot_queue_id, highest - final_depth);
    return row;
  endfunction

  function automatic row_t make_row();
    row_t row;
    int unsigned q;
    int unsigned length;
    int lane;
    row = empty_row();
    case (generator)
      GENERATE_SPREAD: begin
        for (lane = 0; lane < 8; lane++) begin
          set_lane(row, lane, random_below(QUEUES), 0);
        end
        fill_lengths(row);
      end
      GENERATE_LIGHT: begin
        for (lane = 0; lane < 8; lane++) begin
          if (chance(400)) begin
            set_lane(row, lane, random_below(QUEUES), 0);
          end
        end
        fill_lengths(row);
      end
      GENERATE_TWO_BANKS: begin
        set_lane(row, 0, 16 * random_below(128), 0);
        set_lane(row, 1, 16 * random_below(128) + 8, 0);
        fill_lengths(row);
      end
      GENERATE_ONE_BANK: begin
        q = generator_bank + 16 * (generator_index % 128);
        if (generator_dequeue) begin
          set_lane(row, 4 + random_below(4), q, shadow_depth[q] > 16383 ? 16383 : shadow_depth[q]);
        end else begin
          set_lane(row, random_below(4), q, random_range(1, 100));
        end
      end
      GENERATE_HOT_QUEUE: begin
        row = hot_queue_row();
      end
      GENERATE_HOT_PORT: begin
        for (lane = 0; lane < 4; lane++) begin
          length = random_below(51);
          set_lane(row, lane, hot_port_base + lane, length);
          set_lane(row, lane + 4, hot_port_base + lane, length);
        end
      end
      GENERATE_CONTENTION, GENERATE_MERGE: begin
        for (lane = 0; lane < 8; lane++) begin
          if (chance(750)) begin
            if (chance(500)) begin
              q = contention_queues[random_below(3)];
            end else begin
              q = contention_queues[random_below(contention_queues.size())];
            end
            if (chance(60)) begin
              q = random_below(QUEUES);
            end
            set_lane(row, lane, q, 0);
          end
        end
        // Merge runs favour rows of one kind per queue, so that waiting entries can absorb them
        if (generator == GENERATE_MERGE && chance(600)) begin
          if (chance(500)) begin
            row.valid[7:4] = '0;
          end else begin
            row.valid[3:0] = '0;
          end
        end
        fill_lengths(row);
      end
      default: begin
      end
    endcase
    return row;
  endfunction

  // Apply a transferred row to the generator's own view of the depths
  function automatic void shadow_apply(row_t row);
    longint depth [int unsigned];
    int unsigned q;
    longint total;
    for (int lane = 0; lane < 8; lane++) begin
      if (row.valid[lane]) begin
        q = lane_queue(row, lane);
        if (!depth.exists(q)) begin
          depth[q] = 0;
        end
        if (lane < 4) begin
          depth[q] += lane_length(row, lane);
        end else begin
          depth[q] -= lane_length(row, lane);
        end
      end
    end
    foreach (depth[key]) begin
      total = longint'(shadow_depth[key]) + depth[key];
      if (total < 0) begin
        total = 0;
      end
      if (total > DEPTH_MAX) begin
        total = DEPTH_MAX;
      end
      shadow_depth[key] = int'(total);
    end
  endfunction

  // Core side, once a cycle at the falling edge: resolve the last cycle, check outputs, drive inputs

  function automatic void on_core_reset_edge();
    core_reset_count++;
    last_core_reset_cycle = core_cycle;
    model.reset();
    row_queue.delete();
    if (shadow_follows_reset) begin
      for (int q = 0; q < QUEUES; q++) begin
        shadow_depth[q] = 0;
      end
      presenting = 0;
    end
    core_reset_stream();
  endfunction

  function automatic void core_cycle_step();
    bit edge_reset;
    bit transferred;
    int latency;
    core_cycle++;
    now_cycle = core_cycle;
    edge_reset = core_edge_in_reset;
    edge_reset_history[core_cycle % 8] = edge_reset;
    if (edge_reset && !previous_edge_reset) begin
      on_core_reset_edge();
    end
    if (!edge_reset && previous_edge_reset) begin
      init_start_cycle = core_cycle;
      check_ready_rise = 1;
    end

    // Row of the last cycle
    transferred = presenting && presented_ready && !edge_reset;
    if (transferred) begin
      if (presented_row.valid != 0) begin
        model.apply_row(presented_row, core_cycle - 1);
        shadow_apply(presented_row);
        rows_transferred++;
        deltas_transferred += $countones(presented_row.valid);
        last_transfer_cycle = core_cycle - 1;
        if (generator == GENERATE_ONE_BANK) begin
          generator_index++;
        end
        if (generator == GENERATE_HOT_QUEUE) begin
          generator_step++;
        end
      end
      presenting = 0;
    end else if (presenting && presented_row.valid != 0) begin
      refused_cycles++;
    end

    // Ports held in reset, once the reset has reached the logic
    if (core_cycle <= 2) begin
    end else if (edge_reset) begin
      if (delta_ready !== 1'b0) begin
        report_error("delta_ready high in core reset");
      end
      if (event_valid !== 1'b0) begin
        report_error("event_valid high in core reset");
      end
      if (config_out_valid !== 1'b0) begin
        report_error("config_out_valid high in core reset");
      end
    end else if (core_cycle < init_start_cycle + INIT_CYCLES) begin
      if (delta_ready !== 1'b0) begin
        report_error($sformatf("delta_ready high %0d cycles into the initialization pass",
                               core_cycle - init_start_cycle));
      end
    end else if (check_ready_rise) begin
      if (delta_ready === 1'b1) begin
        check_ready_rise = 0;
      end else if (core_cycle > init_start_cycle + INIT_CYCLES + 6) begin
        report_error("delta_ready still low 6 cycles after the initialization pass");
        check_ready_rise = 0;
      end
    end
    if (delta_ready === 1'bx || event_valid === 1'bx || config_out_valid === 1'bx) begin
      if (!edge_reset) begin
        report_error("unknown value on a control output");
      end
    end

    // Events
    if (event_valid === 1'b1 && !edge_reset) begin
      events_seen++;
      last_event_cycle = core_cycle;
      if (held_event_queue >= 0 && event_queue == 11'(held_event_queue) && event_high &&
          event_depth == 20'(held_event_depth)) begin
        held_event_seen++;
      end
      latency = outputs_unjudged ? -1 : model.check_event(event_queue, event_high, event_depth);
      if (measure_latency) begin
        if (latency < 0) begin
          report_error("event in the latency run without an exact expectation");
        end else begin
          latency_samples++;
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
        end
      end
    end

    ring_monitor_step();

    // Next row
    presented_ready = (delta_ready === 1'b1);
    if (!presenting) begin
      if (row_queue.size() > 0) begin
        presented_row = row_queue.pop_front();
        presenting = 1;
      end else if (generator != GENERATE_NONE) begin
        presented_row = make_row();
        presenting = 1;
      end
    end
    if (presenting) begin
      delta_valid = presented_row.valid;
      delta_queue = presented_row.queue;
      delta_length = presented_row.length;
    end else begin
      delta_valid = '0;
      delta_queue = 88'(random32());
      delta_length = 112'(random32());
    end

    ring_drive_step();
    previous_edge_reset = edge_reset;
  endfunction

  always @(negedge core_clk) begin
    core_cycle_step();
  end

  // Configuration ring

  function automatic void ring_monitor_step();
    ring_word_t word;
    bit sample_reset;
    bit output_reset;
    bit expect_valid;
    bit [31:0] expect_data;
    bit check_data;
    bit [31:0] header;
    if (core_cycle < 3) begin
      return;
    end
    word = ring_input_history[(core_cycle - 2) % 8];
    sample_reset = edge_reset_history[(core_cycle - 1) % 8];
    output_reset = edge_reset_history[core_cycle % 8];
    expect_valid = 0;
    expect_data = '0;
    check_data = 0;

    if (sample_reset) begin
      ring_expect_data = 0;
    end else if (word.valid) begin
      if (!ring_expect_data) begin
        header = word.data;
        ring_expect_data = 1;
        ring_pair_tag = word.tag;
        ring_pair_dropped = output_reset;
        if (!header[26] && header[31:28] == config_node_id) begin
          if (header[27]) begin
            ring_pair_kind = PAIR_READ;
            expect_valid = 1;
            if (!output_reset && config_out_valid === 1'b1) begin
              ring_pair_status = config_out_data[25:24];
              if (config_out_data[31:27] !== header[31:27] || config_out_data[26] !== 1'b1 ||
                  config_out_data[23:0] !== header[23:0]) begin
                report_error($sformatf("ring response header %08h for request %08h", config_out_data,
                                       header));
              end
            end
          end else begin
            ring_pair_kind = PAIR_WRITE;
          end
        end else begin
          ring_pair_kind = PAIR_PASS;
          expect_valid = 1;
          expect_data = header;
          check_data = 1;
        end
      end else begin
        ring_expect_data = 0;
        case (ring_pair_kind)
          PAIR_PASS: begin
            expect_valid = 1;
            expect_data = word.data;
            check_data = 1;
          end
          PAIR_WRITE: begin
            if (word.tag >= 0) begin
              write_done[word.tag] = 1;
            end
          end
          PAIR_READ: begin
            expect_valid = 1;
            if (!output_reset && !ring_pair_dropped && config_out_valid === 1'b1) begin
              if (ring_pair_status == 2'd2 && config_out_data !== 32'h0) begin
                report_error($sformatf("ring read of an unmapped address returned %08h", config_out_data));
              end
              if (word.tag >= 0) begin
                response_data[word.tag] = config_out_data;
                response_status[word.tag] = ring_pair_status;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
    if (output_reset) begin
      expect_valid = 0;
    end

    if (outputs_unjudged) begin
      return;
    end
    ring_words_checked++;
    if (config_out_valid !== expect_valid) begin
      report_error($sformatf("config_out_valid %b, expected %b (input word %08h valid %b two cycles earlier)",
                             config_out_valid, expect_valid, word.data, word.valid));
    end else if (expect_valid && check_data && config_out_data !== expect_data) begin
      report_error($sformatf("ring word %08h left as %08h", expect_data, config_out_data));
    end
  endfunction

  function automatic ring_word_t noise_word(bit is_data);
    ring_word_t word;
    bit [3:0] node;
    word.valid = 1;
    word.tag = -1;
    word.is_data = is_data;
    word.data = random32();
    if (!is_data) begin
      // Requests for other nodes, and responses that carry this node's number
      if (chance(300)) begin
        word.data[31:28] = config_node_id;
        word.data[26] = 1;
      end else begin
        node = 4'(random32());
        if (node == config_node_id) begin
          node = node + 4'd1;
        end
        word.data[31:28] = node;
      end
    end
    return word;
  endfunction

  function automatic void ring_drive_step();
    ring_word_t word;
    bit stable;
    // A pair never straddles the release of the node's reset
    stable = (core_sync_first == core_sync_second);
    if (core_sync_second && !previous_core_sync_second) begin
      for (int i = ring_release_words.size() - 1; i >= 0; i--) begin
        ring_send.push_front(ring_release_words[i]);
      end
      ring_release_words.delete();
    end
    previous_core_sync_second = core_sync_second;

    word.valid = 0;
    word.data = random32();
    word.tag = -1;
    word.is_data = 0;
    if (ring_send.size() > 0 && (ring_send[0].is_data || stable)) begin
      word = ring_send.pop_front();
    end else if (ring_noise && stable && chance(120)) begin
      word = noise_word(0);
      ring_send.push_back(noise_word(1));
    end
    config_in_valid = word.valid;
    config_in_data = word.data;
    ring_input_history[core_cycle % 8] = word;
  endfunction

  function automatic void ring_queue_request(bit read, bit [15:0] address, bit [31:0] data, ref int tag,
                                             input bit at_release);
    ring_word_t header;
    ring_word_t word;
    tag = ring_next_tag;
    ring_next_tag++;
    header.valid = 1;
    header.data = {config_node_id, read, 1'b0, 2'b00, 8'h00, address};
    header.tag = tag;
    header.is_data = 0;
    word.valid = 1;
    word.data = data;
    word.tag = tag;
    word.is_data = 1;
    if (at_release) begin
      ring_release_words.push_back(header);
      ring_release_words.push_back(word);
    end else begin
      ring_send.push_back(header);
      ring_send.push_back(word);
    end
  endfunction

  task automatic ring_wait_response(int tag, output bit [31:0] data, output bit [1:0] status,
                                    input string what);
    int waited;
    waited = 0;
    while (!response_status.exists(tag)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        report_error($sformatf("no ring response to %s", what));
        data = '0;
        status = '0;
        return;
      end
    end
    data = response_data[tag];
    status = response_status[tag];
    response_data.delete(tag);
    response_status.delete(tag);
  endtask

  task automatic ring_read(bit [15:0] address, output bit [31:0] data, output bit [1:0] status);
    int tag;
    ring_queue_request(1, address, random32(), tag, 0);
    ring_wait_response(tag, data, status, $sformatf("a read of %04h", address));
  endtask

  task automatic ring_write(bit [15:0] address, bit [31:0] data);
    int tag;
    int waited;
    ring_queue_request(0, address, data, tag, 0);
    waited = 0;
    while (!write_done.exists(tag)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        report_error($sformatf("ring write of %04h never consumed", address));
        return;
      end
    end
    write_done.delete(tag);
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] expected, bit [31:0] mask,
                                 bit [1:0] expected_status, string what);
    bit [31:0] data;
    bit [1:0] status;
    ring_read(address, data, status);
    if (status != expected_status) begin
      report_error($sformatf("%s: read of %04h gave status %0d, expected %0d", what, address, status,
                             expected_status));
    end else if ((data & mask) != (expected & mask)) begin
      report_error($sformatf("%s: read of %04h gave %08h, expected %08h under mask %08h", what, address,
                             data, expected, mask));
    end
  endtask

  // Telemetry side: snapshot receiver

  typedef enum {
    READY_ALWAYS,
    READY_RANDOM,
    READY_BURSTS,
    READY_NEVER
  } ready_mode_t;

  ready_mode_t ready_mode;
  int unsigned ready_per_mille;
  bit ready_takes_headers;
  int unsigned burst_left;
  bit burst_ready;

  longint unsigned telemetry_cycle;
  bit previous_snapshot_valid;
  bit previous_snapshot_ready;
  bit previous_snapshot_first;
  bit previous_snapshot_last;
  bit [63:0] previous_snapshot_data;
  bit previous_telemetry_edge_reset;
  longint unsigned core_reset_seen_telemetry;
  bit core_reset_seen;

  int word_index;
  bit sweep_tainted;
  bit sweep_active;
  bit final_sweep;
  longint unsigned sweeps_completed;
  longint unsigned headers_seen;
  longint unsigned fragments_seen;
  longint unsigned words_received;
  longint unsigned last_header_core_cycle;
  int last_sequence;
  bit sequence_known;
  bit reset_since_header;
  longint unsigned header_cycles[$];

  function automatic void core_reset_stream();
    word_index = -1;
    sweep_tainted = 1;
    sweep_active = 0;
    last_sequence = 0;
    sequence_known = 1;
    reset_since_header = 1;
  endfunction

  // Results after the last word received may have been read and cleared, then lost
  function automatic void telemetry_reset_stream();
    int first_lost;
    int index;
    if (sweep_active || word_index >= 0) begin
      first_lost = (word_index >= 0) ? word_index + 1 : 1;
      for (index = first_lost; index < first_lost + 20 && index < SWEEP_WORDS; index++) begin
        if (index <= PEAK_WORDS) begin
          model.forget_peak(index - 1);
        end else begin
          model.word_uncertain[(index - PEAK_WORDS - 1) / 8][(index - PEAK_WORDS - 1) % 8] = 1;
        end
      end
    end
    sweep_active = 0;
    word_index = -1;
    reset_since_header = 1;
  endfunction

  function automatic void receive_word(bit first, bit last, bit [63:0] data);
    int unsigned q;
    int unsigned k;
    words_received++;
    if (first) begin
      if (word_index >= 0) begin
        fragments_seen++;
        if (!sweep_tainted && !reset_since_header) begin
          report_error($sformatf("sweep broken after %0d words with no reset", word_index + 1));
        end
      end
      if (data[31:16] != 16'd2048 || data[47:32] != 16'd512 || data[63:48] != 16'd0) begin
        report_error($sformatf("sweep header %016h", data));
      end
      if (sequence_known) begin
        if (!reset_since_header && data[15:0] != 16'(last_sequence + 1)) begin
          report_error($sformatf("sweep sequence %0d after %0d", data[15:0], last_sequence));
        end
        if (reset_since_header && (data[15:0] == 16'(last_sequence) ||
                                   16'(data[15:0] - 16'(last_sequence)) > 16'd3)) begin
          report_error($sformatf("sweep sequence %0d after %0d and a reset", data[15:0], last_sequence));
        end
      end
      if (last) begin
        report_error("snapshot_last on a header");
      end
      last_sequence = data[15:0];
      sequence_known = 1;
      reset_since_header = 0;
      word_index = 0;
      sweep_tainted = core_reset_seen && (telemetry_cycle <= core_reset_seen_telemetry + 3);
      sweep_active = 1;
      headers_seen++;
      last_header_core_cycle = core_cycle;
      header_cycles.push_back(core_cycle);
      return;
    end
    if (core_reset_seen && telemetry_cycle <= core_reset_seen_telemetry + 3) begin
      return;
    end
    if (word_index < 0) begin
      report_error($sformatf("snapshot word %016h outside a sweep", data));
      return;
    end
    word_index++;
    if (word_index <= PEAK_WORDS) begin
      q = word_index - 1;
      if (data[55:45] != 11'(q) || data[63:56] != 8'd0) begin
        report_error($sformatf("peak word %0d reads %016h", q, data));
      end else if (!sweep_tainted) begin
        model.check_read(q, data[19:0], data[39:20], data[43:40], data[44], 1, final_sweep, "peak word");
      end
    end else begin
      k = word_index - PEAK_WORDS - 1;
      if (!sweep_tainted) begin
        model.check_histogram_word(k / 8, k % 8, data, "histogram word");
      end
    end
    if (last != (word_index == SWEEP_WORDS - 1)) begin
      report_error($sformatf("snapshot_last %b on word %0d", last, word_index));
    end
    if (word_index == SWEEP_WORDS - 1) begin
      if (!sweep_tainted) begin
        sweeps_completed++;
      end
      word_index = -1;
      sweep_active = 0;
    end
  endfunction

  function automatic void telemetry_cycle_step();
    bit edge_reset;
    bit ready;
    bit withdrawal_allowed;
    telemetry_cycle++;
    edge_reset = telemetry_edge_in_reset;
    if (!core_rst_n || !core_sync_second) begin
      core_reset_seen = 1;
      core_reset_seen_telemetry = telemetry_cycle;
    end
    if (edge_reset && !previous_telemetry_edge_reset) begin
      telemetry_reset_stream();
    end
    withdrawal_allowed = edge_reset || (core_reset_seen && telemetry_cycle <= core_reset_seen_telemetry + 3) ||
                         outputs_unjudged;

    if (previous_snapshot_valid && previous_snapshot_ready && !edge_reset && !outputs_unjudged) begin
      receive_word(previous_snapshot_first, previous_snapshot_last, previous_snapshot_data);
    end else if (previous_snapshot_valid && !previous_snapshot_ready && !withdrawal_allowed) begin
      if (snapshot_valid !== 1'b1 || snapshot_data !== previous_snapshot_data ||
          snapshot_first !== previous_snapshot_first || snapshot_last !== previous_snapshot_last) begin
        report_error("snapshot word changed or withdrawn before it was taken");
      end
    end
    if (edge_reset && telemetry_cycle > 2 && snapshot_valid !== 1'b0) begin
      report_error("snapshot_valid high in telemetry reset");
    end
    if (!edge_reset && !outputs_unjudged && snapshot_valid === 1'bx) begin
      report_error("snapshot_valid unknown");
    end

    case (ready_mode)
      READY_ALWAYS: ready = 1;
      READY_RANDOM: ready = chance(ready_per_mille);
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_ready = !burst_ready;
          burst_left = burst_ready ? random_range(50, 200) : random_range(10, 100);
        end
        burst_left--;
        ready = burst_ready;
      end
      default: ready = 0;
    endcase
    if (ready_takes_headers && snapshot_valid === 1'b1 && snapshot_first === 1'b1) begin
      ready = 1;
    end
    snapshot_ready = ready;
    previous_snapshot_ready = ready;
    previous_snapshot_valid = (snapshot_valid === 1'b1);
    previous_snapshot_first = snapshot_first;
    previous_snapshot_last = snapshot_last;
    previous_snapshot_data = snapshot_data;
    previous_telemetry_edge_reset = edge_reset;
  endfunction

  always @(negedge telemetry_clk) begin
    telemetry_cycle_step();
  end

  // Reset phase cases

  // A wrapper testbench that sees inside the design sets phase_marks and drives result_arriving (a sweep result
  // reaches the sweep engine at the next core edge) and word_loading (the output register loads a FIFO word at
  // the next telemetry edge), so that each reset meets such an edge. Run alone, the bench places each reset by
  // its phase ahead of the next edge only. The wrapper also counts the results lost inside the design and
  // compares them with every DROPPED_RESULTS read that dropped_read announces.
  bit phase_marks = 0;
  bit result_arriving = 0;
  bit word_loading = 0;
  bit crossing_checks;
  int phase_cases;
  int telemetry_phase_cases;
  string phase_case;
  bit [31:0] phase_dropped;
  event dropped_cleared;
  event dropped_read;

  // Ring words of tagged requests by the cycle they were driven, to prove that two requests went back to back
  bit trace_ring_pairs;
  int ring_pairs_checked;
  longint unsigned ring_header_cycles [int];
  longint unsigned ring_data_cycles [int];

  always @(posedge core_clk) begin
    ring_word_t word;
    word = ring_input_history[core_cycle % 8];
    if (trace_ring_pairs && word.valid && word.tag >= 0) begin
      if (word.is_data) begin
        ring_data_cycles[word.tag] = core_cycle;
      end else begin
        ring_header_cycles[word.tag] = core_cycle;
      end
    end
  end

  // Common steps of the tests

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ready(int limit, string what);
    int waited;
    waited = 0;
    while (delta_ready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("delta_ready stayed low %s", what));
        return;
      end
    end
  endtask

  // Status bits that the model and the tests expect
  bit expect_record_refused;
  bit expect_sweep_refused;

  task automatic check_status(bit [31:0] mask, string what);
    bit [31:0] expected;
    expected = '0;
    expected[STATUS_INIT_DONE] = 1;
    expected[STATUS_RECORD_REFUSED] = expect_record_refused;
    expected[STATUS_UNDERFLOW] = model.underflow_seen;
    expected[STATUS_OVERFLOW] = model.overflow_seen;
    expected[STATUS_PARITY] = model.parity_seen;
    expected[STATUS_SWEEP_REFUSED] = expect_sweep_refused;
    expect_register(ADDRESS_STATUS, expected, mask, 2'd0, what);
  endtask

  task automatic clear_status();
    ring_write(ADDRESS_STATUS, 32'h0000_01F8);
    expect_record_refused = 0;
    expect_sweep_refused = 0;
    model.underflow_seen = 0;
    model.overflow_seen = 0;
    model.parity_seen = 0;
    model.parity_first_queue = -1;
  endtask

  task automatic set_marks(int unsigned profile, int unsigned high, int unsigned low);
    ring_write(ADDRESS_PROFILE_BASE + 16'(2 * profile), high);
    ring_write(ADDRESS_PROFILE_BASE + 16'(2 * profile + 1), low);
    model.mark_high[profile] = high;
    model.mark_low[profile] = low;
  endtask

  // Every mark register against the model
  task automatic check_all_marks(string what);
    for (int f = 0; f < 16; f++) begin
      expect_register(ADDRESS_PROFILE_BASE + 16'(2 * f), model.mark_high[f], 32'hFFFF_FFFF, 2'd0, what);
      expect_register(ADDRESS_PROFILE_BASE + 16'(2 * f + 1), model.mark_low[f], 32'hFFFF_FFFF, 2'd0, what);
    end
  endtask

  task automatic wait_record_idle(string what);
    bit [31:0] data;
    bit [1:0] status;
    int tries;
    tries = 0;
    do begin
      ring_read(ADDRESS_STATUS, data, status);
      tries++;
      if (tries > 50) begin
        report_error($sformatf("record operation never completed (%s)", what));
        return;
      end
    end while (data[STATUS_RECORD_BUSY]);
  endtask

  task automatic set_profile(int unsigned q, int unsigned profile);
    ring_write(ADDRESS_RECORD_CONTROL, {12'h0, 4'(profile), 2'b00, 2'd2, 1'b0, 11'(q)});
    wait_record_idle("set profile");
    model.set_profile(q, profile);
  endtask

  // Read record through the ring, checked against the model at its present state
  task automatic read_record(int unsigned q, output bit [63:0] record);
    bit [31:0] data;
    bit [1:0] status;
    int tries;
    ring_write(ADDRESS_RECORD_CONTROL, {18'h0, 2'd1, 1'b0, 11'(q)});
    tries = 0;
    do begin
      ring_read(ADDRESS_RECORD_DATA_LOW, data, status);
      tries++;
    end while (status == 2'd1 && tries < 50);
    if (status != 2'd0) begin
      report_error($sformatf("read record of queue %0d: status %0d", q, status));
    end
    record[31:0] = data;
    ring_read(ADDRESS_RECORD_DATA_HIGH, data, status);
    if (status != 2'd0) begin
      report_error($sformatf("read record of queue %0d: high word status %0d", q, status));
    end
    record[63:32] = data;
  endtask

  task automatic check_record(int unsigned q);
    bit [63:0] record;
    read_record(q, record);
    if (^record !== 1'b0) begin
      report_error($sformatf("record of queue %0d has bad parity: %016h", q, record));
    end
    if (record[62:45] != 0) begin
      report_error($sformatf("record of queue %0d has bits set in its zero field: %016h", q, record));
    end
    model.check_read(q, record[19:0], record[39:20], record[43:40], record[44], 0, 1, "read record");
  endtask

  task automatic start_sweep(int unsigned interval);
    ring_write(ADDRESS_SWEEP_CONTROL, {24'(interval), 8'h01});
    if (sweep_active) begin
      expect_sweep_refused = 1;
    end else begin
      sweep_active = 1;
    end
  endtask

  task automatic wait_sweeps(longint unsigned target, int limit, string what);
    int waited;
    waited = 0;
    while (sweeps_completed < target) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("sweep not complete after %0d cycles (%s): %0d words of it received", limit,
                               what, word_index + 1));
        return;
      end
    end
  endtask

  task automatic wait_words(int count, int limit);
    int waited;
    waited = 0;
    while (word_index < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("snapshot stream stopped at word %0d", word_index));
        return;
      end
    end
  endtask

  // Stop traffic and let every update, event and histogram request leave the pipeline
  task automatic quiesce();
    int waited;
    generator = GENERATE_NONE;
    waited = 0;
    while (presenting || row_queue.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        report_error("rows never taken while stopping traffic");
        break;
      end
    end
    waited = 0;
    while (core_cycle < last_transfer_cycle + 300 || core_cycle < last_event_cycle + 40) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        report_error("events never stopped");
        break;
      end
    end
    if (model.outstanding_events() != 0) begin
      report_error($sformatf("%0d expected events never seen", model.outstanding_events()));
      for (int q = 0; q < QUEUES; q++) begin
        if (model.queues[q].events.size() > 0) begin
          report_error($sformatf("first missing: queue %0d %s at depth %0d", q,
                                 model.queues[q].events[0].high ? "high" : "low",
                                 model.queues[q].events[0].depth));
          break;
        end
      end
      for (int q = 0; q < QUEUES; q++) begin
        model.queues[q].events.delete();
      end
    end
  endtask

  // Final sweep with no traffic: every record, every histogram word and the status bits
  task automatic final_check();
    longint unsigned target;
    quiesce();
    ring_write(ADDRESS_SWEEP_CONTROL, 32'h0);
    wait_cycles(8);
    ready_mode = READY_ALWAYS;
    final_sweep = 1;
    target = sweeps_completed + 1;
    start_sweep(0);
    wait_sweeps(target, 12000, "final sweep");
    final_sweep = 0;
    model.check_conservation();
    check_status(32'h0000_01FF, "final status");
    expect_register(ADDRESS_SWEEP_SEQUENCE, 32'(last_sequence), 32'hFFFF_FFFF, 2'd0, "sweep sequence");
  endtask

  // Both resets at the start of every run, then the initialization pass
  task automatic start_block();
    #0.1;
    core_rst_n = 0;
    telemetry_rst_n = 0;
    #(RESET_MINIMUM + 2.3);
    core_rst_n = 1;
    #0.9;
    telemetry_rst_n = 1;
    wait_ready(INIT_CYCLES + 40, "after the first reset");
    wait_cycles(4);
  endtask

  task automatic core_reset_pulse(realtime length);
    core_rst_n = 0;
    #(length);
    core_rst_n = 1;
  endtask

  task automatic telemetry_reset_pulse(realtime length);
    telemetry_rst_n = 0;
    #(length);
    telemetry_rst_n = 1;
  endtask

  // Register state after a core reset; the first ring access was queued for the first cycle out of reset
  task automatic check_after_core_reset(int first_tag);
    bit [31:0] data;
    bit [1:0] status;
    ring_wait_response(first_tag, data, status, "the read in the first cycle after core reset");
    if (status != 0 || data[STATUS_INIT_DONE] || data[8:1] != 0) begin
      report_error($sformatf("STATUS %08h status %0d in the first cycle after core reset", data, status));
    end

    // Refused during the initialization pass
    wait_cycles(20);
    if (delta_ready !== 1'b0) begin
      report_error("delta_ready high 20 cycles after core reset");
    end
    ring_write(ADDRESS_RECORD_CONTROL, {18'h0, 2'd1, 1'b0, 11'd2047});
    ring_write(ADDRESS_SWEEP_CONTROL, 32'h1);
    expect_register(ADDRESS_RECORD_DATA_LOW, 32'h0, 32'hFFFF_FFFF, 2'd3, "refused record read during init");
    expect_register(ADDRESS_STATUS, 32'h0000_0108, 32'hFFFF_FFFF, 2'd0, "status during init");
    wait_ready(INIT_CYCLES + 40, "after core reset");
    expect_record_refused = 1;
    expect_sweep_refused = 1;
    check_status(32'hFFFF_FFFF, "status after init");
    clear_status();

    // Stale traffic may underflow as soon as the pass ends
    expect_register(ADDRESS_STATUS, 32'h1, shadow_follows_reset ? 32'hFFFF_FFFF : 32'hFFFF_FFEF, 2'd0,
                    "status after clearing");
    expect_register(ADDRESS_SWEEP_SEQUENCE, 32'h0, 32'hFFFF_FFFF, 2'd0, "sequence after core reset");
    expect_register(ADDRESS_DROPPED_RESULTS, 32'h0, 32'hFFFF_FFFF, 2'd0, "dropped after core reset");
    expect_register(ADDRESS_PARITY_QUEUE, 32'h0, 32'hFFFF_FFFF, 2'd0, "parity queue after core reset");
    expect_register(ADDRESS_PARITY_INJECT, 32'h0, 32'hFFFF_FFFF, 2'd0, "parity inject after core reset");
    expect_register(ADDRESS_SWEEP_CONTROL, 32'h0, 32'hFFFF_FFFF, 2'd0, "sweep control after core reset");
    expect_register(ADDRESS_PROFILE_BASE + 16'd6, 32'hFFFFF, 32'hFFFF_FFFF, 2'd0, "high mark after core reset");
    expect_register(ADDRESS_PROFILE_BASE + 16'd7, 32'h0, 32'hFFFF_FFFF, 2'd0, "low mark after core reset");
  endtask

  // Runs

  // Spread workload, and the bank count from two lanes on banks 0 and 8: at 16 banks these are two
  // banks and every row is taken, at 8 banks they share one bank that updates once a cycle.
  task automatic test_workload();
    longint unsigned rows_start;
    int banks;
    real two_bank_rate;
    real spread;
    start_block();

    generator = GENERATE_TWO_BANKS;
    wait_cycles(100);
    rows_start = rows_transferred;
    wait_cycles(400);
    two_bank_rate = real'(rows_transferred - rows_start) / 400.0;
    banks = (two_bank_rate > 0.75) ? 16 : 8;
    quiesce();

    // A few queues with events, for activity
    set_marks(1, 3000, 800);
    for (int i = 0; i < 24; i++) begin
      set_profile(random_below(QUEUES), 1);
    end

    generator = GENERATE_SPREAD;
    wait_cycles(200);
    rows_start = deltas_transferred;
    wait_cycles(4000);
    spread = real'(deltas_transferred - rows_start) / 4000.0;
    generator = GENERATE_NONE;
    $display("two-bank rows per cycle %0.3f", two_bank_rate);
    $display("FIGURE spread_deltas_per_cycle %0.3f", spread);
    $display("FIGURE banks %0d", banks);
    if (spread < ((banks == 16) ? 7.9 : 5.9)) begin
      report_error($sformatf("spread throughput %0.3f deltas a cycle at %0d banks", spread, banks));
    end
    final_check();
  endtask

  // One delta to one bank every cycle (one update a cycle), then one queue on all lanes
  task automatic test_hot_queue();
    longint unsigned refused_start;
    longint unsigned rows_start;
    real rate;
    start_block();
    model.exact_events = 1;

    set_marks(0, 1, 0);
    generator_bank = random_below(16);
    generator_index = 0;
    generator_dequeue = 0;
    generator = GENERATE_ONE_BANK;
    wait_cycles(20);
    refused_start = refused_cycles;
    wait_cycles(300);
    if (refused_cycles != refused_start) begin
      report_error($sformatf("one delta a cycle to bank %0d refused in %0d cycles", generator_bank,
                             refused_cycles - refused_start));
    end
    generator_dequeue = 1;
    generator_index = 0;
    wait_cycles(20);
    refused_start = refused_cycles;
    wait_cycles(200);
    if (refused_cycles != refused_start) begin
      report_error($sformatf("one dequeue a cycle to bank %0d refused in %0d cycles", generator_bank,
                             refused_cycles - refused_start));
    end
    quiesce();

    set_marks(0, 100, 50);
    hot_queue_id = random_below(QUEUES);
    generator_step = 0;
    generator = GENERATE_HOT_QUEUE;
    wait_cycles(20);
    refused_start = refused_cycles;
    rows_start = deltas_transferred;
    wait_cycles(1500);
    rate = real'(deltas_transferred - rows_start) / 1500.0;
    $display("FIGURE hot_queue_deltas_per_cycle %0.3f", rate);
    if (refused_cycles != refused_start) begin
      report_error($sformatf("hot queue %0d refused rows in %0d cycles", hot_queue_id,
                             refused_cycles - refused_start));
    end
    quiesce();
    check_record(hot_queue_id);

    // Both crossings in every update, on a queue of each bank in turn: two events a cycle arrive at a
    // bank's event FIFO faster than they leave, so the FIFO wraps full of pairs
    hot_queue_both = 1;
    for (int b = 0; b < 16; b++) begin
      hot_queue_id = b + 16 * random_below(128);
      generator_step = 0;
      generator = GENERATE_HOT_QUEUE;
      wait_cycles(1);
      for (int waited = 0; generator_step < 40 && waited < 2000; waited++) begin
        @(posedge core_clk);
      end
    end
    quiesce();
    hot_queue_both = 0;
    final_check();
  endtask

  // Uncontended crossings on every bank, spaced so that nothing waits
  task automatic test_latency();
    row_t row;
    int unsigned q;
    int unsigned used [int unsigned];
    int unsigned lanes;
    start_block();
    model.exact_events = 1;
    set_marks(0, 10, 5);
    measure_latency = 1;

    // Eight groups of one row to bank x leave six in the slots. The next row serves two of them and
    // adds four more groups for x, eight in all, which the eight slots hold, so that row is granted
    // at once and its high event on another bank leaves within the bound.
    for (int x = 0; x < 16; x++) begin
      row_t second_row;
      row = empty_row();
      second_row = empty_row();
      for (int lane = 0; lane < 8; lane++) begin
        do begin
          q = x + 16 * random_below(128);
        end while (used.exists(q));
        used[q] = 1;
        set_lane(row, lane, q, (lane < 4) ? 1 : 0);
      end
      for (int lane = 4; lane < 8; lane++) begin
        do begin
          q = x + 16 * random_below(128);
        end while (used.exists(q));
        used[q] = 1;
        set_lane(second_row, lane, q, 0);
      end
      do begin
        q = (x + 1) % 16 + 16 * random_below(128);
      end while (used.exists(q));
      used[q] = 1;
      set_lane(second_row, 0, q, 20);
      row_queue.push_back(row);
      row_queue.push_back(second_row);
      wait_cycles(30);
    end
    for (int i = 0; i < 96; i++) begin
      do begin
        q = (i % 16) + 16 * random_below(128);
      end while (used.exists(q));
      used[q] = 1;
      row = empty_row();
      lanes = random_range(1, 4);
      for (int lane = 0; lane < 4; lane++) begin
        if (lane < lanes) begin
          set_lane(row, (random_below(4) + lane) % 4, q, random_range(10, 30));
        end
      end
      row_queue.push_back(row);
      wait_cycles(14);
      row = empty_row();
      set_lane(row, 4 + random_below(4), q, shadow_depth[q] - random_below(6));
      row_queue.push_back(row);
      wait_cycles(14);
    end
    quiesce();
    measure_latency = 0;
    $display("FIGURE event_latency_cycles %0d", worst_latency);
    if (latency_samples < 150) begin
      report_error($sformatf("only %0d latency samples", latency_samples));
    end
    if (worst_latency > 8) begin
      report_error($sformatf("event latency %0d cycles, bound 8", worst_latency));
    end
    final_check();
  endtask

  // Sweeps under live traffic, stalls on the stream, refused starts and the interval timer
  task automatic test_sweep();
    longint unsigned target;
    longint unsigned write_cycle;
    longint unsigned gap;
    bit [31:0] data;
    bit [1:0] status;
    start_block();
    set_marks(0, 4000, 1000);
    generator = GENERATE_LIGHT;
    wait_cycles(2000);

    ready_mode = READY_RANDOM;
    ready_per_mille = 700;
    target = sweeps_completed + 1;
    start_sweep(0);
    wait_cycles(300);
    expect_register(ADDRESS_STATUS, 32'h3, 32'h3, 2'd0, "sweep busy");
    start_sweep(0);
    wait_sweeps(target, 20000, "sweep with random stalls");
    expect_register(ADDRESS_SWEEP_SEQUENCE, 32'h1, 32'hFFFF_FFFF, 2'd0, "sequence after one sweep");
    check_status(32'h0000_01FB, "status after a refused start");
    clear_status();

    // Interval timer: one expiry every 256 cycles, most of them refused while the sweep runs
    ready_mode = READY_BURSTS;
    ready_takes_headers = 1;
    header_cycles.delete();
    target = sweeps_completed + 2;
    write_cycle = core_cycle;
    ring_write(ADDRESS_SWEEP_CONTROL, 32'h0000_0100);
    expect_register(ADDRESS_SWEEP_CONTROL, 32'h0000_0100, 32'hFFFF_FFFF, 2'd0, "interval read back");
    wait_sweeps(target - 1, 30000, "first timer sweep");
    ready_mode = READY_ALWAYS;
    gap = 0;
    while (header_cycles.size() < 2 && gap < 2000) begin
      @(posedge core_clk);
      gap++;
    end
    ring_write(ADDRESS_SWEEP_CONTROL, 32'h0);
    wait_sweeps(target, 12000, "second timer sweep");
    if (header_cycles.size() < 2) begin
      report_error("the interval timer started fewer than two sweeps");
    end else begin
      gap = header_cycles[0] - write_cycle;
      if (gap < 256 || gap > 256 + 40) begin
        report_error($sformatf("first timer sweep header %0d cycles after the write", gap));
      end
      gap = header_cycles[1] - header_cycles[0];
      if (gap % 256 > 8 && gap % 256 < 248) begin
        report_error($sformatf("timer sweeps %0d cycles apart, not a multiple of 256", gap));
      end
    end
    ready_takes_headers = 0;
    wait_cycles(600);
    ring_read(ADDRESS_STATUS, data, status);
    if (data[STATUS_SWEEP_BUSY] || !data[STATUS_SWEEP_REFUSED]) begin
      report_error($sformatf("STATUS %08h after the timer was stopped", data));
    end
    expect_sweep_refused = 1;
    clear_status();
    expect_register(ADDRESS_SWEEP_SEQUENCE, 32'(last_sequence), 32'hFFFF_FFFF, 2'd0, "sequence after timer");

    // Interval of 3: the first expiry comes after three prescaler periods, 768 cycles after the write
    ready_mode = READY_ALWAYS;
    header_cycles.delete();
    target = sweeps_completed + 1;
    write_cycle = core_cycle;
    ring_write(ADDRESS_SWEEP_CONTROL, 32'h0000_0300);
    gap = 0;
    while (header_cycles.size() < 1 && gap < 1500) begin
      @(posedge core_clk);
      gap++;
    end
    ring_write(ADDRESS_SWEEP_CONTROL, 32'h0);
    if (header_cycles.size() < 1) begin
      report_error("no sweep from an interval of 3");
    end else begin
      gap = header_cycles[0] - write_cycle;
      if (gap < 768 || gap > 768 + 40) begin
        report_error($sformatf("sweep header %0d cycles after an interval of 3 was written", gap));
      end
      wait_sweeps(target, 12000, "sweep from an interval of 3");
    end
    generator = GENERATE_NONE;
    final_check();
  endtask

  // Ring pass-through, registers, record operations and refusals, then reads right behind writes
  task automatic test_config();
    bit [31:0] data;
    bit [1:0] status;
    bit [31:0] value;
    bit [63:0] record;
    bit [63:0] last_record;
    int tag;
    int unsigned q;
    int unsigned unmapped [$];

    // Refusals during the initialization pass
    ring_noise = 1;
    #0.1;
    core_rst_n = 0;
    telemetry_rst_n = 0;
    ring_queue_request(1, ADDRESS_STATUS, random32(), tag, 1);
    #(RESET_MINIMUM + 1.1);
    core_rst_n = 1;
    telemetry_rst_n = 1;
    check_after_core_reset(tag);

    // Identity, unmapped addresses and read-only registers
    expect_register(ADDRESS_ID, 32'h4F434D31, 32'hFFFF_FFFF, 2'd0, "ID");
    ring_write(ADDRESS_ID, 32'h0);
    ring_write(ADDRESS_SWEEP_SEQUENCE, 32'hFFFF);
    expect_register(ADDRESS_ID, 32'h4F434D31, 32'hFFFF_FFFF, 2'd0, "ID after a write");
    expect_register(ADDRESS_SWEEP_SEQUENCE, 32'h0, 32'hFFFF_FFFF, 2'd0, "sequence after a write");
    expect_register(ADDRESS_RECORD_CONTROL, 32'h0, 32'hFFFF_FFFF, 2'd0, "record control reads 0");
    unmapped = '{16'h000A, 16'h000B, 16'h000F, 16'h0030, 16'h0031, 16'h0100, 16'h8010, 16'hFFFF};
    foreach (unmapped[i]) begin
      ring_write(16'(unmapped[i]), random32());
      expect_register(16'(unmapped[i]), 32'h0, 32'hFFFF_FFFF, 2'd2, "unmapped");
    end

    // Profile marks: reset values, then written values with undefined bits dropped
    for (int f = 0; f < 16; f++) begin
      expect_register(ADDRESS_PROFILE_BASE + 16'(2 * f), 32'hFFFFF, 32'hFFFF_FFFF, 2'd0, "high mark reset");
      expect_register(ADDRESS_PROFILE_BASE + 16'(2 * f + 1), 32'h0, 32'hFFFF_FFFF, 2'd0, "low mark reset");
    end
    for (int f = 0; f < 16; f++) begin
      value = random32();
      ring_write(ADDRESS_PROFILE_BASE + 16'(2 * f), value);
      expect_register(ADDRESS_PROFILE_BASE + 16'(2 * f), {12'h0, value[19:0]}, 32'hFFFF_FFFF, 2'd0, "high mark");
      model.mark_high[f] = value[19:0];
      value = random32();
      ring_write(ADDRESS_PROFILE_BASE + 16'(2 * f + 1), value);
      expect_register(ADDRESS_PROFILE_BASE + 16'(2 * f + 1), {12'h0, value[19:0]}, 32'hFFFF_FFFF, 2'd0,
                      "low mark");
      model.mark_low[f] = value[19:0];
    end
    check_all_marks("marks written upwards");

    // Written downwards this time, so that a write that also lands on a later profile shows
    for (int f = 15; f >= 0; f--) begin
      set_marks(f, 200 + 50 * f, 20 + 10 * f);
    end
    check_all_marks("marks written downwards");
    profile_crossings();

    // Control registers
    ring_write(ADDRESS_SWEEP_CONTROL, 32'hABCD_EF00);
    expect_register(ADDRESS_SWEEP_CONTROL, 32'hABCD_EF00, 32'hFFFF_FFFF, 2'd0, "sweep control");
    ring_write(ADDRESS_SWEEP_CONTROL, 32'h0000_00FE);
    expect_register(ADDRESS_SWEEP_CONTROL, 32'h0, 32'hFFFF_FFFF, 2'd0, "sweep control low bits");
    ring_write(ADDRESS_PARITY_INJECT, 32'h7FFF_F123);
    expect_register(ADDRESS_PARITY_INJECT, 32'h0000_0123, 32'hFFFF_FFFF, 2'd0, "parity inject");
    ring_write(ADDRESS_PARITY_INJECT, 32'h0);
    ring_write(ADDRESS_DROPPED_RESULTS, 32'h1234);
    expect_register(ADDRESS_DROPPED_RESULTS, 32'h0, 32'hFFFF_FFFF, 2'd0, "dropped results");
    ring_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDRESS_STATUS, 32'h1, 32'hFFFF_FFFF, 2'd0, "status");

    // Some traffic, then record operations on quiet queues
    generator = GENERATE_LIGHT;
    wait_cycles(1500);
    quiesce();
    for (int i = 0; i < 16; i++) begin
      q = random_below(QUEUES);
      check_record(q);
    end

    // Pending: a read behind the write reports status 1, and STATUS shows record_busy
    q = random_below(QUEUES);
    ring_queue_request(0, ADDRESS_RECORD_CONTROL, {18'h0, 2'd1, 1'b0, 11'(q)}, tag, 0);
    ring_read(ADDRESS_RECORD_DATA_LOW, data, status);
    if (status != 2'd1) begin
      report_error($sformatf("read right behind a record read gave status %0d", status));
    end
    wait_record_idle("read record");
    ring_read(ADDRESS_RECORD_DATA_LOW, data, status);
    record[31:0] = data;
    ring_read(ADDRESS_RECORD_DATA_HIGH, data, status);
    record[63:32] = data;
    model.check_read(q, record[19:0], record[39:20], record[43:40], record[44], 0, 1, "read record");
    last_record = record;

    ring_queue_request(0, ADDRESS_RECORD_CONTROL, {18'h0, 2'd1, 1'b0, 11'(q)}, tag, 0);
    ring_read(ADDRESS_STATUS, data, status);
    if (!data[STATUS_RECORD_BUSY]) begin
      report_error($sformatf("STATUS %08h right behind a record read", data));
    end
    wait_record_idle("read record");

    // Refusals: op 0, op 3, and a second operation while one is pending
    ring_write(ADDRESS_RECORD_CONTROL, {18'h0, 2'd0, 1'b0, 11'(q)});
    expect_register(ADDRESS_RECORD_DATA_LOW, last_record[31:0], 32'hFFFF_FFFF, 2'd3, "after op 0");
    expect_register(ADDRESS_STATUS, 32'h9, 32'hFFFF_FFFF, 2'd0, "refused op 0");
    clear_status();
    ring_write(ADDRESS_RECORD_CONTROL, {18'h0, 2'd3, 1'b0, 11'(q)});
    expect_register(ADDRESS_RECORD_DATA_HIGH, last_record[63:32], 32'hFFFF_FFFF, 2'd3, "after op 3");
    clear_status();
    expect_register(ADDRESS_RECORD_DATA_LOW, last_record[31:0], 32'hFFFF_FFFF, 2'd3,
                    "refusal stands after the sticky bit is cleared");
    ring_queue_request(0, ADDRESS_RECORD_CONTROL, {18'h0, 2'd1, 1'b0, 11'(q)}, tag, 0);
    ring_queue_request(0, ADDRESS_RECORD_CONTROL, {12'h0, 4'd5, 2'b00, 2'd2, 1'b0, 11'(q)}, tag, 0);
    wait_cycles(30);
    expect_register(ADDRESS_RECORD_DATA_LOW, last_record[31:0], 32'hFFFF_FFFF, 2'd3, "second op refused");
    expect_register(ADDRESS_STATUS, 32'h9, 32'hFFFF_FFFF, 2'd0, "second op refused");
    clear_status();

    // Set profile keeps depth and peak and clears the flag; RECORD_DATA stays
    q = random_below(QUEUES);
    set_profile(q, 7);
    expect_register(ADDRESS_RECORD_DATA_LOW, last_record[31:0], 32'hFFFF_FFFF, 2'd0, "data after set profile");
    check_record(q);

    // Events through a profile set by the ring
    model.exact_events = 1;
    do begin
      q = random_below(QUEUES);
    end while (shadow_depth[q] > 5000);
    set_profile(q, 9);
    set_marks(9, 300, 100);
    for (int i = 0; i < 12; i++) begin
      row_t row;
      row = empty_row();
      if (i % 2 == 0) begin
        set_lane(row, random_below(4), q, random_range(301, 900));
      end else begin
        set_lane(row, 4 + random_below(4), q, shadow_depth[q] - random_below(100));
      end
      row_queue.push_back(row);
      wait_cycles(16);
    end
    check_record(q);
    model.exact_events = 0;

    // Ring traffic for other nodes in bursts, with back-to-back requests of this node among it
    for (int i = 0; i < 40; i++) begin
      ring_queue_request(1, ADDRESS_ID, random32(), tag, 0);
      ring_queue_request(1, 16'h0020 + 16'(random_below(16)), random32(), tag, 0);
      ring_queue_request(0, ADDRESS_PARITY_INJECT, {1'b0, 20'h0, 11'(random32())}, tag, 0);
    end
    wait_cycles(300);
    ring_write(ADDRESS_PARITY_INJECT, 32'h0);
    final_check();
    ring_order_pairs();
  endtask

  // Each profile on a queue of each bank, so that every bank reads every mark of its profile table.
  // Each queue steps to one below its high mark, onto it, to one above its low mark and onto it, so a
  // mark read from the wrong profile either adds an event or loses one. Queues start empty.
  task automatic profile_crossings();
    int unsigned chosen [256];
    int unsigned used [int unsigned];
    int unsigned order [$];
    int unsigned q;
    int unsigned f;
    int unsigned length;
    row_t row;
    model.exact_events = 1;
    for (int i = 0; i < 256; i++) begin
      do begin
        q = (i % 16) + 16 * random_below(128);
      end while (used.exists(q) || shadow_depth[q] != 0);
      used[q] = 1;
      chosen[i] = q;
      set_profile(q, i / 16);
    end

    // Four rounds, four queues a row, so a queue sees one group a round and nothing can merge
    for (int round = 0; round < 4; round++) begin
      order.delete();
      for (int i = 0; i < 256; i++) begin
        order.push_back(i);
      end
      for (int i = 255; i > 0; i--) begin
        int unsigned other;
        int unsigned swap;
        other = random_below(i + 1);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
      for (int i = 0; i < 256; i += 4) begin
        row = empty_row();
        for (int k = 0; k < 4; k++) begin
          q = chosen[order[i + k]];
          f = order[i + k] / 16;
          case (round)
            0: length = model.mark_high[f] - 1;
            1: length = 1;
            2: length = model.mark_high[f] - model.mark_low[f] - 1;
            default: length = 1;
          endcase
          set_lane(row, (round < 2) ? k : 4 + k, q, length);
        end
        row_queue.push_back(row);
      end
      while (row_queue.size() > 0 || presenting) begin
        @(posedge core_clk);
      end
      wait_cycles(60);
    end
    quiesce();
    model.exact_events = 0;
  endtask

  // Core reset alone, mid-traffic and mid-sweep, at several points of a snapshot transfer and at phases across a
  // telemetry cycle
  task automatic test_core_reset();
    int tag;
    int unsigned chosen;
    start_block();
    ring_noise = 1;
    set_marks(0, 5000, 1000);
    generator = GENERATE_LIGHT;
    wait_cycles(400);
    quiesce();

    // Registers that the reset must return to 0: a parity capture, an injection queue, record data
    chosen = 0;
    for (int q = 1; q < QUEUES; q++) begin
      if (shadow_depth[q] != 0) begin
        chosen = q;
        break;
      end
    end
    ring_write(ADDRESS_PARITY_INJECT, 32'h8000_0000 | chosen);
    model.inject_queue = chosen;
    check_record(chosen);
    check_record(chosen);
    expect_register(ADDRESS_PARITY_QUEUE, 32'h8000_0000 | chosen, 32'hFFFF_FFFF, 2'd0, "parity capture");
    ring_write(ADDRESS_PARITY_INJECT, 32'h0000_0000 | (chosen + 1));
    for (int q = chosen + 1; q < QUEUES; q++) begin
      if (shadow_depth[q] != 0) begin
        check_record(q);
        break;
      end
    end
    generator = GENERATE_LIGHT;
    for (int k = 0; k < 8; k++) begin
      ready_mode = READY_RANDOM;
      ready_per_mille = 600;
      start_sweep(0);
      wait_words(20 + 7 * k, 4000);
      @(negedge telemetry_clk);
      #(0.6 * k + 0.05);
      ring_queue_request(1, ADDRESS_STATUS, random32(), tag, 1);
      core_reset_pulse(RESET_MINIMUM);
      check_after_core_reset(tag);
      wait_cycles(200 + random_below(200));
    end

    // Sweep after the resets, then a reset with the generator unaware of it: dequeues of cells that the
    // reset removed underflow, and depth and peak are only bounded from then on
    ready_mode = READY_RANDOM;
    ready_per_mille = 800;
    start_sweep(0);
    wait_sweeps(sweeps_completed + 1, 20000, "sweep after core resets");
    wait_cycles(600);
    shadow_follows_reset = 0;
    #(0.3);
    ring_queue_request(1, ADDRESS_STATUS, random32(), tag, 1);
    core_reset_pulse(RESET_MINIMUM);
    check_after_core_reset(tag);
    wait_cycles(1500);
    quiesce();
    shadow_follows_reset = 1;
    if (!model.underflow_seen) begin
      report_error("the stale traffic after core reset made no underflow");
    end
    check_status(32'h0000_01FF, "underflow after core reset");
    final_check();
    core_reset_phases();
  endtask

  // Telemetry reset alone in mid-sweep, across the cycles of a word's transfer, with a full FIFO and at phases
  // across a core cycle
  task automatic test_telemetry_reset();
    bit [31:0] data;
    bit [1:0] status;
    longint unsigned rows_start;
    longint unsigned target;
    start_block();
    ring_noise = 1;
    set_marks(0, 3000, 500);
    generator = GENERATE_LIGHT;
    wait_cycles(400);
    for (int k = 0; k < 16; k++) begin
      ready_mode = (k % 2 == 0) ? READY_ALWAYS : READY_RANDOM;
      ready_per_mille = 500;
      start_sweep(0);
      wait_words(30 + k, 4000);
      @(negedge core_clk);
      #(0.625 * k + 0.05);
      rows_start = rows_transferred;
      telemetry_reset_pulse(RESET_MINIMUM);
      wait_cycles(12);
      if (rows_transferred == rows_start) begin
        report_error("delta traffic stopped during a telemetry reset");
      end
      ring_read(ADDRESS_STATUS, data, status);
      if (data[STATUS_SWEEP_BUSY] || !data[STATUS_INIT_DONE]) begin
        report_error($sformatf("STATUS %08h after a telemetry reset in mid-sweep", data));
      end
      ring_read(ADDRESS_DROPPED_RESULTS, data, status);
      if (data > 20) begin
        report_error($sformatf("%0d results dropped by one telemetry reset", data));
      end
      ring_write(ADDRESS_DROPPED_RESULTS, 32'h0);
      wait_cycles(random_below(40));
    end

    // Stream stalled with the FIFO full: nothing is in flight, so nothing may be dropped
    ready_mode = READY_NEVER;
    start_sweep(0);
    wait_cycles(300);
    ready_mode = READY_ALWAYS;
    wait_words(1, 100);
    ready_mode = READY_NEVER;
    wait_cycles(300);
    #(0.4);
    telemetry_reset_pulse(RESET_MINIMUM);
    wait_cycles(20);
    expect_register(ADDRESS_DROPPED_RESULTS, 32'h0, 32'hFFFF_FFFF, 2'd0, "dropped with a full FIFO");
    ready_mode = READY_ALWAYS;

    // A sweep started in the first core cycle after the telemetry reset ends
    @(negedge core_clk);
    telemetry_rst_n = 0;
    #(RESET_MINIMUM);
    @(posedge core_clk);
    #0.2;
    telemetry_rst_n = 1;
    target = sweeps_completed + 1;
    start_sweep(0);
    wait_sweeps(target, 12000, "sweep started after a telemetry reset");
    final_check();
    telemetry_reset_phases();
  endtask

  // The clock gates' test enable is scan_enable | test_mode, so either pin alone opens every gate and a
  // gated register takes its input each cycle. A high event of bank 0, the first since the reset and so
  // in the first entry of its event FIFO, waits there behind the events of seven other banks while one
  // pin is high for two cycles. It must not leave intact. On a netlist with scan, scan_enable also
  // shifts the chains, so no output is judged from the window until both resets have acted.
  task automatic test_enable_window(bit use_scan_enable);
    row_t first_row;
    row_t second_row;
    int unsigned queues [8];
    longint unsigned events_before;
    int waited;
    string pin;

    // Eight queues of banks 0 to 7 at depth 40, below the marks
    for (int b = 0; b < 8; b++) begin
      queues[b] = b + 16 * random_below(128);
    end
    first_row = empty_row();
    second_row = empty_row();
    for (int lane = 0; lane < 4; lane++) begin
      set_lane(first_row, lane, queues[lane + 1], 40);
      set_lane(second_row, lane, queues[(lane == 0) ? 0 : lane + 4], 40);
    end
    row_queue.push_back(first_row);
    row_queue.push_back(second_row);
    wait_cycles(40);
    set_marks(0, 30, 0);

    // Zero dequeues cross the high mark without a histogram request, bank 0 a row after banks 1 to 4
    first_row = empty_row();
    second_row = empty_row();
    for (int lane = 4; lane < 8; lane++) begin
      set_lane(first_row, lane, queues[lane - 3], 0);
      set_lane(second_row, lane, queues[(lane == 4) ? 0 : lane], 0);
    end
    held_event_queue = queues[0];
    held_event_depth = 40;
    held_event_seen = 0;
    events_before = events_seen;
    row_queue.push_back(first_row);
    row_queue.push_back(second_row);
    waited = 0;
    while (events_seen == events_before && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (events_seen == events_before) begin
      report_error("no high event from the zero dequeues");
    end

    // Window, then both resets
    @(negedge core_clk);
    if (held_event_seen != 0) begin
      report_error($sformatf("high event of queue %0d left before the test enable window", queues[0]));
    end
    held_event_seen = 0;
    outputs_unjudged = 1;
    if (use_scan_enable) begin
      pin = "scan_enable";
      scan_enable = 1;
    end else begin
      pin = "test_mode";
      test_mode = 1;
    end
    wait_cycles(2);
    @(negedge core_clk);
    scan_enable = 0;
    test_mode = 0;
    wait_cycles(30);
    if (held_event_seen != 0) begin
      report_error($sformatf("high event of queue %0d left its FIFO intact through a window of %s", queues[0],
                             pin));
    end
    held_event_queue = -1;
    #(0.3);
    fork
      core_reset_pulse(RESET_MINIMUM);
      telemetry_reset_pulse(RESET_MINIMUM);
    join
    wait_ready(INIT_CYCLES + 40, "after a test enable window");
    wait_cycles(4);
    outputs_unjudged = 0;
  endtask

  // Both resets together and overlapping, from random states of traffic, sweep and ring, then at set phases
  task automatic test_both_resets();
    int tag;
    start_block();
    test_enable_window(1);
    test_enable_window(0);
    ring_noise = 1;
    for (int k = 0; k < 4; k++) begin
      quiesce();
      set_marks(0, random_range(500, 5000), random_range(0, 400));
      generator = (k % 2 == 0) ? GENERATE_SPREAD : GENERATE_LIGHT;
      ready_mode = READY_RANDOM;
      ready_per_mille = random_range(200, 1000);
      wait_cycles(random_range(50, 400));
      start_sweep(0);
      wait_cycles(random_range(20, 600));
      #(0.01 * random_below(250));
      ring_queue_request(1, ADDRESS_STATUS, random32(), tag, 1);
      case (k)
        0, 2: begin
          fork
            core_reset_pulse(RESET_MINIMUM);
            telemetry_reset_pulse(RESET_MINIMUM);
          join
        end
        1: begin
          core_rst_n = 0;
          #(4.1);
          telemetry_rst_n = 0;
          #(RESET_MINIMUM - 4.1);
          core_rst_n = 1;
          #(4.1);
          telemetry_rst_n = 1;
        end
        default: begin
          telemetry_rst_n = 0;
          #(6.3);
          core_rst_n = 0;
          #(RESET_MINIMUM);
          telemetry_rst_n = 1;
          #(0.7);
          core_rst_n = 1;
        end
      endcase
      check_after_core_reset(tag);
      wait_cycles(100);
    end

    // All state is zero after the pass: a sweep without traffic sees only zeros
    generator = GENERATE_NONE;
    final_check();
    generator = GENERATE_SPREAD;
    wait_cycles(800);
    final_check();
    both_resets_phases();
  endtask

  // Rows of one bank in contention, so that groups recirculate and entries wait and merge
  task automatic test_ordering();
    row_t row;
    int unsigned q;
    start_block();
    set_marks(0, 64, 16);

    // Bank 5 crowded while queue 100 of bank 4 takes an enqueue and, a row later, a dequeue of the same cells
    for (int i = 0; i < 40; i++) begin
      row = empty_row();
      set_lane(row, 0, 5, random_below(20));
      set_lane(row, 1, 21, random_below(20));
      set_lane(row, 2, 37, random_below(20));
      set_lane(row, 3, 53, random_below(20));
      row_queue.push_back(row);
      row = empty_row();
      set_lane(row, 0, 69, random_below(20));
      set_lane(row, 1, 85, random_below(20));
      set_lane(row, 2, 101, random_below(20));
      set_lane(row, 3, 100, 2);
      row_queue.push_back(row);
      row = empty_row();
      set_lane(row, 0, 117, random_below(20));
      set_lane(row, 1, 133, random_below(20));
      set_lane(row, 7, 100, 2);
      row_queue.push_back(row);
      wait_cycles(random_below(6));
    end
    wait_cycles(200);

    // A dequeue, then an enqueue of the same size, behind a crowded bank
    for (int i = 0; i < 30; i++) begin
      q = 5 + 16 * random_range(20, 127);
      row = empty_row();
      set_lane(row, 0, q, 100);
      row_queue.push_back(row);
      wait_cycles(20);
      for (int j = 0; j < 3; j++) begin
        row = empty_row();
        for (int lane = 0; lane < 4; lane++) begin
          set_lane(row, lane, 5 + 16 * random_below(20), random_below(10));
        end
        row_queue.push_back(row);
      end
      row = empty_row();
      set_lane(row, 0, 5 + 16 * random_below(20), 1);
      set_lane(row, 1, 5 + 16 * random_below(20), 1);
      set_lane(row, 4, q, 90);
      row_queue.push_back(row);
      row = empty_row();
      set_lane(row, 0, 5 + 16 * random_below(20), 1);
      set_lane(row, 2, q, 90);
      row_queue.push_back(row);
      wait_cycles(random_below(8));
    end
    wait_cycles(200);

    // Short bursts on four queues of one bank with idle gaps between them, each bank in turn. A burst
    // leaves groups in the recirculation slots while the bank has free entries again, so an older and
    // a younger group of one queue are often granted to the bank in the same cycle.
    for (int b = 0; b < 16; b++) begin
      int unsigned burst_queues [4];
      int unsigned saved_depth [4];
      for (int k = 0; k < 4; k++) begin
        burst_queues[k] = b + 16 * random_below(128);
      end
      for (int burst = 0; burst < 30; burst++) begin
        // The generator's view runs ahead through the burst and is put back before the rows transfer
        for (int k = 0; k < 4; k++) begin
          saved_depth[k] = shadow_depth[burst_queues[k]];
        end
        for (int r = random_range(2, 4); r > 0; r--) begin
          row = empty_row();
          for (int lane = 0; lane < 8; lane++) begin
            if (chance(700)) begin
              set_lane(row, lane, burst_queues[random_below(4)], 0);
            end
          end
          fill_lengths(row);
          shadow_apply(row);
          row_queue.push_back(row);
        end
        for (int k = 3; k >= 0; k--) begin
          shadow_depth[burst_queues[k]] = saved_depth[k];
        end
        while (row_queue.size() > 0 || presenting) begin
          @(posedge core_clk);
        end
        wait_cycles(random_range(2, 8));
      end
    end
    wait_cycles(100);

    // Random rows on a few queues of one bank, each bank in turn
    generator = GENERATE_CONTENTION;
    for (int b = 0; b < 16; b++) begin
      contention_queues.delete();
      for (int i = 0; i < 12; i++) begin
        contention_queues.push_back((b + 11) % 16 + 16 * ((i * 7 + b) % 128));
      end
      wait_cycles(200);
    end
    quiesce();
    check_status(32'h0000_01FF, "no underflow when rows keep their order");
    final_check();
  endtask

  // Four enqueues and four dequeues of 2 in every row, then merging limits under contention
  task automatic test_merge_rules();
    row_t row;
    int unsigned q;
    longint unsigned refused_start;
    int unsigned first_queue;
    int unsigned second_queue;
    start_block();

    // Merging under back-pressure. Two queues of two banks take an enqueue of 0 in every row, and
    // their ports differ but share histogram bank 0 for bin 0, which serves one request FIFO head a
    // cycle, so each bank can issue at most one update in two cycles. A waiting entry absorbs four
    // such groups, so with merging a bank needs one update in four rows and keeps up. Without it
    // the bank needs one a row and most rows would be refused. Allow 20 of 200 for filling.
    for (int b = 0; b < 16; b++) begin
      first_queue = 256 * (b % 8) + b;
      second_queue = 256 * ((b + 1) % 8) + (b + 1) % 16;
      refused_start = refused_cycles;
      for (int i = 0; i < 200; i++) begin
        row = empty_row();
        set_lane(row, 0, first_queue, 0);
        set_lane(row, 1, second_queue, 0);
        row_queue.push_back(row);
      end
      for (int waited = 0; (row_queue.size() > 0 || presenting) && waited < 2000; waited++) begin
        @(posedge core_clk);
      end
      $display("merge back-pressure on queues %0d and %0d: %0d rows refused", first_queue, second_queue,
               refused_cycles - refused_start);
      if (refused_cycles - refused_start > 20) begin
        report_error($sformatf("queues %0d and %0d: %0d of 200 rows refused", first_queue, second_queue,
                               refused_cycles - refused_start));
      end
    end
    wait_cycles(100);

    // Depth 0, marks 6 and 2, four enqueues of 2 then four dequeues of 2 in every row
    model.exact_events = 1;
    q = random_below(QUEUES);
    set_profile(q, 2);
    set_marks(2, 6, 2);
    for (int i = 0; i < 48; i++) begin
      row = empty_row();
      for (int lane = 0; lane < 8; lane++) begin
        set_lane(row, lane, q, 2);
      end
      row_queue.push_back(row);
    end
    wait_cycles(150);

    // Overflow and underflow, spaced so that nothing merges
    q = random_below(QUEUES);
    for (int i = 0; i < 18; i++) begin
      row = empty_row();
      for (int lane = 0; lane < 4; lane++) begin
        set_lane(row, lane, q, 16383);
      end
      row_queue.push_back(row);
      wait_cycles(12);
    end
    q = random_below(QUEUES);
    row = empty_row();
    set_lane(row, 1, q, 10);
    set_lane(row, 5, q, 30);
    row_queue.push_back(row);
    wait_cycles(40);
    quiesce();
    check_status(32'h0000_01FF, "overflow and underflow");
    clear_status();
    model.exact_events = 0;

    // Both staging ports on one queue, onto its waiting entry. The queue's second enqueue is third in
    // its row, so it waits in a slot and is granted together with the dequeue of the next row. A record
    // read takes the bank slot at about that time, so the entry of the first enqueue is still waiting.
    // Each round takes five entries, so six rounds put that entry on every staging entry of the bank.
    for (int b = 0; b < 16; b++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        for (int round = 0; round < 6; round++) begin
          int unsigned picked [5];
          int tag;
          bit repeated;
          for (int k = 0; k < 5; k++) begin
            do begin
              picked[k] = b + 16 * random_below(128);
              repeated = 0;
              for (int i = 0; i < k; i++) begin
                repeated |= (picked[i] == picked[k]);
              end
            end while (repeated || shadow_depth[picked[k]] > 1000);
          end
          row = empty_row();
          set_lane(row, 0, picked[4], 3);
          row_queue.push_back(row);
          wait_cycles(10);
          if (offset < 0) begin
            ring_queue_request(0, ADDRESS_RECORD_CONTROL, {18'h0, 2'd1, 1'b0, 11'(picked[4])}, tag, 0);
            wait_cycles(1);
          end
          row = empty_row();
          set_lane(row, 0, picked[1], 3);
          set_lane(row, 1, picked[0], 5);
          row_queue.push_back(row);
          row = empty_row();
          set_lane(row, 0, picked[2], 2);
          set_lane(row, 1, picked[3], 2);
          set_lane(row, 2, picked[0], 4);
          row_queue.push_back(row);
          row = empty_row();
          set_lane(row, 4, picked[0], 6);
          row_queue.push_back(row);
          if (offset >= 0) begin
            wait_cycles(offset);
            ring_queue_request(0, ADDRESS_RECORD_CONTROL, {18'h0, 2'd1, 1'b0, 11'(picked[4])}, tag, 0);
          end
          wait_cycles(30);
          write_done.delete(tag);
        end
      end
    end
    quiesce();
    check_status(32'h0000_01FF, "both ports on one queue");

    // Both staging ports on one queue, four dequeue lanes each, onto a waiting entry that holds only
    // enqueues. The queue's enqueue is fourth in its row, so its entry waits behind three others, and
    // the dequeues of the next row wait in a slot to be granted together with those of the row after.
    // Port 1 must take an entry of its own, because eight lanes exceed one entry and their lengths
    // exceed its 16-bit dequeue sum. The record read of another queue takes the bank slot, so that the
    // enqueues of the last row still find the waiting entry. Merged behind its dequeues, they would
    // cross the high mark of profile 5, which the queue's real depths stay under.
    set_marks(5, 200000, 0);
    for (int b = 0; b < 16; b++) begin
      for (int offset = 1; offset <= 3; offset++) begin
        for (int round = 0; round < 2; round++) begin
          int unsigned picked [5];
          int unsigned remaining;
          int tag;
          bit repeated;
          for (int k = 0; k < 5; k++) begin
            do begin
              picked[k] = b + 16 * random_below(128);
              repeated = 0;
              for (int i = 0; i < k; i++) begin
                repeated |= (picked[i] == picked[k]);
              end
            end while (repeated || shadow_depth[picked[k]] > 1000);
          end
          set_profile(picked[0], 5);

          // Depth for eight full dequeues
          for (int i = 0; i < 3; i++) begin
            row = empty_row();
            for (int lane = 0; lane < 4; lane++) begin
              set_lane(row, lane, picked[0], 16383);
            end
            row_queue.push_back(row);
          end
          wait_cycles(20);

          // Waiting entry, two groups of four dequeues, enqueues behind them
          row = empty_row();
          set_lane(row, 0, picked[1], 3);
          set_lane(row, 1, picked[2], 3);
          set_lane(row, 2, picked[3], 3);
          set_lane(row, 3, picked[0], 100);
          row_queue.push_back(row);
          for (int i = 0; i < 2; i++) begin
            row = empty_row();
            for (int lane = 4; lane < 8; lane++) begin
              set_lane(row, lane, picked[0], 16383);
            end
            row_queue.push_back(row);
          end
          row = empty_row();
          for (int lane = 0; lane < 3; lane++) begin
            set_lane(row, lane, picked[0], 16383);
          end
          row_queue.push_back(row);
          wait_cycles(offset);
          ring_queue_request(0, ADDRESS_RECORD_CONTROL, {18'h0, 2'd1, 1'b0, 11'(picked[4])}, tag, 0);
          wait_cycles(30);
          write_done.delete(tag);
          check_record(picked[0]);

          // Empty the queue again
          remaining = shadow_depth[picked[0]];
          while (remaining > 0) begin
            row = empty_row();
            for (int lane = 4; lane < 8 && remaining > 0; lane++) begin
              set_lane(row, lane, picked[0], (remaining > 16383) ? 16383 : remaining);
              remaining -= (remaining > 16383) ? 16383 : remaining;
            end
            row_queue.push_back(row);
          end
          wait_cycles(20);
        end
      end
    end
    quiesce();
    check_status(32'h0000_01FF, "eight dequeue lanes of one queue on both ports");

    // Groups of one kind behind a crowded bank, so that waiting entries absorb later rows
    set_marks(0, 400, 60);
    generator = GENERATE_MERGE;
    for (int b = 0; b < 16; b++) begin
      contention_queues.delete();
      for (int i = 0; i < 10; i++) begin
        contention_queues.push_back((b + 9) % 16 + 16 * ((i * 13 + b) % 128));
      end
      wait_cycles(200);
    end
    quiesce();
    check_status(32'h0000_01FF, "merging");
    final_check();
  endtask

  // Queues of one hot port on four banks whose bins share one histogram word
  task automatic test_hot_port();
    row_t row;
    longint unsigned start;
    real rate;
    start_block();
    hot_port_base = 160;
    for (int lane = 0; lane < 4; lane++) begin
      row = empty_row();
      set_lane(row, lane, hot_port_base + lane, 200 + 7 * lane);
      row_queue.push_back(row);
    end
    wait_cycles(40);
    generator = GENERATE_HOT_PORT;
    wait_cycles(50);
    start = deltas_transferred;
    wait_cycles(2000);
    rate = real'(deltas_transferred - start) / 2000.0;
    $display("FIGURE hot_port_deltas_per_cycle %0.3f", rate);
    if (rate < 7.0) begin
      report_error($sformatf("hot port throughput %0.3f deltas a cycle", rate));
    end
    quiesce();

    // The same port with its queues at different depths, so the bins spread over the banks
    hot_port_base = 164;
    for (int lane = 0; lane < 4; lane++) begin
      row = empty_row();
      set_lane(row, lane, hot_port_base + lane, (lane == 0) ? 3 : (lane == 1) ? 40 : (lane == 2) ? 700 : 16000);
      row_queue.push_back(row);
    end
    wait_cycles(40);
    generator = GENERATE_HOT_PORT;
    wait_cycles(50);
    start = deltas_transferred;
    wait_cycles(600);
    rate = real'(deltas_transferred - start) / 600.0;
    $display("hot port, spread depths: %0.3f deltas a cycle", rate);
    final_check();
  endtask

  // Parity errors injected through PARITY_INJECT and found by updates, record reads and sweeps
  task automatic test_parity();
    row_t row;
    int unsigned first;
    int unsigned second;
    int unsigned third;
    bit [63:0] record;
    start_block();
    model.exact_events = 1;
    first = random_below(QUEUES);
    second = (first + 100) % QUEUES;
    third = (first + 900) % QUEUES;
    set_profile(first, 3);
    set_marks(3, 40, 10);

    // Update takes the injection, a later update finds it
    row = empty_row();
    set_lane(row, 0, first, 50);
    row_queue.push_back(row);
    wait_cycles(20);
    ring_write(ADDRESS_PARITY_INJECT, 32'h8000_0000 | first);
    expect_register(ADDRESS_PARITY_INJECT, 32'h8000_0000 | first, 32'hFFFF_FFFF, 2'd0, "armed");
    model.inject_queue = first;
    row = empty_row();
    set_lane(row, 2, first, 5);
    row_queue.push_back(row);
    wait_cycles(20);
    expect_register(ADDRESS_PARITY_INJECT, first, 32'hFFFF_FFFF, 2'd0, "taken by an update");
    check_status(32'h0000_01FF, "injected, not yet read");
    row = empty_row();
    set_lane(row, 1, first, 3);
    row_queue.push_back(row);
    wait_cycles(20);
    check_status(32'h0000_01FF, "parity error found by an update");
    expect_register(ADDRESS_PARITY_QUEUE, 32'h8000_0000 | first, 32'hFFFF_FFFF, 2'd0, "first parity queue");
    check_record(first);

    // Record read takes it, the next record read finds it; the first queue stays captured
    row = empty_row();
    set_lane(row, 3, second, 77);
    row_queue.push_back(row);
    wait_cycles(20);
    ring_write(ADDRESS_PARITY_INJECT, 32'h8000_0000 | second);
    model.inject_queue = second;
    check_record(second);
    expect_register(ADDRESS_PARITY_INJECT, second, 32'hFFFF_FFFF, 2'd0, "taken by a record read");
    check_record(second);
    expect_register(ADDRESS_PARITY_QUEUE, 32'h8000_0000 | first, 32'hFFFF_FFFF, 2'd0, "first queue kept");
    clear_status();
    expect_register(ADDRESS_PARITY_QUEUE, 32'h0, 32'hFFFF_FFFF, 2'd0, "parity queue cleared");

    // Record read takes it, the sweep finds it and reports the zero record
    row = empty_row();
    set_lane(row, 0, third, 1000);
    set_lane(row, 4, third, 400);
    row_queue.push_back(row);
    wait_cycles(20);
    ring_write(ADDRESS_PARITY_INJECT, 32'h8000_0000 | third);
    model.inject_queue = third;
    check_record(third);
    final_check();
    expect_register(ADDRESS_PARITY_QUEUE, 32'h8000_0000 | third, 32'hFFFF_FFFF, 2'd0, "found by the sweep");
    clear_status();

    // A captured error, then a second one found in each cycle around a STATUS clear: the sticky bit
    // and the capture must agree, whichever the block takes first. Every bank finds errors.
    for (int i = 0; i < 32; i++) begin
      int offset;
      int tag;
      int unsigned q;
      int unsigned length;
      bit [31:0] status_word;
      bit [31:0] capture;
      bit [1:0] status;
      offset = (i % 16) - 6;
      for (int k = 0; k < 2; k++) begin
        q = (i % 16) + 16 * random_below(128);
        ring_write(ADDRESS_PARITY_INJECT, 32'h8000_0000 | q);
        model.inject_queue = q;
        row = empty_row();
        set_lane(row, random_below(4), q, random_range(0, 5000));
        row_queue.push_back(row);
        wait_cycles(20);
        if (k == 0) begin
          row = empty_row();
          set_lane(row, 4 + random_below(4), q, 0);
          row_queue.push_back(row);
          wait_cycles(20);
        end
      end
      row = empty_row();
      length = random_range(0, 16383);
      set_lane(row, random_below(4), q, length);
      set_lane(row, 4 + random_below(4), q, random_below(length + 1));
      if (offset >= 0) begin
        row_queue.push_back(row);
        wait_cycles(offset);
        ring_queue_request(0, ADDRESS_STATUS, 32'h0000_0040, tag, 0);
      end else begin
        ring_queue_request(0, ADDRESS_STATUS, 32'h0000_0040, tag, 0);
        wait_cycles(-offset);
        row_queue.push_back(row);
      end
      wait_cycles(30);
      write_done.delete(tag);
      ring_read(ADDRESS_STATUS, status_word, status);
      ring_read(ADDRESS_PARITY_QUEUE, capture, status);
      if (capture[31] != status_word[STATUS_PARITY] || (capture[31] && capture[10:0] != 11'(q))) begin
        report_error($sformatf("STATUS %08h and PARITY_QUEUE %08h for queue %0d, clear %0d cycles after its row",
                               status_word, capture, q, offset));
      end
      clear_status();
      expect_register(ADDRESS_PARITY_QUEUE, 32'h0, 32'hFFFF_FFFF, 2'd0, "parity queue cleared");
    end

    // An armed queue that nothing touches stays armed
    ring_write(ADDRESS_PARITY_INJECT, 32'h8000_0000 | first);
    wait_cycles(100);
    expect_register(ADDRESS_PARITY_INJECT, 32'h8000_0000 | first, 32'hFFFF_FFFF, 2'd0, "still armed");
    ring_write(ADDRESS_PARITY_INJECT, 32'h0);
    expect_register(ADDRESS_PARITY_INJECT, 32'h0, 32'hFFFF_FFFF, 2'd0, "disarmed");
    model.exact_events = 0;
    final_check();
  endtask

  // Resets in mid-sweep at phases across a cycle

  // Returns lead ns ahead of a core edge, under phase marks one at which a sweep result reaches the sweep engine
  task automatic wait_before_result(realtime lead);
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      #0.001;
      waited++;
    end while (phase_marks && result_arriving !== 1'b1 && waited < 500);
    if (phase_marks && result_arriving !== 1'b1) begin
      report_error("no sweep result arriving to meet the reset");
    end
    if (core_period - lead - 0.001 > 0.0005) begin
      #(core_period - lead - 0.001);
    end
  endtask

  // Returns lead ns ahead of a telemetry edge, under phase marks one at which the output register loads a
  // FIFO word
  task automatic wait_before_load(realtime lead);
    int waited;
    waited = 0;
    do begin
      @(posedge telemetry_clk);
      #0.001;
      waited++;
    end while (phase_marks && word_loading !== 1'b1 && waited < 500);
    if (phase_marks && word_loading !== 1'b1) begin
      report_error("no snapshot word in the FIFO to meet the reset");
    end
    if (TELEMETRY_PERIOD - lead - 0.001 > 0.0005) begin
      #(TELEMETRY_PERIOD - lead - 0.001);
    end
  endtask

  task automatic recover_with_core_reset();
    int tag;
    ring_queue_request(1, ADDRESS_STATUS, random32(), tag, 1);
    #(0.3);
    core_reset_pulse(RESET_MINIMUM);
    check_after_core_reset(tag);
  endtask

  // The next start is taken and its sweep arrives whole
  task automatic next_sweep_whole(string what);
    bit [31:0] sequence_before;
    bit [31:0] data;
    bit [1:0] status;
    longint unsigned target;
    ring_read(ADDRESS_SWEEP_SEQUENCE, sequence_before, status);
    target = sweeps_completed + 1;
    start_sweep(0);
    ring_read(ADDRESS_SWEEP_SEQUENCE, data, status);
    if (data != 32'(16'(sequence_before + 1))) begin
      report_error($sformatf("start refused after %s: SWEEP_SEQUENCE %0d before the start and %0d after it", what,
                             sequence_before, data));
      recover_with_core_reset();
      return;
    end
    wait_sweeps(target, 12000, $sformatf("sweep after %s", what));
  endtask

  // Telemetry reset alone, the pin falling lead ns ahead of a core edge at which a result arrives
  task automatic telemetry_reset_crossing(realtime lead);
    bit [31:0] data;
    bit [1:0] status;
    int reads;
    string what;
    what = $sformatf("a telemetry reset %0.3f ns ahead of a core edge", lead);
    phase_case = what;
    phase_cases++;
    ring_write(ADDRESS_DROPPED_RESULTS, 32'h0);
    -> dropped_cleared;
    start_sweep(0);
    wait_words(40, 4000);
    wait_before_result(lead);
    telemetry_reset_pulse(RESET_MINIMUM);
    wait_cycles(12);

    reads = 0;
    do begin
      ring_read(ADDRESS_STATUS, data, status);
      reads++;
    end while (data[STATUS_SWEEP_BUSY] && reads < 10);
    if (data[STATUS_SWEEP_BUSY] || !data[STATUS_INIT_DONE]) begin
      report_error($sformatf("STATUS %08h after %0d reads following %s", data, reads, what));
    end
    ring_read(ADDRESS_DROPPED_RESULTS, data, status);
    phase_dropped = data;
    telemetry_phase_cases++;
    -> dropped_read;
    next_sweep_whole(what);
  endtask

  // Core reset alone, the pin falling lead ns ahead of a telemetry edge at which a FIFO word is loaded
  task automatic core_reset_crossing(realtime lead);
    int tag;
    phase_case = $sformatf("a core reset %0.3f ns ahead of a telemetry edge", lead);
    phase_cases++;
    start_sweep(0);
    wait_words(40, 4000);
    ring_queue_request(1, ADDRESS_STATUS, random32(), tag, 1);
    wait_before_load(lead);
    core_reset_pulse(RESET_MINIMUM);
    check_after_core_reset(tag);
    next_sweep_whole(phase_case);
  endtask

  // Both resets: the core pin lead ns ahead of a telemetry edge with a FIFO word and the telemetry pin
  // stagger ns after it, or for a negative stagger the telemetry pin lead ns ahead of a core edge with a
  // result and the core pin -stagger ns after it
  task automatic both_resets_crossing(realtime lead, realtime stagger);
    int tag;
    phase_case = $sformatf("both resets, lead %0.3f ns and stagger %0.3f ns", lead, stagger);
    phase_cases++;
    start_sweep(0);
    wait_words(40, 4000);
    ring_queue_request(1, ADDRESS_STATUS, random32(), tag, 1);
    if (stagger >= 0.0) begin
      wait_before_load(lead);
      fork
        core_reset_pulse(RESET_MINIMUM);
        begin
          if (stagger > 0.0) begin
            #(stagger);
          end
          telemetry_reset_pulse(RESET_MINIMUM);
        end
      join
    end else begin
      wait_before_result(lead);
      fork
        telemetry_reset_pulse(RESET_MINIMUM);
        begin
          #(-stagger);
          core_reset_pulse(RESET_MINIMUM);
        end
      join
    end
    check_after_core_reset(tag);
    next_sweep_whole(phase_case);
  endtask

  // Light traffic and an open stream in mid-run, then resets in mid-sweep at phases across a cycle of the
  // domain they cross into
  task automatic begin_phase_cases();
    ring_noise = 1;
    set_marks(0, 3000, 500);
    generator = GENERATE_LIGHT;
    wait_cycles(400);
    ready_mode = READY_ALWAYS;
    crossing_checks = 1;
  endtask

  // 1 and 2 ps before the edge, 2 and 1 ps after the edge before it, and points between
  task automatic telemetry_reset_phases();
    realtime leads [$];
    begin_phase_cases();
    leads = '{0.001, 0.002, 0.1, 0.3125, 0.625, 0.9375, 1.15, core_period - 0.002, core_period - 0.001};
    foreach (leads[i]) begin
      telemetry_reset_crossing(leads[i]);
    end
    final_check();
  endtask

  task automatic core_reset_phases();
    realtime leads [$];
    begin_phase_cases();
    leads = '{0.001, 0.002, 0.625, 1.25, 1.875, TELEMETRY_PERIOD - 0.002, TELEMETRY_PERIOD - 0.001};
    foreach (leads[i]) begin
      core_reset_crossing(leads[i]);
    end
    final_check();
  endtask

  task automatic both_resets_phases();
    begin_phase_cases();
    both_resets_crossing(0.001, 0.0);
    both_resets_crossing(1.3, 0.0);
    both_resets_crossing(TELEMETRY_PERIOD - 0.001, 0.0);
    both_resets_crossing(0.002, 3.1);
    both_resets_crossing(0.001, -4.3);
    final_check();
  endtask

  // Ring reads right behind a write

  // The read header follows the write's data word in the very next cycle
  task automatic write_then_read(bit [15:0] write_address, bit [31:0] write_value, bit [15:0] read_address,
                                 output bit [31:0] data, output bit [1:0] status);
    int write_tag;
    int read_tag;
    ring_queue_request(0, write_address, write_value, write_tag, 0);
    ring_queue_request(1, read_address, random32(), read_tag, 0);
    ring_wait_response(read_tag, data, status, $sformatf("a read of %04h behind a write of %04h", read_address,
                                                         write_address));
    if (!write_done.exists(write_tag)) begin
      report_error($sformatf("write of %04h ahead of a read never consumed", write_address));
    end else if (!ring_data_cycles.exists(write_tag) || !ring_header_cycles.exists(read_tag) ||
                 ring_header_cycles[read_tag] != ring_data_cycles[write_tag] + 1) begin
      report_error($sformatf("read of %04h not right behind the write of %04h on the ring", read_address,
                             write_address));
    end
    ring_pairs_checked++;
    write_done.delete(write_tag);
    ring_header_cycles.delete(write_tag);
    ring_data_cycles.delete(write_tag);
    ring_header_cycles.delete(read_tag);
    ring_data_cycles.delete(read_tag);
  endtask

  task automatic expect_behind_write(bit [15:0] write_address, bit [31:0] write_value, bit [15:0] read_address,
                                     bit [31:0] expected, bit [31:0] mask, bit [1:0] expected_status, string what);
    bit [31:0] data;
    bit [1:0] status;
    write_then_read(write_address, write_value, read_address, data, status);
    if (status != expected_status) begin
      report_error($sformatf("%s: read of %04h right behind a write of %08h to %04h gave status %0d, expected %0d",
                             what, read_address, write_value, write_address, status, expected_status));
    end else if ((data & mask) != (expected & mask)) begin
      report_error($sformatf("%s: read of %04h right behind a write of %08h to %04h gave %08h, expected %08h under mask %08h",
                             what, read_address, write_value, write_address, data, expected, mask));
    end
  endtask

  // Each write followed in the very next ring cycle by a read of a register that it affects, from a fresh
  // reset and with no ring noise
  task automatic ring_order_pairs();
    bit [31:0] data;
    bit [1:0] status;
    int tag;
    int unsigned q;
    int unsigned tries;
    longint unsigned target;
    row_t row;
    ring_noise = 0;
    start_block();
    expect_record_refused = 0;
    expect_sweep_refused = 0;
    trace_ring_pairs = 1;
    ready_mode = READY_ALWAYS;

    // Accepted starts, then the sequence and sweep_busy
    target = sweeps_completed + 1;
    expect_behind_write(ADDRESS_SWEEP_CONTROL, 32'h1, ADDRESS_SWEEP_SEQUENCE, 32'h1, 32'hFFFF_FFFF, 2'd0,
                        "accepted start");
    sweep_active = 1;
    wait_sweeps(target, 12000, "first sweep");
    target = sweeps_completed + 1;
    expect_behind_write(ADDRESS_SWEEP_CONTROL, 32'h1, ADDRESS_STATUS, 32'h3, 32'hFFFF_FFFF, 2'd0, "accepted start");
    sweep_active = 1;

    // Refused start in mid-sweep, then STATUS, the sequence, and the clear
    wait_cycles(200);
    expect_behind_write(ADDRESS_SWEEP_CONTROL, 32'h1, ADDRESS_STATUS, 32'h103, 32'hFFFF_FFFF, 2'd0,
                        "refused start in mid-sweep");
    expect_behind_write(ADDRESS_SWEEP_CONTROL, 32'h1, ADDRESS_SWEEP_SEQUENCE, 32'h2, 32'hFFFF_FFFF, 2'd0,
                        "refused start in mid-sweep");
    expect_behind_write(ADDRESS_STATUS, 32'h0000_01F8, ADDRESS_STATUS, 32'h3, 32'hFFFF_FFFF, 2'd0,
                        "sticky bits cleared in mid-sweep");
    wait_sweeps(target, 12000, "second sweep");
    expect_register(ADDRESS_STATUS, 32'h1, 32'hFFFF_FFFF, 2'd0, "after the second sweep");

    // Interval
    expect_behind_write(ADDRESS_SWEEP_CONTROL, 32'h0012_3400, ADDRESS_SWEEP_CONTROL, 32'h0012_3400, 32'hFFFF_FFFF,
                        2'd0, "interval");
    expect_behind_write(ADDRESS_SWEEP_CONTROL, 32'h0, ADDRESS_SWEEP_CONTROL, 32'h0, 32'hFFFF_FFFF, 2'd0,
                        "interval off");

    // Dropped results from a telemetry reset in mid-sweep, then a clear
    tries = 0;
    do begin
      start_sweep(0);
      wait_words(40 + tries, 4000);
      #(0.37 * tries + 0.05);
      telemetry_reset_pulse(RESET_MINIMUM);
      wait_cycles(20);
      ring_read(ADDRESS_DROPPED_RESULTS, data, status);
      tries++;
    end while (data == 0 && tries < 6);
    if (data == 0) begin
      report_error("no dropped results from telemetry resets in mid-sweep");
    end
    expect_behind_write(ADDRESS_DROPPED_RESULTS, 32'h1234, ADDRESS_DROPPED_RESULTS, 32'h0, 32'hFFFF_FFFF, 2'd0,
                        "dropped results cleared");

    // Parity injection armed and disarmed, on a queue that nothing touches
    q = random_below(QUEUES);
    expect_behind_write(ADDRESS_PARITY_INJECT, 32'hFFFF_F800 | q, ADDRESS_PARITY_INJECT, 32'h8000_0000 | q,
                        32'hFFFF_FFFF, 2'd0, "parity inject armed");
    expect_behind_write(ADDRESS_PARITY_INJECT, 32'h0, ADDRESS_PARITY_INJECT, 32'h0, 32'hFFFF_FFFF, 2'd0,
                        "parity inject disarmed");

    // A captured parity error, then PARITY_QUEUE behind the clear of STATUS[6]
    ring_write(ADDRESS_PARITY_INJECT, 32'h8000_0000 | q);
    model.inject_queue = q;
    row = empty_row();
    set_lane(row, 0, q, 50);
    row_queue.push_back(row);
    wait_cycles(20);
    row = empty_row();
    set_lane(row, 1, q, 3);
    row_queue.push_back(row);
    wait_cycles(20);
    expect_register(ADDRESS_PARITY_QUEUE, 32'h8000_0000 | q, 32'hFFFF_FFFF, 2'd0, "parity queue captured");
    expect_behind_write(ADDRESS_STATUS, 32'h0000_0040, ADDRESS_PARITY_QUEUE, 32'h0, 32'hFFFF_FFFF, 2'd0,
                        "parity queue cleared");
    model.parity_seen = 0;
    model.parity_first_queue = -1;
    check_status(32'h0000_01FF, "parity error cleared");

    // Record operations: pending, refused for op 0, refused behind a pending one
    q = random_below(QUEUES);
    expect_behind_write(ADDRESS_RECORD_CONTROL, {18'h0, 2'd1, 1'b0, 11'(q)}, ADDRESS_STATUS, 32'h5, 32'hFFFF_FFFF,
                        2'd0, "read record pending");
    wait_record_idle("read record");
    check_record(q);
    expect_behind_write(ADDRESS_RECORD_CONTROL, {18'h0, 2'd0, 1'b0, 11'(q)}, ADDRESS_STATUS, 32'h9, 32'hFFFF_FFFF,
                        2'd0, "op 0 refused");
    expect_behind_write(ADDRESS_STATUS, 32'h0000_0008, ADDRESS_STATUS, 32'h1, 32'hFFFF_FFFF, 2'd0,
                        "record refusal cleared");
    ring_queue_request(0, ADDRESS_RECORD_CONTROL, {18'h0, 2'd1, 1'b0, 11'(q)}, tag, 0);
    expect_behind_write(ADDRESS_RECORD_CONTROL, {12'h0, 4'd5, 2'b00, 2'd2, 1'b0, 11'(q)}, ADDRESS_STATUS, 32'h9,
                        32'hFFFF_FFFB, 2'd0, "second operation refused");
    write_done.delete(tag);
    ring_header_cycles.delete(tag);
    ring_data_cycles.delete(tag);
    wait_record_idle("read record");
    expect_behind_write(ADDRESS_STATUS, 32'h0000_0008, ADDRESS_STATUS, 32'h1, 32'hFFFF_FFFF, 2'd0,
                        "record refusal cleared");
    expect_behind_write(ADDRESS_RECORD_CONTROL, {12'h0, 4'd6, 2'b00, 2'd2, 1'b0, 11'(q)}, ADDRESS_STATUS, 32'h5,
                        32'hFFFF_FFFF, 2'd0, "set profile pending");
    wait_record_idle("set profile");
    model.set_profile(q, 6);
    expect_behind_write(ADDRESS_RECORD_CONTROL, {18'h0, 2'd1, 1'b0, 11'(q)}, ADDRESS_RECORD_DATA_LOW, 32'h0, 32'h0,
                        2'd1, "read record pending");
    wait_record_idle("read record");

    // Profile marks, with the neighbouring marks unchanged
    for (int f = 5; f < 8; f++) begin
      data = random32();
      expect_behind_write(ADDRESS_PROFILE_BASE + 16'(2 * f), data, ADDRESS_PROFILE_BASE + 16'(2 * f),
                          {12'h0, data[19:0]}, 32'hFFFF_FFFF, 2'd0, "high mark");
      model.mark_high[f] = data[19:0];
      data = random32();
      expect_behind_write(ADDRESS_PROFILE_BASE + 16'(2 * f + 1), data, ADDRESS_PROFILE_BASE + 16'(2 * f + 1),
                          {12'h0, data[19:0]}, 32'hFFFF_FFFF, 2'd0, "low mark");
      model.mark_low[f] = data[19:0];
    end
    check_all_marks("marks written behind reads");

    // Refusals during the initialization pass after a core reset
    ring_queue_request(1, ADDRESS_STATUS, random32(), tag, 1);
    #(0.3);
    core_reset_pulse(RESET_MINIMUM);
    ring_wait_response(tag, data, status, "the read in the first cycle after core reset");
    wait_cycles(10);
    expect_behind_write(ADDRESS_SWEEP_CONTROL, 32'h1, ADDRESS_STATUS, 32'h100, 32'hFFFF_FFFF, 2'd0,
                        "start refused during initialization");
    expect_behind_write(ADDRESS_SWEEP_CONTROL, 32'h1, ADDRESS_SWEEP_SEQUENCE, 32'h0, 32'hFFFF_FFFF, 2'd0,
                        "start refused during initialization");
    expect_behind_write(ADDRESS_RECORD_CONTROL, {18'h0, 2'd1, 1'b0, 11'(q)}, ADDRESS_STATUS, 32'h108, 32'hFFFF_FFFF,
                        2'd0, "record operation refused during initialization");
    wait_ready(INIT_CYCLES + 40, "after core reset");
    expect_record_refused = 1;
    expect_sweep_refused = 1;
    check_status(32'hFFFF_FFFF, "status after init");
    clear_status();
    $display("ring reads right behind a write: %0d", ring_pairs_checked);
    final_check();
  endtask

  // Run selection, watchdog and verdict

  task automatic finish_bench();
    $display("core cycles %0d, rows %0d, deltas %0d, events %0d, sweeps %0d, fragments %0d, ring words %0d",
             core_cycle, rows_transferred, deltas_transferred, events_seen, sweeps_completed, fragments_seen,
             ring_words_checked);
    $display("events checked %0d, record reads checked %0d (%0d exact), histogram words %0d, latency samples %0d",
             model.events_checked, model.reads_checked, model.reads_exact, model.histogram_words_checked,
             latency_samples);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    int unsigned seed;
    realtime limit;
    model = new();
    core_rst_n = 1;
    telemetry_rst_n = 1;
    delta_valid = '0;
    delta_queue = '0;
    delta_length = '0;
    snapshot_ready = 0;
    config_in_valid = 0;
    config_in_data = '0;
    scan_enable = 0;
    test_mode = 0;
    scan_in = '0;
    core_cycle = 0;
    telemetry_cycle = 0;
    core_reset_count = 0;
    last_core_reset_cycle = 0;
    rows_transferred = 0;
    deltas_transferred = 0;
    last_transfer_cycle = 0;
    refused_cycles = 0;
    generator_step = 0;
    generator_bank = 0;
    generator_index = 0;
    generator_dequeue = 0;
    hot_queue_id = 0;
    hot_queue_both = 0;
    hot_port_base = 0;
    events_seen = 0;
    last_event_cycle = 0;
    ring_pair_kind = PAIR_PASS;
    ring_pair_tag = -1;
    ring_pair_status = 0;
    ring_pair_dropped = 0;
    ring_words_checked = 0;
    previous_snapshot_valid = 0;
    previous_snapshot_ready = 0;
    previous_snapshot_first = 0;
    previous_snapshot_last = 0;
    previous_snapshot_data = '0;
    previous_telemetry_edge_reset = 1;
    core_reset_seen_telemetry = 0;
    sweeps_completed = 0;
    headers_seen = 0;
    fragments_seen = 0;
    words_received = 0;
    last_header_core_cycle = 0;
    previous_edge_reset = 1;
    init_start_cycle = 0;
    check_ready_rise = 0;
    generator = GENERATE_NONE;
    presenting = 0;
    presented_ready = 0;
    shadow_follows_reset = 1;
    depth_limit = 900000;
    ring_noise = 0;
    ring_next_tag = 0;
    ring_expect_data = 0;
    previous_core_sync_second = 0;
    ready_mode = READY_ALWAYS;
    ready_per_mille = 1000;
    ready_takes_headers = 0;
    burst_left = 0;
    burst_ready = 0;
    word_index = -1;
    sweep_tainted = 0;
    sweep_active = 0;
    final_sweep = 0;
    last_sequence = 0;
    sequence_known = 1;
    reset_since_header = 0;
    core_reset_seen = 0;
    expect_record_refused = 0;
    expect_sweep_refused = 0;
    measure_latency = 0;
    worst_latency = 0;
    latency_samples = 0;
    outputs_unjudged = 0;
    held_event_queue = -1;
    held_event_depth = 0;
    held_event_seen = 0;
    crossing_checks = 0;
    phase_cases = 0;
    telemetry_phase_cases = 0;
    phase_case = "";
    phase_dropped = 0;
    trace_ring_pairs = 0;
    ring_pairs_checked = 0;
    for (int i = 0; i < 8; i++) begin
      edge_reset_history[i] = 1;
      ring_input_history[i].valid = 0;
      ring_input_history[i].data = '0;
      ring_input_history[i].tag = -1;
      ring_input_history[i].is_data = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      shadow_depth[q] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    for (int i = 0; i < test_name.len(); i++) begin
      seed = seed * 31 + test_name[i];
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state = {32'h9E37_79B9, seed} ^ 64'h0123_4567_89AB_CDEF;
    void'(random32());
    config_node_id = 4'(random32());
    $display("run %s, seed %0d, node %0d", test_name, seed, config_node_id);

    limit = 400000.0;
    fork
      begin
        #(limit);
        report_error($sformatf("watchdog: run %s still going at %0.0f ns", test_name, limit));
        finish_bench();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "hot_queue": test_hot_queue();
      "latency": test_latency();
      "sweep": test_sweep();
      "config": test_config();
      "core_reset": test_core_reset();
      "telemetry_reset": test_telemetry_reset();
      "both_resets": test_both_resets();
      "ordering": test_ordering();
      "merge_rules": test_merge_rules();
      "hot_port": test_hot_port();
      "parity": test_parity();
      default: report_error($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

endmodule
