// Per-wavefront issue order. A head is eligible when its sequence number
// is the next one its wavefront issues. The eligible bits are registered.
// For each queue they are worked out for the head that will be there after
// this edge, which may be the current head, the next entry or a word written
// into an empty queue, counting the words issued in this cycle.
module cavy_seq_order
  import cavy_pkg::*;
#(
  parameter int SEQUENCE_BITS = 5,
  parameter int HEADS = 5
) (
  input  logic clk,
  input  logic reset,

  input  logic [HEADS-1:0] head_valid,
  input  logic [HEADS-1:0][2:0] head_wave,
  input  logic [HEADS-1:0][SEQUENCE_BITS-1:0] head_sequence,
  input  logic [HEADS-1:0] second_valid,
  input  logic [HEADS-1:0][2:0] second_wave,
  input  logic [HEADS-1:0][SEQUENCE_BITS-1:0] second_sequence,
  input  logic [2:0] push_wave,
  input  logic [SEQUENCE_BITS-1:0] push_sequence,

  // heads issued in this cycle
  input  logic [HEADS-1:0] grant,
  output logic [HEADS-1:0] eligible
);

  logic [WAVES-1:0][SEQUENCE_BITS-1:0] issued;
  logic [WAVES-1:0][SEQUENCE_BITS-1:0] issued_plus;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
    end else begin
      for (int w = 0; w < WAVES; w++) begin
        for (int head = 0; head < HEADS; head++) begin
          if (grant[head] && (head_wave[head] == 3'(w))) begin
            issued[w] <= issued[w] + 1'b1;
          end
        end
      end
    end
  end

  for (genvar w = 0; w < WAVES; w++) begin : g_plus
    assign issued_plus[w] = issued[w] + 1'b1;
  end

  // A candidate word is next in its wavefront's order after this cycle if
  // its number is the one due now, or the one after it when a head of the
  // same wavefront issues in this cycle. Everything but the grant is known
  // early, so the grant only selects.
  function automatic logic next_in_order(input logic [2:0] wave, input logic [SEQUENCE_BITS-1:0] sequence_number,
                                         input logic [WAVES-1:0][SEQUENCE_BITS-1:0] due,
                                         input logic [WAVES-1:0][SEQUENCE_BITS-1:0] due_plus,
                                         input logic [HEADS-1:0][2:0] waves,
                                         input logic [HEADS-1:0] issuing);
    logic bump;
    bump = 1'b0;
    for (int head = 0; head < HEADS; head++) begin
      bump = bump | (issuing[head] && (waves[head] == wave));
    end
    return bump ? (sequence_number == due_plus[wave]) : (sequence_number == due[wave]);
  endfunction

  for (genvar head = 0; head < HEADS; head++) begin : g_head
    logic head_next;
    logic second_next;
    logic push_next;

    assign head_next = next_in_order(head_wave[head], head_sequence[head], issued, issued_plus, head_wave, grant);
    assign second_next = next_in_order(second_wave[head], second_sequence[head], issued, issued_plus, head_wave, grant);
    assign push_next = next_in_order(push_wave, push_sequence, issued, issued_plus, head_wave, grant);

    always_ff @(posedge clk) begin
      if (reset) begin
        eligible[head] <= 1'b0;
      end else if (grant[head]) begin
        eligible[head] <= second_valid[head] ? second_next : push_next;
      end else begin
        eligible[head] <= head_valid[head] ? head_next : push_next;
      end
    end
  end

endmodule
