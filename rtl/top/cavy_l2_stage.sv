// One clk_fabric register stage of the L2 pass-through
module cavy_l2_stage
  import cavy_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [L2_BITS-1:0] data_in,
  output logic [L2_BITS-1:0] data_out
);

  always_ff @(posedge clk) begin
    if (reset) begin
      data_out <= '0;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
