// ============================================================================
// cidr.sv  Top level of Heimaey-CIDR with its strip logic
// ============================================================================

module cidr
  import cidr_pkg::*;
(
  // Host 0
  output logic                  host0_req0_valid,
  output logic [HDR_BITS-1:0]   host0_req0_hdr,
  input  logic                  host0_req0_ready,
  input  logic                  host0_rsp0_valid,
  input  logic [RSP_BITS-1:0]   host0_rsp0_data,
  output logic                  host0_rsp0_ready,
  output logic                  host0_req1_valid,
  output logic [HDR_BITS-1:0]   host0_req1_hdr,
  input  logic                  host0_req1_ready,
  input  logic                  host0_rsp1_valid,
  input  logic [RSP_BITS-1:0]   host0_rsp1_data,
  output logic                  host0_rsp1_ready,

  // Host 1
  output logic                  host1_req0_valid,
  output logic [HDR_BITS-1:0]   host1_req0_hdr,
  input  logic                  host1_req0_ready,
  input  logic                  host1_rsp0_valid,
  input  logic [RSP_BITS-1:0]   host1_rsp0_data,
  output logic                  host1_rsp0_ready,
  output logic                  host1_req1_valid,
  output logic [HDR_BITS-1:0]   host1_req1_hdr,
  input  logic                  host1_req1_ready,
  input  logic                  host1_rsp1_valid,
  input  logic [RSP_BITS-1:0]   host1_rsp1_data,
  output logic                  host1_rsp1_ready,

  // Host 2
  output logic                  host2_req0_valid,
  output logic [HDR_BITS-1:0]   host2_req0_hdr,
  input  logic                  host2_req0_ready,
  input  logic                  host2_rsp0_valid,
  input  logic [RSP_BITS-1:0]   host2_rsp0_data,
  output logic                  host2_rsp0_ready,
  output logic                  host2_req1_valid,
  output logic [HDR_BITS-1:0]   host2_req1_hdr,
  input  logic                  host2_req1_ready,
  input  logic                  host2_rsp1_valid,
  input  logic [RSP_BITS-1:0]   host2_rsp1_data,
  output logic                  host2_rsp1_ready,

  // Host 3
  output logic                  host3_req0_valid,
  output logic [HDR_BITS-1:0]   host3_req0_hdr,
  input  logic                  host3_req0_ready,
  input  logic                  host3_rsp0_valid,
  input  logic [RSP_BITS-1:0]   host3_rsp0_data,
  output logic                  host3_rsp0_ready,
  output logic                  host3_req1_valid,
  output logic [HDR_BITS-1:0]   host3_req1_hdr,
  input  logic                  host3_req1_ready,
  input  logic                  host3_rsp1_valid,
  input  logic [RSP_BITS-1:0]   host3_rsp1_data,
  output logic                  host3_rsp1_ready,

  // Device 0
  input  logic                  dev0_req0_valid,
  input  logic [HDR_BITS-1:0]   dev0_req0_hdr,
  output logic [HOSTS-1:0]      dev0_req0_credit,
  input  logic                  dev0_req1_valid,
  input  logic [HDR_BITS-1:0]   dev0_req1_hdr,
  output logic [HOSTS-1:0]      dev0_req1_credit,
  output logic                  dev0_credit_clear,
  output logic                  dev0_rsp0_valid,
  output logic [RSP_BITS-1:0]   dev0_rsp0_data,
  input  logic                  dev0_rsp0_ready,
  output logic                  dev0_rsp1_valid,
  output logic [RSP_BITS-1:0]   dev0_rsp1_data,
  input  logic                  dev0_rsp1_ready,

  // Device 1
  input  logic                  dev1_req0_valid,
  input  logic [HDR_BITS-1:0]   dev1_req0_hdr,
  output logic [HOSTS-1:0]      dev1_req0_credit,
  input  logic                  dev1_req1_valid,
  input  logic [HDR_BITS-1:0]   dev1_req1_hdr,
  output logic [HOSTS-1:0]      dev1_req1_credit,
  output logic                  dev1_credit_clear,
  output logic                  dev1_rsp0_valid,
  output logic [RSP_BITS-1:0]   dev1_rsp0_data,
  input  logic                  dev1_rsp0_ready,
  output logic                  dev1_rsp1_valid,
  output logic [RSP_BITS-1:0]   dev1_rsp1_data,
  input  logic                  dev1_rsp1_ready,

  // Device 2
  input  logic                  dev2_req0_valid,
  input  logic [HDR_BITS-1:0]   dev2_req0_hdr,
  output logic [HOSTS-1:0]      dev2_req0_credit,
  input  logic                  dev2_req1_valid,
  input  logic [HDR_BITS-1:0]   dev2_req1_hdr,
  output logic [HOSTS-1:0]      dev2_req1_credit,
  output logic                  dev2_credit_clear,
  output logic                  dev2_rsp0_valid,
  output logic [RSP_BITS-1:0]   dev2_rsp0_data,
  input  logic                  dev2_rsp0_ready,
  output logic                  dev2_rsp1_valid,
  output logic [RSP_BITS-1:0]   dev2_rsp1_data,
  input  logic                  dev2_rsp1_ready,

  // Device 3
  input  logic                  dev3_req0_valid,
  input  logic [HDR_BITS-1:0]   dev3_req0_hdr,
  output logic [HOSTS-1:0]      dev3_req0_credit,
  input  logic                  dev3_req1_valid,
  input  logic [HDR_BITS-1:0]   dev3_req1_hdr,
  output logic [HOSTS-1:0]      dev3_req1_credit,
  output logic                  dev3_credit_clear,
  output logic                  dev3_rsp0_valid,
  output logic [RSP_BITS-1:0]   dev3_rsp0_data,
  input  logic                  dev3_rsp0_ready,
  output logic                  dev3_rsp1_valid,
  output logic [RSP_BITS-1:0]   dev3_rsp1_data,
  input  logic                  dev3_rsp1_ready,

  // AHB-Lite and interrupt
  input  logic                  ahb_hsel,
  input  logic [15:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic                  irq,

  // Test
  input  logic                  tck,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  input  logic                  trst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [20:0]           scan_in,
  output logic [20:0]           scan_out,

  // Clock and reset
  input  logic                  clk,
  input  logic                  rst_n
);

  // --------------------------------------------------------------------------
  // Reset tree
  // --------------------------------------------------------------------------
  // A root register, then one register for each unit of the top and one at
  // each partition boundary, so every unit and partition leaves reset in the
  // same cycle. The unit registers are placed by their loads, which keeps the
  // reset wires short across the strip.
  localparam int RESET_PORT_CTRL = 0;
  localparam int RESET_INGRESS   = 1;
  localparam int RESET_REQ_XBAR  = 9;
  localparam int RESET_RSP_XBAR  = 11;
  localparam int RESET_RELEASE   = 13;
  localparam int RESET_REGS      = 15;
  localparam int RESET_BIST      = 16;
  localparam int RESET_CFG       = 17;
  localparam int RESET_EVENTS    = 21;
  localparam int RESET_UNITS     = 22;

  logic                   rst_sync_n;
  logic                   rst_top_n;
  logic [RESET_UNITS-1:0] rst_unit_n;
  logic [HOSTS-1:0]       rst_host_n;

  cidr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst_top_n  <= rst_sync_n;
    rst_unit_n <= {RESET_UNITS{rst_top_n}};
    rst_host_n <= {HOSTS{rst_top_n}};
  end

  // --------------------------------------------------------------------------
  // Crossbar signals, indexed by plane first
  // --------------------------------------------------------------------------
  logic [LANES-1:0][DEVICES-1:0][HOSTS-1:0]            write_event;
  logic [LANES-1:0][DEVICES-1:0]                       read_enable;
  logic [LANES-1:0][DEVICES-1:0][6:0]                  read_address;
  logic [LANES-1:0][DEVICES-1:0]                       read_valid;
  logic [LANES-1:0][DEVICES-1:0][HOSTS-1:0]            read_region;
  logic [LANES-1:0][DEVICES-1:0][HDR_BITS-1:0]         read_hdr;

  logic [LANES-1:0][HOSTS-1:0]                         xreq_valid;
  logic [LANES-1:0][HOSTS-1:0][HDR_BITS-1:0]           xreq_hdr;
  logic [LANES-1:0][HOSTS-1:0][1:0]                    xreq_dev;
  logic [LANES-1:0][HOSTS-1:0]                         xreq_credit;

  logic [LANES-1:0][HOSTS-1:0]                         xrsp_valid;
  logic [LANES-1:0][HOSTS-1:0][RSP_BITS-1:0]           xrsp_data;
  logic [LANES-1:0][HOSTS-1:0][1:0]                    xrsp_dev;
  logic [LANES-1:0][HOSTS-1:0][TAG_BITS-1:0]           xrsp_tag;
  logic [LANES-1:0][HOSTS-1:0]                         xrsp_final;
  logic [LANES-1:0][HOSTS-1:0][DEVICES-1:0]            xrsp_credit;

  logic [LANES-1:0][DEVICES-1:0]                       dev_rsp_valid;
  logic [LANES-1:0][DEVICES-1:0][RSP_BITS-1:0]         dev_rsp_data;
  logic [LANES-1:0][DEVICES-1:0]                       dev_rsp_ready;

  logic [LANES-1:0][DEVICES-1:0][HOSTS-1:0]            release_final;
  logic [LANES-1:0][DEVICES-1:0][INDEX_BITS-1:0]       release_index;

  logic [LANES-1:0][HOSTS-1:0]                         rel_valid;
  logic [LANES-1:0][HOSTS-1:0][TAG_BITS-1:0]           rel_tag;

  // --------------------------------------------------------------------------
  // Port control
  // --------------------------------------------------------------------------
  logic                            traffic_en;
  logic                            bist_en;
  logic [BIST_CMD_BITS-1:0]        bist_cmd;
  logic [DEVICES-1:0][LANES-1:0]   lane_credit_start;
  logic [DEVICES-1:0]              credit_start;
  logic [DEVICES-1:0][LANES-1:0]   overflow;
  logic                            credit_enable;
  logic [DEVICES-1:0]              credit_clear;
  logic [DEVICES-1:0]              clear_seen;
  logic                            drain_done;
  logic                            credits_started;
  logic                            ports_closed;
  logic [DEVICES-1:0][LANES-1:0]   ports_closed_ingress;
  logic [LANES-1:0]                ports_closed_rsp_xbar;
  logic                            ports_closed_req_xbar;
  logic                            overflow_event;
  logic [15:0]                     overflow_count;

  always_comb begin
    for (int d = 0; d < DEVICES; d++) begin
      credit_start[d] = |lane_credit_start[d];
    end
  end

  cidr_port_ctrl u_port_ctrl (
    .clk                   (clk),
    .rst_n                 (rst_unit_n[RESET_PORT_CTRL]),
    .traffic_en            (traffic_en),
    .bist_en               (bist_en),
    .credit_start          (credit_start),
    .overflow              (overflow),
    .credit_enable         (credit_enable),
    .credit_clear          (credit_clear),
    .clear_seen            (clear_seen),
    .drain_done            (drain_done),
    .credits_started       (credits_started),
    .ports_closed          (ports_closed),
    .ports_closed_ingress  (ports_closed_ingress),
    .ports_closed_rsp_xbar (ports_closed_rsp_xbar),
    .ports_closed_req_xbar (ports_closed_req_xbar),
    .overflow_event        (overflow_event),
    .overflow_count        (overflow_count)
  );

  // --------------------------------------------------------------------------
  // Device ingress, one per device lane
  // --------------------------------------------------------------------------
  logic [1:0]                      bist_en_cluster;
  logic [1:0][BIST_CMD_BITS-1:0]   bist_cmd_cluster;
  logic [DEVICES-1:0][LANES-1:0]   buffer_bist_fail;
  logic [DEVICES-1:0][LANES-1:0]   buffer_bist_done;

  cidr_dev_ingress u_dev0_lane0 (
    .clk            (clk),
    .rst_n          (rst_unit_n[RESET_INGRESS + 0]),
    .scan_en        (scan_en),
    .pin_valid      (dev0_req0_valid),
    .pin_hdr        (dev0_req0_hdr),
    .credit         (dev0_req0_credit),
    .credit_enable  (credit_enable),
    .ports_closed   (ports_closed_ingress[0][0]),
    .clear_seen     (clear_seen[0]),
    .credit_start   (lane_credit_start[0][0]),
    .overflow       (overflow[0][0]),
    .write_event    (write_event[0][0]),
    .read_enable    (read_enable[0][0]),
    .read_address   (read_address[0][0]),
    .read_valid     (read_valid[0][0]),
    .read_region    (read_region[0][0]),
    .read_hdr       (read_hdr[0][0]),
    .bist_en        (bist_en_cluster[0]),
    .bist_cmd       (bist_cmd_cluster[0]),
    .bist_fail      (buffer_bist_fail[0][0]),
    .bist_done      (buffer_bist_done[0][0])
  );

  cidr_dev_ingress u_dev0_lane1 (
    .clk            (clk),
    .rst_n          (rst_unit_n[RESET_INGRESS + 1]),
    .scan_en        (scan_en),
    .pin_valid      (dev0_req1_valid),
    .pin_hdr        (dev0_req1_hdr),
    .credit         (dev0_req1_credit),
    .credit_enable  (credit_enable),
    .ports_closed   (ports_closed_ingress[0][1]),
    .clear_seen     (clear_seen[0]),
    .credit_start   (lane_credit_start[0][1]),
    .overflow       (overflow[0][1]),
    .write_event    (write_event[1][0]),
    .read_enable    (read_enable[1][0]),
    .read_address   (read_address[1][0]),
    .read_valid     (read_valid[1][0]),
    .read_region    (read_region[1][0]),
    .read_hdr       (read_hdr[1][0]),
    .bist_en        (bist_en_cluster[0]),
    .bist_cmd       (bist_cmd_cluster[0]),
    .bist_fail      (buffer_bist_fail[0][1]),
    .bist_done      (buffer_bist_done[0][1])
  );

  cidr_dev_ingress u_dev1_lane0 (
    .clk            (clk),
    .rst_n          (rst_unit_n[RESET_INGRESS + 2]),
    .scan_en        (scan_en),
    .pin_valid      (dev1_req0_valid),
    .pin_hdr        (dev1_req0_hdr),
    .credit         (dev1_req0_credit),
    .credit_enable  (credit_enable),
    .ports_closed   (ports_closed_ingress[1][0]),
    .clear_seen     (clear_seen[1]),
    .credit_start   (lane_credit_start[1][0]),
    .overflow       (overflow[1][0]),
    .write_event    (write_event[0][1]),
    .read_enable    (read_enable[0][1]),
    .read_address   (read_address[0][1]),
    .read_valid     (read_valid[0][1]),
    .read_region    (read_region[0][1]),
    .read_hdr       (read_hdr[0][1]),
    .bist_en        (bist_en_cluster[0]),
    .bist_cmd       (bist_cmd_cluster[0]),
    .bist_fail      (buffer_bist_fail[1][0]),
    .bist_done      (buffer_bist_done[1][0])
  );

  cidr_dev_ingress u_dev1_lane1 (
    .clk            (clk),
    .rst_n          (rst_unit_n[RESET_INGRESS + 3]),
    .scan_en        (scan_en),
    .pin_valid      (dev1_req1_valid),
    .pin_hdr        (dev1_req1_hdr),
    .credit         (dev1_req1_credit),
    .credit_enable  (credit_enable),
    .ports_closed   (ports_closed_ingress[1][1]),
    .clear_seen     (clear_seen[1]),
    .credit_start   (lane_credit_start[1][1]),
    .overflow       (overflow[1][1]),
    .write_event    (write_event[1][1]),
    .read_enable    (read_enable[1][1]),
    .read_address   (read_address[1][1]),
    .read_valid     (read_valid[1][1]),
    .read_region    (read_region[1][1]),
    .read_hdr       (read_hdr[1][1]),
    .bist_en        (bist_en_cluster[0]),
    .bist_cmd       (bist_cmd_cluster[0]),
    .bist_fail      (buffer_bist_fail[1][1]),
    .bist_done      (buffer_bist_done[1][1])
  );

  cidr_dev_ingress u_dev2_lane0 (
    .clk            (clk),
    .rst_n          (rst_unit_n[RESET_INGRESS + 4]),
    .scan_en        (scan_en),
    .pin_valid      (dev2_req0_valid),
    .pin_hdr        (dev2_req0_hdr),
    .credit         (dev2_req0_credit),
    .credit_enable  (credit_enable),
    .ports_closed   (ports_closed_ingress[2][0]),
    .clear_seen     (clear_seen[2]),
    .credit_start   (lane_credit_start[2][0]),
    .overflow       (overflow[2][0]),
    .write_event    (write_event[0][2]),
    .read_enable    (read_enable[0][2]),
    .read_address   (read_address[0][2]),
    .read_valid     (read_valid[0][2]),
    .read_region    (read_region[0][2]),
    .read_hdr       (read_hdr[0][2]),
    .bist_en        (bist_en_cluster[1]),
    .bist_cmd       (bist_cmd_cluster[1]),
    .bist_fail      (buffer_bist_fail[2][0]),
    .bist_done      (buffer_bist_done[2][0])
  );

  cidr_dev_ingress u_dev2_lane1 (
    .clk            (clk),
    .rst_n          (rst_unit_n[RESET_INGRESS + 5]),
    .scan_en        (scan_en),
    .pin_valid      (dev2_req1_valid),
    .pin_hdr        (dev2_req1_hdr),
    .credit         (dev2_req1_credit),
    .credit_enable  (credit_enable),
    .ports_closed   (ports_closed_ingress[2][1]),
    .clear_seen     (clear_seen[2]),
    .credit_start   (lane_credit_start[2][1]),
    .overflow       (overflow[2][1]),
    .write_event    (write_event[1][2]),
    .read_enable    (read_enable[1][2]),
    .read_address   (read_address[1][2]),
    .read_valid     (read_valid[1][2]),
    .read_region    (read_region[1][2]),
    .read_hdr       (read_hdr[1][2]),
    .bist_en        (bist_en_cluster[1]),
    .bist_cmd       (bist_cmd_cluster[1]),
    .bist_fail      (buffer_bist_fail[2][1]),
    .bist_done      (buffer_bist_done[2][1])
  );

  cidr_dev_ingress u_dev3_lane0 (
    .clk            (clk),
    .rst_n          (rst_unit_n[RESET_INGRESS + 6]),
    .scan_en        (scan_en),
    .pin_valid      (dev3_req0_valid),
    .pin_hdr        (dev3_req0_hdr),
    .credit         (dev3_req0_credit),
    .credit_enable  (credit_enable),
    .ports_closed   (ports_closed_ingress[3][0]),
    .clear_seen     (clear_seen[3]),
    .credit_start   (lane_credit_start[3][0]),
    .overflow       (overflow[3][0]),
    .write_event    (write_event[0][3]),
    .read_enable    (read_enable[0][3]),
    .read_address   (read_address[0][3]),
    .read_valid     (read_valid[0][3]),
    .read_region    (read_region[0][3]),
    .read_hdr       (read_hdr[0][3]),
    .bist_en        (bist_en_cluster[1]),
    .bist_cmd       (bist_cmd_cluster[1]),
    .bist_fail      (buffer_bist_fail[3][0]),
    .bist_done      (buffer_bist_done[3][0])
  );

  cidr_dev_ingress u_dev3_lane1 (
    .clk            (clk),
    .rst_n          (rst_unit_n[RESET_INGRESS + 7]),
    .scan_en        (scan_en),
    .pin_valid      (dev3_req1_valid),
    .pin_hdr        (dev3_req1_hdr),
    .credit         (dev3_req1_credit),
    .credit_enable  (credit_enable),
    .ports_closed   (ports_closed_ingress[3][1]),
    .clear_seen     (clear_seen[3]),
    .credit_start   (lane_credit_start[3][1]),
    .overflow       (overflow[3][1]),
    .write_event    (write_event[1][3]),
    .read_enable    (read_enable[1][3]),
    .read_address   (read_address[1][3]),
    .read_valid     (read_valid[1][3]),
    .read_region    (read_region[1][3]),
    .read_hdr       (read_hdr[1][3]),
    .bist_en        (bist_en_cluster[1]),
    .bist_cmd       (bist_cmd_cluster[1]),
    .bist_fail      (buffer_bist_fail[3][1]),
    .bist_done      (buffer_bist_done[3][1])
  );

  // --------------------------------------------------------------------------
  // Crossbar planes and release merge
  // --------------------------------------------------------------------------
  for (genvar l = 0; l < LANES; l++) begin : g_plane
    cidr_req_xbar u_req_xbar (
      .clk          (clk),
      .rst_n        (rst_unit_n[RESET_REQ_XBAR + l]),
      .scan_en      (scan_en),
      .enable       (!ports_closed_req_xbar),
      .write_event  (write_event[l]),
      .read_enable  (read_enable[l]),
      .read_address (read_address[l]),
      .read_valid   (read_valid[l]),
      .read_region  (read_region[l]),
      .read_hdr     (read_hdr[l]),
      .xreq_valid   (xreq_valid[l]),
      .xreq_hdr     (xreq_hdr[l]),
      .xreq_dev     (xreq_dev[l]),
      .xreq_credit  (xreq_credit[l])
    );

    cidr_rsp_xbar u_rsp_xbar (
      .clk            (clk),
      .rst_n          (rst_unit_n[RESET_RSP_XBAR + l]),
      .scan_en        (scan_en),
      .ports_closed   (ports_closed_rsp_xbar[l]),
      .xrsp_valid     (xrsp_valid[l]),
      .xrsp_data      (xrsp_data[l]),
      .xrsp_dev       (xrsp_dev[l]),
      .xrsp_tag       (xrsp_tag[l]),
      .xrsp_final     (xrsp_final[l]),
      .xrsp_credit    (xrsp_credit[l]),
      .dev_valid      (dev_rsp_valid[l]),
      .dev_data       (dev_rsp_data[l]),
      .dev_ready      (dev_rsp_ready[l]),
      .release_final  (release_final[l]),
      .release_index  (release_index[l])
    );

    cidr_release_merge #(
      .HALF (1'(l))
    ) u_release_merge (
      .clk            (clk),
      .rst_n          (rst_unit_n[RESET_RELEASE + l]),
      .scan_en        (scan_en),
      .dev_ready      (dev_rsp_ready[l]),
      .release_final  (release_final[l]),
      .release_index  (release_index[l]),
      .rel_valid      (rel_valid[l]),
      .rel_tag        (rel_tag[l])
    );
  end

  // --------------------------------------------------------------------------
  // Device response pins
  // --------------------------------------------------------------------------
  assign dev0_rsp0_valid = dev_rsp_valid[0][0];
  assign dev0_rsp1_valid = dev_rsp_valid[1][0];
  assign dev1_rsp0_valid = dev_rsp_valid[0][1];
  assign dev1_rsp1_valid = dev_rsp_valid[1][1];
  assign dev2_rsp0_valid = dev_rsp_valid[0][2];
  assign dev2_rsp1_valid = dev_rsp_valid[1][2];
  assign dev3_rsp0_valid = dev_rsp_valid[0][3];
  assign dev3_rsp1_valid = dev_rsp_valid[1][3];
  assign dev0_rsp0_data  = dev_rsp_data[0][0];
  assign dev0_rsp1_data  = dev_rsp_data[1][0];
  assign dev1_rsp0_data  = dev_rsp_data[0][1];
  assign dev1_rsp1_data  = dev_rsp_data[1][1];
  assign dev2_rsp0_data  = dev_rsp_data[0][2];
  assign dev2_rsp1_data  = dev_rsp_data[1][2];
  assign dev3_rsp0_data  = dev_rsp_data[0][3];
  assign dev3_rsp1_data  = dev_rsp_data[1][3];
  assign dev_rsp_ready[0][0] = dev0_rsp0_ready;
  assign dev_rsp_ready[1][0] = dev0_rsp1_ready;
  assign dev_rsp_ready[0][1] = dev1_rsp0_ready;
  assign dev_rsp_ready[1][1] = dev1_rsp1_ready;
  assign dev_rsp_ready[0][2] = dev2_rsp0_ready;
  assign dev_rsp_ready[1][2] = dev2_rsp1_ready;
  assign dev_rsp_ready[0][3] = dev3_rsp0_ready;
  assign dev_rsp_ready[1][3] = dev3_rsp1_ready;
  assign dev0_credit_clear = credit_clear[0];
  assign dev1_credit_clear = credit_clear[1];
  assign dev2_credit_clear = credit_clear[2];
  assign dev3_credit_clear = credit_clear[3];

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------
  logic [HOSTS-1:0]                     cfg_req_host;
  logic [HOSTS-1:0]                     cfg_write_host;
  logic [HOSTS-1:0][7:0]                cfg_addr_host;
  logic [HOSTS-1:0][31:0]               cfg_wdata_host;
  logic [HOSTS-1:0][31:0]               partition_cfg_rdata;
  logic [HOSTS-1:0]                     partition_cfg_ack;
  logic [HOSTS-1:0][3:0]                partition_err_event;
  logic [HOSTS-1:0]                     bist_en_host;
  logic [HOSTS-1:0][BIST_CMD_BITS-1:0]  bist_cmd_host;
  logic [HOSTS-1:0][4:0]                partition_bist_fail;
  logic [HOSTS-1:0]                     partition_bist_done;
  logic [HOSTS-1:0][3:0]                partition_scan_out;

  cidr_host u_host0 (
    .clk              (clk),
    .rst_n            (rst_host_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (partition_scan_out[0]),
    .host_req0_valid  (host0_req0_valid),
    .host_req0_hdr    (host0_req0_hdr),
    .host_req0_ready  (host0_req0_ready),
    .host_rsp0_valid  (host0_rsp0_valid),
    .host_rsp0_data   (host0_rsp0_data),
    .host_rsp0_ready  (host0_rsp0_ready),
    .host_req1_valid  (host0_req1_valid),
    .host_req1_hdr    (host0_req1_hdr),
    .host_req1_ready  (host0_req1_ready),
    .host_rsp1_valid  (host0_rsp1_valid),
    .host_rsp1_data   (host0_rsp1_data),
    .host_rsp1_ready  (host0_rsp1_ready),
    .xreq0_valid      (xreq_valid[0][0]),
    .xreq0_hdr        (xreq_hdr[0][0]),
    .xreq0_dev        (xreq_dev[0][0]),
    .xreq0_credit     (xreq_credit[0][0]),
    .xreq1_valid      (xreq_valid[1][0]),
    .xreq1_hdr        (xreq_hdr[1][0]),
    .xreq1_dev        (xreq_dev[1][0]),
    .xreq1_credit     (xreq_credit[1][0]),
    .xrsp0_valid      (xrsp_valid[0][0]),
    .xrsp0_data       (xrsp_data[0][0]),
    .xrsp0_dev        (xrsp_dev[0][0]),
    .xrsp0_tag        (xrsp_tag[0][0]),
    .xrsp0_final      (xrsp_final[0][0]),
    .xrsp0_credit     (xrsp_credit[0][0]),
    .xrsp1_valid      (xrsp_valid[1][0]),
    .xrsp1_data       (xrsp_data[1][0]),
    .xrsp1_dev        (xrsp_dev[1][0]),
    .xrsp1_tag        (xrsp_tag[1][0]),
    .xrsp1_final      (xrsp_final[1][0]),
    .xrsp1_credit     (xrsp_credit[1][0]),
    .rel0_valid       (rel_valid[0][0]),
    .rel0_tag         (rel_tag[0][0]),
    .rel1_valid       (rel_valid[1][0]),
    .rel1_tag         (rel_tag[1][0]),
    .cfg_req          (cfg_req_host[0]),
    .cfg_write        (cfg_write_host[0]),
    .cfg_addr         (cfg_addr_host[0]),
    .cfg_wdata        (cfg_wdata_host[0]),
    .cfg_rdata        (partition_cfg_rdata[0]),
    .cfg_ack          (partition_cfg_ack[0]),
    .err_event        (partition_err_event[0]),
    .bist_en          (bist_en_host[0]),
    .bist_cmd         (bist_cmd_host[0]),
    .bist_fail        (partition_bist_fail[0]),
    .bist_done        (partition_bist_done[0])
  );

  cidr_host u_host1 (
    .clk              (clk),
    .rst_n            (rst_host_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (partition_scan_out[1]),
    .host_req0_valid  (host1_req0_valid),
    .host_req0_hdr    (host1_req0_hdr),
    .host_req0_ready  (host1_req0_ready),
    .host_rsp0_valid  (host1_rsp0_valid),
    .host_rsp0_data   (host1_rsp0_data),
    .host_rsp0_ready  (host1_rsp0_ready),
    .host_req1_valid  (host1_req1_valid),
    .host_req1_hdr    (host1_req1_hdr),
    .host_req1_ready  (host1_req1_ready),
    .host_rsp1_valid  (host1_rsp1_valid),
    .host_rsp1_data   (host1_rsp1_data),
    .host_rsp1_ready  (host1_rsp1_ready),
    .xreq0_valid      (xreq_valid[0][1]),
    .xreq0_hdr        (xreq_hdr[0][1]),
    .xreq0_dev        (xreq_dev[0][1]),
    .xreq0_credit     (xreq_credit[0][1]),
    .xreq1_valid      (xreq_valid[1][1]),
    .xreq1_hdr        (xreq_hdr[1][1]),
    .xreq1_dev        (xreq_dev[1][1]),
    .xreq1_credit     (xreq_credit[1][1]),
    .xrsp0_valid      (xrsp_valid[0][1]),
    .xrsp0_data       (xrsp_data[0][1]),
    .xrsp0_dev        (xrsp_dev[0][1]),
    .xrsp0_tag        (xrsp_tag[0][1]),
    .xrsp0_final      (xrsp_final[0][1]),
    .xrsp0_credit     (xrsp_credit[0][1]),
    .xrsp1_valid      (xrsp_valid[1][1]),
    .xrsp1_data       (xrsp_data[1][1]),
    .xrsp1_dev        (xrsp_dev[1][1]),
    .xrsp1_tag        (xrsp_tag[1][1]),
    .xrsp1_final      (xrsp_final[1][1]),
    .xrsp1_credit     (xrsp_credit[1][1]),
    .rel0_valid       (rel_valid[0][1]),
    .rel0_tag         (rel_tag[0][1]),
    .rel1_valid       (rel_valid[1][1]),
    .rel1_tag         (rel_tag[1][1]),
    .cfg_req          (cfg_req_host[1]),
    .cfg_write        (cfg_write_host[1]),
    .cfg_addr         (cfg_addr_host[1]),
    .cfg_wdata        (cfg_wdata_host[1]),
    .cfg_rdata        (partition_cfg_rdata[1]),
    .cfg_ack          (partition_cfg_ack[1]),
    .err_event        (partition_err_event[1]),
    .bist_en          (bist_en_host[1]),
    .bist_cmd         (bist_cmd_host[1]),
    .bist_fail        (partition_bist_fail[1]),
    .bist_done        (partition_bist_done[1])
  );

  cidr_host u_host2 (
    .clk              (clk),
    .rst_n            (rst_host_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (partition_scan_out[2]),
    .host_req0_valid  (host2_req0_valid),
    .host_req0_hdr    (host2_req0_hdr),
    .host_req0_ready  (host2_req0_ready),
    .host_rsp0_valid  (host2_rsp0_valid),
    .host_rsp0_data   (host2_rsp0_data),
    .host_rsp0_ready  (host2_rsp0_ready),
    .host_req1_valid  (host2_req1_valid),
    .host_req1_hdr    (host2_req1_hdr),
    .host_req1_ready  (host2_req1_ready),
    .host_rsp1_valid  (host2_rsp1_valid),
    .host_rsp1_data   (host2_rsp1_data),
    .host_rsp1_ready  (host2_rsp1_ready),
    .xreq0_valid      (xreq_valid[0][2]),
    .xreq0_hdr        (xreq_hdr[0][2]),
    .xreq0_dev        (xreq_dev[0][2]),
    .xreq0_credit     (xreq_credit[0][2]),
    .xreq1_valid      (xreq_valid[1][2]),
    .xreq1_hdr        (xreq_hdr[1][2]),
    .xreq1_dev        (xreq_dev[1][2]),
    .xreq1_credit     (xreq_credit[1][2]),
    .xrsp0_valid      (xrsp_valid[0][2]),
    .xrsp0_data       (xrsp_data[0][2]),
    .xrsp0_dev        (xrsp_dev[0][2]),
    .xrsp0_tag        (xrsp_tag[0][2]),
    .xrsp0_final      (xrsp_final[0][2]),
    .xrsp0_credit     (xrsp_credit[0][2]),
    .xrsp1_valid      (xrsp_valid[1][2]),
    .xrsp1_data       (xrsp_data[1][2]),
    .xrsp1_dev        (xrsp_dev[1][2]),
    .xrsp1_tag        (xrsp_tag[1][2]),
    .xrsp1_final      (xrsp_final[1][2]),
    .xrsp1_credit     (xrsp_credit[1][2]),
    .rel0_valid       (rel_valid[0][2]),
    .rel0_tag         (rel_tag[0][2]),
    .rel1_valid       (rel_valid[1][2]),
    .rel1_tag         (rel_tag[1][2]),
    .cfg_req          (cfg_req_host[2]),
    .cfg_write        (cfg_write_host[2]),
    .cfg_addr         (cfg_addr_host[2]),
    .cfg_wdata        (cfg_wdata_host[2]),
    .cfg_rdata        (partition_cfg_rdata[2]),
    .cfg_ack          (partition_cfg_ack[2]),
    .err_event        (partition_err_event[2]),
    .bist_en          (bist_en_host[2]),
    .bist_cmd         (bist_cmd_host[2]),
    .bist_fail        (partition_bist_fail[2]),
    .bist_done        (partition_bist_done[2])
  );

  cidr_host u_host3 (
    .clk              (clk),
    .rst_n            (rst_host_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (partition_scan_out[3]),
    .host_req0_valid  (host3_req0_valid),
    .host_req0_hdr    (host3_req0_hdr),
    .host_req0_ready  (host3_req0_ready),
    .host_rsp0_valid  (host3_rsp0_valid),
    .host_rsp0_data   (host3_rsp0_data),
    .host_rsp0_ready  (host3_rsp0_ready),
    .host_req1_valid  (host3_req1_valid),
    .host_req1_hdr    (host3_req1_hdr),
    .host_req1_ready  (host3_req1_ready),
    .host_rsp1_valid  (host3_rsp1_valid),
    .host_rsp1_data   (host3_rsp1_data),
    .host_rsp1_ready  (host3_rsp1_ready),
    .xreq0_valid      (xreq_valid[0][3]),
    .xreq0_hdr        (xreq_hdr[0][3]),
    .xreq0_dev        (xreq_dev[0][3]),
    .xreq0_credit     (xreq_credit[0][3]),
    .xreq1_valid      (xreq_valid[1][3]),
    .xreq1_hdr        (xreq_hdr[1][3]),
    .xreq1_dev        (xreq_dev[1][3]),
    .xreq1_credit     (xreq_credit[1][3]),
    .xrsp0_valid      (xrsp_valid[0][3]),
    .xrsp0_data       (xrsp_data[0][3]),
    .xrsp0_dev        (xrsp_dev[0][3]),
    .xrsp0_tag        (xrsp_tag[0][3]),
    .xrsp0_final      (xrsp_final[0][3]),
    .xrsp0_credit     (xrsp_credit[0][3]),
    .xrsp1_valid      (xrsp_valid[1][3]),
    .xrsp1_data       (xrsp_data[1][3]),
    .xrsp1_dev        (xrsp_dev[1][3]),
    .xrsp1_tag        (xrsp_tag[1][3]),
    .xrsp1_final      (xrsp_final[1][3]),
    .xrsp1_credit     (xrsp_credit[1][3]),
    .rel0_valid       (rel_valid[0][3]),
    .rel0_tag         (rel_tag[0][3]),
    .rel1_valid       (rel_valid[1][3]),
    .rel1_tag         (rel_tag[1][3]),
    .cfg_req          (cfg_req_host[3]),
    .cfg_write        (cfg_write_host[3]),
    .cfg_addr         (cfg_addr_host[3]),
    .cfg_wdata        (cfg_wdata_host[3]),
    .cfg_rdata        (partition_cfg_rdata[3]),
    .cfg_ack          (partition_cfg_ack[3]),
    .err_event        (partition_err_event[3]),
    .bist_en          (bist_en_host[3]),
    .bist_cmd         (bist_cmd_host[3]),
    .bist_fail        (partition_bist_fail[3]),
    .bist_done        (partition_bist_done[3])
  );

  // --------------------------------------------------------------------------
  // Register bus across the strip
  // --------------------------------------------------------------------------
  logic [HOSTS-1:0]        cfg_req;
  logic                    cfg_write;
  logic [7:0]              cfg_addr;
  logic [31:0]             cfg_wdata;
  logic [HOSTS-1:0]        cfg_ack;
  logic [HOSTS-1:0][31:0]  cfg_rdata;
  logic [HOSTS-1:0][3:0]   err_event;

  always_ff @(posedge clk) begin
    if (!rst_unit_n[RESET_EVENTS]) begin
      cfg_req_host <= '0;
      cfg_ack      <= '0;
      err_event    <= '0;
    end else begin
      cfg_req_host <= cfg_req;
      cfg_ack      <= partition_cfg_ack;
      err_event    <= partition_err_event;
    end
  end

  for (genvar h = 0; h < HOSTS; h++) begin : g_cfg
    logic        request_clk;
    logic        answer_clk;
    logic        write;
    logic [7:0]  address;
    logic [31:0] write_data;
    logic [31:0] read_data;

    cidr_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (cfg_req[h] || !rst_unit_n[RESET_CFG + h]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      if (!rst_unit_n[RESET_CFG + h]) begin
        write      <= 1'b0;
        address    <= '0;
        write_data <= '0;
      end else begin
        write      <= cfg_write;
        address    <= cfg_addr;
        write_data <= cfg_wdata;
      end
    end

    assign cfg_write_host[h] = write;
    assign cfg_addr_host[h]  = address;
    assign cfg_wdata_host[h] = write_data;

    cidr_clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (partition_cfg_ack[h] || !rst_unit_n[RESET_CFG + h]),
      .test_enable (scan_en),
      .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      if (!rst_unit_n[RESET_CFG + h]) begin
        read_data <= '0;
      end else begin
        read_data <= partition_cfg_rdata[h];
      end
    end

    assign cfg_rdata[h] = read_data;
  end

  // --------------------------------------------------------------------------
  // BIST broadcast and results
  // --------------------------------------------------------------------------
  // The command takes two register stages to every collar, one central and
  // one at each partition boundary or buffer cluster, so all 28 SRAMs see
  // it in the same cycle.
  logic                            bist_en_stage;
  logic [BIST_CMD_BITS-1:0]        bist_cmd_stage;
  logic [HOSTS-1:0][4:0]           bist_fail_host;
  logic [HOSTS-1:0]                bist_done_host;
  logic                            all_done;
  logic [27:0]                     bist_fail;
  logic                            bist_running;
  logic                            bist_done;
  logic                            run_request;

  always_ff @(posedge clk) begin
    if (!rst_unit_n[RESET_BIST]) begin
      bist_en_stage    <= 1'b0;
      bist_cmd_stage   <= '0;
      bist_en_host     <= '0;
      bist_cmd_host    <= '0;
      bist_en_cluster  <= '0;
      bist_cmd_cluster <= '0;
      bist_fail_host   <= '0;
      bist_done_host   <= '0;
      all_done         <= 1'b0;
    end else begin
      bist_en_stage    <= bist_en;
      bist_cmd_stage   <= bist_cmd;
      bist_en_host     <= {HOSTS{bist_en_stage}};
      bist_cmd_host    <= {HOSTS{bist_cmd_stage}};
      bist_en_cluster  <= {2{bist_en_stage}};
      bist_cmd_cluster <= {2{bist_cmd_stage}};
      bist_fail_host   <= partition_bist_fail;
      bist_done_host   <= partition_bist_done;
      all_done         <= (&bist_done_host) && (&buffer_bist_done);
    end
  end

  assign bist_fail = {buffer_bist_fail, bist_fail_host};

  // --------------------------------------------------------------------------
  // Registers, BIST engine and TAP
  // --------------------------------------------------------------------------
  cidr_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_unit_n[RESET_REGS]),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .err_event       (err_event),
    .overflow_event  (overflow_event),
    .drain_done      (drain_done),
    .credits_started (credits_started),
    .ports_closed    (ports_closed),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .overflow_count  (overflow_count),
    .traffic_en      (traffic_en)
  );

  cidr_bist_engine u_bist (
    .clk         (clk),
    .rst_n       (rst_unit_n[RESET_BIST]),
    .run_request (run_request),
    .all_done    (all_done),
    .bist_en     (bist_en),
    .bist_cmd    (bist_cmd),
    .running     (bist_running),
    .done        (bist_done)
  );

  cidr_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .test_mode   (test_mode),
    .tdo         (tdo),
    .run_request (run_request),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched in the layout; the top's own chain inputs and the
  // partitions' chain outputs meet them there.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^{scan_in[20:16], partition_scan_out};

endmodule
