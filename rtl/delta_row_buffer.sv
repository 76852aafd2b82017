// Two-row input buffer on the delta lanes
//
// A row presented while delta_ready is high is always written, so delta_ready
// is the registered "at most one row held after this cycle". Rows with no
// valid lane carry nothing and are not stored.
module delta_row_buffer (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         test_enable,
  input  logic         init_done,

  input  logic [7:0]   delta_valid,
  input  logic [87:0]  delta_queue,
  input  logic [111:0] delta_length,
  output logic         delta_ready,

  output logic         head_valid,
  output logic [7:0]   head_lanes,
  output logic [87:0]  head_queue,
  output logic [111:0] head_length,
  input  logic         head_pop
);

  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       push;
  logic       pop;

  logic [7:0]   entry_lanes  [2];
  logic [87:0]  entry_queue  [2];
  logic [111:0] entry_length [2];

  assign push = delta_ready & (|delta_valid);
  assign pop = head_pop & head_valid;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  // Pointers and ready
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      delta_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count_next;
      delta_ready <= init_done & (count_next != 2'd2);
    end
  end

  // Row storage
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = push & (write_pointer == 1'(entry));

    clock_gate entry_gate (
      .clk         (core_clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [7:0]   stored_lanes;
    logic [87:0]  stored_queue;
    logic [111:0] stored_length;

    always_ff @(posedge entry_clk) begin
      stored_lanes <= delta_valid;
      stored_queue <= delta_queue;
      stored_length <= delta_length;
    end

    assign entry_lanes[entry] = stored_lanes;
    assign entry_queue[entry] = stored_queue;
    assign entry_length[entry] = stored_length;
  end

  assign head_valid = (count != 2'd0);
  assign head_lanes = entry_lanes[read_pointer];
  assign head_queue = entry_queue[read_pointer];
  assign head_length = entry_length[read_pointer];

endmodule
