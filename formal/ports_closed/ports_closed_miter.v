// ============================================================================
// ports_closed_miter.v  Port control, replicated and single, from reset
// ============================================================================

// The formal statements sit in this plain Verilog top, because the RTL is
// read with its assertions ignored
module ports_closed_miter (
  input        clk,
  input        rst_n,
  input        traffic_en,
  input        bist_en,
  input  [3:0] credit_start,
  input  [7:0] overflow
);

  wire outputs_equal;
  wire copies_equal;
  wire state_equal;
  wire all_closed;

  ports_closed_check u_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .traffic_en    (traffic_en),
    .bist_en       (bist_en),
    .credit_start  (credit_start),
    .overflow      (overflow),
    .outputs_equal (outputs_equal),
    .copies_equal  (copies_equal),
    .state_equal   (state_equal),
    .all_closed    (all_closed)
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
      assert (copies_equal);
      assert (state_equal);
      cover (all_closed);
    end
  end

endmodule
