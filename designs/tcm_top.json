{
  "top": "tcm_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/port/*.sv",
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
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcm_tb",
    "files": [
      "model/tcm_model_pkg.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=sts1",
      "+test=concatenation",
      "+test=traces_tandem",
      "+test=c2_ais",
      "+test=ring_reset",
      "+test=idle",
      "+test=frames",
      "+test=init +verilator+rand+reset+2 +seed=7",
      "+test=accumulators",
      "+test=ais_paths"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcm_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "tcm_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcm_top/config.mk",
    "sdc": [
      "constraints/tcm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
