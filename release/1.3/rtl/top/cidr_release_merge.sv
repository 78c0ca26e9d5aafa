// ============================================================================
// cidr_release_merge.sv  Tag releases of one plane to the partitions
// ============================================================================

module cidr_release_merge
  import cidr_pkg::*;
#(
  parameter logic HALF = 1'b0
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // Releases from the device lanes of the plane
  input  logic [DEVICES-1:0]                 dev_ready,
  input  logic [DEVICES-1:0][HOSTS-1:0]      release_final,
  input  logic [DEVICES-1:0][INDEX_BITS-1:0] release_index,

  // Partition lanes of the plane
  output logic [HOSTS-1:0]                   rel_valid,
  output logic [HOSTS-1:0][TAG_BITS-1:0]     rel_tag
);

  // Each queue registers the devices' ready and final flags itself, so the
  // long wires from the device outputs end at registers beside the queue
  // and its push logic starts there. A push is the transfer of a final
  // response in the previous cycle.
  for (genvar h = 0; h < HOSTS; h++) begin : g_host
    logic [DEVICES-1:0]    ready_seen;
    logic [DEVICES-1:0]    final_seen;
    logic [DEVICES-1:0]    push;
    logic [INDEX_BITS-1:0] index;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_seen <= '0;
        final_seen <= '0;
      end else begin
        ready_seen <= dev_ready;
        for (int d = 0; d < DEVICES; d++) begin
          final_seen[d] <= release_final[d][h];
        end
      end
    end

    assign push = final_seen & ready_seen;

    cidr_release_merge_queue u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .push          (push),
      .push_index    (release_index),
      .release_valid (rel_valid[h]),
      .release_index (index)
    );

    assign rel_tag[h] = {HALF, index};
  end

endmodule
