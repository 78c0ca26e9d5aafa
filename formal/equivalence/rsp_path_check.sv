// ============================================================================
// rsp_path_check.sv  Wait-queue fill on both response paths
// ============================================================================

module rsp_path_check
  import cidr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            drain_active,
  input  logic                            closed,
  input  logic [1:0]                      host_rsp_valid,
  input  logic [1:0][RSP_BITS-1:0]        host_rsp_data,
  input  logic [1:0]                      test_hit,
  input  logic [1:0][ENTRY_CODE_BITS-1:0] read_codeword,
  input  logic [1:0][DEVICES-1:0]         xrsp_credit,

  output logic [1:0]                      contract,
  output logic [1:0]                      queue_full,
  output logic [1:0]                      last_entry_sent
);

  localparam int DEPTH = 8;

  logic [1:0]      host_rsp_ready;
  logic [1:0]      enqueue;
  logic [1:0]      queue_send;
  logic [1:0][3:0] queue_count;
  logic [1:0][4:0] claimed;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  // Scan enable is held low, as in functional operation
  cidr_host_rsp_path #(
    .LANE (0)
  ) u_lane0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .drain_active   (drain_active),
    .closed         (closed),
    .host_rsp_valid (host_rsp_valid[0]),
    .host_rsp_data  (host_rsp_data[0]),
    .host_rsp_ready (host_rsp_ready[0]),
    .test_valid     (),
    .test_index     (),
    .test_final     (),
    .test_hit       (test_hit[0]),
    .read_valid     (),
    .read_index     (),
    .read_codeword  (read_codeword[0]),
    .xrsp_valid     (),
    .xrsp_data      (),
    .xrsp_dev       (),
    .xrsp_tag       (),
    .xrsp_final     (),
    .xrsp_credit    (xrsp_credit[0]),
    .internal_valid (),
    .internal_index (),
    .drain_drop     (),
    .spurious       (),
    .wrong_lane     (),
    .single_error   (),
    .double_error   ()
  );

  cidr_host_rsp_path #(
    .LANE (1)
  ) u_lane1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .drain_active   (drain_active),
    .closed         (closed),
    .host_rsp_valid (host_rsp_valid[1]),
    .host_rsp_data  (host_rsp_data[1]),
    .host_rsp_ready (host_rsp_ready[1]),
    .test_valid     (),
    .test_index     (),
    .test_final     (),
    .test_hit       (test_hit[1]),
    .read_valid     (),
    .read_index     (),
    .read_codeword  (read_codeword[1]),
    .xrsp_valid     (),
    .xrsp_data      (),
    .xrsp_dev       (),
    .xrsp_tag       (),
    .xrsp_final     (),
    .xrsp_credit    (xrsp_credit[1]),
    .internal_valid (),
    .internal_index (),
    .drain_drop     (),
    .spurious       (),
    .wrong_lane     (),
    .single_error   (),
    .double_error   ()
  );

  // --------------------------------------------------------------------------
  // Queue contract
  // --------------------------------------------------------------------------
  // The queue's own assertion, and the count behind the host ready as the
  // invariant that carries it: every response in the pipeline, and the one
  // a high ready may take, has a free entry waiting for it.
  assign enqueue     = {u_lane1.u_queue.enqueue, u_lane0.u_queue.enqueue};
  assign queue_send  = {u_lane1.u_queue.queue_send, u_lane0.u_queue.queue_send};
  assign queue_count = {u_lane1.u_queue.queue_count, u_lane0.u_queue.queue_count};

  assign claimed[0] = 5'(u_lane0.queue_count) + 5'(u_lane0.capture_valid) + 5'(u_lane0.read_stage_valid)
                      + 5'(u_lane0.correct_valid) + 5'(host_rsp_ready[0]);
  assign claimed[1] = 5'(u_lane1.queue_count) + 5'(u_lane1.capture_valid) + 5'(u_lane1.read_stage_valid)
                      + 5'(u_lane1.correct_valid) + 5'(host_rsp_ready[1]);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign contract[lane] = (!enqueue[lane] || queue_count[lane] < 4'(DEPTH) || queue_send[lane])
                            && claimed[lane] <= 5'(DEPTH);
  end

  // --------------------------------------------------------------------------
  // Reach
  // --------------------------------------------------------------------------
  assign queue_full[0]      = u_lane0.u_queue.queue_count == 4'(DEPTH);
  assign queue_full[1]      = u_lane1.u_queue.queue_count == 4'(DEPTH);
  assign last_entry_sent[0] = u_lane0.u_queue.pick[DEPTH-1];
  assign last_entry_sent[1] = u_lane1.u_queue.pick[DEPTH-1];

endmodule
