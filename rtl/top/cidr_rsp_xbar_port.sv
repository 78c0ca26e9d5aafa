// ============================================================================
// cidr_rsp_xbar_port.sv  Device response lane arbiter and output register
// ============================================================================

module cidr_rsp_xbar_port
  import cidr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    ports_closed,

  // Sources: the queue of each partition for this device, or its strip
  // register when that queue is empty
  input  logic [HOSTS-1:0]                        queue_valid,
  input  logic [HOSTS-1:0][RSP_BITS+INDEX_BITS:0] queue_entry,
  input  logic [HOSTS-1:0]                        strip_valid,
  input  logic [HOSTS-1:0][RSP_BITS+INDEX_BITS:0] strip_entry,
  output logic [HOSTS-1:0]                        pop,
  output logic [HOSTS-1:0]                        bypass,
  output logic [HOSTS-1:0]                        credit,

  // Device pins
  output logic                                    dev_valid,
  output logic [RSP_BITS-1:0]                     dev_data,
  input  logic                                    dev_ready,

  // Final response at the output by partition, and its tag index a cycle
  // later; it is released if the device's ready was high with it
  output logic [HOSTS-1:0]                        release_final,
  output logic [INDEX_BITS-1:0]                   release_index
);

  localparam int HOST_BITS = $clog2(HOSTS);

  // Entry layout: {final, tag index, response}
  localparam int WIDTH     = RSP_BITS + INDEX_BITS + 1;
  localparam int FINAL_BIT = WIDTH - 1;

  // --------------------------------------------------------------------------
  // Round-robin pick, first request at or after the pointer
  // --------------------------------------------------------------------------
  function automatic logic [HOSTS-1:0] round_robin(
    input logic [HOSTS-1:0] request,
    input logic [HOSTS-1:0] first
  );
    logic [HOSTS-1:0] pick;
    logic             clear;
    pick = '0;
    for (int s = 0; s < HOSTS; s++) begin
      for (int distance = 0; distance < HOSTS; distance++) begin
        clear = first[(s + HOSTS - distance) % HOSTS];
        for (int k = 1; k <= distance; k++) begin
          clear = clear && !request[(s + HOSTS - k) % HOSTS];
        end
        pick[s] = pick[s] || (request[s] && clear);
      end
    end
    return pick;
  endfunction

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------
  // A new response is picked only while the skid register is empty, so the
  // pick never depends on the device's ready in the same cycle.
  logic                          skid_valid;
  logic [HOSTS-1:0]              pointer;
  logic [HOSTS-1:0]              request;
  logic [HOSTS-1:0][WIDTH-1:0]   candidate;
  logic [HOSTS-1:0]              pick;
  logic                          new_valid;
  logic [WIDTH-1:0]              new_entry;
  logic [HOST_BITS-1:0]          new_source;

  // Each source's candidate is chosen beside the pick, so the pick only
  // drives the final four-way select
  always_comb begin
    for (int h = 0; h < HOSTS; h++) begin
      request[h]   = (queue_valid[h] || strip_valid[h]) && !skid_valid && !ports_closed;
      candidate[h] = queue_valid[h] ? queue_entry[h] : strip_entry[h];
    end
    pick       = round_robin(request, pointer);
    new_valid  = |pick;
    new_entry  = '0;
    new_source = '0;
    for (int h = 0; h < HOSTS; h++) begin
      pop[h]     = pick[h] && queue_valid[h];
      bypass[h]  = pick[h] && !queue_valid[h];
      new_entry  = new_entry | ({WIDTH{pick[h]}} & candidate[h]);
      new_source = new_source | ({HOST_BITS{pick[h]}} & HOST_BITS'(h));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= HOSTS'(1);
    end else if (new_valid) begin
      pointer <= {pick[HOSTS-2:0], pick[HOSTS-1]};
    end
  end

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------
  // dev_ready reaches only the load enables of these two registers, the
  // credit pulses and a plain register in the release merge. The skid
  // register stands for the queue's entry until the response moves into
  // the output register, and only then is the credit returned, so a
  // partition has at most five responses for one device lane in the top:
  // four in queue, strip and skid, one at the output. The release queue's
  // depth of 20 rests on this.
  logic [WIDTH-1:0]     out_entry;
  logic [HOST_BITS-1:0] out_source;
  logic [WIDTH-1:0]     skid_entry;
  logic [HOST_BITS-1:0] skid_source;
  logic                 out_free;
  logic                 out_load;
  logic                 skid_load;
  logic [HOST_BITS-1:0] load_source;
  logic                 out_clk;
  logic                 skid_clk;

  assign out_free    = !dev_valid || dev_ready;
  assign out_load    = out_free && (skid_valid || new_valid) && !ports_closed;
  assign skid_load   = !out_free && new_valid;
  assign load_source = skid_valid ? skid_source : new_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dev_valid  <= 1'b0;
      skid_valid <= 1'b0;
      credit     <= '0;
    end else begin
      if (ports_closed) begin
        dev_valid  <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        if (out_free) begin
          dev_valid  <= skid_valid || new_valid;
          skid_valid <= 1'b0;
        end else if (new_valid) begin
          skid_valid <= 1'b1;
        end
      end
      for (int h = 0; h < HOSTS; h++) begin
        credit[h] <= out_load && (load_source == HOST_BITS'(h));
      end
    end
  end

  cidr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // Nothing is picked while the skid register is full, so an OR of the
  // two stands for the select
  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_entry  <= '0;
      out_source <= '0;
    end else begin
      out_entry  <= new_entry | ({WIDTH{skid_valid}} & skid_entry);
      out_source <= new_source | ({HOST_BITS{skid_valid}} & skid_source);
    end
  end

  cidr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_entry  <= '0;
      skid_source <= '0;
    end else begin
      skid_entry  <= new_entry;
      skid_source <= new_source;
    end
  end

  assign dev_data = out_entry[RSP_BITS-1:0];

  // --------------------------------------------------------------------------
  // Release of a transfer
  // --------------------------------------------------------------------------
  // The release merge registers release_final and the device's ready beside
  // each of its queues, so a transfer is pushed a cycle after it took place.
  logic [INDEX_BITS-1:0] sent_index;

  always_comb begin
    for (int h = 0; h < HOSTS; h++) begin
      release_final[h] = dev_valid && out_entry[FINAL_BIT] && (out_source == HOST_BITS'(h));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_index <= '0;
    end else begin
      sent_index <= out_entry[RSP_BITS+INDEX_BITS-1:RSP_BITS];
    end
  end

  assign release_index = sent_index;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) skid_valid |-> dev_valid && !new_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) dev_valid && !dev_ready && !ports_closed |=> dev_valid && $stable(dev_data));

endmodule
