// ============================================================================
// cidr_sram_128x64.sv  Wrapper of the 128x64 two-port register file
// ============================================================================

module cidr_sram_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // --------------------------------------------------------------------------
  // Port clocks
  // --------------------------------------------------------------------------
  // Both ports run on the one core clock, each through a clock gate that
  // passes the edge of a cycle that reads or writes. The macro draws its
  // energy on every edge of each port clock, and its read data holds
  // between reads, so a gated port keeps the function of a free one. The
  // macro holds no scan cell, so the gates take no test enable.
  logic read_clk;
  logic write_clk;

  cidr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  cidr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
