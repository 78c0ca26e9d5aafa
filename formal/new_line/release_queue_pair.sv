// ============================================================================
// release_queue_pair.sv  Release queue beside a mutant of it
// ============================================================================

module release_queue_pair
  import cidr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [DEVICES-1:0]                 push,
  input  logic [DEVICES-1:0][INDEX_BITS-1:0] push_index,

  output logic                               outputs_equal,
  output logic                               control_equal,
  output logic                               entries_equal,
  output logic                               entries_tracked,
  output logic                               second_row_released
);

  localparam int COLUMNS      = DEVICES;
  localparam int COLUMN_DEPTH = RELEASE_DEPTH / COLUMNS;
  localparam int FILL_BITS    = $clog2(COLUMN_DEPTH + 1);

  // $onehot is not read by the formal flow's SystemVerilog reader
  function automatic logic one_hot(logic [COLUMN_DEPTH-1:0] value);
    return value != '0 && (value & (value - 1'b1)) == '0;
  endfunction

  // --------------------------------------------------------------------------
  // Design and mutant
  // --------------------------------------------------------------------------
  logic [1:0]                 release_valid;
  logic [1:0][INDEX_BITS-1:0] release_index;

  // Scan enable is held low. An open gate reloads every entry, and in the
  // shift mode the scan chain owns the entries anyway.
  cidr_release_merge_queue u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .push          (push),
    .push_index    (push_index),
    .release_valid (release_valid[0]),
    .release_index (release_index[0])
  );

  cidr_release_merge_queue_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .push          (push),
    .push_index    (push_index),
    .release_valid (release_valid[1]),
    .release_index (release_index[1])
  );

  // --------------------------------------------------------------------------
  // Outputs and control state
  // --------------------------------------------------------------------------
  assign outputs_equal = release_valid[0] == release_valid[1] && release_index[0] == release_index[1];

  assign control_equal = u_design.write_row == u_mutant.write_row
                         && u_design.read_row == u_mutant.read_row
                         && u_design.fill == u_mutant.fill
                         && u_design.column_filled == u_mutant.column_filled
                         && u_design.write_column == u_mutant.write_column
                         && u_design.read_column == u_mutant.read_column
                         && one_hot(COLUMN_DEPTH'(u_design.read_column))
                         && u_design.head_valid == u_mutant.head_valid
                         && u_design.head_index == u_mutant.head_index;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // An entry not written since reset may differ between the two, because a
  // reset need not reach the storage. Such an entry must never be live, that
  // is among the fill entries from the read row on. Once every entry of a
  // column has been written, the column's entries are equal outright.
  logic [COLUMNS-1:0][COLUMN_DEPTH-1:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        for (int r = 0; r < COLUMN_DEPTH; r++) begin
          if (u_design.column_write[c] && u_design.write_row[c][r]) begin
            written[c][r] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    int                   read_position;
    int                   write_position;
    int                   distance;
    logic [FILL_BITS-1:0] column_fill;
    logic                 tracked;

    entries_equal   = 1'b1;
    entries_tracked = 1'b1;
    for (int c = 0; c < COLUMNS; c++) begin
      read_position  = 0;
      write_position = 0;
      column_fill    = u_design.fill[c];
      for (int r = 0; r < COLUMN_DEPTH; r++) begin
        if (u_design.read_row[c][r]) begin
          read_position = r;
        end
        if (u_design.write_row[c][r]) begin
          write_position = r;
        end
        if (written[c][r] && u_design.storage[c][r] != u_mutant.storage[c][r]) begin
          entries_equal = 1'b0;
        end
      end

      tracked = one_hot(u_design.read_row[c]) && one_hot(u_design.write_row[c])
                && column_fill < FILL_BITS'(COLUMN_DEPTH)
                && write_position == (read_position + int'(column_fill)) % COLUMN_DEPTH
                && u_design.column_filled[c] == (column_fill != '0);
      for (int r = 0; r < COLUMN_DEPTH; r++) begin
        distance = (r + COLUMN_DEPTH - read_position) % COLUMN_DEPTH;
        if (distance < int'(column_fill) && !written[c][r]) begin
          tracked = 1'b0;
        end
      end
      if (!(&written[c]) && !tracked) begin
        entries_tracked = 1'b0;
      end
    end
  end

  // A pop from the second row of column 2, once the rows have moved on
  assign second_row_released = u_mutant.pop && u_mutant.read_column[2] && u_mutant.read_row[2][1]
                               && u_mutant.head != '0;

endmodule
