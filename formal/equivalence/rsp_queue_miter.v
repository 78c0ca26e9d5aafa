// ============================================================================
// rsp_queue_miter.v  Response queue and its mutant from reset
// ============================================================================

// The RTL is read with its assertions ignored, because the SystemVerilog
// frontend does not take the implication in the queue's assertion. The
// formal statements therefore sit in this plain Verilog top.
module rsp_queue_miter (
  input         rst_n,
  input         candidate_valid,
  input  [33:0] candidate_data,
  input  [1:0]  candidate_device,
  input  [9:0]  candidate_tag,
  input         candidate_final,
  input  [3:0]  xrsp_credit
);

  wire contract;
  wire outputs_equal;
  wire count_bounded;
  wire entries_equal;
  wire credits_equal;
  wire last_entry_sent;
  wire last_entry_differs;
  wire sent_after_difference;

  // Clock, one edge a step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  rsp_queue_check u_check (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .candidate_valid       (candidate_valid),
    .candidate_data        (candidate_data),
    .candidate_device      (candidate_device),
    .candidate_tag         (candidate_tag),
    .candidate_final       (candidate_final),
    .xrsp_credit           (xrsp_credit),
    .contract              (contract),
    .outputs_equal         (outputs_equal),
    .count_bounded         (count_bounded),
    .entries_equal         (entries_equal),
    .credits_equal         (credits_equal),
    .last_entry_sent       (last_entry_sent),
    .last_entry_differs    (last_entry_differs),
    .sent_after_difference (sent_after_difference)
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
      // No write to a full queue unless an entry leaves. The response path
      // keeps this with its host ready, which rsp_path.sby proves.
      assume (contract);
      assert (outputs_equal);
`ifdef SEARCH
      // The search for a difference uses two devices and two data bits only,
      // to finish in a minute. Any trace it finds is one of the full miter.
      assume (candidate_data[33:2] == 32'd0 && candidate_tag == 10'd0);
      assume (!candidate_device[1] && xrsp_credit[3:2] == 2'd0);
`else
      assert (count_bounded);
      assert (entries_equal);
      assert (credits_equal);
`endif
      cover (last_entry_sent);
      cover (last_entry_differs);
      cover (sent_after_difference);
    end
  end

endmodule
