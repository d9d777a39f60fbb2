// Issue queue of clause words with one wait mask per entry.
// The head is a register of its own, so the pick reads it without a mux,
// and the other entries wait behind it in a small ring. A word goes straight
// into the head when the queue is empty or its head leaves in the same
// cycle. The ring slot at the write pointer is written whenever the accept
// stage offers a word to a queue that is not full, so its clock gate does
// not wait for the drain decision, and the pointer moves only on a push.
module cavy_seq_queue
  import cavy_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int ORDER_BITS = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic offer,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic [WRITE_IDS-1:0] push_wait,
  input  logic push_ready,
  input  logic pop,
  input  logic [WRITE_IDS-1:0] landing,

  output logic full,
  output logic full_next,
  output logic head_valid,
  output logic head_ready,
  output logic [WIDTH-1:0] head_data,
  output logic second_valid,
  output logic [ORDER_BITS-1:0] second_order
);

  localparam int RING = QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = (RING > 1) ? $clog2(RING) : 1;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] waiting;
  logic [WRITE_IDS-1:0] head_wait;
  logic [RING-1:0][WRITE_IDS-1:0] ring_wait;
  logic [RING-1:0][WIDTH-1:0] ring_data;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(RING - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // where words go in this cycle
  logic refill;
  logic from_ring;
  logic to_ring;

  assign refill = !head_valid || pop;
  assign from_ring = refill && (waiting != '0);
  assign to_ring = push && !(refill && (waiting == '0));

  logic [COUNT_BITS-1:0] waiting_next;

  // The ring only holds words while the head is taken, so a full ring
  // means a full queue.
  assign waiting_next = waiting + COUNT_BITS'(to_ring) - COUNT_BITS'(from_ring);
  assign full_next = (waiting_next == COUNT_BITS'(RING));

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      waiting <= '0;
      head_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      if (to_ring) begin
        write_pointer <= advance(write_pointer);
      end
      if (from_ring) begin
        read_pointer <= advance(read_pointer);
      end
      waiting <= waiting_next;
      if (refill) begin
        head_valid <= (waiting != '0) || push;
      end
      full <= full_next;
    end
  end

  // head
  logic [WRITE_IDS-1:0] ring_head_wait;
  logic [WRITE_IDS-1:0] ring_read_wait;
  logic [WIDTH-1:0] ring_read_data;

  // The ring has three entries, so pointer value 3 never occurs; reading it
  // as zero keeps the mux free of an unknown.
  assign ring_read_wait = (read_pointer < POINTER_BITS'(RING)) ? ring_wait[read_pointer] : '0;
  assign ring_read_data = (read_pointer < POINTER_BITS'(RING)) ? ring_data[read_pointer] : '0;
  assign ring_head_wait = ring_read_wait & ~landing;

  always_ff @(posedge clk) begin
    if (from_ring) begin
      head_data <= ring_read_data;
      head_wait <= ring_head_wait;
      head_ready <= ~|ring_head_wait;
    end else if (refill) begin
      head_data <= push_data;
      head_wait <= push_wait;
      head_ready <= push_ready;
    end else begin
      head_wait <= head_wait & ~landing;
      head_ready <= ~|(head_wait & ~landing);
    end
  end

  // ring
  for (genvar entry = 0; entry < RING; entry++) begin : g_entry
    logic write;
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    assign write = offer && (write_pointer == POINTER_BITS'(entry));

    always_ff @(posedge clk) begin
      ring_wait[entry] <= write ? push_wait : ring_wait[entry] & ~landing;
    end

    cavy_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign ring_data[entry] = stored;
  end

  assign second_valid = (waiting != '0);
  assign second_order = ring_read_data[ORDER_BITS-1:0];

endmodule
