// ============================================================================
// sram_pair.sv  Register file wrapper beside a mutant of it
// ============================================================================

module sram_pair (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic [6:0]  word,

  output logic        read_data_equal,
  output logic        word_equal,
  output logic        read_word_equal,
  output logic        write_then_read,
  output logic        read_held,
  output logic        read_beside_write
);

  // --------------------------------------------------------------------------
  // Design and mutant
  // --------------------------------------------------------------------------
  logic [1:0][63:0] read_data;

  cidr_sram_128x64 u_design (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  cidr_sram_128x64_mutant u_mutant (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[1]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // --------------------------------------------------------------------------
  // Read data and memory words
  // --------------------------------------------------------------------------
  assign read_data_equal = read_data[0] == read_data[1];
  assign word_equal      = u_design.u_macro.memory[word] == u_mutant.u_macro.memory[word];
  assign read_word_equal = u_design.u_macro.memory[read_address] == u_mutant.u_macro.memory[read_address];

  // --------------------------------------------------------------------------
  // Cover points
  // --------------------------------------------------------------------------
  logic        wrote_part      = 1'b0;
  logic [6:0]  wrote_address;
  logic [63:0] wrote_data;
  logic [63:0] wrote_mask;
  logic        read_back       = 1'b0;
  logic [63:0] read_back_data;
  logic [63:0] read_back_mask;
  logic        has_read        = 1'b0;
  logic [6:0]  last_read_address;
  logic        read_with_write = 1'b0;
  logic        idle_write      = 1'b0;

  always_ff @(posedge clk) begin
    wrote_part      <= write_enable && write_mask != '0 && write_mask != '1;
    wrote_address   <= write_address;
    wrote_data      <= write_data;
    wrote_mask      <= write_mask;
    read_back       <= read_enable && wrote_part && read_address == wrote_address;
    read_back_data  <= wrote_data;
    read_back_mask  <= wrote_mask;
    read_with_write <= read_enable && write_enable && read_address == write_address;
    idle_write      <= has_read && !read_enable && write_enable && write_address == last_read_address;
    if (read_enable) begin
      has_read          <= 1'b1;
      last_read_address <= read_address;
    end
  end

  // The masked bits of a write, read back in the next cycle
  assign write_then_read = read_back && (read_data[1] & read_back_mask) == (read_back_data & read_back_mask);

  // Read data held through a cycle that rewrote its word without a read
  assign read_held = idle_write && read_data[1] != u_mutant.u_macro.memory[last_read_address];

  // The old word, from a read and a write of it in one cycle
  assign read_beside_write = read_with_write && read_data[1] != u_mutant.u_macro.memory[last_read_address];

endmodule
