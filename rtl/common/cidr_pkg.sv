// ============================================================================
// cidr_pkg.sv  Sizes, field positions and codes of the unit
// ============================================================================

package cidr_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int HOSTS          = 4;
  localparam int DEVICES        = 4;
  localparam int LANES          = 2;
  localparam int LOCAL_IDS      = 16;

  // 512 or 768; the tag, FIFO and remap layouts follow from it
  localparam int TAGS_PER_HOST  = 768;
  localparam int HALF_TAGS      = TAGS_PER_HOST / 2;
  localparam int INDEX_BITS     = $clog2(HALF_TAGS);
  localparam int TAG_BITS       = INDEX_BITS + 1;

  localparam int REGION_DEPTH   = 32;
  localparam int XREQ_CREDITS   = 8;
  localparam int XRSP_CREDITS   = 4;
  localparam int RELEASE_DEPTH  = 20;

  // Drain window after reset, longer than MAX_TURNAROUND
  localparam int DRAIN_CYCLES   = 1024;
  localparam int MAX_TURNAROUND = 1000;

  // --------------------------------------------------------------------------
  // D2H request header
  // --------------------------------------------------------------------------
  localparam int HDR_BITS       = 64;
  localparam int HDR_OPCODE_LSB = 0;
  localparam int HDR_OPCODE_MSB = 4;
  localparam int HDR_CQID_LSB   = 5;
  localparam int HDR_CQID_MSB   = 16;
  localparam int HDR_NT         = 17;
  localparam int HDR_CACHE_LSB  = 18;
  localparam int HDR_CACHE_MSB  = 21;
  localparam int HDR_HOST_LSB   = 22;
  localparam int HDR_HOST_MSB   = 23;
  localparam int HDR_ADDR_LSB   = 24;
  localparam int HDR_ADDR_MSB   = 63;

  // --------------------------------------------------------------------------
  // H2D response
  // --------------------------------------------------------------------------
  localparam int RSP_BITS       = 34;
  localparam int RSP_OPCODE_LSB = 0;
  localparam int RSP_OPCODE_MSB = 3;
  localparam int RSP_DATA_LSB   = 4;
  localparam int RSP_DATA_MSB   = 15;
  localparam int RSP_PRE_LSB    = 16;
  localparam int RSP_PRE_MSB    = 17;
  localparam int RSP_CQID_LSB   = 18;
  localparam int RSP_CQID_MSB   = 29;
  localparam int RSP_CACHE_LSB  = 30;
  localparam int RSP_CACHE_MSB  = 33;

  // WritePull (GO follows) and Fast_GO_WritePull (ExtCmp follows) keep
  // the tag; every other opcode is final
  localparam logic [3:0] OPCODE_WRITE_PULL         = 4'b0001;
  localparam logic [3:0] OPCODE_FAST_GO_WRITE_PULL = 4'b1101;

  // --------------------------------------------------------------------------
  // Remap entry, (29,23) SEC-DED
  // --------------------------------------------------------------------------
  localparam int ENTRY_DATA_BITS = 23;
  localparam int ENTRY_CODE_BITS = 29;

  // --------------------------------------------------------------------------
  // Partition events
  // --------------------------------------------------------------------------
  localparam int EVENT_UNMAPPED  = 0;
  localparam int EVENT_PROTOCOL  = 1;
  localparam int EVENT_DED       = 2;
  localparam int EVENT_SEC       = 3;

  // --------------------------------------------------------------------------
  // Memory BIST command broadcast
  // --------------------------------------------------------------------------
  localparam int BIST_CMD_BITS  = 12;
  localparam int BIST_READ      = 0;
  localparam int BIST_WRITE     = 1;
  localparam int BIST_ADDR_LSB  = 2;
  localparam int BIST_ADDR_MSB  = 8;
  localparam int BIST_DATA      = 9;
  localparam int BIST_CLEAR     = 10;
  localparam int BIST_END       = 11;

endpackage
