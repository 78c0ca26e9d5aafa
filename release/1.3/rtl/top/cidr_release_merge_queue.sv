// ============================================================================
// cidr_release_merge_queue.sv  Release queue, four pushes and one pop
// ============================================================================

module cidr_release_merge_queue
  import cidr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [DEVICES-1:0]                 push,
  input  logic [DEVICES-1:0][INDEX_BITS-1:0] push_index,
  output logic                               release_valid,
  output logic [INDEX_BITS-1:0]              release_index
);

  // Four columns of five entries. Pushes of one cycle go to consecutive
  // columns from the write column on, and pops take the columns in the same
  // rotation, so the queue stays first in, first out and its columns differ
  // in fill by one at most.
  localparam int COLUMNS       = DEVICES;
  localparam int COLUMN_DEPTH  = RELEASE_DEPTH / COLUMNS;
  localparam int SHIFT_BITS    = $clog2(COLUMNS);
  localparam int COUNT_BITS    = $clog2(RELEASE_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Push placement
  // --------------------------------------------------------------------------
  // Column c takes the k-th push of the cycle, k = c - write_column. The
  // rank of each column comes from the one-hot write column alone, so the
  // pushes pass only the pick of the k-th push.
  logic [COLUMNS-1:0]                          write_column;
  logic [DEVICES-1:0][DEVICES-1:0]             kth_push;
  logic [DEVICES:1]                            at_least;
  logic [SHIFT_BITS-1:0]                       write_shift;
  logic [COLUMNS-1:0]                          column_write;
  logic [COLUMNS-1:0][INDEX_BITS-1:0]          column_index;

  // The pushes are counted in one-hot and threshold form, so no adder
  // stands between the pushes and the columns
  always_comb begin
    logic [DEVICES:0] seen;
    logic             all_set;
    int               members;
    seen = (DEVICES + 1)'(1);
    for (int j = 0; j < DEVICES; j++) begin
      for (int k = 0; k < DEVICES; k++) begin
        kth_push[k][j] = push[j] && seen[k];
      end
      if (push[j]) begin
        seen = {seen[DEVICES-1:0], 1'b0};
      end
    end

    // at_least[k]: k or more pushes, as an OR of the k-lane subsets
    at_least = '0;
    for (int subset = 1; subset < (1 << DEVICES); subset++) begin
      members = 0;
      all_set = 1'b1;
      for (int j = 0; j < DEVICES; j++) begin
        if (subset[j]) begin
          members = members + 1;
          all_set = all_set && push[j];
        end
      end
      at_least[members] = at_least[members] || all_set;
    end

    // The write column moves on by the number of pushes
    write_shift = '0;
    for (int k = 1; k <= DEVICES; k++) begin
      if (at_least[k]) begin
        write_shift = SHIFT_BITS'(k % COLUMNS);
      end
    end

    for (int c = 0; c < COLUMNS; c++) begin
      column_write[c] = 1'b0;
      column_index[c] = '0;
      for (int k = 0; k < DEVICES; k++) begin
        column_write[c] = column_write[c] || (write_column[(c + COLUMNS - k) % COLUMNS] && at_least[k + 1]);
        for (int j = 0; j < DEVICES; j++) begin
          column_index[c] = column_index[c] | ({INDEX_BITS{write_column[(c + COLUMNS - k) % COLUMNS] && kth_push[k][j]}} & push_index[j]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Columns
  // --------------------------------------------------------------------------
  // Rows and columns are counted in one-hot form. The oldest entry always
  // stands in the read column, so the queue holds entries exactly when that
  // column does.
  localparam int FILL_BITS = $clog2(COLUMN_DEPTH + 1);

  logic [COLUMNS-1:0][COLUMN_DEPTH-1:0]                 write_row;
  logic [COLUMNS-1:0][COLUMN_DEPTH-1:0]                 read_row;
  logic [COLUMNS-1:0][COLUMN_DEPTH-1:0][INDEX_BITS-1:0] storage;
  logic [COLUMNS-1:0][INDEX_BITS-1:0]                   column_head;
  logic [COLUMNS-1:0][FILL_BITS-1:0]                    fill;
  logic [COLUMNS-1:0]                                   column_filled;
  logic [COLUMNS-1:0]                                   column_read;
  logic [COLUMNS-1:0]                                   read_column;
  logic [INDEX_BITS-1:0]                                head;
  logic                                                 pop;

  always_comb begin
    pop  = |(read_column & column_filled);
    head = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      column_read[c] = pop && read_column[c];
      column_head[c] = '0;
      for (int r = 0; r < COLUMN_DEPTH; r++) begin
        column_head[c] = column_head[c] | ({INDEX_BITS{read_row[c][r]}} & storage[c][r]);
      end
      head = head | ({INDEX_BITS{read_column[c]}} & column_head[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row     <= {COLUMNS{COLUMN_DEPTH'(1)}};
      read_row      <= {COLUMNS{COLUMN_DEPTH'(1)}};
      storage       <= '0;
      fill          <= '0;
      column_filled <= '0;
      write_column  <= COLUMNS'(1);
      read_column   <= COLUMNS'(1);
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        for (int r = 0; r < COLUMN_DEPTH; r++) begin
          if (column_write[c] && write_row[c][r]) begin
            storage[c][r] <= column_index[c];
          end
        end
        if (column_write[c]) begin
          write_row[c] <= {write_row[c][COLUMN_DEPTH-2:0], write_row[c][COLUMN_DEPTH-1]};
        end
        if (column_read[c]) begin
          read_row[c] <= {read_row[c][COLUMN_DEPTH-2:0], read_row[c][COLUMN_DEPTH-1]};
        end
        case ({column_write[c], column_read[c]})
          2'b10: begin
            fill[c]          <= fill[c] + FILL_BITS'(1);
            column_filled[c] <= 1'b1;
          end
          2'b01: begin
            fill[c]          <= fill[c] - FILL_BITS'(1);
            column_filled[c] <= (fill[c] > FILL_BITS'(1));
          end
          default: begin
            fill[c]          <= fill[c];
            column_filled[c] <= column_filled[c];
          end
        endcase
      end
      for (int k = 0; k < COLUMNS; k++) begin
        if (write_shift == SHIFT_BITS'(k)) begin
          for (int c = 0; c < COLUMNS; c++) begin
            write_column[c] <= write_column[(c + COLUMNS - k) % COLUMNS];
          end
        end
      end
      if (pop) begin
        read_column <= {read_column[COLUMNS-2:0], read_column[COLUMNS-1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release registers
  // --------------------------------------------------------------------------
  // The head is registered beside the queue and again at the partition, so
  // that the wire between them has a cycle of its own. With one register,
  // placement pulled the queue and that register apart, and the pop path
  // missed setup by 227 to 299 ps in three of five top placements.
  logic                  head_valid;
  logic [INDEX_BITS-1:0] head_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      head_index    <= '0;
      release_valid <= 1'b0;
      release_index <= '0;
    end else begin
      head_valid    <= pop;
      release_valid <= head_valid;
      if (pop) begin
        head_index <= head;
      end
      if (head_valid) begin
        release_index <= head_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Entries are placed in strict rotation, so a write into a full column
  // would be the 21st entry
  logic [COUNT_BITS-1:0] count;

  always_comb begin
    count = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      count = count + COUNT_BITS'(fill[c]);
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      column_write[c] |-> (fill[c] < FILL_BITS'(COLUMN_DEPTH)) || column_read[c]);
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count <= COUNT_BITS'(RELEASE_DEPTH));

endmodule
