// ============================================================================
// cidr_rsp_xbar.sv  One response crossbar plane with output queues
// ============================================================================

module cidr_rsp_xbar
  import cidr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 ports_closed,

  // Partition lanes of the plane
  input  logic [HOSTS-1:0]                     xrsp_valid,
  input  logic [HOSTS-1:0][RSP_BITS-1:0]       xrsp_data,
  input  logic [HOSTS-1:0][1:0]                xrsp_dev,
  input  logic [HOSTS-1:0][TAG_BITS-1:0]       xrsp_tag,
  input  logic [HOSTS-1:0]                     xrsp_final,
  output logic [HOSTS-1:0][DEVICES-1:0]        xrsp_credit,

  // Device lanes of the plane
  output logic [DEVICES-1:0]                   dev_valid,
  output logic [DEVICES-1:0][RSP_BITS-1:0]     dev_data,
  input  logic [DEVICES-1:0]                   dev_ready,

  // Final responses at the device outputs, and their tag indexes a cycle
  // later
  output logic [DEVICES-1:0][HOSTS-1:0]        release_final,
  output logic [DEVICES-1:0][INDEX_BITS-1:0]   release_index
);

  // Entry layout: {final, tag index, response}
  localparam int WIDTH = RSP_BITS + INDEX_BITS + 1;

  // --------------------------------------------------------------------------
  // Strip register at each partition lane
  // --------------------------------------------------------------------------
  // The destination is kept decoded, one bit a device lane. The tag's half
  // bit is the plane and is not carried.
  logic [HOSTS-1:0][DEVICES-1:0]            strip_hit;
  logic [HOSTS-1:0][WIDTH-1:0]              strip_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_hit <= '0;
    end else begin
      for (int h = 0; h < HOSTS; h++) begin
        for (int d = 0; d < DEVICES; d++) begin
          strip_hit[h][d] <= xrsp_valid[h] && (xrsp_dev[h] == 2'(d));
        end
      end
    end
  end

  for (genvar h = 0; h < HOSTS; h++) begin : g_strip
    logic             strip_clk;
    logic [WIDTH-1:0] entry;

    cidr_clock_gate u_gate (
      .clk         (clk),
      .enable      (xrsp_valid[h] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (strip_clk)
    );

    always_ff @(posedge strip_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {xrsp_final[h], xrsp_tag[h][INDEX_BITS-1:0], xrsp_data[h]};
      end
    end

    assign strip_entry[h] = entry;
  end

  // --------------------------------------------------------------------------
  // Queues and device lanes
  // --------------------------------------------------------------------------
  // A strip entry goes straight to its device lane when its queue is empty
  // and the lane picks it, else into the queue behind the older entries.
  logic [DEVICES-1:0][HOSTS-1:0]            queue_valid;
  logic [DEVICES-1:0][HOSTS-1:0][WIDTH-1:0] queue_entry;
  logic [DEVICES-1:0][HOSTS-1:0]            queue_pop;
  logic [DEVICES-1:0][HOSTS-1:0]            bypass;
  logic [DEVICES-1:0][HOSTS-1:0]            strip_for_lane;
  logic [DEVICES-1:0][HOSTS-1:0]            port_credit;

  for (genvar d = 0; d < DEVICES; d++) begin : g_dev
    for (genvar h = 0; h < HOSTS; h++) begin : g_source
      assign strip_for_lane[d][h] = strip_hit[h][d];

      cidr_rsp_xbar_queue #(
        .WIDTH (WIDTH)
      ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (strip_hit[h][d] && !bypass[d][h]),
        .push_entry (strip_entry[h]),
        .pop        (queue_pop[d][h]),
        .head_valid (queue_valid[d][h]),
        .head_entry (queue_entry[d][h])
      );

      assign xrsp_credit[h][d] = port_credit[d][h];
    end

    cidr_rsp_xbar_port u_port (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .ports_closed   (ports_closed),
      .queue_valid    (queue_valid[d]),
      .queue_entry    (queue_entry[d]),
      .strip_valid    (strip_for_lane[d]),
      .strip_entry    (strip_entry),
      .pop            (queue_pop[d]),
      .bypass         (bypass[d]),
      .credit         (port_credit[d]),
      .dev_valid      (dev_valid[d]),
      .dev_data       (dev_data[d]),
      .dev_ready      (dev_ready[d]),
      .release_final  (release_final[d]),
      .release_index  (release_index[d])
    );
  end

  // Tag bits above the index are the plane's half
  logic unused_tag_half;
  always_comb begin
    unused_tag_half = 1'b0;
    for (int h = 0; h < HOSTS; h++) begin
      unused_tag_half = unused_tag_half ^ (^xrsp_tag[h][TAG_BITS-1:INDEX_BITS]);
    end
  end

endmodule
