// Management ring node with packet decode
//
// Every ring word passes through two registers, so it leaves two cycles after
// it arrives. Words come in header and data pairs, and the decode stage keeps
// track of which one it holds. A request header for this node is taken there:
// a write pair leaves with valid low and writes the register map, and a read
// pair leaves as a response header with status and the register value.
module config_ring (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        config_in_valid,
  input  logic [31:0] config_in_data,
  input  logic [3:0]  config_node_id,
  output logic        config_out_valid,
  output logic [31:0] config_out_data,

  // Register map, header_address is that of the word in the decode stage
  output logic [15:0] header_address,
  output logic        read_capture,
  input  logic [1:0]  read_status,
  input  logic [31:0] read_data,
  output logic        register_write,
  output logic [15:0] write_address,
  output logic [31:0] write_data
);

  logic        stage_valid;
  logic [31:0] stage_data;
  logic [3:0]  node_id;
  logic        expect_header;
  logic        pair_taken;
  logic        pair_read;
  logic [15:0] pair_address;

  logic        is_header;
  logic        is_data;
  logic        header_taken;
  logic        data_taken;
  logic        consumed;
  logic [31:0] response_header;

  // Input stage
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= config_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_data <= config_in_data;
    node_id <= config_node_id;
  end

  // Packet decode
  assign is_header = stage_valid & expect_header;
  assign is_data = stage_valid & ~expect_header;
  assign header_taken = is_header & ~stage_data[26] & (stage_data[31:28] == node_id);
  assign data_taken = is_data & pair_taken;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      expect_header <= 1'b1;
      pair_taken <= 1'b0;
    end else if (stage_valid) begin
      expect_header <= ~expect_header;
      if (is_header) begin
        pair_taken <= header_taken;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (is_header) begin
      pair_read <= stage_data[27];
      pair_address <= stage_data[15:0];
    end
  end

  assign header_address = stage_data[15:0];
  assign read_capture = header_taken & stage_data[27];
  assign register_write = data_taken & ~pair_read;
  assign write_address = pair_address;
  assign write_data = stage_data;

  // Output stage
  assign consumed = (header_taken & ~stage_data[27]) | register_write;
  assign response_header = {stage_data[31:28], 1'b1, 1'b1, read_status, 8'h00, stage_data[15:0]};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      config_out_valid <= 1'b0;
    end else begin
      config_out_valid <= stage_valid & ~consumed;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_capture) begin
      config_out_data <= response_header;
    end else if (data_taken) begin
      config_out_data <= read_data;
    end else begin
      config_out_data <= stage_data;
    end
  end

endmodule
