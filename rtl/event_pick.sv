// Round-robin pick of one bank event FIFO head into the row event register
//
// The register loads whenever it is empty or the output stage takes it in the
// same cycle. The pick starts at the bank after the one served last, so every
// bank of the row is served within one round.
module event_pick #(
  parameter int INPUTS = 8,
  parameter int WIDTH = 32,
  localparam int INDEX_BITS = $clog2(INPUTS)
) (
  input  logic                          core_clk,
  input  logic                          core_reset,

  input  logic [INPUTS-1:0]             request,
  input  logic [INPUTS*WIDTH-1:0]       request_data,
  output logic [INPUTS-1:0]             pop,

  output logic                          row_valid,
  output logic [WIDTH-1:0]              row_data,
  input  logic                          row_take
);

  logic [INDEX_BITS-1:0] start;
  logic [INPUTS-1:0]     upper;
  logic [INPUTS-1:0]     grant;
  logic [INDEX_BITS-1:0] grant_index;
  logic                  load;
  logic [WIDTH-1:0]      pick_data;

  // First request at or after the start position, else the first one
  always_comb begin
    logic found;

    for (int i = 0; i < INPUTS; i++) begin
      upper[i] = request[i] & (INDEX_BITS'(i) >= start);
    end
    grant = '0;
    grant_index = '0;
    found = 1'b0;
    for (int i = 0; i < INPUTS; i++) begin
      if (upper[i] & ~found) begin
        grant[i] = 1'b1;
        grant_index = INDEX_BITS'(i);
        found = 1'b1;
      end
    end
    for (int i = 0; i < INPUTS; i++) begin
      if (request[i] & ~found) begin
        grant[i] = 1'b1;
        grant_index = INDEX_BITS'(i);
        found = 1'b1;
      end
    end
  end

  always_comb begin
    pick_data = '0;
    for (int i = 0; i < INPUTS; i++) begin
      if (grant[i]) begin
        pick_data = pick_data | request_data[WIDTH*i +: WIDTH];
      end
    end
  end

  assign load = (~row_valid | row_take) & (|request);
  assign pop = grant & {INPUTS{load}};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      row_valid <= 1'b0;
      start <= '0;
    end else begin
      if (load) begin
        row_valid <= 1'b1;
        start <= (grant_index == INDEX_BITS'(INPUTS - 1)) ? '0 : grant_index + INDEX_BITS'(1);
      end else if (row_take) begin
        row_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      row_data <= pick_data;
    end
  end

endmodule
