// ============================================================================
// cidr_host_rsp_queue.sv  Response credits, wait queue and xrsp register
// ============================================================================

module cidr_host_rsp_queue
  import cidr_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Corrected response
  input  logic                             candidate_valid,
  input  logic [RSP_BITS-1:0]              candidate_data,
  input  logic [1:0]                       candidate_device,
  input  logic [TAG_BITS-1:0]              candidate_tag,
  input  logic                             candidate_final,

  // Crossbar side
  output logic                             xrsp_valid,
  output logic [RSP_BITS-1:0]              xrsp_data,
  output logic [1:0]                       xrsp_dev,
  output logic [TAG_BITS-1:0]              xrsp_tag,
  output logic                             xrsp_final,
  input  logic [DEVICES-1:0]               xrsp_credit,

  // Fill level for the host ready
  output logic [$clog2(DEPTH+1)-1:0]       queue_count,
  output logic                             queue_send
);

  localparam int COUNT_BITS  = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(XRSP_CREDITS + 1);

  typedef struct packed {
    logic                final_response;
    logic [TAG_BITS-1:0] tag;
    logic [1:0]          device;
    logic [RSP_BITS-1:0] data;
  } entry_t;

  // --------------------------------------------------------------------------
  // Credits, one counter a device
  // --------------------------------------------------------------------------
  logic [DEVICES-1:0]                  credit_return;
  logic [DEVICES-1:0][CREDIT_BITS-1:0] credit;
  logic [DEVICES-1:0]                  credit_available;

  // A returned credit counts in the cycle after its pulse, before it reaches
  // the counter, so that the loop to the top's queue is four cycles and one
  // device can take a response every cycle on four credits.
  for (genvar device = 0; device < DEVICES; device++) begin : g_credit
    assign credit_available[device] = credit[device] != '0 || credit_return[device];
  end

  // --------------------------------------------------------------------------
  // Oldest response whose device has a credit
  // --------------------------------------------------------------------------
  // Entry 0 is the oldest. The new response goes out only when no queued
  // one can, so responses of one device keep their order.
  entry_t [DEPTH-1:0]      entry;
  entry_t [DEPTH-1:0]      entry_above;
  entry_t                  candidate;
  logic [DEPTH-1:0]        eligible;
  logic [DEPTH-1:0]        pick;
  logic [DEPTH-1:0]        shift;
  logic [DEPTH:0]          found;
  logic                    direct_send;
  logic                    enqueue;
  logic [COUNT_BITS-1:0]   enqueue_position;
  logic                    send;
  entry_t                  send_entry;
  logic [DEVICES-1:0]      send_device;

  assign candidate = '{
    final_response: candidate_final,
    tag:            candidate_tag,
    device:         candidate_device,
    data:           candidate_data
  };

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      eligible[index] = COUNT_BITS'(index) < queue_count && credit_available[entry[index].device];
    end
  end

  // One-hot pick of the first eligible entry; it and the entries above
  // it shift down
  always_comb begin
    found = '0;
    for (int index = 0; index < DEPTH; index++) begin
      pick[index]      = eligible[index] && !found[index];
      found[index + 1] = found[index] || eligible[index];
    end
  end

  assign shift = found[DEPTH:1];

  always_comb begin
    send_entry = direct_send ? candidate : '0;
    for (int index = 0; index < DEPTH; index++) begin
      send_entry = send_entry | (pick[index] ? entry[index] : '0);
    end
  end

  always_comb begin
    for (int device = 0; device < DEVICES; device++) begin
      send_device[device] = direct_send && candidate_device == 2'(device);
      for (int index = 0; index < DEPTH; index++) begin
        send_device[device] = send_device[device] || (pick[index] && entry[index].device == 2'(device));
      end
    end
  end

  assign entry_above      = {entry_t'('0), entry[DEPTH-1:1]};
  assign queue_send       = |eligible;
  assign direct_send      = candidate_valid && !queue_send && credit_available[candidate_device];
  assign enqueue          = candidate_valid && !direct_send;
  assign enqueue_position = queue_count - COUNT_BITS'(queue_send);
  assign send             = queue_send || direct_send;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      credit        <= {DEVICES{CREDIT_BITS'(XRSP_CREDITS)}};
      queue_count   <= '0;
      xrsp_valid    <= 1'b0;
    end else begin
      credit_return <= xrsp_credit;
      for (int device = 0; device < DEVICES; device++) begin
        credit[device] <= credit[device] + CREDIT_BITS'(credit_return[device])
                          - CREDIT_BITS'(send_device[device]);
      end
      queue_count <= queue_count + COUNT_BITS'(enqueue) - COUNT_BITS'(queue_send);
      xrsp_valid  <= send;
    end
  end

  // --------------------------------------------------------------------------
  // Queue entries
  // --------------------------------------------------------------------------
  logic queue_clock;

  cidr_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_send || enqueue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (enqueue && enqueue_position == COUNT_BITS'(index)) begin
          entry[index] <= candidate;
        end else if (shift[index]) begin
          entry[index] <= entry_above[index];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic output_clock;

  cidr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      xrsp_data  <= '0;
      xrsp_dev   <= '0;
      xrsp_tag   <= '0;
      xrsp_final <= 1'b0;
    end else begin
      xrsp_data  <= send_entry.data;
      xrsp_dev   <= send_entry.device;
      xrsp_tag   <= send_entry.tag;
      xrsp_final <= send_entry.final_response;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    enqueue |-> queue_count < COUNT_BITS'(DEPTH) || queue_send);

endmodule
