// ============================================================================
// cidr_host_rsp_path.sv  H2D response pipeline of one lane
// ============================================================================

module cidr_host_rsp_path
  import cidr_pkg::*;
  import cidr_host_secded_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       drain_active,
  input  logic                       closed,

  // Host side
  input  logic                       host_rsp_valid,
  // The host-local cache ID is replaced
  // verilator lint_off UNUSEDSIGNAL
  input  logic [RSP_BITS-1:0]        host_rsp_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                       host_rsp_ready,

  // Outstanding test and clear
  output logic                       test_valid,
  output logic [INDEX_BITS-1:0]      test_index,
  output logic                       test_final,
  input  logic                       test_hit,

  // Remap read
  output logic                       read_valid,
  output logic [INDEX_BITS-1:0]      read_index,
  input  logic [ENTRY_CODE_BITS-1:0] read_codeword,

  // Crossbar side
  output logic                       xrsp_valid,
  output logic [RSP_BITS-1:0]        xrsp_data,
  output logic [1:0]                 xrsp_dev,
  output logic [TAG_BITS-1:0]        xrsp_tag,
  output logic                       xrsp_final,
  input  logic [DEVICES-1:0]         xrsp_credit,

  // Tag freed after a double-bit error on a final response
  output logic                       internal_valid,
  output logic [INDEX_BITS-1:0]      internal_index,

  // Counter and event pulses
  output logic                       drain_drop,
  output logic                       spurious,
  output logic                       wrong_lane,
  output logic                       single_error,
  output logic                       double_error
);

  // Three responses can be in the pipeline and one more taken while the
  // ready is high, so a wait queue of eight leaves three entries of slack
  // before the ready falls.
  localparam int WAIT_DEPTH = 8;
  localparam int COUNT_BITS = $clog2(WAIT_DEPTH + 1);
  localparam int KEPT_BITS  = RSP_PRE_MSB + 1;

  // --------------------------------------------------------------------------
  // Cycle 0: input register
  // --------------------------------------------------------------------------
  logic                  capture_valid;
  logic                  capture_drain;
  logic [RSP_CQID_MSB:0] capture_data;
  logic                  capture_load;
  logic                  capture_clock;

  assign capture_load = host_rsp_valid && host_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_drain <= 1'b0;
    end else begin
      capture_valid <= capture_load;
      capture_drain <= drain_active;
    end
  end

  cidr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (!rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= host_rsp_data[RSP_CQID_MSB:0];
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 1: lane and range check, outstanding test, bank read address
  // --------------------------------------------------------------------------
  // A tag of neither half counts as spurious; a tag of the other half as
  // arriving on the wrong lane.
  logic [11:0] cqid;
  logic        in_range;
  logic        live;
  logic        own_half;
  logic        pass;
  logic        drain_drop_next;
  logic        spurious_next;
  logic        wrong_lane_next;

  assign cqid            = capture_data[RSP_CQID_MSB:RSP_CQID_LSB];
  assign in_range        = (cqid >> TAG_BITS) == '0
                           && (INDEX_BITS + 1)'(cqid[INDEX_BITS-1:0]) < (INDEX_BITS + 1)'(HALF_TAGS);
  assign live            = capture_valid && !capture_drain;
  assign own_half        = cqid[TAG_BITS-1] == 1'(LANE);

  assign test_valid      = live && in_range && own_half;
  assign test_index      = cqid[INDEX_BITS-1:0];
  assign test_final      = capture_data[RSP_OPCODE_MSB:RSP_OPCODE_LSB] != OPCODE_WRITE_PULL
                           && capture_data[RSP_OPCODE_MSB:RSP_OPCODE_LSB] != OPCODE_FAST_GO_WRITE_PULL;
  assign pass            = test_valid && test_hit;

  assign read_valid      = test_valid;
  assign read_index      = cqid[INDEX_BITS-1:0];

  assign drain_drop_next = capture_valid && capture_drain;
  assign wrong_lane_next = live && in_range && !own_half;
  assign spurious_next   = (live && !in_range) || (test_valid && !test_hit);

  // --------------------------------------------------------------------------
  // Cycle 2: bank read
  // --------------------------------------------------------------------------
  logic                 read_stage_valid;
  logic                 read_stage_final;
  logic [TAG_BITS-1:0]  read_stage_tag;
  logic [KEPT_BITS-1:0] read_stage_kept;
  logic                 read_stage_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= pass;
    end
  end

  cidr_clock_gate u_read_stage_gate (
    .clk         (clk),
    .enable      (pass || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_stage_clock)
  );

  always_ff @(posedge read_stage_clock) begin
    if (!rst_n) begin
      read_stage_final <= 1'b0;
      read_stage_tag   <= '0;
      read_stage_kept  <= '0;
    end else begin
      read_stage_final <= test_final;
      read_stage_tag   <= cqid[TAG_BITS-1:0];
      read_stage_kept  <= capture_data[KEPT_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 3: correction and restore
  // --------------------------------------------------------------------------
  logic                       correct_valid;
  logic                       correct_final;
  logic [TAG_BITS-1:0]        correct_tag;
  logic [KEPT_BITS-1:0]       correct_kept;
  logic [ENTRY_CODE_BITS-1:0] correct_codeword;
  logic                       correct_clock;
  // The corrected opcode is not needed
  // verilator lint_off UNUSEDSIGNAL
  logic [ENTRY_DATA_BITS-1:0] entry;
  // verilator lint_on UNUSEDSIGNAL
  logic                       entry_single_error;
  logic                       entry_double_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_valid <= 1'b0;
    end else begin
      correct_valid <= read_stage_valid;
    end
  end

  cidr_clock_gate u_correct_gate (
    .clk         (clk),
    .enable      (read_stage_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (correct_clock)
  );

  always_ff @(posedge correct_clock) begin
    if (!rst_n) begin
      correct_final    <= 1'b0;
      correct_tag      <= '0;
      correct_kept     <= '0;
      correct_codeword <= '0;
    end else begin
      correct_final    <= read_stage_final;
      correct_tag      <= read_stage_tag;
      correct_kept     <= read_stage_kept;
      correct_codeword <= read_codeword;
    end
  end

  cidr_host_secded_decoder u_decoder (
    .codeword     (correct_codeword),
    .data         (entry),
    .single_error (entry_single_error),
    .double_error (entry_double_error)
  );

  logic                candidate_valid;
  logic [RSP_BITS-1:0] candidate_data;

  assign candidate_valid = correct_valid && !entry_double_error;
  assign candidate_data  = {entry[ENTRY_CACHE_MSB:ENTRY_CACHE_LSB],
                            entry[ENTRY_CQID_MSB:ENTRY_CQID_LSB],
                            correct_kept};

  // --------------------------------------------------------------------------
  // Credits, wait queue and xrsp register
  // --------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] queue_count;
  logic                  queue_send;

  cidr_host_rsp_queue #(
    .DEPTH (WAIT_DEPTH)
  ) u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .candidate_valid  (candidate_valid),
    .candidate_data   (candidate_data),
    .candidate_device (entry[ENTRY_DEVICE_MSB:ENTRY_DEVICE_LSB]),
    .candidate_tag    (correct_tag),
    .candidate_final  (correct_final),
    .xrsp_valid       (xrsp_valid),
    .xrsp_data        (xrsp_data),
    .xrsp_dev         (xrsp_dev),
    .xrsp_tag         (xrsp_tag),
    .xrsp_final       (xrsp_final),
    .xrsp_credit      (xrsp_credit),
    .queue_count      (queue_count),
    .queue_send       (queue_send)
  );

  // --------------------------------------------------------------------------
  // Host ready
  // --------------------------------------------------------------------------
  // Every response that may still need a queue entry is counted: the three
  // pipeline stages, the one taken in this cycle and the one the ready
  // would take next.
  logic [COUNT_BITS:0] claimed;

  assign claimed = (COUNT_BITS + 1)'(queue_count) - (COUNT_BITS + 1)'(queue_send)
                   + (COUNT_BITS + 1)'(capture_valid) + (COUNT_BITS + 1)'(read_stage_valid)
                   + (COUNT_BITS + 1)'(correct_valid) + (COUNT_BITS + 1)'(host_rsp_ready) + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rsp_ready <= 1'b0;
    end else begin
      host_rsp_ready <= !closed && claimed <= (COUNT_BITS + 1)'(WAIT_DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Internal free and pulses
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      internal_valid <= 1'b0;
      internal_index <= '0;
      drain_drop     <= 1'b0;
      spurious       <= 1'b0;
      wrong_lane     <= 1'b0;
      single_error   <= 1'b0;
      double_error   <= 1'b0;
    end else begin
      internal_valid <= correct_valid && entry_double_error && correct_final;
      internal_index <= correct_tag[INDEX_BITS-1:0];
      drain_drop     <= drain_drop_next;
      spurious       <= spurious_next;
      wrong_lane     <= wrong_lane_next;
      single_error   <= correct_valid && entry_single_error;
      double_error   <= correct_valid && entry_double_error;
    end
  end

endmodule
