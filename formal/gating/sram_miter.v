// ============================================================================
// sram_miter.v  Register file wrapper, gated and ungated, from one state
// ============================================================================

// The macro has no reset, so both copies start from any state in which their
// read data and the compared word agree
module sram_miter (
  input         read_enable,
  input  [6:0]  read_address,
  input         write_enable,
  input  [6:0]  write_address,
  input  [63:0] write_data,
  input  [63:0] write_mask
);

  wire read_data_equal;
  wire word_equal;
  wire read_word_equal;
  wire write_then_read;
  wire read_held;
  wire read_beside_write;

  // The memories are compared at one word of free address, because a
  // compare of both 8192-bit arrays ran past the time limit. The address
  // is free, so the assertion holds for every word.
  (* anyconst *) reg [6:0] word;

  // Clock, one edge a step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  sram_check u_check (
    .clk               (clk),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_mask        (write_mask),
    .word              (word),
    .read_data_equal   (read_data_equal),
    .word_equal        (word_equal),
    .read_word_equal   (read_word_equal),
    .write_then_read   (write_then_read),
    .read_held         (read_held),
    .read_beside_write (read_beside_write)
  );

  // Equal state first
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // Statements
  always @* begin
    // A read assumes its word equal in both copies, which the word
    // assertion proves. No memory state depends on the read inputs of its
    // own step, so a word that first differs also shows with the read low.
    if (read_enable) begin
      assume (read_word_equal);
    end
    if (!started) begin
      assume (read_data_equal);
      assume (word_equal);
    end else begin
      assert (read_data_equal);
      assert (word_equal);
      cover (write_then_read);
      cover (read_held);
      cover (read_beside_write);
    end
  end

endmodule
