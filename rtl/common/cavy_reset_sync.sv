// Reset synchronizer: both assertion and release are taken on clock edges,
// so the domain's resets and port gating change together on one edge.
// test_mode hands the pin straight to the domain for scan, through a
// selector of kit cells (cavy_test_select). The two-flop
// synchronizer's output is offered for copies of the reset far from here,
// which load it on the same edges as the third flop. Copies taken from the
// first flop could resolve a metastable value apart and leave reset on
// different edges.
module cavy_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_next
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  cavy_test_select u_bypass (
    .test_mode  (test_mode),
    .test_value (~rst_n),
    .func_value (stage3),
    .selected   (reset)
  );

  assign reset_next = stage2;

endmodule
