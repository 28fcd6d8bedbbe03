{
  "top": "vor_slice",
  "files": ["rtl/vor_pkg.sv", "rtl/vor_clock_gate.sv", "rtl/vor_sync.sv", "rtl/vor_sram_256x64.sv", "rtl/vor_slice*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.6667, "target_ns": 0.6667}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "vor_tb", "files": ["rtl/vor_sram_256x34.sv", "rtl/vor_top*.sv", "tb/models/fakeram7_256x34.sv", "tb/vor_tb_model.sv", "tb/vor_tb.sv"], "inc": [], "data": [], "timescale": "1ns/1ps", "seconds": 15, "plusargs": ["+test=workload", "+test=pairs", "+test=random +seed=1", "+test=random +seed=2", "+test=errors", "+test=core_reset", "+test=apb_reset", "+test=apb", "+test=setup_stall", "+test=latency", "+test=overwrite", "+test=set_busy"], "instance": "dut.u_slice0"},
  "spec": "doc/interface.rst",
  "model": "model/vor_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/vor_slice/config.mk", "sdc": ["constraints/vor_slice.func.sdc"]},
  "goal": {"figure": "bench_strip_triangles_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
