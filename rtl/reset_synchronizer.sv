// Reset synchronizer, asynchronous assertion and two-stage release
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic first_reset;
  logic first_release;

  // The cell stores the inverse of D and RESETN forces QN high, so both
  // stages read out as an active-high reset.
  DFFASRHQNx1_ASAP7_75t_L first_stage (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n_in),
    .SETN   (1'b1),
    .QN     (first_reset)
  );

  assign first_release = ~first_reset;

  DFFASRHQNx1_ASAP7_75t_L second_stage (
    .CLK    (clk),
    .D      (first_release),
    .RESETN (reset_n_in),
    .SETN   (1'b1),
    .QN     (reset)
  );

endmodule
