// Group memory request registers for the four lanes of one slice
module cavy_gm_lane_request
  import cavy_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // first register, loaded from the slice's request rows
  input  logic load_first,
  input  logic [LANES_PER_SLICE-1:0][GM_ADDR_BITS-1:0] request_address,
  input  logic [LANES_PER_SLICE-1:0][DWORD-1:0] request_data,
  output logic [LANES_PER_SLICE-1:0][GM_ADDR_BITS-1:0] first_address,

  // second register, loaded when the word moves on to the grants
  input  logic load_second,
  input  logic [LANES_PER_SLICE-1:0] keep,
  output logic [LANES_PER_SLICE-1:0][GM_ADDR_BITS-1:0] second_address,
  output logic [LANES_PER_SLICE-1:0][DWORD-1:0] second_data,
  output logic [LANES_PER_SLICE-1:0] second_keep
);

  logic first_clock;
  logic second_clock;
  logic [LANES_PER_SLICE-1:0][DWORD-1:0] first_data;

  cavy_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (load_first),
    .scan_en   (scan_en),
    .gated_clk (first_clock)
  );

  cavy_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (load_second),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge first_clock) begin
    first_address <= request_address;
    first_data <= request_data;
  end

  always_ff @(posedge second_clock) begin
    second_address <= first_address;
    second_data <= first_data;
    second_keep <= keep;
  end

endmodule
