// Formal harness of the read-modify-write path of one queue bank
//
// We write groups into the staging port, steal slots with record and sweep
// operations and give the bank free marks. Whatever takes the slot (an
// operation, or the staging head when it issues) is applied to a shadow record
// of its queue when it reaches the write cycle, so the macro write, the results,
// the event pushes, the histogram request and the status pulses can be checked
// against the shadow. The staging queue itself is checked by staging_merge_check.
module bank_rmw_check #(
  parameter int BANK = 5,
  parameter int STAGING_DEPTH = 6,
  parameter int LENGTH_BITS = 3
) (
  input  logic                 core_clk,

  // Free values of the macro model
  input  logic [1:0][6:0]      tracked_row,
  input  logic [63:0]          unknown_word,

  // One group a cycle on staging port 0
  input  logic [6:0]           candidate_local,
  input  logic [3:0][13:0]     candidate_length,
  input  logic [2:0]           candidate_enqueues,
  input  logic [15:0]          candidate_dequeue_sum,
  input  logic [2:0]           candidate_dequeues,
  input  logic                 group_valid,

  // Operations
  input  logic                 sweep_valid,
  input  logic [10:0]          sweep_queue,
  input  logic                 record_valid,
  input  logic [1:0]           record_op,
  input  logic [10:0]          record_queue,
  input  logic [3:0]           record_profile,

  // Marks of the profile the bank asks for
  input  logic [19:0]          profile_high,
  input  logic [19:0]          profile_low,

  // Consumers
  input  logic                 hreq_pop,
  input  logic                 event_pop
);

  localparam int BANKS = 16;
  localparam int EVENT_FIFO_DEPTH = 8;
  localparam int HIST_FIFO_DEPTH = 6;
  localparam int ROWS = 2;
  localparam logic [19:0] DEPTH_MAX = 20'hFFFFF;

  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_PROFILE = 2'd2;
  localparam logic [1:0] KIND_SWEEP = 2'd3;

  typedef struct packed {
    logic [2:0]       enqueues;
    logic [3:0][13:0] length;
    logic [15:0]      dequeue_sum;
  } group_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [6:0] queue;
    group_t     group;
    logic [3:0] profile;
  } item_t;

  typedef struct packed {
    logic [63:0]     record;
    logic [63:0]     sweep_word;
    logic            bad_parity;
    logic            high_event;
    logic            low_event;
    logic [19:0]     highest;
    logic [19:0]     final_depth;
    logic            underflow;
    logic            overflow;
    logic [3:0][3:0] lane_bin;
    logic [3:0]      bin_mask;
  } outcome_t;

  function automatic logic [19:0] saturate(input logic [20:0] value);
    saturate = value[20] ? DEPTH_MAX : value[19:0];
  endfunction

  function automatic logic [3:0] depth_bin(input logic [19:0] depth);
    depth_bin = 4'd0;
    if (depth >= 20'd16384) begin
      depth_bin = 4'd15;
    end else begin
      for (int k = 1; k <= 14; k++) begin
        if ((depth >= (20'd1 << (k - 1))) & (depth < (20'd1 << k))) begin
          depth_bin = 4'(k);
        end
      end
    end
  endfunction

  // Update rule of one slot item on one stored record
  function automatic outcome_t apply_item(input item_t item, input logic [63:0] stored,
                                          input logic [19:0] high_mark, input logic [19:0] low_mark);
    outcome_t    result;
    logic [19:0] depth;
    logic [19:0] peak;
    logic [3:0]  profile;
    logic        flag;
    logic [15:0] lane_total;
    logic [20:0] rise;
    logic [22:0] net;

    result = '0;
    result.bad_parity = ^stored;
    depth = result.bad_parity ? '0 : stored[19:0];
    peak = result.bad_parity ? '0 : stored[39:20];
    profile = stored[43:40];
    flag = result.bad_parity ? 1'b0 : stored[44];
    result.sweep_word = {8'd0, item.queue, 4'(BANK), flag, profile, peak, depth};

    case (item.kind)
      KIND_UPDATE: begin
        lane_total = '0;
        for (int lane = 0; lane < 4; lane++) begin
          if (3'(lane) < item.group.enqueues) begin
            lane_total = lane_total + 16'(item.group.length[lane]);
            result.lane_bin[lane] = depth_bin(saturate(21'(depth) + 21'(lane_total)));
            result.bin_mask[lane] = 1'b1;
          end
        end
        rise = 21'(depth) + 21'(lane_total);
        result.overflow = rise[20];
        result.highest = saturate(rise);
        net = 23'(rise) - 23'(item.group.dequeue_sum);
        result.underflow = net[22];
        result.final_depth = net[22] ? '0 : saturate(net[20:0]);
        if (result.highest > peak) begin
          peak = result.highest;
        end
        if (~flag & (result.highest >= high_mark)) begin
          result.high_event = 1'b1;
          flag = 1'b1;
        end
        if (flag & (result.final_depth <= low_mark)) begin
          result.low_event = 1'b1;
          flag = 1'b0;
        end
        depth = result.final_depth;
      end
      KIND_PROFILE: begin
        profile = item.profile;
        flag = 1'b0;
      end
      KIND_SWEEP: begin
        peak = depth;
      end
      default: begin
      end
    endcase

    result.record[62:0] = {18'd0, flag, profile, peak, depth};
    result.record[63] = ^result.record[62:0];
    apply_item = result;
  endfunction

  // Reset in cycle 0; the shadow is taken from the memory in cycle 1, after
  // the write of whatever the unreset stage 6 held in cycle 0
  logic started = 1'b0;
  logic settled = 1'b0;
  logic core_reset;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    settled <= started;
  end

  assign core_reset = ~started;

  // Design under test
  logic        sweep_ready;
  logic        sweep_result_valid;
  logic [63:0] sweep_result_data;
  logic        record_ready;
  logic        record_result_valid;
  logic [63:0] record_result_data;
  logic [3:0]  profile_index;
  logic        parity_inject_taken;
  logic        underflow_pulse;
  logic        overflow_pulse;
  logic        parity_error_pulse;
  logic [10:0] parity_error_queue;
  logic        hreq_valid;
  logic [5:0]  hreq_port;
  logic [15:0] hreq_bin;
  logic [3:0]  hreq_mask;
  logic        event_valid;
  logic [31:0] event_data;
  logic [1:0]  credit_return;

  queue_bank #(
    .BANK             (BANK),
    .BANKS            (BANKS),
    .STAGING_DEPTH    (STAGING_DEPTH),
    .EVENT_FIFO_DEPTH (EVENT_FIFO_DEPTH),
    .HIST_FIFO_DEPTH  (HIST_FIFO_DEPTH),
    .CANDIDATES       (1)
  ) bank (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .test_enable           (1'b0),
    .init_active           (1'b0),
    .init_row              (7'd0),
    .init_done             (1'b1),
    .candidate_local       (candidate_local),
    .candidate_length      (candidate_length),
    .candidate_enqueues    (candidate_enqueues),
    .candidate_dequeue_sum (candidate_dequeue_sum),
    .candidate_dequeues    (candidate_dequeues),
    .port_select           (2'b01),
    .port_valid            ({1'b0, group_valid}),
    .credit_return         (credit_return),
    .sweep_valid           (sweep_valid),
    .sweep_ready           (sweep_ready),
    .sweep_queue           (sweep_queue),
    .sweep_result_valid    (sweep_result_valid),
    .sweep_result_data     (sweep_result_data),
    .record_valid          (record_valid),
    .record_ready          (record_ready),
    .record_op             (record_op),
    .record_queue          (record_queue),
    .record_profile        (record_profile),
    .record_result_valid   (record_result_valid),
    .record_result_data    (record_result_data),
    .profile_index         (profile_index),
    .profile_high          (profile_high),
    .profile_low           (profile_low),
    .parity_inject_armed   (1'b0),
    .parity_inject_queue   (11'd0),
    .parity_inject_taken   (parity_inject_taken),
    .underflow_pulse       (underflow_pulse),
    .overflow_pulse        (overflow_pulse),
    .parity_error_pulse    (parity_error_pulse),
    .parity_error_queue    (parity_error_queue),
    .hreq_valid            (hreq_valid),
    .hreq_port             (hreq_port),
    .hreq_bin              (hreq_bin),
    .hreq_mask             (hreq_mask),
    .hreq_pop              (hreq_pop),
    .event_valid           (event_valid),
    .event_data            (event_data),
    .event_pop             (event_pop)
  );

  // Macro pins and model rows
  logic                  macro_read;
  logic [6:0]            macro_read_row;
  logic                  macro_write;
  logic [6:0]            macro_write_row;
  logic [63:0]           macro_write_data;
  logic [63:0]           macro_write_mask;
  logic [ROWS-1:0][63:0] macro_contents;

  assign macro_read = bank.memory.g_single.macro.ren_in;
  assign macro_read_row = bank.memory.g_single.macro.raddr_in;
  assign macro_write = bank.memory.g_single.macro.wen_in;
  assign macro_write_row = bank.memory.g_single.macro.waddr_in;
  assign macro_write_data = bank.memory.g_single.macro.wdata_in;
  assign macro_write_mask = bank.memory.g_single.macro.wmask_in;
  assign macro_contents = bank.memory.g_single.macro.contents;

  function automatic logic is_tracked(input logic [6:0] queue, input logic [ROWS-1:0][6:0] rows);
    is_tracked = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      is_tracked = is_tracked | (queue == rows[row]);
    end
  endfunction

  function automatic logic row_of(input logic [6:0] queue, input logic [ROWS-1:0][6:0] rows);
    row_of = (queue == rows[1]);
  endfunction

  // Distinct fixed rows; groups as the lane merge builds them
  logic [ROWS-1:0][6:0] tracked_row_last;

  always_ff @(posedge core_clk) begin
    tracked_row_last <= tracked_row;
  end

  always_comb begin
    if (started) begin
      assume (tracked_row == tracked_row_last);
    end
    assume (tracked_row[0] != tracked_row[1]);
    assume (is_tracked(candidate_local, tracked_row));
    assume (candidate_enqueues <= 3'd4);
    assume (candidate_dequeues <= 3'd4);
    assume ((candidate_enqueues != 3'd0) | (candidate_dequeues != 3'd0));
    assume (candidate_dequeue_sum <= 16'(candidate_dequeues) * 16'((1 << LENGTH_BITS) - 1));
    for (int lane = 0; lane < 4; lane++) begin
      assume (candidate_length[lane] < 14'(1 << LENGTH_BITS));
      if (3'(lane) >= candidate_enqueues) begin
        assume (candidate_length[lane] == '0);
      end
    end
  end

  // Staging credits as the grant stage counts them
  logic [2:0] credit = 3'(STAGING_DEPTH);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credit <= 3'(STAGING_DEPTH);
    end else begin
      credit <= credit - 3'(group_valid) + 3'(credit_return);
    end
  end

  // Operations on the tracked queues, consumers only with something to take
  logic [2:0] switch_count = '0;
  logic [3:0] event_count = '0;

  always_comb begin
    assume (~group_valid | (credit != '0));
    assume (is_tracked(record_queue[10:4], tracked_row));
    assume (record_queue[3:0] == 4'(BANK));
    assume ((record_op == KIND_READ) | (record_op == KIND_PROFILE));
    assume (is_tracked(sweep_queue[10:4], tracked_row));
    assume (sweep_queue[3:0] == 4'(BANK));
    assume (~event_pop | (event_count != '0));
    assume (~hreq_pop | (switch_count != '0));
    if (~started) begin
      assume (~group_valid);
      assume (~record_valid);
      assume (~sweep_valid);
      assume (~event_pop);
      assume (~hreq_pop);
    end
  end

  // Slot item, taken from the operation ports and the staging head
  logic       take_record;
  logic       take_sweep;
  logic       head_valid;
  logic       issue;
  logic       room;
  item_t      slot_item;
  item_t      read_item = '0;
  item_t      write_item = '0;
  item_t      result_item = '0;

  assign take_record = record_valid & record_ready;
  assign take_sweep = sweep_valid & sweep_ready;
  assign head_valid = bank.head_valid;
  assign issue = head_valid & ~take_record & ~take_sweep & room;

  always_comb begin
    slot_item = '0;
    slot_item.valid = take_record | take_sweep | issue;
    if (take_record) begin
      slot_item.kind = record_op;
      slot_item.queue = record_queue[10:4];
      slot_item.profile = record_profile;
    end else if (take_sweep) begin
      slot_item.kind = KIND_SWEEP;
      slot_item.queue = sweep_queue[10:4];
    end else begin
      slot_item.kind = KIND_UPDATE;
      slot_item.queue = bank.head_local;
      slot_item.group.enqueues = bank.head_enqueues;
      slot_item.group.length = bank.head_length;
      slot_item.group.dequeue_sum = bank.head_dequeue_sum;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_item <= '0;
      write_item <= '0;
      result_item <= '0;
    end else begin
      read_item <= slot_item;
      write_item <= read_item;
      result_item <= write_item;
    end
  end

  // Shadow records, one a tracked row
  logic [ROWS-1:0][63:0] shadow_record;
  logic [ROWS-1:0][63:0] record_view;
  logic                  write_row;
  logic [63:0]           write_stored;
  logic [63:0]           read_stored;
  outcome_t              outcome;
  outcome_t              result;

  // The bank registers the marks in the read cycle, so the write cycle uses
  // the marks of the cycle before
  logic [19:0] high_mark_last;
  logic [19:0] low_mark_last;

  always_ff @(posedge core_clk) begin
    high_mark_last <= profile_high;
    low_mark_last <= profile_low;
  end

  assign record_view = settled ? shadow_record : macro_contents;
  assign write_row = row_of(write_item.queue, tracked_row);
  assign write_stored = record_view[write_row];
  assign outcome = apply_item(write_item, write_stored, high_mark_last, low_mark_last);
  assign read_stored = record_view[row_of(read_item.queue, tracked_row)];

  always_ff @(posedge core_clk) begin
    shadow_record <= record_view;
    if (write_item.valid) begin
      shadow_record[write_row] <= outcome.record;
    end
    result <= outcome;
  end

  // Event and histogram counts of the room rule
  logic       update_write;
  logic       push_first;
  logic       push_second;
  logic       hreq_expected;
  logic [2:0] hist_count = '0;
  logic [2:0] in_flight;

  assign update_write = write_item.valid & (write_item.kind == KIND_UPDATE);
  assign push_first = update_write & (outcome.high_event | outcome.low_event);
  assign push_second = update_write & outcome.high_event & outcome.low_event;
  assign hreq_expected = update_write & (outcome.bin_mask != '0);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      event_count <= '0;
      hist_count <= '0;
      switch_count <= '0;
    end else begin
      event_count <= event_count + 4'(push_first) + 4'(push_second) - 4'(event_pop);
      hist_count <= hist_count + 3'(hreq_expected) - 3'(hreq_pop);
      switch_count <= switch_count + 3'(hreq_valid) - 3'(hreq_pop);
    end
  end

  assign in_flight = 3'd1 + 3'(read_item.valid & (read_item.kind == KIND_UPDATE)) + 3'(update_write);
  assign room = (5'(EVENT_FIFO_DEPTH) - 5'(event_count) >= 5'({in_flight, 1'b0}))
              & (4'(HIST_FIFO_DEPTH) - 4'(hist_count) >= 4'(in_flight));

  // Checks
  logic [10:0] result_queue;

  assign result_queue = {result_item.queue, 4'(BANK)};

  always_comb begin
    if (started) begin
      // Slot choice and read address
      assert (bank.issue == issue);
      assert (macro_read == slot_item.valid);
      if (slot_item.valid) begin
        assert (macro_read_row == slot_item.queue);
      end

      // Marks of the record's own profile, asked for in the read cycle
      if (read_item.valid & (read_item.kind == KIND_UPDATE)) begin
        if (write_item.valid & (write_item.queue == read_item.queue)) begin
          assert (profile_index == outcome.record[43:40]);
        end else begin
          assert (profile_index == read_stored[43:40]);
        end
      end

      // Write-back of every item, all 64 bits
      assert (macro_write == write_item.valid);
      if (write_item.valid) begin
        assert (macro_write_row == write_item.queue);
        assert (macro_write_mask == '1);
        assert (macro_write_data == outcome.record);
      end

      // Event pushes, never into a full FIFO
      assert (bank.event_push_first == push_first);
      assert (bank.event_push_second == push_second);
      if (push_first) begin
        assert (bank.event_first == {write_item.queue, outcome.high_event,
                                     outcome.high_event ? outcome.highest : outcome.final_depth});
      end
      if (push_second) begin
        assert (bank.event_second == {write_item.queue, 1'b0, outcome.final_depth});
      end
      assert (5'(event_count) + 5'(push_first) + 5'(push_second) <= 5'(EVENT_FIFO_DEPTH));
      assert (event_valid == (event_count != '0));

      // Results three cycles after the handshake
      assert (record_result_valid == (result_item.valid
                                      & ((result_item.kind == KIND_READ) | (result_item.kind == KIND_PROFILE))));
      if (result_item.valid & (result_item.kind == KIND_READ)) begin
        assert (record_result_data == result.record);
      end
      assert (sweep_result_valid == (result_item.valid & (result_item.kind == KIND_SWEEP)));
      if (result_item.valid & (result_item.kind == KIND_SWEEP)) begin
        assert (sweep_result_data == result.sweep_word);
      end

      // Status pulses
      assert (underflow_pulse == (result_item.valid & result.underflow));
      assert (overflow_pulse == (result_item.valid & result.overflow));
      assert (parity_error_pulse == (result_item.valid & result.bad_parity));
      if (parity_error_pulse) begin
        assert (parity_error_queue == result_queue);
      end
      assert (~parity_inject_taken);

      // Histogram request, never into a full switch FIFO
      assert (hreq_valid == (result_item.valid & (result_item.kind == KIND_UPDATE) & (result.bin_mask != '0)));
      if (hreq_valid) begin
        assert (switch_count < 3'(HIST_FIFO_DEPTH));
        assert (hreq_port == result_queue[10:5]);
        assert (hreq_mask == result.bin_mask);
        for (int lane = 0; lane < 4; lane++) begin
          if (result.bin_mask[lane]) begin
            assert (hreq_bin[4*lane +: 4] == result.lane_bin[lane]);
          end
        end
      end
    end

    // Shadow against the memory, which also serves as the induction invariant
    if (settled) begin
      assert (shadow_record == macro_contents);
    end
  end

  // Pipeline registers against the items, the invariant that lets each step
  // be argued from the one before and lets induction close
  function automatic logic [15:0] lane_prefix(input group_t group, input int lanes);
    lane_prefix = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if ((lane < lanes) & (3'(lane) < group.enqueues)) begin
        lane_prefix = lane_prefix + 16'(group.length[lane]);
      end
    end
  endfunction

  function automatic logic group_formed(input group_t group);
    group_formed = (group.enqueues <= 3'd4);
    for (int lane = 0; lane < 4; lane++) begin
      group_formed = group_formed & (group.length[lane] < 14'(1 << LENGTH_BITS));
      if (3'(lane) >= group.enqueues) begin
        group_formed = group_formed & (group.length[lane] == '0);
      end
    end
  endfunction

  function automatic logic item_formed(input item_t item, input logic [ROWS-1:0][6:0] rows);
    item_formed = ~item.valid | (is_tracked(item.queue, rows) & ((item.kind != KIND_UPDATE) | group_formed(item.group)));
  endfunction

  // The staging head is shaped as the staging proof shows
  always_comb begin
    if (started & head_valid) begin
      assume (is_tracked(bank.head_local, tracked_row));
      assume (group_formed(slot_item.group) | (slot_item.kind != KIND_UPDATE));
    end
  end

  always_comb begin
    if (started) begin
      assert (item_formed(read_item, tracked_row));
      assert (item_formed(write_item, tracked_row));
      assert (item_formed(result_item, tracked_row));
      assert (bank.event_count == event_count);
      assert (bank.hist_used == hist_count);
      assert (hist_count == switch_count + 3'(hreq_valid));
      assert (5'(event_count) + 5'({read_item.valid & (read_item.kind == KIND_UPDATE), 1'b0})
              + 5'({update_write, 1'b0}) <= 5'(EVENT_FIFO_DEPTH));
      assert (4'(hist_count) + 4'(read_item.valid & (read_item.kind == KIND_UPDATE))
              + 4'(update_write) <= 4'(HIST_FIFO_DEPTH));
      assert (~bank.update.inject_done);
      assert (bank.update.s5_high_mark == high_mark_last);
      assert (bank.update.s5_low_mark == low_mark_last);

      // Read cycle
      assert (bank.stage4_valid == read_item.valid);
      if (read_item.valid) begin
        assert (bank.stage4_op == read_item.kind);
        assert (bank.stage4_local == read_item.queue);
        assert (bank.stage4_near == (write_item.valid & (write_item.queue == read_item.queue)));
        assert (bank.stage4_from_far == (~bank.stage4_near & result_item.valid & (result_item.queue == read_item.queue)));
        assert (bank.stage4_from_memory == (~bank.stage4_near & ~(result_item.valid & (result_item.queue == read_item.queue))));
        if (read_item.kind == KIND_PROFILE) begin
          assert (bank.stage4_profile == read_item.profile);
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (read_item.kind == KIND_UPDATE) begin
            assert (bank.stage4_sum[16*lane +: 16] == lane_prefix(read_item.group, lane + 1));
          end
          assert (bank.stage4_mask[lane] == ((read_item.kind == KIND_UPDATE) & (3'(lane) < read_item.group.enqueues)));
        end
        if (read_item.kind == KIND_UPDATE) begin
          assert (bank.stage4_net == (17'(lane_prefix(read_item.group, 4)) - 17'(read_item.group.dequeue_sum)));
        end
        if (bank.stage4_from_memory) begin
          assert (bank.read_data == read_stored);
        end
      end

      // Write cycle
      assert (bank.stage5_valid == write_item.valid);
      if (write_item.valid) begin
        assert (bank.update.s5_op == write_item.kind);
        assert (bank.stage5_local == write_item.queue);
        assert (bank.update.s5_near == (result_item.valid & (result_item.queue == write_item.queue)));
        assert (bank.update.s5_depth == outcome.record[19:0]);
        assert (bank.update.s5_peak == outcome.record[39:20]);
        assert (bank.update.s5_profile == outcome.record[43:40]);
        if (~bank.update.s5_near) begin
          assert (bank.update.s5_flag == (~outcome.bad_parity & write_stored[44]));
        end
        assert (bank.update.s5_parity_error == outcome.bad_parity);
        assert (bank.update.s5_underflow == outcome.underflow);
        assert (bank.update.s5_overflow == outcome.overflow);
        assert (bank.update.s5_mask == outcome.bin_mask);
        if (write_item.kind == KIND_UPDATE) begin
          assert (bank.update.s5_aux == outcome.highest);
        end
        if (write_item.kind == KIND_SWEEP) begin
          assert (bank.update.s5_aux == outcome.sweep_word[39:20]);
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (outcome.bin_mask[lane]) begin
            assert (bank.update.s5_bin[4*lane +: 4] == outcome.lane_bin[lane]);
          end
        end
      end

      // Forwarding register of the last write
      if (result_item.valid) begin
        assert (bank.update.s6_local == result_item.queue);
        assert ({bank.update.s6_parity, bank.update.s6_flag, bank.update.s6_profile, bank.update.s6_peak,
                 bank.update.s6_depth} == {result.record[63], result.record[44:0]});
        if (result_item.kind == KIND_SWEEP) begin
          assert (bank.update.s6_aux == result.sweep_word[39:20]);
        end
      end
    end
  end

  // Reached within the depth
  logic forward_near;
  logic forward_far;

  assign forward_near = read_item.valid & write_item.valid & (read_item.queue == write_item.queue);
  assign forward_far = read_item.valid & result_item.valid & (read_item.queue == result_item.queue)
                     & ~(write_item.valid & (write_item.queue == read_item.queue));

  always_comb begin
    if (started) begin
      cover (|(bank.staging.write_first & bank.staging.entry_valid));
      cover (forward_near & (read_item.kind == KIND_UPDATE) & (write_item.kind == KIND_UPDATE));
      cover (forward_far & (read_item.kind == KIND_UPDATE) & (result_item.kind == KIND_UPDATE));
      cover (head_valid & (take_record | take_sweep));
      cover (push_second);
      cover (update_write & outcome.underflow);
      cover (update_write & outcome.overflow);
      cover (update_write & outcome.bad_parity);
      cover (head_valid & ~room & ~take_record & ~take_sweep);
      cover ((write_item.kind == KIND_UPDATE) & (read_item.kind == KIND_UPDATE) & (slot_item.kind == KIND_UPDATE)
             & write_item.valid & read_item.valid & slot_item.valid
             & (write_item.queue == read_item.queue) & (read_item.queue == slot_item.queue)
             & (result_item.valid & (result_item.kind == KIND_UPDATE) & (result_item.queue == write_item.queue)));
    end
  end

endmodule
