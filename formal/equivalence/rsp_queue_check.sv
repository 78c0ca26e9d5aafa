// ============================================================================
// rsp_queue_check.sv  Response queue beside its mutant
// ============================================================================

module rsp_queue_check
  import cidr_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       candidate_valid,
  input  logic [RSP_BITS-1:0]        candidate_data,
  input  logic [1:0]                 candidate_device,
  input  logic [TAG_BITS-1:0]        candidate_tag,
  input  logic                       candidate_final,
  input  logic [DEVICES-1:0]         xrsp_credit,

  output logic                       contract,
  output logic                       outputs_equal,
  output logic                       count_bounded,
  output logic                       entries_equal,
  output logic                       credits_equal,
  output logic                       last_entry_sent,
  output logic                       last_entry_differs,
  output logic                       sent_after_difference
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // --------------------------------------------------------------------------
  // Both copies
  // --------------------------------------------------------------------------
  logic [1:0]                 xrsp_valid;
  logic [1:0][RSP_BITS-1:0]   xrsp_data;
  logic [1:0][1:0]            xrsp_dev;
  logic [1:0][TAG_BITS-1:0]   xrsp_tag;
  logic [1:0]                 xrsp_final;
  logic [1:0][COUNT_BITS-1:0] queue_count;
  logic [1:0]                 queue_send;

  // Scan enable is held low, as in functional operation. The sign-off holds
  // it at 0 outside the shift mode and the testbench ties it low. While it is
  // high the queue's clock gate is open and the mutant does clear entry 7.
  cidr_host_rsp_queue #(
    .DEPTH (DEPTH)
  ) u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .candidate_valid  (candidate_valid),
    .candidate_data   (candidate_data),
    .candidate_device (candidate_device),
    .candidate_tag    (candidate_tag),
    .candidate_final  (candidate_final),
    .xrsp_valid       (xrsp_valid[0]),
    .xrsp_data        (xrsp_data[0]),
    .xrsp_dev         (xrsp_dev[0]),
    .xrsp_tag         (xrsp_tag[0]),
    .xrsp_final       (xrsp_final[0]),
    .xrsp_credit      (xrsp_credit),
    .queue_count      (queue_count[0]),
    .queue_send       (queue_send[0])
  );

  cidr_host_rsp_queue_mutant #(
    .DEPTH (DEPTH)
  ) u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .candidate_valid  (candidate_valid),
    .candidate_data   (candidate_data),
    .candidate_device (candidate_device),
    .candidate_tag    (candidate_tag),
    .candidate_final  (candidate_final),
    .xrsp_valid       (xrsp_valid[1]),
    .xrsp_data        (xrsp_data[1]),
    .xrsp_dev         (xrsp_dev[1]),
    .xrsp_tag         (xrsp_tag[1]),
    .xrsp_final       (xrsp_final[1]),
    .xrsp_credit      (xrsp_credit),
    .queue_count      (queue_count[1]),
    .queue_send       (queue_send[1])
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------
  // The queue's own assertion
  assign contract = !u_original.enqueue || u_original.queue_count < COUNT_BITS'(DEPTH)
                    || u_original.queue_send;

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign outputs_equal = xrsp_valid[0] == xrsp_valid[1]
                         && xrsp_data[0] == xrsp_data[1]
                         && xrsp_dev[0] == xrsp_dev[1]
                         && xrsp_tag[0] == xrsp_tag[1]
                         && xrsp_final[0] == xrsp_final[1]
                         && queue_count[0] == queue_count[1]
                         && queue_send[0] == queue_send[1];

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  assign count_bounded = queue_count[0] <= COUNT_BITS'(DEPTH);

  // Entries at and above the fill level are never read, so they may differ
  always_comb begin
    entries_equal = 1'b1;
    for (int index = 0; index < DEPTH; index++) begin
      if (COUNT_BITS'(index) < queue_count[0] && u_original.entry[index] != u_mutant.entry[index]) begin
        entries_equal = 1'b0;
      end
    end
  end

  assign credits_equal = u_original.credit == u_mutant.credit
                         && u_original.credit_return == u_mutant.credit_return;

  // --------------------------------------------------------------------------
  // Reach
  // --------------------------------------------------------------------------
  logic differed;

  assign last_entry_sent       = u_original.pick[DEPTH-1];
  assign last_entry_differs    = u_original.entry[DEPTH-1] != u_mutant.entry[DEPTH-1];
  assign sent_after_difference = differed && last_entry_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      differed <= 1'b0;
    end else if (last_entry_differs) begin
      differed <= 1'b1;
    end
  end

endmodule
