{
  "top": "cidr_host",
  "files": [
    "rtl/common/cidr_pkg.sv",
    "rtl/host/cidr_host_secded_pkg.sv",
    "rtl/common/cidr_bist_collar.sv",
    "rtl/common/cidr_clock_gate.sv",
    "rtl/common/cidr_reset_sync.sv",
    "rtl/common/cidr_sram_128x64.sv",
    "rtl/common/cidr_sync.sv",
    "rtl/host/cidr_host.sv",
    "rtl/host/cidr_host_free_half.sv",
    "rtl/host/cidr_host_free_tags.sv",
    "rtl/host/cidr_host_outstanding.sv",
    "rtl/host/cidr_host_regs.sv",
    "rtl/host/cidr_host_remap.sv",
    "rtl/host/cidr_host_req_path.sv",
    "rtl/host/cidr_host_req_queue.sv",
    "rtl/host/cidr_host_rsp_path.sv",
    "rtl/host/cidr_host_rsp_queue.sv",
    "rtl/host/cidr_host_secded_decoder.sv",
    "rtl/host/cidr_host_secded_encoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "cidr_tb",
    "files": [
      "rtl/top/cidr.sv",
      "rtl/top/cidr_bist_engine.sv",
      "rtl/top/cidr_dev_ingress.sv",
      "rtl/top/cidr_port_ctrl.sv",
      "rtl/top/cidr_regs.sv",
      "rtl/top/cidr_release_merge.sv",
      "rtl/top/cidr_release_merge_queue.sv",
      "rtl/top/cidr_req_xbar.sv",
      "rtl/top/cidr_req_xbar_alloc.sv",
      "rtl/top/cidr_rsp_xbar.sv",
      "rtl/top/cidr_rsp_xbar_port.sv",
      "rtl/top/cidr_rsp_xbar_queue.sv",
      "rtl/top/cidr_tap.sv",
      "tb/cidr_tb_pkg.sv",
      "tb/cidr_tb_traffic.sv",
      "tb/cidr_tb_ahb.sv",
      "tb/cidr_tb_tap.sv",
      "tb/cidr_tb_checks.sv",
      "tb/cidr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_host0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=reset",
      "+test=errors",
      "+test=nonfinal",
      "+test=exhaustion +turnaround=371",
      "+test=contention",
      "+test=registers",
      "+test=ded_clear",
      "+test=bist",
      "+test=model"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cidr_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cidr_host.settings.tcl",
    "sdc": [
      "constraints/cidr_host.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
