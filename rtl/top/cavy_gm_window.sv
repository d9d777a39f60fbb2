// Group memory window: one register port access at a time
module cavy_gm_window (
  input  logic clk,
  input  logic reset,
  input  logic win_valid,
  input  logic window_done,
  output logic window_request,
  input  logic window_grant,
  output logic window_start
);

  logic requesting;
  logic running;

  assign window_request = requesting;
  assign window_start = requesting && window_grant;

  // The access is still valid in the cycle of its acknowledge, so a new
  // request waits for the cycle after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      requesting <= 1'b0;
      running <= 1'b0;
    end else begin
      if (window_start) begin
        requesting <= 1'b0;
      end else if (win_valid && !running && !window_done) begin
        requesting <= 1'b1;
      end
      if (window_start) begin
        running <= 1'b1;
      end else if (window_done) begin
        running <= 1'b0;
      end
    end
  end

endmodule
