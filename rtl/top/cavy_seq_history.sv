// Destinations of the bundles executed in the last eight cycles.
// Stage n holds the bundle executed n edges before the current command
// edge. Stage 4 lands its write IDs, stages 5 and 6 feed the bypass of the
// word being picked, stage 7 marks the banks that take an ALU row on the
// read edge of the word being picked and moves on into the bank and
// temporary writes of the next command.
module cavy_seq_history
  import cavy_pkg::*;
#(
  localparam int ID_BITS = $clog2(WRITE_IDS)
) (
  input  logic clk,
  input  logic reset,

  input  logic execute,
  input  logic [2:0] execute_wave,
  input  logic execute_context,
  input  logic [COMPONENTS-1:0][DST_BITS-1:0] execute_dest,
  input  logic [COMPONENTS-1:0][ID_BITS-1:0] execute_id,

  output logic [WRITE_IDS-1:0] landing,
  output logic [2:0] landing_count,

  output logic recent_valid,
  output logic [2:0] recent_wave,
  output logic recent_context,
  output logic [COMPONENTS-1:0][DST_BITS-1:0] recent_dest,
  output logic delayed_valid,
  output logic [2:0] delayed_wave,
  output logic delayed_context,
  output logic [COMPONENTS-1:0][DST_BITS-1:0] delayed_dest,

  output logic [COMPONENTS-1:0] calendar,

  output logic [COMPONENTS-1:0][ROW_BITS-1:0] write_row,
  output logic [COMPONENTS-1:0] write_temp,
  output logic write_context,
  output logic [COMPONENTS-1:0][TEMP_INDEX_BITS-1:0] write_index
);

  localparam int STAGES = 8;
  localparam int LANDING_STAGE = 4;

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0][2:0] wave;
  logic [STAGES-1:0] context_select;
  logic [STAGES-1:0][COMPONENTS-1:0][DST_BITS-1:0] dest;
  logic [LANDING_STAGE-1:0][COMPONENTS-1:0][ID_BITS-1:0] id;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], execute};
    end
  end

  always_ff @(posedge clk) begin
    wave <= {wave[STAGES-2:0], execute_wave};
    context_select <= {context_select[STAGES-2:0], execute_context};
    dest <= {dest[STAGES-2:0], execute_dest};
    id <= {id[LANDING_STAGE-2:0], execute_id};
  end

  // ALU writes land six cycles after execution, for a reader picked in
  // the cycle after this one. The mask is decoded a stage early.
  logic [WRITE_IDS-1:0] landing_next;
  logic [2:0] count_next;

  always_comb begin
    landing_next = '0;
    count_next = '0;
    for (int k = 0; k < COMPONENTS; k++) begin
      if (valid[LANDING_STAGE-1] && (dest[LANDING_STAGE-1][k] != '0)) begin
        landing_next[id[LANDING_STAGE-1][k]] = 1'b1;
        count_next = count_next + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      landing <= '0;
      landing_count <= '0;
    end else begin
      landing <= landing_next;
      landing_count <= count_next;
    end
  end

  // bypass sources
  assign recent_valid = valid[5];
  assign recent_wave = wave[5];
  assign recent_context = context_select[5];
  assign recent_dest = dest[5];
  assign delayed_valid = valid[6];
  assign delayed_wave = wave[6];
  assign delayed_context = context_select[6];
  assign delayed_dest = dest[6];

  // ALU rows on the read edge of the word being picked
  for (genvar b = 0; b < COMPONENTS; b++) begin : g_calendar
    assign calendar[b] = valid[7] && dest[7][b][5];
  end

  // writes ordered by the current command, decoded a stage early
  always_ff @(posedge clk) begin
    if (reset) begin
      write_temp <= '0;
    end else begin
      for (int k = 0; k < COMPONENTS; k++) begin
        write_temp[k] <= valid[7] && (dest[7][k][5:4] == 2'b01);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_context <= context_select[7];
    for (int k = 0; k < COMPONENTS; k++) begin
      write_row[k] <= {wave[7], dest[7][k][4:0]};
      write_index[k] <= dest[7][k][TEMP_INDEX_BITS-1:0];
    end
  end

endmodule
