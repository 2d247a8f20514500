{
  "top": "ipe_top",
  "files": [
    "build/revb/rtl/common/ipe_pkg.sv",
    "build/revb/rtl/common/ipe_ram_256x64.sv",
    "build/revb/rtl/common/ipe_ram_128x64.sv",
    "build/revb/rtl/common/ipe_regfile_128x64.sv",
    "build/revb/rtl/decoder/*.sv",
    "build/revb/rtl/bank/*.sv",
    "build/revb/rtl/common/ipe_sync.sv",
    "build/revb/rtl/common/ipe_reset_sync.sv",
    "build/revb/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "reg_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipe_top_tb",
    "files": [
      "tb/ipe_bench_if.sv",
      "tb/ipe_model_pkg.sv",
      "tb/ipe_tb_env_pkg.sv",
      "tb/ipe_tb_tests_pkg.sv",
      "tb/ipe_top_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=b",
      "+test=latency +revision=b",
      "+test=lanes +revision=b",
      "+test=backpressure +revision=b",
      "+test=mixed +revision=b",
      "+test=messages +revision=b",
      "+test=registers +revision=b",
      "+test=resets +verilator+rand+reset+2 +revision=b",
      "+test=updates +revision=b",
      "+test=indexes +revision=b",
      "+test=zero_quantity +revision=b",
      "+test=result_wait +revision=b"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ipe_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "ipe_decoder",
    "ipe_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipe_top/setup.tcl",
    "sdc": [
      "constraints/ipe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_result_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
