// ============================================================================
// cidr_host_secded_decoder.sv  Remap entry SEC-DED check and correction
// ============================================================================

module cidr_host_secded_decoder
  import cidr_pkg::*;
  import cidr_host_secded_pkg::*;
(
  input  logic [ENTRY_CODE_BITS-1:0] codeword,
  output logic [ENTRY_DATA_BITS-1:0] data,
  output logic                       single_error,
  output logic                       double_error
);

  logic [CHECK_BITS-1:0]      syndrome;
  logic [ENTRY_DATA_BITS-1:0] flip;
  logic                       data_match;
  logic                       check_match;

  assign syndrome = codeword[ENTRY_CODE_BITS-1:ENTRY_DATA_BITS] ^ secded_check(codeword[ENTRY_DATA_BITS-1:0]);

  always_comb begin
    for (int bit_index = 0; bit_index < ENTRY_DATA_BITS; bit_index++) begin
      flip[bit_index] = syndrome == COLUMN[bit_index];
    end
  end

  // An error in a check bit leaves the data as it is
  assign data_match   = |flip;
  assign check_match  = syndrome != '0 && (syndrome & (syndrome - 1'b1)) == '0;
  assign data         = codeword[ENTRY_DATA_BITS-1:0] ^ flip;
  assign single_error = data_match || check_match;
  assign double_error = syndrome != '0 && !single_error;

endmodule
