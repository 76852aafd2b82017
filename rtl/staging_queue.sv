// Staging queue of one bank
//
// Entries are kept in a ring in arrival order and leave from the head, one
// update each. A granted group merges into the youngest waiting entry of its
// queue when the lane limits allow it (no enqueue after a dequeue, at most four
// of each), else it takes a new entry at the tail. Each entry carries a flag
// that marks it as the youngest of its queue, so no age compare is needed.
// Port 1 is younger than port 0; when both carry the same queue, port 1 is
// checked against the result of port 0.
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
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    next_index = (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + INDEX_BITS'(1);
  endfunction

  function automatic logic lanes_fit(input logic [2:0] base_enqueues, input logic [2:0] base_dequeues,
                                     input logic [2:0] add_enqueues, input logic [2:0] add_dequeues);
    lanes_fit = ((base_dequeues == 3'd0) | (add_enqueues == 3'd0))
              & ((4'(base_enqueues) + 4'(add_enqueues)) <= 4'd4)
              & ((4'(base_dequeues) + 4'(add_dequeues)) <= 4'd4);
  endfunction

  // Port muxes from the candidate bus
  logic [LOCAL_BITS-1:0] in_local [2];
  logic [55:0]           in_length [2];
  logic [2:0]            in_enqueues [2];
  logic [15:0]           in_dequeue_sum [2];
  logic [2:0]            in_dequeues [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      in_local[p] = '0;
      in_length[p] = '0;
      in_enqueues[p] = '0;
      in_dequeue_sum[p] = '0;
      in_dequeues[p] = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        if (port_select[CANDIDATES*p + c]) begin
          in_local[p] = in_local[p] | candidate_local[LOCAL_BITS*c +: LOCAL_BITS];
          in_length[p] = in_length[p] | candidate_length[56*c +: 56];
          in_enqueues[p] = in_enqueues[p] | candidate_enqueues[3*c +: 3];
          in_dequeue_sum[p] = in_dequeue_sum[p] | candidate_dequeue_sum[16*c +: 16];
          in_dequeues[p] = in_dequeues[p] | candidate_dequeues[3*c +: 3];
        end
      end
    end
  end

  // Merge targets among the waiting entries
  logic [DEPTH-1:0] waiting;
  logic [DEPTH-1:0] hit_first;
  logic [DEPTH-1:0] hit_second;
  logic [DEPTH-1:0] target_first;
  logic [DEPTH-1:0] target_second;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      waiting[j] = entry_valid[j] & ~(issue & (head == INDEX_BITS'(j)));
      hit_first[j] = waiting[j] & entry_young[j] & (entry_local[j] == in_local[0]);
      hit_second[j] = waiting[j] & entry_young[j] & (entry_local[j] == in_local[1]);
      target_first[j] = hit_first[j]
                      & lanes_fit(entry_enqueues[j], entry_dequeues[j], in_enqueues[0], in_dequeues[0]);
      target_second[j] = hit_second[j]
                       & lanes_fit(entry_enqueues[j], entry_dequeues[j], in_enqueues[1], in_dequeues[1]);
    end
  end

  // Port 0 result
  logic [55:0]           base_first_length;
  logic [2:0]            base_first_enqueues;
  logic [15:0]           base_first_dequeue_sum;
  logic [2:0]            base_first_dequeues;
  logic                  merge_first;
  logic                  allocate_first;
  logic [55:0]           first_length;
  logic [2:0]            first_enqueues;
  logic [15:0]           first_dequeue_sum;
  logic [2:0]            first_dequeues;

  always_comb begin
    base_first_length = '0;
    base_first_enqueues = '0;
    base_first_dequeue_sum = '0;
    base_first_dequeues = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (target_first[j]) begin
        base_first_length = base_first_length | entry_length[j];
        base_first_enqueues = base_first_enqueues | entry_enqueues[j];
        base_first_dequeue_sum = base_first_dequeue_sum | entry_dequeue_sum[j];
        base_first_dequeues = base_first_dequeues | entry_dequeues[j];
      end
    end
  end

  assign merge_first = port_valid[0] & (|target_first);
  assign allocate_first = port_valid[0] & ~(|target_first);

  // Lengths are zero beyond the count, so appending is a shift and an OR
  assign first_length = base_first_length | (in_length[0] << (14 * base_first_enqueues));
  assign first_enqueues = base_first_enqueues + in_enqueues[0];
  assign first_dequeue_sum = base_first_dequeue_sum + in_dequeue_sum[0];
  assign first_dequeues = base_first_dequeues + in_dequeues[0];

  // Port 1 result, on top of port 0 for the same queue
  logic                  same_queue;
  logic                  fits_first;
  logic                  merge_second;
  logic                  allocate_second;
  logic [55:0]           base_second_length;
  logic [2:0]            base_second_enqueues;
  logic [15:0]           base_second_dequeue_sum;
  logic [2:0]            base_second_dequeues;
  logic [55:0]           second_length;
  logic [2:0]            second_enqueues;
  logic [15:0]           second_dequeue_sum;
  logic [2:0]            second_dequeues;

  assign same_queue = (in_local[0] == in_local[1]);
  assign fits_first = lanes_fit(first_enqueues, first_dequeues, in_enqueues[1], in_dequeues[1]);
  assign merge_second = port_valid[1] & (same_queue ? fits_first : (|target_second));
  assign allocate_second = port_valid[1] & ~merge_second;

  always_comb begin
    base_second_length = '0;
    base_second_enqueues = '0;
    base_second_dequeue_sum = '0;
    base_second_dequeues = '0;
    if (same_queue) begin
      if (fits_first) begin
        base_second_length = first_length;
        base_second_enqueues = first_enqueues;
        base_second_dequeues = first_dequeues;
      end
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        if (target_second[j]) begin
          base_second_length = base_second_length | entry_length[j];
          base_second_enqueues = base_second_enqueues | entry_enqueues[j];
          base_second_dequeue_sum = base_second_dequeue_sum | entry_dequeue_sum[j];
          base_second_dequeues = base_second_dequeues | entry_dequeues[j];
        end
      end
    end
  end

  assign second_length = base_second_length | (in_length[1] << (14 * base_second_enqueues));
  assign second_enqueues = base_second_enqueues + in_enqueues[1];
  // On top of port 0 the three sums are added at once, so only one adder
  // follows the entry mux.
  assign second_dequeue_sum = (same_queue & fits_first)
                            ? (base_first_dequeue_sum + in_dequeue_sum[0] + in_dequeue_sum[1])
                            : (base_second_dequeue_sum + in_dequeue_sum[1]);
  assign second_dequeues = base_second_dequeues + in_dequeues[1];

  // Entries written by each port
  logic [INDEX_BITS-1:0] second_tail;
  logic [DEPTH-1:0]      write_first;
  logic [DEPTH-1:0]      write_second;
  logic [DEPTH-1:0]      new_first;
  logic [DEPTH-1:0]      new_second;

  assign second_tail = allocate_first ? next_index(tail) : tail;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      new_first[j] = allocate_first & (tail == INDEX_BITS'(j));
      new_second[j] = allocate_second & (second_tail == INDEX_BITS'(j));
      write_first[j] = new_first[j] | (merge_first & target_first[j]);
      write_second[j] = new_second[j] | (merge_second & (same_queue ? write_first[j] : target_second[j]));
    end
  end

  // Ring state and youngest flags
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      entry_valid <= '0;
      entry_young <= '0;
      head <= '0;
      tail <= '0;
      credit_return <= '0;
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        entry_valid[j] <= waiting[j] | new_first[j] | new_second[j];
        if (new_first[j]) begin
          entry_young[j] <= ~(same_queue & allocate_second);
        end else if (new_second[j]) begin
          entry_young[j] <= 1'b1;
        end else if ((allocate_first & hit_first[j])
                     | (allocate_second & (same_queue ? write_first[j] : hit_second[j]))) begin
          entry_young[j] <= 1'b0;
        end
      end
      if (issue) begin
        head <= next_index(head);
      end
      if (allocate_first & allocate_second) begin
        tail <= next_index(next_index(tail));
      end else if (allocate_first | allocate_second) begin
        tail <= next_index(tail);
      end
      credit_return <= 2'(issue) + 2'(merge_first) + 2'(merge_second);
    end
  end

  // Entry contents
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

    always_ff @(posedge entry_clk) begin
      if (write_second[j]) begin
        stored_local <= in_local[1];
        stored_length <= second_length;
        stored_enqueues <= second_enqueues;
        stored_dequeue_sum <= second_dequeue_sum;
        stored_dequeues <= second_dequeues;
      end else begin
        stored_local <= in_local[0];
        stored_length <= first_length;
        stored_enqueues <= first_enqueues;
        stored_dequeue_sum <= first_dequeue_sum;
        stored_dequeues <= first_dequeues;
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
    head_valid = 1'b0;
    head_local = '0;
    head_length = '0;
    head_enqueues = '0;
    head_dequeue_sum = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (head == INDEX_BITS'(j)) begin
        head_valid = head_valid | entry_valid[j];
        head_local = head_local | entry_local[j];
        head_length = head_length | entry_length[j];
        head_enqueues = head_enqueues | entry_enqueues[j];
        head_dequeue_sum = head_dequeue_sum | entry_dequeue_sum[j];
      end
    end
  end

endmodule
