// ============================================================================
// cidr_host_remap.sv  Remap table in four SRAM banks
// ============================================================================

module cidr_host_remap
  import cidr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // One write a half, from the request path
  input  logic [1:0]                          write_valid,
  input  logic [1:0][INDEX_BITS-1:0]          write_index,
  input  logic [1:0][ENTRY_CODE_BITS-1:0]     write_codeword,

  // Error injection into the next armed write of a half
  input  logic [ENTRY_CODE_BITS-1:0]          injection_mask,
  input  logic [1:0]                          injection_arm,
  output logic [1:0]                          injection_done,

  // One read a half; the codeword follows in the next cycle
  input  logic [1:0]                          read_valid,
  input  logic [1:0][INDEX_BITS-1:0]          read_index,
  output logic [1:0][ENTRY_CODE_BITS-1:0]     read_codeword,

  // Memory BIST
  input  logic                                bist_en,
  input  logic [BIST_CMD_BITS-1:0]            bist_cmd,
  output logic [3:0]                          bist_fail,
  output logic [3:0]                          bist_done
);

  // --------------------------------------------------------------------------
  // Entry placement
  // --------------------------------------------------------------------------
  // Tag bit INDEX_BITS-1 selects the bank of the half. Above 512 tags two
  // entries share a word, bits [28:0] and [60:32], and index bit 0 picks one.
  localparam int ENTRIES_PER_WORD = (TAGS_PER_HOST > 512) ? 2 : 1;
  localparam int WORD_LSB         = ENTRIES_PER_WORD - 1;
  localparam int BANK_BIT         = INDEX_BITS - 1;

  localparam logic [31:0] ENTRY_MASK = 32'((64'd1 << ENTRY_CODE_BITS) - 1);

  // --------------------------------------------------------------------------
  // Write ports
  // --------------------------------------------------------------------------
  logic [1:0][ENTRY_CODE_BITS-1:0] stored_codeword;
  logic [1:0][63:0]                half_write_data;
  logic [1:0][63:0]                half_write_mask;
  logic [1:0][6:0]                 half_write_address;
  logic [3:0]                      bank_write_enable;

  for (genvar half = 0; half < 2; half++) begin : g_write
    assign stored_codeword[half]    = write_codeword[half] ^ (injection_arm[half] ? injection_mask : '0);
    assign half_write_data[half]    = {2{32'(stored_codeword[half])}};
    assign half_write_address[half] = write_index[half][WORD_LSB +: 7];
    assign injection_done[half]     = write_valid[half] && injection_arm[half];

    if (ENTRIES_PER_WORD == 2) begin : g_pair
      assign half_write_mask[half] = write_index[half][0] ? {ENTRY_MASK, 32'd0} : {32'd0, ENTRY_MASK};
    end else begin : g_single
      assign half_write_mask[half] = {32'd0, ENTRY_MASK};
    end

    assign bank_write_enable[2*half]     = write_valid[half] && !write_index[half][BANK_BIT];
    assign bank_write_enable[2*half + 1] = write_valid[half] && write_index[half][BANK_BIT];
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  logic [3:0]       bank_read_enable;
  logic [1:0][6:0]  half_read_address;
  // Bits outside the entries are never read
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][63:0] bank_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]       bank_select;
  logic [1:0]       entry_select;

  for (genvar half = 0; half < 2; half++) begin : g_read
    assign half_read_address[half]      = read_index[half][WORD_LSB +: 7];
    assign bank_read_enable[2*half]     = read_valid[half] && !read_index[half][BANK_BIT];
    assign bank_read_enable[2*half + 1] = read_valid[half] && read_index[half][BANK_BIT];
  end

  // Selects of the words on the SRAM outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_select  <= '0;
      entry_select <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (read_valid[half]) begin
          bank_select[half]  <= read_index[half][BANK_BIT];
          entry_select[half] <= (ENTRIES_PER_WORD == 2) && read_index[half][0];
        end
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_select
    logic [ENTRY_CODE_BITS-1:0] low;
    logic [ENTRY_CODE_BITS-1:0] high;

    assign low                 = bank_select[half] ? bank_read_data[2*half + 1][ENTRY_CODE_BITS-1:0]
                                                   : bank_read_data[2*half][ENTRY_CODE_BITS-1:0];
    assign high                = bank_select[half] ? bank_read_data[2*half + 1][32 +: ENTRY_CODE_BITS]
                                                   : bank_read_data[2*half][32 +: ENTRY_CODE_BITS];
    assign read_codeword[half] = entry_select[half] ? high : low;
  end

  // --------------------------------------------------------------------------
  // Banks: half 0 in banks 0 and 1, half 1 in banks 2 and 3
  // --------------------------------------------------------------------------
  cidr_bist_collar u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (bank_read_enable[0]),
    .read_address  (half_read_address[0]),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (half_write_address[0]),
    .write_data    (half_write_data[0]),
    .write_mask    (half_write_mask[0]),
    .bist_en       (bist_en),
    .bist_cmd      (bist_cmd),
    .fail          (bist_fail[0]),
    .done          (bist_done[0])
  );

  cidr_bist_collar u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (bank_read_enable[1]),
    .read_address  (half_read_address[0]),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (half_write_address[0]),
    .write_data    (half_write_data[0]),
    .write_mask    (half_write_mask[0]),
    .bist_en       (bist_en),
    .bist_cmd      (bist_cmd),
    .fail          (bist_fail[1]),
    .done          (bist_done[1])
  );

  cidr_bist_collar u_bank2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (bank_read_enable[2]),
    .read_address  (half_read_address[1]),
    .read_data     (bank_read_data[2]),
    .write_enable  (bank_write_enable[2]),
    .write_address (half_write_address[1]),
    .write_data    (half_write_data[1]),
    .write_mask    (half_write_mask[1]),
    .bist_en       (bist_en),
    .bist_cmd      (bist_cmd),
    .fail          (bist_fail[2]),
    .done          (bist_done[2])
  );

  cidr_bist_collar u_bank3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (bank_read_enable[3]),
    .read_address  (half_read_address[1]),
    .read_data     (bank_read_data[3]),
    .write_enable  (bank_write_enable[3]),
    .write_address (half_write_address[1]),
    .write_data    (half_write_data[1]),
    .write_mask    (half_write_mask[1]),
    .bist_en       (bist_en),
    .bist_cmd      (bist_cmd),
    .fail          (bist_fail[3]),
    .done          (bist_done[3])
  );

endmodule
