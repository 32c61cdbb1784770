{
  "top": "tcm_port",
  "files": [
    "rtl/common/*.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tcm_tb",
    "files": [
      "rtl/top/*.sv",
      "model/tcm_model_pkg.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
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
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcm_port/config.mk",
    "sdc": [
      "constraints/tcm_port.func.sdc"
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
