// ============================================================================
// cidr_bist_collar.sv  SRAM with its memory BIST collar
// ============================================================================

module cidr_bist_collar
  import cidr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Functional ports
  input  logic                     read_enable,
  input  logic [6:0]               read_address,
  output logic [63:0]              read_data,
  input  logic                     write_enable,
  input  logic [6:0]               write_address,
  input  logic [63:0]              write_data,
  input  logic [63:0]              write_mask,

  // BIST
  input  logic                     bist_en,
  input  logic [BIST_CMD_BITS-1:0] bist_cmd,
  output logic                     fail,
  output logic                     done
);

  // --------------------------------------------------------------------------
  // Port multiplexers
  // --------------------------------------------------------------------------
  logic        sram_read_enable;
  logic [6:0]  sram_read_address;
  logic        sram_write_enable;
  logic [6:0]  sram_write_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_write_mask;

  assign sram_read_enable   = bist_en ? bist_cmd[BIST_READ] : read_enable;
  assign sram_read_address  = bist_en ? bist_cmd[BIST_ADDR_MSB:BIST_ADDR_LSB] : read_address;
  assign sram_write_enable  = bist_en ? bist_cmd[BIST_WRITE] : write_enable;
  assign sram_write_address = bist_en ? bist_cmd[BIST_ADDR_MSB:BIST_ADDR_LSB] : write_address;
  assign sram_write_data    = bist_en ? {64{bist_cmd[BIST_DATA]}} : write_data;
  assign sram_write_mask    = bist_en ? {64{1'b1}} : write_mask;

  cidr_sram_128x64 u_sram (
    .clk           (clk),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address),
    .read_data     (read_data),
    .write_enable  (sram_write_enable),
    .write_address (sram_write_address),
    .write_data    (sram_write_data),
    .write_mask    (sram_write_mask)
  );

  // --------------------------------------------------------------------------
  // Compare one cycle after each read
  // --------------------------------------------------------------------------
  logic compare_valid;
  logic compare_data;
  logic end_seen;
  logic mismatch;

  assign mismatch = compare_valid && (read_data != {64{compare_data}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_data  <= 1'b0;
      end_seen      <= 1'b0;
      fail          <= 1'b0;
      done          <= 1'b0;
    end else begin
      compare_valid <= bist_en && bist_cmd[BIST_READ];
      compare_data  <= bist_cmd[BIST_DATA];
      end_seen      <= bist_en && bist_cmd[BIST_END];
      if (bist_en && bist_cmd[BIST_CLEAR]) begin
        fail <= 1'b0;
        done <= 1'b0;
      end else begin
        if (mismatch) begin
          fail <= 1'b1;
        end
        if (end_seen) begin
          done <= 1'b1;
        end
      end
    end
  end

endmodule
