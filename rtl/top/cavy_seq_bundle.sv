// Later command cycles of a bundle that needs several rows of one bank.
// The bundle is loaded in its first command cycle with the register sources
// still to be read, and which of them share a row is worked out from both
// ALU heads beforehand. Each later cycle reads, in every bank, the row of
// the lowest pending slot and loads all pending slots on it, and a bank whose
// read would meet an ALU row write waits a cycle. The cycle that leaves
// nothing pending sends op_valid and is the execution cycle.
module cavy_seq_bundle
  import cavy_pkg::*;
#(
  localparam int ID_BITS = $clog2(WRITE_IDS)
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic start,
  input  logic start_select,
  input  logic [1:0][SLOTS-1:0][SRC_BITS-1:0] head_source,
  input  logic [2:0] start_wave,
  input  logic start_context,
  input  logic [SLOTS-1:0] start_pending,
  input  logic [COMPONENTS-1:0][DST_BITS-1:0] start_dest,
  input  logic [COMPONENTS-1:0][ID_BITS-1:0] start_id,

  // banks with an ALU row write on the read edge of this command
  input  logic [COMPONENTS-1:0] blocked,

  output logic active,
  output logic [COMPONENTS-1:0] read,
  output logic [COMPONENTS-1:0][ROW_BITS-1:0] read_row,
  output logic [SLOTS-1:0] slot_load,
  output logic [SLOTS-1:0][1:0] slot_comp,
  output logic last,

  output logic [2:0] wave,
  output logic context_select,
  output logic [COMPONENTS-1:0][DST_BITS-1:0] dest,
  output logic [COMPONENTS-1:0][ID_BITS-1:0] id
);

  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0][4:0] source_reg;
  logic [SLOTS-1:0][1:0] source_comp;
  logic [COMPONENTS-1:0][SLOTS-1:0] in_bank;
  logic [SLOTS-1:0][SLOTS-1:0] same_row;
  logic [SLOTS-1:0] starts_row;
  logic [SLOTS-1:0] remaining;
  logic bundle_clk;

  // state
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      pending <= '0;
    end else if (start) begin
      active <= 1'b1;
      pending <= start_pending;
    end else if (active) begin
      active <= !last;
      pending <= remaining;
    end
  end

  // The bundle fields follow the heads until a bundle starts, so the gate
  // enable comes from a register rather than from the pick.
  cavy_clock_gate u_gate (
    .clk       (clk),
    .enable    (!active),
    .scan_en   (scan_en),
    .gated_clk (bundle_clk)
  );

  // register slot j shares the row of an earlier register slot i, and a
  // slot that shares none starts its row
  logic [1:0][SLOTS-1:0][SLOTS-1:0] head_same_row;
  logic [1:0][SLOTS-1:0] head_starts_row;

  for (genvar h = 0; h < 2; h++) begin : g_head
    for (genvar j = 0; j < SLOTS; j++) begin : g_slot
      for (genvar i = 0; i < SLOTS; i++) begin : g_earlier
        if (i < j) begin : g_pair
          assign head_same_row[h][j][i] = !head_source[h][i][7] && (head_source[h][j][6:0] == head_source[h][i][6:0]);
        end else begin : g_none
          assign head_same_row[h][j][i] = 1'b0;
        end
      end

      assign head_starts_row[h][j] = ~|head_same_row[h][j];
    end
  end

  logic [SLOTS-1:0][SRC_BITS-1:0] start_source;

  assign start_source = head_source[start_select];

  always_ff @(posedge bundle_clk) begin
    wave <= start_wave;
    context_select <= start_context;
    dest <= start_dest;
    id <= start_id;
    same_row <= head_same_row[start_select];
    starts_row <= head_starts_row[start_select];
    for (int j = 0; j < SLOTS; j++) begin
      source_reg[j] <= start_source[j][6:2];
      source_comp[j] <= start_source[j][1:0];
      for (int b = 0; b < COMPONENTS; b++) begin
        in_bank[b][j] <= (start_source[j][1:0] == 2'(b));
      end
    end
  end

  // lowest pending slot of each bank and its row
  logic [COMPONENTS-1:0][4:0] bank_reg;
  logic [COMPONENTS-1:0][SLOTS-1:0] first;
  logic [SLOTS-1:0] first_any;
  logic [COMPONENTS-1:0] done;

  for (genvar b = 0; b < COMPONENTS; b++) begin : g_bank
    logic [SLOTS-1:0] candidate;
    logic [SLOTS-1:0] rows;
    logic several;

    assign candidate = pending & in_bank[b];
    assign first[b] = candidate & ~(candidate - 1'b1);

    always_comb begin
      bank_reg[b] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        bank_reg[b] = bank_reg[b] | (first[b][j] ? source_reg[j] : 5'b00000);
      end
    end

    assign read[b] = active && (candidate != '0) && !blocked[b];
    assign read_row[b] = {wave, bank_reg[b]};

    // Pending slots are whole rows, so the bank has one row left when one
    // pending slot starts a row.
    assign rows = candidate & starts_row;
    assign several = (rows & (rows - 1'b1)) != '0;
    assign done[b] = (candidate == '0) || (!blocked[b] && !several);
  end

  assign first_any = first[0] | first[1] | first[2] | first[3];
  assign last = active && (&done);

  // slots on a row read in this cycle
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic on_row;
    logic bank_read;

    assign on_row = first_any[j] || |(same_row[j] & first_any);
    assign bank_read = |(read & {in_bank[3][j], in_bank[2][j], in_bank[1][j], in_bank[0][j]});
    assign slot_load[j] = pending[j] && bank_read && on_row;
    assign slot_comp[j] = source_comp[j];
  end

  assign remaining = pending & ~slot_load;

endmodule
