// Accept stage with the decode of dispatched words and the input register.
// A word is decoded as it arrives and taken into the input register at E0.
// In the next cycle its fields are compared in the scoreboard, its
// destinations take write IDs and it is written into its queue at E1. It
// stays in the input register while its queue is full or too few write IDs
// are free. The first cycle's bank reads of a bundle are planned from the
// input register in that cycle, so the pick only has to apply the bypass.
module cavy_seq_accept
  import cavy_pkg::*;
#(
  parameter int SEQUENCE_BITS = 5,
  localparam int FIELDS = SLOTS + COMPONENTS
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic disp_valid,
  output logic disp_ready,
  input  logic [CLAUSE_BITS-1:0] disp_clause,

  // scoreboard
  output logic [2:0] wave,
  output logic context_select,
  output logic [FIELDS-1:0][1:0] field_kind,
  output logic [FIELDS-1:0][4:0] field_address,
  output logic [FIELDS-1:0][1:0] field_comp,
  output logic drain,
  output logic [COMPONENTS-1:0] needs,
  output logic [COMPONENTS-1:0] need_at_least,
  input  logic [COMPONENTS-1:0] free_at_least,
  input  logic [3:0] free_bound,
  input  logic [2:0] landing_count,

  // queues: ALU context 0, ALU context 1, texture, group memory, export
  input  logic [4:0] queue_full,
  input  logic [4:0] queue_full_next,
  output logic [4:0] queue_offer,
  output logic [4:0] queue_push,
  output logic [SEQUENCE_BITS-1:0] sequence_number,

  // ALU bundle in canonical form and its first-cycle reads
  output logic [SLOTS-1:0][SRC_BITS-1:0] source,
  output logic [COMPONENTS-1:0][DST_BITS-1:0] dest,
  output logic [COMPONENTS-1:0] read_valid,
  output logic [COMPONENTS-1:0][4:0] read_reg,
  output logic [SLOTS-1:0] read_first,

  // texture fetch and export
  output logic [4:0] word_reg,
  output logic [COMPONENTS-1:0] mask,

  // group memory
  output logic gm_store,
  output logic gm_malformed,
  output logic [4:0] gm_address_reg,
  output logic [1:0] gm_address_comp,
  output logic [4:0] gm_data_reg,
  output logic [1:0] gm_data_comp,

  output logic event_bad_clause
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_GPR = 2'd1;
  localparam logic [1:0] KIND_TEMP = 2'd2;
  localparam logic [SRC_BITS-1:0] SOURCE_ZERO = 8'hC0;
  localparam logic [2:0] TEMP_LIMIT = 3'(TEMPS_PER_CONTEXT);
  localparam int WORD_BITS = DST_LSB + COMPONENTS * DST_BITS;

  // decode of the incoming word
  logic [WORD_BITS-1:0] raw;
  logic [1:0] raw_type;
  logic [2:0] raw_wave;
  logic raw_context;
  logic [4:0] raw_reg;
  logic [COMPONENTS-1:0] raw_mask;
  logic raw_store;
  logic [4:0] raw_address_reg;
  logic [1:0] raw_address_comp;
  logic [4:0] raw_data_reg;
  logic [1:0] raw_data_comp;
  logic raw_malformed;
  logic [SLOTS-1:0][SRC_BITS-1:0] raw_source;
  logic [COMPONENTS-1:0][DST_BITS-1:0] raw_dest;
  logic [SLOTS-1:0] source_bad;
  logic [COMPONENTS-1:0] dest_bad;
  logic [FIELDS-1:0][1:0] raw_kind;
  logic [FIELDS-1:0][4:0] raw_address;
  logic [FIELDS-1:0][1:0] raw_comp;
  logic [COMPONENTS-1:0] raw_needs;
  logic [2:0] raw_need;
  logic [COMPONENTS-1:0] raw_need_at_least;
  logic [4:0] raw_target;
  logic raw_bad;

  assign raw = disp_clause[WORD_BITS-1:0];
  assign raw_type = raw[1:0];
  assign raw_wave = raw[4:2];
  assign raw_context = raw[5];
  assign raw_reg = raw[9:5];
  assign raw_mask = raw[13:10];
  assign raw_store = raw[5];
  assign raw_address_reg = raw[10:6];
  assign raw_address_comp = raw[12:11];
  assign raw_data_reg = raw[17:13];
  assign raw_data_comp = raw[19:18];
  assign raw_malformed = raw_store && (raw_address_comp == raw_data_comp);

  // ALU sources and destinations, a malformed temporary as zero or no write
  for (genvar j = 0; j < SLOTS; j++) begin : g_source
    logic [SRC_BITS-1:0] code;

    assign code = raw[SRC_LSB + SRC_BITS*j +: SRC_BITS];
    assign source_bad[j] = (code[7:6] == 2'b10) && (code[4:2] >= TEMP_LIMIT);

    always_comb begin
      if (!code[7]) begin
        raw_source[j] = code;
      end else if (!code[6] && !source_bad[j]) begin
        raw_source[j] = {3'b100, code[4:0]};
      end else begin
        raw_source[j] = SOURCE_ZERO;
      end
    end
  end

  for (genvar k = 0; k < COMPONENTS; k++) begin : g_dest
    logic [DST_BITS-1:0] code;

    assign code = raw[DST_LSB + DST_BITS*k +: DST_BITS];
    assign dest_bad[k] = (code[5:4] == 2'b01) && (code[2:0] >= TEMP_LIMIT);

    always_comb begin
      if (code[5]) begin
        raw_dest[k] = code;
      end else if (code[4] && !dest_bad[k]) begin
        raw_dest[k] = {3'b010, code[2:0]};
      end else begin
        raw_dest[k] = '0;
      end
    end
  end

  // compare fields, slots first and destination k in field SLOTS + k
  always_comb begin
    raw_kind = '0;
    raw_address = '0;
    raw_comp = '0;
    for (int k = 0; k < COMPONENTS; k++) begin
      raw_comp[SLOTS+k] = 2'(k);
    end

    unique case (raw_type)
      TYPE_ALU: begin
        for (int j = 0; j < SLOTS; j++) begin
          raw_comp[j] = raw_source[j][1:0];
          if (!raw_source[j][7]) begin
            raw_kind[j] = KIND_GPR;
            raw_address[j] = raw_source[j][6:2];
          end else if (!raw_source[j][6]) begin
            raw_kind[j] = KIND_TEMP;
            raw_address[j] = {2'b00, raw_source[j][4:2]};
          end
        end
        for (int k = 0; k < COMPONENTS; k++) begin
          if (raw_dest[k][5]) begin
            raw_kind[SLOTS+k] = KIND_GPR;
            raw_address[SLOTS+k] = raw_dest[k][4:0];
          end else if (raw_dest[k][4]) begin
            raw_kind[SLOTS+k] = KIND_TEMP;
            raw_address[SLOTS+k] = {2'b00, raw_dest[k][2:0]};
          end
        end
      end

      TYPE_TEX: begin
        for (int k = 0; k < COMPONENTS; k++) begin
          if (raw_mask[k]) begin
            raw_kind[SLOTS+k] = KIND_GPR;
            raw_address[SLOTS+k] = raw_reg;
          end
        end
      end

      TYPE_GM: begin
        // A malformed store reads nothing, so it waits for nothing.
        if (!raw_malformed) begin
          raw_kind[0] = KIND_GPR;
          raw_address[0] = raw_address_reg;
          raw_comp[0] = raw_address_comp;
        end
        if (raw_store && !raw_malformed) begin
          raw_kind[1] = KIND_GPR;
          raw_address[1] = raw_data_reg;
          raw_comp[1] = raw_data_comp;
        end
        for (int k = 0; k < COMPONENTS; k++) begin
          if (!raw_store && (raw_data_comp == 2'(k))) begin
            raw_kind[SLOTS+k] = KIND_GPR;
            raw_address[SLOTS+k] = raw_data_reg;
          end
        end
      end

      default: begin
        for (int k = 0; k < COMPONENTS; k++) begin
          if (raw_mask[k]) begin
            raw_kind[k] = KIND_GPR;
            raw_address[k] = raw_reg;
            raw_comp[k] = 2'(k);
          end
        end
      end
    endcase
  end

  for (genvar k = 0; k < COMPONENTS; k++) begin : g_needs
    assign raw_needs[k] = (raw_kind[SLOTS+k] != KIND_NONE);
  end

  always_comb begin
    raw_need = '0;
    for (int k = 0; k < COMPONENTS; k++) begin
      raw_need = raw_need + 3'(raw_needs[k]);
    end
  end

  // the same count in unary, bit k set for more than k destinations
  always_comb begin
    raw_need_at_least = '0;
    for (int k = 0; k < COMPONENTS; k++) begin
      if (raw_needs[k]) begin
        raw_need_at_least = {raw_need_at_least[COMPONENTS-2:0], 1'b1};
      end
    end
  end

  always_comb begin
    unique case (raw_type)
      TYPE_ALU: raw_target = raw_context ? 5'b00010 : 5'b00001;
      TYPE_TEX: raw_target = 5'b00100;
      TYPE_GM:  raw_target = 5'b01000;
      default:  raw_target = 5'b10000;
    endcase
  end

  always_comb begin
    unique case (raw_type)
      TYPE_ALU: raw_bad = |source_bad || |dest_bad;
      TYPE_GM:  raw_bad = raw_malformed;
      default:  raw_bad = 1'b0;
    endcase
  end

  // input register, holding the decoded word
  logic in_valid;
  logic ready;
  logic load;
  logic word_clk;
  logic [2:0] need;
  logic [4:0] target;
  logic bad;

  assign load = disp_valid && disp_ready;
  assign disp_ready = ready && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else if (load) begin
      in_valid <= 1'b1;
    end else if (drain) begin
      in_valid <= 1'b0;
    end
  end

  cavy_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    wave <= raw_wave;
    context_select <= raw_context;
    word_reg <= raw_reg;
    mask <= raw_mask;
    source <= raw_source;
    dest <= raw_dest;
    gm_store <= raw_store;
    gm_malformed <= raw_malformed;
    gm_address_reg <= raw_address_reg;
    gm_address_comp <= raw_address_comp;
    gm_data_reg <= raw_data_reg;
    gm_data_comp <= raw_data_comp;
    field_kind <= raw_kind;
    field_address <= raw_address;
    field_comp <= raw_comp;
    needs <= raw_needs;
    need <= raw_need;
    need_at_least <= raw_need_at_least;
    target <= raw_target;
    bad <= raw_bad;
  end

  // First command cycle, in which the lowest slot reading a bank names its
  // row. It is planned behind the input register, beside the scoreboard
  // compare, because the dispatch port leaves too little of the cycle.
  for (genvar b = 0; b < COMPONENTS; b++) begin : g_plan
    always_comb begin
      read_valid[b] = 1'b0;
      read_reg[b] = '0;
      for (int j = SLOTS - 1; j >= 0; j--) begin
        if (!source[j][7] && (source[j][1:0] == 2'(b))) begin
          read_valid[b] = 1'b1;
          read_reg[b] = source[j][6:2];
        end
      end
    end
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_first
    assign read_first[j] = !source[j][7] && (source[j][6:2] == read_reg[source[j][1:0]]);
  end

  // drain into the queue
  assign drain = in_valid && !(|(target & queue_full)) && !(|(need_at_least & ~free_at_least));
  assign queue_offer = in_valid ? target & ~queue_full : 5'b00000;
  assign queue_push = drain ? target : 5'b00000;

  // The dispatch handshake is registered. It is high in the next cycle when
  // the input register will be empty, or when the word in it will drain for
  // sure because its queue will have room and the entries that stay free of
  // this cycle's allocation are enough for it. The room is worked out from
  // registers for every count, so that the arriving word only picks its
  // count and queue at the end of the cycle.
  logic [4:0] free_next;
  logic [COMPONENTS:1] room;
  logic fits_held;
  logic fits_loaded;

  assign free_next = 5'(free_bound) + 5'(landing_count) - (drain ? 5'(need) : 5'd0);

  for (genvar n = 1; n <= COMPONENTS; n++) begin : g_room
    assign room[n] = free_next >= 5'(n);
  end

  assign fits_held = !(|(target & queue_full_next)) && !(|(need_at_least & ~room));
  assign fits_loaded = !(|(raw_target & queue_full_next)) && !(|(raw_need_at_least & ~room));

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b1;
    end else if (load) begin
      ready <= fits_loaded;
    end else begin
      ready <= !(in_valid && !drain) || fits_held;
    end
  end

  // sequence numbers per wavefront
  logic [WAVES-1:0][SEQUENCE_BITS-1:0] accepted;

  assign sequence_number = accepted[wave];

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= '0;
    end else if (drain) begin
      accepted[wave] <= accepted[wave] + 1'b1;
    end
  end

  // malformed words
  always_ff @(posedge clk) begin
    if (reset) begin
      event_bad_clause <= 1'b0;
    end else begin
      event_bad_clause <= drain && bad;
    end
  end

endmodule
