// ============================================================================
// outstanding_miter.v  Outstanding bits and their mutant, from reset
// ============================================================================

// The formal statements sit in this plain Verilog top, because the RTL is
// read with its assertions ignored
module outstanding_miter (
  input         rst_n,
  input         scan_en,
  input  [1:0]  issue_valid,
  input  [17:0] issue_index,
  input  [1:0]  test_valid,
  input  [17:0] test_index,
  input  [1:0]  test_final
);

  wire outputs_equal;
  wire bits_equal;
  wire shared_clear;

  // Clock, one edge a step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  outstanding_pair u_pair (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_index   (issue_index),
    .test_valid    (test_valid),
    .test_index    (test_index),
    .test_final    (test_final),
    .outputs_equal (outputs_equal),
    .bits_equal    (bits_equal),
    .shared_clear  (shared_clear)
  );

  // Reset first
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // Statements
  always @* begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assert (outputs_equal);
      assert (bits_equal);
      cover (shared_clear);
    end
  end

endmodule
