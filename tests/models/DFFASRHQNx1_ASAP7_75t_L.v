// Flop with asynchronous reset and set and an inverted output: RESETN low forces QN high, SETN low forces it low
module DFFASRHQNx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  reg state;

  // With both low, the kit's Liberty gives QN low
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule
