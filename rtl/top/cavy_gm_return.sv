// Group memory return. The return crossbar gives each lane of a round its
// dword from the bank read data, and the lane's return register keeps it
// until the whole row of the load has arrived. Each lane has one return
// register for the western eight banks and one for the eastern eight, so the
// crossbar gathers from only eight banks in the SRAM cycle. The row is then
// offered to the sequencer from these registers. While a refused row waits
// there, load lanes that arrive are dropped and handed back to the grants to
// be read again. The hold flag has a copy for the grants and one for the
// sequencer, since each of them spans a different part of the die.
module cavy_gm_return
  import cavy_pkg::*;
#(
  parameter int TARGET_BITS = 15
)
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // round granted at the last edge
  input  logic round_valid,
  input  logic round_store,
  input  logic round_window,
  input  logic round_last,
  input  logic [LANES-1:0] round_lanes,
  input  logic [TARGET_BITS-1:0] round_target,
  input  logic [LANES-1:0][4:0] lane_select,

  // bank read data, dword {bank, half}
  input  logic [2*GM_BANKS-1:0][DWORD-1:0] bank_dwords,

  // back to the grants
  output logic hold_next,
  output logic [LANES-1:0] replay,
  output logic replaying,

  // finished words
  output logic store_done,
  output logic load_done,
  output logic window_done,
  output logic [DWORD-1:0] window_rdata,

  // rows to the sequencer
  output logic row_request,
  output logic [TARGET_BITS-1:0] row_target,
  output logic [LANES*DWORD-1:0] row_data,
  input  logic row_grant
);

  logic read_valid;
  logic read_store;
  logic read_window;
  logic read_last;
  logic [LANES-1:0] read_lanes;
  logic [TARGET_BITS-1:0] read_target;
  logic [LANES-1:0][4:0] read_select;
  logic [LANES-1:0][2*GM_BANKS-1:0] take;
  logic [LANES-1:0] read_east;

  logic hold;
  logic read_load;
  logic complete;
  logic window_read;
  logic [LANES-1:0] arriving;
  logic [LANES-1:0] collected;
  logic [LANES-1:0][1:0][DWORD-1:0] lane_dword;

  // round beside the bank read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_lanes <= '0;
    end else begin
      read_valid <= round_valid;
      read_lanes <= round_lanes;
    end
  end

  always_ff @(posedge clk) begin
    read_store <= round_store;
    read_window <= round_window;
    read_last <= round_last;
    read_target <= round_target;
    read_select <= lane_select;
  end

  // Return crossbar, as an AND for each lane at every dword and an OR along
  // each side of the strip. The SRAM outputs are weak, so each drives only
  // gates that can stand beside it.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_dword[lane] = '0;
      read_east[lane] = read_select[lane][4];
      for (int dword = 0; dword < 2 * GM_BANKS; dword++) begin
        take[lane][dword] = read_select[lane] == 5'(dword);
        lane_dword[lane][dword / GM_BANKS] |= bank_dwords[dword] & {DWORD{take[lane][dword]}};
      end
    end
  end

  assign read_load = read_valid && !read_store && !read_window;
  assign arriving = read_lanes & {LANES{(read_load && !hold) || (read_window && !read_store)}};
  assign replay = read_lanes & {LANES{read_load && hold}};
  assign replaying = read_load && hold;
  assign complete = read_load && !hold && (collected | read_lanes) == '1;

  assign store_done = read_valid && read_store && !read_window && read_last;
  assign load_done = hold && row_grant;

  // row held for the sequencer
  always_comb begin
    if (load_done) begin
      hold_next = 1'b0;
    end else if (complete) begin
      hold_next = 1'b1;
    end else begin
      hold_next = hold;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b0;
      row_request <= 1'b0;
    end else begin
      hold <= hold_next;
      row_request <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || load_done || complete) begin
      collected <= '0;
    end else begin
      collected <= collected | arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      row_target <= read_target;
    end
  end

  // Return registers, one gate for each lane and side of the strip. A flag
  // beside the row data tells which side holds the lane's dword.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic east;
    logic [1:0] side_clock;
    logic [1:0][DWORD-1:0] data;

    for (genvar side = 0; side < 2; side++) begin : g_side
      cavy_clock_gate u_return_gate (
        .clk       (clk),
        .enable    (arriving[lane] && (read_east[lane] == 1'(side))),
        .scan_en   (scan_en),
        .gated_clk (side_clock[side])
      );

      always_ff @(posedge side_clock[side]) begin
        data[side] <= lane_dword[lane][side];
      end
    end

    always_ff @(posedge clk) begin
      if (arriving[lane]) begin
        east <= read_east[lane];
      end
    end

    assign row_data[DWORD*lane +: DWORD] = east ? data[1] : data[0];
  end

  // window completion
  always_ff @(posedge clk) begin
    if (reset) begin
      window_done <= 1'b0;
      window_read <= 1'b0;
    end else begin
      window_done <= read_valid && read_window;
      window_read <= read_valid && read_window && !read_store;
    end
  end

  assign window_rdata = row_data[DWORD-1:0] & {DWORD{window_read}};

endmodule
