{
  "top": "vmu_slice",
  "files": [
    "rtl/vmu_pkg.sv",
    "rtl/vmu_clock_gate.sv",
    "rtl/vmu_sram.sv",
    "rtl/vmu_xbar_slice.sv",
    "rtl/vmu_bank.sv",
    "rtl/vmu_return_select.sv",
    "rtl/vmu_rob.sv",
    "rtl/vmu_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "paca_vmu_tb",
    "files": [
      "rtl/vmu_sync.sv",
      "rtl/vmu_hash.sv",
      "rtl/vmu_arbiter.sv",
      "rtl/vmu_replay.sv",
      "rtl/vmu_ingress.sv",
      "rtl/vmu_issue.sv",
      "rtl/vmu_return.sv",
      "rtl/paca_vmu.sv",
      "tb/vmu_ref_model.sv",
      "tb/paca_vmu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vmu_ref_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/vmu_slice.tcl", "sdc": ["constraints/vmu_slice.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
