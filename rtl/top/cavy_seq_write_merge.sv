// Bank ports and write buffers of the current command.
// Each bank port goes to the read ordered for the cycle, then to an ALU
// result row, then to the oldest buffered row, and last to the row in the
// slices' write register, which is pushed into the buffer when it loses.
// The choice is made a cycle ahead and registered, so the command fields
// are a gate or two from flops, and only a load row granted in the cycle
// itself adds its bank write or push late. A row is only sent to the write
// register while its bank has room for it, counting every row sent and not
// yet written. The buffer contents live in the slices, and we keep their
// order, rows, write IDs and ages here.
module cavy_seq_write_merge
  import cavy_pkg::*;
#(
  parameter int STAMP_BITS = 12,
  localparam int ID_BITS = $clog2(WRITE_IDS)
) (
  input  logic clk,
  input  logic reset,

  // reads and ALU rows of the current command, and those of the next
  input  logic [COMPONENTS-1:0][ROW_BITS-1:0] read_row,
  input  logic [COMPONENTS-1:0][ROW_BITS-1:0] result_row,
  input  logic [COMPONENTS-1:0] read_next,
  input  logic [COMPONENTS-1:0] result_next,

  // texture input register, and the beat taken at this edge
  input  logic beat_valid,
  input  logic [LANES-1:0] beat_select,
  input  logic beat_ok,
  input  logic [1:0] beat_comp,
  input  logic [ROW_BITS-1:0] beat_row,
  input  logic [ID_BITS-1:0] beat_id,
  input  logic [LANES*DWORD-1:0] beat_data,
  input  logic accept,
  input  logic accept_ok,
  input  logic [COMPONENTS-1:0] expected,
  input  logic [COMPONENTS-1:0] reserve_idle,
  input  logic [COMPONENTS-1:0] reserve_beat,

  // group memory load rows
  input  logic gm_row_request,
  input  logic [2:0] gm_row_wave,
  input  logic [4:0] gm_row_reg,
  input  logic [1:0] gm_row_comp,
  input  logic [ID_BITS-1:0] gm_row_write_id,
  input  logic [LANES*DWORD-1:0] gm_row_data,
  input  logic [STAMP_BITS-1:0] gm_row_stamp,
  output logic gm_row_grant,

  // command fields
  output logic [COMPONENTS-1:0][2:0] bank_op,
  output logic [COMPONENTS-1:0][ROW_BITS-1:0] bank_row,
  output logic [COMPONENTS-1:0][ENTRY_BITS-1:0] bank_entry,
  output logic push_valid,
  output logic [1:0] push_bank,
  output logic [ENTRY_BITS-1:0] push_entry,
  output logic wr_load,
  output logic [SLICES*SLICE_ROW_BITS-1:0] wr_data,

  output logic [WRITE_IDS-1:0] landing,
  output logic [COMPONENTS-1:0] room_idle,
  output logic [COMPONENTS-1:0] room_beat,
  output logic [COMPONENTS-1:0] drain_hold,
  output logic gm_written,
  output logic [STAMP_BITS-1:0] gm_written_stamp
);

  localparam int DEPTH = WRITE_BUFFER_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 2) + 1;
  localparam int AGE_BITS = $clog2(DRAIN_LIMIT + 1);

  logic [COMPONENTS-1:0][COUNT_BITS-1:0] occupancy;
  logic [COMPONENTS-1:0][ENTRY_BITS-1:0] head;
  logic [COMPONENTS-1:0][ENTRY_BITS-1:0] tail;
  logic [COMPONENTS-1:0][DEPTH-1:0] entry_valid;
  logic [COMPONENTS-1:0][DEPTH-1:0] entry_gm;
  logic [COMPONENTS-1:0][DEPTH-1:0][ROW_BITS-1:0] entry_row;
  logic [COMPONENTS-1:0][DEPTH-1:0][ID_BITS-1:0] entry_id;
  logic [COMPONENTS-1:0][DEPTH-1:0][STAMP_BITS-1:0] entry_stamp;
  logic [COMPONENTS-1:0][DEPTH-1:0][AGE_BITS-1:0] entry_age;

  // port owners of this cycle, chosen in the last one
  logic [COMPONENTS-1:0] by_read;
  logic [COMPONENTS-1:0] by_result;
  logic [COMPONENTS-1:0] by_buffer;
  logic [COMPONENTS-1:0] by_beat;
  logic [COMPONENTS-1:0] by_gm;
  logic [COMPONENTS-1:0] beat_direct;
  logic [COMPONENTS-1:0] gm_free;
  logic [COMPONENTS-1:0] gm_blocked;
  logic [COMPONENTS-1:0] gm_room;
  logic beat_push;

  // A texture beat in the input register owns the write register slot.
  logic [COMPONENTS-1:0] gm_comp;
  logic [COMPONENTS-1:0] gm_direct;

  for (genvar b = 0; b < COMPONENTS; b++) begin : g_gm_comp
    assign gm_comp[b] = (gm_row_comp == 2'(b));
  end

  assign gm_row_grant = gm_row_request && |(gm_comp & gm_room);
  assign gm_direct = {COMPONENTS{gm_row_request}} & gm_comp & gm_free;

  // write register
  logic [ROW_BITS-1:0] gm_address;
  logic [1:0] row_comp;
  logic [ID_BITS-1:0] row_id;

  assign gm_address = {gm_row_wave, gm_row_reg};
  assign row_comp = beat_valid ? beat_comp : gm_row_comp;
  assign row_id = beat_valid ? beat_id : gm_row_write_id;

  assign wr_load = beat_ok || gm_row_grant;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_wr_data
    assign wr_data[DWORD*lane +: DWORD] = beat_select[lane]
                                        ? beat_data[DWORD*lane +: DWORD]
                                        : gm_row_data[DWORD*lane +: DWORD];
  end

  // bank ports
  logic [COMPONENTS-1:0] direct;

  assign direct = beat_direct | gm_direct;

  for (genvar b = 0; b < COMPONENTS; b++) begin : g_port
    assign bank_op[b] = {direct[b], by_result[b] || by_buffer[b], by_read[b] || by_buffer[b]};
    assign bank_row[b] = ({ROW_BITS{by_read[b]}} & read_row[b])
                       | ({ROW_BITS{by_result[b]}} & result_row[b])
                       | ({ROW_BITS{by_buffer[b]}} & entry_row[b][head[b]])
                       | ({ROW_BITS{by_beat[b]}} & beat_row)
                       | ({ROW_BITS{by_gm[b]}} & gm_address);
    assign bank_entry[b] = head[b];
  end

  // a row that loses the port goes into the buffer
  assign push_valid = beat_push || (gm_row_request && |(gm_comp & gm_blocked));
  assign push_bank = row_comp;
  assign push_entry = tail[row_comp];

  // landings of the rows this command writes
  always_comb begin
    landing = '0;
    for (int b = 0; b < COMPONENTS; b++) begin
      if (by_buffer[b]) begin
        landing[entry_id[b][head[b]]] = 1'b1;
      end
    end
    if (|direct) begin
      landing[row_id] = 1'b1;
    end
    // A beat with the wrong tag lands as it is dropped.
    if (beat_valid && !beat_ok) begin
      landing[beat_id] = 1'b1;
    end
  end

  // buffer bookkeeping
  logic [COMPONENTS-1:0][DEPTH-1:0] entry_valid_next;

  for (genvar b = 0; b < COMPONENTS; b++) begin : g_buffer
    logic push;

    assign push = push_valid && (push_bank == 2'(b));

    always_ff @(posedge clk) begin
      if (reset) begin
        head[b] <= '0;
        tail[b] <= '0;
      end else begin
        if (by_buffer[b]) begin
          head[b] <= head[b] + 1'b1;
        end
        if (push) begin
          tail[b] <= tail[b] + 1'b1;
        end
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic fill;

      assign fill = push && (tail[b] == ENTRY_BITS'(e));
      assign entry_valid_next[b][e] = fill || entry_valid[b][e] && !(by_buffer[b] && (head[b] == ENTRY_BITS'(e)));

      always_ff @(posedge clk) begin
        if (reset) begin
          entry_valid[b][e] <= 1'b0;
        end else begin
          entry_valid[b][e] <= entry_valid_next[b][e];
        end
      end

      always_ff @(posedge clk) begin
        if (fill) begin
          entry_gm[b][e] <= !beat_valid;
          entry_row[b][e] <= beat_valid ? beat_row : gm_address;
          entry_id[b][e] <= row_id;
          entry_stamp[b][e] <= gm_row_stamp;
          entry_age[b][e] <= '0;
        end else if (entry_age[b][e] != AGE_BITS'(DRAIN_LIMIT)) begin
          entry_age[b][e] <= entry_age[b][e] + 1'b1;
        end
      end
    end

    // a row that has waited DRAIN_LIMIT cycles holds its bank
    always_comb begin
      drain_hold[b] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_valid[b][e] && (entry_age[b][e] == AGE_BITS'(DRAIN_LIMIT))) begin
          drain_hold[b] = 1'b1;
        end
      end
    end
  end

  // Occupancy and room for the next cycle. Room is worked out with and
  // without a beat taken at this edge, so that the texture handshake only
  // picks one of them. A beat with a wrong tag counts as taken here for one
  // cycle, which only holds rows back. A load row also leaves room for a
  // beat that may be taken at the next edge.
  logic [COMPONENTS-1:0] gm_room_next;

  for (genvar b = 0; b < COMPONENTS; b++) begin : g_occupancy
    logic [COUNT_BITS-1:0] written;
    logic [COUNT_BITS-1:0] claimed_idle;
    logic [COUNT_BITS-1:0] claimed_beat;

    assign written = occupancy[b]
                   + COUNT_BITS'(gm_row_grant && gm_comp[b])
                   - COUNT_BITS'(by_buffer[b] || direct[b]);
    assign room_idle[b] = (written < COUNT_BITS'(DEPTH));
    assign room_beat[b] = (written + COUNT_BITS'(expected[b]) < COUNT_BITS'(DEPTH));
    assign claimed_idle = written + COUNT_BITS'(reserve_idle[b]);
    assign claimed_beat = written + COUNT_BITS'(expected[b]) + COUNT_BITS'(reserve_beat[b]);
    assign gm_room_next[b] = accept ? (claimed_beat < COUNT_BITS'(DEPTH)) : (claimed_idle < COUNT_BITS'(DEPTH));

    always_ff @(posedge clk) begin
      if (reset) begin
        occupancy[b] <= '0;
      end else begin
        occupancy[b] <= written + COUNT_BITS'(accept_ok && expected[b]);
      end
    end
  end

  // port owners of the next cycle
  logic [COMPONENTS-1:0] free_next;
  logic [COMPONENTS-1:0] buffered_next;

  for (genvar b = 0; b < COMPONENTS; b++) begin : g_next
    assign buffered_next[b] = |entry_valid_next[b];
    assign free_next[b] = !read_next[b] && !result_next[b] && !buffered_next[b];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      by_read <= '0;
      by_result <= '0;
      by_buffer <= '0;
      by_beat <= '0;
      by_gm <= '0;
      beat_direct <= '0;
      beat_push <= 1'b0;
      gm_free <= '0;
      gm_blocked <= '0;
      gm_room <= '0;
    end else begin
      by_read <= read_next;
      by_result <= ~read_next & result_next;
      by_buffer <= ~read_next & ~result_next & buffered_next;
      by_beat <= accept ? free_next : '0;
      by_gm <= accept ? '0 : free_next;
      beat_direct <= accept_ok ? free_next & expected : '0;
      beat_push <= accept_ok && !(|(free_next & expected));
      gm_free <= accept ? '0 : free_next & gm_room_next;
      gm_blocked <= accept ? '0 : ~free_next & gm_room_next;
      gm_room <= accept ? '0 : gm_room_next;
    end
  end

  // group memory rows written by this command, for the load latency
  always_comb begin
    gm_written = 1'b0;
    gm_written_stamp = gm_row_stamp;
    for (int b = 0; b < COMPONENTS; b++) begin
      if (by_buffer[b] && entry_gm[b][head[b]]) begin
        gm_written = 1'b1;
        gm_written_stamp = entry_stamp[b][head[b]];
      end
    end
    // the row from the write register is the youngest
    if (|gm_direct) begin
      gm_written = 1'b1;
      gm_written_stamp = gm_row_stamp;
    end
  end

endmodule
