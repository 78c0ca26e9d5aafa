// ============================================================================
// cidr_host_secded_encoder.sv  Remap entry SEC-DED encoder
// ============================================================================

module cidr_host_secded_encoder
  import cidr_pkg::*;
  import cidr_host_secded_pkg::*;
(
  input  logic [ENTRY_DATA_BITS-1:0] data,
  output logic [ENTRY_CODE_BITS-1:0] codeword
);

  assign codeword = {secded_check(data), data};

endmodule
