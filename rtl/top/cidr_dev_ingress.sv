// ============================================================================
// cidr_dev_ingress.sv  Device request lane buffer and region credits
// ============================================================================

module cidr_dev_ingress
  import cidr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Device pins
  input  logic                            pin_valid,
  input  logic [HDR_BITS-1:0]             pin_hdr,
  output logic [HOSTS-1:0]                credit,

  // Port state
  input  logic                            credit_enable,
  input  logic                            ports_closed,
  input  logic                            clear_seen,
  output logic                            credit_start,
  output logic                            overflow,

  // Allocator
  output logic [HOSTS-1:0]                write_event,
  input  logic                            read_enable,
  input  logic [6:0]                      read_address,

  // Read data, one stage behind the SRAM
  output logic                            read_valid,
  output logic [HOSTS-1:0]                read_region,
  output logic [HDR_BITS-1:0]             read_hdr,

  // Memory BIST
  input  logic                            bist_en,
  input  logic [BIST_CMD_BITS-1:0]        bist_cmd,
  output logic                            bist_fail,
  output logic                            bist_done
);

  localparam int POINTER_BITS = $clog2(REGION_DEPTH);
  localparam int COUNT_BITS   = $clog2(REGION_DEPTH + 1);
  localparam int REGION_BITS  = $clog2(HOSTS);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic                in_valid;
  logic [HDR_BITS-1:0] in_hdr;
  logic                in_hdr_clk;

  cidr_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (pin_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (in_hdr_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pin_valid;
    end
  end

  always_ff @(posedge in_hdr_clk) begin
    if (!rst_n) begin
      in_hdr <= '0;
    end else begin
      in_hdr <= pin_hdr;
    end
  end

  // --------------------------------------------------------------------------
  // Region fill
  // --------------------------------------------------------------------------
  // The allocator keeps its own copy of the regions' heads; this count only
  // tells full regions, and a read lowers it one cycle after the grant.
  logic [HOSTS-1:0][POINTER_BITS-1:0] write_pointer;
  logic [HOSTS-1:0][COUNT_BITS-1:0]   count;
  logic [HOSTS-1:0]                   full;
  logic [REGION_BITS-1:0]             in_region;
  logic [HOSTS-1:0]                   in_region_hit;
  logic [HOSTS-1:0]                   read_region_hit;
  logic                               in_full;
  logic                               accept;
  logic [HOSTS-1:0]                   write;

  assign in_region = in_hdr[HDR_HOST_MSB:HDR_HOST_LSB];

  always_comb begin
    for (int r = 0; r < HOSTS; r++) begin
      full[r]            = (count[r] == COUNT_BITS'(REGION_DEPTH));
      in_region_hit[r]   = (in_region == REGION_BITS'(r));
      read_region_hit[r] = read_enable && (read_address[6:5] == REGION_BITS'(r));
    end
  end

  // A request into a full region, or sent while the port is closed or its
  // credits were being cleared, is dropped
  assign in_full = |(in_region_hit & full);
  assign accept  = in_valid && !in_full && !ports_closed && !clear_seen;
  assign write   = in_region_hit & {HOSTS{accept}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      count         <= '0;
      write_event   <= '0;
    end else begin
      for (int r = 0; r < HOSTS; r++) begin
        if (write[r]) begin
          write_pointer[r] <= write_pointer[r] + POINTER_BITS'(1);
        end
        case ({write[r], read_region_hit[r]})
          2'b10:   count[r] <= count[r] + COUNT_BITS'(1);
          2'b01:   count[r] <= count[r] - COUNT_BITS'(1);
          default: count[r] <= count[r];
        endcase
      end
      write_event <= write;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer SRAM
  // --------------------------------------------------------------------------
  // The read port is driven straight from the allocator's registers
  logic                         sram_write;
  logic [6:0]                   sram_write_address;
  logic [HDR_BITS-1:0]          sram_read_data;

  assign sram_write         = accept;
  assign sram_write_address = {in_region, write_pointer[in_region]};

  cidr_bist_collar u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (sram_read_data),
    .write_enable  (sram_write),
    .write_address (sram_write_address),
    .write_data    (in_hdr),
    .write_mask    ({HDR_BITS{1'b1}}),
    .bist_en       (bist_en),
    .bist_cmd      (bist_cmd),
    .fail          (bist_fail),
    .done          (bist_done)
  );

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------
  logic             data_valid;
  logic [HOSTS-1:0] data_region;
  logic             read_hdr_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid  <= 1'b0;
      data_region <= '0;
      read_valid  <= 1'b0;
      read_region <= '0;
    end else begin
      data_valid  <= read_enable;
      data_region <= read_region_hit;
      read_valid  <= data_valid;
      read_region <= data_region;
    end
  end

  cidr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (data_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_hdr_clk)
  );

  always_ff @(posedge read_hdr_clk) begin
    if (!rst_n) begin
      read_hdr <= '0;
    end else begin
      read_hdr <= sram_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Region credits
  // --------------------------------------------------------------------------
  // The first 32 credits of each region wait in the pending counter until
  // the ports open; read-outs add to it, and each region sends at most one
  // pulse a cycle.
  logic [HOSTS-1:0][COUNT_BITS-1:0] pending;
  logic [HOSTS-1:0]                 emit;

  always_comb begin
    for (int r = 0; r < HOSTS; r++) begin
      emit[r] = credit_enable && (pending[r] != '0);
    end
  end

  assign credit_start = |emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= {HOSTS{COUNT_BITS'(REGION_DEPTH)}};
      credit   <= '0;
      overflow <= 1'b0;
    end else begin
      for (int r = 0; r < HOSTS; r++) begin
        case ({read_region_hit[r], emit[r]})
          2'b10:   pending[r] <= pending[r] + COUNT_BITS'(1);
          2'b01:   pending[r] <= pending[r] - COUNT_BITS'(1);
          default: pending[r] <= pending[r];
        endcase
      end
      credit   <= emit;
      overflow <= in_valid && !accept;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  for (genvar r = 0; r < HOSTS; r++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_region_hit[r] |-> count[r] != '0);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pending[r] <= COUNT_BITS'(REGION_DEPTH));
  end

endmodule
