// Lanes granted on one group memory bank in the current round. Synthesis
// keeps each bank's decode as a module of its own, so that no gate of it is
// shared with another bank and the whole decode stands beside the bank.
module cavy_gm_bank_grant
  import cavy_pkg::*;
#(
  parameter int BANK = 0
)
(
  input  logic [LANES-1:0] round_lanes,
  input  logic [LANES-1:0][3:0] lane_bank,
  output logic [LANES-1:0] grant
);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      grant[lane] = round_lanes[lane] && lane_bank[lane] == 4'(BANK);
    end
  end

endmodule
