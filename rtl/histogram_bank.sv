// Histogram bank, read-modify-write of one word a cycle
//
// The slot takes the initialization write, a sweep read-clear or a switch
// operation, in that order. The word is read in the first cycle and updated in
// the second, with the counts forwarded from the two operations ahead of it,
// because the row written by the older one is captured at the same edge as
// this read. The write follows in the third cycle, and a sweep result is
// presented in the cycle after that.
module histogram_bank #(
  parameter int BANKS = 16
) (
  input  logic               core_clk,
  input  logic               core_reset,
  input  logic               init_active,
  input  logic [6:0]         init_row,

  // Sweep read-clear
  input  logic               sweep_valid,
  output logic               sweep_ready,
  input  logic [5:0]         sweep_address,
  output logic               sweep_result_valid,
  output logic [63:0]        sweep_result_data,

  // Switch operation, counts per request FIFO head
  input  logic               op_valid,
  output logic               op_ready,
  input  logic [5:0]         op_address,
  input  logic [BANKS*3-1:0] op_count_low,
  input  logic [BANKS*3-1:0] op_count_high,

  output logic               saturated_pulse
);

  logic        init_row_unused;
  logic        take_sweep;
  logic        take_op;
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_data;
  logic [6:0]  partial_low [2*BANKS-1];
  logic [6:0]  partial_high [2*BANKS-1];

  logic        first_valid;
  logic        first_clear;
  logic        first_sweep;
  logic [5:0]  first_address;
  logic [6:0]  first_add_low;
  logic [6:0]  first_add_high;
  logic [5:0]  next_address;
  logic        first_match_second;
  logic        first_match_third;

  logic        second_valid;
  logic        second_clear;
  logic        second_sweep;
  logic [5:0]  second_address;
  logic [63:0] second_data;
  logic [63:0] second_value;

  logic        third_clear;
  logic [63:0] third_value;

  logic [63:0] old_word;
  logic [32:0] sum_low;
  logic [32:0] sum_high;
  logic [63:0] new_word;

  // Only 64 rows here, so the pass writes each row twice
  assign init_row_unused = init_row[6];

  // Slot select
  assign sweep_ready = ~init_active;
  assign op_ready = ~init_active & ~sweep_valid;
  assign take_sweep = sweep_valid & ~init_active;
  assign take_op = op_valid & op_ready;
  assign read_enable = take_sweep | take_op;
  assign read_address = take_sweep ? sweep_address : op_address;

  histogram_memory memory (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (second_valid),
    .write_address (second_address),
    .write_data    (second_value)
  );

  // Count sums as balanced trees
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      partial_low[BANKS-1+bank] = {4'd0, op_count_low[3*bank +: 3]};
      partial_high[BANKS-1+bank] = {4'd0, op_count_high[3*bank +: 3]};
    end
    for (int node = BANKS - 2; node >= 0; node--) begin
      partial_low[node] = partial_low[2*node+1] + partial_low[2*node+2];
      partial_high[node] = partial_high[2*node+1] + partial_high[2*node+2];
    end
  end

  // Read stage, with the forwarding compares made a cycle early
  assign next_address = init_active ? init_row[5:0] : read_address;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      first_valid <= 1'b0;
      first_match_second <= 1'b0;
      first_match_third <= 1'b0;
    end else begin
      first_valid <= init_active | take_sweep | take_op;
      first_match_second <= first_valid & (first_address == next_address);
      first_match_third <= second_valid & (second_address == next_address);
    end
  end

  always_ff @(posedge core_clk) begin
    first_clear <= init_active | take_sweep;
    first_sweep <= take_sweep;
    first_address <= next_address;
    first_add_low <= partial_low[0];
    first_add_high <= partial_high[0];
  end

  // Update stage
  assign second_value = second_clear ? '0 : second_data;
  assign third_value = third_clear ? '0 : sweep_result_data;

  always_comb begin
    if (first_match_second) begin
      old_word = second_value;
    end else if (first_match_third) begin
      old_word = third_value;
    end else begin
      old_word = read_data;
    end
  end

  assign sum_low = {1'b0, old_word[31:0]} + {26'd0, first_add_low};
  assign sum_high = {1'b0, old_word[63:32]} + {26'd0, first_add_high};
  assign new_word[31:0] = sum_low[32] ? '1 : sum_low[31:0];
  assign new_word[63:32] = sum_high[32] ? '1 : sum_high[31:0];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      second_valid <= 1'b0;
      saturated_pulse <= 1'b0;
    end else begin
      second_valid <= first_valid;
      saturated_pulse <= first_valid & ~first_clear & (sum_low[32] | sum_high[32]);
    end
  end

  // A sweep keeps the old word here for its result and writes zero
  always_ff @(posedge core_clk) begin
    second_clear <= first_clear;
    second_sweep <= first_sweep;
    second_address <= first_address;
    second_data <= first_sweep ? old_word : new_word;
  end

  // Write stage, the third register doubles as the sweep result
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sweep_result_valid <= 1'b0;
    end else begin
      sweep_result_valid <= second_valid & second_sweep;
    end
  end

  always_ff @(posedge core_clk) begin
    third_clear <= second_clear;
    sweep_result_data <= second_data;
  end

endmodule
