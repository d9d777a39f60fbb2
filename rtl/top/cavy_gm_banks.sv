// Group memory banks. Each bank decodes its own lanes from the round's lane
// mask and the first part of each lane's broadcast, and the granted lanes of
// a bank share its row, so the row is the OR of the granted lanes' rows. A
// load reads at once. A store registers its row, the kept lane of each half
// and their low data bits, takes the high bits from the kept lanes in the
// next cycle while the SRAM reads the word, and merges and writes it back in
// the cycle after, because the macros have no write mask.
module cavy_gm_banks
  import cavy_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // round granted at the last edge, and each lane's broadcast
  input  logic [LANES-1:0] round_lanes,
  input  logic round_store,
  input  logic [LANES-1:0][GM_BROADCAST_BITS-1:0] lane_broadcast,
  input  logic [LANES-1:0][1:0] lane_keep,

  // bank read data, one cycle after the access
  output logic [GM_BANKS-1:0][2*DWORD-1:0] bank_data
);

  localparam int LANE_BITS = $clog2(LANES);

  logic [LANES-1:0][GM_ADDR_BITS-1:0] lane_address;
  logic [LANES-1:0][GM_LOW_DATA_BITS-1:0] lane_low;
  logic [LANES-1:0][GM_HIGH_DATA_BITS-1:0] lane_high;
  logic [LANES-1:0][3:0] lane_bank;

  logic [GM_BANKS-1:0][LANES-1:0] grant;
  logic [GM_BANKS-1:0] bank_granted;
  logic [GM_BANKS-1:0] load_granted;
  logic [GM_BANKS-1:0] store_granted;
  logic [GM_BANKS-1:0][ROW_BITS-1:0] row_select;
  logic [GM_BANKS-1:0][1:0][LANES-1:0] take;
  logic [GM_BANKS-1:0][1:0] store_half;
  logic [GM_BANKS-1:0][1:0][LANE_BITS-1:0] store_lane;
  logic [GM_BANKS-1:0][1:0][GM_LOW_DATA_BITS-1:0] store_low;
  logic [GM_BANKS-1:0] store_read;
  logic [GM_BANKS-1:0] merge_pending;
  logic [GM_BANKS-1:0][ROW_BITS-1:0] merge_row;
  logic [GM_BANKS-1:0][1:0] merge_half;
  logic [GM_BANKS-1:0][1:0][DWORD-1:0] merge_data;

  logic [GM_BANKS-1:0] sram_enable;
  logic [GM_BANKS-1:0] sram_write;
  logic [GM_BANKS-1:0][ROW_BITS-1:0] sram_address;
  logic [GM_BANKS-1:0][2*DWORD-1:0] sram_write_data;
  logic [GM_BANKS-1:0][2*DWORD-1:0] sram_read_data;

  // the two parts of each lane's broadcast
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_address[lane] = lane_broadcast[lane][GM_ADDR_BITS-1:0];
      lane_low[lane] = lane_broadcast[lane][GM_BROADCAST_BITS-1:GM_ADDR_BITS];
      lane_high[lane] = lane_broadcast[lane][GM_HIGH_DATA_BITS-1:0];
    end
  end

  // grants and row crossbar
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bank[lane] = lane_address[lane][3:0];
    end
  end

  for (genvar bank = 0; bank < GM_BANKS; bank++) begin : g_grant
    cavy_gm_bank_grant #(
      .BANK (bank)
    ) u_grant (
      .round_lanes (round_lanes),
      .lane_bank   (lane_bank),
      .grant       (grant[bank])
    );
  end

  always_comb begin
    for (int bank = 0; bank < GM_BANKS; bank++) begin
      row_select[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        row_select[bank] |= lane_address[lane][12:5] & {ROW_BITS{grant[bank][lane]}};
      end
      bank_granted[bank] = |grant[bank];
      load_granted[bank] = bank_granted[bank] && !round_store;
      store_granted[bank] = bank_granted[bank] && round_store;
    end
  end

  // Kept lane and low data of each half. Of the lanes that write one dword,
  // only the highest is kept, and it is granted in the same round as the
  // others.
  always_comb begin
    for (int bank = 0; bank < GM_BANKS; bank++) begin
      for (int half = 0; half < 2; half++) begin
        store_lane[bank][half] = '0;
        store_low[bank][half] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          take[bank][half][lane] = grant[bank][lane] && lane_keep[lane][half];
          store_lane[bank][half] |= LANE_BITS'(lane) & {LANE_BITS{take[bank][half][lane]}};
          store_low[bank][half] |= lane_low[lane] & {GM_LOW_DATA_BITS{take[bank][half][lane]}};
        end
        store_half[bank][half] = |take[bank][half];
      end
    end
  end

  // store and merge flags
  always_ff @(posedge clk) begin
    if (reset) begin
      store_read <= '0;
      merge_pending <= '0;
    end else begin
      store_read <= store_granted;
      merge_pending <= store_read;
    end
  end

  // Store registers, two gates per bank. The row and low bits stay until the
  // write, since the bank sits out the round after a store row.
  for (genvar bank = 0; bank < GM_BANKS; bank++) begin : g_merge
    logic merge_clock;
    logic high_clock;
    logic [ROW_BITS-1:0] row;
    logic [1:0] half;
    logic [1:0][LANE_BITS-1:0] lane;
    logic [1:0][GM_LOW_DATA_BITS-1:0] low;
    logic [1:0][GM_HIGH_DATA_BITS-1:0] high;

    cavy_clock_gate u_merge_gate (
      .clk       (clk),
      .enable    (store_granted[bank]),
      .scan_en   (scan_en),
      .gated_clk (merge_clock)
    );

    always_ff @(posedge merge_clock) begin
      row <= row_select[bank];
      half <= store_half[bank];
      lane <= store_lane[bank];
      low <= store_low[bank];
    end

    // high bits from the kept lanes, in the cycle after the round
    cavy_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (store_read[bank]),
      .scan_en   (scan_en),
      .gated_clk (high_clock)
    );

    always_ff @(posedge high_clock) begin
      for (int index = 0; index < 2; index++) begin
        high[index] <= lane_high[lane[index]];
      end
    end

    assign merge_row[bank] = row;
    assign merge_half[bank] = half;
    assign merge_data[bank][0] = {high[0], low[0]};
    assign merge_data[bank][1] = {high[1], low[1]};
  end

  // A bank's store read, its write and a load access never fall in one
  // cycle: the bank sits out the round after a store row, and the next
  // word's first round comes after the last write.
  always_comb begin
    for (int bank = 0; bank < GM_BANKS; bank++) begin
      sram_enable[bank] = load_granted[bank] || store_read[bank] || merge_pending[bank];
      sram_write[bank] = merge_pending[bank];
      sram_address[bank] = (store_read[bank] || merge_pending[bank]) ? merge_row[bank] : row_select[bank];
      for (int half = 0; half < 2; half++) begin
        sram_write_data[bank][DWORD*half +: DWORD] = merge_half[bank][half]
          ? merge_data[bank][half]
          : sram_read_data[bank][DWORD*half +: DWORD];
      end
    end
  end

  assign bank_data = sram_read_data;

  // bank macros
  cavy_sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0])
  );

  cavy_sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[1])
  );

  cavy_sram_256x64 u_bank2 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2]),
    .read_data  (sram_read_data[2])
  );

  cavy_sram_256x64 u_bank3 (
    .clk        (clk),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data[3]),
    .read_data  (sram_read_data[3])
  );

  cavy_sram_256x64 u_bank4 (
    .clk        (clk),
    .enable     (sram_enable[4]),
    .write      (sram_write[4]),
    .address    (sram_address[4]),
    .write_data (sram_write_data[4]),
    .read_data  (sram_read_data[4])
  );

  cavy_sram_256x64 u_bank5 (
    .clk        (clk),
    .enable     (sram_enable[5]),
    .write      (sram_write[5]),
    .address    (sram_address[5]),
    .write_data (sram_write_data[5]),
    .read_data  (sram_read_data[5])
  );

  cavy_sram_256x64 u_bank6 (
    .clk        (clk),
    .enable     (sram_enable[6]),
    .write      (sram_write[6]),
    .address    (sram_address[6]),
    .write_data (sram_write_data[6]),
    .read_data  (sram_read_data[6])
  );

  cavy_sram_256x64 u_bank7 (
    .clk        (clk),
    .enable     (sram_enable[7]),
    .write      (sram_write[7]),
    .address    (sram_address[7]),
    .write_data (sram_write_data[7]),
    .read_data  (sram_read_data[7])
  );

  cavy_sram_256x64 u_bank8 (
    .clk        (clk),
    .enable     (sram_enable[8]),
    .write      (sram_write[8]),
    .address    (sram_address[8]),
    .write_data (sram_write_data[8]),
    .read_data  (sram_read_data[8])
  );

  cavy_sram_256x64 u_bank9 (
    .clk        (clk),
    .enable     (sram_enable[9]),
    .write      (sram_write[9]),
    .address    (sram_address[9]),
    .write_data (sram_write_data[9]),
    .read_data  (sram_read_data[9])
  );

  cavy_sram_256x64 u_bank10 (
    .clk        (clk),
    .enable     (sram_enable[10]),
    .write      (sram_write[10]),
    .address    (sram_address[10]),
    .write_data (sram_write_data[10]),
    .read_data  (sram_read_data[10])
  );

  cavy_sram_256x64 u_bank11 (
    .clk        (clk),
    .enable     (sram_enable[11]),
    .write      (sram_write[11]),
    .address    (sram_address[11]),
    .write_data (sram_write_data[11]),
    .read_data  (sram_read_data[11])
  );

  cavy_sram_256x64 u_bank12 (
    .clk        (clk),
    .enable     (sram_enable[12]),
    .write      (sram_write[12]),
    .address    (sram_address[12]),
    .write_data (sram_write_data[12]),
    .read_data  (sram_read_data[12])
  );

  cavy_sram_256x64 u_bank13 (
    .clk        (clk),
    .enable     (sram_enable[13]),
    .write      (sram_write[13]),
    .address    (sram_address[13]),
    .write_data (sram_write_data[13]),
    .read_data  (sram_read_data[13])
  );

  cavy_sram_256x64 u_bank14 (
    .clk        (clk),
    .enable     (sram_enable[14]),
    .write      (sram_write[14]),
    .address    (sram_address[14]),
    .write_data (sram_write_data[14]),
    .read_data  (sram_read_data[14])
  );

  cavy_sram_256x64 u_bank15 (
    .clk        (clk),
    .enable     (sram_enable[15]),
    .write      (sram_write[15]),
    .address    (sram_address[15]),
    .write_data (sram_write_data[15]),
    .read_data  (sram_read_data[15])
  );

endmodule
