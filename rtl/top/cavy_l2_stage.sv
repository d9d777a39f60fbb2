// One clk_fabric register stage of the L2 pass-through, cleared in groups
module cavy_l2_stage
  import cavy_pkg::*;
#(
  parameter int GROUPS = 1
) (
  input  logic clk,
  input  logic [GROUPS-1:0] reset,
  input  logic [L2_BITS-1:0] data_in,
  output logic [L2_BITS-1:0] data_out
);

  localparam int GROUP_BITS = L2_BITS / GROUPS;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (reset[group]) begin
        data_out[GROUP_BITS*group +: GROUP_BITS] <= '0;
      end else begin
        data_out[GROUP_BITS*group +: GROUP_BITS] <= data_in[GROUP_BITS*group +: GROUP_BITS];
      end
    end
  end

endmodule
