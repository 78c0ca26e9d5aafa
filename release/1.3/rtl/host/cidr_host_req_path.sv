// ============================================================================
// cidr_host_req_path.sv  D2H request pipeline of one lane
// ============================================================================

module cidr_host_req_path
  import cidr_pkg::*;
  import cidr_host_secded_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               closed,

  // Crossbar side
  input  logic                               xreq_valid,
  input  logic [HDR_BITS-1:0]                xreq_hdr,
  input  logic [1:0]                         xreq_dev,
  output logic                               xreq_credit,

  // Cache ID map
  input  logic [LOCAL_IDS-1:0]               map_valid,
  input  logic [LOCAL_IDS-1:0][1:0]          map_device,
  input  logic [LOCAL_IDS-1:0][3:0]          map_cache,

  // Free tag of this lane's half
  input  logic                               tag_valid,
  input  logic [INDEX_BITS-1:0]              tag_index,
  output logic                               tag_pop,

  // Remap entry, written with the tag pop
  output logic [ENTRY_CODE_BITS-1:0]         remap_codeword,

  // Host side
  output logic                               host_req_valid,
  output logic [HDR_BITS-1:0]                host_req_hdr,
  input  logic                               host_req_ready,

  // Counter and event pulses
  output logic                               unmapped,
  output logic                               stamped
);

  // Queue entry: the header without its host field, and the source device
  localparam int ENTRY_BITS = HDR_BITS;

  typedef struct packed {
    logic [1:0]                           device;
    logic [HDR_ADDR_MSB:HDR_ADDR_LSB]     address;
    logic [3:0]                           cache;
    logic                                 non_temporal;
    logic [11:0]                          cqid;
    logic [HDR_OPCODE_MSB:HDR_OPCODE_LSB] opcode;
  } entry_t;

  // --------------------------------------------------------------------------
  // Cycle 0: input queue, bypassed when empty
  // --------------------------------------------------------------------------
  entry_t incoming;
  entry_t queue_head;
  logic   queue_empty;
  logic   lookup_free;
  logic   load_from_queue;
  logic   load_from_input;

  assign incoming = '{
    device:       xreq_dev,
    address:      xreq_hdr[HDR_ADDR_MSB:HDR_ADDR_LSB],
    cache:        xreq_hdr[HDR_CACHE_MSB:HDR_CACHE_LSB],
    non_temporal: xreq_hdr[HDR_NT],
    cqid:         xreq_hdr[HDR_CQID_MSB:HDR_CQID_LSB],
    opcode:       xreq_hdr[HDR_OPCODE_MSB:HDR_OPCODE_LSB]
  };

  assign load_from_queue = lookup_free && !queue_empty;
  assign load_from_input = lookup_free && queue_empty && xreq_valid;

  cidr_host_req_queue #(
    .WIDTH (ENTRY_BITS)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (xreq_valid && !load_from_input),
    .push_data (incoming),
    .pop       (load_from_queue),
    .empty     (queue_empty),
    .head      (queue_head)
  );

  // An entry leaves the queue as it enters the lookup stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xreq_credit <= 1'b0;
    end else begin
      xreq_credit <= (load_from_queue || load_from_input) && !closed;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 1: cache ID map lookup and entry encoding
  // --------------------------------------------------------------------------
  logic                       lookup_valid;
  entry_t                     lookup;
  logic                       lookup_clock;
  logic [LOCAL_IDS-1:0]       match;
  logic [3:0]                 local_id;
  logic                       hit;
  logic [ENTRY_CODE_BITS-1:0] codeword;
  logic                       stamp_free;

  assign lookup_free = !lookup_valid || stamp_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (lookup_free) begin
      lookup_valid <= !queue_empty || xreq_valid;
    end
  end

  cidr_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (load_from_queue || load_from_input || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    if (!rst_n) begin
      lookup <= '0;
    end else begin
      lookup <= queue_empty ? incoming : queue_head;
    end
  end

  always_comb begin
    for (int id = 0; id < LOCAL_IDS; id++) begin
      match[id] = map_valid[id] && map_device[id] == lookup.device && map_cache[id] == lookup.cache;
    end
  end

  // Lowest matching local ID
  always_comb begin
    local_id = '0;
    for (int id = LOCAL_IDS - 1; id >= 0; id--) begin
      if (match[id]) begin
        local_id = 4'(id);
      end
    end
  end

  assign hit = |match;

  logic [ENTRY_DATA_BITS-1:0] entry_data;

  always_comb begin
    entry_data                                   = '0;
    entry_data[ENTRY_CQID_MSB:ENTRY_CQID_LSB]     = lookup.cqid;
    entry_data[ENTRY_DEVICE_MSB:ENTRY_DEVICE_LSB] = lookup.device;
    entry_data[ENTRY_CACHE_MSB:ENTRY_CACHE_LSB]   = lookup.cache;
    entry_data[ENTRY_OPCODE_MSB:ENTRY_OPCODE_LSB] = lookup.opcode;
  end

  cidr_host_secded_encoder u_encoder (
    .data     (entry_data),
    .codeword (codeword)
  );

  // --------------------------------------------------------------------------
  // Cycle 2: tag pop, remap write and stamp
  // --------------------------------------------------------------------------
  logic                                 stamp_valid;
  logic [HDR_OPCODE_MSB:HDR_OPCODE_LSB] stamp_opcode;
  logic                                 stamp_non_temporal;
  logic [HDR_ADDR_MSB:HDR_ADDR_LSB]     stamp_address;
  logic [3:0]                           stamp_local_id;
  logic [ENTRY_CODE_BITS-1:0]           stamp_codeword;
  logic                                 stamp_load;
  logic                                 stamp_clock;
  logic                                 skid_valid;
  logic [HDR_BITS-1:0]                  stamped_hdr;

  assign tag_pop    = stamp_valid && tag_valid && !skid_valid;
  assign stamp_free = !stamp_valid || tag_pop;
  assign stamp_load = stamp_free && lookup_valid && hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_valid <= 1'b0;
    end else if (stamp_free) begin
      stamp_valid <= lookup_valid && hit;
    end
  end

  cidr_clock_gate u_stamp_gate (
    .clk         (clk),
    .enable      (stamp_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stamp_clock)
  );

  always_ff @(posedge stamp_clock) begin
    if (!rst_n) begin
      stamp_opcode       <= '0;
      stamp_non_temporal <= 1'b0;
      stamp_address      <= '0;
      stamp_local_id     <= '0;
      stamp_codeword     <= '0;
    end else begin
      stamp_opcode       <= lookup.opcode;
      stamp_non_temporal <= lookup.non_temporal;
      stamp_address      <= lookup.address;
      stamp_local_id     <= local_id;
      stamp_codeword     <= codeword;
    end
  end

  assign remap_codeword = stamp_codeword;

  always_comb begin
    stamped_hdr                                 = '0;
    stamped_hdr[HDR_OPCODE_MSB:HDR_OPCODE_LSB] = stamp_opcode;
    stamped_hdr[HDR_CQID_MSB:HDR_CQID_LSB]     = 12'({1'(LANE), tag_index});
    stamped_hdr[HDR_NT]                        = stamp_non_temporal;
    stamped_hdr[HDR_CACHE_MSB:HDR_CACHE_LSB]   = stamp_local_id;
    stamped_hdr[HDR_ADDR_MSB:HDR_ADDR_LSB]     = stamp_address;
  end

  // --------------------------------------------------------------------------
  // Host output register and skid register
  // --------------------------------------------------------------------------
  // The host ready reaches only these two registers. The pipeline stops
  // while the skid register is full.
  logic                output_load;
  logic                skid_load;
  logic [HDR_BITS-1:0] skid_hdr;
  logic                output_clock;
  logic                skid_clock;

  assign output_load = !host_req_valid || host_req_ready;
  assign skid_load   = host_req_valid && !host_req_ready && tag_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_req_valid <= 1'b0;
      skid_valid     <= 1'b0;
    end else begin
      if (output_load) begin
        host_req_valid <= (skid_valid || tag_pop) && !closed;
        skid_valid     <= 1'b0;
      end else if (skid_load) begin
        skid_valid     <= 1'b1;
      end
    end
  end

  cidr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((output_load && (skid_valid || tag_pop)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  cidr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      host_req_hdr <= '0;
    end else begin
      host_req_hdr <= skid_valid ? skid_hdr : stamped_hdr;
    end
  end

  always_ff @(posedge skid_clock) begin
    if (!rst_n) begin
      skid_hdr <= '0;
    end else begin
      skid_hdr <= stamped_hdr;
    end
  end

  // --------------------------------------------------------------------------
  // Pulses
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unmapped <= 1'b0;
      stamped  <= 1'b0;
    end else begin
      unmapped <= stamp_free && lookup_valid && !hit;
      stamped  <= tag_pop;
    end
  end

endmodule
