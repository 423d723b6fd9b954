{
  "top": "teq_partition",
  "files": [
    "rtl/common/*.sv",
    "rtl/partition/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cuscus_teq_tb",
    "files": [
      "rtl/top/*.sv",
      "rtl/macros/fakeram_256x128.sv",
      "rtl/macros/fakeram7_64x256.sv",
      "rtl/macros/fakeram7_256x256.sv",
      "tb/cuscus_teq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=mods",
      "+test=limits",
      "+test=mixed",
      "+test=small",
      "+test=twopass",
      "+test=stalls",
      "+test=rst_core",
      "+test=rst_fabric",
      "+test=regs",
      "+test=tlast"
    ],
    "instance": "dut.u_partition0"
  },
  "spec": "doc/specification.rst",
  "model": "model/teq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/teq_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of High Performance MIMO Receivers for LTE/LTE-A Uplink",
      "Design of Turbo MIMO Wireless Communications"
    ]
  }
}