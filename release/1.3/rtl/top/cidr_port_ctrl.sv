// ============================================================================
// cidr_port_ctrl.sv  Drain window, port opening and BIST closing
// ============================================================================

module cidr_port_ctrl
  import cidr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        traffic_en,
  input  logic                        bist_en,

  // Device ports
  input  logic [DEVICES-1:0]          credit_start,
  input  logic [DEVICES*LANES-1:0]    overflow,
  output logic                        credit_enable,
  output logic [DEVICES-1:0]          credit_clear,
  output logic [DEVICES-1:0]          clear_seen,

  // Status
  output logic                        drain_done,
  output logic                        credits_started,
  output logic                        ports_closed,
  output logic                        overflow_event,
  output logic [15:0]                 overflow_count
);

  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);
  localparam int DROP_BITS  = $clog2(DEVICES * LANES + 1);

  // --------------------------------------------------------------------------
  // Drain window, opening and BIST flag
  // --------------------------------------------------------------------------
  // Once started, credits keep flowing if software clears TRAFFIC_EN. The
  // BIST enable leaves reset low, so its first high cycle is its rise.
  logic [DRAIN_BITS-1:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count     <= '0;
      drain_done      <= 1'b0;
      credits_started <= 1'b0;
      ports_closed    <= 1'b0;
      credit_enable   <= 1'b0;
    end else begin
      if (!drain_done) begin
        drain_count <= drain_count + DRAIN_BITS'(1);
      end
      if (drain_count == DRAIN_BITS'(DRAIN_CYCLES - 1)) begin
        drain_done <= 1'b1;
      end
      if (drain_done && traffic_en) begin
        credits_started <= 1'b1;
      end
      if (bist_en) begin
        ports_closed <= 1'b1;
      end
      credit_enable <= (credits_started || (drain_done && traffic_en)) && !ports_closed && !bist_en;
    end
  end

  // --------------------------------------------------------------------------
  // Credit clear of each device port
  // --------------------------------------------------------------------------
  // Falls in the cycle of the port's first credit pulse and stays low until
  // the next reset. clear_seen is its value one cycle earlier, the one the
  // device saw with a request now in the input register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_clear <= '1;
      clear_seen   <= '1;
    end else begin
      credit_clear <= credit_clear & ~credit_start;
      clear_seen   <= credit_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Dropped device requests
  // --------------------------------------------------------------------------
  logic [DROP_BITS-1:0] drops;

  always_comb begin
    drops = '0;
    for (int i = 0; i < DEVICES * LANES; i++) begin
      drops = drops + DROP_BITS'(overflow[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_event <= 1'b0;
      overflow_count <= '0;
    end else begin
      overflow_event <= |overflow;
      overflow_count <= overflow_count + 16'(drops);
    end
  end

endmodule
