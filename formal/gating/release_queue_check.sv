// ============================================================================
// release_queue_check.sv  Gated release queue beside the ungated one
// ============================================================================

module release_queue_check
  import cidr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [DEVICES-1:0]                 push,
  input  logic [DEVICES-1:0][INDEX_BITS-1:0] push_index,

  output logic                               outputs_equal,
  output logic                               state_equal,
  output logic                               second_row_released
);

  // --------------------------------------------------------------------------
  // Both copies
  // --------------------------------------------------------------------------
  logic [1:0]                 release_valid;
  logic [1:0][INDEX_BITS-1:0] release_index;

  cidr_release_merge_queue_ungated u_ungated (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (push),
    .push_index    (push_index),
    .release_valid (release_valid[0]),
    .release_index (release_index[0])
  );

  // Scan enable is held low. An open gate loads every entry of the gated
  // queue, which the scan chain overwrites in the shift mode anyway.
  cidr_release_merge_queue u_gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .push          (push),
    .push_index    (push_index),
    .release_valid (release_valid[1]),
    .release_index (release_index[1])
  );

  // --------------------------------------------------------------------------
  // Outputs and state
  // --------------------------------------------------------------------------
  assign outputs_equal = release_valid[0] == release_valid[1] && release_index[0] == release_index[1];

  assign state_equal = u_ungated.storage == u_gated.storage
                       && u_ungated.write_row == u_gated.write_row
                       && u_ungated.read_row == u_gated.read_row
                       && u_ungated.fill == u_gated.fill
                       && u_ungated.column_filled == u_gated.column_filled
                       && u_ungated.write_column == u_gated.write_column
                       && u_ungated.read_column == u_gated.read_column
                       && u_ungated.head_valid == u_gated.head_valid
                       && u_ungated.head_index == u_gated.head_index;

  // A pop from the second row of column 2, once the rows have moved on
  assign second_row_released = u_gated.pop && u_gated.read_column[2] && u_gated.read_row[2][1]
                               && u_gated.head != '0;

endmodule
