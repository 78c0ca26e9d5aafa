// ============================================================================
// cidr_reset_sync.sv  Two-flop synchronizer of the core reset
// ============================================================================

module cidr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Assertion and release both reach the registers on clock edges,
  // so the clock must run while rst_n is asserted.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
