// Two-row input buffer on the delta lanes, with the same-queue compares
//
// The buffer is a skid pair: the head register feeds the grant stage directly
// and the spare register catches a row that arrives while the head is held.
// delta_ready is the registered "spare empty after this cycle", so a row
// presented while it is high always has a place. The eight queue IDs are
// compared before the row is written, and each row is stored with its group
// leaders, the lanes of each group, the one-hot bank of each leader and the
// rank of each leader among the earlier leaders of the same bank.
module delta_row_buffer #(
  parameter int BANKS = 16,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic               core_clk,
  input  logic               core_reset,
  input  logic               test_enable,
  input  logic               init_done,

  input  logic [7:0]         delta_valid,
  input  logic [87:0]        delta_queue,
  input  logic [111:0]       delta_length,
  output logic               delta_ready,

  // Member bit j of group i at [8*i+j]; lanes of other queues and lanes below i read 0
  output logic               head_valid,
  output logic [87:0]        head_queue,
  output logic [111:0]       head_length,
  output logic [7:0]         head_leader,
  output logic [63:0]        head_member,
  output logic [8*BANKS-1:0] head_bank,
  output logic [23:0]        head_rank,
  input  logic               head_pop
);

  // Number of ones below lane "lanes" of a row, as a balanced adder tree
  function automatic logic [2:0] count_earlier(input logic [7:0] bits, input int lanes);
    logic [7:0] below;
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    logic [1:0] carry;

    for (int k = 0; k < 8; k++) begin
      below[k] = bits[k] & (k < lanes);
    end
    for (int k = 0; k < 4; k++) begin
      pair[k] = {below[2*k] & below[2*k+1], below[2*k] ^ below[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      carry[0] = pair[2*k][0] & pair[2*k+1][0];
      carry[1] = (pair[2*k][1] & pair[2*k+1][1]) | ((pair[2*k][1] ^ pair[2*k+1][1]) & carry[0]);
      quad[k] = {carry[1], pair[2*k][1] ^ pair[2*k+1][1] ^ carry[0], pair[2*k][0] ^ pair[2*k+1][0]};
    end
    carry[0] = quad[0][0] & quad[1][0];
    carry[1] = (quad[0][1] & quad[1][1]) | ((quad[0][1] ^ quad[1][1]) & carry[0]);
    count_earlier = {quad[0][2] ^ quad[1][2] ^ carry[1], quad[0][1] ^ quad[1][1] ^ carry[0], quad[0][0] ^ quad[1][0]};
  endfunction

  // Lane compares
  logic [10:0]        queue [8];
  logic [7:0]         same_queue [8];
  logic [7:0]         same_bank [8];
  logic [7:0]         leader;
  logic [63:0]        member;
  logic [8*BANKS-1:0] bank;
  logic [23:0]        rank;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      queue[lane] = delta_queue[11*lane +: 11];
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        same_queue[i][j] = delta_valid[i] & delta_valid[j] & (queue[i] == queue[j]);
        same_bank[i][j] = delta_valid[i] & delta_valid[j]
                        & (queue[i][BANK_BITS-1:0] == queue[j][BANK_BITS-1:0]);
      end
    end
  end

  // Leaders, members, banks and ranks. A row offered while delta_ready is low
  // gets no leaders, so an empty head reads as a row without groups.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      leader[i] = delta_valid[i] & delta_ready;
      for (int j = 0; j < i; j++) begin
        if (same_queue[j][i]) begin
          leader[i] = 1'b0;
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        member[8*i+j] = (j >= i) & same_queue[i][j];
      end
      bank[BANKS*i +: BANKS] = leader[i] ? (BANKS'(1) << queue[i][BANK_BITS-1:0]) : '0;
      rank[3*i +: 3] = count_earlier(leader & same_bank[i], i);
    end
  end

  // Head and spare control
  logic push;
  logic head_load;
  logic spare_valid;
  logic spare_write;
  logic spare_valid_next;

  assign push = delta_ready & (|delta_valid);
  assign head_load = ~head_valid | head_pop;
  assign spare_write = push & ~head_load;
  assign spare_valid_next = ~head_load & (spare_valid | push);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      delta_ready <= 1'b0;
    end else begin
      head_valid <= ~head_load | spare_valid | push;
      spare_valid <= spare_valid_next;
      delta_ready <= init_done & ~spare_valid_next;
    end
  end

  // Spare row
  logic               spare_clk;
  logic [87:0]        spare_queue;
  logic [111:0]       spare_length;
  logic [7:0]         spare_leader;
  logic [63:0]        spare_member;
  logic [8*BANKS-1:0] spare_bank;
  logic [23:0]        spare_rank;

  clock_gate spare_gate (
    .clk         (core_clk),
    .enable      (spare_write),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_queue <= delta_queue;
    spare_length <= delta_length;
    spare_leader <= leader;
    spare_member <= member;
    spare_bank <= bank;
    spare_rank <= rank;
  end

  // Head row, from the spare when it holds one
  logic head_clk;

  clock_gate head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      head_queue <= spare_queue;
      head_length <= spare_length;
      head_leader <= spare_leader;
      head_member <= spare_member;
      head_bank <= spare_bank;
      head_rank <= spare_rank;
    end else begin
      head_queue <= delta_queue;
      head_length <= delta_length;
      head_leader <= leader;
      head_member <= member;
      head_bank <= bank;
      head_rank <= rank;
    end
  end

endmodule
