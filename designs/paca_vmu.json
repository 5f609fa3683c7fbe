{
  "top": "paca_vmu",
  "files": [
    "rtl/vmu_pkg.sv",
    "rtl/vmu_clock_gate.sv",
    "rtl/vmu_sync.sv",
    "rtl/vmu_sram.sv",
    "rtl/vmu_hash.sv",
    "rtl/vmu_arbiter.sv",
    "rtl/vmu_replay.sv",
    "rtl/vmu_ingress.sv",
    "rtl/vmu_issue.sv",
    "rtl/vmu_return.sv",
    "rtl/vmu_xbar_slice.sv",
    "rtl/vmu_bank.sv",
    "rtl/vmu_return_select.sv",
    "rtl/vmu_rob.sv",
    "rtl/vmu_slice.sv",
    "rtl/paca_vmu.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "paca_vmu_tb",
    "files": ["tb/vmu_ref_model.sv", "tb/paca_vmu_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=masked",
      "+test=order",
      "+test=config",
      "+test=inactive",
      "+test=latency",
      "+test=reset",
      "+test=reset_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=scan",
      "+test=random +seed=1",
      "+test=random_reset +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vmu_ref_model.sv",
  "macros": ["fakeram_256x64", "vmu_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/paca_vmu.tcl", "sdc": ["constraints/paca_vmu.func.sdc"]},
  "goal": {"figure": "bench_vectors_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
