// Initialization pass over the memory rows after core reset
module init_sequencer (
  input  logic       core_clk,
  input  logic       core_reset,
  // init_active is also high while core_reset is asserted
  output logic       init_active,
  output logic [6:0] init_row,
  output logic       init_done
);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      init_active <= 1'b1;
      init_row <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'd127) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

endmodule
