// Copy of the 16 threshold profiles for one row of banks
//
// Every copy takes every profile write. Each bank reads the marks of its
// record's profile with no register in between, and the first copy also
// serves the configuration read.
module profile_table #(
  parameter int PORTS = 8,
  parameter bit CONFIG_PORT = 1'b1
) (
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   test_enable,

  input  logic                   profile_write,
  input  logic [3:0]             profile_index,
  input  logic                   profile_write_high,
  input  logic [19:0]            profile_write_data,

  input  logic [PORTS*4-1:0]     read_index,
  output logic [PORTS*20-1:0]    read_high,
  output logic [PORTS*20-1:0]    read_low,

  input  logic [3:0]             profile_read_index,
  output logic [19:0]            profile_read_high,
  output logic [19:0]            profile_read_low
);

  logic [19:0] high_mark [16];
  logic [19:0] low_mark [16];

  // Marks, reset to high 20'hFFFFF and low 0
  for (genvar profile = 0; profile < 16; profile++) begin : g_profile
    logic high_write;
    logic low_write;
    logic high_clk;
    logic low_clk;

    assign high_write = profile_write & profile_write_high & (profile_index == 4'(profile));
    assign low_write = profile_write & ~profile_write_high & (profile_index == 4'(profile));

    clock_gate high_gate (
      .clk         (core_clk),
      .enable      (high_write | core_reset),
      .test_enable (test_enable),
      .gated_clk   (high_clk)
    );

    clock_gate low_gate (
      .clk         (core_clk),
      .enable      (low_write | core_reset),
      .test_enable (test_enable),
      .gated_clk   (low_clk)
    );

    logic [19:0] stored_high;
    logic [19:0] stored_low;

    always_ff @(posedge high_clk) begin
      if (core_reset) begin
        stored_high <= 20'hFFFFF;
      end else begin
        stored_high <= profile_write_data;
      end
    end

    always_ff @(posedge low_clk) begin
      if (core_reset) begin
        stored_low <= 20'h00000;
      end else begin
        stored_low <= profile_write_data;
      end
    end

    assign high_mark[profile] = stored_high;
    assign low_mark[profile] = stored_low;
  end

  // Bank read ports as one-hot AND-OR selects
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      read_high[20*port +: 20] = '0;
      read_low[20*port +: 20] = '0;
      for (int profile = 0; profile < 16; profile++) begin
        if (read_index[4*port +: 4] == 4'(profile)) begin
          read_high[20*port +: 20] = read_high[20*port +: 20] | high_mark[profile];
          read_low[20*port +: 20] = read_low[20*port +: 20] | low_mark[profile];
        end
      end
    end
  end

  // Configuration read port
  if (CONFIG_PORT) begin : g_config
    assign profile_read_high = high_mark[profile_read_index];
    assign profile_read_low = low_mark[profile_read_index];
  end else begin : g_no_config
    logic [3:0] unused_read_index;

    assign unused_read_index = profile_read_index;
    assign profile_read_high = '0;
    assign profile_read_low = '0;
  end

endmodule
