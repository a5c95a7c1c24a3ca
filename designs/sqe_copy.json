{
  "top": "sqe_copy",
  "files": [
    "rtl/common/sqe_pkg.sv",
    "rtl/common/sqe_clock_gate.sv",
    "rtl/common/sqe_skid.sv",
    "rtl/mem/sqe_ram_256x128.sv",
    "rtl/mem/sqe_ram_128x64.sv",
    "rtl/copy/*.sv"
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
    "top": "tb_sqe_copy",
    "files": [
      "tb/copy/tb_sqe_copy.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=errors +seed=1",
      "+test=errors +seed=2",
      "+test=order +seed=1",
      "+test=list +seed=1",
      "+test=retire +seed=1",
      "+test=gate +seed=1",
      "+test=idle +seed=1",
      "+test=reset +seed=1",
      "+test=reset +seed=2"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "flow": {
    "config": "flow/sqe_copy/setup.tcl",
    "sdc": [
      "constraints/sqe_copy_func.sdc",
      "constraints/sqe_copy_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copy_out_words_per_kcycle",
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
