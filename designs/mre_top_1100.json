{
  "top": "mre_top",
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
    "rtl/slice/mre_walker.sv",
    "rtl/top/mre_intake.sv",
    "rtl/top/mre_reg_core.sv",
    "rtl/top/mre_reg_port.sv",
    "rtl/top/mre_reset_ctrl.sv",
    "rtl/top/mre_spine.sv",
    "rtl/top/mre_table_cmd.sv",
    "rtl/top/mre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mre_tb",
    "files": [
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mre_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "mre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade.mk",
    "sdc": [
      "constraints/mre_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_intake_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
