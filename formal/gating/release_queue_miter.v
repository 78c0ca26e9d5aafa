// ============================================================================
// release_queue_miter.v  Release queue, gated and ungated, from reset
// ============================================================================

module release_queue_miter (
  input         rst_n,
  input  [3:0]  push,
  input  [35:0] push_index
);

  wire outputs_equal;
  wire state_equal;
  wire second_row_released;

  // Clock, one edge a step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  release_queue_check u_check (
    .clk                 (clk),
    .rst_n               (rst_n),
    .push                (push),
    .push_index          (push_index),
    .outputs_equal       (outputs_equal),
    .state_equal         (state_equal),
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
      assert (state_equal);
      cover (second_row_released);
    end
  end

endmodule
