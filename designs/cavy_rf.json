{
  "top": "cavy_rf",
  "files": [
    "rtl/common/cavy_pkg.sv",
    "rtl/common/cavy_clock_gate.sv",
    "rtl/common/cavy_reset_sync.sv",
    "rtl/common/cavy_sram_256x64.sv",
    "rtl/common/cavy_sync2.sv",
    "rtl/common/cavy_test_select.sv",
    "rtl/slice/cavy_slice.sv",
    "rtl/slice/cavy_slice_banks.sv",
    "rtl/slice/cavy_slice_command.sv",
    "rtl/slice/cavy_slice_gated_register.sv",
    "rtl/slice/cavy_slice_lane.sv",
    "rtl/slice/cavy_slice_write_buffer.sv",
    "rtl/top/cavy_core_regs.sv",
    "rtl/top/cavy_gm_banks.sv",
    "rtl/top/cavy_gm_grant.sv",
    "rtl/top/cavy_gm_lane_request.sv",
    "rtl/top/cavy_gm_bank_grant.sv",
    "rtl/top/cavy_gm_return_pair.sv",
    "rtl/top/cavy_gm_return.sv",
    "rtl/top/cavy_gm_window.sv",
    "rtl/top/cavy_group_memory.sv",
    "rtl/top/cavy_l2_stage.sv",
    "rtl/top/cavy_reg_port.sv",
    "rtl/top/cavy_rf.sv",
    "rtl/top/cavy_seq_accept.sv",
    "rtl/top/cavy_seq_bundle.sv",
    "rtl/top/cavy_seq_export.sv",
    "rtl/top/cavy_seq_gm_issue.sv",
    "rtl/top/cavy_seq_history.sv",
    "rtl/top/cavy_seq_operands.sv",
    "rtl/top/cavy_seq_order.sv",
    "rtl/top/cavy_seq_pick.sv",
    "rtl/top/cavy_seq_queue.sv",
    "rtl/top/cavy_seq_scoreboard.sv",
    "rtl/top/cavy_seq_texture.sv",
    "rtl/top/cavy_seq_write_merge.sv",
    "rtl/top/cavy_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cavy_tb",
    "files": [
      "tb/cavy_ref_model.sv",
      "tb/cavy_stimulus.sv",
      "tb/cavy_checker.sv",
      "tb/cavy_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random1 +seed=1",
      "+test=random2 +seed=2",
      "+test=order",
      "+test=buffer",
      "+test=gm",
      "+test=texture",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_reg"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/cavy_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "cavy_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/cavy_rf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_operand_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
