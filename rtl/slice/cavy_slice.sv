// Slice partition, serving four ALU lanes. It is a data path without decisions
// of its own. The top sends one command word a cycle, the same to all four
// slices, and the slice registers it with every other input at its edge and
// carries it out over the next three edges.
module cavy_slice
  import cavy_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // from the top
  input  logic [CMD_WIDTH-1:0] cmd_word,
  input  logic wr_load,
  input  logic [SLICE_ROW_BITS-1:0] wr_data,

  // ALU edge, lanes 0 to 3 of this slice
  output logic [SLICE_OPERAND_BITS-1:0] alu_operand,
  output logic alu_op_valid,
  input  logic [SLICE_RESULT_BITS-1:0] alu_result,
  input  logic alu_res_valid,

  // to the top
  output logic [SLICE_ROW_BITS-1:0] gm_req_addr,
  output logic [SLICE_ROW_BITS-1:0] gm_req_data,
  output logic [COMPONENTS*SLICE_ROW_BITS-1:0] exp_rd_data
);

  slice_cmd_t command;
  logic reset;
  logic result_valid;
  logic result_loaded;
  logic [CONTEXTS-1:0][TEMPS_PER_CONTEXT-1:0][COMPONENTS-1:0] temp_write;
  logic [SLICE_ROW_BITS-1:0] write_row;
  logic [COMPONENTS-1:0][WRITE_BUFFER_DEPTH-1:0][SLICE_ROW_BITS-1:0] buffer_row;
  logic [LANES_PER_SLICE-1:0][COMPONENTS-1:0][DWORD-1:0] result;
  logic [COMPONENTS-1:0][LANES_PER_SLICE-1:0][DWORD-1:0] bank_data;
  logic [LANES_PER_SLICE-1:0][COMPONENTS-1:0][DWORD-1:0] lane_bank_data;

  // scan chains, stitched after placement
  assign scan_out = '0;

  // command pipeline
  cavy_slice_command u_command (
    .clk           (clk_core),
    .rst_core_n    (rst_core_n),
    .cmd_word      (cmd_word),
    .alu_res_valid (alu_res_valid),
    .reset         (reset),
    .command       (command),
    .result_valid  (result_valid),
    .result_loaded (result_loaded),
    .temp_write    (temp_write),
    .alu_op_valid  (alu_op_valid)
  );

  // write register and buffers
  cavy_slice_write_buffer u_buffer (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .wr_load    (wr_load),
    .wr_data    (wr_data),
    .push_valid (command.push_valid),
    .push_bank  (command.push_bank),
    .push_entry (command.push_entry),
    .write_row  (write_row),
    .buffer_row (buffer_row)
  );

  // component banks
  cavy_slice_banks u_banks (
    .clk          (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .bank_op      (command.bank_op),
    .bank_row     (command.bank_row),
    .bank_entry   (command.bank_entry),
    .gm_addr_comp (command.gm_addr_comp),
    .gm_data_comp (command.gm_data_comp),
    .result_valid (result_valid),
    .result       (result),
    .write_row    (write_row),
    .buffer_row   (buffer_row),
    .gm_req_addr  (gm_req_addr),
    .gm_req_data  (gm_req_data),
    .bank_data    (bank_data)
  );

  assign exp_rd_data = bank_data;

  for (genvar lane = 0; lane < LANES_PER_SLICE; lane++) begin : g_lane
    for (genvar component = 0; component < COMPONENTS; component++) begin : g_component
      assign lane_bank_data[lane][component] = bank_data[component][lane];
    end
  end

  // lanes
  cavy_slice_lane u_lane0 (
    .clk            (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .slot_load      (command.slot_load),
    .slot_source    (command.slot_src),
    .slot_component (command.slot_comp),
    .slot_temp      (command.slot_temp),
    .result_load    (alu_res_valid),
    .result_loaded  (result_loaded),
    .alu_result     (alu_result[0*LANE_RESULT_BITS +: LANE_RESULT_BITS]),
    .result         (result[0]),
    .temp_write     (temp_write),
    .bank_data      (lane_bank_data[0]),
    .operand        (alu_operand[0*LANE_OPERAND_BITS +: LANE_OPERAND_BITS])
  );

  cavy_slice_lane u_lane1 (
    .clk            (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .slot_load      (command.slot_load),
    .slot_source    (command.slot_src),
    .slot_component (command.slot_comp),
    .slot_temp      (command.slot_temp),
    .result_load    (alu_res_valid),
    .result_loaded  (result_loaded),
    .alu_result     (alu_result[1*LANE_RESULT_BITS +: LANE_RESULT_BITS]),
    .result         (result[1]),
    .temp_write     (temp_write),
    .bank_data      (lane_bank_data[1]),
    .operand        (alu_operand[1*LANE_OPERAND_BITS +: LANE_OPERAND_BITS])
  );

  cavy_slice_lane u_lane2 (
    .clk            (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .slot_load      (command.slot_load),
    .slot_source    (command.slot_src),
    .slot_component (command.slot_comp),
    .slot_temp      (command.slot_temp),
    .result_load    (alu_res_valid),
    .result_loaded  (result_loaded),
    .alu_result     (alu_result[2*LANE_RESULT_BITS +: LANE_RESULT_BITS]),
    .result         (result[2]),
    .temp_write     (temp_write),
    .bank_data      (lane_bank_data[2]),
    .operand        (alu_operand[2*LANE_OPERAND_BITS +: LANE_OPERAND_BITS])
  );

  cavy_slice_lane u_lane3 (
    .clk            (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .slot_load      (command.slot_load),
    .slot_source    (command.slot_src),
    .slot_component (command.slot_comp),
    .slot_temp      (command.slot_temp),
    .result_load    (alu_res_valid),
    .result_loaded  (result_loaded),
    .alu_result     (alu_result[3*LANE_RESULT_BITS +: LANE_RESULT_BITS]),
    .result         (result[3]),
    .temp_write     (temp_write),
    .bank_data      (lane_bank_data[3]),
    .operand        (alu_operand[3*LANE_OPERAND_BITS +: LANE_OPERAND_BITS])
  );

endmodule
