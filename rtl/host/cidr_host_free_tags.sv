// ============================================================================
// cidr_host_free_tags.sv  Free-tag FIFO of both tag halves
// ============================================================================

module cidr_host_free_tags
  import cidr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Releases from the top, registered here
  input  logic [1:0]                     release_valid,
  input  logic [1:0][TAG_BITS-1:0]       release_tag,

  // Tags freed inside the partition, from registers
  input  logic [1:0]                     internal_valid,
  input  logic [1:0][INDEX_BITS-1:0]     internal_index,

  // Oldest free tag of each half
  output logic [1:0]                     tag_valid,
  output logic [1:0][INDEX_BITS-1:0]     tag_index,
  input  logic [1:0]                     pop,

  output logic [1:0][INDEX_BITS:0]       free_count,

  // Memory BIST
  input  logic                           bist_en,
  input  logic [BIST_CMD_BITS-1:0]       bist_cmd,
  output logic                           bist_fail,
  output logic                           bist_done
);

  // --------------------------------------------------------------------------
  // Release input registers
  // --------------------------------------------------------------------------
  logic [1:0]                 release_valid_q;
  logic [1:0][INDEX_BITS-1:0] release_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= '0;
      release_index_q <= '0;
    end else begin
      release_valid_q <= release_valid;
      for (int half = 0; half < 2; half++) begin
        release_index_q[half] <= release_tag[half][INDEX_BITS-1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port slots: half 0 on even cycles, half 1 on odd cycles
  // --------------------------------------------------------------------------
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // --------------------------------------------------------------------------
  // Halves
  // --------------------------------------------------------------------------
  logic [1:0]        half_write_enable;
  logic [1:0][6:0]   half_write_address;
  logic [1:0][63:0]  half_write_data;
  logic [1:0]        half_read_enable;
  logic [1:0][6:0]   half_read_address;
  logic [63:0]       read_data;

  for (genvar half = 0; half < 2; half++) begin : g_half
    cidr_host_free_half #(
      .HALF (half)
    ) u_half (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .release_valid  (release_valid_q[half]),
      .release_index  (release_index_q[half]),
      .internal_valid (internal_valid[half]),
      .internal_index (internal_index[half]),
      .tag_valid      (tag_valid[half]),
      .tag_index      (tag_index[half]),
      .pop            (pop[half]),
      .slot           (phase == 1'(half)),
      .write_enable   (half_write_enable[half]),
      .write_address  (half_write_address[half]),
      .write_data     (half_write_data[half]),
      .read_enable    (half_read_enable[half]),
      .read_address   (half_read_address[half]),
      .read_data      (read_data),
      .free_count     (free_count[half])
    );
  end

  // --------------------------------------------------------------------------
  // Free-tag SRAM
  // --------------------------------------------------------------------------
  cidr_bist_collar u_fifo_sram (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (|half_read_enable),
    .read_address  (half_read_address[phase]),
    .read_data     (read_data),
    .write_enable  (|half_write_enable),
    .write_address (half_write_address[phase]),
    .write_data    (half_write_data[phase]),
    .write_mask    ({64{1'b1}}),
    .bist_en       (bist_en),
    .bist_cmd      (bist_cmd),
    .fail          (bist_fail),
    .done          (bist_done)
  );

endmodule
