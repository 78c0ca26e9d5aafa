// ============================================================================
// cidr_regs.sv  AHB-Lite slave and global register block
// ============================================================================

module cidr_regs
  import cidr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // AHB-Lite, every access taken as a word
  input  logic         ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  // Partition register bus
  output logic [3:0]   cfg_req,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata,
  input  logic [15:0]  err_event,

  // Status sources
  input  logic         overflow_event,
  input  logic         drain_done,
  input  logic         credits_started,
  input  logic         ports_closed,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic [27:0]  bist_fail,
  input  logic [15:0]  overflow_count,

  output logic         traffic_en
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE         = 32'h4349_4452;
  localparam logic [7:0]  REVISION         = 8'h13;

  localparam logic [2:0]  WORD_ID          = 3'd0;
  localparam logic [2:0]  WORD_CTRL        = 3'd1;
  localparam logic [2:0]  WORD_STATUS      = 3'd2;
  localparam logic [2:0]  WORD_IRQ_STATUS  = 3'd3;
  localparam logic [2:0]  WORD_IRQ_ENABLE  = 3'd4;
  localparam logic [2:0]  WORD_BIST_FAIL   = 3'd5;
  localparam logic [2:0]  WORD_OVERFLOW    = 3'd6;
  localparam logic [2:0]  WORD_PARAMS      = 3'd7;

  localparam int          IRQ_BITS         = 17;
  localparam int          IRQ_OVERFLOW     = 16;

  // --------------------------------------------------------------------------
  // Address phase capture
  // --------------------------------------------------------------------------
  // This is the one register without a reset. It must go on taking address
  // phases while rst_n is asserted, and it must keep a transfer taken before
  // reset, so that the transfer can be ended with ERROR afterwards. Until
  // ahb_hready has first been high it holds an unknown value.
  logic        capture_transfer;
  logic        capture_write;
  logic [13:0] capture_word;

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      capture_transfer <= ahb_hsel && ahb_htrans[1];
      capture_write    <= ahb_hwrite;
      capture_word     <= ahb_haddr[15:2];
    end
  end

  // Decoded from the pins, because hreadyout is a register and must already
  // be low in the first data phase cycle of a transfer
  logic address_phase;

  assign address_phase = ahb_hready && ahb_hsel && ahb_htrans[1];

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic       global_hit;
  logic       partition_hit;
  logic [1:0] partition;
  logic [2:0] global_word;

  assign global_hit    = (capture_word[13:3] == '0);
  assign partition_hit = (capture_word[13:10] == 4'h1);
  assign partition     = capture_word[9:8];
  assign global_word   = capture_word[2:0];

  // --------------------------------------------------------------------------
  // Transfer state machine
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    STATE_RESET,
    STATE_IDLE,
    STATE_ACCESS,
    STATE_WAIT,
    STATE_ERROR_FIRST,
    STATE_ERROR_LAST
  } state_t;

  state_t      state;
  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic [31:0] write_data;
  logic [31:0] global_rdata;
  logic [31:0] partition_rdata;
  logic        partition_ack;

  assign partition_rdata = cfg_rdata[32*partition +: 32];
  assign partition_ack   = cfg_ack[partition];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= STATE_RESET;
      ahb_hreadyout    <= 1'b0;
      ahb_hresp        <= 1'b0;
      ahb_hrdata       <= '0;
      cfg_req          <= '0;
      cfg_write        <= 1'b0;
      cfg_addr         <= '0;
      write_ctrl       <= 1'b0;
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
      write_data       <= '0;
    end else begin
      cfg_req          <= '0;
      write_ctrl       <= 1'b0;
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;

      case (state)

        // A transfer still held from before or during reset ends in ERROR
        STATE_RESET: begin
          if (capture_transfer) begin
            state         <= STATE_ERROR_FIRST;
            ahb_hresp     <= 1'b1;
            ahb_hrdata    <= '0;
          end else if (address_phase) begin
            state         <= STATE_ACCESS;
          end else begin
            state         <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end

        STATE_IDLE: begin
          if (address_phase) begin
            state         <= STATE_ACCESS;
            ahb_hreadyout <= 1'b0;
          end
        end

        // First data phase cycle, write data valid
        STATE_ACCESS: begin
          write_data <= ahb_hwdata;
          if (partition_hit) begin
            state              <= STATE_WAIT;
            cfg_req[partition] <= 1'b1;
            cfg_write          <= capture_write;
            cfg_addr           <= capture_word[7:0];
          end else begin
            state            <= STATE_IDLE;
            ahb_hreadyout    <= 1'b1;
            ahb_hrdata       <= global_rdata;
            write_ctrl       <= global_hit && capture_write && (global_word == WORD_CTRL);
            write_irq_status <= global_hit && capture_write && (global_word == WORD_IRQ_STATUS);
            write_irq_enable <= global_hit && capture_write && (global_word == WORD_IRQ_ENABLE);
          end
        end

        STATE_WAIT: begin
          if (partition_ack) begin
            state         <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata    <= partition_rdata;
          end
        end

        STATE_ERROR_FIRST: begin
          state         <= STATE_ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end

        STATE_ERROR_LAST: begin
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            state         <= STATE_ACCESS;
            ahb_hreadyout <= 1'b0;
          end else begin
            state         <= STATE_IDLE;
          end
        end

        default: begin
          state         <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
        end

      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Partition register bus
  // --------------------------------------------------------------------------
  assign cfg_wdata = write_data;

  // --------------------------------------------------------------------------
  // Global registers
  // --------------------------------------------------------------------------
  logic                traffic_enable;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_clear;

  assign irq_set[IRQ_OVERFLOW]     = overflow_event;
  assign irq_set[IRQ_OVERFLOW-1:0] = err_event;
  assign irq_clear                 = write_irq_status ? write_data[IRQ_BITS-1:0] : '0;

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      traffic_enable <= 1'b0;
      irq_status     <= '0;
      irq_enable     <= '0;
      irq            <= 1'b0;
    end else begin
      if (write_ctrl) begin
        traffic_enable <= write_data[0];
      end
      if (write_irq_enable) begin
        irq_enable <= write_data[IRQ_BITS-1:0];
      end
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq        <= |(irq_status & irq_enable);
    end
  end

  assign traffic_en = traffic_enable;

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------
  logic [31:0] status_word;

  assign status_word = {27'd0, bist_done, bist_running, ports_closed, credits_started, drain_done};

  always_comb begin
    global_rdata = '0;
    if (global_hit && !capture_write) begin
      case (global_word)
        WORD_ID:         global_rdata = ID_VALUE;
        WORD_CTRL:       global_rdata = {31'd0, traffic_enable};
        WORD_STATUS:     global_rdata = status_word;
        WORD_IRQ_STATUS: global_rdata = {{(32-IRQ_BITS){1'b0}}, irq_status};
        WORD_IRQ_ENABLE: global_rdata = {{(32-IRQ_BITS){1'b0}}, irq_enable};
        WORD_BIST_FAIL:  global_rdata = {4'd0, bist_fail};
        WORD_OVERFLOW:   global_rdata = {16'd0, overflow_count};
        WORD_PARAMS:     global_rdata = {8'd0, REVISION, 16'(TAGS_PER_HOST)};
        default:         global_rdata = '0;
      endcase
    end
  end

endmodule
