// Grant of row groups to the bank staging queues, with recirculation slots
//
// Every cycle the groups waiting in the recirculation slots, then the groups of
// the head row of the row buffer, are granted to their banks in age order, at
// most PORTS a bank and never more than the bank's staging credits. Each
// candidate's position is its count of older candidates for the same bank: a
// slot keeps it in a register, and a row group's is the bank's slot count plus
// its rank in the row. A candidate whose position is below the bank's cap is
// granted and goes to the staging port of that number, which is registered at
// the bank. Ungranted row groups move into free slots; when they do not all
// fit, the row is not taken and only the slots are served.
//
// Positions below PORTS are compared through flags decoded from the
// registers, so no adder sits in front of the take decision. Every state
// update that depends on take is computed for both outcomes and selected at
// the end.
module bank_grant #(
  parameter int BANKS = 16,
  parameter int SLOTS = 8,
  parameter int STAGING_DEPTH = 6,
  parameter int PORTS = 2,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int LOCAL_BITS = 11 - BANK_BITS,
  localparam int CANDIDATES = SLOTS + 8
) (
  input  logic                                core_clk,
  input  logic                                core_reset,
  input  logic                                test_enable,

  // Head row; leaders and banks are zero when the row buffer is empty
  input  logic                                row_valid,
  input  logic [7:0]                          row_leader,
  input  logic [8*BANKS-1:0]                  row_bank_onehot,
  input  logic [8*3-1:0]                      row_rank_packed,
  input  logic [8*LOCAL_BITS-1:0]             group_local,
  input  logic [8*56-1:0]                     group_length,
  input  logic [8*3-1:0]                      group_enqueues,
  input  logic [8*16-1:0]                     group_dequeue_sum,
  input  logic [8*3-1:0]                      group_dequeues,
  output logic                                take,

  // Staging ports, port p of bank b at index PORTS*b+p
  output logic [BANKS*PORTS*LOCAL_BITS-1:0]   port_local,
  output logic [BANKS*PORTS*56-1:0]           port_length,
  output logic [BANKS*PORTS*3-1:0]            port_enqueues,
  output logic [BANKS*PORTS*16-1:0]           port_dequeue_sum,
  output logic [BANKS*PORTS*3-1:0]            port_dequeues,
  output logic [BANKS*PORTS-1:0]              port_valid,

  // Per bank, bit 0 an issue and bit 1 a merge, both from registers
  input  logic [2*BANKS-1:0]                  credit_return
);

  localparam int ORDER_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam int CREDIT_BITS = $clog2(STAGING_DEPTH + 1);
  localparam int CAP_BITS = $clog2(PORTS + 1);
  localparam int SUM_BITS = COUNT_BITS + 4;

  // Number of ones in a word, as a balanced tree of small adders written as gates
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [1:0] pair [8];
    logic [2:0] quad [4];
    logic [3:0] octet [2];
    logic [3:0] carry;

    for (int i = 0; i < 8; i++) begin
      pair[i] = {bits[2*i] & bits[2*i+1], bits[2*i] ^ bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      carry[0] = pair[2*i][0] & pair[2*i+1][0];
      carry[1] = (pair[2*i][1] & pair[2*i+1][1]) | ((pair[2*i][1] ^ pair[2*i+1][1]) & carry[0]);
      quad[i] = {carry[1], pair[2*i][1] ^ pair[2*i+1][1] ^ carry[0], pair[2*i][0] ^ pair[2*i+1][0]};
    end
    for (int i = 0; i < 2; i++) begin
      carry[0] = quad[2*i][0] & quad[2*i+1][0];
      carry[1] = (quad[2*i][1] & quad[2*i+1][1]) | ((quad[2*i][1] ^ quad[2*i+1][1]) & carry[0]);
      carry[2] = (quad[2*i][2] & quad[2*i+1][2]) | ((quad[2*i][2] ^ quad[2*i+1][2]) & carry[1]);
      octet[i] = {carry[2], quad[2*i][2] ^ quad[2*i+1][2] ^ carry[1], quad[2*i][1] ^ quad[2*i+1][1] ^ carry[0],
                  quad[2*i][0] ^ quad[2*i+1][0]};
    end
    carry[0] = octet[0][0] & octet[1][0];
    carry[1] = (octet[0][1] & octet[1][1]) | ((octet[0][1] ^ octet[1][1]) & carry[0]);
    carry[2] = (octet[0][2] & octet[1][2]) | ((octet[0][2] ^ octet[1][2]) & carry[1]);
    carry[3] = (octet[0][3] & octet[1][3]) | ((octet[0][3] ^ octet[1][3]) & carry[2]);
    count_ones = {carry[3], octet[0][3] ^ octet[1][3] ^ carry[2], octet[0][2] ^ octet[1][2] ^ carry[1],
                  octet[0][1] ^ octet[1][1] ^ carry[0], octet[0][0] ^ octet[1][0]};
  endfunction

  // Row groups
  logic [BANKS-1:0] row_bank [8];
  logic [2:0]       row_rank [8];
  logic [PORTS-1:0] rank_is [8];

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      row_bank[x] = row_bank_onehot[BANKS*x +: BANKS];
      row_rank[x] = row_rank_packed[3*x +: 3];
      for (int q = 0; q < PORTS; q++) begin
        rank_is[x][q] = (row_rank[x] == 3'(q));
      end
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
  logic [BANKS*PORTS-1:0]       cap_above_state;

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

  // Position flags; the cap flags have their own register, since the cap
  // starts the slot grants and the take decision
  logic [PORTS-1:0] cap_above [BANKS];
  logic [PORTS-1:0] room_above [BANKS];
  logic [PORTS-1:0] slots_above [BANKS];
  logic [PORTS-1:0] slots_is [BANKS];
  logic [PORTS-1:0] order_is [SLOTS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        cap_above[b][p] = cap_above_state[PORTS*b+p];
        room_above[b][p] = (room[b] > CAP_BITS'(p));
        slots_above[b][p] = (bank_slots[b] > COUNT_BITS'(p));
        slots_is[b][p] = (bank_slots[b] == COUNT_BITS'(p));
      end
    end
    for (int j = 0; j < SLOTS; j++) begin
      for (int p = 0; p < PORTS; p++) begin
        order_is[j][p] = (slot_order[j] == ORDER_BITS'(p));
      end
    end
  end

  // Slot grants: position below the bank's cap
  logic [CAP_BITS-1:0] slot_cap [SLOTS];
  logic [PORTS-1:0]    slot_cap_above [SLOTS];
  logic [SLOTS-1:0]    slot_grant;
  logic [SLOTS-1:0]    slot_keep;
  logic [SLOTS-1:0]    slot_free;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_cap[j] = '0;
      slot_cap_above[j] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (slot_bank[j][b]) begin
          slot_cap[j] = slot_cap[j] | cap[b];
          slot_cap_above[j] = slot_cap_above[j] | cap_above[b];
        end
      end
      slot_grant[j] = slot_valid[j] & (|(order_is[j] & slot_cap_above[j]));
      slot_keep[j] = slot_valid[j] & ~slot_grant[j];
      slot_free[j] = ~slot_keep[j];
    end
  end

  // Row grants: rank below the bank's room
  logic [PORTS-1:0] row_room_above [8];
  logic [7:0]       row_grant;
  logic [7:0]       row_unplaced;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      row_room_above[x] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (row_bank[x][b]) begin
          row_room_above[x] = row_room_above[x] | room_above[b];
        end
      end
      row_grant[x] = row_leader[x] & (|(rank_is[x] & row_room_above[x]));
      row_unplaced[x] = row_leader[x] & ~row_grant[x];
    end
  end

  // Take decision
  logic [COUNT_BITS-1:0] slots_free;
  logic [3:0]            rows_unplaced;

  always_comb begin
    slots_free = COUNT_BITS'(count_ones(16'(slot_free)));
    rows_unplaced = 4'(count_ones(16'(row_unplaced)));
  end

  assign take = row_valid & (SUM_BITS'(rows_unplaced) <= SUM_BITS'(slots_free));

  // Staging port selects and data; only the valids wait for take
  logic [PORTS-1:0]       row_more [BANKS];
  logic [CANDIDATES-1:0]  port_select [BANKS*PORTS];
  logic [BANKS*PORTS-1:0] slot_port;
  logic [BANKS*PORTS-1:0] row_port;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      // More than q row groups for the bank
      row_more[b] = '0;
      for (int x = 0; x < 8; x++) begin
        if (row_bank[x][b]) begin
          row_more[b] = row_more[b] | rank_is[x];
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        logic row_reach;

        for (int j = 0; j < SLOTS; j++) begin
          port_select[PORTS*b+p][j] = slot_valid[j] & slot_bank[j][b] & order_is[j][p];
        end
        row_reach = 1'b0;
        for (int x = 0; x < 8; x++) begin
          logic row_at_port;

          row_at_port = 1'b0;
          for (int q = 0; q <= p; q++) begin
            row_at_port = row_at_port | (rank_is[x][q] & slots_is[b][p-q]);
          end
          port_select[PORTS*b+p][SLOTS+x] = row_bank[x][b] & row_at_port;
        end
        for (int q = 0; q <= p; q++) begin
          row_reach = row_reach | (slots_is[b][p-q] & row_more[b][q]);
        end
        slot_port[PORTS*b+p] = cap_above[b][p] & slots_above[b][p];
        row_port[PORTS*b+p] = cap_above[b][p] & (slots_above[b][p] | row_reach);
      end
    end
  end

  assign port_valid = slot_port | (take ? row_port : '0);

  always_comb begin
    for (int n = 0; n < BANKS*PORTS; n++) begin
      logic [LOCAL_BITS-1:0] select_local;
      logic [55:0]           select_length;
      logic [2:0]            select_enqueues;
      logic [15:0]           select_dequeue_sum;
      logic [2:0]            select_dequeues;

      select_local = '0;
      select_length = '0;
      select_enqueues = '0;
      select_dequeue_sum = '0;
      select_dequeues = '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (port_select[n][j]) begin
          select_local = select_local | slot_local[j];
          select_length = select_length | slot_length[j];
          select_enqueues = select_enqueues | slot_enqueues[j];
          select_dequeue_sum = select_dequeue_sum | slot_dequeue_sum[j];
          select_dequeues = select_dequeues | slot_dequeues[j];
        end
      end
      for (int x = 0; x < 8; x++) begin
        if (port_select[n][SLOTS+x]) begin
          select_local = select_local | group_local[LOCAL_BITS*x +: LOCAL_BITS];
          select_length = select_length | group_length[56*x +: 56];
          select_enqueues = select_enqueues | group_enqueues[3*x +: 3];
          select_dequeue_sum = select_dequeue_sum | group_dequeue_sum[16*x +: 16];
          select_dequeues = select_dequeues | group_dequeues[3*x +: 3];
        end
      end
      port_local[LOCAL_BITS*n +: LOCAL_BITS] = select_local;
      port_length[56*n +: 56] = select_length;
      port_enqueues[3*n +: 3] = select_enqueues;
      port_dequeue_sum[16*n +: 16] = select_dequeue_sum;
      port_dequeues[3*n +: 3] = select_dequeues;
    end
  end

  // Credits, caps and slot counts, for a taken and a held row
  logic [3:0] row_total [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      row_total[b] = '0;
      for (int x = 0; x < 8; x++) begin
        row_total[b] = row_total[b] + 4'(row_bank[x][b]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic [SUM_BITS-1:0]    total [2];
      logic [SUM_BITS-1:0]    granted [2];
      logic [SUM_BITS-1:0]    kept [2];
      logic [CREDIT_BITS-1:0] credit_next [2];
      logic [CAP_BITS-1:0]    cap_next [2];
      logic [CAP_BITS-1:0]    room_next [2];
      logic                   outcome;

      total[0] = SUM_BITS'(bank_slots[b]);
      total[1] = SUM_BITS'(bank_slots[b]) + SUM_BITS'(row_total[b]);
      for (int t = 0; t < 2; t++) begin
        granted[t] = (total[t] < SUM_BITS'(cap[b])) ? total[t] : SUM_BITS'(cap[b]);
        kept[t] = total[t] - granted[t];
        credit_next[t] = credit[b] - CREDIT_BITS'(granted[t])
                       + CREDIT_BITS'(credit_return[2*b]) + CREDIT_BITS'(credit_return[2*b+1]);
        cap_next[t] = (credit_next[t] < CREDIT_BITS'(PORTS)) ? CAP_BITS'(credit_next[t]) : CAP_BITS'(PORTS);
        room_next[t] = (SUM_BITS'(cap_next[t]) > kept[t]) ? CAP_BITS'(SUM_BITS'(cap_next[t]) - kept[t]) : '0;
      end
      outcome = take;

      if (core_reset) begin
        bank_slots_state[COUNT_BITS*b +: COUNT_BITS] <= '0;
        credit_state[CREDIT_BITS*b +: CREDIT_BITS] <= CREDIT_BITS'(STAGING_DEPTH);
        cap_state[CAP_BITS*b +: CAP_BITS] <= CAP_BITS'((PORTS < STAGING_DEPTH) ? PORTS : STAGING_DEPTH);
        room_state[CAP_BITS*b +: CAP_BITS] <= CAP_BITS'((PORTS < STAGING_DEPTH) ? PORTS : STAGING_DEPTH);
        for (int p = 0; p < PORTS; p++) begin
          cap_above_state[PORTS*b+p] <= (p < STAGING_DEPTH);
        end
      end else begin
        for (int p = 0; p < PORTS; p++) begin
          cap_above_state[PORTS*b+p] <= (cap_next[outcome] > CAP_BITS'(p));
        end
        bank_slots_state[COUNT_BITS*b +: COUNT_BITS] <= COUNT_BITS'(kept[outcome]);
        credit_state[CREDIT_BITS*b +: CREDIT_BITS] <= credit_next[outcome];
        cap_state[CAP_BITS*b +: CAP_BITS] <= cap_next[outcome];
        room_state[CAP_BITS*b +: CAP_BITS] <= room_next[outcome];
      end
    end
  end

  // Placement of ungranted row groups into free slots, in lane order
  logic [7:0]            place [SLOTS];
  logic [SLOTS-1:0]      slot_load;
  logic [ORDER_BITS-1:0] row_order [8];
  logic [3:0]            row_position [8];
  logic [COUNT_BITS-1:0] free_position [SLOTS];

  always_comb begin
    logic [7:0]       row_below;
    logic [SLOTS-1:0] free_below;

    for (int x = 0; x < 8; x++) begin
      logic [COUNT_BITS-1:0] row_slots;
      logic [CAP_BITS-1:0]   row_cap;

      row_slots = '0;
      row_cap = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (row_bank[x][b]) begin
          row_slots = row_slots | bank_slots[b];
          row_cap = row_cap | cap[b];
        end
      end
      row_below = '0;
      for (int y = 0; y < x; y++) begin
        row_below[y] = row_unplaced[y];
      end
      row_position[x] = 4'(count_ones(16'(row_below)));
      row_order[x] = ORDER_BITS'(SUM_BITS'(row_slots) + SUM_BITS'(row_rank[x]) - SUM_BITS'(row_cap));
    end

    for (int j = 0; j < SLOTS; j++) begin
      free_below = '0;
      for (int i = 0; i < j; i++) begin
        free_below[i] = slot_free[i];
      end
      free_position[j] = COUNT_BITS'(count_ones(16'(free_below)));
    end

    for (int j = 0; j < SLOTS; j++) begin
      for (int x = 0; x < 8; x++) begin
        place[j][x] = slot_free[j] & row_unplaced[x]
                    & (SUM_BITS'(row_position[x]) == SUM_BITS'(free_position[j]));
      end
      slot_load[j] = take & (|place[j]);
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
