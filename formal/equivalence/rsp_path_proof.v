// ============================================================================
// rsp_path_proof.v  Queue contract on both response paths
// ============================================================================

// Every input is free, which covers whatever the rest of the partition
// drives. The formal statements sit in plain Verilog for the reason given
// in rsp_queue_miter.v.
module rsp_path_proof (
  input         rst_n,
  input         drain_active,
  input         closed,
  input  [1:0]  host_rsp_valid,
  input  [67:0] host_rsp_data,
  input  [1:0]  test_hit,
  input  [57:0] read_codeword,
  input  [7:0]  xrsp_credit
);

  wire [1:0] contract;
  wire [1:0] queue_full;
  wire [1:0] last_entry_sent;

  // Clock, one edge a step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  rsp_path_check u_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .drain_active    (drain_active),
    .closed          (closed),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_data   (host_rsp_data),
    .test_hit        (test_hit),
    .read_codeword   (read_codeword),
    .xrsp_credit     (xrsp_credit),
    .contract        (contract),
    .queue_full      (queue_full),
    .last_entry_sent (last_entry_sent)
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
      assert (contract[0]);
      assert (contract[1]);
      cover (queue_full[0]);
      cover (queue_full[1]);
      cover (last_entry_sent[0]);
      cover (last_entry_sent[1]);
    end
  end

endmodule
