// Same-queue lane merge and the group register
//
// The eight lanes of the head row are compared pairwise, and the lowest lane of
// each queue leads its group. A group holds its enqueue lengths packed in lane
// order, the sum and count of its dequeue lanes, the one-hot bank and its rank
// among the groups of the row that go to the same bank, which the grant stage
// uses as its position in age order. The group register holds its row until
// the grant stage takes it.
module lane_merge #(
  parameter int BANKS = 16,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int LOCAL_BITS = 11 - BANK_BITS
) (
  input  logic                    core_clk,
  input  logic                    core_reset,
  input  logic                    test_enable,

  input  logic                    row_valid,
  input  logic [7:0]              row_lanes,
  input  logic [87:0]             row_queue,
  input  logic [111:0]            row_length,
  output logic                    row_pop,

  // Groups are indexed by their leading lane; only groups 0 to 3 can hold enqueues
  input  logic                    take,
  output logic                    group_valid,
  output logic [7:0]              group_leader,
  output logic [8*LOCAL_BITS-1:0] group_local,
  output logic [8*BANKS-1:0]      group_bank,
  output logic [8*56-1:0]         group_length,
  output logic [8*3-1:0]          group_enqueues,
  output logic [8*16-1:0]         group_dequeue_sum,
  output logic [8*3-1:0]          group_dequeues,
  output logic [8*3-1:0]          group_rank
);

  logic [10:0] queue [8];
  logic [13:0] length [8];
  logic [7:0]  same_queue [8];
  logic [7:0]  same_bank [8];
  logic [7:0]  member [8];
  logic [7:0]  leader;
  logic        load;

  logic [55:0] next_length [4];
  logic [2:0]  next_enqueues [4];
  logic [15:0] next_dequeue_sum [8];
  logic [2:0]  next_dequeues [8];
  logic [2:0]  next_rank [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      queue[lane] = row_queue[11*lane +: 11];
      length[lane] = row_length[14*lane +: 14];
    end
  end

  // Lane compares
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        same_queue[i][j] = row_lanes[i] & row_lanes[j] & (queue[i] == queue[j]);
        same_bank[i][j] = row_lanes[i] & row_lanes[j] & (queue[i][BANK_BITS-1:0] == queue[j][BANK_BITS-1:0]);
      end
    end
  end

  // Leaders and members
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      leader[i] = row_lanes[i];
      for (int j = 0; j < 8; j++) begin
        if ((j < i) & same_queue[j][i]) begin
          leader[i] = 1'b0;
        end
      end
      for (int j = 0; j < 8; j++) begin
        member[i][j] = (j >= i) & same_queue[i][j];
      end
    end
  end

  // Enqueue lengths packed in lane order
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [2:0] position;

      next_length[i] = '0;
      position = '0;
      for (int j = 0; j < 4; j++) begin
        if (member[i][j]) begin
          next_length[i][14*position +: 14] = length[j];
          position = position + 3'd1;
        end
      end
      next_enqueues[i] = position;
    end
  end

  // Dequeue sums and counts, and rank among earlier groups of the same bank
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      next_dequeue_sum[i] = '0;
      next_dequeues[i] = '0;
      for (int j = 4; j < 8; j++) begin
        if (member[i][j]) begin
          next_dequeue_sum[i] = next_dequeue_sum[i] + 16'(length[j]);
          next_dequeues[i] = next_dequeues[i] + 3'd1;
        end
      end

      next_rank[i] = '0;
      for (int j = 0; j < 8; j++) begin
        if ((j < i) & leader[j] & same_bank[j][i]) begin
          next_rank[i] = next_rank[i] + 3'd1;
        end
      end
    end
  end

  // Group register
  assign load = ~group_valid | take;
  assign row_pop = load & row_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      group_valid <= 1'b0;
      group_leader <= '0;
    end else if (load) begin
      group_valid <= row_valid;
      group_leader <= row_valid ? leader : 8'h00;
    end
  end

  logic         group_clk;
  logic [223:0] stored_length;
  logic [11:0]  stored_enqueues;

  clock_gate group_gate (
    .clk         (core_clk),
    .enable      (row_pop),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int i = 0; i < 8; i++) begin
      group_local[LOCAL_BITS*i +: LOCAL_BITS] <= queue[i][10:BANK_BITS];
      group_bank[BANKS*i +: BANKS] <= BANKS'(1) << queue[i][BANK_BITS-1:0];
      group_dequeue_sum[16*i +: 16] <= next_dequeue_sum[i];
      group_dequeues[3*i +: 3] <= next_dequeues[i];
      group_rank[3*i +: 3] <= next_rank[i];
    end
    for (int i = 0; i < 4; i++) begin
      stored_length[56*i +: 56] <= next_length[i];
      stored_enqueues[3*i +: 3] <= next_enqueues[i];
    end
  end

  assign group_length = {(4*56)'(0), stored_length};
  assign group_enqueues = {(4*3)'(0), stored_enqueues};

endmodule
