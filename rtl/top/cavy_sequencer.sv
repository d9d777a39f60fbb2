// Clause sequencer of the top.
// Dispatched words wait in five queues with a wait mask from the scoreboard,
// and each cycle the pick moves at most one ready head into the issue
// register, which holds the operand slots and read rows of the slices'
// command word. The bank port choices and the ALU row and temporary writes
// of the same command come from the write merge and the history of executed
// bundles, so every bank port is scheduled here.
module cavy_sequencer
  import cavy_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // dispatch
  input  logic disp_valid,
  output logic disp_ready,
  input  logic [CLAUSE_BITS-1:0] disp_clause,

  // texture return
  input  logic tex_valid,
  output logic tex_ready,
  input  logic [LANES*DWORD-1:0] tex_data,
  input  logic [23:0] tex_tag,

  // export
  output logic exp_valid,
  input  logic exp_ready,
  output logic [LANES*DWORD-1:0] exp_data,

  // slices: one command word for all four
  output logic [CMD_WIDTH-1:0] cmd_word,
  output logic wr_load,
  output logic [SLICES*SLICE_ROW_BITS-1:0] wr_data,
  input  logic [SLICES*COMPONENTS*SLICE_ROW_BITS-1:0] exp_rd_data,

  // group memory words, valid in the cycle their request rows leave the slices
  output logic gm_issue_valid,
  output logic gm_issue_store,
  output logic gm_issue_malformed,
  output logic [2:0] gm_issue_wave,
  output logic [4:0] gm_issue_reg,
  output logic [1:0] gm_issue_comp,
  output logic [$clog2(WRITE_IDS)-1:0] gm_issue_write_id,
  input  logic gm_credit_return,

  // register window access to group memory
  input  logic gm_window_request,
  output logic gm_window_grant,
  input  logic gm_window_done,

  // completed load rows
  input  logic gm_row_request,
  input  logic [2:0] gm_row_wave,
  input  logic [4:0] gm_row_reg,
  input  logic [1:0] gm_row_comp,
  input  logic [$clog2(WRITE_IDS)-1:0] gm_row_write_id,
  input  logic [LANES*DWORD-1:0] gm_row_data,
  output logic gm_row_grant,

  // events for status and counters
  output logic event_bundle,
  output logic event_tex_beat,
  output logic event_export_beat,
  output logic event_tex_tag_error,
  output logic event_bad_clause,
  output logic [31:0] gm_load_latency
);

  localparam int ID_BITS = $clog2(WRITE_IDS);
  localparam int SEQUENCE_BITS = $clog2(5 * QUEUE_DEPTH + 1);
  localparam int STAMP_BITS = 12;

  // every queue entry starts with its wavefront and sequence number
  localparam int ORDER_BITS = 3 + SEQUENCE_BITS;

  // queue entries
  typedef struct packed {
    logic [SLOTS-1:0] read_first;
    logic [COMPONENTS-1:0][4:0] read_reg;
    logic [COMPONENTS-1:0] read_valid;
    logic [COMPONENTS-1:0][ID_BITS-1:0] id;
    logic [COMPONENTS-1:0][DST_BITS-1:0] dest;
    logic [SLOTS-1:0][SRC_BITS-1:0] source;
    logic context_select;
    logic [SEQUENCE_BITS-1:0] sequence_number;
    logic [2:0] wave;
  } alu_entry_t;

  typedef struct packed {
    logic [COMPONENTS-1:0][ID_BITS-1:0] id;
    logic [COMPONENTS-1:0] mask;
    logic [4:0] word_reg;
    logic [SEQUENCE_BITS-1:0] sequence_number;
    logic [2:0] wave;
  } tex_entry_t;

  typedef struct packed {
    logic [ID_BITS-1:0] id;
    logic [1:0] data_comp;
    logic [4:0] data_reg;
    logic [1:0] address_comp;
    logic [4:0] address_reg;
    logic malformed;
    logic store;
    logic [SEQUENCE_BITS-1:0] sequence_number;
    logic [2:0] wave;
  } gm_entry_t;

  typedef struct packed {
    logic [COMPONENTS-1:0] mask;
    logic [4:0] word_reg;
    logic [SEQUENCE_BITS-1:0] sequence_number;
    logic [2:0] wave;
  } exp_entry_t;

  // command fields held in the issue register (the reads themselves are
  // registered in the write merge)
  typedef struct packed {
    logic [COMPONENTS-1:0][ROW_BITS-1:0] read_row;
    logic [1:0] gm_addr_comp;
    logic [1:0] gm_data_comp;
    logic [SLOTS-1:0] slot_load;
    logic [SLOTS-1:0][2:0] slot_src;
    logic [SLOTS-1:0][1:0] slot_comp;
    logic [SLOTS-1:0][TEMP_SELECT_BITS-1:0] slot_temp;
    logic op_valid;
  } issue_t;

  localparam int ISSUE_BITS = $bits(issue_t);

  logic [WRITE_IDS-1:0] landing;
  logic [WRITE_IDS-1:0] alu_landing;
  logic [2:0] landing_count;
  logic [WRITE_IDS-1:0] row_landing;

  assign landing = alu_landing | row_landing;

  // accept stage and scoreboard
  logic [2:0] word_wave;
  logic word_context;
  logic [SLOTS+COMPONENTS-1:0][1:0] field_kind;
  logic [SLOTS+COMPONENTS-1:0][4:0] field_address;
  logic [SLOTS+COMPONENTS-1:0][1:0] field_comp;
  logic drain;
  logic [COMPONENTS-1:0] needs;
  logic [COMPONENTS-1:0] need_at_least;
  logic [COMPONENTS-1:0] free_at_least;
  logic [3:0] free_bound;
  logic [COMPONENTS-1:0][ID_BITS-1:0] allocated_id;
  logic [WRITE_IDS-1:0] hits;
  logic [4:0] queue_full;
  logic [4:0] queue_full_next;
  logic [4:0] queue_offer;
  logic [4:0] queue_push;
  logic [SEQUENCE_BITS-1:0] word_sequence;
  logic [SLOTS-1:0][SRC_BITS-1:0] word_source;
  logic [COMPONENTS-1:0][DST_BITS-1:0] word_dest;
  logic [COMPONENTS-1:0] word_read_valid;
  logic [COMPONENTS-1:0][4:0] word_read_reg;
  logic [SLOTS-1:0] word_read_first;
  logic [4:0] word_reg;
  logic [COMPONENTS-1:0] word_mask;
  logic word_store;
  logic word_malformed;
  logic [4:0] word_address_reg;
  logic [1:0] word_address_comp;
  logic [4:0] word_data_reg;
  logic [1:0] word_data_comp;

  cavy_seq_accept #(
    .SEQUENCE_BITS (SEQUENCE_BITS)
  ) u_accept (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .disp_valid       (disp_valid),
    .disp_ready       (disp_ready),
    .disp_clause      (disp_clause),
    .wave             (word_wave),
    .context_select   (word_context),
    .field_kind       (field_kind),
    .field_address    (field_address),
    .field_comp       (field_comp),
    .drain            (drain),
    .needs            (needs),
    .need_at_least    (need_at_least),
    .free_at_least    (free_at_least),
    .free_bound       (free_bound),
    .landing_count    (landing_count),
    .queue_full       (queue_full),
    .queue_full_next  (queue_full_next),
    .queue_offer      (queue_offer),
    .queue_push       (queue_push),
    .sequence_number  (word_sequence),
    .source           (word_source),
    .dest             (word_dest),
    .read_valid       (word_read_valid),
    .read_reg         (word_read_reg),
    .read_first       (word_read_first),
    .word_reg         (word_reg),
    .mask             (word_mask),
    .gm_store         (word_store),
    .gm_malformed     (word_malformed),
    .gm_address_reg   (word_address_reg),
    .gm_address_comp  (word_address_comp),
    .gm_data_reg      (word_data_reg),
    .gm_data_comp     (word_data_comp),
    .event_bad_clause (event_bad_clause)
  );

  cavy_seq_scoreboard u_scoreboard (
    .clk            (clk),
    .reset          (reset),
    .wave           (word_wave),
    .context_select (word_context),
    .field_kind     (field_kind),
    .field_address  (field_address),
    .field_comp     (field_comp),
    .hits           (hits),
    .allocate       (drain),
    .needs          (needs),
    .need_at_least  (need_at_least),
    .allocated_id   (allocated_id),
    .free_at_least  (free_at_least),
    .free_bound     (free_bound),
    .landing        (landing),
    .alu_landing    (alu_landing)
  );

  // queues
  alu_entry_t [1:0] alu_head;
  tex_entry_t tex_head;
  gm_entry_t gm_head;
  exp_entry_t exp_head;
  alu_entry_t alu_word;
  tex_entry_t tex_word;
  gm_entry_t gm_word;
  exp_entry_t exp_word;
  logic push_ready;
  logic [4:0][ORDER_BITS-1:0] second_order;
  logic [4:0] second_valid;
  logic [4:0] head_valid;
  logic [4:0] head_ready;
  logic [4:0] grant;

  assign push_ready = ~|hits;

  assign alu_word = '{
    read_first: word_read_first,
    read_reg: word_read_reg,
    read_valid: word_read_valid,
    id: allocated_id,
    dest: word_dest,
    source: word_source,
    context_select: word_context,
    sequence_number: word_sequence,
    wave: word_wave
  };

  assign tex_word = '{
    id: allocated_id,
    mask: word_mask,
    word_reg: word_reg,
    sequence_number: word_sequence,
    wave: word_wave
  };

  assign gm_word = '{
    id: allocated_id[word_data_comp],
    data_comp: word_data_comp,
    data_reg: word_data_reg,
    address_comp: word_address_comp,
    address_reg: word_address_reg,
    malformed: word_malformed,
    store: word_store,
    sequence_number: word_sequence,
    wave: word_wave
  };

  assign exp_word = '{
    mask: word_mask,
    word_reg: word_reg,
    sequence_number: word_sequence,
    wave: word_wave
  };

  for (genvar h = 0; h < 2; h++) begin : g_alu_queue
    cavy_seq_queue #(
      .WIDTH        ($bits(alu_entry_t)),
      .ORDER_BITS   (ORDER_BITS)
    ) u_queue (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .offer        (queue_offer[h]),
      .push         (queue_push[h]),
      .push_data    (alu_word),
      .push_wait    (hits),
      .push_ready   (push_ready),
      .pop          (grant[h]),
      .landing      (landing),
      .full         (queue_full[h]),
      .full_next    (queue_full_next[h]),
      .head_valid   (head_valid[h]),
      .head_ready   (head_ready[h]),
      .head_data    (alu_head[h]),
      .second_valid (second_valid[h]),
      .second_order (second_order[h])
    );
  end

  cavy_seq_queue #(
    .WIDTH        ($bits(tex_entry_t)),
    .ORDER_BITS   (ORDER_BITS)
  ) u_tex_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .offer        (queue_offer[2]),
    .push         (queue_push[2]),
    .push_data    (tex_word),
    .push_wait    (hits),
    .push_ready   (push_ready),
    .pop          (grant[2]),
    .landing      (landing),
    .full         (queue_full[2]),
    .full_next    (queue_full_next[2]),
    .head_valid   (head_valid[2]),
    .head_ready   (head_ready[2]),
    .head_data    (tex_head),
    .second_valid (second_valid[2]),
    .second_order (second_order[2])
  );

  cavy_seq_queue #(
    .WIDTH        ($bits(gm_entry_t)),
    .ORDER_BITS   (ORDER_BITS)
  ) u_gm_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .offer        (queue_offer[3]),
    .push         (queue_push[3]),
    .push_data    (gm_word),
    .push_wait    (hits),
    .push_ready   (push_ready),
    .pop          (grant[3]),
    .landing      (landing),
    .full         (queue_full[3]),
    .full_next    (queue_full_next[3]),
    .head_valid   (head_valid[3]),
    .head_ready   (head_ready[3]),
    .head_data    (gm_head),
    .second_valid (second_valid[3]),
    .second_order (second_order[3])
  );

  cavy_seq_queue #(
    .WIDTH        ($bits(exp_entry_t)),
    .ORDER_BITS   (ORDER_BITS)
  ) u_exp_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .offer        (queue_offer[4]),
    .push         (queue_push[4]),
    .push_data    (exp_word),
    .push_wait    (hits),
    .push_ready   (push_ready),
    .pop          (grant[4]),
    .landing      (landing),
    .full         (queue_full[4]),
    .full_next    (queue_full_next[4]),
    .head_valid   (head_valid[4]),
    .head_ready   (head_ready[4]),
    .head_data    (exp_head),
    .second_valid (second_valid[4]),
    .second_order (second_order[4])
  );

  // wavefront order
  logic [4:0] eligible;

  cavy_seq_order #(
    .SEQUENCE_BITS (SEQUENCE_BITS)
  ) u_order (
    .clk             (clk),
    .reset           (reset),
    .head_valid      (head_valid),
    .head_wave       ({exp_head.wave, gm_head.wave, tex_head.wave, alu_head[1].wave, alu_head[0].wave}),
    .head_sequence   ({exp_head.sequence_number, gm_head.sequence_number, tex_head.sequence_number,
                       alu_head[1].sequence_number, alu_head[0].sequence_number}),
    .second_valid    (second_valid),
    .second_wave     ({second_order[4][2:0], second_order[3][2:0], second_order[2][2:0],
                       second_order[1][2:0], second_order[0][2:0]}),
    .second_sequence ({second_order[4][ORDER_BITS-1:3], second_order[3][ORDER_BITS-1:3],
                       second_order[2][ORDER_BITS-1:3], second_order[1][ORDER_BITS-1:3],
                       second_order[0][ORDER_BITS-1:3]}),
    .push_wave       (word_wave),
    .push_sequence   (word_sequence),
    .grant           (grant),
    .eligible        (eligible)
  );

  // executed bundles
  logic execute;
  logic [2:0] execute_wave;
  logic execute_context;
  logic [COMPONENTS-1:0][DST_BITS-1:0] execute_dest;
  logic [COMPONENTS-1:0][ID_BITS-1:0] execute_id;
  logic recent_valid;
  logic [2:0] recent_wave;
  logic recent_context;
  logic [COMPONENTS-1:0][DST_BITS-1:0] recent_dest;
  logic delayed_valid;
  logic [2:0] delayed_wave;
  logic delayed_context;
  logic [COMPONENTS-1:0][DST_BITS-1:0] delayed_dest;
  logic [COMPONENTS-1:0] calendar;
  logic [COMPONENTS-1:0][ROW_BITS-1:0] write_row;
  logic [COMPONENTS-1:0] write_temp;
  logic write_context;
  logic [COMPONENTS-1:0][TEMP_INDEX_BITS-1:0] write_index;

  cavy_seq_history u_history (
    .clk             (clk),
    .reset           (reset),
    .execute         (execute),
    .execute_wave    (execute_wave),
    .execute_context (execute_context),
    .execute_dest    (execute_dest),
    .execute_id      (execute_id),
    .landing         (alu_landing),
    .landing_count   (landing_count),
    .recent_valid    (recent_valid),
    .recent_wave     (recent_wave),
    .recent_context  (recent_context),
    .recent_dest     (recent_dest),
    .delayed_valid   (delayed_valid),
    .delayed_wave    (delayed_wave),
    .delayed_context (delayed_context),
    .delayed_dest    (delayed_dest),
    .calendar        (calendar),
    .write_row       (write_row),
    .write_temp      (write_temp),
    .write_context   (write_context),
    .write_index     (write_index)
  );

  // Register rows written by the bundles executed six and seven cycles ago
  // are not in their banks yet. Only ALU operands can take them from the
  // result registers, so an export or group memory word that reads one waits.
  function automatic logic unwritten(input logic [2:0] wave, input logic [1:0] comp, input logic [4:0] register);
    return (recent_valid && (recent_wave == wave) && (recent_dest[comp] == {1'b1, register}))
        || (delayed_valid && (delayed_wave == wave) && (delayed_dest[comp] == {1'b1, register}));
  endfunction

  // heads that can issue
  logic [COMPONENTS-1:0] drain_hold;
  logic fetch_space;
  logic credit_free;
  logic export_idle;
  logic bundle_active;
  logic [4:0] request;

  for (genvar h = 0; h < 2; h++) begin : g_alu_request
    logic [COMPONENTS-1:0] writes;

    for (genvar k = 0; k < COMPONENTS; k++) begin : g_write
      assign writes[k] = alu_head[h].dest[k][5];
    end

    assign request[h] = head_valid[h] && head_ready[h] && eligible[h]
                     && !(|(alu_head[h].read_valid & calendar))
                     && !(|((alu_head[h].read_valid | writes) & drain_hold));
  end

  assign request[2] = head_valid[2] && head_ready[2] && eligible[2] && fetch_space
                   && !(|(tex_head.mask & drain_hold));

  logic [COMPONENTS-1:0] gm_reads;
  logic [COMPONENTS-1:0] gm_writes;
  logic gm_unwritten;

  always_comb begin
    gm_reads = '0;
    gm_writes = '0;
    if (!gm_head.malformed) begin
      gm_reads[gm_head.address_comp] = 1'b1;
      if (gm_head.store) begin
        gm_reads[gm_head.data_comp] = 1'b1;
      end else begin
        gm_writes[gm_head.data_comp] = 1'b1;
      end
    end
  end

  assign gm_unwritten = !gm_head.malformed
                     && (unwritten(gm_head.wave, gm_head.address_comp, gm_head.address_reg)
                      || gm_head.store && unwritten(gm_head.wave, gm_head.data_comp, gm_head.data_reg));

  assign request[3] = head_valid[3] && head_ready[3] && eligible[3] && credit_free && !gm_unwritten
                   && !(|(gm_reads & calendar))
                   && !(|((gm_reads | gm_writes) & drain_hold));

  logic [COMPONENTS-1:0] exp_unwritten;

  for (genvar b = 0; b < COMPONENTS; b++) begin : g_exp_unwritten
    assign exp_unwritten[b] = exp_head.mask[b] && unwritten(exp_head.wave, 2'(b), exp_head.word_reg);
  end

  assign request[4] = head_valid[4] && head_ready[4] && eligible[4] && export_idle && !(|exp_unwritten)
                   && !(|(exp_head.mask & calendar))
                   && !(|(exp_head.mask & drain_hold));

  cavy_seq_pick u_pick (
    .clk     (clk),
    .reset   (reset),
    .request (request),
    .hold    (bundle_active),
    .grant   (grant)
  );

  // first command cycle of each ALU head
  logic [1:0][SLOTS-1:0] alu_slot_load;
  logic [1:0][SLOTS-1:0][2:0] alu_slot_src;
  logic [1:0][SLOTS-1:0][1:0] alu_slot_comp;
  logic [1:0][SLOTS-1:0][TEMP_SELECT_BITS-1:0] alu_slot_temp;
  logic [1:0][SLOTS-1:0] alu_later;
  logic [1:0] alu_multiple;

  for (genvar h = 0; h < 2; h++) begin : g_operands
    cavy_seq_operands u_operands (
      .wave            (alu_head[h].wave),
      .context_select  (alu_head[h].context_select),
      .source          (alu_head[h].source),
      .read_first      (alu_head[h].read_first),
      .recent_valid    (recent_valid),
      .recent_wave     (recent_wave),
      .recent_context  (recent_context),
      .recent_dest     (recent_dest),
      .delayed_valid   (delayed_valid),
      .delayed_wave    (delayed_wave),
      .delayed_context (delayed_context),
      .delayed_dest    (delayed_dest),
      .slot_load       (alu_slot_load[h]),
      .slot_source     (alu_slot_src[h]),
      .slot_comp       (alu_slot_comp[h]),
      .slot_temp       (alu_slot_temp[h]),
      .later           (alu_later[h])
    );

    assign alu_multiple[h] = |alu_later[h];
  end

  // later command cycles of a bundle with several rows in one bank
  logic bundle_start;
  logic [COMPONENTS-1:0] bundle_read;
  logic [COMPONENTS-1:0][ROW_BITS-1:0] bundle_read_row;
  logic [SLOTS-1:0] bundle_slot_load;
  logic [SLOTS-1:0][1:0] bundle_slot_comp;
  logic bundle_last;
  logic [2:0] bundle_wave;
  logic bundle_context;
  logic [COMPONENTS-1:0][DST_BITS-1:0] bundle_dest;
  logic [COMPONENTS-1:0][ID_BITS-1:0] bundle_id;
  logic [2:0] start_wave;
  logic start_context;
  logic [COMPONENTS-1:0][DST_BITS-1:0] start_dest;
  logic [COMPONENTS-1:0][ID_BITS-1:0] start_id;

  assign bundle_start = (grant[0] && alu_multiple[0]) || (grant[1] && alu_multiple[1]);
  assign start_wave = grant[1] ? alu_head[1].wave : alu_head[0].wave;
  assign start_context = grant[1] ? alu_head[1].context_select : alu_head[0].context_select;
  assign start_dest = grant[1] ? alu_head[1].dest : alu_head[0].dest;
  assign start_id = grant[1] ? alu_head[1].id : alu_head[0].id;

  cavy_seq_bundle u_bundle (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .start          (bundle_start),
    .start_select   (grant[1]),
    .head_source    ({alu_head[1].source, alu_head[0].source}),
    .start_wave     (start_wave),
    .start_context  (start_context),
    .start_pending  (grant[1] ? alu_later[1] : alu_later[0]),
    .start_dest     (start_dest),
    .start_id       (start_id),
    .blocked        (calendar),
    .active         (bundle_active),
    .read           (bundle_read),
    .read_row       (bundle_read_row),
    .slot_load      (bundle_slot_load),
    .slot_comp      (bundle_slot_comp),
    .last           (bundle_last),
    .wave           (bundle_wave),
    .context_select (bundle_context),
    .dest           (bundle_dest),
    .id             (bundle_id)
  );

  // execution edge: a one-cycle bundle now, or the last cycle of a longer one
  logic [1:0] alu_execute;

  assign alu_execute[0] = grant[0] && !alu_multiple[0];
  assign alu_execute[1] = grant[1] && !alu_multiple[1];
  assign execute = |alu_execute || bundle_last;

  always_comb begin
    if (bundle_active) begin
      execute_wave = bundle_wave;
      execute_context = bundle_context;
      execute_dest = bundle_dest;
      execute_id = bundle_id;
    end else begin
      execute_wave = start_wave;
      execute_context = start_context;
      execute_dest = start_dest;
      execute_id = start_id;
    end
  end

  // candidate commands
  issue_t [1:0] alu_command;
  issue_t bundle_command;
  issue_t gm_command;
  issue_t exp_command;
  issue_t issue_next;
  issue_t issue;

  for (genvar h = 0; h < 2; h++) begin : g_alu_command
    always_comb begin
      alu_command[h] = '0;
      for (int b = 0; b < COMPONENTS; b++) begin
        alu_command[h].read_row[b] = {alu_head[h].wave, alu_head[h].read_reg[b]};
      end
      alu_command[h].slot_load = alu_slot_load[h];
      alu_command[h].slot_src = alu_slot_src[h];
      alu_command[h].slot_comp = alu_slot_comp[h];
      alu_command[h].slot_temp = alu_slot_temp[h];
      alu_command[h].op_valid = !alu_multiple[h];
    end
  end

  always_comb begin
    bundle_command = '0;
    bundle_command.read_row = bundle_read_row;
    bundle_command.slot_load = bundle_slot_load;
    bundle_command.slot_comp = bundle_slot_comp;
    for (int j = 0; j < SLOTS; j++) begin
      bundle_command.slot_src[j] = SLOT_BANK;
    end
    bundle_command.op_valid = bundle_last;
  end

  always_comb begin
    gm_command = '0;
    for (int b = 0; b < COMPONENTS; b++) begin
      gm_command.read_row[b] = {gm_head.wave, (gm_head.address_comp == 2'(b)) ? gm_head.address_reg : gm_head.data_reg};
    end
    gm_command.gm_addr_comp = gm_head.address_comp;
    gm_command.gm_data_comp = gm_head.data_comp;
  end

  always_comb begin
    exp_command = '0;
    for (int b = 0; b < COMPONENTS; b++) begin
      exp_command.read_row[b] = {exp_head.wave, exp_head.word_reg};
    end
  end

  // issue register
  logic [COMPONENTS-1:0] read_next;

  assign read_next = ({COMPONENTS{grant[0]}} & alu_head[0].read_valid)
                   | ({COMPONENTS{grant[1]}} & alu_head[1].read_valid)
                   | bundle_read
                   | ({COMPONENTS{grant[3]}} & gm_reads)
                   | ({COMPONENTS{grant[4]}} & exp_head.mask);

  assign issue_next = ({ISSUE_BITS{grant[0]}} & alu_command[0])
                    | ({ISSUE_BITS{grant[1]}} & alu_command[1])
                    | ({ISSUE_BITS{bundle_active}} & bundle_command)
                    | ({ISSUE_BITS{grant[3]}} & gm_command)
                    | ({ISSUE_BITS{grant[4]}} & exp_command);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue <= '0;
    end else begin
      issue <= issue_next;
    end
  end

  assign event_bundle = issue.op_valid;

  // texture returns
  logic accept;
  logic accept_ok;
  logic [COMPONENTS-1:0] expected;
  logic [COMPONENTS-1:0] reserve_idle;
  logic [COMPONENTS-1:0] reserve_beat;
  logic [COMPONENTS-1:0] room_idle;
  logic [COMPONENTS-1:0] room_beat;
  logic beat_valid;
  logic [LANES-1:0] beat_select;
  logic beat_ok;
  logic [1:0] beat_comp;
  logic [ROW_BITS-1:0] beat_row;
  logic [ID_BITS-1:0] beat_id;
  logic [LANES*DWORD-1:0] beat_data;

  cavy_seq_texture u_texture (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .open                (grant[2] && (tex_head.mask != '0)),
    .open_wave           (tex_head.wave),
    .open_reg            (tex_head.word_reg),
    .open_mask           (tex_head.mask),
    .open_id             (tex_head.id),
    .fetch_space         (fetch_space),
    .tex_valid           (tex_valid),
    .tex_ready           (tex_ready),
    .tex_data            (tex_data),
    .tex_tag             (tex_tag),
    .room_idle           (room_idle),
    .room_beat           (room_beat),
    .gm_row_request      (gm_row_request),
    .accept              (accept),
    .accept_ok           (accept_ok),
    .expected            (expected),
    .reserve_idle        (reserve_idle),
    .reserve_beat        (reserve_beat),
    .beat_valid          (beat_valid),
    .beat_select         (beat_select),
    .beat_ok             (beat_ok),
    .beat_comp           (beat_comp),
    .beat_row            (beat_row),
    .beat_id             (beat_id),
    .beat_data           (beat_data),
    .event_tex_beat      (event_tex_beat),
    .event_tex_tag_error (event_tex_tag_error)
  );

  // group memory words
  logic [STAMP_BITS-1:0] row_stamp;
  logic gm_written;
  logic [STAMP_BITS-1:0] gm_written_stamp;

  cavy_seq_gm_issue #(
    .STAMP_BITS (STAMP_BITS)
  ) u_gm_issue (
    .clk                (clk),
    .reset              (reset),
    .issue              (grant[3]),
    .issue_store        (gm_head.store),
    .issue_malformed    (gm_head.malformed),
    .issue_wave         (gm_head.wave),
    .issue_reg          (gm_head.data_reg),
    .issue_comp         (gm_head.data_comp),
    .issue_write_id     (gm_head.id),
    .credit_free        (credit_free),
    .gm_issue_valid     (gm_issue_valid),
    .gm_issue_store     (gm_issue_store),
    .gm_issue_malformed (gm_issue_malformed),
    .gm_issue_wave      (gm_issue_wave),
    .gm_issue_reg       (gm_issue_reg),
    .gm_issue_comp      (gm_issue_comp),
    .gm_issue_write_id  (gm_issue_write_id),
    .gm_credit_return   (gm_credit_return),
    .gm_window_request  (gm_window_request),
    .gm_window_grant    (gm_window_grant),
    .gm_window_done     (gm_window_done),
    .row_grant          (gm_row_grant),
    .row_stamp          (row_stamp),
    .written            (gm_written),
    .written_stamp      (gm_written_stamp),
    .gm_load_latency    (gm_load_latency)
  );

  // export
  cavy_seq_export u_export (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .issue             (grant[4]),
    .issue_mask        (exp_head.mask),
    .idle              (export_idle),
    .exp_rd_data       (exp_rd_data),
    .exp_valid         (exp_valid),
    .exp_ready         (exp_ready),
    .exp_data          (exp_data),
    .event_export_beat (event_export_beat)
  );

  // bank ports and write buffers of the current command
  logic [COMPONENTS-1:0][2:0] bank_op;
  logic [COMPONENTS-1:0][ROW_BITS-1:0] bank_row;
  logic [COMPONENTS-1:0][ENTRY_BITS-1:0] bank_entry;
  logic push_valid;
  logic [1:0] push_bank;
  logic [ENTRY_BITS-1:0] push_entry;

  cavy_seq_write_merge #(
    .STAMP_BITS (STAMP_BITS)
  ) u_write_merge (
    .clk              (clk),
    .reset            (reset),
    .read_row         (issue.read_row),
    .result_row       (write_row),
    .read_next        (read_next),
    .result_next      (calendar),
    .beat_valid       (beat_valid),
    .beat_select      (beat_select),
    .beat_ok          (beat_ok),
    .beat_comp        (beat_comp),
    .beat_row         (beat_row),
    .beat_id          (beat_id),
    .beat_data        (beat_data),
    .accept           (accept),
    .accept_ok        (accept_ok),
    .expected         (expected),
    .reserve_idle     (reserve_idle),
    .reserve_beat     (reserve_beat),
    .gm_row_request   (gm_row_request),
    .gm_row_wave      (gm_row_wave),
    .gm_row_reg       (gm_row_reg),
    .gm_row_comp      (gm_row_comp),
    .gm_row_write_id  (gm_row_write_id),
    .gm_row_data      (gm_row_data),
    .gm_row_stamp     (row_stamp),
    .gm_row_grant     (gm_row_grant),
    .bank_op          (bank_op),
    .bank_row         (bank_row),
    .bank_entry       (bank_entry),
    .push_valid       (push_valid),
    .push_bank        (push_bank),
    .push_entry       (push_entry),
    .wr_load          (wr_load),
    .wr_data          (wr_data),
    .landing          (row_landing),
    .room_idle        (room_idle),
    .room_beat        (room_beat),
    .drain_hold       (drain_hold),
    .gm_written       (gm_written),
    .gm_written_stamp (gm_written_stamp)
  );

  // command word
  slice_cmd_t command;

  always_comb begin
    command = '0;
    command.bank_op = bank_op;
    command.bank_row = bank_row;
    command.bank_entry = bank_entry;
    command.push_valid = push_valid;
    command.push_bank = push_bank;
    command.push_entry = push_entry;
    command.temp_we = write_temp;
    command.temp_index = write_index;
    command.temp_ctx = write_context;
    command.gm_addr_comp = issue.gm_addr_comp;
    command.gm_data_comp = issue.gm_data_comp;
    command.slot_load = issue.slot_load;
    command.slot_src = issue.slot_src;
    command.slot_comp = issue.slot_comp;
    command.slot_temp = issue.slot_temp;
    command.op_valid = issue.op_valid;
  end

  assign cmd_word = command;

endmodule
