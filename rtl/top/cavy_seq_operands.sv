// Operand slots of an ALU head in its first command cycle.
// Each source is compared with the destinations of the bundles executed
// six and seven cycles before the command edge and takes the result or the
// delayed result register on a match. Temporaries, zero and bypassed
// sources load now, as do register sources whose row is read in this
// cycle. The other register sources are left for later command cycles.
module cavy_seq_operands
  import cavy_pkg::*;
(
  input  logic [2:0] wave,
  input  logic context_select,
  input  logic [SLOTS-1:0][SRC_BITS-1:0] source,
  input  logic [SLOTS-1:0] read_first,

  // bundles executed six and seven cycles before the command edge
  input  logic recent_valid,
  input  logic [2:0] recent_wave,
  input  logic recent_context,
  input  logic [COMPONENTS-1:0][DST_BITS-1:0] recent_dest,
  input  logic delayed_valid,
  input  logic [2:0] delayed_wave,
  input  logic delayed_context,
  input  logic [COMPONENTS-1:0][DST_BITS-1:0] delayed_dest,

  output logic [SLOTS-1:0] slot_load,
  output logic [SLOTS-1:0][2:0] slot_source,
  output logic [SLOTS-1:0][1:0] slot_comp,
  output logic [SLOTS-1:0][TEMP_SELECT_BITS-1:0] slot_temp,
  output logic [SLOTS-1:0] later
);

  logic recent_wave_match;
  logic recent_context_match;
  logic delayed_wave_match;
  logic delayed_context_match;

  assign recent_wave_match = recent_valid && (recent_wave == wave);
  assign recent_context_match = recent_valid && (recent_context == context_select);
  assign delayed_wave_match = delayed_valid && (delayed_wave == wave);
  assign delayed_context_match = delayed_valid && (delayed_context == context_select);

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic [SRC_BITS-1:0] code;
    logic [1:0] comp;
    logic is_register;
    logic is_temp;
    logic [DST_BITS-1:0] writer_code;
    logic recent_hit;
    logic delayed_hit;

    assign code = source[j];
    assign comp = code[1:0];
    assign is_register = !code[7];
    assign is_temp = (code[7:6] == 2'b10);

    // destination code that writes this source
    assign writer_code = is_register ? {1'b1, code[6:2]} : {3'b010, code[4:2]};

    assign recent_hit = (is_register ? recent_wave_match : is_temp && recent_context_match)
                     && (recent_dest[comp] == writer_code);
    assign delayed_hit = (is_register ? delayed_wave_match : is_temp && delayed_context_match)
                      && (delayed_dest[comp] == writer_code);

    always_comb begin
      if (recent_hit) begin
        slot_source[j] = SLOT_RESULT;
      end else if (delayed_hit) begin
        slot_source[j] = SLOT_RESULT_DELAYED;
      end else if (is_register) begin
        slot_source[j] = SLOT_BANK;
      end else if (is_temp) begin
        slot_source[j] = SLOT_TEMP;
      end else begin
        slot_source[j] = SLOT_ZERO;
      end
    end

    assign later[j] = is_register && !recent_hit && !delayed_hit && !read_first[j];
    assign slot_load[j] = !later[j];
    assign slot_comp[j] = comp;
    assign slot_temp[j] = is_temp ? {context_select, code[4:2]} : '0;
  end

endmodule
