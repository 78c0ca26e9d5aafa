// ============================================================================
// ports_closed_check.sv  Replicated port control beside the single one
// ============================================================================

module ports_closed_check
  import cidr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     traffic_en,
  input  logic                     bist_en,
  input  logic [DEVICES-1:0]       credit_start,
  input  logic [DEVICES*LANES-1:0] overflow,

  output logic                     outputs_equal,
  output logic                     copies_equal,
  output logic                     state_equal,
  output logic                     all_closed
);

  // --------------------------------------------------------------------------
  // Both versions
  // --------------------------------------------------------------------------
  logic [1:0]                    credit_enable;
  logic [1:0][DEVICES-1:0]       credit_clear;
  logic [1:0][DEVICES-1:0]       clear_seen;
  logic [1:0]                    drain_done;
  logic [1:0]                    credits_started;
  logic [1:0]                    ports_closed;
  logic [1:0]                    overflow_event;
  logic [1:0][15:0]              overflow_count;

  logic [DEVICES*LANES-1:0]      ports_closed_ingress;
  logic [LANES-1:0]              ports_closed_rsp_xbar;
  logic                          ports_closed_req_xbar;

  cidr_port_ctrl_single u_single (
    .clk             (clk),
    .rst_n           (rst_n),
    .traffic_en      (traffic_en),
    .bist_en         (bist_en),
    .credit_start    (credit_start),
    .overflow        (overflow),
    .credit_enable   (credit_enable[0]),
    .credit_clear    (credit_clear[0]),
    .clear_seen      (clear_seen[0]),
    .drain_done      (drain_done[0]),
    .credits_started (credits_started[0]),
    .ports_closed    (ports_closed[0]),
    .overflow_event  (overflow_event[0]),
    .overflow_count  (overflow_count[0])
  );

  cidr_port_ctrl u_replicated (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .traffic_en            (traffic_en),
    .bist_en               (bist_en),
    .credit_start          (credit_start),
    .overflow              (overflow),
    .credit_enable         (credit_enable[1]),
    .credit_clear          (credit_clear[1]),
    .clear_seen            (clear_seen[1]),
    .drain_done            (drain_done[1]),
    .credits_started       (credits_started[1]),
    .ports_closed          (ports_closed[1]),
    .ports_closed_ingress  (ports_closed_ingress),
    .ports_closed_rsp_xbar (ports_closed_rsp_xbar),
    .ports_closed_req_xbar (ports_closed_req_xbar),
    .overflow_event        (overflow_event[1]),
    .overflow_count        (overflow_count[1])
  );

  // --------------------------------------------------------------------------
  // Outputs, copies and state
  // --------------------------------------------------------------------------
  assign outputs_equal = credit_enable[0] == credit_enable[1]
                         && credit_clear[0] == credit_clear[1]
                         && clear_seen[0] == clear_seen[1]
                         && drain_done[0] == drain_done[1]
                         && credits_started[0] == credits_started[1]
                         && ports_closed[0] == ports_closed[1]
                         && overflow_event[0] == overflow_event[1]
                         && overflow_count[0] == overflow_count[1];

  assign copies_equal = ports_closed_ingress == {(DEVICES * LANES){ports_closed[0]}}
                        && ports_closed_rsp_xbar == {LANES{ports_closed[0]}}
                        && ports_closed_req_xbar == ports_closed[0];

  assign state_equal = u_single.drain_count == u_replicated.drain_count;

  assign all_closed = ports_closed[1] && &ports_closed_ingress && &ports_closed_rsp_xbar
                      && ports_closed_req_xbar;

endmodule
