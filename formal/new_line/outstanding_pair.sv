// ============================================================================
// outstanding_pair.sv  Outstanding bits beside a mutant of them
// ============================================================================

module outstanding_pair
  import cidr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 issue_valid,
  input  logic [1:0][INDEX_BITS-1:0] issue_index,
  input  logic [1:0]                 test_valid,
  input  logic [1:0][INDEX_BITS-1:0] test_index,
  input  logic [1:0]                 test_final,

  output logic                       outputs_equal,
  output logic                       bits_equal,
  output logic                       shared_clear
);

  // --------------------------------------------------------------------------
  // Design and mutant
  // --------------------------------------------------------------------------
  logic [1:0][1:0]               test_hit;
  logic [1:0][1:0][INDEX_BITS:0] outstanding_count;

  cidr_host_outstanding u_design (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_index       (issue_index),
    .test_valid        (test_valid),
    .test_index        (test_index),
    .test_final        (test_final),
    .test_hit          (test_hit[0]),
    .outstanding_count (outstanding_count[0])
  );

  cidr_host_outstanding_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_index       (issue_index),
    .test_valid        (test_valid),
    .test_index        (test_index),
    .test_final        (test_final),
    .test_hit          (test_hit[1]),
    .outstanding_count (outstanding_count[1])
  );

  // --------------------------------------------------------------------------
  // Outputs and bits
  // --------------------------------------------------------------------------
  assign outputs_equal = test_hit[0] == test_hit[1] && outstanding_count[0] == outstanding_count[1];

  assign bits_equal = u_design.g_half[0].outstanding == u_mutant.g_half[0].outstanding
                      && u_design.g_half[1].outstanding == u_mutant.g_half[1].outstanding;

  // Tag 81 cleared while tag 82 stays outstanding
  assign shared_clear = u_mutant.g_half[1].clear && test_index[1] == INDEX_BITS'(81)
                        && u_mutant.g_half[1].outstanding[82];

endmodule
