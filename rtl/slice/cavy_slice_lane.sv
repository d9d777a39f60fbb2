// One ALU lane of the slice: its result and delayed result registers, its
// temporaries, twelve temporary read ports and the operand collector. Each lane
// decodes the slot fields of the command register itself, so its one-hot
// selects sit next to the data they steer. The selects are registered at e + 1,
// the temporary reads and the collector selects at e + 2, and the operands load
// at e + 3.
module cavy_slice_lane
  import cavy_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // slot fields of the command register
  input  logic [SLOTS-1:0] slot_load,
  input  logic [SLOTS-1:0][2:0] slot_source,
  input  logic [SLOTS-1:0][1:0] slot_component,
  input  logic [SLOTS-1:0][TEMP_SELECT_BITS-1:0] slot_temp,

  // results
  input  logic result_load,
  input  logic result_loaded,
  input  logic [COMPONENTS-1:0][DWORD-1:0] alu_result,
  output logic [COMPONENTS-1:0][DWORD-1:0] result,
  input  logic [CONTEXTS-1:0][TEMPS_PER_CONTEXT-1:0][COMPONENTS-1:0] temp_write,

  // bank data registers, this lane
  input  logic [COMPONENTS-1:0][DWORD-1:0] bank_data,

  output logic [SLOTS-1:0][DWORD-1:0] operand
);

  logic [COMPONENTS-1:0][DWORD-1:0] delayed_result;
  logic [CONTEXTS-1:0][TEMPS_PER_CONTEXT-1:0][COMPONENTS-1:0][DWORD-1:0] temp_value;

  // result registers
  cavy_slice_gated_register #(.WIDTH(LANE_RESULT_BITS)) u_result (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (result_load),
    .data_in  (alu_result),
    .data_out (result)
  );

  cavy_slice_gated_register #(.WIDTH(LANE_RESULT_BITS)) u_delayed_result (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (result_loaded),
    .data_in  (result),
    .data_out (delayed_result)
  );

  // temporaries
  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
    for (genvar temp = 0; temp < TEMPS_PER_CONTEXT; temp++) begin : g_temp
      for (genvar component = 0; component < COMPONENTS; component++) begin : g_component
        cavy_slice_gated_register #(.WIDTH(DWORD)) u_temp (
          .clk      (clk),
          .scan_en  (scan_en),
          .enable   (temp_write[context_index][temp][component]),
          .data_in  (result[component]),
          .data_out (temp_value[context_index][temp][component])
        );
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [CONTEXTS-1:0][TEMPS_PER_CONTEXT-1:0] temp_hit;
    logic [COMPONENTS-1:0] component_hit;
    logic [CONTEXTS-1:0][TEMPS_PER_CONTEXT-1:0] temp_select;
    logic [COMPONENTS-1:0] component_select;
    logic [2:0] source;
    logic load_stage_a;
    logic temp_read_enable;
    logic [DWORD-1:0] temp_mux;
    logic [DWORD-1:0] temp_read;
    logic load_stage_b;
    logic temp_source;
    logic [COMPONENTS-1:0] bank_source;
    logic [COMPONENTS-1:0] result_source;
    logic [COMPONENTS-1:0] delayed_source;
    logic [DWORD-1:0] operand_next;

    // stage A decode
    // A temporary index of TEMPS_PER_CONTEXT or more selects nothing and reads zero.
    always_comb begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        for (int temp = 0; temp < TEMPS_PER_CONTEXT; temp++) begin
          temp_hit[context_index][temp] =
            slot_temp[slot] == {1'(context_index), TEMP_INDEX_BITS'(temp)};
        end
      end
      for (int component = 0; component < COMPONENTS; component++) begin
        component_hit[component] = slot_component[slot] == 2'(component);
      end
    end

    // stage A registers
    always_ff @(posedge clk) begin
      temp_select <= temp_hit;
      component_select <= component_hit;
      source <= slot_source[slot];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        load_stage_a <= 1'b0;
        temp_read_enable <= 1'b0;
      end else begin
        load_stage_a <= slot_load[slot];
        temp_read_enable <= slot_load[slot] && slot_source[slot] == SLOT_TEMP;
      end
    end

    // temporary read, by temporary within each component, then by component
    logic [COMPONENTS-1:0][DWORD-1:0] component_mux;

    always_comb begin
      temp_mux = '0;
      for (int component = 0; component < COMPONENTS; component++) begin
        component_mux[component] = '0;
        for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
          for (int temp = 0; temp < TEMPS_PER_CONTEXT; temp++) begin
            component_mux[component] |= {DWORD{temp_select[context_index][temp]}}
                                        & temp_value[context_index][temp][component];
          end
        end
        temp_mux |= {DWORD{component_select[component]}} & component_mux[component];
      end
    end

    cavy_slice_gated_register #(.WIDTH(DWORD)) u_temp_read (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (temp_read_enable),
      .data_in  (temp_mux),
      .data_out (temp_read)
    );

    // stage B registers
    always_ff @(posedge clk) begin
      temp_source <= temp_read_enable;
      bank_source <= component_select & {COMPONENTS{source == SLOT_BANK}};
      result_source <= component_select & {COMPONENTS{source == SLOT_RESULT}};
      delayed_source <= component_select & {COMPONENTS{source == SLOT_RESULT_DELAYED}};
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        load_stage_b <= 1'b0;
      end else begin
        load_stage_b <= load_stage_a;
      end
    end

    // operand collector
    // No source bit set (SLOT_ZERO or an unknown code) loads zero.
    always_comb begin
      operand_next = {DWORD{temp_source}} & temp_read;
      for (int component = 0; component < COMPONENTS; component++) begin
        operand_next |= {DWORD{bank_source[component]}} & bank_data[component];
        operand_next |= {DWORD{result_source[component]}} & result[component];
        operand_next |= {DWORD{delayed_source[component]}} & delayed_result[component];
      end
    end

    cavy_slice_gated_register #(.WIDTH(DWORD)) u_operand (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (load_stage_b),
      .data_in  (operand_next),
      .data_out (operand[slot])
    );
  end

endmodule
