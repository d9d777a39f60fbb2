// Group memory request register for the four lanes of one slice
module cavy_gm_lane_request
  import cavy_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // loaded from the slice's request rows
  input  logic load_first,
  input  logic [LANES_PER_SLICE-1:0][GM_ADDR_BITS-1:0] request_address,
  input  logic [LANES_PER_SLICE-1:0][DWORD-1:0] request_data,
  output logic [LANES_PER_SLICE-1:0][GM_ADDR_BITS-1:0] first_address,
  output logic [LANES_PER_SLICE-1:0][DWORD-1:0] first_data
);

  logic first_clock;

  cavy_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (load_first),
    .scan_en   (scan_en),
    .gated_clk (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_address <= request_address;
    first_data <= request_data;
  end

endmodule
