// Group memory grants. A word waits in the first lane request register until
// the second one is free. It moves there with the lanes compared pairwise,
// and from the next cycle it is served from its pending-lane mask on these
// registered comparisons. In each round a bank takes the row of its lowest
// pending lane together with every pending lane on that row, so rows of one
// bank are served in lane order, one a cycle. The round is registered here
// as a lane mask, and each bank decodes its own lanes from it. No round is
// made while a finished load row waits for the sequencer. Whether a word can
// move to the second register is registered a cycle ahead, in a copy for
// each part of the strip that acts on it.
module cavy_gm_grant
  import cavy_pkg::*;
#(
  parameter int TARGET_BITS = 15
)
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // words into the first register
  input  logic issue_valid,
  input  logic issue_store,
  input  logic issue_malformed,
  input  logic [TARGET_BITS-1:0] issue_target,
  input  logic window_start,
  input  logic window_write,
  output logic load_first,
  output logic malformed_done,

  // lane addresses of the first register, and the dword half of the second
  input  logic [LANES-1:0][GM_ADDR_BITS-1:0] first_address,
  output logic load_second,
  input  logic [LANES-1:0] second_half,
  output logic [LANES-1:0][1:0] lane_keep,

  // return side
  input  logic hold_next,
  input  logic [LANES-1:0] replay,
  input  logic replaying,

  // round granted at the last edge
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
  logic hold;
  logic hold_pairs;
  logic hold_second;
  logic ready;
  logic ready_pairs;
  logic ready_second;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] write_wait;

  logic transfer;
  logic transfer_pairs;
  logic ready_next;
  logic first_valid_next;
  logic first_malformed_next;
  logic pair_clock;
  logic [LANES-1:0] first_lanes;
  logic [LANES-1:0][LANES-1:0] first_same_bank;
  logic [LANES-1:0][LANES-1:0] first_same_row;
  logic [LANES-1:0][LANES-1:0] second_same_bank;
  logic [LANES-1:0][LANES-1:0] second_same_row;

  logic [LANES-1:0] available;
  logic [LANES-1:0] leader;
  logic [LANES-1:0] served;
  logic [LANES-1:0] granted;
  logic [LANES-1:0] remaining;
  logic [LANES-1:0] bank_led;
  logic [LANES-1:0] write_wait_next;
  logic [LANES-1:0] pending_next;
  logic [LANES-1:0] second_lanes;
  logic [LANES-1:0] keep;
  logic conflict;
  logic clears;
  logic granting;

  // The second register is empty in the transfer cycle, so no round is made
  // in it. This also keeps a load's round off the cycle after another load's
  // last round, whose row is then still offered. The word of a store's last
  // round stays for the cycle in which those lanes broadcast their high data
  // bits from the second register. All but the hold of the return side is
  // known a cycle ahead, and each copy of the registered part meets a copy
  // of the hold beside the logic it enables.
  assign first_valid_next = load_first || (first_valid && !(transfer || malformed_done));
  assign first_malformed_next = load_first ? issue_malformed && !window_start : first_malformed;
  assign ready_next = first_valid_next && !first_malformed_next && !transfer && clears && !replaying
                   && !(second_store && granting);

  assign transfer = ready && !hold;
  assign transfer_pairs = ready_pairs && !hold_pairs;
  assign load_second = ready_second && !hold_second;
  assign first_lanes = first_window ? LANES'(1) : '1;

  assign load_first = issue_valid || window_start;
  assign malformed_done = first_valid && first_malformed;

  // lane pairs of the first register, indexed [upper][lower]
  always_comb begin
    first_same_bank = '0;
    first_same_row = '0;
    for (int upper = 1; upper < LANES; upper++) begin
      for (int lower = 0; lower < upper; lower++) begin
        first_same_bank[upper][lower] = first_address[upper][3:0] == first_address[lower][3:0];
        first_same_row[upper][lower] = first_same_bank[upper][lower] && first_address[upper][12:5] == first_address[lower][12:5];
      end
    end
  end

  // word fields and comparisons move together
  cavy_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (transfer_pairs),
    .scan_en   (scan_en),
    .gated_clk (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    second_store <= first_store;
    second_window <= first_window;
    second_target <= first_target;
    for (int upper = 1; upper < LANES; upper++) begin
      for (int lower = 0; lower < upper; lower++) begin
        second_same_bank[upper][lower] <= first_same_bank[upper][lower];
        second_same_row[upper][lower] <= first_same_row[upper][lower];
      end
    end
  end

  // The highest lane wins a dword of a store. This is worked out in the cycle
  // after the word moves to the second register and registered with the half
  // that the lane writes, so it is ready for the store data select, which is
  // no earlier than the cycle after the first round.
  assign second_lanes = second_window ? LANES'(1) : '1;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      keep[lane] = 1'b1;
      for (int upper = lane + 1; upper < LANES; upper++) begin
        if (second_lanes[upper] && second_same_row[upper][lane] && second_half[upper] == second_half[lane]) begin
          keep[lane] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_keep[lane] <= {keep[lane] && second_half[lane], keep[lane] && !second_half[lane]};
    end
  end

  // Lanes left on a bank that took a store row wait one round. A row taken
  // then would read the SRAM as the first one is written back, and would
  // reload the bank's store registers before that write. The hold of the
  // return side is applied to the round's result, not here, to keep it out
  // of the lane priority.
  assign available = pending & ~write_wait;

  // lowest available lane of each bank
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      leader[lane] = available[lane];
      for (int lower = 0; lower < lane; lower++) begin
        if (available[lower] && second_same_bank[lane][lower]) begin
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
        if (leader[lower] && second_same_row[lane][lower] && available[lane]) begin
          served[lane] = 1'b1;
        end
      end
    end
  end

  // A leader is the lowest pending lane of its bank, so the lanes it leaves
  // on its bank lie above it.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      bank_led[lane] = 1'b0;
      for (int lower = 0; lower < lane; lower++) begin
        if (leader[lower] && second_same_bank[lane][lower]) begin
          bank_led[lane] = 1'b1;
        end
      end
    end
  end

  assign granted = served & {LANES{!hold}};
  assign write_wait_next = bank_led & {LANES{second_store && !hold}};
  assign remaining = pending & ~granted;
  assign pending_next = remaining | replay | (first_lanes & {LANES{transfer}});

  // Whether the round serves every pending lane, and whether it serves any,
  // straight from the registers rather than through the lane priority above.
  // The round clears the word when no pending lane waits for a store write
  // and no two pending lanes hit different rows of one bank.
  always_comb begin
    conflict = 1'b0;
    for (int upper = 1; upper < LANES; upper++) begin
      for (int lower = 0; lower < upper; lower++) begin
        if (pending[upper] && pending[lower] && second_same_bank[upper][lower] && !second_same_row[upper][lower]) begin
          conflict = 1'b1;
        end
      end
    end
  end

  assign clears = pending == '0 || (!hold && (pending & write_wait) == '0 && !conflict);
  assign granting = !hold && available != '0;

  // word and round state, with copies of the return side's hold
  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b0;
      ready <= 1'b0;
      first_valid <= 1'b0;
      pending <= '0;
      write_wait <= '0;
      round_valid <= 1'b0;
      round_lanes <= '0;
    end else begin
      hold <= hold_next;
      ready <= ready_next;
      first_valid <= first_valid_next;
      pending <= pending_next;
      write_wait <= write_wait_next;
      round_valid <= granting;
      round_lanes <= granted;
    end
  end

  // The copies for the clock gates are not reset, since they only open the
  // clocks of data registers, and the reset net spans the strip.
  always_ff @(posedge clk) begin
    hold_pairs <= hold_next;
    hold_second <= hold_next;
    ready_pairs <= ready_next;
    ready_second <= ready_next;
  end

  // word fields
  always_ff @(posedge clk) begin
    if (load_first) begin
      first_store <= window_start ? window_write : issue_store;
      first_window <= window_start;
      first_target <= issue_target;
    end
    first_malformed <= first_malformed_next;
    round_store <= second_store;
    round_window <= second_window;
    round_last <= clears;
    round_target <= second_target;
  end

endmodule
