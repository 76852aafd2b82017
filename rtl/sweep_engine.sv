// Sweep engine for peak and histogram snapshots
//
// A sweep writes a header word, read-clears the peak of every queue in queue
// order through the queue banks, waits until all peak words are back, and then
// read-clears the 512 histogram words in port and pair order. An operation is
// only offered while the snapshot FIFO has room for its result and for every
// result still in flight, so results never wait. A telemetry reset ends the
// sweep, and results that return after that are dropped and counted. The
// telemetry reset comes from a synchronizer on core_clk, so every register
// here sees it change at the same edge.
module sweep_engine #(
  parameter int BANKS = 16,
  parameter int FIFO_DEPTH = 16
) (
  input  logic                      core_clk,
  input  logic                      core_reset,
  input  logic                      telemetry_in_reset,
  input  logic                      init_done,

  // Configuration
  input  logic                      sweep_start,
  input  logic [23:0]               sweep_interval,
  input  logic                      dropped_clear,
  output logic                      sweep_busy,
  // Also set for a start while the telemetry side is in reset
  output logic                      sweep_refused_pulse,
  output logic [15:0]               sweep_sequence,
  output logic [15:0]               dropped_results,

  // Queue banks
  output logic [BANKS-1:0]          sweep_valid,
  input  logic [BANKS-1:0]          sweep_ready,
  output logic [10:0]               sweep_queue,
  input  logic [BANKS-1:0]          sweep_result_valid,
  input  logic [BANKS*64-1:0]       sweep_result_data,

  // Histogram banks
  output logic [7:0]                hist_sweep_valid,
  input  logic [7:0]                hist_sweep_ready,
  output logic [5:0]                hist_sweep_address,
  input  logic [7:0]                hist_sweep_result_valid,
  input  logic [8*64-1:0]           hist_sweep_result_data,

  // Snapshot FIFO, word is {first, last, data}
  output logic                      fifo_write_valid,
  output logic [65:0]               fifo_write_data,
  input  logic [$clog2(FIFO_DEPTH):0] fifo_write_room
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int ROOM_BITS = $clog2(FIFO_DEPTH) + 1;
  localparam int COUNT_BITS = ROOM_BITS + 1;
  localparam logic [10:0] LAST_QUEUE = 11'd2047;
  localparam logic [10:0] LAST_HIST_WORD = 11'd511;
  localparam logic [11:0] LAST_RESULT = 12'd2559;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    PEAK,
    PEAK_WAIT,
    HIST,
    HIST_WAIT
  } sweep_state_t;

  sweep_state_t state;
  sweep_state_t state_next;

  logic [10:0]           op_index;
  logic [10:0]           op_index_next;
  logic                  op_offer;
  logic                  queue_handshake;
  logic                  hist_handshake;
  logic                  handshake;
  logic                  header_load;
  logic                  last_issued;
  logic                  room_ok;
  logic [COUNT_BITS-1:0] reserve;
  logic [ROOM_BITS-1:0]  in_flight;
  logic [COUNT_BITS-1:0] in_flight_next;
  logic                  dropping;
  logic                  discard;

  logic                  queue_result;
  logic                  hist_result;
  logic                  result_arrive;
  logic [44:0]           queue_result_data;
  logic [63:0]           hist_result_data;
  logic [11:0]           result_count;
  logic                  out_valid;
  logic                  out_first;
  logic                  out_last;
  logic [63:0]           out_data;
  logic [1:0]            dropped_now;
  logic [16:0]           dropped_sum;

  logic [7:0]            timer_prescale;
  logic [23:0]           timer_count;
  logic                  timer_fire;
  logic                  start_request;
  logic                  start_accept;

  logic [5:0]            hist_port;
  logic [2:0]            hist_pair;

  // Interval timer
  always_ff @(posedge core_clk) begin
    if (core_reset | (sweep_interval == '0)) begin
      timer_prescale <= '0;
      timer_count <= '0;
      timer_fire <= 1'b0;
    end else begin
      timer_prescale <= timer_prescale + 8'd1;
      timer_fire <= 1'b0;
      if (timer_prescale == 8'hFF) begin
        if (timer_count + 24'd1 >= sweep_interval) begin
          timer_count <= '0;
          timer_fire <= 1'b1;
        end else begin
          timer_count <= timer_count + 24'd1;
        end
      end
    end
  end

  // Start and refusal
  assign start_request = sweep_start | timer_fire;
  assign start_accept = start_request & ~sweep_busy & init_done & ~telemetry_in_reset;
  assign sweep_busy = (state != IDLE) | dropping;

  // The refusal reaches STATUS at the same edge as an accepted start reaches
  // sweep_busy and SWEEP_SEQUENCE, so a read right behind the start sees it
  assign sweep_refused_pulse = start_request & ~start_accept;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sweep_sequence <= '0;
    end else if (start_accept) begin
      sweep_sequence <= sweep_sequence + 16'd1;
    end
  end

  // Issue accounting
  assign queue_handshake = |(sweep_valid & sweep_ready);
  assign hist_handshake = |(hist_sweep_valid & hist_sweep_ready);
  assign handshake = queue_handshake | hist_handshake;
  assign discard = telemetry_in_reset | dropping;
  assign header_load = (state == HEADER) & ~discard & (fifo_write_room > ROOM_BITS'(in_flight));
  assign reserve = COUNT_BITS'(in_flight) + COUNT_BITS'(handshake) + COUNT_BITS'(header_load);
  assign room_ok = COUNT_BITS'(fifo_write_room) > reserve;
  assign in_flight_next = reserve - COUNT_BITS'(out_valid) - COUNT_BITS'(result_arrive & discard);
  assign last_issued = handshake & (((state == PEAK) & (op_index == LAST_QUEUE)) | ((state == HIST) & (op_index == LAST_HIST_WORD)));

  // Sweep sequence
  always_comb begin
    state_next = state;
    op_index_next = op_index;
    case (state)
      IDLE: begin
        if (start_accept) begin
          state_next = HEADER;
        end
      end
      HEADER: begin
        if (header_load) begin
          state_next = PEAK;
          op_index_next = '0;
        end
      end
      PEAK: begin
        if (last_issued) begin
          state_next = PEAK_WAIT;
        end else if (handshake) begin
          op_index_next = op_index + 11'd1;
        end
      end
      PEAK_WAIT: begin
        if (in_flight == '0) begin
          state_next = HIST;
          op_index_next = '0;
        end
      end
      HIST: begin
        if (last_issued) begin
          state_next = HIST_WAIT;
        end else if (handshake) begin
          op_index_next = op_index + 11'd1;
        end
      end
      HIST_WAIT: begin
        if (in_flight == '0) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (telemetry_in_reset) begin
      state_next = IDLE;
    end
  end

  assign op_offer = room_ok & ~telemetry_in_reset;
  assign hist_port = op_index_next[8:3];
  assign hist_pair = op_index_next[2:0];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= IDLE;
      op_index <= '0;
      in_flight <= '0;
      dropping <= 1'b0;
      sweep_valid <= '0;
      hist_sweep_valid <= '0;
    end else begin
      state <= state_next;
      op_index <= op_index_next;
      in_flight <= ROOM_BITS'(in_flight_next);
      dropping <= discard & (in_flight_next != '0);
      sweep_valid <= '0;
      hist_sweep_valid <= '0;
      if ((state_next == PEAK) & op_offer) begin
        sweep_valid <= BANKS'(1) << op_index_next[BANK_BITS-1:0];
      end
      if ((state_next == HIST) & op_offer) begin
        hist_sweep_valid <= 8'(1) << (hist_port[2:0] ^ hist_pair);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    sweep_queue <= op_index_next;
    hist_sweep_address <= {hist_port[5:3], hist_pair};
  end

  // Result collection
  assign queue_result = |sweep_result_valid;
  assign hist_result = |hist_sweep_result_valid;
  assign result_arrive = queue_result | hist_result;

  always_comb begin
    queue_result_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      queue_result_data = queue_result_data | (sweep_result_data[64*bank +: 45] & {45{sweep_result_valid[bank]}});
    end
    hist_result_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      hist_result_data = hist_result_data | (hist_sweep_result_data[64*bank +: 64] & {64{hist_sweep_result_valid[bank]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      result_count <= '0;
    end else begin
      out_valid <= header_load | (result_arrive & ~discard);
      out_first <= header_load;
      out_last <= result_arrive & (result_count == LAST_RESULT);
      if (start_accept) begin
        result_count <= '0;
      end else if (result_arrive) begin
        result_count <= result_count + 12'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (header_load) begin
      out_data <= {16'd0, 16'd512, 16'd2048, sweep_sequence};
    end else if (queue_result) begin
      out_data <= {8'd0, result_count[10:0], queue_result_data};
    end else begin
      out_data <= hist_result_data;
    end
  end

  assign fifo_write_valid = out_valid;
  assign fifo_write_data = {out_first, out_last, out_data};

  // Dropped results. A result in the output register is lost when the FIFO
  // has no room for it, which happens only while a reset holds the FIFO,
  // because every result in flight has room reserved.
  assign dropped_now = {1'b0, result_arrive & discard} + {1'b0, out_valid & ~out_first & (fifo_write_room == '0)};
  assign dropped_sum = {1'b0, dropped_results} + 17'(dropped_now);

  always_ff @(posedge core_clk) begin
    if (core_reset | dropped_clear) begin
      dropped_results <= '0;
    end else if (dropped_sum[16]) begin
      dropped_results <= 16'hFFFF;
    end else begin
      dropped_results <= dropped_sum[15:0];
    end
  end

endmodule
