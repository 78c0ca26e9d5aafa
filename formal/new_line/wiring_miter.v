// ============================================================================
// wiring_miter.v  Rewired port control consumer against the design
// ============================================================================

module wiring_miter (
  input        clk,
  input        rst_n,
  input        traffic_en,
  input        bist_en,
  input  [3:0] credit_start,
  input  [7:0] overflow
);

  wire connections_equal;
  wire closed;

  wiring_check u_check (
    .clk               (clk),
    .rst_n             (rst_n),
    .traffic_en        (traffic_en),
    .bist_en           (bist_en),
    .credit_start      (credit_start),
    .overflow          (overflow),
    .connections_equal (connections_equal),
    .closed            (closed)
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
      assert (connections_equal);
      cover (closed);
    end
  end

endmodule
