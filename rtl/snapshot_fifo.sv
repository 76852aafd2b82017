// Snapshot word FIFO from the core clock to the telemetry clock
//
// The entries are written on the core clock and read out on the telemetry
// clock. Each side keeps a binary and a Gray pointer and sees the other side's
// Gray pointer through a two-flop synchronizer. A reset of either domain
// empties the FIFO: each side resets its pointer and reports no room, or no
// word, while either side is in reset.
//
// Each side takes the other domain's reset only from a synchronizer of its
// own clock, on both edges, so all logic behind it sees it change at the same
// edge. The core side takes the telemetry reset from telemetry_in_core_sync.
// Each side raises a hold flag while its domain is in reset or sees the other
// domain's reset, resets its pointer while the flag has been high for one edge,
// and reports no room or no word while the flag or the other side's flag is
// high. The flags cross through synchronizers, and each pointer moves at least
// two periods of its clock after its flag rises and stays at zero while the
// flag is high, so neither side uses a pointer while it jumps to zero.
module snapshot_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 66
) (
  // Write side
  input  logic                     core_clk,
  input  logic                     core_reset,
  input  logic                     telemetry_in_reset,
  input  logic                     test_enable,
  input  logic                     write_valid,
  input  logic [WIDTH-1:0]         write_data,
  output logic [$clog2(DEPTH):0]   write_room,

  // Read side
  input  logic                     telemetry_clk,
  input  logic                     telemetry_reset,
  output logic                     core_in_reset,
  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     read_pop
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  logic                    write_hold;
  logic                    write_hold_late;
  logic                    read_hold_seen;
  logic                    write_side_reset;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] read_binary_seen;
  logic [POINTER_BITS-1:0] write_used;
  logic                    write_accept;

  logic                    read_hold;
  logic                    read_hold_late;
  logic                    read_side_reset;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic                    read_accept;

  logic [WIDTH-1:0]        entries [DEPTH];

  // Write side reset
  always_ff @(posedge core_clk) begin
    write_hold <= core_reset | telemetry_in_reset;
    write_hold_late <= write_hold;
  end

  synchronizer #(
    .WIDTH (1)
  ) read_hold_crossing (
    .clk      (core_clk),
    .data_in  (read_hold),
    .data_out (read_hold_seen)
  );

  assign write_side_reset = core_reset | telemetry_in_reset | write_hold | write_hold_late | read_hold_seen;

  // Write pointer
  always_comb begin
    read_binary_seen[POINTER_BITS-1] = read_gray_seen[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      read_binary_seen[bit_index] = read_binary_seen[bit_index+1] ^ read_gray_seen[bit_index];
    end
  end

  assign write_used = write_binary - read_binary_seen;
  assign write_room = write_side_reset ? '0 : POINTER_BITS'(DEPTH) - write_used;
  assign write_accept = write_valid & (write_room != '0);
  assign write_binary_next = write_binary + POINTER_BITS'(1);

  always_ff @(posedge core_clk) begin
    if (write_hold_late) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  synchronizer #(
    .WIDTH (POINTER_BITS)
  ) read_pointer_sync (
    .clk      (core_clk),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign entry_write = write_accept & (write_binary[INDEX_BITS-1:0] == INDEX_BITS'(entry));

    clock_gate entry_gate (
      .clk         (core_clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign entries[entry] = entry_data;
  end

  // Read side reset
  synchronizer #(
    .WIDTH (1)
  ) write_hold_crossing (
    .clk      (telemetry_clk),
    .data_in  (write_hold),
    .data_out (core_in_reset)
  );

  always_ff @(posedge telemetry_clk) begin
    read_hold <= telemetry_reset | core_in_reset;
    read_hold_late <= read_hold;
  end

  assign read_side_reset = telemetry_reset | core_in_reset | read_hold | read_hold_late;

  // Read pointer
  synchronizer #(
    .WIDTH (POINTER_BITS)
  ) write_pointer_sync (
    .clk      (telemetry_clk),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  assign read_valid = ~read_side_reset & (read_gray != write_gray_seen);
  assign read_data = entries[read_binary[INDEX_BITS-1:0]];
  assign read_accept = read_valid & read_pop;
  assign read_binary_next = read_binary + POINTER_BITS'(1);

  always_ff @(posedge telemetry_clk) begin
    if (read_hold_late) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
