// Configuration register map, record operations and status
//
// The ring node hands us one register write or one read at a time. Reads take
// the address from the request header, and the profile marks are fetched from
// profile table 0 in that cycle so that the data word can follow directly.
// A record operation is sent to the queue bank of its queue and its result
// comes back three cycles after the bank takes it.
module config_registers #(
  parameter int BANKS = 16
) (
  input  logic               core_clk,
  input  logic               core_reset,
  input  logic               test_enable,

  // Ring node
  input  logic [15:0]        header_address,
  input  logic               read_capture,
  output logic [1:0]         read_status,
  output logic [31:0]        read_data,
  input  logic               register_write,
  input  logic [15:0]        write_address,
  input  logic [31:0]        write_data,

  // Initialization and sweep
  input  logic               init_done,
  input  logic               sweep_busy,
  input  logic               sweep_refused_pulse,
  input  logic [15:0]        sweep_sequence,
  input  logic [15:0]        dropped_results,
  output logic               sweep_start,
  output logic [23:0]        sweep_interval,
  output logic               dropped_clear,

  // Record operations
  output logic [BANKS-1:0]   record_valid,
  input  logic [BANKS-1:0]   record_ready,
  output logic [1:0]         record_op,
  output logic [10:0]        record_queue,
  output logic [3:0]         record_profile,
  input  logic [BANKS-1:0]   record_result_valid,
  input  logic [BANKS*64-1:0] record_result_data,

  // Profile table
  output logic               profile_write,
  output logic [3:0]         profile_index,
  output logic               profile_write_high,
  output logic [19:0]        profile_write_data,
  // profile_read_index follows header_address in the same cycle
  output logic [3:0]         profile_read_index,
  input  logic [19:0]        profile_read_high,
  input  logic [19:0]        profile_read_low,

  // Status and parity
  input  logic [BANKS-1:0]   underflow_pulse,
  input  logic [BANKS-1:0]   overflow_pulse,
  input  logic [BANKS-1:0]   parity_error_pulse,
  input  logic [BANKS*11-1:0] parity_error_queue,
  output logic               parity_inject_armed,
  output logic [10:0]        parity_inject_queue,
  input  logic [BANKS-1:0]   parity_inject_taken,
  // One pulse per histogram bank
  input  logic [7:0]         histogram_saturated_pulse
);

  localparam int BANK_BITS = $clog2(BANKS);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_SWEEP_CONTROL = 16'h0002;
  localparam logic [15:0] ADDRESS_SWEEP_SEQUENCE = 16'h0003;
  localparam logic [15:0] ADDRESS_DROPPED_RESULTS = 16'h0004;
  localparam logic [15:0] ADDRESS_PARITY_QUEUE = 16'h0005;
  localparam logic [15:0] ADDRESS_PARITY_INJECT = 16'h0006;
  localparam logic [15:0] ADDRESS_RECORD_CONTROL = 16'h0007;
  localparam logic [15:0] ADDRESS_RECORD_DATA_LOW = 16'h0008;
  localparam logic [15:0] ADDRESS_RECORD_DATA_HIGH = 16'h0009;
  localparam logic [31:0] IDENTIFIER = 32'h4F434D31;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_PENDING = 2'd1;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  logic        write_status;
  logic        write_sweep_control;
  logic        write_parity_inject;
  logic        write_record_control;
  logic        write_profile;

  logic        record_busy;
  logic        record_last_refused;
  logic        record_refuse;
  logic        record_accept;
  logic        record_taken;
  logic        record_returned;
  logic [BANKS-1:0] record_target;
  logic [63:0] record_returned_data;
  logic [63:0] record_data;
  logic        record_data_load;
  logic        record_data_clk;
  logic        record_request_clk;

  logic        interval_load;
  logic        interval_clk;
  logic        profile_clk;
  logic        capture_clk;

  logic [15:0] read_address;
  logic [19:0] read_mark;
  logic        profile_write_hit;
  logic [8:3]  sticky;
  logic [8:3]  sticky_set;
  logic [31:0] status_word;
  logic        parity_queue_valid;
  logic [10:0] parity_queue;
  logic [10:0] parity_first_queue;

  // Write decode
  assign write_status = register_write & (write_address == ADDRESS_STATUS);
  assign write_sweep_control = register_write & (write_address == ADDRESS_SWEEP_CONTROL);
  assign write_parity_inject = register_write & (write_address == ADDRESS_PARITY_INJECT);
  assign write_record_control = register_write & (write_address == ADDRESS_RECORD_CONTROL);
  assign write_profile = register_write & (write_address[15:6] == '0) & (write_address[5:4] != 2'b00) & (write_address[5:4] != 2'b11);

  // Sweep control
  assign interval_load = write_sweep_control | core_reset;

  clock_gate interval_gate (
    .clk         (core_clk),
    .enable      (interval_load),
    .test_enable (test_enable),
    .gated_clk   (interval_clk)
  );

  always_ff @(posedge interval_clk) begin
    if (core_reset) begin
      sweep_interval <= '0;
    end else begin
      sweep_interval <= write_data[31:8];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sweep_start <= 1'b0;
      dropped_clear <= 1'b0;
    end else begin
      sweep_start <= write_sweep_control & write_data[0];
      dropped_clear <= register_write & (write_address == ADDRESS_DROPPED_RESULTS);
    end
  end

  // Profile writes
  clock_gate profile_gate (
    .clk         (core_clk),
    .enable      (write_profile),
    .test_enable (test_enable),
    .gated_clk   (profile_clk)
  );

  always_ff @(posedge profile_clk) begin
    profile_index <= {~write_address[4], write_address[3:1]};
    profile_write_high <= ~write_address[0];
    profile_write_data <= write_data[19:0];
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      profile_write <= 1'b0;
    end else begin
      profile_write <= write_profile;
    end
  end

  // Record operations
  assign record_refuse = write_record_control & (~init_done | record_busy | (write_data[13:12] == 2'd0) | (write_data[13:12] == 2'd3));
  assign record_accept = write_record_control & ~record_refuse;
  assign record_taken = |(record_valid & record_ready);
  assign record_returned = |(record_result_valid & record_target);

  clock_gate record_request_gate (
    .clk         (core_clk),
    .enable      (record_accept),
    .test_enable (test_enable),
    .gated_clk   (record_request_clk)
  );

  always_ff @(posedge record_request_clk) begin
    record_queue <= write_data[10:0];
    record_op <= write_data[13:12];
    record_profile <= write_data[19:16];
    record_target <= BANKS'(1) << write_data[BANK_BITS-1:0];
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      record_valid <= '0;
      record_busy <= 1'b0;
      record_last_refused <= 1'b0;
    end else begin
      if (record_accept) begin
        record_valid <= BANKS'(1) << write_data[BANK_BITS-1:0];
        record_busy <= 1'b1;
      end else begin
        if (record_taken) begin
          record_valid <= '0;
        end
        if (record_busy & ~(|record_valid) & record_returned) begin
          record_busy <= 1'b0;
        end
      end
      if (write_record_control) begin
        record_last_refused <= record_refuse;
      end
    end
  end

  always_comb begin
    record_returned_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      record_returned_data = record_returned_data | (record_result_data[64*bank +: 64] & {64{record_target[bank]}});
    end
  end

  assign record_data_load = record_busy & ~(|record_valid) & record_returned & (record_op == 2'd1);

  clock_gate record_data_gate (
    .clk         (core_clk),
    .enable      (record_data_load | core_reset),
    .test_enable (test_enable),
    .gated_clk   (record_data_clk)
  );

  always_ff @(posedge record_data_clk) begin
    if (core_reset) begin
      record_data <= 64'd0;
    end else begin
      record_data <= record_returned_data;
    end
  end

  // Parity injection
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      parity_inject_armed <= 1'b0;
    end else if (write_parity_inject) begin
      parity_inject_armed <= write_data[31];
    end else if (|parity_inject_taken) begin
      parity_inject_armed <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      parity_inject_queue <= 11'd0;
    end else if (write_parity_inject) begin
      parity_inject_queue <= write_data[10:0];
    end
  end

  // Sticky status
  assign sticky_set[3] = record_refuse;
  assign sticky_set[4] = |underflow_pulse;
  assign sticky_set[5] = |overflow_pulse;
  assign sticky_set[6] = |parity_error_pulse;
  assign sticky_set[7] = |histogram_saturated_pulse;
  assign sticky_set[8] = sweep_refused_pulse;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sticky <= '0;
    end else if (write_status) begin
      sticky <= (sticky & ~write_data[8:3]) | sticky_set;
    end else begin
      sticky <= sticky | sticky_set;
    end
  end

  // First parity error queue, lowest bank first
  always_comb begin
    parity_first_queue = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (parity_error_pulse[bank]) begin
        parity_first_queue = parity_error_queue[11*bank +: 11];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      parity_queue_valid <= 1'b0;
    end else if ((~parity_queue_valid | (write_status & write_data[6])) & (|parity_error_pulse)) begin
      parity_queue_valid <= 1'b1;
    end else if (write_status & write_data[6]) begin
      parity_queue_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if ((~parity_queue_valid | (write_status & write_data[6])) & (|parity_error_pulse)) begin
      parity_queue <= parity_first_queue;
    end
  end

  // Read capture
  assign profile_read_index = {~header_address[4], header_address[3:1]};

  clock_gate capture_gate (
    .clk         (core_clk),
    .enable      (read_capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  // The table takes a profile write at the end of the cycle in which
  // profile_write is high, so a read right behind the write takes the new
  // value from here.
  assign profile_write_hit = profile_write & (profile_index == profile_read_index) & (profile_write_high == ~header_address[0]);

  always_ff @(posedge capture_clk) begin
    read_address <= header_address;
    if (profile_write_hit) begin
      read_mark <= profile_write_data;
    end else if (header_address[0]) begin
      read_mark <= profile_read_low;
    end else begin
      read_mark <= profile_read_high;
    end
  end

  // Response status
  always_comb begin
    if ((header_address[15:6] != '0) | (header_address[5:0] > 6'h2F) | ((header_address[5:0] > 6'h09) & (header_address[5:0] < 6'h10))) begin
      read_status = STATUS_UNMAPPED;
    end else if ((header_address == ADDRESS_RECORD_DATA_LOW) | (header_address == ADDRESS_RECORD_DATA_HIGH)) begin
      if (record_busy) begin
        read_status = STATUS_PENDING;
      end else if (record_last_refused) begin
        read_status = STATUS_REFUSED;
      end else begin
        read_status = STATUS_OK;
      end
    end else begin
      read_status = STATUS_OK;
    end
  end

  // Read data
  assign status_word = {23'd0, sticky, record_busy, sweep_busy, init_done};

  always_comb begin
    read_data = '0;
    if ((read_address[15:6] == '0) & (read_address[5:4] != 2'b00) & (read_address[5:4] != 2'b11)) begin
      read_data = {12'd0, read_mark};
    end else begin
      case (read_address)
        ADDRESS_ID: read_data = IDENTIFIER;
        ADDRESS_STATUS: read_data = status_word;
        ADDRESS_SWEEP_CONTROL: read_data = {sweep_interval, 8'd0};
        ADDRESS_SWEEP_SEQUENCE: read_data = {16'd0, sweep_sequence};
        ADDRESS_DROPPED_RESULTS: read_data = {16'd0, dropped_results};
        ADDRESS_PARITY_QUEUE: read_data = {parity_queue_valid, 20'd0, parity_queue & {11{parity_queue_valid}}};
        ADDRESS_PARITY_INJECT: read_data = {parity_inject_armed, 20'd0, parity_inject_queue};
        ADDRESS_RECORD_DATA_LOW: read_data = record_data[31:0];
        ADDRESS_RECORD_DATA_HIGH: read_data = record_data[63:32];
        default: read_data = '0;
      endcase
    end
  end

endmodule
