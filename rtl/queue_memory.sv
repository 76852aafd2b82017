// Record memory of one queue bank on one or two 128x64 register file macros
//
// With two macros the lowest queue bit selects the macro. The select of a read
// is registered with its address, so the read data mux follows the macro that
// was read.
module queue_memory #(
  parameter int LOCAL_BITS = 7
) (
  input  logic                  clk,
  input  logic                  read_enable,
  input  logic [LOCAL_BITS-1:0] read_queue,
  output logic [63:0]           read_data,
  input  logic                  write_enable,
  input  logic                  write_all,
  input  logic [LOCAL_BITS-1:0] write_queue,
  input  logic [63:0]           write_data
);

  localparam int MACROS = 1 << (LOCAL_BITS - 7);

  if (MACROS == 1) begin : g_single
    logic unused_write_all;

    assign unused_write_all = write_all;

    fakeregfile_128x64 macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_queue),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_queue),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : g_pair
    localparam int SELECT_BITS = LOCAL_BITS - 7;

    logic [SELECT_BITS-1:0]  read_select;
    logic [MACROS-1:0][63:0] macro_data;

    always_ff @(posedge clk) begin
      if (read_enable) begin
        read_select <= read_queue[SELECT_BITS-1:0];
      end
    end

    for (genvar index = 0; index < MACROS; index++) begin : g_macro
      logic macro_read;
      logic macro_write;

      assign macro_read = read_enable & (read_queue[SELECT_BITS-1:0] == SELECT_BITS'(index));
      assign macro_write = write_enable & (write_all | (write_queue[SELECT_BITS-1:0] == SELECT_BITS'(index)));

      fakeregfile_128x64 macro (
        .rclk      (clk),
        .ren_in    (macro_read),
        .raddr_in  (read_queue[LOCAL_BITS-1:SELECT_BITS]),
        .rdata_out (macro_data[index]),
        .wclk      (clk),
        .wen_in    (macro_write),
        .waddr_in  (write_queue[LOCAL_BITS-1:SELECT_BITS]),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
      );
    end

    assign read_data = macro_data[read_select];
  end

endmodule
