// The Cavy-RF top joins the four slices, the sequencer that drives them, the
// group memory, the register port with its core registers and the L2
// pass-through. Each clock domain has its own reset synchronizer, and each
// synchronized reset also gates the domain's port handshakes in the cycle it
// takes effect.
module cavy_rf
  import cavy_pkg::*;
(
  input  logic clk_core,
  input  logic clk_fabric,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_fabric_n,
  input  logic rst_reg_n,

  // dispatch
  input  logic disp_valid,
  output logic disp_ready,
  input  logic [CLAUSE_BITS-1:0] disp_clause,

  // ALU edge
  output logic [SLICES*SLICE_OPERAND_BITS-1:0] alu_operand,
  output logic [SLICES-1:0] alu_op_valid,
  input  logic [SLICES*SLICE_RESULT_BITS-1:0] alu_result,
  input  logic [SLICES-1:0] alu_res_valid,

  // texture return
  input  logic tex_valid,
  output logic tex_ready,
  input  logic [LANES*DWORD-1:0] tex_data,
  input  logic [23:0] tex_tag,

  // export
  output logic exp_valid,
  input  logic exp_ready,
  output logic [LANES*DWORD-1:0] exp_data,

  // L2 pass-through
  input  logic [L2_BITS-1:0] l2_in,
  output logic [L2_BITS-1:0] l2_out,

  // register port
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [TOP_SCAN_PORTS-1:0] scan_in,
  output logic [TOP_SCAN_PORTS-1:0] scan_out
);

  // l2_out is cleared in groups of 32 bits
  localparam int L2_GROUPS = 18;
  localparam int L2_GROUP_BITS = L2_BITS / L2_GROUPS;

  logic reset_core;
  logic reset_fabric;
  logic reset_reg;
  logic reset_core_next;
  logic reset_fabric_next;
  logic reset_reg_next;
  logic [SLICES+1:0] reset_core_load;
  logic reset_sequencer_q;
  logic reset_memory_q;
  logic [SLICES-1:0] slice_reset_q;
  logic [SLICES-1:0] slice_reset_n;
  logic [1:0] reset_history;
  logic [SLICES-1:0] op_valid_clear_q;
  logic [SLICES-1:0] slice_op_valid;
  logic [L2_GROUPS-1:0] reset_fabric_load;
  logic [L2_GROUPS-1:0] reset_fabric_east_q;
  logic fabric_test_clear;
  logic [L2_BITS-1:0] l2_out_clear;

  logic [CMD_WIDTH-1:0] cmd_word;
  logic wr_load;
  logic [SLICES*SLICE_ROW_BITS-1:0] wr_data;
  logic [SLICES*SLICE_ROW_BITS-1:0] gm_req_addr;
  logic [SLICES*SLICE_ROW_BITS-1:0] gm_req_data;
  logic [SLICES*COMPONENTS*SLICE_ROW_BITS-1:0] exp_rd_data;

  logic gm_issue_valid;
  logic gm_issue_store;
  logic gm_issue_malformed;
  logic [2:0] gm_issue_wave;
  logic [4:0] gm_issue_reg;
  logic [1:0] gm_issue_comp;
  logic [$clog2(WRITE_IDS)-1:0] gm_issue_write_id;
  logic gm_credit_return;
  logic gm_window_request;
  logic gm_window_grant;
  logic gm_window_done;
  logic gm_row_request;
  logic [2:0] gm_row_wave;
  logic [4:0] gm_row_reg;
  logic [1:0] gm_row_comp;
  logic [$clog2(WRITE_IDS)-1:0] gm_row_write_id;
  logic [LANES*DWORD-1:0] gm_row_data;
  logic gm_row_grant;

  logic event_bundle;
  logic event_tex_beat;
  logic event_export_beat;
  logic event_tex_tag_error;
  logic event_bad_clause;
  logic [31:0] gm_load_latency;

  logic win_valid;
  logic win_write;
  logic [GM_ADDR_BITS-1:0] win_dword;
  logic [DWORD-1:0] win_wdata;
  logic win_ack;
  logic [DWORD-1:0] win_rdata;

  logic core_request;
  logic core_write;
  logic [15:2] core_address;
  logic [31:0] core_wdata;
  logic core_acknowledge;
  logic [31:0] core_rdata;
  logic core_abort;
  logic abort_acknowledge;

  logic [L2_BITS-1:0] l2_middle;
  logic [L2_BITS-1:0] l2_last;

  // reset synchronizers
  cavy_reset_sync u_reset_sync_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .reset      (reset_core),
    .reset_next (reset_core_next)
  );

  cavy_reset_sync u_reset_sync_fabric (
    .clk        (clk_fabric),
    .rst_n      (rst_fabric_n),
    .test_mode  (test_mode),
    .reset      (reset_fabric),
    .reset_next (reset_fabric_next)
  );

  cavy_reset_sync u_reset_sync_reg (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .reset      (reset_reg),
    .reset_next (reset_reg_next)
  );

  // Core reset copies. The sequencer and the group memory each take their
  // reset from a register of their own, loaded from the synchronizer's second
  // flop, so that it changes on the same edges as the synchronized reset and
  // no net from the pin spans the strip. In test mode the copies load the pin
  // and follow it one edge later.
  // The test bypasses are selectors of kit cells (cavy_test_select), which
  // synthesis cannot merge with the logic behind them. Each copy has its own,
  // so that it can stand beside the copy: one selector shared by copies far
  // apart was placed between them and lengthened every path.
  for (genvar copy = 0; copy < SLICES + 2; copy++) begin : g_reset_core_load
    cavy_test_select u_select (
      .test_mode  (test_mode),
      .test_value (!rst_core_n),
      .func_value (reset_core_next),
      .selected   (reset_core_load[copy])
    );
  end

  always_ff @(posedge clk_core) begin
    reset_sequencer_q <= reset_core_load[0];
    reset_memory_q <= reset_core_load[1];
  end

  // The slices take their reset one edge after the top, from a copy beside
  // each slice, and register it once more themselves. In test mode the pin
  // drives them directly, as it does the synchronizers.
  always_ff @(posedge clk_core) begin
    slice_reset_q <= {SLICES{!reset_core}};
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_reset
    cavy_test_select u_select (
      .test_mode  (test_mode),
      .test_value (rst_core_n),
      .func_value (slice_reset_q[slice]),
      .selected   (slice_reset_n[slice])
    );
  end

  // slices
  cavy_slice u_slice0 (
    .clk_core      (clk_core),
    .rst_core_n    (slice_reset_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[0 +: SLICE_SCAN_CHAINS]),
    .cmd_word      (cmd_word),
    .wr_load       (wr_load),
    .wr_data       (wr_data[0 +: SLICE_ROW_BITS]),
    .alu_operand   (alu_operand[0 +: SLICE_OPERAND_BITS]),
    .alu_op_valid  (slice_op_valid[0]),
    .alu_result    (alu_result[0 +: SLICE_RESULT_BITS]),
    .alu_res_valid (alu_res_valid[0]),
    .gm_req_addr   (gm_req_addr[0 +: SLICE_ROW_BITS]),
    .gm_req_data   (gm_req_data[0 +: SLICE_ROW_BITS]),
    .exp_rd_data   (exp_rd_data[0 +: COMPONENTS*SLICE_ROW_BITS])
  );

  cavy_slice u_slice1 (
    .clk_core      (clk_core),
    .rst_core_n    (slice_reset_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS]),
    .cmd_word      (cmd_word),
    .wr_load       (wr_load),
    .wr_data       (wr_data[SLICE_ROW_BITS*1 +: SLICE_ROW_BITS]),
    .alu_operand   (alu_operand[SLICE_OPERAND_BITS*1 +: SLICE_OPERAND_BITS]),
    .alu_op_valid  (slice_op_valid[1]),
    .alu_result    (alu_result[SLICE_RESULT_BITS*1 +: SLICE_RESULT_BITS]),
    .alu_res_valid (alu_res_valid[1]),
    .gm_req_addr   (gm_req_addr[SLICE_ROW_BITS*1 +: SLICE_ROW_BITS]),
    .gm_req_data   (gm_req_data[SLICE_ROW_BITS*1 +: SLICE_ROW_BITS]),
    .exp_rd_data   (exp_rd_data[COMPONENTS*SLICE_ROW_BITS*1 +: COMPONENTS*SLICE_ROW_BITS])
  );

  cavy_slice u_slice2 (
    .clk_core      (clk_core),
    .rst_core_n    (slice_reset_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS]),
    .cmd_word      (cmd_word),
    .wr_load       (wr_load),
    .wr_data       (wr_data[SLICE_ROW_BITS*2 +: SLICE_ROW_BITS]),
    .alu_operand   (alu_operand[SLICE_OPERAND_BITS*2 +: SLICE_OPERAND_BITS]),
    .alu_op_valid  (slice_op_valid[2]),
    .alu_result    (alu_result[SLICE_RESULT_BITS*2 +: SLICE_RESULT_BITS]),
    .alu_res_valid (alu_res_valid[2]),
    .gm_req_addr   (gm_req_addr[SLICE_ROW_BITS*2 +: SLICE_ROW_BITS]),
    .gm_req_data   (gm_req_data[SLICE_ROW_BITS*2 +: SLICE_ROW_BITS]),
    .exp_rd_data   (exp_rd_data[COMPONENTS*SLICE_ROW_BITS*2 +: COMPONENTS*SLICE_ROW_BITS])
  );

  cavy_slice u_slice3 (
    .clk_core      (clk_core),
    .rst_core_n    (slice_reset_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS]),
    .cmd_word      (cmd_word),
    .wr_load       (wr_load),
    .wr_data       (wr_data[SLICE_ROW_BITS*3 +: SLICE_ROW_BITS]),
    .alu_operand   (alu_operand[SLICE_OPERAND_BITS*3 +: SLICE_OPERAND_BITS]),
    .alu_op_valid  (slice_op_valid[3]),
    .alu_result    (alu_result[SLICE_RESULT_BITS*3 +: SLICE_RESULT_BITS]),
    .alu_res_valid (alu_res_valid[3]),
    .gm_req_addr   (gm_req_addr[SLICE_ROW_BITS*3 +: SLICE_ROW_BITS]),
    .gm_req_data   (gm_req_data[SLICE_ROW_BITS*3 +: SLICE_ROW_BITS]),
    .exp_rd_data   (exp_rd_data[COMPONENTS*SLICE_ROW_BITS*3 +: COMPONENTS*SLICE_ROW_BITS])
  );

  // The slices enter reset two edges after the top, so a bundle already in
  // their pipeline could still reach the ALU edge just after a short core
  // reset. The valid bits are cleared from the edge at which the reset takes
  // effect until three edges after it ends. Each slice has its own clear
  // register beside its valid pin, loaded one edge ahead, since no row lies
  // near the pins and the reset synchronizer is at the far west edge.
  always_ff @(posedge clk_core) begin
    reset_history <= {reset_history[0], reset_core};
    for (int slice = 0; slice < SLICES; slice++) begin
      op_valid_clear_q[slice] <= reset_core_load[slice + 2] | reset_core | (|reset_history);
    end
  end

  assign alu_op_valid = slice_op_valid & ~op_valid_clear_q;

  // top scan chains, stitched after placement
  assign scan_out[SLICES*SLICE_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

  cavy_sequencer u_sequencer (
    .clk                 (clk_core),
    .reset               (reset_sequencer_q),
    .scan_en             (scan_en),
    .disp_valid          (disp_valid),
    .disp_ready          (disp_ready),
    .disp_clause         (disp_clause),
    .tex_valid           (tex_valid),
    .tex_ready           (tex_ready),
    .tex_data            (tex_data),
    .tex_tag             (tex_tag),
    .exp_valid           (exp_valid),
    .exp_ready           (exp_ready),
    .exp_data            (exp_data),
    .cmd_word            (cmd_word),
    .wr_load             (wr_load),
    .wr_data             (wr_data),
    .exp_rd_data         (exp_rd_data),
    .gm_issue_valid      (gm_issue_valid),
    .gm_issue_store      (gm_issue_store),
    .gm_issue_malformed  (gm_issue_malformed),
    .gm_issue_wave       (gm_issue_wave),
    .gm_issue_reg        (gm_issue_reg),
    .gm_issue_comp       (gm_issue_comp),
    .gm_issue_write_id   (gm_issue_write_id),
    .gm_credit_return    (gm_credit_return),
    .gm_window_request   (gm_window_request),
    .gm_window_grant     (gm_window_grant),
    .gm_window_done      (gm_window_done),
    .gm_row_request      (gm_row_request),
    .gm_row_wave         (gm_row_wave),
    .gm_row_reg          (gm_row_reg),
    .gm_row_comp         (gm_row_comp),
    .gm_row_write_id     (gm_row_write_id),
    .gm_row_data         (gm_row_data),
    .gm_row_grant        (gm_row_grant),
    .event_bundle        (event_bundle),
    .event_tex_beat      (event_tex_beat),
    .event_export_beat   (event_export_beat),
    .event_tex_tag_error (event_tex_tag_error),
    .event_bad_clause    (event_bad_clause),
    .gm_load_latency     (gm_load_latency)
  );

  cavy_group_memory u_group_memory (
    .clk                (clk_core),
    .reset              (reset_memory_q),
    .scan_en            (scan_en),
    .gm_issue_valid     (gm_issue_valid),
    .gm_issue_store     (gm_issue_store),
    .gm_issue_malformed (gm_issue_malformed),
    .gm_issue_wave      (gm_issue_wave),
    .gm_issue_reg       (gm_issue_reg),
    .gm_issue_comp      (gm_issue_comp),
    .gm_issue_write_id  (gm_issue_write_id),
    .gm_credit_return   (gm_credit_return),
    .gm_req_addr        (gm_req_addr),
    .gm_req_data        (gm_req_data),
    .gm_window_request  (gm_window_request),
    .gm_window_grant    (gm_window_grant),
    .gm_window_done     (gm_window_done),
    .win_valid          (win_valid),
    .win_write          (win_write),
    .win_dword          (win_dword),
    .win_wdata          (win_wdata),
    .win_ack            (win_ack),
    .win_rdata          (win_rdata),
    .gm_row_request     (gm_row_request),
    .gm_row_wave        (gm_row_wave),
    .gm_row_reg         (gm_row_reg),
    .gm_row_comp        (gm_row_comp),
    .gm_row_write_id    (gm_row_write_id),
    .gm_row_data        (gm_row_data),
    .gm_row_grant       (gm_row_grant)
  );

  // register port
  cavy_reg_port u_reg_port (
    .clk               (clk_reg),
    .reset             (reset_reg),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr[15:2]),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .core_request      (core_request),
    .core_write        (core_write),
    .core_address      (core_address),
    .core_wdata        (core_wdata),
    .core_acknowledge  (core_acknowledge),
    .core_rdata        (core_rdata),
    .core_abort        (core_abort),
    .abort_acknowledge (abort_acknowledge)
  );

  cavy_core_regs u_core_regs (
    .clk                 (clk_core),
    .reset               (reset_sequencer_q),
    .core_request        (core_request),
    .core_write          (core_write),
    .core_address        (core_address),
    .core_wdata          (core_wdata),
    .core_acknowledge    (core_acknowledge),
    .core_rdata          (core_rdata),
    .core_abort          (core_abort),
    .abort_acknowledge   (abort_acknowledge),
    .event_bundle        (event_bundle),
    .event_tex_beat      (event_tex_beat),
    .event_export_beat   (event_export_beat),
    .event_tex_tag_error (event_tex_tag_error),
    .event_bad_clause    (event_bad_clause),
    .gm_load_latency     (gm_load_latency),
    .win_valid           (win_valid),
    .win_write           (win_write),
    .win_dword           (win_dword),
    .win_wdata           (win_wdata),
    .win_ack             (win_ack),
    .win_rdata           (win_rdata)
  );

  // L2 pass-through, one stage in each outer channel
  cavy_l2_stage u_l2_stage1 (
    .clk      (clk_fabric),
    .reset    (reset_fabric),
    .data_in  (l2_in),
    .data_out (l2_middle)
  );

  // Stage 2 and the output gates lie far east of the fabric reset
  // synchronizer, so each group of 32 bits takes a copy of its output from
  // beside them. The copies load the synchronizer's second flop, so they
  // change on the same edges. In test mode they load the pin and follow it
  // one edge later, and the pin clears l2_out at once by a net of its own.
  // This keeps the test bypass off the net from each copy to its gates,
  // since a bypass gate there was placed beside the test pins.
  for (genvar group = 0; group < L2_GROUPS; group++) begin : g_reset_fabric_load
    cavy_test_select u_select (
      .test_mode  (test_mode),
      .test_value (!rst_fabric_n),
      .func_value (reset_fabric_next),
      .selected   (reset_fabric_load[group])
    );
  end

  always_ff @(posedge clk_fabric) begin
    reset_fabric_east_q <= reset_fabric_load;
  end

  cavy_l2_stage #(
    .GROUPS (L2_GROUPS)
  ) u_l2_stage2 (
    .clk      (clk_fabric),
    .reset    (reset_fabric_east_q),
    .data_in  (l2_middle),
    .data_out (l2_last)
  );

  assign fabric_test_clear = test_mode && !rst_fabric_n;

  always_comb begin
    for (int group = 0; group < L2_GROUPS; group++) begin
      l2_out_clear[L2_GROUP_BITS*group +: L2_GROUP_BITS] = {L2_GROUP_BITS{reset_fabric_east_q[group]}};
    end
  end

  assign l2_out = l2_last & ~l2_out_clear & ~{L2_BITS{fabric_test_clear}};

endmodule
