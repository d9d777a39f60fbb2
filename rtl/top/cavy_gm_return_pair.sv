// Group memory return, one SRAM pair's link of every lane's chain. The pair
// decodes the lanes' selects into take registers of its own, inside this
// module, so that synthesis cannot share the decode with another pair and
// every gate of it stands beside the pair's SRAMs.
module cavy_gm_return_pair
  import cavy_pkg::*;
#(
  parameter int PAIR = 0
)
(
  input  logic clk,

  // each lane's crossbar index, bank then half
  input  logic [LANES-1:0][4:0] lane_select,

  // dwords 4p to 4p+3 of the read data
  input  logic [3:0][DWORD-1:0] pair_dwords,

  input  logic [LANES-1:0][DWORD-1:0] chain_in,
  output logic [LANES-1:0][DWORD-1:0] chain_out
);

  logic [LANES-1:0][3:0] take;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int dword = 0; dword < 4; dword++) begin
        take[lane][dword] <= lane_select[lane] == 5'(4 * PAIR + dword);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      chain_out[lane] = chain_in[lane];
      for (int dword = 0; dword < 4; dword++) begin
        chain_out[lane] |= pair_dwords[dword] & {DWORD{take[lane][dword]}};
      end
    end
  end

endmodule
