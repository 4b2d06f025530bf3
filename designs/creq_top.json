{
  "top": "creq_top",
  "files": [
    "rtl/lib/*.sv",
    "rtl/chan/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "creq_tb",
    "files": [
      "tb/creq_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/chan_lane.sv",
      "tb/creq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=orders +then=search_window,level_1024",
      "+test=lock",
      "+test=regs +then=lock_offset",
      "+test=boot +then=pull_in,offset_16",
      "+test=disable +then=lock_1024,churn_1024",
      "+test=rst_core",
      "+test=rst_bus +then=nstart_rewrite,echo_retune",
      "+test=restore +then=engaged",
      "+test=gain +then=rings",
      "+test=retune +then=old_driver",
      "+test=limits +then=start_fail"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/creq_model.py",
  "macros": [
    "creq_chan",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/creq_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Adaptive phase error reduction in QAM carrier recovery"
    ]
  }
}
