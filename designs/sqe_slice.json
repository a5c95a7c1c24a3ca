{
  "top": "sqe_slice",
  "files": ["rtl/common/sqe_pkg.sv", "rtl/common/sqe_clock_gate.sv", "rtl/common/sqe_skid.sv",
            "rtl/mem/sqe_ram_256x128.sv", "rtl/mem/sqe_ram_256x32.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "tb_sqe_slice", "files": ["tb/slice/tb_sqe_slice.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/sqe_model/__init__.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/sqe_slice/setup.tcl", "sdc": ["constraints/sqe_slice_func.sdc", "constraints/sqe_slice_shift.sdc"]},
  "goal": {"figure": "bench_dieops_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
