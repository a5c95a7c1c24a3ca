{
  "top": "sqe_slice",
  "files": [
    "rtl/common/sqe_pkg.sv",
    "rtl/common/sqe_clock_gate.sv",
    "rtl/common/sqe_skid.sv",
    "rtl/mem/sqe_ram_256x128.sv",
    "rtl/mem/sqe_ram_256x32.sv",
    "rtl/slice/*.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_sqe_slice",
    "files": [
      "tb/slice/tb_sqe_slice.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=2",
      "+test=burst +seed=1",
      "+test=mixed +seed=1",
      "+test=r1 +seed=1",
      "+test=order +seed=1",
      "+test=order +seed=2",
      "+test=r6 +seed=1",
      "+test=r7 +seed=1",
      "+test=idle +seed=1",
      "+test=reset +seed=1",
      "+test=reset +seed=2"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "flow": {
    "config": "flow/sqe_slice/setup.tcl",
    "sdc": [
      "constraints/sqe_slice_func.sdc",
      "constraints/sqe_slice_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dieops_per_kcycle",
    "claimed": null
  },
  "inc": [],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "spec": "doc/specification.rst",
  "model": "model/sqe_model/__init__.py"
}
