{
  "top": "isv",
  "files": [
    "rtl/isv_pkg.sv",
    "rtl/isv_sync.sv",
    "rtl/isv_reset_sync.sv",
    "rtl/isv_clock_gate.sv",
    "rtl/isv_ram_1r1w_128x64.sv",
    "rtl/isv_ram_sp_256x128.sv",
    "rtl/isv_ram_sp_256x64.sv",
    "rtl/isv_ingress.sv",
    "rtl/isv_tracker.sv",
    "rtl/isv_hold.sv",
    "rtl/isv_release.sv",
    "rtl/isv_requester.sv",
    "rtl/isv_egress.sv",
    "rtl/isv_crc32c.sv",
    "rtl/isv_digest.sv",
    "rtl/isv_event_fifo.sv",
    "rtl/isv_host_apb.sv",
    "rtl/isv_host_core.sv",
    "rtl/isv_host.sv",
    "rtl/isv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isv_tb",
    "files": [
      "tb/isv_ref_model.sv",
      "tb/isv_port_if.sv",
      "tb/isv_bench.sv",
      "tb/isv_assertions.sv",
      "tb/isv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=traffic +seed=2",
      "+test=forwarding +seed=3",
      "+test=gaps +seed=4",
      "+test=overload +seed=5",
      "+test=rules +seed=6",
      "+test=apb +seed=7",
      "+test=resets +seed=8",
      "+test=crossing +seed=9",
      "+test=entries +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/isv_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/isv_func.sdc"
    ]
  },
  "goal": {
    "figure": "messages_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
