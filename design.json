{
  "top": "lpcb",
  "files": [
    "rtl/lpcb.sv",
    "rtl/lpcb_ahb.sv",
    "rtl/lpcb_axi_master.sv",
    "rtl/lpcb_clock_gate.sv",
    "rtl/lpcb_cmd_queue.sv",
    "rtl/lpcb_credit.sv",
    "rtl/lpcb_csr.sv",
    "rtl/lpcb_ingress.sv",
    "rtl/lpcb_line_buffer.sv",
    "rtl/lpcb_merge.sv",
    "rtl/lpcb_mmio.sv",
    "rtl/lpcb_ram_128x64.sv",
    "rtl/lpcb_ram_64x64.sv",
    "rtl/lpcb_reset_sync.sv",
    "rtl/lpcb_rsp_buffer.sv",
    "rtl/lpcb_rsp_sched.sv",
    "rtl/lpcb_skid_buffer.sv",
    "rtl/lpcb_sync.sv",
    "rtl/lpcb_tag_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpcb_tb",
    "files": [
      "tests/lpcb_ref.sv",
      "tests/lpcb_axi_memory.sv",
      "tests/lpcb_axil_device.sv",
      "tests/lpcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tag_bound",
      "+test=latency",
      "+test=merge",
      "+test=hazards",
      "+test=mmio",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset",
      "+test=handshake"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tests/lpcb_ref.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
