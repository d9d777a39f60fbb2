// Group memory words on the sequencer's side: credits, the register
// window, the issue fields that travel with the request rows, and the
// issue stamps of loads for the load latency
module cavy_seq_gm_issue
  import cavy_pkg::*;
#(
  parameter int STAMP_BITS = 12,
  localparam int ID_BITS = $clog2(WRITE_IDS)
) (
  input  logic clk,
  input  logic reset,

  // word picked in this cycle
  input  logic issue,
  input  logic issue_store,
  input  logic issue_malformed,
  input  logic [2:0] issue_wave,
  input  logic [4:0] issue_reg,
  input  logic [1:0] issue_comp,
  input  logic [ID_BITS-1:0] issue_write_id,
  output logic credit_free,

  // to the group memory, valid with the request rows
  output logic gm_issue_valid,
  output logic gm_issue_store,
  output logic gm_issue_malformed,
  output logic [2:0] gm_issue_wave,
  output logic [4:0] gm_issue_reg,
  output logic [1:0] gm_issue_comp,
  output logic [ID_BITS-1:0] gm_issue_write_id,
  input  logic gm_credit_return,

  input  logic gm_window_request,
  output logic gm_window_grant,
  input  logic gm_window_done,

  // load rows
  input  logic row_grant,
  output logic [STAMP_BITS-1:0] row_stamp,
  input  logic written,
  input  logic [STAMP_BITS-1:0] written_stamp,
  output logic [31:0] gm_load_latency
);

  localparam int CREDIT_BITS = $clog2(GM_CREDITS + 1);
  localparam int STAMPS = GM_CREDITS + 2;
  localparam int STAMP_POINTER_BITS = $clog2(STAMPS);
  localparam int PIPE_BITS = 2 + 3 + 5 + 2 + ID_BITS;

  // cycle counter for stamps
  logic [STAMP_BITS-1:0] now;

  always_ff @(posedge clk) begin
    if (reset) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // credits and window
  logic [CREDIT_BITS-1:0] used;
  logic [CREDIT_BITS-1:0] used_next;
  logic window_active;
  logic window_start;

  assign used_next = used + CREDIT_BITS'(issue) - CREDIT_BITS'(gm_credit_return);

  // Words stop issuing while the window waits, so it cannot be starved.
  assign credit_free = (used != CREDIT_BITS'(GM_CREDITS)) && !window_active && !gm_window_request;

  assign window_start = gm_window_request && !window_active && !issue && (used_next == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      window_active <= 1'b0;
      gm_window_grant <= 1'b0;
    end else begin
      used <= used_next;
      gm_window_grant <= window_start;
      if (window_start) begin
        window_active <= 1'b1;
      end else if (gm_window_done) begin
        window_active <= 1'b0;
      end
    end
  end

  // issue fields, two edges behind the issue register
  logic [1:0] pipe_valid;
  logic [1:0][PIPE_BITS-1:0] pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_valid <= '0;
      gm_issue_valid <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[0], issue};
      gm_issue_valid <= pipe_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    pipe[0] <= {issue_store, issue_malformed, issue_wave, issue_reg, issue_comp, issue_write_id};
    pipe[1] <= pipe[0];
    {gm_issue_store, gm_issue_malformed, gm_issue_wave, gm_issue_reg, gm_issue_comp, gm_issue_write_id} <= pipe[1];
  end

  // issue stamps of loads, in issue order
  logic [STAMPS-1:0][STAMP_BITS-1:0] stamp;
  logic [STAMP_POINTER_BITS-1:0] stamp_read;
  logic [STAMP_POINTER_BITS-1:0] stamp_write;
  logic load_issue;

  assign load_issue = issue && !issue_store;

  always_ff @(posedge clk) begin
    if (reset) begin
      stamp_read <= '0;
      stamp_write <= '0;
    end else begin
      if (load_issue) begin
        stamp_write <= stamp_write + 1'b1;
      end
      if (row_grant) begin
        stamp_read <= stamp_read + 1'b1;
      end
    end
  end

  // the issue edge is the one after this cycle
  always_ff @(posedge clk) begin
    if (load_issue) begin
      stamp[stamp_write] <= now + 1'b1;
    end
  end

  assign row_stamp = stamp[stamp_read];

  // Rows are written two edges after the command that orders them. The
  // stamp is registered first, so the count is one edge later here.
  logic written_valid;
  logic [STAMP_BITS-1:0] written_at;
  logic [STAMP_BITS-1:0] latency;

  always_ff @(posedge clk) begin
    if (reset) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= written;
    end
  end

  always_ff @(posedge clk) begin
    if (written) begin
      written_at <= written_stamp;
    end
  end

  assign latency = now + STAMP_BITS'(1) - written_at;

  always_ff @(posedge clk) begin
    if (reset) begin
      gm_load_latency <= '0;
    end else if (written_valid) begin
      gm_load_latency <= 32'(latency);
    end
  end

endmodule
