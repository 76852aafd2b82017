// Equivalence miter of the queue memory and a mutated copy
//
// The two copies use the macro pair of the eight-bank build and start from one
// free state. Macro i returns the same free word in both copies whenever it
// reads. This stands for the row contents, because both copies start from the
// same contents and write their macros alike, which is checked below.
module queue_memory_miter #(
  parameter bit STRENGTHEN = 1'b1
) (
  input  logic              clk,
  input  logic              read_enable,
  input  logic [7:0]        read_queue,
  input  logic              write_enable,
  input  logic              write_all,
  input  logic [7:0]        write_queue,
  input  logic [63:0]       write_data,
  input  logic [1:0][63:0]  read_word
);

  localparam int LOCAL_BITS = 8;

  logic [63:0] original_data;
  logic [63:0] mutant_data;

  queue_memory #(
    .LOCAL_BITS (LOCAL_BITS)
  ) original (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_queue   (read_queue),
    .read_data    (original_data),
    .write_enable (write_enable),
    .write_all    (write_all),
    .write_queue  (write_queue),
    .write_data   (write_data)
  );

  queue_memory_mutant #(
    .LOCAL_BITS (LOCAL_BITS)
  ) mutant (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_queue   (read_queue),
    .read_data    (mutant_data),
    .write_enable (write_enable),
    .write_all    (write_all),
    .write_queue  (write_queue),
    .write_data   (write_data)
  );

  // Read words of the macro model
  assign original.g_pair.g_macro[0].macro.read_word = read_word[0];
  assign original.g_pair.g_macro[1].macro.read_word = read_word[1];
  assign mutant.g_pair.g_macro[0].macro.read_word = read_word[0];
  assign mutant.g_pair.g_macro[1].macro.read_word = read_word[1];

  // Same state at power-up
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (~started) begin
      assume (original.g_pair.read_select == mutant.g_pair.read_select);
      assume (original.g_pair.g_macro[0].macro.rdata_out == mutant.g_pair.g_macro[0].macro.rdata_out);
      assume (original.g_pair.g_macro[1].macro.rdata_out == mutant.g_pair.g_macro[1].macro.rdata_out);
    end
  end

  // Macro pins alike in both copies, read enables aside
  always_comb begin
    assert (original.g_pair.g_macro[0].macro.raddr_in == mutant.g_pair.g_macro[0].macro.raddr_in);
    assert (original.g_pair.g_macro[1].macro.raddr_in == mutant.g_pair.g_macro[1].macro.raddr_in);
    assert (original.g_pair.g_macro[0].macro.wen_in == mutant.g_pair.g_macro[0].macro.wen_in);
    assert (original.g_pair.g_macro[1].macro.wen_in == mutant.g_pair.g_macro[1].macro.wen_in);
    assert (original.g_pair.g_macro[0].macro.waddr_in == mutant.g_pair.g_macro[0].macro.waddr_in);
    assert (original.g_pair.g_macro[1].macro.waddr_in == mutant.g_pair.g_macro[1].macro.waddr_in);
    assert (original.g_pair.g_macro[0].macro.wdata_in == mutant.g_pair.g_macro[0].macro.wdata_in);
    assert (original.g_pair.g_macro[1].macro.wdata_in == mutant.g_pair.g_macro[1].macro.wdata_in);
    assert (original.g_pair.g_macro[0].macro.wmask_in == mutant.g_pair.g_macro[0].macro.wmask_in);
    assert (original.g_pair.g_macro[1].macro.wmask_in == mutant.g_pair.g_macro[1].macro.wmask_in);
  end

  // Induction strengthening. Macro 0 of the mutant also reads for queues of
  // macro 1, but those reads set the select to macro 1, and the next read that
  // selects macro 0 reloads it in both copies.
  always_comb begin
    if (STRENGTHEN) begin
      assert (original.g_pair.read_select == mutant.g_pair.read_select);
      assert (original.g_pair.g_macro[1].macro.rdata_out == mutant.g_pair.g_macro[1].macro.rdata_out);
      if (original.g_pair.read_select == 1'b0) begin
        assert (original.g_pair.g_macro[0].macro.rdata_out == mutant.g_pair.g_macro[0].macro.rdata_out);
      end
    end
  end

  // Output compare
  always_comb begin
    assert (original_data == mutant_data);
  end

endmodule
