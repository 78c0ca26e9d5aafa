// ============================================================================
// cidr_host_outstanding_ungated.sv  Outstanding bits before clock gating
// ============================================================================

module cidr_host_outstanding_ungated
  import cidr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Tag issued by the request path of a half
  input  logic [1:0]                 issue_valid,
  input  logic [1:0][INDEX_BITS-1:0] issue_index,

  // Test, and clear for a final response, in one stage
  input  logic [1:0]                 test_valid,
  input  logic [1:0][INDEX_BITS-1:0] test_index,
  input  logic [1:0]                 test_final,
  output logic [1:0]                 test_hit,

  output logic [1:0][INDEX_BITS:0]   outstanding_count
);

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [HALF_TAGS-1:0]     outstanding;
    logic [2**INDEX_BITS-1:0] padded;
    logic                     clear;

    assign padded         = (2**INDEX_BITS)'(outstanding);
    assign test_hit[half] = padded[test_index[half]];
    assign clear          = test_valid[half] && test_final[half] && test_hit[half];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding             <= '0;
        outstanding_count[half] <= '0;
      end else begin
        for (int index = 0; index < HALF_TAGS; index++) begin
          if (issue_valid[half] && issue_index[half] == INDEX_BITS'(index)) begin
            outstanding[index] <= 1'b1;
          end else if (clear && test_index[half] == INDEX_BITS'(index)) begin
            outstanding[index] <= 1'b0;
          end
        end
        outstanding_count[half] <= outstanding_count[half] + (INDEX_BITS + 1)'(issue_valid[half])
                                   - (INDEX_BITS + 1)'(clear);
      end
    end
  end

endmodule
