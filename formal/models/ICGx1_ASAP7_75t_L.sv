// Formal model of the kit clock gate cell
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_held = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_held;

endmodule
