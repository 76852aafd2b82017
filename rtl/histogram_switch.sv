// Histogram request switch between the queue banks and the histogram banks
//
// Every queue bank has its own request FIFO, and the histogram bank of each bin
// and the set of histogram banks the request needs are worked out as the
// request is written. In every cycle each histogram bank
// picks one FIFO head by round robin and also serves every other head of the
// same port, since all bins of one port in one histogram bank share one word.
// The bins are marked served at the pick, and a head leaves its FIFO once all
// its bins are served. Each FIFO keeps a registered copy of the valid bit and
// the needed histogram banks of its head, loaded with those of the entry that
// will be at the read pointer in the next cycle, so the pick starts from flops
// and the late pop only selects between two entries. The per-head counts of a pick are registered and summed
// in the histogram bank.
module histogram_switch #(
  parameter int BANKS = 16,
  parameter int DEPTH = 6
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  test_enable,

  // Queue banks
  input  logic [BANKS-1:0]      hreq_valid,
  input  logic [BANKS*6-1:0]    hreq_port,
  input  logic [BANKS*16-1:0]   hreq_bin,
  input  logic [BANKS*4-1:0]    hreq_mask,
  output logic [BANKS-1:0]      hreq_pop,

  // Histogram banks, counts per FIFO head in three bits each
  output logic [7:0]            hist_op_valid,
  input  logic [7:0]            hist_op_ready,
  output logic [8*6-1:0]        hist_op_address,
  output logic [8*BANKS*3-1:0]  hist_op_count_low,
  output logic [8*BANKS*3-1:0]  hist_op_count_high
);

  localparam int ENTRY_BITS = 34;

  logic [5:0]       head_port [BANKS];
  logic [3:0]       head_mask [BANKS];
  logic [3:0]       head_half [BANKS];
  logic [2:0]       head_target [BANKS][4];
  logic [BANKS-1:0] head_valid;

  logic [7:0]       head_need [BANKS];
  logic [7:0]       head_served [BANKS];
  logic [2:0]       head_count_low [BANKS][8];
  logic [2:0]       head_count_high [BANKS][8];
  logic [BANKS-1:0] same_port [BANKS];

  logic [BANKS-1:0] request [8];
  logic [BANKS-1:0] grant [8];
  logic [BANKS-1:0] serve [8];
  logic [7:0]       pick;
  logic [BANKS-1:0] pop;

  // Lowest set bit, with the bits below each position ORed as a prefix tree
  function automatic logic [BANKS-1:0] first_set(input logic [BANKS-1:0] value);
    logic [BANKS-1:0] lower;
    lower = value << 1;
    for (int span = 1; span < BANKS; span = span * 2) begin
      for (int index = BANKS - 1; index >= span; index--) begin
        lower[index] = lower[index] | lower[index - span];
      end
    end
    return value & ~lower;
  endfunction

  // Request FIFOs
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_fifo
    logic [ENTRY_BITS-1:0] entries [DEPTH];
    logic [ENTRY_BITS-1:0] new_entry;
    logic [25:0]           head_entry;
    logic                  head_entry_valid;
    logic [7:0]            head_entry_need;
    logic [7:0]            stay_need;
    logic [7:0]            advance_need;
    logic                  stay_valid;
    logic                  advance_valid;
    logic [DEPTH-1:0]      read_advanced;
    logic [DEPTH-1:0]      entry_valid;
    logic [DEPTH-1:0]      write_select;
    logic [DEPTH-1:0]      read_select;
    logic [7:0]            served;
    logic                  pop_pulse;

    // Entry is {histogram banks needed, mask, half, target of bins 3 to 0, port}
    always_comb begin
      new_entry[5:0] = hreq_port[6*bank +: 6];
      for (int bin = 0; bin < 4; bin++) begin
        new_entry[6+3*bin +: 3] = hreq_port[6*bank +: 3] ^ hreq_bin[16*bank+4*bin+1 +: 3];
        new_entry[18+bin] = hreq_bin[16*bank+4*bin];
      end
      new_entry[25:22] = hreq_mask[4*bank +: 4];
      for (int hist = 0; hist < 8; hist++) begin
        new_entry[26+hist] = 1'b0;
        for (int bin = 0; bin < 4; bin++) begin
          if (hreq_mask[4*bank+bin] & (new_entry[6+3*bin +: 3] == 3'(hist))) begin
            new_entry[26+hist] = 1'b1;
          end
        end
      end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] entry_data;

      clock_gate entry_gate (
        .clk         (core_clk),
        .enable      (hreq_valid[bank] & write_select[entry]),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= new_entry;
      end

      assign entries[entry] = entry_data;
    end

    // Head after this cycle's write, without and with a pop
    assign read_advanced = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

    always_comb begin
      stay_need = '0;
      advance_need = '0;
      stay_valid = 1'b0;
      advance_valid = 1'b0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        logic [7:0] need;
        logic       valid;

        need = (hreq_valid[bank] & write_select[entry]) ? new_entry[33:26] : entries[entry][33:26];
        valid = entry_valid[entry] | (hreq_valid[bank] & write_select[entry]);
        stay_need = stay_need | (need & {8{read_select[entry]}});
        advance_need = advance_need | (need & {8{read_advanced[entry]}});
        stay_valid = stay_valid | (valid & read_select[entry]);
        advance_valid = advance_valid | (valid & read_advanced[entry]);
      end
    end

    always_comb begin
      head_entry = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        head_entry = head_entry | (entries[entry][25:0] & {26{read_select[entry]}});
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        head_entry_valid <= 1'b0;
      end else begin
        head_entry_valid <= pop[bank] ? advance_valid : stay_valid;
      end
    end

    always_ff @(posedge core_clk) begin
      head_entry_need <= pop[bank] ? advance_need : stay_need;
    end

    assign head_valid[bank] = head_entry_valid;
    assign head_port[bank] = head_entry[5:0];
    assign head_half[bank] = head_entry[21:18];
    assign head_mask[bank] = head_entry[25:22];
    assign head_need[bank] = head_entry_need;
    for (genvar bin = 0; bin < 4; bin++) begin : g_bin
      assign head_target[bank][bin] = head_entry[6+3*bin +: 3];
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        entry_valid <= '0;
        write_select <= DEPTH'(1);
        read_select <= DEPTH'(1);
        served <= '0;
        pop_pulse <= 1'b0;
      end else begin
        entry_valid <= (entry_valid & ~(read_select & {DEPTH{pop[bank]}})) | (write_select & {DEPTH{hreq_valid[bank]}});
        if (hreq_valid[bank]) begin
          write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
        if (pop[bank]) begin
          read_select <= read_advanced;
          served <= '0;
        end else begin
          for (int hist = 0; hist < 8; hist++) begin
            served[hist] <= served[hist] | serve[hist][bank];
          end
        end
        pop_pulse <= pop[bank];
      end
    end

    assign head_served[bank] = served;
    assign hreq_pop[bank] = pop_pulse;
  end

  // Head decode
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int hist = 0; hist < 8; hist++) begin
        head_count_low[bank][hist] = '0;
        head_count_high[bank][hist] = '0;
        for (int bin = 0; bin < 4; bin++) begin
          if (head_mask[bank][bin] & (head_target[bank][bin] == 3'(hist))) begin
            if (head_half[bank][bin]) begin
              head_count_high[bank][hist] = head_count_high[bank][hist] + 3'd1;
            end else begin
              head_count_low[bank][hist] = head_count_low[bank][hist] + 3'd1;
            end
          end
        end
      end
    end
  end

  // Port match between heads, one comparator per pair
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      same_port[bank][bank] = 1'b1;
      for (int other = 0; other < bank; other++) begin
        same_port[bank][other] = head_port[bank] == head_port[other];
        same_port[other][bank] = same_port[bank][other];
      end
    end
  end

  // Pick per histogram bank
  for (genvar hist = 0; hist < 8; hist++) begin : g_pick
    logic [BANKS-1:0] priority_mask;
    logic [BANKS-1:0] masked_request;
    logic [BANKS-1:0] same;
    logic [5:0]       winner_port;
    logic             can_load;
    logic             out_clk;
    logic             out_valid;
    logic [5:0]       out_address;
    logic [3*BANKS-1:0] out_count_low;
    logic [3*BANKS-1:0] out_count_high;

    always_comb begin
      for (int bank = 0; bank < BANKS; bank++) begin
        request[hist][bank] = head_valid[bank] & head_need[bank][hist] & ~head_served[bank][hist];
      end
    end

    assign masked_request = request[hist] & priority_mask;
    assign grant[hist] = (masked_request != '0) ? first_set(masked_request) : first_set(request[hist]);
    assign can_load = ~out_valid | hist_op_ready[hist];
    assign pick[hist] = can_load & (request[hist] != '0);

    always_comb begin
      winner_port = '0;
      same = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        winner_port = winner_port | (head_port[bank] & {6{grant[hist][bank]}});
        same = same | (same_port[bank] & {BANKS{grant[hist][bank]}});
      end
    end

    assign serve[hist] = request[hist] & same & {BANKS{pick[hist]}};

    // Round robin from the bank after the last winner
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        priority_mask <= '0;
        out_valid <= 1'b0;
      end else begin
        if (pick[hist]) begin
          priority_mask <= ~((grant[hist] << 1) - BANKS'(1));
        end
        if (pick[hist]) begin
          out_valid <= 1'b1;
        end else if (hist_op_ready[hist]) begin
          out_valid <= 1'b0;
        end
      end
    end

    clock_gate out_gate (
      .clk         (core_clk),
      .enable      (pick[hist]),
      .test_enable (test_enable),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_address <= {winner_port[5:3], winner_port[2:0] ^ 3'(hist)};
      for (int bank = 0; bank < BANKS; bank++) begin
        out_count_low[3*bank +: 3] <= head_count_low[bank][hist] & {3{serve[hist][bank]}};
        out_count_high[3*bank +: 3] <= head_count_high[bank][hist] & {3{serve[hist][bank]}};
      end
    end

    assign hist_op_valid[hist] = out_valid;
    assign hist_op_address[6*hist +: 6] = out_address;
    assign hist_op_count_low[3*BANKS*hist +: 3*BANKS] = out_count_low;
    assign hist_op_count_high[3*BANKS*hist +: 3*BANKS] = out_count_high;
  end

  // A head leaves when no bin is left unserved
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [7:0] served_now;
      for (int hist = 0; hist < 8; hist++) begin
        served_now[hist] = head_served[bank][hist] | serve[hist][bank];
      end
      pop[bank] = head_valid[bank] & ((head_need[bank] & ~served_now) == '0);
    end
  end

endmodule
