// Reset synchronizer: both assertion and release are taken on clock edges,
// so the domain's resets and port gating change together on one edge.
// test_mode hands the pin straight to the domain for scan. The first stage
// is offered for copies of the reset far from the synchronizer, which load
// it on the same edges as the second stage.
module cavy_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_next
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  assign reset = test_mode ? ~rst_n : stage2;
  assign reset_next = stage1;

endmodule
