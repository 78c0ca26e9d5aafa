// ============================================================================
// cidr_req_xbar.sv  One request crossbar plane with partition credits
// ============================================================================

module cidr_req_xbar
  import cidr_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     enable,

  // Device lanes of the plane
  input  logic [DEVICES-1:0][HOSTS-1:0]            write_event,
  output logic [DEVICES-1:0]                       read_enable,
  output logic [DEVICES-1:0][6:0]                  read_address,
  input  logic [DEVICES-1:0]                       read_valid,
  input  logic [DEVICES-1:0][HOSTS-1:0]            read_region,
  input  logic [DEVICES-1:0][HDR_BITS-1:0]         read_hdr,

  // Partition lanes of the plane
  output logic [HOSTS-1:0]                         xreq_valid,
  output logic [HOSTS-1:0][HDR_BITS-1:0]           xreq_hdr,
  output logic [HOSTS-1:0][1:0]                    xreq_dev,
  input  logic [HOSTS-1:0]                         xreq_credit
);

  localparam int CREDIT_BITS = $clog2(XREQ_CREDITS + 1);

  // --------------------------------------------------------------------------
  // Partition credits
  // --------------------------------------------------------------------------
  // credit_ok is kept in a register of its own, loaded with the returned
  // pulse straight from the partition, so a credit is usable in the cycle
  // after its pulse and the allocation loop starts at one register. The
  // loop from one grant to the next on the same credit is seven cycles with
  // a partition that pulses two cycles after xreq_valid.
  logic [HOSTS-1:0]                  credit_return;
  logic [HOSTS-1:0][CREDIT_BITS-1:0] credit_count;
  logic [HOSTS-1:0]                  credit_ok;
  logic [HOSTS-1:0]                  credit_spend;
  logic [HOSTS-1:0]                  credit_left;
  logic [DEVICES-1:0][HOSTS-1:0]     grant;

  always_comb begin
    for (int p = 0; p < HOSTS; p++) begin
      credit_spend[p] = 1'b0;
      for (int s = 0; s < DEVICES; s++) begin
        credit_spend[p] = credit_spend[p] || grant[s][p];
      end
      case ({credit_return[p], credit_spend[p]})
        2'b10:   credit_left[p] = 1'b1;
        2'b01:   credit_left[p] = (credit_count[p] > CREDIT_BITS'(1));
        default: credit_left[p] = (credit_count[p] != '0);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      credit_count  <= {HOSTS{CREDIT_BITS'(XREQ_CREDITS)}};
      credit_ok     <= '0;
    end else begin
      credit_return <= xreq_credit;
      for (int p = 0; p < HOSTS; p++) begin
        case ({credit_return[p], credit_spend[p]})
          2'b10:   credit_count[p] <= credit_count[p] + CREDIT_BITS'(1);
          2'b01:   credit_count[p] <= credit_count[p] - CREDIT_BITS'(1);
          default: credit_count[p] <= credit_count[p];
        endcase
        credit_ok[p] <= enable && (credit_left[p] || xreq_credit[p]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Allocator
  // --------------------------------------------------------------------------
  cidr_req_xbar_alloc u_alloc (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_event  (write_event),
    .credit_ok    (credit_ok),
    .grant        (grant),
    .read_enable  (read_enable),
    .read_address (read_address)
  );

  // --------------------------------------------------------------------------
  // Strip register at each partition lane
  // --------------------------------------------------------------------------
  logic [HOSTS-1:0][DEVICES-1:0]  hit;
  logic [HOSTS-1:0]               hit_any;
  logic [HOSTS-1:0][HDR_BITS-1:0] hit_hdr;
  logic [HOSTS-1:0][1:0]          hit_dev;
  logic [HOSTS-1:0]               xreq_hdr_clk;

  always_comb begin
    for (int p = 0; p < HOSTS; p++) begin
      hit_any[p] = 1'b0;
      hit_hdr[p] = '0;
      hit_dev[p] = '0;
      for (int s = 0; s < DEVICES; s++) begin
        hit[p][s]  = read_valid[s] && read_region[s][p];
        hit_any[p] = hit_any[p] || hit[p][s];
        hit_hdr[p] = hit_hdr[p] | ({HDR_BITS{hit[p][s]}} & read_hdr[s]);
        hit_dev[p] = hit_dev[p] | ({2{hit[p][s]}} & 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xreq_valid <= '0;
    end else begin
      xreq_valid <= hit_any;
    end
  end

  for (genvar p = 0; p < HOSTS; p++) begin : g_lane
    logic [HDR_BITS-1:0] hdr;
    logic [1:0]          dev;

    cidr_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit_any[p] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (xreq_hdr_clk[p])
    );

    always_ff @(posedge xreq_hdr_clk[p]) begin
      if (!rst_n) begin
        hdr <= '0;
        dev <= '0;
      end else begin
        hdr <= hit_hdr[p];
        dev <= hit_dev[p];
      end
    end

    assign xreq_hdr[p] = hdr;
    assign xreq_dev[p] = dev;

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(hit[p]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_count[p] <= CREDIT_BITS'(XREQ_CREDITS));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_spend[p] |-> credit_ok[p]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_ok[p] |-> (credit_count[p] != '0) || credit_return[p]);
  end

endmodule
