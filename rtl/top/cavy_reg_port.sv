// Register port, clk_reg side. port_status is answered here, and every other
// access goes to the core as a four-phase request whose address and data
// stay stable while it is up. While the core's abort flag is seen, an open
// access is ended with zero data and the aborted bit, and nothing new is
// forwarded until the flag has cleared.
module cavy_reg_port
  import cavy_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // outside master
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  output logic core_request,
  output logic core_write,
  output logic [15:2] core_address,
  output logic [31:0] core_wdata,
  input  logic core_acknowledge,
  input  logic [31:0] core_rdata,
  input  logic core_abort,
  output logic abort_acknowledge
);

  logic acknowledge_sync;
  logic abort_sync;
  logic ack;
  logic aborted;
  logic local_access;
  logic forward_ready;

  // The synchronizers keep running through a port reset, so that the port
  // still sees an acknowledge that the core has not yet dropped.
  cavy_sync2 u_acknowledge_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_sync)
  );

  cavy_sync2 u_abort_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (core_abort),
    .sync_out (abort_sync)
  );

  assign local_access = reg_addr[15:2] == REG_PORT_STATUS[15:2];
  assign forward_ready = !abort_sync && !abort_acknowledge && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack <= 1'b0;
      reg_rdata <= '0;
      aborted <= 1'b0;
      core_request <= 1'b0;
      abort_acknowledge <= 1'b0;
    end else begin
      abort_acknowledge <= abort_sync;
      if (core_request) begin
        if (abort_sync) begin
          core_request <= 1'b0;
          ack <= 1'b1;
          reg_rdata <= '0;
          aborted <= 1'b1;
        end else if (acknowledge_sync) begin
          core_request <= 1'b0;
          ack <= 1'b1;
          reg_rdata <= core_write ? '0 : core_rdata;
        end
      end else if (ack) begin
        if (!reg_req) begin
          ack <= 1'b0;
          reg_rdata <= '0;
        end
      end else if (reg_req) begin
        if (local_access) begin
          ack <= 1'b1;
          reg_rdata <= reg_write ? '0 : {31'b0, aborted};
          if (reg_write && reg_wdata[0]) begin
            aborted <= 1'b0;
          end
        end else if (forward_ready) begin
          core_request <= 1'b1;
        end
      end
    end
  end

  // access held for the core
  always_ff @(posedge clk) begin
    if (!core_request && !ack && reg_req) begin
      core_write <= reg_write;
      core_address <= reg_addr[15:2];
      core_wdata <= reg_wdata;
    end
  end

  assign reg_ack = ack && !reset;

endmodule
