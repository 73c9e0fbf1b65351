{
  "top": "mre_slice",
  "files": [
    "build/l3/rtl/mre_pkg.sv",
    "build/l3/rtl/common/mre_clock_gate.sv",
    "build/l3/rtl/common/mre_memory_clock_gate.sv",
    "build/l3/rtl/common/mre_reset_sync.sv",
    "build/l3/rtl/common/mre_sram_256x128.sv",
    "build/l3/rtl/common/mre_sram_256x64.sv",
    "build/l3/rtl/common/mre_sync.sv",
    "build/l3/rtl/slice/mre_copy_lane.sv",
    "build/l3/rtl/slice/mre_group_fifo.sv",
    "build/l3/rtl/slice/mre_issue.sv",
    "build/l3/rtl/slice/mre_remote_down.sv",
    "build/l3/rtl/slice/mre_slice.sv",
    "build/l3/rtl/slice/mre_slice_clear.sv",
    "build/l3/rtl/slice/mre_slice_queue.sv",
    "build/l3/rtl/slice/mre_slice_regs.sv",
    "build/l3/rtl/slice/mre_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/l3/rtl/top/mre_intake.sv",
      "build/l3/rtl/top/mre_reg_core.sv",
      "build/l3/rtl/top/mre_reg_port.sv",
      "build/l3/rtl/top/mre_reset_ctrl.sv",
      "build/l3/rtl/top/mre_spine.sv",
      "build/l3/rtl/top/mre_table_cmd.sv",
      "build/l3/rtl/top/mre_top.sv",
      "build/l3/model/mre_model_pkg.sv",
      "build/l3/tb/mre_tb_if.sv",
      "build/l3/tb/mre_bench_pkg.sv",
      "build/l3/tb/mre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lag4,walker",
      "+test=ready +seed=1",
      "+test=ready +seed=2",
      "+test=resets +seed=1",
      "+test=tables",
      "+test=stop,discard_rate",
      "+test=readback",
      "+test=prune +seed=1",
      "+test=prune_switch +seed=2",
      "+test=prune_slices +seed=3",
      "+test=keep_ports +seed=1"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/interface.rst",
  "model": "build/l3/model/mre_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l3.mk",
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
