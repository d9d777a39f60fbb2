// Group memory return. Each lane's dword is gathered by two chains through
// the eight SRAM pairs of the strip, one running east from pair 0 and one
// running west from pair 7, which meet above the lane's slice, and each chain
// loads its own return register of the lane. Once the whole row of the load
// has arrived, it is offered to the sequencer from these registers, and load
// lanes that arrive while a refused row waits there are handed back to the
// grants to be read again.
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

  localparam int PAIRS = GM_BANKS / 2;

  logic read_valid;
  logic read_store;
  logic read_window;
  logic read_last;
  logic [LANES-1:0] read_lanes;
  logic [TARGET_BITS-1:0] read_target;
  logic [LANES-1:0][4:0] read_select;
  logic [LANES-1:0] read_east;

  logic hold;
  logic read_load;
  logic complete;
  logic window_read;
  logic [LANES-1:0] arriving;
  logic [LANES-1:0] collected;
  logic [LANES-1:0][1:0][DWORD-1:0] lane_dword;
  logic [PAIRS-1:0][LANES-1:0][DWORD-1:0] chain_in;
  logic [PAIRS-1:0][LANES-1:0][DWORD-1:0] chain_out;

  // Pair at which each slice's east chain ends, from the floorplan. The
  // pairs below it form the west chain, so both chains end at a pair centred
  // over the slice or within 12 um of its edge.
  function automatic int east_end(int lane);
    return 2 * (lane / LANES_PER_SLICE);
  endfunction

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

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_east[lane] = read_select[lane][4:2] >= 3'(east_end(lane));
    end
  end

  // Return chains, one link in each pair. Synthesis keeps every pair as its
  // own level so that the chain is not rebalanced into a tree, and the
  // placer can put each link beside its SRAMs.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (pair < east_end(lane)) begin : g_west
        if (pair == 0) begin : g_first
          assign chain_in[pair][lane] = '0;
        end else begin : g_next
          assign chain_in[pair][lane] = chain_out[pair-1][lane];
        end
      end else begin : g_east
        if (pair == PAIRS - 1) begin : g_first
          assign chain_in[pair][lane] = '0;
        end else begin : g_next
          assign chain_in[pair][lane] = chain_out[pair+1][lane];
        end
      end
    end

    cavy_gm_return_pair #(
      .PAIR (pair)
    ) u_pair (
      .clk         (clk),
      .lane_select (lane_select),
      .pair_dwords (bank_dwords[4*pair +: 4]),
      .chain_in    (chain_in[pair]),
      .chain_out   (chain_out[pair])
    );
  end

  // chain ends
  for (genvar lane = 0; lane < LANES; lane++) begin : g_end
    if (east_end(lane) == 0) begin : g_no_west
      assign lane_dword[lane][0] = '0;
    end else begin : g_west
      assign lane_dword[lane][0] = chain_out[east_end(lane)-1][lane];
    end
    assign lane_dword[lane][1] = chain_out[east_end(lane)][lane];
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

  // The hold flag has a copy for the grants and one for the sequencer
  // (row_request), since each of them spans a different part of the die.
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

  // Return registers, one gate for each lane and chain. A flag beside the row
  // data tells which chain holds the lane's dword.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic east_clock;
    logic [DWORD-1:0] east_data;

    cavy_clock_gate u_east_gate (
      .clk       (clk),
      .enable    (arriving[lane] && read_east[lane]),
      .scan_en   (scan_en),
      .gated_clk (east_clock)
    );

    always_ff @(posedge east_clock) begin
      east_data <= lane_dword[lane][1];
    end

    // The lanes of slice 0 have no pair to their west, so only the east
    // chain returns to them.
    if (east_end(lane) == 0) begin : g_east_only
      assign row_data[DWORD*lane +: DWORD] = east_data;
    end else begin : g_west
      logic east;
      logic west_clock;
      logic [DWORD-1:0] west_data;

      cavy_clock_gate u_west_gate (
        .clk       (clk),
        .enable    (arriving[lane] && !read_east[lane]),
        .scan_en   (scan_en),
        .gated_clk (west_clock)
      );

      always_ff @(posedge west_clock) begin
        west_data <= lane_dword[lane][0];
      end

      always_ff @(posedge clk) begin
        if (arriving[lane]) begin
          east <= read_east[lane];
        end
      end

      assign row_data[DWORD*lane +: DWORD] = east ? east_data : west_data;
    end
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
