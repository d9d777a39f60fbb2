// Cavy-RF parameters, clause word fields and the slice command word
package cavy_pkg;

  // sizing
  localparam int TEMPS_PER_CONTEXT = 5;
  localparam int CONTEXTS = 2;
  localparam int ALU_LATENCY = 4;
  localparam int WRITE_BUFFER_DEPTH = 2;
  localparam int QUEUE_DEPTH = 4;
  localparam int WRITE_IDS = 32;
  localparam int FETCH_DEPTH = 4;
  localparam int GM_CREDITS = 2;
  localparam int DRAIN_LIMIT = 8;

  // array shape
  localparam int SLICES = 4;
  localparam int LANES_PER_SLICE = 4;
  localparam int LANES = SLICES * LANES_PER_SLICE;
  localparam int SLOTS = 12;
  localparam int COMPONENTS = 4;
  localparam int WAVES = 8;
  localparam int REGS_PER_WAVE = 32;
  localparam int DWORD = 32;
  localparam int ROW_BITS = 8;
  localparam int GM_BANKS = 16;
  localparam int GM_ADDR_BITS = 13;

  // group memory lane broadcast: the address with the low store data bits,
  // then the high bits on the same wires
  localparam int GM_LOW_DATA_BITS = 10;
  localparam int GM_HIGH_DATA_BITS = DWORD - GM_LOW_DATA_BITS;
  localparam int GM_BROADCAST_BITS = GM_ADDR_BITS + GM_LOW_DATA_BITS;

  // ALU edge widths
  localparam int LANE_OPERAND_BITS = SLOTS * DWORD;
  localparam int LANE_RESULT_BITS = COMPONENTS * DWORD;
  localparam int SLICE_OPERAND_BITS = LANES_PER_SLICE * LANE_OPERAND_BITS;
  localparam int SLICE_RESULT_BITS = LANES_PER_SLICE * LANE_RESULT_BITS;
  localparam int SLICE_ROW_BITS = LANES_PER_SLICE * DWORD;

  // scan
  localparam int SLICE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 19;
  localparam int TOP_SCAN_PORTS = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // L2 pass-through
  localparam int L2_BITS = 576;

  // clause word
  localparam logic [1:0] TYPE_ALU = 2'd0;
  localparam logic [1:0] TYPE_TEX = 2'd1;
  localparam logic [1:0] TYPE_GM = 2'd2;
  localparam logic [1:0] TYPE_EXP = 2'd3;

  localparam int CLAUSE_BITS = 128;
  localparam int SRC_BITS = 8;
  localparam int DST_BITS = 6;
  localparam int SRC_LSB = 6;
  localparam int DST_LSB = SRC_LSB + SLOTS * SRC_BITS;

  localparam int TEMP_INDEX_BITS = 3;
  localparam int TEMP_SELECT_BITS = 1 + TEMP_INDEX_BITS;
  localparam int ENTRY_BITS = $clog2(WRITE_BUFFER_DEPTH);

  // bank port operations
  localparam logic [2:0] BANK_IDLE = 3'd0;
  localparam logic [2:0] BANK_READ = 3'd1;
  localparam logic [2:0] BANK_WRITE_RESULT = 3'd2;
  localparam logic [2:0] BANK_WRITE_BUFFER = 3'd3;
  localparam logic [2:0] BANK_WRITE_WR = 3'd4;

  // operand slot sources
  localparam logic [2:0] SLOT_BANK = 3'd0;
  localparam logic [2:0] SLOT_TEMP = 3'd1;
  localparam logic [2:0] SLOT_RESULT = 3'd2;
  localparam logic [2:0] SLOT_RESULT_DELAYED = 3'd3;
  localparam logic [2:0] SLOT_ZERO = 3'd4;

  typedef struct packed {
    // bank ports, act at e + 1
    logic [COMPONENTS-1:0][2:0] bank_op;
    logic [COMPONENTS-1:0][ROW_BITS-1:0] bank_row;
    logic [COMPONENTS-1:0][ENTRY_BITS-1:0] bank_entry;
    logic push_valid;
    logic [1:0] push_bank;
    logic [ENTRY_BITS-1:0] push_entry;
    // temporary writes from the result register, act at e + 1
    logic [COMPONENTS-1:0] temp_we;
    logic temp_ctx;
    logic [COMPONENTS-1:0][TEMP_INDEX_BITS-1:0] temp_index;
    // group memory request rows, after e + 1
    logic [1:0] gm_addr_comp;
    logic [1:0] gm_data_comp;
    // operand collector, act at e + 3
    logic [SLOTS-1:0] slot_load;
    logic [SLOTS-1:0][2:0] slot_src;
    logic [SLOTS-1:0][1:0] slot_comp;
    logic [SLOTS-1:0][TEMP_SELECT_BITS-1:0] slot_temp;
    logic op_valid;
  } slice_cmd_t;

  localparam int CMD_WIDTH = $bits(slice_cmd_t);

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_SCRATCH = 16'h0008;
  localparam logic [15:0] REG_BUNDLE_COUNT = 16'h0010;
  localparam logic [15:0] REG_TEX_BEAT_COUNT = 16'h0014;
  localparam logic [15:0] REG_EXPORT_BEAT_COUNT = 16'h0018;
  localparam logic [15:0] REG_GM_LOAD_LATENCY = 16'h001C;
  localparam logic [15:0] REG_PORT_STATUS = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h43415659;

endpackage
