// Open texture fetches and the texture input register.
// A texture word opens a fetch when it issues. Beats belong to the oldest
// open fetch, one per mask bit from x to w. A beat is taken into the input
// register, checked against its tag and handed to the write register at
// the next edge. tex_ready is registered: it is worked out for both cases,
// a beat taken at this edge or not, and the texture handshake only picks
// one of the two at the end of the cycle.
module cavy_seq_texture
  import cavy_pkg::*;
#(
  localparam int ID_BITS = $clog2(WRITE_IDS)
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // fetch opened by an issuing texture word
  input  logic open,
  input  logic [2:0] open_wave,
  input  logic [4:0] open_reg,
  input  logic [COMPONENTS-1:0] open_mask,
  input  logic [COMPONENTS-1:0][ID_BITS-1:0] open_id,
  output logic fetch_space,

  // texture port
  input  logic tex_valid,
  output logic tex_ready,
  input  logic [LANES*DWORD-1:0] tex_data,
  input  logic [23:0] tex_tag,

  // bank room after this cycle without and with a beat taken at this edge
  input  logic [COMPONENTS-1:0] room_idle,
  input  logic [COMPONENTS-1:0] room_beat,
  input  logic gm_row_request,

  // beat at this edge and the bank the next beat may write, for both cases
  output logic accept,
  output logic accept_ok,
  output logic [COMPONENTS-1:0] expected,
  output logic [COMPONENTS-1:0] reserve_idle,
  output logic [COMPONENTS-1:0] reserve_beat,

  // input register
  output logic beat_valid,
  output logic [LANES-1:0] beat_select,
  output logic beat_ok,
  output logic [1:0] beat_comp,
  output logic [ROW_BITS-1:0] beat_row,
  output logic [ID_BITS-1:0] beat_id,
  output logic [LANES*DWORD-1:0] beat_data,

  output logic event_tex_beat,
  output logic event_tex_tag_error
);

  localparam int POINTER_BITS = $clog2(FETCH_DEPTH);

  logic [FETCH_DEPTH-1:0][2:0] fetch_wave;
  logic [FETCH_DEPTH-1:0][4:0] fetch_reg;
  logic [FETCH_DEPTH-1:0][COMPONENTS-1:0] fetch_mask;
  logic [FETCH_DEPTH-1:0][COMPONENTS-1:0][ID_BITS-1:0] fetch_id;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0] count;
  logic ready;

  function automatic logic [COMPONENTS-1:0] lowest(input logic [COMPONENTS-1:0] bits);
    return bits & ~(bits - 1'b1);
  endfunction

  function automatic logic [1:0] encode(input logic [COMPONENTS-1:0] one_hot);
    encode = '0;
    for (int k = 0; k < COMPONENTS; k++) begin
      encode = encode | (one_hot[k] ? 2'(k) : 2'd0);
    end
  endfunction

  // oldest open fetch
  logic [COMPONENTS-1:0] head_mask;
  logic [COMPONENTS-1:0] second_mask;
  logic [COMPONENTS-1:0] mask_after;
  logic [1:0] expected_comp;
  logic last_beat;
  logic pop;

  assign head_mask = fetch_mask[read_pointer];
  assign second_mask = fetch_mask[read_pointer + 1'b1];
  assign expected = lowest(head_mask);
  assign expected_comp = encode(expected);
  assign mask_after = head_mask & ~expected;
  assign last_beat = (mask_after == '0);

  assign tex_ready = ready && !reset;
  assign accept = tex_valid && tex_ready;
  assign accept_ok = accept && (tex_tag == {14'b0, fetch_wave[read_pointer], fetch_reg[read_pointer], expected_comp});
  assign pop = accept && last_beat;

  // fetch list
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (open) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (open && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !open) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      fetch_wave[write_pointer] <= open_wave;
      fetch_reg[write_pointer] <= open_reg;
      fetch_id[write_pointer] <= open_id;
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      fetch_mask[write_pointer] <= open_mask;
    end
    if (accept) begin
      fetch_mask[read_pointer] <= mask_after;
    end
  end

  assign fetch_space = (count != (POINTER_BITS+1)'(FETCH_DEPTH));

  // Bank of the next beat, if a fetch is open in the next cycle. The fetch
  // opened at this edge is left out, so the first beat is taken no earlier
  // than two edges after its word issued, and an older ALU row of the same
  // component reaches its bank no later than the beat.
  logic open_stay;
  logic open_pop;

  assign open_stay = (count != '0) && !gm_row_request;
  assign open_pop = (count > (POINTER_BITS+1)'(1)) && !gm_row_request;

  assign reserve_idle = open_stay ? expected : '0;
  assign reserve_beat = last_beat ? (open_pop ? lowest(second_mask) : '0)
                                  : (open_stay ? lowest(mask_after) : '0);

  // A bank without room for the beat has none for a load row either, so
  // the reservations above leave out the room term of tex_ready.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else if (accept) begin
      ready <= |(reserve_beat & room_beat);
    end else begin
      ready <= |(reserve_idle & room_idle);
    end
  end

  // input register, with a copy of its valid bit for each lane to keep
  // the select of the write register data local
  logic beat_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_select <= '0;
      beat_ok <= 1'b0;
      event_tex_beat <= 1'b0;
      event_tex_tag_error <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_select <= {LANES{accept}};
      beat_ok <= accept_ok;
      event_tex_beat <= accept;
      event_tex_tag_error <= accept && !accept_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_comp <= expected_comp;
      beat_row <= {fetch_wave[read_pointer], fetch_reg[read_pointer]};
      beat_id <= fetch_id[read_pointer][expected_comp];
    end
  end

  cavy_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= tex_data;
  end

endmodule
