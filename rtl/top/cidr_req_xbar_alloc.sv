// ============================================================================
// cidr_req_xbar_alloc.sv  Request plane allocator, oldest first
// ============================================================================

module cidr_req_xbar_alloc
  import cidr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Source s is device lane s of the plane, region p is partition p
  input  logic [DEVICES-1:0][HOSTS-1:0]       write_event,
  input  logic [HOSTS-1:0]                    credit_ok,
  output logic [DEVICES-1:0][HOSTS-1:0]       grant,
  output logic [DEVICES-1:0]                  read_enable,
  output logic [DEVICES-1:0][6:0]             read_address
);

  localparam int POINTER_BITS = $clog2(REGION_DEPTH);
  localparam int COUNT_BITS   = $clog2(REGION_DEPTH + 1);
  localparam int REGION_BITS  = $clog2(HOSTS);

  // --------------------------------------------------------------------------
  // Round-robin pick, first request at or after the pointer
  // --------------------------------------------------------------------------
  function automatic logic [DEVICES-1:0] round_robin(
    input logic [DEVICES-1:0] request,
    input logic [DEVICES-1:0] first
  );
    logic [DEVICES-1:0] pick;
    logic               clear;
    pick = '0;
    for (int s = 0; s < DEVICES; s++) begin
      for (int distance = 0; distance < DEVICES; distance++) begin
        clear = first[(s + DEVICES - distance) % DEVICES];
        for (int k = 1; k <= distance; k++) begin
          clear = clear && !request[(s + DEVICES - k) % DEVICES];
        end
        pick[s] = pick[s] || (request[s] && clear);
      end
    end
    return pick;
  endfunction

  // --------------------------------------------------------------------------
  // Waiting entries of each region
  // --------------------------------------------------------------------------
  // Kept here from the ingress write events, so the allocation loop stays
  // inside this unit. An entry written into the SRAM in cycle t can be
  // granted in cycle t + 2.
  logic [DEVICES-1:0][HOSTS-1:0][COUNT_BITS-1:0]  waiting;
  logic [DEVICES-1:0][HOSTS-1:0]                  ready;
  logic [DEVICES-1:0][HOSTS-1:0]                  ready_many;
  logic [DEVICES-1:0][HOSTS-1:0]                  ready_one;

  always_comb begin
    for (int s = 0; s < DEVICES; s++) begin
      for (int p = 0; p < HOSTS; p++) begin
        ready_many[s][p] = (waiting[s][p] > COUNT_BITS'(1));
        ready_one[s][p]  = (waiting[s][p] == COUNT_BITS'(1));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------
  // Each partition lane that holds a credit offers its slot round-robin to
  // the device lanes with an entry waiting for it, and each device lane
  // takes the offer of its oldest region. Offers go to every waiting lane,
  // not only to those whose oldest entry is for the partition: after a
  // partition lane stalls, the lanes' oldest entries keep colliding on it
  // and a plane would settle below one request a cycle per partition.
  logic [DEVICES-1:0][HOSTS-1:0][HOSTS-1:0] older;
  logic [HOSTS-1:0][DEVICES-1:0]            request;
  logic [HOSTS-1:0][DEVICES-1:0]            offer;
  logic [HOSTS-1:0][DEVICES-1:0]            pointer;
  logic [HOSTS-1:0][DEVICES-1:0]            taken;

  always_comb begin
    for (int p = 0; p < HOSTS; p++) begin
      for (int s = 0; s < DEVICES; s++) begin
        request[p][s] = ready[s][p] && credit_ok[p];
      end
      offer[p] = round_robin(request[p], pointer[p]);
    end

    for (int s = 0; s < DEVICES; s++) begin
      for (int p = 0; p < HOSTS; p++) begin
        grant[s][p] = offer[p][s];
        for (int q = 0; q < HOSTS; q++) begin
          if (q != p) begin
            grant[s][p] = grant[s][p] && !(offer[q][s] && older[s][q][p]);
          end
        end
      end
    end

    for (int p = 0; p < HOSTS; p++) begin
      for (int s = 0; s < DEVICES; s++) begin
        taken[p][s] = grant[s][p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  // A pointer moves past its device lane only when the offer was taken, so
  // the pointers of the four partition lanes drift apart under load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < HOSTS; p++) begin
        pointer[p] <= DEVICES'(1);
      end
    end else begin
      for (int p = 0; p < HOSTS; p++) begin
        if (|taken[p]) begin
          pointer[p] <= {taken[p][DEVICES-2:0], taken[p][DEVICES-1]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Region state update
  // --------------------------------------------------------------------------
  logic [DEVICES-1:0][HOSTS-1:0]                   head_write;
  logic [DEVICES-1:0][HOSTS-1:0]                   head_read;
  logic [DEVICES-1:0][HOSTS-1:0][POINTER_BITS-1:0] read_pointer;
  logic [DEVICES-1:0][REGION_BITS-1:0]             grant_region;
  logic [DEVICES-1:0][POINTER_BITS-1:0]            grant_pointer;

  // A region's head changes on a grant that leaves entries behind, or on a
  // write that lands in an empty region (or one emptied by this grant)
  always_comb begin
    for (int s = 0; s < DEVICES; s++) begin
      grant_region[s]  = '0;
      grant_pointer[s] = '0;
      for (int p = 0; p < HOSTS; p++) begin
        head_read[s][p]  = grant[s][p] && ready_many[s][p];
        head_write[s][p] = write_event[s][p] && (!ready[s][p] || (ready_one[s][p] && grant[s][p]));
        if (grant[s][p]) begin
          grant_region[s]  = REGION_BITS'(p);
          grant_pointer[s] = read_pointer[s][p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting      <= '0;
      ready        <= '0;
      read_pointer <= '0;
      read_enable  <= '0;
      read_address <= '0;
    end else begin
      for (int s = 0; s < DEVICES; s++) begin
        for (int p = 0; p < HOSTS; p++) begin
          if (grant[s][p]) begin
            read_pointer[s][p] <= read_pointer[s][p] + POINTER_BITS'(1);
          end
          case ({write_event[s][p], grant[s][p]})
            2'b10: begin
              waiting[s][p] <= waiting[s][p] + COUNT_BITS'(1);
              ready[s][p]   <= 1'b1;
            end
            2'b01: begin
              waiting[s][p] <= waiting[s][p] - COUNT_BITS'(1);
              ready[s][p]   <= ready_many[s][p];
            end
            default: begin
              waiting[s][p] <= waiting[s][p];
              ready[s][p]   <= ready[s][p];
            end
          endcase
        end
        read_enable[s]  <= |grant[s];
        read_address[s] <= {grant_region[s], grant_pointer[s]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age order of the region heads
  // --------------------------------------------------------------------------
  // older[s][i][j] is set when the head of region i of device lane s is
  // older than the head of region j. A region whose head changes becomes
  // the youngest; a head exposed by a grant is older than one written in
  // the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < DEVICES; s++) begin
        for (int i = 0; i < HOSTS; i++) begin
          for (int j = 0; j < HOSTS; j++) begin
            older[s][i][j] <= (i < j);
          end
        end
      end
    end else begin
      for (int s = 0; s < DEVICES; s++) begin
        for (int i = 0; i < HOSTS; i++) begin
          for (int j = 0; j < HOSTS; j++) begin
            if (i == j) begin
              older[s][i][j] <= 1'b0;
            end else if (head_write[s][i]) begin
              older[s][i][j] <= 1'b0;
            end else if (head_write[s][j]) begin
              older[s][i][j] <= 1'b1;
            end else if (head_read[s][i]) begin
              older[s][i][j] <= 1'b0;
            end else if (head_read[s][j]) begin
              older[s][i][j] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  for (genvar s = 0; s < DEVICES; s++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(grant[s]));
  end

endmodule
