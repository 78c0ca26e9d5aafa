// ============================================================================
// release_queue_miter.v  Release queue and its mutant, from reset
// ============================================================================

module release_queue_miter (
  input         rst_n,
  input  [3:0]  push,
  input  [35:0] push_index
);

  wire outputs_equal;
  wire control_equal;
  wire entries_equal;
  wire entries_tracked;
  wire second_row_released;

  // Clock, one edge a step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  release_queue_pair u_pair (
    .clk                 (clk),
    .rst_n               (rst_n),
    .push                (push),
    .push_index          (push_index),
    .outputs_equal       (outputs_equal),
    .control_equal       (control_equal),
    .entries_equal       (entries_equal),
    .entries_tracked     (entries_tracked),
    .second_row_released (second_row_released)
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
      assert (control_equal);
      assert (entries_equal);
      assert (entries_tracked);
      cover (second_row_released);
    end
  end

endmodule
