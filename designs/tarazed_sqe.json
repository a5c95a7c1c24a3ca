{
  "top": "tarazed_sqe",
  "files": [
    "rtl/common/sqe_pkg.sv",
    "rtl/common/sqe_clock_gate.sv",
    "rtl/common/sqe_reset_sync.sv",
    "rtl/common/sqe_skid.sv",
    "rtl/common/sqe_sync.sv",
    "rtl/mem/*.sv",
    "rtl/slice/*.sv",
    "rtl/copy/*.sv",
    "rtl/top/*.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "sens_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_tarazed_sqe",
    "files": [
      "tb/top/tb_sqe_pkg.sv",
      "tb/top/tb_sqe_scoreboard_pkg.sv",
      "tb/top/tb_host.sv",
      "tb/top/tb_die_channel.sv",
      "tb/top/tb_copy_channel.sv",
      "tb/top/tb_axil_master.sv",
      "tb/top/tb_tarazed_sqe.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=2",
      "+test=idle +seed=1",
      "+test=hazards +seed=1",
      "+test=throttle +seed=1",
      "+test=sensor +seed=1",
      "+test=axi +seed=1",
      "+test=resets +seed=1",
      "+test=reset_x +seed=1",
      "+test=room +seed=1",
      "+test=copies +seed=1",
      "+test=merge +seed=1"
    ]
  },
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_128x64",
    "tsense",
    "sqe_slice",
    "sqe_copy"
  ],
  "flow": {
    "config": "flow/tarazed_sqe/setup.tcl",
    "sdc": [
      "constraints/tarazed_sqe_func.sdc",
      "constraints/tarazed_sqe_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cmd_to_dieop_cycles",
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
