// Scoreboard of in-flight writes.
// Each entry names one pending write, a register component of a wavefront
// or a temporary component of a context. The word in the accept stage
// compares its 16 fields with every valid entry and takes entries for its
// destinations. The four lowest free entries are kept in a registered
// one-hot list, so allocation is a small mux and the search runs a cycle
// ahead.
module cavy_seq_scoreboard
  import cavy_pkg::*;
#(
  localparam int ID_BITS = $clog2(WRITE_IDS),
  localparam int FIELDS = SLOTS + COMPONENTS
) (
  input  logic clk,
  input  logic reset,

  // word under compare
  input  logic [2:0] wave,
  input  logic context_select,
  input  logic [FIELDS-1:0][1:0] field_kind,
  input  logic [FIELDS-1:0][4:0] field_address,
  input  logic [FIELDS-1:0][1:0] field_comp,
  output logic [WRITE_IDS-1:0] hits,

  // destination k is field SLOTS + k and takes an entry when the word drains
  input  logic allocate,
  input  logic [COMPONENTS-1:0] needs,
  input  logic [COMPONENTS-1:0] need_at_least,
  output logic [COMPONENTS-1:0][ID_BITS-1:0] allocated_id,
  output logic [COMPONENTS-1:0] free_at_least,
  output logic [3:0] free_bound,

  input  logic [WRITE_IDS-1:0] landing,
  input  logic [WRITE_IDS-1:0] alu_landing
);

  localparam logic [1:0] KIND_GPR = 2'd1;
  localparam logic [1:0] KIND_TEMP = 2'd2;

  logic [WRITE_IDS-1:0] entry_valid;
  logic [WRITE_IDS-1:0] entry_temp;
  logic [WRITE_IDS-1:0][2:0] entry_owner;
  logic [WRITE_IDS-1:0][4:0] entry_address;
  logic [WRITE_IDS-1:0][1:0] entry_comp;

  // compare
  for (genvar entry = 0; entry < WRITE_IDS; entry++) begin : g_compare
    logic gpr_match;
    logic temp_match;
    logic [FIELDS-1:0] field_hit;

    assign gpr_match = !entry_temp[entry] && (entry_owner[entry] == wave);
    assign temp_match = entry_temp[entry] && (entry_owner[entry][0] == context_select);

    for (genvar field = 0; field < FIELDS; field++) begin : g_field
      logic kind_match;

      assign kind_match = (field_kind[field] == KIND_GPR) ? gpr_match
                        : (field_kind[field] == KIND_TEMP) ? temp_match
                        : 1'b0;
      assign field_hit[field] = kind_match
                              && (field_address[field] == entry_address[entry])
                              && (field_comp[field] == entry_comp[entry]);
    end

    // An entry that lands this cycle is no longer waited for.
    assign hits[entry] = |field_hit && entry_valid[entry] && !landing[entry];
  end

  // destination k takes the free entry of its rank
  logic [COMPONENTS-1:0][WRITE_IDS-1:0] free_list;
  logic [COMPONENTS-1:0][1:0] rank;

  always_comb begin
    for (int k = 0; k < COMPONENTS; k++) begin
      rank[k] = '0;
      for (int i = 0; i < k; i++) begin
        rank[k] = rank[k] + 2'(needs[i]);
      end
    end
  end

  logic [COMPONENTS-1:0][WRITE_IDS-1:0] chosen;

  for (genvar k = 0; k < COMPONENTS; k++) begin : g_allocate
    assign chosen[k] = (allocate && needs[k]) ? free_list[rank[k]] : '0;

    always_comb begin
      allocated_id[k] = '0;
      for (int i = 0; i < WRITE_IDS; i++) begin
        allocated_id[k] = allocated_id[k] | (free_list[rank[k]][i] ? ID_BITS'(i) : '0);
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~landing) | chosen[0] | chosen[1] | chosen[2] | chosen[3];
    end
  end

  for (genvar entry = 0; entry < WRITE_IDS; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      for (int k = 0; k < COMPONENTS; k++) begin
        if (chosen[k][entry]) begin
          entry_temp[entry] <= (field_kind[SLOTS+k] == KIND_TEMP);
          entry_owner[entry] <= (field_kind[SLOTS+k] == KIND_TEMP) ? {2'b00, context_select} : wave;
          entry_address[entry] <= field_address[SLOTS+k];
          entry_comp[entry] <= 2'(k);
        end
      end
    end
  end

  // Lowest four set bits of a vector, one-hot, by a log-depth prefix count,
  // and the number of set bits up to eight. The count saturates at nine so
  // that only one bit has a count of four or eight.
  function automatic logic [COMPONENTS*WRITE_IDS+3:0] lowest_four(input logic [WRITE_IDS-1:0] free);
    logic [3:0] prefix [WRITE_IDS];
    logic [3:0] shifted [WRITE_IDS];
    logic [4:0] sum;
    logic [3:0] total;
    logic [COMPONENTS-1:0][WRITE_IDS-1:0] found;
    for (int i = 0; i < WRITE_IDS; i++) begin
      prefix[i] = {3'b000, free[i]};
    end
    for (int span = 1; span < WRITE_IDS; span = span * 2) begin
      shifted = prefix;
      for (int i = span; i < WRITE_IDS; i++) begin
        sum = {1'b0, shifted[i]} + {1'b0, shifted[i-span]};
        prefix[i] = (sum > 5'd9) ? 4'd9 : sum[3:0];
      end
    end
    for (int r = 0; r < COMPONENTS; r++) begin
      for (int i = 0; i < WRITE_IDS; i++) begin
        found[r][i] = free[i] && (prefix[i] == 4'(r + 1));
      end
    end
    total = (prefix[WRITE_IDS-1] > 4'd8) ? 4'd8 : prefix[WRITE_IDS-1];
    return {total, found};
  endfunction

  // free list for the next cycle
  logic [WRITE_IDS-1:0] used;
  logic [COMPONENTS*WRITE_IDS+3:0] list_kept;
  logic [COMPONENTS*WRITE_IDS+3:0] list_drained;

  always_comb begin
    used = '0;
    for (int r = 0; r < COMPONENTS; r++) begin
      if (need_at_least[r]) begin
        used = used | free_list[r];
      end
    end
  end

  // An entry that lands in this cycle is free from the next edge on, so it
  // may go into the next list. Only the ALU landings are taken, because they
  // come from a register. Rows landing from the banks join a cycle later.
  logic [WRITE_IDS-1:0] free_next;

  assign free_next = ~entry_valid | alu_landing;
  assign list_kept = lowest_four(free_next);
  assign list_drained = lowest_four(free_next & ~used);

  // The count of listed entries is kept as a thermometer for the drain.
  // The count up to eight, less this cycle's allocation and plus this
  // cycle's ALU landings, bounds the free entries of the next cycle from
  // below, for the registered dispatch handshake.
  function automatic logic [COMPONENTS-1:0] thermometer(input logic [3:0] total);
    for (int k = 0; k < COMPONENTS; k++) begin
      thermometer[k] = (total > 4'(k));
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      free_at_least <= '0;
      free_bound <= '0;
      free_list <= '0;
    end else if (allocate) begin
      free_at_least <= thermometer(list_drained[COMPONENTS*WRITE_IDS +: 4]);
      free_bound <= list_drained[COMPONENTS*WRITE_IDS +: 4];
      free_list <= list_drained[COMPONENTS*WRITE_IDS-1:0];
    end else begin
      free_at_least <= thermometer(list_kept[COMPONENTS*WRITE_IDS +: 4]);
      free_bound <= list_kept[COMPONENTS*WRITE_IDS +: 4];
      free_list <= list_kept[COMPONENTS*WRITE_IDS-1:0];
    end
  end

endmodule
