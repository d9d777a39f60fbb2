// The group memory holds 32 KB in 16 dword-interleaved banks. A word's lane
// requests are registered above each slice, compared pairwise as the word
// moves to the second register in the strip, granted in rounds, read (or
// read, merged and written back for a store) and returned to the sequencer
// as one register row. From the second register each lane broadcasts its
// address with the low store data bits, and the high bits on the same wires
// in the cycle after its own store round. Words complete in issue order,
// and the register window runs as a one-lane word while the sequencer holds
// both credits.
module cavy_group_memory
  import cavy_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // words from the sequencer, valid with their request rows
  input  logic gm_issue_valid,
  input  logic gm_issue_store,
  input  logic gm_issue_malformed,
  input  logic [2:0] gm_issue_wave,
  input  logic [4:0] gm_issue_reg,
  input  logic [1:0] gm_issue_comp,
  input  logic [$clog2(WRITE_IDS)-1:0] gm_issue_write_id,
  output logic gm_credit_return,

  // request rows from the slices, slice s lane l at [128 s + 32 l +: 32]
  input  logic [SLICES*SLICE_ROW_BITS-1:0] gm_req_addr,
  input  logic [SLICES*SLICE_ROW_BITS-1:0] gm_req_data,

  // register window
  output logic gm_window_request,
  input  logic gm_window_grant,
  output logic gm_window_done,
  input  logic win_valid,
  input  logic win_write,
  input  logic [GM_ADDR_BITS-1:0] win_dword,
  input  logic [DWORD-1:0] win_wdata,
  output logic win_ack,
  output logic [DWORD-1:0] win_rdata,

  // completed load rows, lane l at [32 l +: 32]
  output logic gm_row_request,
  output logic [2:0] gm_row_wave,
  output logic [4:0] gm_row_reg,
  output logic [1:0] gm_row_comp,
  output logic [$clog2(WRITE_IDS)-1:0] gm_row_write_id,
  output logic [LANES*DWORD-1:0] gm_row_data,
  input  logic gm_row_grant
);

  localparam int TARGET_BITS = 10 + $clog2(WRITE_IDS);

  logic window_start;
  logic window_done;
  logic load_first;
  logic load_second;
  logic malformed_done;
  logic store_done;
  logic load_done;
  logic hold_next;
  logic [LANES-1:0] replay;
  logic replaying;
  logic [LANES-1:0][GM_ADDR_BITS-1:0] request_address;
  logic [LANES-1:0][DWORD-1:0] request_data;
  logic [LANES-1:0][GM_ADDR_BITS-1:0] first_address;
  logic [LANES-1:0][DWORD-1:0] first_data;
  logic second_clock;
  logic [LANES-1:0][GM_ADDR_BITS-1:0] second_address;
  logic [LANES-1:0][DWORD-1:0] second_data;
  logic [LANES-1:0] second_high;
  logic [LANES-1:0][GM_BROADCAST_BITS-1:0] lane_broadcast;
  logic [LANES-1:0][4:0] lane_select;
  logic [LANES-1:0] second_half;
  logic [LANES-1:0][1:0] lane_keep;
  logic [GM_BANKS-1:0][2*DWORD-1:0] bank_data;
  logic round_valid;
  logic round_store;
  logic round_window;
  logic round_last;
  logic [LANES-1:0] round_lanes;
  logic [TARGET_BITS-1:0] round_target;
  logic [TARGET_BITS-1:0] row_target;
  logic [2:0] credit_total;
  logic [1:0] credits_owed;

  // request rows, with the window access on lane 0
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request_address[lane] = gm_req_addr[DWORD*lane +: GM_ADDR_BITS];
      request_data[lane] = gm_req_data[DWORD*lane +: DWORD];
    end
    request_address[0] = window_start ? win_dword : request_address[0];
    request_data[0] = window_start ? win_wdata : request_data[0];
  end

  // lane request registers, one instance above each slice
  cavy_gm_lane_request u_lane_request0 (
    .clk             (clk),
    .scan_en         (scan_en),
    .load_first      (load_first),
    .request_address (request_address[3:0]),
    .request_data    (request_data[3:0]),
    .first_address   (first_address[3:0]),
    .first_data      (first_data[3:0])
  );

  cavy_gm_lane_request u_lane_request1 (
    .clk             (clk),
    .scan_en         (scan_en),
    .load_first      (load_first),
    .request_address (request_address[7:4]),
    .request_data    (request_data[7:4]),
    .first_address   (first_address[7:4]),
    .first_data      (first_data[7:4])
  );

  cavy_gm_lane_request u_lane_request2 (
    .clk             (clk),
    .scan_en         (scan_en),
    .load_first      (load_first),
    .request_address (request_address[11:8]),
    .request_data    (request_data[11:8]),
    .first_address   (first_address[11:8]),
    .first_data      (first_data[11:8])
  );

  cavy_gm_lane_request u_lane_request3 (
    .clk             (clk),
    .scan_en         (scan_en),
    .load_first      (load_first),
    .request_address (request_address[15:12]),
    .request_data    (request_data[15:12]),
    .first_address   (first_address[15:12]),
    .first_data      (first_data[15:12])
  );

  // The second request register is left to the placer, which puts it
  // between the banks it feeds rather than above a slice.
  cavy_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (load_second),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_address <= first_address;
    second_data <= first_data;
  end

  // Lane broadcast to the banks and the return selects. The high flags are
  // not reset, since the reset clears the round mask and with it the flags
  // an edge later, and nothing reads a lane's broadcast outside its round.
  always_ff @(posedge clk) begin
    second_high <= round_lanes & {LANES{round_store}};
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (second_high[lane]) begin
        lane_broadcast[lane] = GM_BROADCAST_BITS'(second_data[lane][DWORD-1:GM_LOW_DATA_BITS]);
      end else begin
        lane_broadcast[lane] = {second_data[lane][GM_LOW_DATA_BITS-1:0], second_address[lane]};
      end
    end
  end

  cavy_gm_window u_window (
    .clk            (clk),
    .reset          (reset),
    .win_valid      (win_valid),
    .window_done    (window_done),
    .window_request (gm_window_request),
    .window_grant   (gm_window_grant),
    .window_start   (window_start)
  );

  cavy_gm_grant #(
    .TARGET_BITS (TARGET_BITS)
  ) u_grant (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .issue_valid     (gm_issue_valid),
    .issue_store     (gm_issue_store),
    .issue_malformed (gm_issue_malformed),
    .issue_target    ({gm_issue_wave, gm_issue_reg, gm_issue_comp, gm_issue_write_id}),
    .window_start    (window_start),
    .window_write    (win_write),
    .load_first      (load_first),
    .malformed_done  (malformed_done),
    .first_address   (first_address),
    .load_second     (load_second),
    .second_half     (second_half),
    .lane_keep       (lane_keep),
    .hold_next       (hold_next),
    .replay          (replay),
    .replaying       (replaying),
    .round_valid     (round_valid),
    .round_store     (round_store),
    .round_window    (round_window),
    .round_last      (round_last),
    .round_lanes     (round_lanes),
    .round_target    (round_target)
  );

  cavy_gm_banks u_banks (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .round_lanes    (round_lanes),
    .round_store    (round_store),
    .lane_broadcast (lane_broadcast),
    .lane_keep      (lane_keep),
    .bank_data      (bank_data)
  );

  // Crossbar index of each lane's dword: bank, then half. The return selects
  // take it from the broadcast, so no other address wires cross the strip.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_select[lane] = {lane_broadcast[lane][3:0], lane_broadcast[lane][4]};
      second_half[lane] = second_address[lane][4];
    end
  end

  cavy_gm_return #(
    .TARGET_BITS (TARGET_BITS)
  ) u_return (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .round_valid  (round_valid),
    .round_store  (round_store),
    .round_window (round_window),
    .round_last   (round_last),
    .round_lanes  (round_lanes),
    .round_target (round_target),
    .lane_select  (lane_select),
    .bank_dwords  (bank_data),
    .hold_next    (hold_next),
    .replay       (replay),
    .replaying    (replaying),
    .store_done   (store_done),
    .load_done    (load_done),
    .window_done  (window_done),
    .window_rdata (win_rdata),
    .row_request  (gm_row_request),
    .row_target   (row_target),
    .row_data     (gm_row_data),
    .row_grant    (gm_row_grant)
  );

  assign {gm_row_wave, gm_row_reg, gm_row_comp, gm_row_write_id} = row_target;
  assign win_ack = window_done;
  assign gm_window_done = window_done;

  // Up to two words can finish at one edge, so finished words are counted
  // and their credits handed back one a cycle.
  assign credit_total = 3'(credits_owed) + 3'(malformed_done) + 3'(store_done) + 3'(load_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= '0;
      gm_credit_return <= 1'b0;
    end else begin
      credits_owed <= 2'(credit_total - 3'(credit_total != '0));
      gm_credit_return <= credit_total != '0;
    end
  end

endmodule
