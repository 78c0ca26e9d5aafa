// ============================================================================
// cidr_host_outstanding.sv  Outstanding bit of every tag
// ============================================================================

module cidr_host_outstanding
  import cidr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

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

  localparam int GROUP_SIZE = 16;
  localparam int GROUP_BITS = $clog2(GROUP_SIZE);
  localparam int GROUPS     = HALF_TAGS / GROUP_SIZE;
  localparam int UPPER_BITS = INDEX_BITS - GROUP_BITS;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [HALF_TAGS-1:0]     outstanding;
    logic [2**INDEX_BITS-1:0] padded;
    logic                     clear;

    assign padded         = (2**INDEX_BITS)'(outstanding);
    assign test_hit[half] = padded[test_index[half]];
    assign clear          = test_valid[half] && test_final[half] && test_hit[half];

    // Count, on the free clock
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding_count[half] <= '0;
      end else begin
        outstanding_count[half] <= outstanding_count[half] + (INDEX_BITS + 1)'(issue_valid[half])
                                   - (INDEX_BITS + 1)'(clear);
      end
    end

    // One clock gate a group of 16 bits. The enable takes a final test into
    // the group whether it hits or not, to keep test_hit and its read
    // multiplexer off the enable path. Each bit keeps its own next state, so
    // a group clocked for one bit leaves the other fifteen as they were.
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int FIRST = group * GROUP_SIZE;

      logic                  group_clk;
      logic                  issue_here;
      logic                  test_here;
      logic [GROUP_SIZE-1:0] bits;

      assign issue_here = issue_valid[half]
                          && issue_index[half][INDEX_BITS-1:GROUP_BITS] == UPPER_BITS'(group);
      assign test_here  = test_valid[half] && test_final[half]
                          && test_index[half][INDEX_BITS-1:GROUP_BITS] == UPPER_BITS'(group);

      cidr_clock_gate u_gate (
        .clk         (clk),
        .enable      (issue_here || test_here || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          bits <= '0;
        end else begin
          for (int index = FIRST; index < FIRST + GROUP_SIZE; index++) begin
            if (issue_valid[half] && issue_index[half] == INDEX_BITS'(index)) begin
              bits[index - FIRST] <= 1'b1;
            end else if (clear && test_index[half] == INDEX_BITS'(index)) begin
              bits[index - FIRST] <= 1'b0;
            end
          end
        end
      end

      assign outstanding[FIRST +: GROUP_SIZE] = bits;
    end
  end

endmodule
