// Write register and the per-bank write buffer entries (data only)
module cavy_slice_write_buffer
  import cavy_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  input  logic wr_load,
  input  logic [SLICE_ROW_BITS-1:0] wr_data,

  // push fields of the command register
  input  logic push_valid,
  input  logic [1:0] push_bank,
  input  logic [ENTRY_BITS-1:0] push_entry,

  output logic [SLICE_ROW_BITS-1:0] write_row,
  output logic [COMPONENTS-1:0][WRITE_BUFFER_DEPTH-1:0][SLICE_ROW_BITS-1:0] buffer_row
);

  // write register
  // The port drives the gate enable directly, so the gate's latch is the edge
  // register of wr_load.
  cavy_slice_gated_register #(.WIDTH(SLICE_ROW_BITS)) u_write (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (wr_load),
    .data_in  (wr_data),
    .data_out (write_row)
  );

  // buffer entries
  for (genvar bank = 0; bank < COMPONENTS; bank++) begin : g_bank
    for (genvar entry = 0; entry < WRITE_BUFFER_DEPTH; entry++) begin : g_entry
      logic push;

      assign push = push_valid && push_bank == 2'(bank) && push_entry == ENTRY_BITS'(entry);

      cavy_slice_gated_register #(.WIDTH(SLICE_ROW_BITS)) u_entry (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (push),
        .data_in  (write_row),
        .data_out (buffer_row[bank][entry])
      );
    end
  end

endmodule
