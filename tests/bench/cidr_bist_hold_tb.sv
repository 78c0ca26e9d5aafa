// ============================================================================
// cidr_bist_hold_tb.sv  Host request held by a low ready through BIST
// ============================================================================

`timescale 1ns/1ps

module cidr_bist_hold_tb;

  import cidr_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int RESET_CYCLES    = 16;
  localparam int SEND_LIMIT      = 100;
  localparam int WAIT_CYCLES     = 50;
  localparam int STATUS_LIMIT    = 200;
  localparam int HOLD_CYCLES     = 800;
  localparam int OPEN_CYCLES     = 100;
  localparam int WATCHDOG_CYCLES = 40000;

  // The partitions take the BIST enable through more register stages than
  // the top's flag in STATUS[2], so a host port may close a few cycles after
  // STATUS shows it. The allowance is the locked bench's reset latency.
  localparam int CLOSE_LATENCY   = 10;

  localparam logic [15:0] REG_CTRL   = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [3:0]  IR_BIST    = 4'b1000;

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  int          cycle     = 0;
  real         period_ns = 0.889;
  real         high_ns;
  real         low_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  wire  [3:0][1:0]       host_req_valid;
  wire  [3:0][1:0][63:0] host_req_hdr;
  logic [3:0][1:0]       host_req_ready   = '1;
  wire  [3:0][1:0]       host_rsp_ready;
  logic [3:0][1:0]       dev_req_valid    = '0;
  logic [3:0][1:0][63:0] dev_req_hdr      = '0;
  wire  [3:0][1:0][3:0]  dev_req_credit;
  wire  [3:0]            dev_credit_clear;
  wire  [3:0][1:0]       dev_rsp_valid;
  wire  [3:0][1:0][33:0] dev_rsp_data;

  logic                  ahb_hsel         = 1'b0;
  logic [15:0]           ahb_haddr        = 16'h0;
  logic [1:0]            ahb_htrans       = 2'b00;
  logic                  ahb_hwrite       = 1'b0;
  logic [31:0]           ahb_hwdata       = 32'h0;
  logic                  ahb_hready       = 1'b1;
  wire  [31:0]           ahb_hrdata;
  wire                   ahb_hreadyout;
  wire                   ahb_hresp;
  wire                   irq;

  logic                  tck              = 1'b0;
  logic                  tms              = 1'b1;
  logic                  tdi              = 1'b0;
  logic                  trst_n           = 1'b0;
  wire                   tdo;
  wire  [20:0]           scan_out;

  cidr dut (
    .host0_req0_valid (host_req_valid[0][0]), .host0_req0_hdr (host_req_hdr[0][0]), .host0_req0_ready (host_req_ready[0][0]),
    .host0_req1_valid (host_req_valid[0][1]), .host0_req1_hdr (host_req_hdr[0][1]), .host0_req1_ready (host_req_ready[0][1]),
    .host1_req0_valid (host_req_valid[1][0]), .host1_req0_hdr (host_req_hdr[1][0]), .host1_req0_ready (host_req_ready[1][0]),
    .host1_req1_valid (host_req_valid[1][1]), .host1_req1_hdr (host_req_hdr[1][1]), .host1_req1_ready (host_req_ready[1][1]),
    .host2_req0_valid (host_req_valid[2][0]), .host2_req0_hdr (host_req_hdr[2][0]), .host2_req0_ready (host_req_ready[2][0]),
    .host2_req1_valid (host_req_valid[2][1]), .host2_req1_hdr (host_req_hdr[2][1]), .host2_req1_ready (host_req_ready[2][1]),
    .host3_req0_valid (host_req_valid[3][0]), .host3_req0_hdr (host_req_hdr[3][0]), .host3_req0_ready (host_req_ready[3][0]),
    .host3_req1_valid (host_req_valid[3][1]), .host3_req1_hdr (host_req_hdr[3][1]), .host3_req1_ready (host_req_ready[3][1]),

    .host0_rsp0_valid (1'b0), .host0_rsp0_data (34'h0), .host0_rsp0_ready (host_rsp_ready[0][0]),
    .host0_rsp1_valid (1'b0), .host0_rsp1_data (34'h0), .host0_rsp1_ready (host_rsp_ready[0][1]),
    .host1_rsp0_valid (1'b0), .host1_rsp0_data (34'h0), .host1_rsp0_ready (host_rsp_ready[1][0]),
    .host1_rsp1_valid (1'b0), .host1_rsp1_data (34'h0), .host1_rsp1_ready (host_rsp_ready[1][1]),
    .host2_rsp0_valid (1'b0), .host2_rsp0_data (34'h0), .host2_rsp0_ready (host_rsp_ready[2][0]),
    .host2_rsp1_valid (1'b0), .host2_rsp1_data (34'h0), .host2_rsp1_ready (host_rsp_ready[2][1]),
    .host3_rsp0_valid (1'b0), .host3_rsp0_data (34'h0), .host3_rsp0_ready (host_rsp_ready[3][0]),
    .host3_rsp1_valid (1'b0), .host3_rsp1_data (34'h0), .host3_rsp1_ready (host_rsp_ready[3][1]),

    .dev0_req0_valid (dev_req_valid[0][0]), .dev0_req0_hdr (dev_req_hdr[0][0]), .dev0_req0_credit (dev_req_credit[0][0]),
    .dev0_req1_valid (dev_req_valid[0][1]), .dev0_req1_hdr (dev_req_hdr[0][1]), .dev0_req1_credit (dev_req_credit[0][1]),
    .dev1_req0_valid (dev_req_valid[1][0]), .dev1_req0_hdr (dev_req_hdr[1][0]), .dev1_req0_credit (dev_req_credit[1][0]),
    .dev1_req1_valid (dev_req_valid[1][1]), .dev1_req1_hdr (dev_req_hdr[1][1]), .dev1_req1_credit (dev_req_credit[1][1]),
    .dev2_req0_valid (dev_req_valid[2][0]), .dev2_req0_hdr (dev_req_hdr[2][0]), .dev2_req0_credit (dev_req_credit[2][0]),
    .dev2_req1_valid (dev_req_valid[2][1]), .dev2_req1_hdr (dev_req_hdr[2][1]), .dev2_req1_credit (dev_req_credit[2][1]),
    .dev3_req0_valid (dev_req_valid[3][0]), .dev3_req0_hdr (dev_req_hdr[3][0]), .dev3_req0_credit (dev_req_credit[3][0]),
    .dev3_req1_valid (dev_req_valid[3][1]), .dev3_req1_hdr (dev_req_hdr[3][1]), .dev3_req1_credit (dev_req_credit[3][1]),
    .dev0_credit_clear (dev_credit_clear[0]),
    .dev1_credit_clear (dev_credit_clear[1]),
    .dev2_credit_clear (dev_credit_clear[2]),
    .dev3_credit_clear (dev_credit_clear[3]),

    .dev0_rsp0_valid (dev_rsp_valid[0][0]), .dev0_rsp0_data (dev_rsp_data[0][0]), .dev0_rsp0_ready (1'b1),
    .dev0_rsp1_valid (dev_rsp_valid[0][1]), .dev0_rsp1_data (dev_rsp_data[0][1]), .dev0_rsp1_ready (1'b1),
    .dev1_rsp0_valid (dev_rsp_valid[1][0]), .dev1_rsp0_data (dev_rsp_data[1][0]), .dev1_rsp0_ready (1'b1),
    .dev1_rsp1_valid (dev_rsp_valid[1][1]), .dev1_rsp1_data (dev_rsp_data[1][1]), .dev1_rsp1_ready (1'b1),
    .dev2_rsp0_valid (dev_rsp_valid[2][0]), .dev2_rsp0_data (dev_rsp_data[2][0]), .dev2_rsp0_ready (1'b1),
    .dev2_rsp1_valid (dev_rsp_valid[2][1]), .dev2_rsp1_data (dev_rsp_data[2][1]), .dev2_rsp1_ready (1'b1),
    .dev3_rsp0_valid (dev_rsp_valid[3][0]), .dev3_rsp0_data (dev_rsp_data[3][0]), .dev3_rsp0_ready (1'b1),
    .dev3_rsp1_valid (dev_rsp_valid[3][1]), .dev3_rsp1_data (dev_rsp_data[3][1]), .dev3_rsp1_ready (1'b1),

    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (21'h0),
    .scan_out      (scan_out),
    .clk           (clk),
    .rst_n         (rst_n)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int errors     = 0;
  int case_host  = 0;
  int case_lane  = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL host %0d lane %0d cycle %0d: %s", case_host, case_lane, cycle, message);
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  // Entered and left at a falling edge. In the data phase hready follows
  // hreadyout, since the unit is the only slave on the bus.
  task automatic ahb_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waits;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(negedge clk);

    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    waits      = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 100) begin
      ahb_hready = 1'b0;
      @(negedge clk);
      waits++;
    end
    ahb_hready = 1'b1;
    read_data  = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("AHB-Lite %s of %h not answered with OKAY", write ? "write" : "read", address));
    end
    @(negedge clk);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, 32'h0, data);
  endtask

  function automatic logic [15:0] map_address(int host, int index);
    return 16'h1000 + 16'(host) * 16'h0400 + 16'(index) * 16'd4;
  endfunction

  // ==========================================================================
  // TAP master
  // ==========================================================================
  localparam real TCK_HALF_NS = 20.0;

  task automatic tap_clock(bit tms_value, bit tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS);
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  // From Run-Test/Idle to Update-DR or Update-IR, bit 0 first. The caller
  // takes the TAP on to Run-Test/Idle.
  task automatic tap_scan(bit instruction, int length, logic [63:0] data);
    tap_clock(1'b1, 1'b0);
    if (instruction) begin
      tap_clock(1'b1, 1'b0);
    end
    tap_clock(1'b0, 1'b0);
    tap_clock(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data[i]);
    end
    tap_clock(1'b1, 1'b0);
  endtask

  // A TAP reset clears the run bit, so the next scan of 1 is a rise
  task automatic tap_reset();
    trst_n = 1'b0;
    #(50.0);
    trst_n = 1'b1;
    tap_clock(1'b0, 1'b0);
  endtask

  // ==========================================================================
  // Port watch
  // ==========================================================================
  // Sampled at the rising edge, where a transfer takes place. The sequence
  // changes the inputs and these flags at falling edges only.
  bit          watch_held      = 1'b0;
  bit          watch_fall      = 1'b0;
  bit          watch_transfer  = 1'b0;
  bit          watch_closed    = 1'b0;
  bit          watch_return    = 1'b0;
  int          closed_from     = 0;
  int          credit_device   = 0;
  int          credits_seen    = 0;
  int          valid_fell      = -1;
  int          transfers_seen  = 0;
  logic [63:0] held_header     = 64'h0;
  logic [63:0] returned_header = 64'h0;

  // One message per kind and case
  bit          reported_valid;
  bit          reported_transfer;
  bit          reported_response_ready;
  bit          reported_device_valid;
  bit          reported_credit;
  bit          reported_held;

  function automatic void clear_reports();
    reported_valid          = 1'b0;
    reported_transfer       = 1'b0;
    reported_response_ready = 1'b0;
    reported_device_valid   = 1'b0;
    reported_credit         = 1'b0;
    reported_held           = 1'b0;
  endfunction

  always @(posedge clk) begin
    if (dev_req_credit[credit_device][case_lane][case_host] === 1'b1) begin
      credits_seen++;
    end

    // Waiting at the pins
    if (watch_held && !reported_held &&
        (host_req_valid[case_host][case_lane] !== 1'b1 || host_req_hdr[case_host][case_lane] !== held_header)) begin
      fail($sformatf("host%0d_req%0d valid or header changed while the request waited", case_host, case_lane));
      reported_held = 1'b1;
    end
    if (watch_fall && valid_fell < 0 && host_req_valid[case_host][case_lane] !== 1'b1) begin
      valid_fell = cycle;
    end

    // No transfer on any host request lane
    for (int h = 0; h < HOSTS; h++) begin
      for (int l = 0; l < LANES; l++) begin
        if (watch_transfer && host_req_valid[h][l] === 1'b1 && host_req_ready[h][l] === 1'b1 &&
            !reported_transfer) begin
          fail($sformatf("request %h transferred on host%0d_req%0d after the BIST start",
                         host_req_hdr[h][l], h, l));
          reported_transfer = 1'b1;
        end
        if (watch_return && host_req_valid[h][l] === 1'b1 && host_req_ready[h][l] === 1'b1) begin
          transfers_seen++;
          returned_header = host_req_hdr[h][l];
        end
      end
    end

    // Closed as in reset
    if (watch_closed && cycle >= closed_from) begin
      for (int h = 0; h < HOSTS; h++) begin
        for (int l = 0; l < LANES; l++) begin
          if (host_req_valid[h][l] !== 1'b0 && !reported_valid) begin
            fail($sformatf("host%0d_req%0d_valid high while the ports are closed (%0d cycles after STATUS[2] read 1)",
                           h, l, cycle - closed_from + CLOSE_LATENCY));
            reported_valid = 1'b1;
          end
          if (host_rsp_ready[h][l] !== 1'b0 && !reported_response_ready) begin
            fail($sformatf("host%0d_rsp%0d_ready high while the ports are closed", h, l));
            reported_response_ready = 1'b1;
          end
        end
      end
      for (int d = 0; d < DEVICES; d++) begin
        for (int l = 0; l < LANES; l++) begin
          if (dev_rsp_valid[d][l] !== 1'b0 && !reported_device_valid) begin
            fail($sformatf("dev%0d_rsp%0d_valid high while the ports are closed", d, l));
            reported_device_valid = 1'b1;
          end
          if (dev_req_credit[d][l] !== 4'h0 && !reported_credit) begin
            fail($sformatf("dev%0d_req%0d_credit %b while the ports are closed", d, l, dev_req_credit[d][l]));
            reported_credit = 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sequence steps
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Reset, map entry, drain window and traffic enable. The TAP is reset in
  // the drain window.
  task automatic bring_up(int host, int device, int index, logic [3:0] cache_id);
    logic [31:0] status;
    int          rise;
    int          start;
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    rise  = cycle;
    wait_cycles(RESET_CYCLES);
    tap_reset();
    @(negedge clk);

    write_register(map_address(host, index), {24'h0, cache_id, 1'b0, 2'(device), 1'b1});

    while (cycle < rise + DRAIN_CYCLES - 8) begin
      @(negedge clk);
    end
    status = 32'h0;
    while (status[0] !== 1'b1 && cycle < rise + DRAIN_CYCLES + 40) begin
      read_register(REG_STATUS, status);
    end
    if (status[0] !== 1'b1) begin
      fail($sformatf("drain window still open %0d cycles after reset", cycle - rise));
    end

    credit_device = device;
    credits_seen  = 0;
    write_register(REG_CTRL, 32'h1);
    start = cycle;
    while (credits_seen == 0 && cycle < start + 100) begin
      @(negedge clk);
    end
    if (credits_seen == 0) begin
      fail($sformatf("no credit on dev%0d_req%0d for host %0d after CTRL.TRAFFIC_EN", device, case_lane, host));
    end
  endtask

  task automatic send(int device, int lane, logic [63:0] header);
    dev_req_valid[device][lane] = 1'b1;
    dev_req_hdr[device][lane]   = header;
    @(negedge clk);
    dev_req_valid[device][lane] = 1'b0;
  endtask

  // Device header for the case, and the header the partition stamps from it
  function automatic logic [63:0] device_header(int host, int lane, logic [3:0] cache_id);
    logic [63:0] header;
    header                                = '0;
    header[HDR_OPCODE_MSB:HDR_OPCODE_LSB] = 5'(11 + host + lane);
    header[HDR_CQID_MSB:HDR_CQID_LSB]     = 12'h5A5 ^ 12'(host * 16 + lane);
    header[HDR_NT]                        = 1'(lane);
    header[HDR_CACHE_MSB:HDR_CACHE_LSB]   = cache_id;
    header[HDR_HOST_MSB:HDR_HOST_LSB]     = 2'(host);
    header[HDR_ADDR_MSB:HDR_ADDR_LSB]     = {8'hC1, 8'(host), 8'(lane), 16'hBE5D};
    return header;
  endfunction

  function automatic logic [63:0] stamped_header(logic [63:0] header, int lane, int index);
    logic [63:0] stamped;
    stamped                              = header;
    stamped[HDR_CQID_MSB:HDR_CQID_LSB]   = lane == 0 ? 12'h000 : 12'h200;
    stamped[HDR_CACHE_MSB:HDR_CACHE_LSB] = 4'(index);
    stamped[HDR_HOST_MSB:HDR_HOST_LSB]   = 2'b00;
    return stamped;
  endfunction

  // ==========================================================================
  // Case of one host and lane
  // ==========================================================================
  task automatic hold_through_bist(int host, int lane);
    logic [31:0] status;
    logic [63:0] header;
    int          device;
    int          index;
    logic [3:0]  cache_id;
    int          start;
    int          update_cycle;
    int          status_cycle;

    // Every device on both lanes over the eight cases
    device    = (host + 2 * lane + 1) % DEVICES;
    index     = 1 + host + 4 * lane;
    cache_id  = 4'(6 + 2 * host + lane);
    case_host = host;
    case_lane = lane;
    clear_reports();
    host_req_ready             = '1;
    host_req_ready[host][lane] = 1'b0;
    bring_up(host, device, index, cache_id);

    // Request stamped and waiting
    header      = device_header(host, lane, cache_id);
    held_header = stamped_header(header, lane, index);
    valid_fell  = -1;
    send(device, lane, header);
    start = cycle;
    while (host_req_valid[host][lane] !== 1'b1 && cycle < start + SEND_LIMIT) begin
      @(negedge clk);
    end
    if (host_req_valid[host][lane] !== 1'b1) begin
      fail($sformatf("request of dev%0d_req%0d never reached host%0d_req%0d_valid", device, lane, host, lane));
      return;
    end
    if (host_req_hdr[host][lane] !== held_header) begin
      fail($sformatf("host%0d_req%0d_hdr %h, expected %h", host, lane, host_req_hdr[host][lane], held_header));
    end
    watch_held = 1'b1;
    watch_fall = 1'b1;
    wait_cycles(WAIT_CYCLES);

    // BIST start, STATUS polled from Update-DR on
    tap_scan(1'b1, 4, 64'(IR_BIST));
    tap_clock(1'b0, 1'b0);
    tap_scan(1'b0, 1, 64'h1);
    update_cycle   = cycle;
    watch_held     = 1'b0;
    watch_transfer = 1'b1;
    status         = 32'h0;
    fork
      tap_clock(1'b0, 1'b0);
      begin
        @(negedge clk);
        while (status[2] !== 1'b1 && cycle < update_cycle + STATUS_LIMIT) begin
          read_register(REG_STATUS, status);
        end
        status_cycle = cycle;
        closed_from  = status_cycle + CLOSE_LATENCY;
        watch_closed = 1'b1;
      end
    join
    @(negedge clk);
    if (status[2] !== 1'b1) begin
      fail($sformatf("STATUS %h, ports not closed %0d cycles after Update-DR", status, status_cycle - update_cycle));
    end else if (status[3] !== 1'b1) begin
      fail($sformatf("STATUS %h, BIST not running with the ports closed", status));
    end

    // Ready low, then high
    wait_cycles(HOLD_CYCLES);
    host_req_ready[host][lane] = 1'b1;
    wait_cycles(OPEN_CYCLES);
    $display("host %0d lane %0d: Update-DR at cycle %0d, STATUS[2] read 1 at %0d, valid low from %0d",
             host, lane, update_cycle, status_cycle, valid_fell);

    watch_closed   = 1'b0;
    watch_fall     = 1'b0;
    watch_transfer = 1'b0;
  endtask

  // A request after the last reset must transfer with a fresh tag
  task automatic come_back();
    logic [63:0] header;
    int          start;
    case_host = 0;
    case_lane = 0;
    clear_reports();
    host_req_ready = '1;
    bring_up(0, 1, 1, 4'd6);
    header         = device_header(0, 0, 4'd6);
    transfers_seen = 0;
    watch_return   = 1'b1;
    send(1, 0, header);
    start = cycle;
    while (transfers_seen == 0 && cycle < start + SEND_LIMIT) begin
      @(negedge clk);
    end
    wait_cycles(WAIT_CYCLES);
    watch_return = 1'b0;
    if (transfers_seen != 1) begin
      fail($sformatf("%0d requests transferred after the reset that ends BIST, expected one", transfers_seen));
    end else if (returned_header !== stamped_header(header, 0, 1)) begin
      fail($sformatf("host0_req0_hdr %h after the reset, expected %h", returned_header, stamped_header(header, 0, 1)));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    $display("bist_hold period %0.3f ns", period_ns);
    @(negedge clk);
    /*verilator unroll_disable*/
    for (int h = 0; h < HOSTS; h++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < LANES; l++) begin
        hold_through_bist(h, l);
      end
    end
    come_back();

    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    $display("bist_hold finished at cycle %0d with %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  always @(negedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL host %0d lane %0d cycle %0d: stopped by the watchdog", case_host, case_lane, cycle);
      $finish;
    end
  end

endmodule
