// Four-state check of cavy_rf's control outputs after reset
`timescale 1ns/1ps

module cavy_xcheck_tb;
  import cavy_pkg::*;

  logic clk_core = 0;
  logic clk_fabric = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_fabric_n = 0;
  logic rst_reg_n = 0;
  logic disp_valid = 0;
  logic disp_ready;
  logic [CLAUSE_BITS-1:0] disp_clause = '0;
  logic [SLICES*SLICE_OPERAND_BITS-1:0] alu_operand;
  logic [SLICES-1:0] alu_op_valid;
  logic [SLICES*SLICE_RESULT_BITS-1:0] alu_result = '0;
  logic [SLICES-1:0] alu_res_valid = '0;
  logic tex_valid = 0;
  logic tex_ready;
  logic [LANES*DWORD-1:0] tex_data = '0;
  logic [23:0] tex_tag = '0;
  logic exp_valid;
  logic exp_ready = 1;
  logic [LANES*DWORD-1:0] exp_data;
  logic [L2_BITS-1:0] l2_in = '0;
  logic [L2_BITS-1:0] l2_out;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [TOP_SCAN_PORTS-1:0] scan_in = '0;
  logic [TOP_SCAN_PORTS-1:0] scan_out;

  cavy_rf dut (.*);

  always #0.37 clk_core = ~clk_core;
  always #0.5 clk_fabric = ~clk_fabric;
  always #5.0 clk_reg = ~clk_reg;

  bit checking = 0;
  int errors = 0;
  int words_sent = 0;
  logic [SLICES-1:0] alu_delay [ALU_LATENCY];

  task automatic fail(string what);
    $display("BENCH FAIL %s at %0t", what, $time);
    $error("control output unknown");
    errors++;
    $finish;
  endtask

  // control outputs after reset
  always @(posedge clk_core)
    if (checking) begin
      if ($isunknown(disp_ready)) fail("disp_ready is X or Z");
      if ($isunknown(tex_ready)) fail("tex_ready is X or Z");
      if ($isunknown(exp_valid)) fail("exp_valid is X or Z");
      if ($isunknown(alu_op_valid)) fail("alu_op_valid is X or Z");
    end

  always @(posedge clk_reg)
    if (checking && $isunknown(reg_ack)) fail("reg_ack is X or Z");

  always @(posedge clk_fabric)
    if (checking && $isunknown(l2_out)) fail("l2_out is X or Z");

  // ALU lanes return zeros after the fixed latency
  always @(posedge clk_core) begin
    for (int i = ALU_LATENCY - 1; i > 0; i--) alu_delay[i] <= alu_delay[i-1];
    alu_delay[0] <= (alu_op_valid === '1) ? '1 : '0;
    alu_res_valid <= alu_delay[ALU_LATENCY-1];
  end

  // a little traffic: fetch r1 of wave 3, read it, export it
  task automatic send(logic [127:0] word);
    @(posedge clk_core);
    #0.05;
    disp_valid = 1;
    disp_clause = word;
    do @(posedge clk_core); while (disp_ready !== 1'b1);
    #0.05;
    disp_valid = 0;
    words_sent++;
  endtask

  task automatic beat(int component);
    @(posedge clk_core);
    #0.05;
    tex_valid = 1;
    tex_tag = {14'b0, 3'd3, 5'd1, 2'(component)};
    tex_data = {LANES{32'h1234_0000 + component}};
    do @(posedge clk_core); while (tex_ready !== 1'b1);
    #0.05;
    tex_valid = 0;
  endtask

  initial begin
    for (int i = 0; i < ALU_LATENCY; i++) alu_delay[i] = '0;
    repeat (6) @(posedge clk_reg);
    #1.3;
    rst_core_n = 1;
    rst_fabric_n = 1;
    rst_reg_n = 1;
    repeat (4) @(posedge clk_reg);
    checking = 1;

    fork
      begin
        send({114'b0, 4'hF, 5'd1, 3'd3, 2'd1});
        send({2'b0, {4{6'b0}}, {12{8'd4}}, 1'b0, 3'd3, 2'd0});
        send({114'b0, 4'h3, 5'd1, 3'd3, 2'd3});
      end
      for (int c = 0; c < 4; c++) beat(c);
      begin
        @(posedge clk_reg);
        #1.0;
        reg_req = 1;
        do @(posedge clk_reg); while (reg_ack !== 1'b1);
        #1.0;
        reg_req = 0;
      end
    join
    repeat (300) @(posedge clk_core);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
