// Event FIFO of one bank, two pushes and one pop a cycle
module event_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 28,
  localparam int INDEX_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  test_enable,

  // The second push is used only together with the first
  input  logic                  push_first,
  input  logic [WIDTH-1:0]      data_first,
  input  logic                  push_second,
  input  logic [WIDTH-1:0]      data_second,

  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  input  logic                  pop,
  output logic [COUNT_BITS-1:0] count
);

  logic [INDEX_BITS-1:0] write_pointer;
  logic [INDEX_BITS-1:0] write_pointer_second;
  logic [INDEX_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]      entries [DEPTH];

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    next_index = (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + INDEX_BITS'(1);
  endfunction

  assign write_pointer_second = next_index(write_pointer);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push_second) begin
        write_pointer <= next_index(write_pointer_second);
      end else if (push_first) begin
        write_pointer <= write_pointer_second;
      end
      if (pop) begin
        read_pointer <= next_index(read_pointer);
      end
      count <= count + COUNT_BITS'(push_first) + COUNT_BITS'(push_second) - COUNT_BITS'(pop);
    end
  end

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic write_first;
    logic write_second;
    logic entry_clk;

    assign write_first = push_first & (write_pointer == INDEX_BITS'(entry));
    assign write_second = push_second & (write_pointer_second == INDEX_BITS'(entry));

    clock_gate entry_gate (
      .clk         (core_clk),
      .enable      (write_first | write_second),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= write_second ? data_second : data_first;
    end

    assign entries[entry] = stored;
  end

  assign head_valid = (count != '0);

  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == INDEX_BITS'(entry)) begin
        head_data = head_data | entries[entry];
      end
    end
  end

endmodule
