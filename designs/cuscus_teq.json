{
  "top": "cuscus_teq",
  "files": ["rtl/common/*.sv", "rtl/partition/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "cuscus_teq_tb",
    "files": ["rtl/macros/fakeram_256x128.sv", "rtl/macros/fakeram7_64x256.sv", "rtl/macros/fakeram7_256x256.sv", "tb/cuscus_teq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=sizes", "+test=mods", "+test=limits", "+test=mixed", "+test=small",
                 "+test=twopass", "+test=stalls", "+test=rst_core", "+test=rst_fabric", "+test=regs", "+test=tlast"]
  },
  "spec": "doc/specification.rst",
  "model": "model/teq_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram7_256x256", "teq_partition"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/cuscus_teq.func.sdc"]},
  "goal": {"figure": "bench_tone_cycles", "claimed": 32},
  "lineage": {"kind": "own", "documents": ["Design of High Performance MIMO Receivers for LTE/LTE-A Uplink", "Design of Turbo MIMO Wireless Communications"]}
}
