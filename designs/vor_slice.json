{
  "top": "vor_slice",
  "files": ["rtl/vor_pkg.sv", "rtl/vor_clock_gate.sv", "rtl/vor_sync.sv", "rtl/vor_sram_256x64.sv", "rtl/vor_slice*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.6667, "target_ns": 0.6667}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/vor_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/vor_slice/config.mk", "sdc": ["constraints/vor_slice.func.sdc"]},
  "goal": {"figure": "bench_strip_triangles_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
