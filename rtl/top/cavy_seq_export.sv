// Export buffer. The rows an export reads are captured four edges after
// its issue and leave one component a beat, x first, from an output
// register that is loaded from the buffer. The component of the next beat
// is kept in a register for each lane's part of the buffer, so that its
// select does not fan out across the whole strip.
module cavy_seq_export
  import cavy_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic issue,
  input  logic [COMPONENTS-1:0] issue_mask,
  output logic idle,

  input  logic [SLICES*COMPONENTS*SLICE_ROW_BITS-1:0] exp_rd_data,

  output logic exp_valid,
  input  logic exp_ready,
  output logic [LANES*DWORD-1:0] exp_data,
  output logic event_export_beat
);

  localparam int PIPE = 4;

  logic [PIPE-1:0] pipe_valid;
  logic [PIPE-1:0][COMPONENTS-1:0] pipe_mask;
  logic [COMPONENTS-1:0] remaining;
  logic [COMPONENTS-1:0] remaining_next;
  logic [COMPONENTS-1:0] current;
  logic [LANES-1:0][COMPONENTS-1:0] beat_component;
  logic [COMPONENTS-1:0] component_after;
  logic component_clk;
  logic capture;
  logic beat_valid;
  logic beat_valid_next;
  logic sent;
  logic advance;

  // reads: issue register, slice command, bank read, bank data register
  assign capture = pipe_valid[PIPE-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE-2:0], issue && (issue_mask != '0)};
    end
  end

  always_ff @(posedge clk) begin
    pipe_mask <= {pipe_mask[PIPE-2:0], issue_mask};
  end

  // components still in the buffer, and the beat on the port
  assign exp_valid = beat_valid && !reset;
  assign sent = exp_valid && exp_ready;
  assign current = remaining & ~(remaining - 1'b1);
  assign advance = (remaining != '0) && (!beat_valid || exp_ready);
  assign remaining_next = capture ? pipe_mask[PIPE-1] : advance ? remaining & ~current : remaining;
  assign beat_valid_next = advance || (beat_valid && !sent);

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
      beat_valid <= 1'b0;
      idle <= 1'b1;
      event_export_beat <= 1'b0;
    end else begin
      remaining <= remaining_next;
      beat_valid <= beat_valid_next;
      idle <= !((issue && (issue_mask != '0)) || |pipe_valid[PIPE-2:0] || (remaining_next != '0) || beat_valid_next);
      event_export_beat <= sent;
    end
  end

  // buffer, one component a row in lane order
  logic buffer_clk;
  logic beat_clk;
  logic [COMPONENTS-1:0][LANES*DWORD-1:0] buffer;

  cavy_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  localparam int SLICE_READ_BITS = COMPONENTS * SLICE_ROW_BITS;

  always_ff @(posedge buffer_clk) begin
    for (int k = 0; k < COMPONENTS; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        buffer[k][SLICE_ROW_BITS*s +: SLICE_ROW_BITS]
          <= exp_rd_data[SLICE_READ_BITS*s + SLICE_ROW_BITS*k +: SLICE_ROW_BITS];
      end
    end
  end

  cavy_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  logic [LANES*DWORD-1:0] selected;

  // The copies hold the lowest remaining component, as current does. They
  // load only when remaining changes, through a clock gate, so the export
  // handshake reaches a single gate rather than every copy. They are not
  // reset, because a capture always loads them before the next beat.
  assign component_after = capture ? pipe_mask[PIPE-1] : remaining & ~current;

  cavy_clock_gate u_component_gate (
    .clk       (clk),
    .enable    (capture || advance),
    .scan_en   (scan_en),
    .gated_clk (component_clk)
  );

  always_ff @(posedge component_clk) begin
    beat_component <= {LANES{component_after & ~(component_after - 1'b1)}};
  end

  always_comb begin
    selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < COMPONENTS; k++) begin
        if (beat_component[lane][k]) begin
          selected[DWORD*lane +: DWORD] |= buffer[k][DWORD*lane +: DWORD];
        end
      end
    end
  end

  always_ff @(posedge beat_clk) begin
    exp_data <= selected;
  end

endmodule
