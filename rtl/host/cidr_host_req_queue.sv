// ============================================================================
// cidr_host_req_queue.sv  Request input queue of one lane
// ============================================================================

module cidr_host_req_queue
  import cidr_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int DEPTH         = XREQ_CREDITS;
  localparam int POINTER_BITS  = $clog2(DEPTH);
  localparam int COUNT_BITS    = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [COUNT_BITS-1:0]       count;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  assign empty = count == '0;
  assign head  = storage[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Entries, one clock gate each
  // --------------------------------------------------------------------------
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] data;

    assign storage[index] = data;

    cidr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == POINTER_BITS'(index)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= push_data;
      end
    end
  end

  // The top sends on credits, so the queue never overflows
  assert property (@(posedge clk) disable iff (!rst_n)
    push |-> count < COUNT_BITS'(DEPTH) || pop);

  assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> !empty);

endmodule
