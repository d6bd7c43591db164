{
  "top": "pitangor_ocm",
  "files": [
    "rtl/ocm_pkg.sv",
    "rtl/ocm_sync.sv",
    "rtl/ocm_reset_sync.sv",
    "rtl/ocm_clock_mux.sv",
    "rtl/ocm_clock_gate.sv",
    "rtl/ocm_queue_ram.sv",
    "rtl/ocm_small_ram.sv",
    "rtl/ocm_context_ram.sv",
    "rtl/ocm_ingress.sv",
    "rtl/ocm_queues.sv",
    "rtl/ocm_scheduler.sv",
    "rtl/ocm_context.sv",
    "rtl/ocm_aligner.sv",
    "rtl/ocm_rotator.sv",
    "rtl/ocm_descrambler.sv",
    "rtl/ocm_syndrome.sv",
    "rtl/ocm_overhead.sv",
    "rtl/ocm_drain.sv",
    "rtl/ocm_tti.sv",
    "rtl/ocm_events.sv",
    "rtl/ocm_counters.sv",
    "rtl/ocm_ahb_fab.sv",
    "rtl/ocm_ahb_core.sv",
    "rtl/ocm_regs.sv",
    "rtl/ocm_passthrough.sv",
    "rtl/pitangor_ocm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "dmx_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "xc_clk",
      "period_ns": 0.90909,
      "target_ns": 0.90909
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dmx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "xc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "rtl/macro/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "fakeram7_64x256",
      "model": [
        "rtl/macro/fakeram7_64x256.sv"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "rtl/macro/fakeram7_256x32.sv"
      ]
    }
  ],
  "bench": {
    "top": "pitangor_ocm_tb",
    "files": [
      "model/ocm_model_pkg.sv",
      "tb/pitangor_ocm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=otu4",
      "+test=fec_sm",
      "+test=alignment",
      "+test=tti",
      "+test=resets",
      "+test=ahb",
      "+test=overflow",
      "+test=swap",
      "+test=line_rate",
      "+test=snapshot",
      "+test=frame_search"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ocm_model_pkg.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
