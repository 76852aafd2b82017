// Grant of merged groups to the bank staging queues, with recirculation slots
//
// Every cycle the groups waiting in the recirculation slots, then the groups of
// the row in the group register, are granted to their banks in age order, at
// most PORTS a bank and never more than the bank's staging credits. Each
// candidate carries its count of older candidates for the same bank: a slot
// keeps it in a register, and a row group adds its rank in the row to the
// bank's slot count. A candidate is granted when that count is below the
// bank's cap, and it then goes to the staging port of that number. Ungranted
// row groups move into free slots; when they do not all fit, the row is not
// taken and only the slots are served.
module bank_grant #(
  parameter int BANKS = 16,
  parameter int SLOTS = 8,
  parameter int STAGING_DEPTH = 6,
  parameter int PORTS = 2,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int LOCAL_BITS = 11 - BANK_BITS,
  localparam int CANDIDATES = SLOTS + 8,
  localparam int RETURN_BITS = $clog2(PORTS + 2)
) (
  input  logic                                core_clk,
  input  logic                                core_reset,
  input  logic                                test_enable,

  // Group register
  input  logic                                group_valid,
  input  logic [7:0]                          group_leader,
  input  logic [8*LOCAL_BITS-1:0]             group_local,
  input  logic [8*BANKS-1:0]                  group_bank,
  input  logic [8*56-1:0]                     group_length,
  input  logic [8*3-1:0]                      group_enqueues,
  input  logic [8*16-1:0]                     group_dequeue_sum,
  input  logic [8*3-1:0]                      group_dequeues,
  input  logic [8*3-1:0]                      group_rank,
  output logic                                take,

  // Candidate bus, slots first, then the row groups
  output logic [CANDIDATES*LOCAL_BITS-1:0]    candidate_local,
  output logic [CANDIDATES*56-1:0]            candidate_length,
  output logic [CANDIDATES*3-1:0]             candidate_enqueues,
  output logic [CANDIDATES*16-1:0]            candidate_dequeue_sum,
  output logic [CANDIDATES*3-1:0]             candidate_dequeues,
  // Select of port p of bank b at [(PORTS*b+p)*CANDIDATES +: CANDIDATES]
  output logic [BANKS*PORTS*CANDIDATES-1:0]   port_select,
  output logic [BANKS*PORTS-1:0]              port_valid,

  input  logic [BANKS*RETURN_BITS-1:0]        credit_return
);

  localparam int ORDER_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam int CREDIT_BITS = $clog2(STAGING_DEPTH + 1);
  localparam int CAP_BITS = $clog2(PORTS + 1);
  localparam int SUM_BITS = COUNT_BITS + 4;

  // Row groups
  logic [BANKS-1:0] row_bank [8];
  logic [2:0]       row_rank [8];

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      row_bank[x] = group_bank[BANKS*x +: BANKS];
      row_rank[x] = group_rank[3*x +: 3];
    end
  end

  // Slots
  logic [SLOTS-1:0]      slot_valid;
  logic [ORDER_BITS-1:0] slot_order [SLOTS];
  logic [BANKS-1:0]      slot_bank [SLOTS];
  logic [LOCAL_BITS-1:0] slot_local [SLOTS];
  logic [55:0]           slot_length [SLOTS];
  logic [2:0]            slot_enqueues [SLOTS];
  logic [15:0]           slot_dequeue_sum [SLOTS];
  logic [2:0]            slot_dequeues [SLOTS];

  // Per bank
  logic [COUNT_BITS-1:0]  bank_slots [BANKS];
  logic [CREDIT_BITS-1:0] credit [BANKS];
  logic [CAP_BITS-1:0]    cap [BANKS];
  logic [CAP_BITS-1:0]    room [BANKS];

  // Registers are flat vectors, so that synthesis keeps them as flops
  logic [SLOTS*ORDER_BITS-1:0]  order_state;
  logic [BANKS*COUNT_BITS-1:0]  bank_slots_state;
  logic [BANKS*CREDIT_BITS-1:0] credit_state;
  logic [BANKS*CAP_BITS-1:0]    cap_state;
  logic [BANKS*CAP_BITS-1:0]    room_state;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_order[j] = order_state[ORDER_BITS*j +: ORDER_BITS];
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_slots[b] = bank_slots_state[COUNT_BITS*b +: COUNT_BITS];
      credit[b] = credit_state[CREDIT_BITS*b +: CREDIT_BITS];
      cap[b] = cap_state[CAP_BITS*b +: CAP_BITS];
      room[b] = room_state[CAP_BITS*b +: CAP_BITS];
    end
  end

  logic [CAP_BITS-1:0]   slot_cap [SLOTS];
  logic [SLOTS-1:0]      slot_grant;
  logic [SLOTS-1:0]      slot_keep;
  logic [CAP_BITS-1:0]   row_room [8];
  logic [CAP_BITS-1:0]   row_cap [8];
  logic [COUNT_BITS-1:0] row_slots [8];
  logic [7:0]            row_grant;
  logic [7:0]            row_unplaced;
  logic [COUNT_BITS-1:0] slots_kept;
  logic [3:0]            rows_unplaced;

  // Bank lookups through the one-hot bank
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_cap[j] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (slot_bank[j][b]) begin
          slot_cap[j] = slot_cap[j] | cap[b];
        end
      end
    end
    for (int x = 0; x < 8; x++) begin
      row_room[x] = '0;
      row_cap[x] = '0;
      row_slots[x] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (row_bank[x][b]) begin
          row_room[x] = row_room[x] | room[b];
          row_cap[x] = row_cap[x] | cap[b];
          row_slots[x] = row_slots[x] | bank_slots[b];
        end
      end
    end
  end

  // Grants
  always_comb begin
    slots_kept = '0;
    rows_unplaced = '0;
    for (int j = 0; j < SLOTS; j++) begin
      slot_grant[j] = slot_valid[j] & (SUM_BITS'(slot_order[j]) < SUM_BITS'(slot_cap[j]));
      slot_keep[j] = slot_valid[j] & ~slot_grant[j];
      slots_kept = slots_kept + COUNT_BITS'(slot_keep[j]);
    end
    for (int x = 0; x < 8; x++) begin
      row_grant[x] = group_leader[x] & (SUM_BITS'(row_rank[x]) < SUM_BITS'(row_room[x]));
      row_unplaced[x] = group_leader[x] & ~row_grant[x];
      rows_unplaced = rows_unplaced + 4'(row_unplaced[x]);
    end
  end

  assign take = group_valid & ((SUM_BITS'(slots_kept) + SUM_BITS'(rows_unplaced)) <= SUM_BITS'(SLOTS));

  // Staging port selects and valids
  logic [3:0] row_total [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      row_total[b] = '0;
      for (int x = 0; x < 8; x++) begin
        row_total[b] = row_total[b] + 4'(group_leader[x] & row_bank[x][b]);
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int j = 0; j < SLOTS; j++) begin
          port_select[(PORTS*b+p)*CANDIDATES + j] = slot_valid[j] & slot_bank[j][b]
                                                  & (SUM_BITS'(slot_order[j]) == SUM_BITS'(p));
        end
        for (int x = 0; x < 8; x++) begin
          port_select[(PORTS*b+p)*CANDIDATES + SLOTS + x] = group_leader[x] & row_bank[x][b]
                                                          & ((SUM_BITS'(bank_slots[b]) + SUM_BITS'(row_rank[x])) == SUM_BITS'(p));
        end
        port_valid[PORTS*b+p] = (SUM_BITS'(p) < SUM_BITS'(cap[b]))
                              & ((SUM_BITS'(bank_slots[b]) > SUM_BITS'(p))
                                 | (take & ((SUM_BITS'(bank_slots[b]) + SUM_BITS'(row_total[b])) > SUM_BITS'(p))));
      end
    end
  end

  // Candidate bus
  for (genvar j = 0; j < SLOTS; j++) begin : g_candidate
    assign candidate_local[LOCAL_BITS*j +: LOCAL_BITS] = slot_local[j];
    assign candidate_length[56*j +: 56] = slot_length[j];
    assign candidate_enqueues[3*j +: 3] = slot_enqueues[j];
    assign candidate_dequeue_sum[16*j +: 16] = slot_dequeue_sum[j];
    assign candidate_dequeues[3*j +: 3] = slot_dequeues[j];
  end

  assign candidate_local[CANDIDATES*LOCAL_BITS-1:SLOTS*LOCAL_BITS] = group_local;
  assign candidate_length[CANDIDATES*56-1:SLOTS*56] = group_length;
  assign candidate_enqueues[CANDIDATES*3-1:SLOTS*3] = group_enqueues;
  assign candidate_dequeue_sum[CANDIDATES*16-1:SLOTS*16] = group_dequeue_sum;
  assign candidate_dequeues[CANDIDATES*3-1:SLOTS*3] = group_dequeues;

  // Credits, caps and slot counts
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic [SUM_BITS-1:0]    total;
      logic [SUM_BITS-1:0]    granted;
      logic [SUM_BITS-1:0]    kept;
      logic [CREDIT_BITS-1:0] credit_next;
      logic [CAP_BITS-1:0]    cap_next;

      total = SUM_BITS'(bank_slots[b]) + (take ? SUM_BITS'(row_total[b]) : '0);
      granted = (total < SUM_BITS'(cap[b])) ? total : SUM_BITS'(cap[b]);
      kept = total - granted;
      credit_next = credit[b] - CREDIT_BITS'(granted) + CREDIT_BITS'(credit_return[RETURN_BITS*b +: RETURN_BITS]);
      cap_next = (credit_next < CREDIT_BITS'(PORTS)) ? CAP_BITS'(credit_next) : CAP_BITS'(PORTS);

      if (core_reset) begin
        bank_slots_state[COUNT_BITS*b +: COUNT_BITS] <= '0;
        credit_state[CREDIT_BITS*b +: CREDIT_BITS] <= CREDIT_BITS'(STAGING_DEPTH);
        cap_state[CAP_BITS*b +: CAP_BITS] <= CAP_BITS'((PORTS < STAGING_DEPTH) ? PORTS : STAGING_DEPTH);
        room_state[CAP_BITS*b +: CAP_BITS] <= CAP_BITS'((PORTS < STAGING_DEPTH) ? PORTS : STAGING_DEPTH);
      end else begin
        bank_slots_state[COUNT_BITS*b +: COUNT_BITS] <= COUNT_BITS'(kept);
        credit_state[CREDIT_BITS*b +: CREDIT_BITS] <= credit_next;
        cap_state[CAP_BITS*b +: CAP_BITS] <= cap_next;
        room_state[CAP_BITS*b +: CAP_BITS] <= (SUM_BITS'(cap_next) > kept) ? CAP_BITS'(SUM_BITS'(cap_next) - kept) : '0;
      end
    end
  end

  // Placement of ungranted row groups into free slots, in lane order
  logic [SLOTS-1:0]      slot_free;
  logic [7:0]            place [SLOTS];
  logic [SLOTS-1:0]      slot_load;
  logic [ORDER_BITS-1:0] row_order [8];
  logic [3:0]            row_position [8];
  logic [COUNT_BITS-1:0] free_position [SLOTS];

  always_comb begin
    logic [3:0]            row_count;
    logic [COUNT_BITS-1:0] free_count;

    row_count = '0;
    for (int x = 0; x < 8; x++) begin
      row_position[x] = row_count;
      row_count = row_count + 4'(row_unplaced[x]);
      row_order[x] = ORDER_BITS'(SUM_BITS'(row_slots[x]) + SUM_BITS'(row_rank[x]) - SUM_BITS'(row_cap[x]));
    end

    free_count = '0;
    for (int j = 0; j < SLOTS; j++) begin
      slot_free[j] = ~slot_valid[j] | slot_grant[j];
      free_position[j] = free_count;
      free_count = free_count + COUNT_BITS'(slot_free[j]);
    end

    for (int j = 0; j < SLOTS; j++) begin
      for (int x = 0; x < 8; x++) begin
        place[j][x] = take & slot_free[j] & row_unplaced[x]
                    & (SUM_BITS'(row_position[x]) == SUM_BITS'(free_position[j]));
      end
      slot_load[j] = |place[j];
    end
  end

  // Slot inputs from the placed row groups
  logic [ORDER_BITS-1:0] load_order [SLOTS];
  logic [BANKS-1:0]      load_bank [SLOTS];
  logic [LOCAL_BITS-1:0] load_local [SLOTS];
  logic [55:0]           load_length [SLOTS];
  logic [2:0]            load_enqueues [SLOTS];
  logic [15:0]           load_dequeue_sum [SLOTS];
  logic [2:0]            load_dequeues [SLOTS];

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      load_order[j] = '0;
      load_bank[j] = '0;
      load_local[j] = '0;
      load_length[j] = '0;
      load_enqueues[j] = '0;
      load_dequeue_sum[j] = '0;
      load_dequeues[j] = '0;
      for (int x = 0; x < 8; x++) begin
        if (place[j][x]) begin
          load_order[j] = load_order[j] | row_order[x];
          load_bank[j] = load_bank[j] | row_bank[x];
          load_local[j] = load_local[j] | group_local[LOCAL_BITS*x +: LOCAL_BITS];
          load_length[j] = load_length[j] | group_length[56*x +: 56];
          load_enqueues[j] = load_enqueues[j] | group_enqueues[3*x +: 3];
          load_dequeue_sum[j] = load_dequeue_sum[j] | group_dequeue_sum[16*x +: 16];
          load_dequeues[j] = load_dequeues[j] | group_dequeues[3*x +: 3];
        end
      end
    end
  end

  // Slot state
  always_ff @(posedge core_clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (core_reset) begin
        slot_valid[j] <= 1'b0;
        order_state[ORDER_BITS*j +: ORDER_BITS] <= '0;
      end else begin
        slot_valid[j] <= slot_keep[j] | slot_load[j];
        if (slot_load[j]) begin
          order_state[ORDER_BITS*j +: ORDER_BITS] <= load_order[j];
        end else if (slot_valid[j]) begin
          order_state[ORDER_BITS*j +: ORDER_BITS] <= slot_order[j] - ORDER_BITS'(slot_cap[j]);
        end
      end
    end
  end

  // Slot contents
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic                  slot_clk;
    logic [BANKS-1:0]      stored_bank;
    logic [LOCAL_BITS-1:0] stored_local;
    logic [55:0]           stored_length;
    logic [2:0]            stored_enqueues;
    logic [15:0]           stored_dequeue_sum;
    logic [2:0]            stored_dequeues;

    clock_gate slot_gate (
      .clk         (core_clk),
      .enable      (slot_load[j]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_bank <= load_bank[j];
      stored_local <= load_local[j];
      stored_length <= load_length[j];
      stored_enqueues <= load_enqueues[j];
      stored_dequeue_sum <= load_dequeue_sum[j];
      stored_dequeues <= load_dequeues[j];
    end

    assign slot_bank[j] = stored_bank;
    assign slot_local[j] = stored_local;
    assign slot_length[j] = stored_length;
    assign slot_enqueues[j] = stored_enqueues;
    assign slot_dequeue_sum[j] = stored_dequeue_sum;
    assign slot_dequeues[j] = stored_dequeues;
  end

endmodule
