// Per-pipe buffer occupancy monitor
//
// Rows of eight deltas pass the row buffer, the lane merge and the grant stage
// into the staging queues of the queue banks. Each bank updates one queue
// record a cycle, raises the crossing events and sends histogram requests to
// the histogram switch. The sweep engine and the configuration registers use
// the same bank slot for read-clear and record operations.
module occupancy_monitor #(
  parameter int BANKS = 8,
  parameter int STAGING_DEPTH = 6,
  parameter int RECIRC_SLOTS = 8,
  parameter int EVENT_FIFO_DEPTH = 8,
  parameter int HIST_FIFO_DEPTH = 6,
  parameter int SNAPSHOT_FIFO_DEPTH = 16,
  parameter int SCAN_CHAINS = 24
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   telemetry_clk,
  input  logic                   telemetry_rst_n,

  // Delta lanes
  input  logic [7:0]             delta_valid,
  input  logic [87:0]            delta_queue,
  input  logic [111:0]           delta_length,
  output logic                   delta_ready,

  // Events
  output logic                   event_valid,
  output logic [10:0]            event_queue,
  output logic                   event_high,
  output logic [19:0]            event_depth,

  // Snapshot stream
  output logic                   snapshot_valid,
  output logic                   snapshot_first,
  output logic                   snapshot_last,
  output logic [63:0]            snapshot_data,
  input  logic                   snapshot_ready,

  // Configuration ring
  input  logic                   config_in_valid,
  input  logic [31:0]            config_in_data,
  input  logic [3:0]             config_node_id,
  output logic                   config_out_valid,
  output logic [31:0]            config_out_data,

  // Test
  input  logic                   scan_enable,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // The staging queue has exactly two write ports
  localparam int GRANTS_PER_BANK = 2;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int LOCAL_BITS = 11 - BANK_BITS;
  localparam int ROW_BANKS = BANKS / 2;
  localparam int ROOM_BITS = $clog2(SNAPSHOT_FIFO_DEPTH) + 1;

  // Scan chains are stitched after synthesis
  logic [SCAN_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // Resets and test enable
  logic core_reset;
  logic telemetry_reset;
  // Each domain's reset as the other domain sees it: the telemetry pin through
  // a synchronizer on core_clk, and the core side's hold flag of the snapshot
  // FIFO through its synchronizer on telemetry_clk
  logic telemetry_in_reset;
  logic core_in_reset;
  logic test_enable;

  reset_synchronizer core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset      (core_reset)
  );

  reset_synchronizer telemetry_reset_sync (
    .clk        (telemetry_clk),
    .reset_n_in (telemetry_rst_n),
    .reset      (telemetry_reset)
  );

  reset_crossing telemetry_in_core_sync (
    .clk        (core_clk),
    .reset_n_in (telemetry_rst_n),
    .reset      (telemetry_in_reset)
  );

  assign test_enable = scan_enable | test_mode;

  // Initialization pass
  logic       init_active;
  logic [6:0] init_row;
  logic       init_done;

  init_sequencer init (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .init_active (init_active),
    .init_row    (init_row),
    .init_done   (init_done)
  );

  // Row buffer
  logic               row_valid;
  logic [87:0]        row_queue;
  logic [111:0]       row_length;
  logic [7:0]         row_leader;
  logic [63:0]        row_member;
  logic [8*BANKS-1:0] row_bank;
  logic [23:0]        row_rank;
  logic               take;

  delta_row_buffer #(
    .BANKS (BANKS)
  ) row_buffer (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .test_enable  (test_enable),
    .init_done    (init_done),
    .delta_valid  (delta_valid),
    .delta_queue  (delta_queue),
    .delta_length (delta_length),
    .delta_ready  (delta_ready),
    .head_valid   (row_valid),
    .head_queue   (row_queue),
    .head_length  (row_length),
    .head_leader  (row_leader),
    .head_member  (row_member),
    .head_bank    (row_bank),
    .head_rank    (row_rank),
    .head_pop     (take)
  );

  // Groups of the head row
  logic [8*LOCAL_BITS-1:0] group_local;
  logic [8*56-1:0]         group_length;
  logic [8*3-1:0]          group_enqueues;
  logic [8*16-1:0]         group_dequeue_sum;
  logic [8*3-1:0]          group_dequeues;

  lane_merge #(
    .BANKS (BANKS)
  ) merge (
    .row_queue         (row_queue),
    .row_length        (row_length),
    .row_member        (row_member),
    .group_local       (group_local),
    .group_length      (group_length),
    .group_enqueues    (group_enqueues),
    .group_dequeue_sum (group_dequeue_sum),
    .group_dequeues    (group_dequeues)
  );

  // Grant stage; the ports are registered inside each bank's staging queue
  localparam int PORTS = BANKS * GRANTS_PER_BANK;

  logic [PORTS*LOCAL_BITS-1:0] port_local;
  logic [PORTS*56-1:0]         port_length;
  logic [PORTS*3-1:0]          port_enqueues;
  logic [PORTS*16-1:0]         port_dequeue_sum;
  logic [PORTS*3-1:0]          port_dequeues;
  logic [PORTS-1:0]            port_valid;
  logic [BANKS*2-1:0]          credit_return;

  bank_grant #(
    .BANKS         (BANKS),
    .SLOTS         (RECIRC_SLOTS),
    .STAGING_DEPTH (STAGING_DEPTH),
    .PORTS         (GRANTS_PER_BANK)
  ) grant (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .test_enable       (test_enable),
    .row_valid         (row_valid),
    .row_leader        (row_leader),
    .row_bank_onehot   (row_bank),
    .row_rank_packed   (row_rank),
    .group_local       (group_local),
    .group_length      (group_length),
    .group_enqueues    (group_enqueues),
    .group_dequeue_sum (group_dequeue_sum),
    .group_dequeues    (group_dequeues),
    .take              (take),
    .port_local        (port_local),
    .port_length       (port_length),
    .port_enqueues     (port_enqueues),
    .port_dequeue_sum  (port_dequeue_sum),
    .port_dequeues     (port_dequeues),
    .port_valid        (port_valid),
    .credit_return     (credit_return)
  );

  // Signals between the queue banks and the rest
  logic [BANKS-1:0]       sweep_valid;
  logic [BANKS-1:0]       sweep_ready;
  logic [10:0]            sweep_queue;
  logic [BANKS-1:0]       sweep_result_valid;
  logic [BANKS*64-1:0]    sweep_result_data;

  logic [BANKS-1:0]       record_valid;
  logic [BANKS-1:0]       record_ready;
  logic [1:0]             record_op;
  logic [10:0]            record_queue;
  logic [3:0]             record_profile;
  logic [BANKS-1:0]       record_result_valid;
  logic [BANKS*64-1:0]    record_result_data;

  logic [BANKS-1:0]       underflow_pulse;
  logic [BANKS-1:0]       overflow_pulse;
  logic [BANKS-1:0]       parity_error_pulse;
  logic [BANKS*11-1:0]    parity_error_queue;
  logic                   parity_inject_armed;
  logic [10:0]            parity_inject_queue;
  logic [BANKS-1:0]       parity_inject_taken;

  logic [BANKS-1:0]       hreq_valid;
  logic [BANKS*6-1:0]     hreq_port;
  logic [BANKS*16-1:0]    hreq_bin;
  logic [BANKS*4-1:0]     hreq_mask;
  logic [BANKS-1:0]       hreq_pop;

  logic [BANKS*4-1:0]     bank_profile_index;
  logic [BANKS*20-1:0]    bank_profile_high;
  logic [BANKS*20-1:0]    bank_profile_low;

  logic [BANKS-1:0]       bank_event_valid;
  logic [BANKS*32-1:0]    bank_event_data;
  logic [BANKS-1:0]       bank_event_pop;

  // Each bank sees only its own two grant ports, port 0 on candidate 0
  localparam logic [3:0] BANK_PORT_SELECT = 4'b1001;

  // Queue banks. A bank lowers sweep_ready in a cycle in which its own
  // record_valid is high, so the record operation takes the slot and the sweep
  // engine offers the same operation again. Set-profile operations also return
  // a result, with the new record, three cycles after the handshake.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    queue_bank #(
      .BANK             (bank),
      .BANKS            (BANKS),
      .STAGING_DEPTH    (STAGING_DEPTH),
      .EVENT_FIFO_DEPTH (EVENT_FIFO_DEPTH),
      .HIST_FIFO_DEPTH  (HIST_FIFO_DEPTH),
      .CANDIDATES       (GRANTS_PER_BANK)
    ) queue_bank (
      .core_clk              (core_clk),
      .core_reset            (core_reset),
      .test_enable           (test_enable),
      .init_active           (init_active),
      .init_row              (init_row),
      .init_done             (init_done),
      .candidate_local       (port_local[GRANTS_PER_BANK*LOCAL_BITS*bank +: GRANTS_PER_BANK*LOCAL_BITS]),
      .candidate_length      (port_length[GRANTS_PER_BANK*56*bank +: GRANTS_PER_BANK*56]),
      .candidate_enqueues    (port_enqueues[GRANTS_PER_BANK*3*bank +: GRANTS_PER_BANK*3]),
      .candidate_dequeue_sum (port_dequeue_sum[GRANTS_PER_BANK*16*bank +: GRANTS_PER_BANK*16]),
      .candidate_dequeues    (port_dequeues[GRANTS_PER_BANK*3*bank +: GRANTS_PER_BANK*3]),
      .port_select           (BANK_PORT_SELECT),
      .port_valid            (port_valid[GRANTS_PER_BANK*bank +: GRANTS_PER_BANK]),
      .credit_return         (credit_return[2*bank +: 2]),
      .sweep_valid           (sweep_valid[bank]),
      .sweep_ready           (sweep_ready[bank]),
      .sweep_queue           (sweep_queue),
      .sweep_result_valid    (sweep_result_valid[bank]),
      .sweep_result_data     (sweep_result_data[64*bank +: 64]),
      .record_valid          (record_valid[bank]),
      .record_ready          (record_ready[bank]),
      .record_op             (record_op),
      .record_queue          (record_queue),
      .record_profile        (record_profile),
      .record_result_valid   (record_result_valid[bank]),
      .record_result_data    (record_result_data[64*bank +: 64]),
      .profile_index         (bank_profile_index[4*bank +: 4]),
      .profile_high          (bank_profile_high[20*bank +: 20]),
      .profile_low           (bank_profile_low[20*bank +: 20]),
      .parity_inject_armed   (parity_inject_armed),
      .parity_inject_queue   (parity_inject_queue),
      .parity_inject_taken   (parity_inject_taken[bank]),
      .underflow_pulse       (underflow_pulse[bank]),
      .overflow_pulse        (overflow_pulse[bank]),
      .parity_error_pulse    (parity_error_pulse[bank]),
      .parity_error_queue    (parity_error_queue[11*bank +: 11]),
      .hreq_valid            (hreq_valid[bank]),
      .hreq_port             (hreq_port[6*bank +: 6]),
      .hreq_bin              (hreq_bin[16*bank +: 16]),
      .hreq_mask             (hreq_mask[4*bank +: 4]),
      .hreq_pop              (hreq_pop[bank]),
      .event_valid           (bank_event_valid[bank]),
      .event_data            (bank_event_data[32*bank +: 32]),
      .event_pop             (bank_event_pop[bank])
    );
  end

  // Profile tables, one per row of banks (banks 0 to BANKS/2-1 and the rest,
  // so four banks a row with 8 banks); only the first serves the registers
  logic [3:0]  profile_write_index;
  logic        profile_write;
  logic        profile_write_high;
  logic [19:0] profile_write_data;
  logic [3:0]  profile_read_index;
  logic [19:0] profile_read_high;
  logic [19:0] profile_read_low;
  logic [19:0] unused_profile_read_high;
  logic [19:0] unused_profile_read_low;

  profile_table #(
    .PORTS       (ROW_BANKS),
    .CONFIG_PORT (1'b1)
  ) profile_table_0 (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .test_enable        (test_enable),
    .profile_write      (profile_write),
    .profile_index      (profile_write_index),
    .profile_write_high (profile_write_high),
    .profile_write_data (profile_write_data),
    .read_index         (bank_profile_index[4*ROW_BANKS-1:0]),
    .read_high          (bank_profile_high[20*ROW_BANKS-1:0]),
    .read_low           (bank_profile_low[20*ROW_BANKS-1:0]),
    .profile_read_index (profile_read_index),
    .profile_read_high  (profile_read_high),
    .profile_read_low   (profile_read_low)
  );

  profile_table #(
    .PORTS       (ROW_BANKS),
    .CONFIG_PORT (1'b0)
  ) profile_table_1 (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .test_enable        (test_enable),
    .profile_write      (profile_write),
    .profile_index      (profile_write_index),
    .profile_write_high (profile_write_high),
    .profile_write_data (profile_write_data),
    .read_index         (bank_profile_index[4*BANKS-1:4*ROW_BANKS]),
    .read_high          (bank_profile_high[20*BANKS-1:20*ROW_BANKS]),
    .read_low           (bank_profile_low[20*BANKS-1:20*ROW_BANKS]),
    .profile_read_index (4'd0),
    .profile_read_high  (unused_profile_read_high),
    .profile_read_low   (unused_profile_read_low)
  );

  // Event path, one pick per row of banks, then the output register
  logic [1:0]       event_row_valid;
  logic [63:0]      event_row_data;
  logic [1:0]       event_row_take;

  for (genvar row = 0; row < 2; row++) begin : g_event_row
    event_pick #(
      .INPUTS (ROW_BANKS),
      .WIDTH  (32)
    ) pick (
      .core_clk     (core_clk),
      .core_reset   (core_reset),
      .request      (bank_event_valid[ROW_BANKS*row +: ROW_BANKS]),
      .request_data (bank_event_data[32*ROW_BANKS*row +: 32*ROW_BANKS]),
      .pop          (bank_event_pop[ROW_BANKS*row +: ROW_BANKS]),
      .row_valid    (event_row_valid[row]),
      .row_data     (event_row_data[32*row +: 32]),
      .row_take     (event_row_take[row])
    );
  end

  event_output event_out (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .row_valid   (event_row_valid),
    .row_data    (event_row_data),
    .row_take    (event_row_take),
    .event_valid (event_valid),
    .event_queue (event_queue),
    .event_high  (event_high),
    .event_depth (event_depth)
  );

  // Histogram switch and banks
  logic [7:0]             hist_op_valid;
  logic [7:0]             hist_op_ready;
  logic [8*6-1:0]         hist_op_address;
  logic [8*BANKS*3-1:0]   hist_op_count_low;
  logic [8*BANKS*3-1:0]   hist_op_count_high;
  logic [7:0]             hist_sweep_valid;
  logic [7:0]             hist_sweep_ready;
  logic [5:0]             hist_sweep_address;
  logic [7:0]             hist_sweep_result_valid;
  logic [8*64-1:0]        hist_sweep_result_data;
  logic [7:0]             histogram_saturated_pulse;

  histogram_switch #(
    .BANKS (BANKS),
    .DEPTH (HIST_FIFO_DEPTH)
  ) hist_switch (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .test_enable        (test_enable),
    .hreq_valid         (hreq_valid),
    .hreq_port          (hreq_port),
    .hreq_bin           (hreq_bin),
    .hreq_mask          (hreq_mask),
    .hreq_pop           (hreq_pop),
    .hist_op_valid      (hist_op_valid),
    .hist_op_ready      (hist_op_ready),
    .hist_op_address    (hist_op_address),
    .hist_op_count_low  (hist_op_count_low),
    .hist_op_count_high (hist_op_count_high)
  );

  for (genvar hist = 0; hist < 8; hist++) begin : g_hist_bank
    histogram_bank #(
      .BANKS (BANKS)
    ) hist_bank (
      .core_clk           (core_clk),
      .core_reset         (core_reset),
      .init_active        (init_active),
      .init_row           (init_row),
      .sweep_valid        (hist_sweep_valid[hist]),
      .sweep_ready        (hist_sweep_ready[hist]),
      .sweep_address      (hist_sweep_address),
      .sweep_result_valid (hist_sweep_result_valid[hist]),
      .sweep_result_data  (hist_sweep_result_data[64*hist +: 64]),
      .op_valid           (hist_op_valid[hist]),
      .op_ready           (hist_op_ready[hist]),
      .op_address         (hist_op_address[6*hist +: 6]),
      .op_count_low       (hist_op_count_low[BANKS*3*hist +: BANKS*3]),
      .op_count_high      (hist_op_count_high[BANKS*3*hist +: BANKS*3]),
      .saturated_pulse    (histogram_saturated_pulse[hist])
    );
  end

  // Sweep engine and snapshot stream
  logic                 sweep_start;
  logic [23:0]          sweep_interval;
  logic                 dropped_clear;
  logic                 sweep_busy;
  logic                 sweep_refused_pulse;
  logic [15:0]          sweep_sequence;
  logic [15:0]          dropped_results;
  logic                 fifo_write_valid;
  logic [65:0]          fifo_write_data;
  logic [ROOM_BITS-1:0] fifo_write_room;
  logic                 fifo_read_valid;
  logic [65:0]          fifo_read_data;
  logic                 fifo_read_pop;

  sweep_engine #(
    .BANKS      (BANKS),
    .FIFO_DEPTH (SNAPSHOT_FIFO_DEPTH)
  ) sweep (
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .telemetry_in_reset      (telemetry_in_reset),
    .init_done               (init_done),
    .sweep_start             (sweep_start),
    .sweep_interval          (sweep_interval),
    .dropped_clear           (dropped_clear),
    .sweep_busy              (sweep_busy),
    .sweep_refused_pulse     (sweep_refused_pulse),
    .sweep_sequence          (sweep_sequence),
    .dropped_results         (dropped_results),
    .sweep_valid             (sweep_valid),
    .sweep_ready             (sweep_ready),
    .sweep_queue             (sweep_queue),
    .sweep_result_valid      (sweep_result_valid),
    .sweep_result_data       (sweep_result_data),
    .hist_sweep_valid        (hist_sweep_valid),
    .hist_sweep_ready        (hist_sweep_ready),
    .hist_sweep_address      (hist_sweep_address),
    .hist_sweep_result_valid (hist_sweep_result_valid),
    .hist_sweep_result_data  (hist_sweep_result_data),
    .fifo_write_valid        (fifo_write_valid),
    .fifo_write_data         (fifo_write_data),
    .fifo_write_room         (fifo_write_room)
  );

  snapshot_fifo #(
    .DEPTH (SNAPSHOT_FIFO_DEPTH),
    .WIDTH (66)
  ) snapshot_buffer (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .telemetry_in_reset (telemetry_in_reset),
    .test_enable        (test_enable),
    .write_valid        (fifo_write_valid),
    .write_data         (fifo_write_data),
    .write_room         (fifo_write_room),
    .telemetry_clk      (telemetry_clk),
    .telemetry_reset    (telemetry_reset),
    .core_in_reset      (core_in_reset),
    .read_valid         (fifo_read_valid),
    .read_data          (fifo_read_data),
    .read_pop           (fifo_read_pop)
  );

  snapshot_output snapshot_out (
    .telemetry_clk   (telemetry_clk),
    .telemetry_reset (telemetry_reset),
    .core_in_reset   (core_in_reset),
    .fifo_valid      (fifo_read_valid),
    .fifo_data       (fifo_read_data),
    .fifo_pop        (fifo_read_pop),
    .snapshot_valid  (snapshot_valid),
    .snapshot_first  (snapshot_first),
    .snapshot_last   (snapshot_last),
    .snapshot_data   (snapshot_data),
    .snapshot_ready  (snapshot_ready)
  );

  // Configuration ring and registers
  logic [15:0] header_address;
  logic        read_capture;
  logic [1:0]  read_status;
  logic [31:0] read_data;
  logic        register_write;
  logic [15:0] write_address;
  logic [31:0] write_data;

  config_ring ring (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .config_in_valid  (config_in_valid),
    .config_in_data   (config_in_data),
    .config_node_id   (config_node_id),
    .config_out_valid (config_out_valid),
    .config_out_data  (config_out_data),
    .header_address   (header_address),
    .read_capture     (read_capture),
    .read_status      (read_status),
    .read_data        (read_data),
    .register_write   (register_write),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  config_registers #(
    .BANKS (BANKS)
  ) registers (
    .core_clk                  (core_clk),
    .core_reset                (core_reset),
    .test_enable               (test_enable),
    .header_address            (header_address),
    .read_capture              (read_capture),
    .read_status               (read_status),
    .read_data                 (read_data),
    .register_write            (register_write),
    .write_address             (write_address),
    .write_data                (write_data),
    .init_done                 (init_done),
    .sweep_busy                (sweep_busy),
    .sweep_refused_pulse       (sweep_refused_pulse),
    .sweep_sequence            (sweep_sequence),
    .dropped_results           (dropped_results),
    .sweep_start               (sweep_start),
    .sweep_interval            (sweep_interval),
    .dropped_clear             (dropped_clear),
    .record_valid              (record_valid),
    .record_ready              (record_ready),
    .record_op                 (record_op),
    .record_queue              (record_queue),
    .record_profile            (record_profile),
    .record_result_valid       (record_result_valid),
    .record_result_data        (record_result_data),
    .profile_write             (profile_write),
    .profile_index             (profile_write_index),
    .profile_write_high        (profile_write_high),
    .profile_write_data        (profile_write_data),
    .profile_read_index        (profile_read_index),
    .profile_read_high         (profile_read_high),
    .profile_read_low          (profile_read_low),
    .underflow_pulse           (underflow_pulse),
    .overflow_pulse            (overflow_pulse),
    .parity_error_pulse        (parity_error_pulse),
    .parity_error_queue        (parity_error_queue),
    .parity_inject_armed       (parity_inject_armed),
    .parity_inject_queue       (parity_inject_queue),
    .parity_inject_taken       (parity_inject_taken),
    .histogram_saturated_pulse (histogram_saturated_pulse)
  );

endmodule
