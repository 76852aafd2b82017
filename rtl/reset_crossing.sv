// Synchronizer of the other domain's reset pin, on both edges
//
// Two stages on DFFASRHQNx1 cells, which are not scanned, like the reset
// synchronizers. The pin is taken as data, so the reset asserts and releases
// two edges after the pin falls or rises, three when the pin moves close to an
// edge, and every register behind it sees it change at the same edge.
module reset_crossing (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic first_reset;
  logic second_release;

  // The cell stores the inverse of D, so the first stage reads out as an
  // active-high reset and the second as an active-low one.
  DFFASRHQNx1_ASAP7_75t_L first_stage (
    .CLK    (clk),
    .D      (reset_n_in),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (first_reset)
  );

  DFFASRHQNx1_ASAP7_75t_L second_stage (
    .CLK    (clk),
    .D      (first_reset),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (second_release)
  );

  assign reset = ~second_release;

endmodule
