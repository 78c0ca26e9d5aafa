// ============================================================================
// cidr_rsp_xbar_queue.sv  Response virtual output queue, four entries
// ============================================================================

module cidr_rsp_xbar_queue #(
  parameter int WIDTH = 44
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry
);

  localparam int DEPTH        = cidr_pkg::XRSP_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      case ({push, pop})
        2'b10: begin
          count      <= count + COUNT_BITS'(1);
          head_valid <= 1'b1;
        end
        2'b01: begin
          count      <= count - COUNT_BITS'(1);
          head_valid <= (count > COUNT_BITS'(1));
        end
        default: begin
          count      <= count;
          head_valid <= head_valid;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Storage, one clock gate an entry
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    cidr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && (write_pointer == POINTER_BITS'(e))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= push_entry;
      end
    end

    assign entry[e] = stored;
  end

  assign head_entry = entry[read_pointer];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> (count < COUNT_BITS'(DEPTH)) || pop);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);

endmodule
