// Group formation from the head row of the row buffer
//
// The lane compares are done before the row buffer, so this stage only packs
// the enqueue lengths of each group in lane order and sums its dequeue lanes.
// Groups are indexed by their leading lane and only groups 0 to 3 can hold
// enqueues. Values of lanes that do not lead a group are not used.
module lane_merge #(
  parameter int BANKS = 16,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int LOCAL_BITS = 11 - BANK_BITS
) (
  input  logic [87:0]             row_queue,
  input  logic [111:0]            row_length,
  input  logic [63:0]             row_member,

  output logic [8*LOCAL_BITS-1:0] group_local,
  output logic [8*56-1:0]         group_length,
  output logic [8*3-1:0]          group_enqueues,
  output logic [8*16-1:0]         group_dequeue_sum,
  output logic [8*3-1:0]          group_dequeues
);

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

  logic [13:0] length [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      length[lane] = row_length[14*lane +: 14];
      group_local[LOCAL_BITS*lane +: LOCAL_BITS] = row_queue[11*lane+BANK_BITS +: LOCAL_BITS];
    end
  end

  // Enqueue lengths packed in lane order
  always_comb begin
    group_length = '0;
    group_enqueues = '0;
    for (int i = 0; i < 4; i++) begin
      logic [2:0] position;

      position = '0;
      for (int j = 0; j < 4; j++) begin
        if (row_member[8*i+j]) begin
          case (position)
            3'd0: group_length[56*i +: 14] = length[j];
            3'd1: group_length[56*i+14 +: 14] = length[j];
            3'd2: group_length[56*i+28 +: 14] = length[j];
            default: group_length[56*i+42 +: 14] = length[j];
          endcase
          position = position + 3'd1;
        end
      end
      group_enqueues[3*i +: 3] = position;
    end
  end

  // Dequeue sums and counts. The four masked lengths go through two
  // carry-save rows and one prefix adder, written as gates so that synthesis
  // does not chain them as ripple adders.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [15:0] term [4];
      logic [15:0] first_sum;
      logic [15:0] first_carry;
      logic [15:0] second_sum;
      logic [15:0] second_carry;

      group_dequeues[3*i +: 3] = '0;
      for (int j = 4; j < 8; j++) begin
        term[j-4] = row_member[8*i+j] ? 16'(length[j]) : '0;
        if (row_member[8*i+j]) begin
          group_dequeues[3*i +: 3] = group_dequeues[3*i +: 3] + 3'd1;
        end
      end
      first_sum = term[0] ^ term[1] ^ term[2];
      first_carry = {(term[0][14:0] & term[1][14:0]) | (term[0][14:0] & term[2][14:0])
                     | (term[1][14:0] & term[2][14:0]), 1'b0};
      second_sum = first_sum ^ first_carry ^ term[3];
      second_carry = {(first_sum[14:0] & first_carry[14:0]) | (first_sum[14:0] & term[3][14:0])
                      | (first_carry[14:0] & term[3][14:0]), 1'b0};
      group_dequeue_sum[16*i +: 16] = prefix_sum(second_sum, second_carry);
    end
  end

endmodule
