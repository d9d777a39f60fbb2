// Group memory return, one SRAM pair's link of every lane's chain
module cavy_gm_return_pair
  import cavy_pkg::*;
(
  // dwords 4p to 4p+3 of the read data
  input  logic [3:0][DWORD-1:0] pair_dwords,
  input  logic [LANES-1:0][3:0] take,

  input  logic [LANES-1:0][DWORD-1:0] chain_in,
  output logic [LANES-1:0][DWORD-1:0] chain_out
);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      chain_out[lane] = chain_in[lane];
      for (int dword = 0; dword < 4; dword++) begin
        chain_out[lane] |= pair_dwords[dword] & {DWORD{take[lane][dword]}};
      end
    end
  end

endmodule
