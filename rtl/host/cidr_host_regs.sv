// ============================================================================
// cidr_host_regs.sv  Partition registers, drain window and BIST status
// ============================================================================

module cidr_host_regs
  import cidr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Register bus
  input  logic                             cfg_req,
  input  logic                             cfg_write,
  input  logic [7:0]                       cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                      cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]                      cfg_rdata,
  output logic                             cfg_ack,

  // Cache ID map
  output logic [LOCAL_IDS-1:0]             map_valid,
  output logic [LOCAL_IDS-1:0][1:0]        map_device,
  output logic [LOCAL_IDS-1:0][3:0]        map_cache,

  // Error injection
  output logic [ENTRY_CODE_BITS-1:0]       injection_mask,
  output logic [1:0]                       injection_arm,
  input  logic [1:0]                       injection_done,

  // Pulses of both lanes
  input  logic [1:0]                       stamped,
  input  logic [1:0]                       sent,
  input  logic [1:0]                       unmapped,
  input  logic [1:0]                       spurious,
  input  logic [1:0]                       wrong_lane,
  input  logic [1:0]                       single_error,
  input  logic [1:0]                       double_error,
  input  logic [1:0]                       double_error_final,
  input  logic [1:0][INDEX_BITS-1:0]       double_error_index,
  input  logic [1:0]                       drain_drop,
  output logic [3:0]                       err_event,

  // Tag counts of both halves
  input  logic [1:0][INDEX_BITS:0]         free_count,
  input  logic [1:0][INDEX_BITS:0]         outstanding_count,

  // Drain window and closed ports
  output logic                             drain_active,
  output logic                             closed,

  // Memory BIST
  input  logic                             bist_en,
  input  logic [BIST_CMD_BITS-1:0]         bist_cmd,
  output logic                             bist_en_q,
  output logic [BIST_CMD_BITS-1:0]         bist_cmd_q,
  input  logic [4:0]                       collar_fail,
  input  logic [4:0]                       collar_done,
  output logic [4:0]                       bist_fail,
  output logic                             bist_done
);

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------
  localparam logic [7:0] ADDR_INJ_MASK     = 8'h10;
  localparam logic [7:0] ADDR_INJ_CTRL     = 8'h11;
  localparam logic [7:0] ADDR_REQ_COUNT0   = 8'h20;
  localparam logic [7:0] ADDR_REQ_COUNT1   = 8'h21;
  localparam logic [7:0] ADDR_RSP_COUNT0   = 8'h22;
  localparam logic [7:0] ADDR_RSP_COUNT1   = 8'h23;
  localparam logic [7:0] ADDR_UNMAPPED     = 8'h24;
  localparam logic [7:0] ADDR_SPURIOUS     = 8'h25;
  localparam logic [7:0] ADDR_WRONG_LANE   = 8'h26;
  localparam logic [7:0] ADDR_SEC_COUNT    = 8'h27;
  localparam logic [7:0] ADDR_DED_COUNT    = 8'h28;
  localparam logic [7:0] ADDR_DRAIN_DROPS  = 8'h29;
  localparam logic [7:0] ADDR_DED_LOG0     = 8'h2A;
  localparam logic [7:0] ADDR_DED_LOG1     = 8'h2B;
  localparam logic [7:0] ADDR_FREE0        = 8'h30;
  localparam logic [7:0] ADDR_FREE1        = 8'h31;
  localparam logic [7:0] ADDR_OUTSTANDING0 = 8'h32;
  localparam logic [7:0] ADDR_OUTSTANDING1 = 8'h33;

  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

  // --------------------------------------------------------------------------
  // Bus input registers
  // --------------------------------------------------------------------------
  logic                       request;
  logic                       write;
  logic [7:0]                 address;
  logic [ENTRY_CODE_BITS-1:0] write_data;
  logic                       bus_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  cidr_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (cfg_req || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    if (!rst_n) begin
      write      <= 1'b0;
      address    <= '0;
      write_data <= '0;
    end else begin
      write      <= cfg_write;
      address    <= cfg_addr;
      write_data <= cfg_wdata[ENTRY_CODE_BITS-1:0];
    end
  end

  logic map_write;
  logic mask_write;
  logic control_write;

  assign map_write     = request && write && address[7:4] == 4'h0;
  assign mask_write    = request && write && address == ADDR_INJ_MASK;
  assign control_write = request && write && address == ADDR_INJ_CTRL;

  // --------------------------------------------------------------------------
  // Cache ID map and error injection
  // --------------------------------------------------------------------------
  logic map_clock;
  logic mask_clock;

  cidr_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (map_clock)
  );

  always_ff @(posedge map_clock) begin
    if (!rst_n) begin
      map_valid  <= '0;
      map_device <= '0;
      map_cache  <= '0;
    end else begin
      for (int id = 0; id < LOCAL_IDS; id++) begin
        if (address[3:0] == 4'(id)) begin
          map_valid[id]  <= write_data[0];
          map_device[id] <= write_data[2:1];
          map_cache[id]  <= write_data[7:4];
        end
      end
    end
  end

  cidr_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mask_clock)
  );

  always_ff @(posedge mask_clock) begin
    if (!rst_n) begin
      injection_mask <= '0;
    end else begin
      injection_mask <= write_data;
    end
  end

  // A register write in the cycle of an armed remap write wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      injection_arm <= '0;
    end else if (control_write) begin
      injection_arm <= write_data[1:0];
    end else begin
      injection_arm <= injection_arm & ~injection_done;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [15:0] request_count0;
  logic [15:0] request_count1;
  logic [15:0] response_count0;
  logic [15:0] response_count1;
  logic [15:0] unmapped_count;
  logic [15:0] spurious_count;
  logic [15:0] wrong_lane_count;
  logic [15:0] single_error_count;
  logic [15:0] double_error_count;
  logic [15:0] drain_drop_count;

  function automatic logic [15:0] add_pulses(input logic [15:0] count, input logic [1:0] pulses);
    return count + 16'(pulses[0]) + 16'(pulses[1]);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count0     <= '0;
      request_count1     <= '0;
      response_count0    <= '0;
      response_count1    <= '0;
      unmapped_count     <= '0;
      spurious_count     <= '0;
      wrong_lane_count   <= '0;
      single_error_count <= '0;
      double_error_count <= '0;
      drain_drop_count   <= '0;
      err_event          <= '0;
    end else begin
      request_count0     <= request_count0 + 16'(stamped[0]);
      request_count1     <= request_count1 + 16'(stamped[1]);
      response_count0    <= response_count0 + 16'(sent[0]);
      response_count1    <= response_count1 + 16'(sent[1]);
      unmapped_count     <= add_pulses(unmapped_count, unmapped);
      spurious_count     <= add_pulses(spurious_count, spurious);
      wrong_lane_count   <= add_pulses(wrong_lane_count, wrong_lane);
      single_error_count <= add_pulses(single_error_count, single_error);
      double_error_count <= add_pulses(double_error_count, double_error);
      drain_drop_count   <= add_pulses(drain_drop_count, drain_drop);

      err_event[EVENT_UNMAPPED] <= |unmapped;
      err_event[EVENT_PROTOCOL] <= |{spurious, wrong_lane};
      err_event[EVENT_DED]      <= |double_error;
      err_event[EVENT_SEC]      <= |single_error;
    end
  end

  // --------------------------------------------------------------------------
  // Double-bit error logs
  // --------------------------------------------------------------------------
  logic [1:0]                 ded_valid;
  logic [1:0]                 ded_overrun;
  logic                       ded_logged;
  logic [1:0]                 ded_final;
  logic [1:0][INDEX_BITS-1:0] ded_index;
  logic [1:0]                 ded_clear;

  assign ded_clear[0] = request && write && address == ADDR_DED_LOG0;
  assign ded_clear[1] = request && write && address == ADDR_DED_LOG1;

  // A drop in the cycle of a clear is the first drop after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ded_valid   <= '0;
      ded_overrun <= '0;
      ded_logged  <= '0;
      ded_final   <= '0;
      ded_index   <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        ded_valid[half]   <= double_error[half] || (ded_valid[half] && !ded_clear[half]);
        ded_overrun[half] <= !ded_clear[half] && (ded_overrun[half] || (double_error[half] && ded_valid[half]));
        if (double_error[half]) begin
          ded_final[half] <= double_error_final[half];
          ded_index[half] <= double_error_index[half];
        end
      end
      ded_logged <= double_error[1] || ded_logged;
    end
  end

  // Tag bit 9 is the half, shown from the half's first drop after reset, so
  // that a clear leaves the tag as it was. Half 0 shows 0 and needs no flag.
  function automatic logic [31:0] ded_log(input logic valid, input logic overrun, input logic tag_high,
                                          input logic is_final, input logic [INDEX_BITS-1:0] index);
    return {valid, overrun, 13'd0, is_final, 6'd0, tag_high, index};
  endfunction

  // --------------------------------------------------------------------------
  // Read data and acknowledge
  // --------------------------------------------------------------------------
  logic [31:0] read_data;
  logic        read_clock;

  always_comb begin
    read_data = '0;
    if (address[7:4] == 4'h0) begin
      read_data[0]   = map_valid[address[3:0]];
      read_data[2:1] = map_device[address[3:0]];
      read_data[7:4] = map_cache[address[3:0]];
    end else begin
      case (address)
        ADDR_INJ_MASK:     read_data = 32'(injection_mask);
        ADDR_INJ_CTRL:     read_data = 32'(injection_arm);
        ADDR_REQ_COUNT0:   read_data = 32'(request_count0);
        ADDR_REQ_COUNT1:   read_data = 32'(request_count1);
        ADDR_RSP_COUNT0:   read_data = 32'(response_count0);
        ADDR_RSP_COUNT1:   read_data = 32'(response_count1);
        ADDR_UNMAPPED:     read_data = 32'(unmapped_count);
        ADDR_SPURIOUS:     read_data = 32'(spurious_count);
        ADDR_WRONG_LANE:   read_data = 32'(wrong_lane_count);
        ADDR_SEC_COUNT:    read_data = 32'(single_error_count);
        ADDR_DED_COUNT:    read_data = 32'(double_error_count);
        ADDR_DRAIN_DROPS:  read_data = 32'(drain_drop_count);
        ADDR_DED_LOG0:     read_data = ded_log(ded_valid[0], ded_overrun[0], 1'b0, ded_final[0], ded_index[0]);
        ADDR_DED_LOG1:     read_data = ded_log(ded_valid[1], ded_overrun[1], ded_logged, ded_final[1], ded_index[1]);
        ADDR_FREE0:        read_data = 32'(free_count[0]);
        ADDR_FREE1:        read_data = 32'(free_count[1]);
        ADDR_OUTSTANDING0: read_data = 32'(outstanding_count[0]);
        ADDR_OUTSTANDING1: read_data = 32'(outstanding_count[1]);
        default:           read_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= request;
    end
  end

  cidr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (request || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  // Writes read back zero
  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= write ? '0 : read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Drain window after reset
  // --------------------------------------------------------------------------
  logic [DRAIN_BITS-1:0] drain_count;

  assign drain_active = drain_count != DRAIN_BITS'(DRAIN_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (drain_active) begin
      drain_count <= drain_count + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // BIST input registers, sticky flag and status
  // --------------------------------------------------------------------------
  // The flag is set by a rise of bist_en and cleared only by reset. It
  // closes the host ports and stops the request credits.
  logic bist_en_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en_q        <= 1'b0;
      bist_en_previous <= 1'b0;
      bist_cmd_q       <= '0;
      closed           <= 1'b0;
      bist_fail        <= '0;
      bist_done        <= 1'b0;
    end else begin
      bist_en_q        <= bist_en;
      bist_en_previous <= bist_en_q;
      bist_cmd_q       <= bist_cmd;
      if (bist_en_q && !bist_en_previous) begin
        closed <= 1'b1;
      end
      bist_fail        <= collar_fail;
      bist_done        <= &collar_done;
    end
  end

endmodule
