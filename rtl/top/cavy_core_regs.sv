// Core-side registers and the core end of the register port handshake. An
// access starts on a rising edge of the synchronized request and is
// acknowledged until the request falls. From a core reset until the port has
// acknowledged the abort flag, and for a request that was already up when
// the reset ended, nothing starts, so a write is never applied twice.
module cavy_core_regs
  import cavy_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // register port, clk_reg side
  input  logic core_request,
  input  logic core_write,
  input  logic [15:2] core_address,
  input  logic [31:0] core_wdata,
  output logic core_acknowledge,
  output logic [31:0] core_rdata,
  output logic core_abort,
  input  logic abort_acknowledge,

  // sequencer events and figures
  input  logic event_bundle,
  input  logic event_tex_beat,
  input  logic event_export_beat,
  input  logic event_tex_tag_error,
  input  logic event_bad_clause,
  input  logic [31:0] gm_load_latency,

  // group memory window
  output logic win_valid,
  output logic win_write,
  output logic [GM_ADDR_BITS-1:0] win_dword,
  output logic [DWORD-1:0] win_wdata,
  input  logic win_ack,
  input  logic [DWORD-1:0] win_rdata
);

  logic request_sync;
  logic acknowledge_sync;
  logic armed;
  logic start;
  logic window_access;
  logic register_write;
  logic [1:0] status;
  logic [31:0] scratch;
  logic [31:0] bundle_count;
  logic [31:0] tex_beat_count;
  logic [31:0] export_beat_count;
  logic [31:0] register_rdata;

  // Neither synchronizer is cleared by the core reset: a request that is
  // still up when the reset ends must not look like a new rising edge.
  cavy_sync2 u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (core_request),
    .sync_out (request_sync)
  );

  cavy_sync2 u_acknowledge_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (abort_acknowledge),
    .sync_out (acknowledge_sync)
  );

  // An access starts only on a request seen low since the last start, or
  // since reset, and never while the abort flag is up. A request that falls
  // while a window access runs has been dropped by the port, so that access
  // ends without an acknowledge.
  assign start = request_sync && armed && !win_valid && !core_abort;
  assign window_access = core_address[15];
  assign register_write = start && !window_access && core_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      core_acknowledge <= 1'b0;
      core_abort <= 1'b1;
      win_valid <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end else if (start) begin
        armed <= 1'b0;
      end
      if (acknowledge_sync && !request_sync) begin
        core_abort <= 1'b0;
      end
      if (start && window_access) begin
        win_valid <= 1'b1;
      end else if (win_ack) begin
        win_valid <= 1'b0;
      end
      if (!request_sync) begin
        core_acknowledge <= 1'b0;
      end else if (start && !window_access) begin
        core_acknowledge <= 1'b1;
      end else if (win_valid && win_ack && !armed) begin
        core_acknowledge <= 1'b1;
      end
    end
  end

  // read data, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (start && !window_access) begin
      core_rdata <= core_write ? '0 : register_rdata;
    end else if (win_valid && win_ack) begin
      core_rdata <= win_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (start && window_access) begin
      win_write <= core_write;
      win_dword <= core_address[14:2];
      win_wdata <= core_wdata;
    end
  end

  always_comb begin
    case ({core_address[15:2], 2'b00})
      REG_ID: register_rdata = ID_VALUE;
      REG_STATUS: register_rdata = {30'b0, status};
      REG_SCRATCH: register_rdata = scratch;
      REG_BUNDLE_COUNT: register_rdata = bundle_count;
      REG_TEX_BEAT_COUNT: register_rdata = tex_beat_count;
      REG_EXPORT_BEAT_COUNT: register_rdata = export_beat_count;
      REG_GM_LOAD_LATENCY: register_rdata = gm_load_latency;
      default: register_rdata = '0;
    endcase
  end

  // status, scratch and counters
  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
      scratch <= '0;
      bundle_count <= '0;
      tex_beat_count <= '0;
      export_beat_count <= '0;
    end else begin
      if (register_write && {core_address[15:2], 2'b00} == REG_STATUS) begin
        status <= status & ~core_wdata[1:0];
      end
      if (event_tex_tag_error) begin
        status[0] <= 1'b1;
      end
      if (event_bad_clause) begin
        status[1] <= 1'b1;
      end
      if (register_write && {core_address[15:2], 2'b00} == REG_SCRATCH) begin
        scratch <= core_wdata;
      end
      bundle_count <= bundle_count + 32'(event_bundle);
      tex_beat_count <= tex_beat_count + 32'(event_tex_beat);
      export_beat_count <= export_beat_count + 32'(event_export_beat);
    end
  end

endmodule
