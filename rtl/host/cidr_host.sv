// ============================================================================
// cidr_host.sv  Host partition: tag remap and cache ID map
// ============================================================================

module cidr_host
  import cidr_pkg::*;
(
  // Host request lanes
  output logic                       host_req0_valid,
  output logic [HDR_BITS-1:0]        host_req0_hdr,
  input  logic                       host_req0_ready,
  output logic                       host_req1_valid,
  output logic [HDR_BITS-1:0]        host_req1_hdr,
  input  logic                       host_req1_ready,

  // Host response lanes
  input  logic                       host_rsp0_valid,
  input  logic [RSP_BITS-1:0]        host_rsp0_data,
  output logic                       host_rsp0_ready,
  input  logic                       host_rsp1_valid,
  input  logic [RSP_BITS-1:0]        host_rsp1_data,
  output logic                       host_rsp1_ready,

  // Requests from the crossbar
  input  logic                       xreq0_valid,
  input  logic [HDR_BITS-1:0]        xreq0_hdr,
  input  logic [1:0]                 xreq0_dev,
  output logic                       xreq0_credit,
  input  logic                       xreq1_valid,
  input  logic [HDR_BITS-1:0]        xreq1_hdr,
  input  logic [1:0]                 xreq1_dev,
  output logic                       xreq1_credit,

  // Responses to the crossbar
  output logic                       xrsp0_valid,
  output logic [RSP_BITS-1:0]        xrsp0_data,
  output logic [1:0]                 xrsp0_dev,
  output logic [TAG_BITS-1:0]        xrsp0_tag,
  output logic                       xrsp0_final,
  input  logic [DEVICES-1:0]         xrsp0_credit,
  output logic                       xrsp1_valid,
  output logic [RSP_BITS-1:0]        xrsp1_data,
  output logic [1:0]                 xrsp1_dev,
  output logic [TAG_BITS-1:0]        xrsp1_tag,
  output logic                       xrsp1_final,
  input  logic [DEVICES-1:0]         xrsp1_credit,

  // Tag releases
  input  logic                       rel0_valid,
  input  logic [TAG_BITS-1:0]        rel0_tag,
  input  logic                       rel1_valid,
  input  logic [TAG_BITS-1:0]        rel1_tag,

  // Register bus
  input  logic                       cfg_req,
  input  logic                       cfg_write,
  input  logic [7:0]                 cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic [31:0]                cfg_rdata,
  output logic                       cfg_ack,
  output logic [3:0]                 err_event,

  // Memory BIST
  input  logic                       bist_en,
  input  logic [BIST_CMD_BITS-1:0]   bist_cmd,
  output logic [4:0]                 bist_fail,
  output logic                       bist_done,

  // Clock, reset and test
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                       test_mode,
  input  logic [3:0]                 scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                 scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Shared signals
  // --------------------------------------------------------------------------
  logic                             drain_active;
  logic                             closed;
  logic                             bist_en_q;
  logic [BIST_CMD_BITS-1:0]         bist_cmd_q;
  logic [4:0]                       collar_fail;
  logic [4:0]                       collar_done;

  logic [LOCAL_IDS-1:0]             map_valid;
  logic [LOCAL_IDS-1:0][1:0]        map_device;
  logic [LOCAL_IDS-1:0][3:0]        map_cache;
  logic [ENTRY_CODE_BITS-1:0]       injection_mask;
  logic [1:0]                       injection_arm;
  logic [1:0]                       injection_done;

  logic [1:0]                       tag_valid;
  logic [1:0][INDEX_BITS-1:0]       tag_index;
  logic [1:0]                       tag_pop;
  logic [1:0][INDEX_BITS:0]         free_count;
  logic [1:0]                       internal_valid;
  logic [1:0][INDEX_BITS-1:0]       internal_index;

  logic [1:0][ENTRY_CODE_BITS-1:0]  remap_codeword;
  logic [1:0]                       read_valid;
  logic [1:0][INDEX_BITS-1:0]       read_index;
  logic [1:0][ENTRY_CODE_BITS-1:0]  read_codeword;

  logic [1:0]                       test_valid;
  logic [1:0][INDEX_BITS-1:0]       test_index;
  logic [1:0]                       test_final;
  logic [1:0]                       test_hit;
  logic [1:0][INDEX_BITS:0]         outstanding_count;

  logic [1:0]                       stamped;
  logic [1:0]                       unmapped;
  logic [1:0]                       spurious;
  logic [1:0]                       wrong_lane;
  logic [1:0]                       single_error;
  logic [1:0]                       double_error;
  logic [1:0]                       drain_drop;

  // --------------------------------------------------------------------------
  // Request paths
  // --------------------------------------------------------------------------
  cidr_host_req_path #(
    .LANE (0)
  ) u_req0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .closed         (closed),
    .xreq_valid     (xreq0_valid),
    .xreq_hdr       (xreq0_hdr),
    .xreq_dev       (xreq0_dev),
    .xreq_credit    (xreq0_credit),
    .map_valid      (map_valid),
    .map_device     (map_device),
    .map_cache      (map_cache),
    .tag_valid      (tag_valid[0]),
    .tag_index      (tag_index[0]),
    .tag_pop        (tag_pop[0]),
    .remap_codeword (remap_codeword[0]),
    .host_req_valid (host_req0_valid),
    .host_req_hdr   (host_req0_hdr),
    .host_req_ready (host_req0_ready),
    .unmapped       (unmapped[0]),
    .stamped        (stamped[0])
  );

  cidr_host_req_path #(
    .LANE (1)
  ) u_req1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .closed         (closed),
    .xreq_valid     (xreq1_valid),
    .xreq_hdr       (xreq1_hdr),
    .xreq_dev       (xreq1_dev),
    .xreq_credit    (xreq1_credit),
    .map_valid      (map_valid),
    .map_device     (map_device),
    .map_cache      (map_cache),
    .tag_valid      (tag_valid[1]),
    .tag_index      (tag_index[1]),
    .tag_pop        (tag_pop[1]),
    .remap_codeword (remap_codeword[1]),
    .host_req_valid (host_req1_valid),
    .host_req_hdr   (host_req1_hdr),
    .host_req_ready (host_req1_ready),
    .unmapped       (unmapped[1]),
    .stamped        (stamped[1])
  );

  // --------------------------------------------------------------------------
  // Response paths
  // --------------------------------------------------------------------------
  cidr_host_rsp_path #(
    .LANE (0)
  ) u_rsp0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .drain_active   (drain_active),
    .closed         (closed),
    .host_rsp_valid (host_rsp0_valid),
    .host_rsp_data  (host_rsp0_data),
    .host_rsp_ready (host_rsp0_ready),
    .test_valid     (test_valid[0]),
    .test_index     (test_index[0]),
    .test_final     (test_final[0]),
    .test_hit       (test_hit[0]),
    .read_valid     (read_valid[0]),
    .read_index     (read_index[0]),
    .read_codeword  (read_codeword[0]),
    .xrsp_valid     (xrsp0_valid),
    .xrsp_data      (xrsp0_data),
    .xrsp_dev       (xrsp0_dev),
    .xrsp_tag       (xrsp0_tag),
    .xrsp_final     (xrsp0_final),
    .xrsp_credit    (xrsp0_credit),
    .internal_valid (internal_valid[0]),
    .internal_index (internal_index[0]),
    .drain_drop     (drain_drop[0]),
    .spurious       (spurious[0]),
    .wrong_lane     (wrong_lane[0]),
    .single_error   (single_error[0]),
    .double_error   (double_error[0])
  );

  cidr_host_rsp_path #(
    .LANE (1)
  ) u_rsp1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .drain_active   (drain_active),
    .closed         (closed),
    .host_rsp_valid (host_rsp1_valid),
    .host_rsp_data  (host_rsp1_data),
    .host_rsp_ready (host_rsp1_ready),
    .test_valid     (test_valid[1]),
    .test_index     (test_index[1]),
    .test_final     (test_final[1]),
    .test_hit       (test_hit[1]),
    .read_valid     (read_valid[1]),
    .read_index     (read_index[1]),
    .read_codeword  (read_codeword[1]),
    .xrsp_valid     (xrsp1_valid),
    .xrsp_data      (xrsp1_data),
    .xrsp_dev       (xrsp1_dev),
    .xrsp_tag       (xrsp1_tag),
    .xrsp_final     (xrsp1_final),
    .xrsp_credit    (xrsp1_credit),
    .internal_valid (internal_valid[1]),
    .internal_index (internal_index[1]),
    .drain_drop     (drain_drop[1]),
    .spurious       (spurious[1]),
    .wrong_lane     (wrong_lane[1]),
    .single_error   (single_error[1]),
    .double_error   (double_error[1])
  );

  // --------------------------------------------------------------------------
  // Free-tag FIFO
  // --------------------------------------------------------------------------
  cidr_host_free_tags u_free_tags (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .release_valid  ({rel1_valid, rel0_valid}),
    .release_tag    ({rel1_tag, rel0_tag}),
    .internal_valid (internal_valid),
    .internal_index (internal_index),
    .tag_valid      (tag_valid),
    .tag_index      (tag_index),
    .pop            (tag_pop),
    .free_count     (free_count),
    .bist_en        (bist_en_q),
    .bist_cmd       (bist_cmd_q),
    .bist_fail      (collar_fail[4]),
    .bist_done      (collar_done[4])
  );

  // --------------------------------------------------------------------------
  // Remap table and outstanding bits
  // --------------------------------------------------------------------------
  cidr_host_remap u_remap (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_valid    (tag_pop),
    .write_index    (tag_index),
    .write_codeword (remap_codeword),
    .injection_mask (injection_mask),
    .injection_arm  (injection_arm),
    .injection_done (injection_done),
    .read_valid     (read_valid),
    .read_index     (read_index),
    .read_codeword  (read_codeword),
    .bist_en        (bist_en_q),
    .bist_cmd       (bist_cmd_q),
    .bist_fail      (collar_fail[3:0]),
    .bist_done      (collar_done[3:0])
  );

  cidr_host_outstanding u_outstanding (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .issue_valid       (tag_pop),
    .issue_index       (tag_index),
    .test_valid        (test_valid),
    .test_index        (test_index),
    .test_final        (test_final),
    .test_hit          (test_hit),
    .outstanding_count (outstanding_count)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  // In a double_error pulse, internal_valid is the dropped response's final
  // flag and internal_index its tag index
  cidr_host_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .cfg_ack           (cfg_ack),
    .map_valid         (map_valid),
    .map_device        (map_device),
    .map_cache         (map_cache),
    .injection_mask    (injection_mask),
    .injection_arm     (injection_arm),
    .injection_done    (injection_done),
    .stamped           (stamped),
    .sent              ({xrsp1_valid, xrsp0_valid}),
    .unmapped          (unmapped),
    .spurious          (spurious),
    .wrong_lane        (wrong_lane),
    .single_error      (single_error),
    .double_error      (double_error),
    .double_error_final (internal_valid),
    .double_error_index (internal_index),
    .drain_drop        (drain_drop),
    .err_event         (err_event),
    .free_count        (free_count),
    .outstanding_count (outstanding_count),
    .drain_active      (drain_active),
    .closed            (closed),
    .bist_en           (bist_en),
    .bist_cmd          (bist_cmd),
    .bist_en_q         (bist_en_q),
    .bist_cmd_q        (bist_cmd_q),
    .collar_fail       (collar_fail),
    .collar_done       (collar_done),
    .bist_fail         (bist_fail),
    .bist_done         (bist_done)
  );

endmodule
