{
  "top": "mre_slice",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/common/mre_clock_gate.sv",
    "rtl/common/mre_reset_sync.sv",
    "rtl/common/mre_sram_256x128.sv",
    "rtl/common/mre_sram_256x64.sv",
    "rtl/common/mre_sync.sv",
    "rtl/slice/mre_copy_lane.sv",
    "rtl/slice/mre_group_fifo.sv",
    "rtl/slice/mre_issue.sv",
    "rtl/slice/mre_remote_down.sv",
    "rtl/slice/mre_slice.sv",
    "rtl/slice/mre_slice_clear.sv",
    "rtl/slice/mre_slice_queue.sv",
    "rtl/slice/mre_slice_regs.sv",
    "rtl/slice/mre_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "mre_tb",
    "files": [
      "rtl/top/mre_intake.sv",
      "rtl/top/mre_reg_core.sv",
      "rtl/top/mre_reg_port.sv",
      "rtl/top/mre_reset_ctrl.sv",
      "rtl/top/mre_spine.sv",
      "rtl/top/mre_table_cmd.sv",
      "rtl/top/mre_top.sv",
      "model/mre_model_pkg.sv",
      "tb/mre_tb_if.sv",
      "tb/mre_bench_pkg.sv",
      "tb/mre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lag4",
      "+test=ready +seed=1",
      "+test=ready +seed=2",
      "+test=resets +seed=1",
      "+test=tables",
      "+test=stop",
      "+test=readback"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/interface.rst",
  "model": "model/mre_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade.mk",
    "sdc": [
      "constraints/mre_slice_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_copies_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
