// Slice command register and the control state that follows it. Only the
// command fields that start an action are reset, so a slice in reset leaves
// its banks, buffers and temporaries alone. The valid pipeline takes op_valid
// from the command register at e to alu_op_valid at e + 3, and the temporary
// write enables are decoded here once for all four lanes.
module cavy_slice_command
  import cavy_pkg::*;
(
  input  logic clk,
  input  logic rst_core_n,
  input  logic [CMD_WIDTH-1:0] cmd_word,
  input  logic alu_res_valid,

  output logic reset,
  output slice_cmd_t command,
  output logic result_valid,
  output logic result_loaded,
  output logic [CONTEXTS-1:0][TEMPS_PER_CONTEXT-1:0][COMPONENTS-1:0] temp_write,
  output logic alu_op_valid
);

  logic op_valid_stage1;
  logic op_valid_stage2;

  // slice edge
  always_ff @(posedge clk) begin
    reset <= ~rst_core_n;
  end

  always_ff @(posedge clk) begin
    command <= slice_cmd_t'(cmd_word);
    if (reset) begin
      command.bank_op <= {COMPONENTS{BANK_IDLE}};
      command.push_valid <= 1'b0;
      command.temp_we <= '0;
      command.slot_load <= '0;
      command.op_valid <= 1'b0;
    end
  end

  // result register flags
  // The delayed result registers load on result_loaded, which is not reset, so
  // they follow every load of the result registers, also during a reset.
  always_ff @(posedge clk) begin
    result_loaded <= alu_res_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= alu_res_valid;
    end
  end

  // operand valid pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid_stage1 <= 1'b0;
      op_valid_stage2 <= 1'b0;
      alu_op_valid <= 1'b0;
    end else begin
      op_valid_stage1 <= command.op_valid;
      op_valid_stage2 <= op_valid_stage1;
      alu_op_valid <= op_valid_stage2;
    end
  end

  // temporary write enables
  // An index of TEMPS_PER_CONTEXT or more matches no temporary and writes nothing.
  always_comb begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      for (int temp = 0; temp < TEMPS_PER_CONTEXT; temp++) begin
        for (int component = 0; component < COMPONENTS; component++) begin
          temp_write[context_index][temp][component] =
            result_valid
            && command.temp_we[component]
            && command.temp_ctx == 1'(context_index)
            && command.temp_index[component] == TEMP_INDEX_BITS'(temp);
        end
      end
    end
  end

endmodule
