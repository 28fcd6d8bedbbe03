{
  "top": "vor_top",
  "files": ["build/eco/source/rtl/vor_pkg.sv", "build/eco/source/rtl/vor_clock_gate.sv", "build/eco/source/rtl/vor_sync.sv", "build/eco/source/rtl/vor_sram_256x64.sv", "build/eco/source/rtl/vor_sram_256x34.sv", "build/eco/source/rtl/vor_slice*.sv", "build/eco/source/rtl/vor_top*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.6667, "target_ns": 0.6667},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "vor_tb", "files": ["build/eco/source/tb/vor_tb_model.sv", "build/eco/source/tb/vor_tb.sv"], "inc": [], "data": [], "timescale": "1ns/1ps", "seconds": 15, "plusargs": ["+test=workload", "+test=pairs", "+test=random +seed=1", "+test=random +seed=2", "+test=errors", "+test=core_reset +then=apb_reset", "+test=apb", "+test=presets", "+test=setup_stall", "+test=latency", "+test=overwrite", "+test=set_busy"]},
  "spec": "build/eco/source/doc/interface.rst",
  "model": "build/eco/source/model/vor_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x34", "vor_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/vor_top/config.mk", "sdc": ["constraints/vor_top.func.sdc"]},
  "goal": {"figure": "bench_strip_triangles_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
