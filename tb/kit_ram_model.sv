// Behavioural stand-in for simulation of the kit's 256x64 SRAM macro
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // The kit's own simulation model ORs new data into the row, so it cannot
  // stand in for a rewritten row. Here a write replaces the row and, as in
  // the kit's model, the read port returns the old contents.
  always_ff @(posedge clk)
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) memory[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end

endmodule
