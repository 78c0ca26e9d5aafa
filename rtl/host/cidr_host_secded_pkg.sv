// ============================================================================
// cidr_host_secded_pkg.sv  (29,23) SEC-DED code of the remap entry
// ============================================================================

package cidr_host_secded_pkg;

  import cidr_pkg::*;

  localparam int CHECK_BITS = ENTRY_CODE_BITS - ENTRY_DATA_BITS;

  // Entry data fields
  localparam int ENTRY_CQID_LSB   = 0;
  localparam int ENTRY_CQID_MSB   = 11;
  localparam int ENTRY_DEVICE_LSB = 12;
  localparam int ENTRY_DEVICE_MSB = 13;
  localparam int ENTRY_CACHE_LSB  = 14;
  localparam int ENTRY_CACHE_MSB  = 17;
  localparam int ENTRY_OPCODE_LSB = 18;
  localparam int ENTRY_OPCODE_MSB = 22;

  // Odd-weight columns (Hsiao): twenty of weight three, three of weight five.
  // A single error gives an odd syndrome, a double error an even one.
  localparam logic [CHECK_BITS-1:0] COLUMN [ENTRY_DATA_BITS] = '{
    6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
    6'h1A, 6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C,
    6'h31, 6'h32, 6'h34, 6'h38, 6'h3E, 6'h3D, 6'h3B
  };

  function automatic logic [CHECK_BITS-1:0] secded_check(input logic [ENTRY_DATA_BITS-1:0] data);
    logic [CHECK_BITS-1:0] check;
    check = '0;
    for (int bit_index = 0; bit_index < ENTRY_DATA_BITS; bit_index++) begin
      if (data[bit_index]) begin
        check = check ^ COLUMN[bit_index];
      end
    end
    return check;
  endfunction

endpackage
