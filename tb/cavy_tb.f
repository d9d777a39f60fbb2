rtl/common/cavy_pkg.sv
rtl/common/cavy_clock_gate.sv
rtl/common/cavy_reset_sync.sv
rtl/common/cavy_sram_256x64.sv
rtl/common/cavy_sync2.sv
rtl/common/cavy_test_select.sv
rtl/slice/cavy_slice.sv
rtl/slice/cavy_slice_banks.sv
rtl/slice/cavy_slice_command.sv
rtl/slice/cavy_slice_gated_register.sv
rtl/slice/cavy_slice_lane.sv
rtl/slice/cavy_slice_write_buffer.sv
rtl/top/cavy_core_regs.sv
rtl/top/cavy_gm_banks.sv
rtl/top/cavy_gm_grant.sv
rtl/top/cavy_gm_lane_request.sv
rtl/top/cavy_gm_bank_grant.sv
rtl/top/cavy_gm_return_pair.sv
rtl/top/cavy_gm_return.sv
rtl/top/cavy_gm_window.sv
rtl/top/cavy_group_memory.sv
rtl/top/cavy_l2_stage.sv
rtl/top/cavy_reg_port.sv
rtl/top/cavy_rf.sv
rtl/top/cavy_seq_accept.sv
rtl/top/cavy_seq_bundle.sv
rtl/top/cavy_seq_export.sv
rtl/top/cavy_seq_gm_issue.sv
rtl/top/cavy_seq_history.sv
rtl/top/cavy_seq_operands.sv
rtl/top/cavy_seq_order.sv
rtl/top/cavy_seq_pick.sv
rtl/top/cavy_seq_queue.sv
rtl/top/cavy_seq_scoreboard.sv
rtl/top/cavy_seq_texture.sv
rtl/top/cavy_seq_write_merge.sv
rtl/top/cavy_sequencer.sv
tb/kit_cell_models.sv
tb/kit_ram_model.sv
tb/cavy_ref_model.sv
tb/cavy_stimulus.sv
tb/cavy_checker.sv
tb/cavy_tb.sv
tb/cavy_xcheck_tb.sv
