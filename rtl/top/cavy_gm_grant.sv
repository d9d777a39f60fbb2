// Group memory grants. A word waits in the first lane request register until
// the second one is free, moves there with its first round of grants and is
// then served from its pending-lane mask. In each round a bank takes the row
// of its lowest pending lane together with every pending lane on that row, so
// rows of one bank are served in lane order, one a cycle. No grant is made
// while a finished load row waits for the sequencer.
module cavy_gm_grant
  import cavy_pkg::*;
#(
  parameter int TARGET_BITS = 15
)
(
  input  logic clk,
  input  logic reset,

  // words into the first register
  input  logic issue_valid,
  input  logic issue_store,
  input  logic issue_malformed,
  input  logic [TARGET_BITS-1:0] issue_target,
  input  logic window_start,
  input  logic window_write,
  output logic load_first,
  output logic malformed_done,

  // lane addresses of both registers
  input  logic [LANES-1:0][GM_ADDR_BITS-1:0] first_address,
  input  logic [LANES-1:0][GM_ADDR_BITS-1:0] second_address,
  output logic load_second,
  output logic [LANES-1:0] keep,

  // return side
  input  logic hold,
  input  logic [LANES-1:0] replay,

  // round granted at the last edge
  output logic [GM_BANKS-1:0][LANES-1:0] grant,
  output logic round_valid,
  output logic round_store,
  output logic round_window,
  output logic round_last,
  output logic [LANES-1:0] round_lanes,
  output logic [TARGET_BITS-1:0] round_target
);

  logic first_valid;
  logic first_store;
  logic first_window;
  logic first_malformed;
  logic [TARGET_BITS-1:0] first_target;
  logic second_store;
  logic second_window;
  logic [TARGET_BITS-1:0] second_target;
  logic [LANES-1:0] pending;
  logic from_second;
  logic [GM_BANKS-1:0] write_busy;

  logic transfer;
  logic load_tail;
  logic store_tail;
  logic word_store;
  logic word_window;
  logic [TARGET_BITS-1:0] word_target;
  logic [LANES-1:0] first_lanes;
  logic [LANES-1:0] request_lanes;
  logic [LANES-1:0][GM_ADDR_BITS-1:0] address;
  logic [LANES-1:0] available;
  logic [LANES-1:0][LANES-1:0] same_bank;
  logic [LANES-1:0][LANES-1:0] same_row;
  logic [LANES-1:0][LANES-1:0] same_dword;
  logic [LANES-1:0] leader;
  logic [LANES-1:0] served;
  logic [LANES-1:0] remaining;
  logic [LANES-1:0] pending_next;
  logic [GM_BANKS-1:0][LANES-1:0] grant_next;
  logic [GM_BANKS-1:0] bank_served;

  // The round after a load's last round would reach the return registers
  // while the row is still offered, so a load is not granted in it. The word
  // of a store's last round stays for the cycle in which its data is merged.
  assign load_tail = round_valid && round_last && !round_store;
  assign store_tail = round_valid && round_store;

  // request source
  assign transfer = !from_second && first_valid && !first_malformed && !hold && !store_tail;
  assign first_lanes = first_window ? LANES'(1) : '1;
  assign request_lanes = from_second ? pending : (transfer ? first_lanes : '0);
  assign word_store = from_second ? second_store : first_store;
  assign word_window = from_second ? second_window : first_window;
  assign word_target = from_second ? second_target : first_target;

  assign load_first = issue_valid || window_start;
  assign load_second = transfer;
  assign malformed_done = first_valid && first_malformed;

  // A bank whose store read was granted last edge writes in the cycle this
  // round would access it, so its lanes wait one more round.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      address[lane] = from_second ? second_address[lane] : first_address[lane];
      available[lane] = request_lanes[lane] && !hold && !(load_tail && !word_store) && !write_busy[address[lane][3:0]];
    end
  end

  // lane pairs, indexed [upper][lower]
  always_comb begin
    same_bank = '0;
    same_row = '0;
    same_dword = '0;
    for (int upper = 1; upper < LANES; upper++) begin
      for (int lower = 0; lower < upper; lower++) begin
        same_bank[upper][lower] = address[upper][3:0] == address[lower][3:0];
        same_row[upper][lower] = same_bank[upper][lower] && address[upper][12:5] == address[lower][12:5];
        same_dword[upper][lower] = same_row[upper][lower] && address[upper][4] == address[lower][4];
      end
    end
  end

  // lowest available lane of each bank
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      leader[lane] = available[lane];
      for (int lower = 0; lower < lane; lower++) begin
        if (available[lower] && same_bank[lane][lower]) begin
          leader[lane] = 1'b0;
        end
      end
    end
  end

  // lanes on their leader's row
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      served[lane] = leader[lane];
      for (int lower = 0; lower < lane; lower++) begin
        if (leader[lower] && same_row[lane][lower] && available[lane]) begin
          served[lane] = 1'b1;
        end
      end
    end
  end

  // highest lane wins a dword of a store
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      keep[lane] = 1'b1;
      for (int upper = lane + 1; upper < LANES; upper++) begin
        if (first_lanes[upper] && same_dword[upper][lane]) begin
          keep[lane] = 1'b0;
        end
      end
    end
  end

  // A bank is served exactly when one of its lanes leads.
  always_comb begin
    for (int bank = 0; bank < GM_BANKS; bank++) begin
      bank_served[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        grant_next[bank][lane] = served[lane] && address[lane][3:0] == 4'(bank);
        bank_served[bank] |= leader[lane] && address[lane][3:0] == 4'(bank);
      end
    end
  end

  assign remaining = request_lanes & ~served;
  assign pending_next = remaining | replay;

  // word and round state
  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      pending <= '0;
      from_second <= 1'b0;
      write_busy <= '0;
      grant <= '0;
      round_valid <= 1'b0;
      round_lanes <= '0;
    end else begin
      if (load_first) begin
        first_valid <= 1'b1;
      end else if (transfer || malformed_done) begin
        first_valid <= 1'b0;
      end
      pending <= pending_next;
      from_second <= |pending_next;
      write_busy <= bank_served & {GM_BANKS{word_store}};
      grant <= grant_next;
      round_valid <= |served;
      round_lanes <= served;
    end
  end

  // word fields
  always_ff @(posedge clk) begin
    if (load_first) begin
      first_store <= window_start ? window_write : issue_store;
      first_window <= window_start;
      first_malformed <= issue_malformed && !window_start;
      first_target <= issue_target;
    end
    if (transfer) begin
      second_store <= first_store;
      second_window <= first_window;
      second_target <= first_target;
    end
    round_store <= word_store;
    round_window <= word_window;
    round_last <= remaining == '0;
    round_target <= word_target;
  end

endmodule
