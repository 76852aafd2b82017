// Staging queue of one bank
//
// The two grant ports are registered at the bank, and the entries are written
// from those registers one cycle later. Entries are kept in a ring in arrival
// order and leave from the head, one update each. A group merges into the
// youngest waiting entry of its queue when the lane limits allow it (no
// enqueue after a dequeue, at most four of each), else it takes a new entry at
// the tail. Each entry carries a flag that marks it as the youngest of its
// queue, so no age compare is needed. Port 1 is younger than port 0; when both
// carry the same queue, port 1 goes on top of the result of port 0.
//
// Every entry adds its own contents to the port groups that land on it, so the
// merge decision only picks the addend and the write enables.
module staging_queue #(
  parameter int DEPTH = 6,
  parameter int CANDIDATES = 16,
  parameter int LOCAL_BITS = 7,
  localparam int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  test_enable,

  input  logic [CANDIDATES*LOCAL_BITS-1:0]      candidate_local,
  input  logic [CANDIDATES*56-1:0]              candidate_length,
  input  logic [CANDIDATES*3-1:0]               candidate_enqueues,
  input  logic [CANDIDATES*16-1:0]              candidate_dequeue_sum,
  input  logic [CANDIDATES*3-1:0]               candidate_dequeues,
  // Port 0 select at [CANDIDATES-1:0], port 1 above it
  input  logic [2*CANDIDATES-1:0]               port_select,
  input  logic [1:0]                            port_valid,

  input  logic                                  issue,
  output logic                                  head_valid,
  output logic [LOCAL_BITS-1:0]                 head_local,
  output logic [55:0]                           head_length,
  output logic [2:0]                            head_enqueues,
  output logic [15:0]                           head_dequeue_sum,

  output logic [1:0]                            credit_return
);

  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      entry_young;
  logic [LOCAL_BITS-1:0] entry_local [DEPTH];
  logic [55:0]           entry_length [DEPTH];
  logic [2:0]            entry_enqueues [DEPTH];
  logic [15:0]           entry_dequeue_sum [DEPTH];
  logic [2:0]            entry_dequeues [DEPTH];
  logic [DEPTH-1:0]      head_at;
  logic [DEPTH-1:0]      tail_at;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] position);
    rotate = {position[DEPTH-2:0], position[DEPTH-1]};
  endfunction

  function automatic logic [55:0] append_length(input logic [55:0] base, input logic [55:0] value,
                                                input logic [2:0] count);
    case (count)
      3'd0: append_length = base | value;
      3'd1: append_length = base | {value[41:0], 14'd0};
      3'd2: append_length = base | {value[27:0], 28'd0};
      3'd3: append_length = base | {value[13:0], 42'd0};
      default: append_length = base;
    endcase
  endfunction

  // Sum of two 16-bit words, carries by a Kogge-Stone tree
  function automatic logic [15:0] prefix_sum(input logic [15:0] left, input logic [15:0] right);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;

    generate_bits = left & right;
    propagate_bits = left ^ right;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int index = 15; index >= span; index--) begin
        generate_bits[index] = generate_bits[index] | (propagate_bits[index] & generate_bits[index - span]);
        propagate_bits[index] = propagate_bits[index] & propagate_bits[index - span];
      end
    end
    prefix_sum = left ^ right ^ {generate_bits[14:0], 1'b0};
  endfunction

  // Sum of two lane counts; the result fits in three bits
  function automatic logic [2:0] small_sum(input logic [2:0] left, input logic [2:0] right);
    logic [2:0] carry;

    carry[0] = 1'b0;
    carry[1] = left[0] & right[0];
    carry[2] = (left[1] & right[1]) | ((left[1] ^ right[1]) & carry[1]);
    small_sum = left ^ right ^ carry;
  endfunction

  // Three words to a sum word and a carry word (upper half, already shifted)
  function automatic logic [31:0] carry_save(input logic [15:0] first, input logic [15:0] second,
                                             input logic [15:0] third);
    logic [14:0] majority;

    majority = (first[14:0] & second[14:0]) | (first[14:0] & third[14:0]) | (second[14:0] & third[14:0]);
    carry_save = {majority, 1'b0, first ^ second ^ third};
  endfunction

  function automatic logic lanes_fit(input logic [2:0] base_enqueues, input logic [2:0] base_dequeues,
                                     input logic [2:0] add_enqueues, input logic [2:0] add_dequeues);
    lanes_fit = ((base_dequeues == 3'd0) | (add_enqueues == 3'd0))
              & ((4'(base_enqueues) + 4'(add_enqueues)) <= 4'd4)
              & ((4'(base_dequeues) + 4'(add_dequeues)) <= 4'd4);
  endfunction

  // Port muxes from the candidate bus
  logic [LOCAL_BITS-1:0] select_local [2];
  logic [55:0]           select_length [2];
  logic [2:0]            select_enqueues [2];
  logic [15:0]           select_dequeue_sum [2];
  logic [2:0]            select_dequeues [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      select_local[p] = '0;
      select_length[p] = '0;
      select_enqueues[p] = '0;
      select_dequeue_sum[p] = '0;
      select_dequeues[p] = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        if (port_select[CANDIDATES*p + c]) begin
          select_local[p] = select_local[p] | candidate_local[LOCAL_BITS*c +: LOCAL_BITS];
          select_length[p] = select_length[p] | candidate_length[56*c +: 56];
          select_enqueues[p] = select_enqueues[p] | candidate_enqueues[3*c +: 3];
          select_dequeue_sum[p] = select_dequeue_sum[p] | candidate_dequeue_sum[16*c +: 16];
          select_dequeues[p] = select_dequeues[p] | candidate_dequeues[3*c +: 3];
        end
      end
    end
  end

  // Port registers
  logic [1:0]            in_valid;
  logic [LOCAL_BITS-1:0] in_local [2];
  logic [55:0]           in_length [2];
  logic [2:0]            in_enqueues [2];
  logic [15:0]           in_dequeue_sum [2];
  logic [2:0]            in_dequeues [2];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_valid <= '0;
    end else begin
      in_valid <= port_valid;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic port_clk;

    clock_gate port_gate (
      .clk         (core_clk),
      .enable      (port_valid[p]),
      .test_enable (test_enable),
      .gated_clk   (port_clk)
    );

    logic [LOCAL_BITS-1:0] stored_local;
    logic [55:0]           stored_length;
    logic [2:0]            stored_enqueues;
    logic [15:0]           stored_dequeue_sum;
    logic [2:0]            stored_dequeues;

    always_ff @(posedge port_clk) begin
      stored_local <= select_local[p];
      stored_length <= select_length[p];
      stored_enqueues <= select_enqueues[p];
      stored_dequeue_sum <= select_dequeue_sum[p];
      stored_dequeues <= select_dequeues[p];
    end

    assign in_local[p] = stored_local;
    assign in_length[p] = stored_length;
    assign in_enqueues[p] = stored_enqueues;
    assign in_dequeue_sum[p] = stored_dequeue_sum;
    assign in_dequeues[p] = stored_dequeues;
  end

  // Both ports as one group, for port 1 on top of port 0
  logic [55:0] both_length;
  logic [2:0]  both_enqueues;
  logic [2:0]  both_dequeues;
  logic        same_queue;
  logic        fit_both;

  // Lengths are zero beyond the count, so appending is a constant shift and an OR, selected by the count
  assign both_length = append_length(in_length[0], in_length[1], in_enqueues[0]);
  // Three bits hold a merged count, which never exceeds four lanes. Two full groups reach eight, so the merge
  // target check below adds the counts in four bits.
  assign both_enqueues = in_enqueues[0] + in_enqueues[1];
  assign both_dequeues = in_dequeues[0] + in_dequeues[1];
  assign same_queue = in_valid[0] & in_valid[1] & (in_local[0] == in_local[1]);
  assign fit_both = lanes_fit(in_enqueues[0], in_dequeues[0], in_enqueues[1], in_dequeues[1]);

  // Merge targets among the waiting entries, before the issue is known
  logic [DEPTH-1:0] hit_first;
  logic [DEPTH-1:0] hit_second;
  logic [DEPTH-1:0] target_first;
  logic [DEPTH-1:0] target_second;
  logic [DEPTH-1:0] target_both;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      logic candidate;

      candidate = entry_valid[j] & entry_young[j];
      hit_first[j] = candidate & in_valid[0] & (entry_local[j] == in_local[0]);
      hit_second[j] = candidate & in_valid[1] & (entry_local[j] == in_local[1]);
      target_first[j] = hit_first[j]
                      & lanes_fit(entry_enqueues[j], entry_dequeues[j], in_enqueues[0], in_dequeues[0]);
      target_second[j] = hit_second[j]
                       & lanes_fit(entry_enqueues[j], entry_dequeues[j], in_enqueues[1], in_dequeues[1]);
      target_both[j] = target_first[j]
                     & (((entry_dequeues[j] == 3'd0) & (in_dequeues[0] == 3'd0)) | (in_enqueues[1] == 3'd0))
                     & ((4'(entry_enqueues[j]) + 4'(in_enqueues[0]) + 4'(in_enqueues[1])) <= 4'd4)
                     & ((4'(entry_dequeues[j]) + 4'(in_dequeues[0]) + 4'(in_dequeues[1])) <= 4'd4);
    end
  end

  // Port decisions and next ring state, for a held head (case 0) and an
  // issuing head (case 1). The issue comes late from the bank's slot, so it
  // only picks between the two cases at the very end; an issuing head is no
  // merge target.
  logic [DEPTH-1:0]    write_first_case [2];
  logic [DEPTH-1:0]    write_second_case [2];
  logic [DEPTH-1:0]    valid_case [2];
  logic [DEPTH-1:0]    young_case [2];
  logic [DEPTH-1:0]    tail_case [2];
  logic [INDEX_BITS:0] merge_total_case [2];
  logic [INDEX_BITS:0] merge_pending;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic [DEPTH-1:0] keep;
      logic [DEPTH-1:0] case_hit_first;
      logic [DEPTH-1:0] case_hit_second;
      logic [DEPTH-1:0] case_target_first;
      logic [DEPTH-1:0] case_target_second;
      logic [DEPTH-1:0] case_target_both;
      logic [DEPTH-1:0] second_tail;
      logic [DEPTH-1:0] new_first;
      logic [DEPTH-1:0] new_second;
      logic             merge_first;
      logic             merge_second;
      logic             allocate_first;
      logic             allocate_second;

      keep = (t == 1) ? ~head_at : '1;
      case_hit_first = hit_first & keep;
      case_hit_second = hit_second & keep;
      case_target_first = target_first & keep;
      case_target_second = target_second & keep;
      case_target_both = target_both & keep;

      merge_first = |case_target_first;
      allocate_first = in_valid[0] & ~merge_first;
      merge_second = same_queue ? (merge_first ? (|case_target_both) : fit_both) : (|case_target_second);
      allocate_second = in_valid[1] & ~merge_second;

      second_tail = allocate_first ? rotate(tail_at) : tail_at;
      new_first = allocate_first ? tail_at : '0;
      new_second = allocate_second ? second_tail : '0;
      write_first_case[t] = new_first | case_target_first;
      write_second_case[t] = new_second
                           | (merge_second ? (same_queue ? write_first_case[t] : case_target_second) : '0);

      valid_case[t] = (entry_valid & keep) | new_first | new_second;
      for (int j = 0; j < DEPTH; j++) begin
        if (new_first[j]) begin
          young_case[t][j] = ~(same_queue & allocate_second);
        end else if (new_second[j]) begin
          young_case[t][j] = 1'b1;
        end else if ((allocate_first & case_hit_first[j])
                     | (allocate_second & (same_queue ? write_first_case[t][j] : case_hit_second[j]))) begin
          young_case[t][j] = 1'b0;
        end else begin
          young_case[t][j] = entry_young[j];
        end
      end

      if (allocate_first & allocate_second) begin
        tail_case[t] = rotate(rotate(tail_at));
      end else if (allocate_first | allocate_second) begin
        tail_case[t] = rotate(tail_at);
      end else begin
        tail_case[t] = tail_at;
      end

      merge_total_case[t] = merge_pending + (INDEX_BITS + 1)'(merge_first) + (INDEX_BITS + 1)'(merge_second);
    end
  end

  logic [DEPTH-1:0] write_first;
  logic [DEPTH-1:0] write_second;
  logic [DEPTH-1:0] valid_next;

  assign write_first = issue ? write_first_case[1] : write_first_case[0];
  assign write_second = issue ? write_second_case[1] : write_second_case[0];
  assign valid_next = issue ? valid_case[1] : valid_case[0];

  // Ring state, one-hot head and tail
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      entry_valid <= '0;
      entry_young <= '0;
      head_at <= DEPTH'(1);
      tail_at <= DEPTH'(1);
      head_valid <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      entry_young <= issue ? young_case[1] : young_case[0];
      tail_at <= issue ? tail_case[1] : tail_case[0];
      if (issue) begin
        head_at <= rotate(head_at);
      end
      head_valid <= |valid_next;
    end
  end

  // Credit returns, both from registers. Merge credits go one a cycle, and a
  // second merge in a cycle waits in a counter.
  logic [INDEX_BITS:0] merge_total;
  logic                merge_credit;
  logic                issued;

  assign merge_total = issue ? merge_total_case[1] : merge_total_case[0];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      merge_pending <= '0;
      merge_credit <= 1'b0;
      issued <= 1'b0;
    end else begin
      merge_credit <= (merge_total != '0);
      merge_pending <= (merge_total != '0) ? merge_total - (INDEX_BITS + 1)'(1) : '0;
      issued <= issue;
    end
  end

  assign credit_return = {merge_credit, issued};

  // Data choice of each entry. A waiting entry takes both ports only as
  // the target of both, and port 1 alone when port 0 missed it. A free entry
  // takes port 0 (with port 1 on top when both fit) only at the tail when port
  // 0 allocates, else port 1. Only the tail choice waits for the issue.
  logic [DEPTH-1:0] choose_both;
  logic [DEPTH-1:0] choose_second;
  logic [1:0]       allocate_first;

  assign allocate_first[0] = in_valid[0] & ~(|target_first);
  assign allocate_first[1] = in_valid[0] & ~(|(target_first & ~head_at));

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      logic [1:0] tail_first;

      tail_first = {tail_at[j] & allocate_first[1], tail_at[j] & allocate_first[0]};
      choose_both[j] = same_queue & (entry_valid[j] ? target_both[j] : fit_both);
      choose_second[j] = entry_valid[j] ? ~target_first[j] : ~(issue ? tail_first[1] : tail_first[0]);
    end
  end

  // Entry contents. Each entry adds all three port groups to its own contents
  // (zero for a free entry) in parallel, and the choice picks one sum. The
  // adders are written as gates, because synthesis would otherwise share one
  // adder behind the choice.
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic entry_clk;

    clock_gate entry_gate (
      .clk         (core_clk),
      .enable      (write_first[j] | write_second[j]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [LOCAL_BITS-1:0] stored_local;
    logic [55:0]           stored_length;
    logic [2:0]            stored_enqueues;
    logic [15:0]           stored_dequeue_sum;
    logic [2:0]            stored_dequeues;

    // Sums with each addend
    logic [55:0] base_length;
    logic [2:0]  base_enqueues;
    logic [15:0] base_dequeue_sum;
    logic [2:0]  base_dequeues;
    logic [55:0] sum_length [3];
    logic [2:0]  sum_enqueues [3];
    logic [15:0] sum_dequeue_sum [3];
    logic [2:0]  sum_dequeues [3];
    logic [31:0] both_row;

    always_comb begin
      base_length = entry_valid[j] ? stored_length : '0;
      base_enqueues = entry_valid[j] ? stored_enqueues : '0;
      base_dequeue_sum = entry_valid[j] ? stored_dequeue_sum : '0;
      base_dequeues = entry_valid[j] ? stored_dequeues : '0;
      for (int p = 0; p < 2; p++) begin
        sum_length[p] = append_length(base_length, in_length[p], base_enqueues);
        sum_enqueues[p] = small_sum(base_enqueues, in_enqueues[p]);
        sum_dequeue_sum[p] = prefix_sum(base_dequeue_sum, in_dequeue_sum[p]);
        sum_dequeues[p] = small_sum(base_dequeues, in_dequeues[p]);
      end
      both_row = carry_save(base_dequeue_sum, in_dequeue_sum[0], in_dequeue_sum[1]);
      sum_length[2] = append_length(base_length, both_length, base_enqueues);
      sum_enqueues[2] = small_sum(base_enqueues, both_enqueues);
      sum_dequeue_sum[2] = prefix_sum(both_row[31:16], both_row[15:0]);
      sum_dequeues[2] = small_sum(base_dequeues, both_dequeues);
    end

    always_ff @(posedge entry_clk) begin
      if (choose_second[j]) begin
        stored_local <= in_local[1];
        stored_length <= sum_length[1];
        stored_enqueues <= sum_enqueues[1];
        stored_dequeue_sum <= sum_dequeue_sum[1];
        stored_dequeues <= sum_dequeues[1];
      end else if (choose_both[j]) begin
        stored_local <= in_local[0];
        stored_length <= sum_length[2];
        stored_enqueues <= sum_enqueues[2];
        stored_dequeue_sum <= sum_dequeue_sum[2];
        stored_dequeues <= sum_dequeues[2];
      end else begin
        stored_local <= in_local[0];
        stored_length <= sum_length[0];
        stored_enqueues <= sum_enqueues[0];
        stored_dequeue_sum <= sum_dequeue_sum[0];
        stored_dequeues <= sum_dequeues[0];
      end
    end

    assign entry_local[j] = stored_local;
    assign entry_length[j] = stored_length;
    assign entry_enqueues[j] = stored_enqueues;
    assign entry_dequeue_sum[j] = stored_dequeue_sum;
    assign entry_dequeues[j] = stored_dequeues;
  end

  // Head entry
  always_comb begin
    head_local = '0;
    head_length = '0;
    head_enqueues = '0;
    head_dequeue_sum = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (head_at[j]) begin
        head_local = head_local | entry_local[j];
        head_length = head_length | entry_length[j];
        head_enqueues = head_enqueues | entry_enqueues[j];
        head_dequeue_sum = head_dequeue_sum | entry_dequeue_sum[j];
      end
    end
  end

endmodule
