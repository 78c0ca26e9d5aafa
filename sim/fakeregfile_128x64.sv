// ============================================================================
// fakeregfile_128x64.sv  Behavioural model of the 128x64 register file
// ============================================================================

// The kit's own model has other port names than its Liberty and LEF views,
// so this model follows the views: separate read and write clocks, active
// high enables, a bit write mask and a registered read that holds its value
// between reads. A read and a write of one word in one cycle read the old word.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
