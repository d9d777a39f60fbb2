// The four component banks of the slice, each held in two 256x64 SRAMs (lanes
// 0 and 1, lanes 2 and 3). The port of bank b acts at e + 1 as the command
// register orders, and its read data are registered at e + 2 into the bank data
// registers. The group memory request rows are taken straight from the SRAM
// outputs.
module cavy_slice_banks
  import cavy_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // bank fields of the command register
  input  logic [COMPONENTS-1:0][2:0] bank_op,
  input  logic [COMPONENTS-1:0][ROW_BITS-1:0] bank_row,
  input  logic [COMPONENTS-1:0][ENTRY_BITS-1:0] bank_entry,
  input  logic [1:0] gm_addr_comp,
  input  logic [1:0] gm_data_comp,

  // write sources
  input  logic result_valid,
  input  logic [LANES_PER_SLICE-1:0][COMPONENTS-1:0][DWORD-1:0] result,
  input  logic [SLICE_ROW_BITS-1:0] write_row,
  input  logic [COMPONENTS-1:0][WRITE_BUFFER_DEPTH-1:0][SLICE_ROW_BITS-1:0] buffer_row,

  output logic [SLICE_ROW_BITS-1:0] gm_req_addr,
  output logic [SLICE_ROW_BITS-1:0] gm_req_data,
  output logic [COMPONENTS-1:0][SLICE_ROW_BITS-1:0] bank_data
);

  localparam int HALF_ROW_BITS = SLICE_ROW_BITS / 2;

  logic [COMPONENTS-1:0] sram_enable;
  logic [COMPONENTS-1:0] sram_write;
  logic [COMPONENTS-1:0][1:0][HALF_ROW_BITS-1:0] sram_write_data;
  logic [COMPONENTS-1:0][1:0][HALF_ROW_BITS-1:0] sram_read_data;
  logic [1:0] address_component;
  logic [1:0] data_component;

  for (genvar bank = 0; bank < COMPONENTS; bank++) begin : g_bank
    logic [LANES_PER_SLICE-1:0][DWORD-1:0] result_row;
    logic read;
    logic write;
    logic read_pending;

    for (genvar lane = 0; lane < LANES_PER_SLICE; lane++) begin : g_lane
      assign result_row[lane] = result[lane][bank];
    end

    // port decode
    // A result row is written only while the result register holds a valid result.
    assign read = bank_op[bank] == BANK_READ;
    assign write = (bank_op[bank] == BANK_WRITE_RESULT && result_valid)
                   || bank_op[bank] == BANK_WRITE_BUFFER
                   || bank_op[bank] == BANK_WRITE_WR;
    assign sram_enable[bank] = read || write;
    assign sram_write[bank] = write;

    always_comb begin
      case (bank_op[bank])
        BANK_WRITE_RESULT: sram_write_data[bank] = result_row;
        BANK_WRITE_BUFFER: sram_write_data[bank] = buffer_row[bank][bank_entry[bank]];
        default: sram_write_data[bank] = write_row;
      endcase
    end

    // bank data register
    always_ff @(posedge clk) begin
      if (reset) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= read;
      end
    end

    cavy_slice_gated_register #(.WIDTH(SLICE_ROW_BITS)) u_data (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (read_pending),
      .data_in  (sram_read_data[bank]),
      .data_out (bank_data[bank])
    );
  end

  // SRAMs
  cavy_sram_256x64 u_bank0_lanes01 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (bank_row[0]),
    .write_data (sram_write_data[0][0]),
    .read_data  (sram_read_data[0][0])
  );

  cavy_sram_256x64 u_bank0_lanes23 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (bank_row[0]),
    .write_data (sram_write_data[0][1]),
    .read_data  (sram_read_data[0][1])
  );

  cavy_sram_256x64 u_bank1_lanes01 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (bank_row[1]),
    .write_data (sram_write_data[1][0]),
    .read_data  (sram_read_data[1][0])
  );

  cavy_sram_256x64 u_bank1_lanes23 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (bank_row[1]),
    .write_data (sram_write_data[1][1]),
    .read_data  (sram_read_data[1][1])
  );

  cavy_sram_256x64 u_bank2_lanes01 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (bank_row[2]),
    .write_data (sram_write_data[2][0]),
    .read_data  (sram_read_data[2][0])
  );

  cavy_sram_256x64 u_bank2_lanes23 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (bank_row[2]),
    .write_data (sram_write_data[2][1]),
    .read_data  (sram_read_data[2][1])
  );

  cavy_sram_256x64 u_bank3_lanes01 (
    .clk        (clk),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (bank_row[3]),
    .write_data (sram_write_data[3][0]),
    .read_data  (sram_read_data[3][0])
  );

  cavy_sram_256x64 u_bank3_lanes23 (
    .clk        (clk),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (bank_row[3]),
    .write_data (sram_write_data[3][1]),
    .read_data  (sram_read_data[3][1])
  );

  // group memory request rows
  always_ff @(posedge clk) begin
    address_component <= gm_addr_comp;
    data_component <= gm_data_comp;
  end

  assign gm_req_addr = sram_read_data[address_component];
  assign gm_req_data = sram_read_data[data_component];

endmodule
