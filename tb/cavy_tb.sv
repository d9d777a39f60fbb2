// Self-checking top-level testbench of cavy_rf
`timescale 1ns/1ps

module cavy_tb;
  import cavy_pkg::*;
  import cavy_ref_model_pkg::*;
  import cavy_stimulus_pkg::*;
  import cavy_checker_pkg::*;

  localparam int OPERAND_BITS = SLICES * SLICE_OPERAND_BITS;
  localparam int RESULT_BITS = SLICES * SLICE_RESULT_BITS;
  localparam int ROW = LANES * DWORD;
  localparam real DRIVE_DELAY = 0.05;
  localparam int BEAT_WAIT_LIMIT = 40;
  localparam int DRAIN_WAIT_LIMIT = DRAIN_LIMIT + 11;
  localparam int CLAUSE_LATENCY_LIMIT = 7;
  localparam int GM_LOAD_LATENCY_LIMIT = 9;
  localparam int HANG_CYCLES = 3000;

  // ports
  logic clk_core = 0;
  logic clk_fabric = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_fabric_n = 0;
  logic rst_reg_n = 0;
  logic disp_valid = 0;
  logic disp_ready;
  logic [CLAUSE_BITS-1:0] disp_clause = '0;
  logic [OPERAND_BITS-1:0] alu_operand;
  logic [SLICES-1:0] alu_op_valid;
  logic [RESULT_BITS-1:0] alu_result = '0;
  logic [SLICES-1:0] alu_res_valid = '0;
  logic tex_valid = 0;
  logic tex_ready;
  logic [ROW-1:0] tex_data = '0;
  logic [23:0] tex_tag = '0;
  logic exp_valid;
  logic exp_ready = 0;
  logic [ROW-1:0] exp_data;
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

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 0.7407;
  prng rng;
  cavy_ref_model model;
  cavy_stimulus stim;
  cavy_checker check;

  // clocks, asynchronous to each other
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #0.113;
    forever begin
      clk_core = 1;
      #(core_period_ns / 2.0);
      clk_core = 0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #0.291;
    forever begin
      clk_fabric = 1;
      #0.5;
      clk_fabric = 0;
      #0.5;
    end
  end

  initial begin
    #3.37;
    forever begin
      clk_reg = 1;
      #5.0;
      clk_reg = 0;
      #5.0;
    end
  end

  // failure
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, core cycle %0d, time %0t)", reason, test_name, cycle, $time);
    $error("bench failure");
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // core domain state
  longint cycle = 0;
  bit [3:0] core_pin = 4'b0000;
  bit core_released_once = 0;
  bit core_in_reset = 1;
  longint core_reset_end_cycle = -1;
  longint last_progress = 0;

  int dispatch_gap_pct = 0;
  bit disp_taken = 0;
  longint last_accept_cycle = 0;
  bit check_first_accept = 1;
  bit alu_drop_early = 0;

  int exp_ready_pct = 100;
  bit exp_hold = 0;
  logic exp_waiting = 0;
  logic [ROW-1:0] exp_waiting_data;
  bit keep_exports = 0;
  row_t exports_seen [$];

  bit tex_taken = 0;
  longint tex_offer_cycle = 0;
  longint last_beat_cycle = 0;
  int tex_gap_pct = 0;
  bit tex_hold = 0;
  longint tex_beat_limit = 64'h7FFF_FFFF_FFFF_FFFF;
  bit expect_tex_ready_low = 0;

  logic [31:0] delivered [LANES][SLOTS];
  logic [31:0] alu_pipe_operand [ALU_LATENCY][LANES][SLOTS];
  logic [SLICES-1:0] alu_pipe_valid [ALU_LATENCY];

  function automatic bit work_pending();
    return stim.queue.size() != 0 || check.pending();
  endfunction

  function automatic void core_reset_takes_effect();
    exp_waiting = 0;
    for (int i = 0; i < ALU_LATENCY; i++) alu_pipe_valid[i] = '0;
    check.core_reset();
  endfunction

  function automatic void checked(string message);
    if (message != "") fail(message);
  endfunction

  // core monitor: samples at the edge, before any driver moves
  always @(posedge clk_core) begin
    bit quiet;
    bit effect;
    bit ending;
    cycle++;
    core_pin = {core_pin[2:0], rst_core_n === 1'b1};
    quiet = !core_pin[3];
    effect = !core_pin[2] && core_pin[3];
    ending = core_pin[2] && !core_pin[3];
    // test_mode: the reset acts from the first edge that sees the pin low,
    // and the ports are low from the next
    if (test_mode === 1'b1) begin
      quiet = !core_pin[0] && !core_pin[1];
      effect = !core_pin[0] && !core_in_reset;
      ending = core_pin[0] && core_in_reset;
    end
    disp_taken = 0;
    tex_taken = 0;

    // X and reset checks
    if (core_released_once && !quiet) begin
      if ($isunknown(disp_ready)) fail("disp_ready is X");
      if ($isunknown(tex_ready)) fail("tex_ready is X");
      if ($isunknown(exp_valid)) fail("exp_valid is X");
      if ($isunknown(alu_op_valid)) fail("alu_op_valid is X");
    end
    if (quiet && core_released_once) begin
      if (disp_ready !== 1'b0) fail("disp_ready not low in core reset");
      if (tex_ready !== 1'b0) fail("tex_ready not low in core reset");
      if (exp_valid !== 1'b0) fail("exp_valid not low in core reset");
      if (alu_op_valid !== '0) fail("alu_op_valid not low in core reset");
    end
    if (check_first_accept && core_released_once && cycle == core_reset_end_cycle + 1 && disp_valid === 1'b1
        && disp_ready !== 1'b1)
      fail("no word accepted in the first cycle after core reset");
    if (expect_tex_ready_low && tex_ready === 1'b1) fail("tex_ready high with no issued fetch open");

    if (!quiet || core_released_once) begin
      // ALU edge
      if (alu_op_valid !== '0 && alu_op_valid !== '1) fail($sformatf("alu_op_valid bits disagree: %b", alu_op_valid));
      for (int l = 0; l < LANES; l++)
        for (int j = 0; j < SLOTS; j++) delivered[l][j] = alu_operand[LANE_OPERAND_BITS*l + DWORD*j +: DWORD];
      for (int i = ALU_LATENCY - 1; i > 0; i--) begin
        alu_pipe_operand[i] = alu_pipe_operand[i-1];
        alu_pipe_valid[i] = alu_pipe_valid[i-1];
      end
      alu_pipe_operand[0] = delivered;
      alu_pipe_valid[0] = (alu_op_valid === '1) ? '1 : '0;
      if (alu_op_valid === '1) begin
        checked(check.take_alu(delivered, cycle));
        last_progress = cycle;
      end

      // export
      if (exp_waiting && !quiet && !effect) begin
        if (exp_valid !== 1'b1) fail("exp_valid fell before its transfer");
        else if (exp_data !== exp_waiting_data) fail("exp_data changed before its transfer");
      end
      exp_waiting = 0;
      if (exp_valid === 1'b1 && exp_ready === 1'b1) begin
        checked(check.take_export(exp_data));
        if (keep_exports) exports_seen.push_back(exp_data);
        last_progress = cycle;
      end else if (exp_valid === 1'b1) begin
        exp_waiting = 1;
        exp_waiting_data = exp_data;
      end

      // texture
      if (tex_valid === 1'b1 && tex_ready === 1'b1) begin
        checked(check.take_beat(int'(cycle - tex_offer_cycle)));
        tex_taken = 1;
        last_beat_cycle = cycle;
        last_progress = cycle;
      end

      // dispatch
      if (disp_valid === 1'b1 && disp_ready === 1'b1) begin
        if (stim.queue.size() == 0) fail("word accepted with nothing offered");
        else begin
          dispatch_item item;
          item = stim.queue.pop_front();
          if (disp_clause !== item.word) fail("dispatcher drove a different word");
          check.accept(item, cycle);
          last_accept_cycle = cycle;
        end
        disp_taken = 1;
        last_progress = cycle;
      end
    end

    // ALU lanes whose own reset acts an edge before the block's drop their
    // results from the edge after the first that sees the pin low
    if (alu_drop_early && !core_pin[1] && core_pin[2])
      for (int i = 0; i < ALU_LATENCY; i++) alu_pipe_valid[i] = '0;

    if (effect) begin
      $display("core reset takes effect at core edge %0d", cycle);
      core_reset_takes_effect();
      core_in_reset = 1;
    end
    if (ending) begin
      $display("core reset ends at core edge %0d", cycle);
      core_in_reset = 0;
      core_reset_end_cycle = cycle;
      core_released_once = 1;
    end

    if (work_pending() && !core_in_reset && !exp_hold && cycle - last_progress > HANG_CYCLES)
      fail("no transfer for too long with work outstanding (hang)");
    if (!work_pending() || core_in_reset || exp_hold) last_progress = cycle;
  end

  // ------------------------------------------------------------------
  // core drivers, a little after the edge
  always @(posedge clk_core) begin
    #(DRIVE_DELAY);

    // dispatcher
    if (!(disp_valid === 1'b1 && !disp_taken)) begin
      if (stim.queue.size() != 0 && stim.queue[0].gap > 0) begin
        stim.queue[0].gap--;
        disp_valid = 0;
        disp_clause = stim.filler();
      end else if (stim.queue.size() != 0 && !rng.chance(dispatch_gap_pct)) begin
        disp_valid = 1;
        disp_clause = stim.queue[0].word;
      end else begin
        disp_valid = 0;
        disp_clause = stim.filler();
      end
    end

    // texture unit: beats of the dispatched fetches, in order
    if (core_in_reset && !(test_mode === 1'b1 ? core_pin[1] : core_pin[2])) begin
      tex_valid = 0;
    end else if (!(tex_valid === 1'b1 && !tex_taken)) begin
      tex_fetch fetch;
      int component;
      fetch = check.next_beat(component);
      if (fetch != null && cycle >= fetch.ready_cycle && !tex_hold && check.tex_beats_seen < tex_beat_limit
          && !rng.chance(tex_gap_pct)) begin
        bit [23:0] tag;
        tag = tex_tag_of(fetch.wave, fetch.dst, component);
        if (fetch.bad_tag[component]) tag = tag ^ (24'h4 << rng.below(8)) ^ 24'h1;
        tex_valid = 1;
        tex_tag = tag;
        tex_data = fetch.data[component];
        tex_offer_cycle = cycle;
      end else begin
        tex_valid = 0;
        tex_tag = 24'(rng.next());
        tex_data = stim.garbage_row();
      end
    end

    // export sink
    exp_ready = !exp_hold && rng.chance(exp_ready_pct);

    // ALU lanes: results of the bundle seen ALU_LATENCY edges ago
    begin
      logic [RESULT_BITS-1:0] result;
      for (int l = 0; l < LANES; l++)
        for (int k = 0; k < COMPONENTS; k++)
          if (alu_pipe_valid[ALU_LATENCY-1][l / LANES_PER_SLICE])
            result[LANE_RESULT_BITS*l + DWORD*k +: DWORD] =
              alu_function(k, alu_pipe_operand[ALU_LATENCY-1][l][3*k], alu_pipe_operand[ALU_LATENCY-1][l][3*k+1],
                           alu_pipe_operand[ALU_LATENCY-1][l][3*k+2]);
          else
            result[LANE_RESULT_BITS*l + DWORD*k +: DWORD] = rng.next();
      alu_result = result;
      alu_res_valid = alu_pipe_valid[ALU_LATENCY-1];
    end
  end

  // ------------------------------------------------------------------
  // register port, clk_reg
  longint reg_cycle = 0;
  bit [3:0] reg_pin = 4'b0000;
  bit reg_released_once = 0;
  bit reg_in_reset = 1;
  longint reg_reset_end_cycle = -1;
  logic reg_ack_before = 0;
  logic reg_req_before = 0;
  bit reg_busy = 0;
  longint reg_raise_cycle = 0;

  always @(posedge clk_reg) begin
    bit quiet;
    bit effect;
    bit ending;
    reg_cycle++;
    reg_pin = {reg_pin[2:0], rst_reg_n === 1'b1};
    quiet = !reg_pin[3];
    effect = !reg_pin[2] && reg_pin[3];
    ending = reg_pin[2] && !reg_pin[3];
    // test_mode: the reset acts from the first edge that sees the pin low,
    // and the ports are low from the next
    if (test_mode === 1'b1) begin
      quiet = !reg_pin[0] && !reg_pin[1];
      effect = !reg_pin[0] && !reg_in_reset;
      ending = reg_pin[0] && reg_in_reset;
    end
    if (reg_released_once && !quiet && $isunknown(reg_ack)) fail("reg_ack is X");
    if (quiet && reg_released_once && reg_ack !== 1'b0) fail("reg_ack not low in register port reset");
    if (!quiet && reg_ack === 1'b1 && reg_ack_before !== 1'b1 && reg_req_before !== 1'b1)
      fail($sformatf("reg_ack rose with no request (clk_reg edge %0d, register port reset ended at edge %0d)",
                     reg_cycle, reg_reset_end_cycle));
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
    if (effect) begin
      reg_in_reset = 1;
      $display("register port reset takes effect at clk_reg edge %0d", reg_cycle);
    end
    if (ending) begin
      $display("register port reset ends at clk_reg edge %0d", reg_cycle);
      reg_in_reset = 0;
      reg_released_once = 1;
      reg_reset_end_cycle = reg_cycle;
    end
  end

  // One four-phase access. The master shares the register port's reset, so
  // an access is cut, and the request dropped, from the edge at which that
  // reset takes effect. Flags are read a little after the edge, once the
  // monitor has seen it.
  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit cut, input int hold = 0);
    int count;
    while (reg_busy) @(posedge clk_reg);
    reg_busy = 1;
    cut = 0;
    rdata = 0;
    #1.0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1;
    reg_raise_cycle = cycle;
    count = 0;
    forever begin
      logic ack;
      @(posedge clk_reg);
      ack = reg_ack;
      rdata = reg_rdata;
      #0.5;
      if (reg_in_reset) begin
        cut = 1;
        break;
      end
      if (ack === 1'b1) break;
      if (++count > 400) fail($sformatf("register port: no reg_ack for address %h", address));
    end
    if (!cut) begin
      if (write && rdata !== 0) fail("reg_rdata not zero after a write");
      repeat (hold) @(posedge clk_reg);
    end
    #0.5;
    reg_req = 0;
    count = 0;
    while (!cut) begin
      logic ack;
      @(posedge clk_reg);
      ack = reg_ack;
      #0.5;
      if (reg_in_reset || ack === 1'b0) break;
      if (++count > 400) fail("register port: reg_ack stays high");
    end
    #1.0;
    reg_write = rng.next();
    reg_addr = rng.next();
    reg_wdata = rng.next();
    reg_busy = 0;
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] rdata);
    bit cut;
    reg_access(0, address, 0, rdata, cut);
    if (cut) fail("register read cut by a register port reset");
  endtask

  task automatic reg_write_word(input bit [15:0] address, input bit [31:0] wdata);
    bit [31:0] unused;
    bit cut;
    reg_access(1, address, wdata, unused, cut);
    if (cut) fail("register write cut by a register port reset");
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
  endtask

  function automatic bit [15:0] window_address(int dword);
    return 16'h8000 | 16'(dword << 2);
  endfunction

  task automatic window_write(int dword, bit [31:0] value);
    reg_write_word(window_address(dword), value);
    model.window_write(dword, value);
  endtask

  task automatic window_check(int dword);
    bit [31:0] value;
    reg_read(window_address(dword), value);
    if (model.gm_known[dword] && value !== model.gm[dword])
      fail($sformatf("window dword %0d read %h, expected %h", dword, value, model.gm[dword]));
  endtask

  // ------------------------------------------------------------------
  // L2 pass-through, clk_fabric
  bit [5:0] fabric_pin = 6'b0;
  bit fabric_released_once = 0;
  logic [L2_BITS-1:0] l2_history [3];
  longint l2_checked = 0;

  bit l2_direct = 0;
  longint l2_direct_checked = 0;

  always @(posedge clk_fabric) begin
    logic [L2_BITS-1:0] next_in;
    fabric_pin = {fabric_pin[4:0], rst_fabric_n === 1'b1};
    l2_history[2] = l2_history[1];
    l2_history[1] = l2_history[0];
    l2_history[0] = l2_in;
    if (fabric_pin[2] && !fabric_pin[3]) fabric_released_once = 1;
    if (l2_direct) begin
      // test_mode: the pin acts at once
      if (rst_fabric_n !== 1'b1) begin
        if (l2_out !== '0) fail("l2_out not zero with the fabric pin low in test_mode");
      end else if (fabric_pin[0] && fabric_pin[1] && fabric_pin[2]) begin
        if (l2_out !== l2_history[2]) fail("l2_out is not l2_in of two edges before in test_mode");
        l2_direct_checked++;
      end else if (l2_out !== '0) begin
        fail("l2_out not zero after a fabric reset in test_mode");
      end
    end else if (fabric_released_once || fabric_pin[3]) begin
      if ($isunknown(l2_out) && fabric_pin[3]) fail("l2_out is X");
      if (!fabric_pin[3]) begin
        if (l2_out !== '0) fail("l2_out not zero in fabric reset");
      end else if (fabric_pin[4] && fabric_pin[5]) begin
        if (l2_out !== l2_history[2]) fail("l2_out is not l2_in of two edges before");
        l2_checked++;
      end else if (l2_out !== '0 && l2_out !== l2_history[2]) begin
        fail("l2_out neither zero nor l2_in of two edges before, next to a fabric reset");
      end
    end
    #(0.2);
    // all 576 bits
    for (int i = 0; i < L2_BITS / DWORD; i++) next_in[DWORD*i +: DWORD] = rng.next();
    l2_in = next_in;
  end

  // ------------------------------------------------------------------
  // resets
  task automatic pulse_core_reset(int low_cycles);
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 0;
    repeat (low_cycles) @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1;
  endtask

  task automatic pulse_fabric_reset(int low_cycles);
    @(posedge clk_fabric);
    #0.37;
    rst_fabric_n = 0;
    repeat (low_cycles) @(posedge clk_fabric);
    #0.37;
    rst_fabric_n = 1;
  endtask

  task automatic pulse_reg_reset(int low_cycles);
    @(posedge clk_reg);
    #3.1;
    rst_reg_n = 0;
    repeat (low_cycles) @(posedge clk_reg);
    #3.1;
    rst_reg_n = 1;
  endtask

  // to the edge at which the reset ends
  task automatic wait_core_out_of_reset();
    while (rst_core_n !== 1'b1) @(posedge clk_core);
    repeat (3) @(posedge clk_core);
  endtask

  task automatic wait_reg_out_of_reset();
    while (rst_reg_n !== 1'b1) @(posedge clk_reg);
    repeat (3) @(posedge clk_reg);
  endtask

  task automatic power_on_reset();
    rst_core_n = 0;
    rst_fabric_n = 0;
    rst_reg_n = 0;
    repeat (4) @(posedge clk_reg);
    #2.0;
    rst_core_n = 1;
    rst_fabric_n = 1;
    rst_reg_n = 1;
    repeat (4) @(posedge clk_reg);
    wait_core_out_of_reset();
    repeat (4) @(posedge clk_core);
  endtask

  // ------------------------------------------------------------------
  // stimulus tasks
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_dispatched();
    while (stim.queue.size() != 0) @(posedge clk_core);
  endtask

  // everything accepted has left, and writes have had time to land
  task automatic wait_quiet(int settle = 40);
    while (work_pending()) @(posedge clk_core);
    wait_cycles(settle);
    model.checkpoint();
  endtask

  // ------------------------------------------------------------------
  // random traffic
  task automatic setup_world(int first_wave, int last_wave, int nregs, bit temporaries = 1, bit memory = 1);
    stim.setup_world(first_wave, last_wave, nregs, temporaries, memory);
    wait_quiet();
  endtask

  task automatic run_random(int words, int first_wave, int last_wave, int queue_ahead = 2);
    for (int i = 0; i < words; i++) begin
      while (stim.queue.size() >= queue_ahead) @(posedge clk_core);
      stim.random_word(first_wave, last_wave);
    end
  endtask

  // register traffic beside the clause traffic: scratch, identity, window on wave 7's region
  bit background_stop = 0;
  bit background_running = 0;

  task automatic background_registers();
    background_running = 1;
    while (!background_stop) begin
      int choice;
      choice = rng.below(4);
      case (choice)
        0: reg_expect(REG_ID, ID_VALUE, "id");
        1: begin
          bit [31:0] value;
          value = rng.next();
          reg_write_word(REG_SCRATCH, value);
          reg_expect(REG_SCRATCH, value, "scratch");
        end
        2: window_write(7 * 1024 + rng.below(1024), rng.next());
        default: window_check(7 * 1024 + rng.below(1024));
      endcase
    end
    background_running = 0;
  endtask

  task automatic stop_background();
    background_stop = 1;
    while (background_running) @(posedge clk_reg);
    background_stop = 0;
  endtask

  // status and counters against the bench's own counts
  task automatic check_registers(string what);
    wait_quiet();
    reg_expect(REG_STATUS, model.status(), {what, ": status"});
    reg_expect(REG_BUNDLE_COUNT, 32'(check.bundles_seen), {what, ": bundle_count"});
    reg_expect(REG_TEX_BEAT_COUNT, 32'(check.tex_beats_seen), {what, ": tex_beat_count"});
    reg_expect(REG_EXPORT_BEAT_COUNT, 32'(check.exp_beats_seen), {what, ": export_beat_count"});
  endtask

  // ------------------------------------------------------------------
  // figures
  int clause_latency = -1;
  int gm_load_latency = -1;

  task automatic measure_clause_latency();
    bit [5:0] dst [COMPONENTS];
    wait_quiet();
    stim.no_dst(dst);
    stim.send_simple_bundle(2, 0, 0, 1, 2, 3, dst);
    wait_quiet();
    clause_latency = check.last_clause_latency;
    $display("clause latency %0d cycles", clause_latency);
    if (clause_latency > CLAUSE_LATENCY_LIMIT)
      fail($sformatf("clause latency %0d over its limit of %0d", clause_latency, CLAUSE_LATENCY_LIMIT));
  endtask

  // an unloaded load, then a bundle that reads its destination at once
  task automatic measure_gm_load_latency(int wave);
    bit [7:0] src [SLOTS];
    bit [5:0] dst [COMPONENTS];
    bit [31:0] value;
    wait_quiet();
    stim.send_gm(wave, 0, 28, 0, 20, 2);
    for (int j = 0; j < SLOTS; j++) src[j] = (j % 3 == 0) ? src_reg(20, 2) : src_reg(j % 8, j % 4);
    stim.no_dst(dst);
    stim.send_bundle(wave, 0, src, dst);
    wait_quiet();
    reg_read(REG_GM_LOAD_LATENCY, value);
    gm_load_latency = value;
    $display("group memory load latency %0d cycles", gm_load_latency);
    if (gm_load_latency > GM_LOAD_LATENCY_LIMIT || gm_load_latency < 1)
      fail($sformatf("group memory load latency %0d outside 1 .. %0d", gm_load_latency, GM_LOAD_LATENCY_LIMIT));
  endtask


  // ------------------------------------------------------------------
  // workload: operand rate, latencies, then a sustained mixed stream
  task automatic test_workload();
    bit [7:0] src [SLOTS];
    bit [5:0] dst [COMPONENTS];
    int rate_reads, rate_writes, rate;

    setup_world(0, 3, 16);
    measure_clause_latency();

    // stream of register and temporary reads, one register per component, writing distinct temporaries
    wait_quiet();
    for (int i = 0; i < 96; i++) begin
      int wave, r;
      wave = i % 2;
      r = (i / 2) % 16;
      for (int j = 0; j < SLOTS; j++) begin
        case (j)
          0, 1, 2, 3: src[j] = src_reg((r + j) % 16, j);
          4, 5: src[j] = src_temp(0, j - 4);
          6, 7: src[j] = src_temp(1, j - 4);
          8: src[j] = src_reg(r, 0);
          9: src[j] = src_zero();
          10: src[j] = src_temp(1, 3);
          default: src[j] = src_reg((r + 1) % 16, 1);
        endcase
      end
      stim.no_dst(dst);
      dst[(i / 2) % 4] = dst_temp(2 + (i / 8) % 2);
      stim.send_bundle(wave, wave, src, dst, 1);
    end
    wait_quiet();

    // stream of temporary reads writing registers
    for (int i = 0; i < 96; i++) begin
      int wave;
      wave = i % 2;
      for (int j = 0; j < SLOTS; j++) src[j] = (j == 5) ? src_zero() : src_temp((i + j) % 2, j % 4);
      stim.all_dst_reg(16 + (i / 2) % 12, dst);
      stim.send_bundle(wave, wave, src, dst, 2);
    end
    wait_quiet();

    rate_reads = check.phase_rate(1);
    rate_writes = check.phase_rate(2);
    rate = rate_reads < rate_writes ? rate_reads : rate_writes;
    $display("operand rate %0d%% over %0d bundles reading registers, %0d%% over %0d bundles writing registers",
             rate_reads, check.phase_count[1], rate_writes, check.phase_count[2]);

    measure_gm_load_latency(2);

    // results of both streams, through the export port
    for (int r = 16; r < 28; r++) stim.send_exp(r % 2, r, 4'hF);
    wait_quiet();

    // sustained mixed stream
    exp_ready_pct = 90;
    tex_gap_pct = 10;
    fork
      background_registers();
    join_none
    run_random(1200, 0, 3, 3);
    wait_quiet();
    stop_background();
    check_registers("workload");

    $display("FIGURE operand_rate_pct %0d", rate);
    $display("FIGURE clause_latency_cycles %0d", clause_latency);
    $display("FIGURE gm_load_latency_cycles %0d", gm_load_latency);
    $display("FIGURE cycles %0d", cycle);
    if (rate < 100) fail($sformatf("operand rate %0d%% under 100%%", rate));
  endtask

  // ------------------------------------------------------------------
  // random mixes
  task automatic test_random(int variant);
    setup_world(0, 5, 8);
    if (variant == 1) begin
      dispatch_gap_pct = 20;
      exp_ready_pct = 60;
      tex_gap_pct = 25;
      stim.multi_row_pct = 15;
    end else begin
      dispatch_gap_pct = 5;
      exp_ready_pct = 30;
      tex_gap_pct = 40;
      stim.mix_alu = 45;
      stim.mix_tex = 20;
      stim.mix_gm = 20;
      stim.bad_tag_pct = 4;
      stim.malformed_pct = 2;
      stim.multi_row_pct = 30;
      stim.long_delay_pct = 15;
    end
    fork
      background_registers();
    join_none
    run_random(1400, 0, 5, variant == 1 ? 2 : 4);
    wait_quiet();
    stop_background();
    exp_ready_pct = 100;
    measure_clause_latency();
    check_registers("random");
  endtask

  // ------------------------------------------------------------------
  // order cases
  task automatic order_load_then_alu_read();
    bit [7:0] src [SLOTS];
    bit [5:0] dst [COMPONENTS];
    for (int i = 0; i < 4; i++) begin
      stim.send_gm(2, 0, 28 + i, i, 6, 1);
      for (int j = 0; j < SLOTS; j++) src[j] = (j < 3) ? src_reg(6, 1) : src_reg(j % 6, j % 4);
      stim.no_dst(dst);
      dst[1] = dst_reg(7);
      stim.send_bundle(2, 0, src, dst);
    end
    stim.send_exp(2, 7, 4'h2);
    wait_quiet();
  endtask

  task automatic order_export_blocked_then_write();
    bit [5:0] dst [COMPONENTS];
    exp_hold = 1;
    stim.send_exp(3, 0, 4'hF);
    stim.send_exp(3, 7, 4'hF);
    stim.all_dst_reg(7, dst);
    stim.send_simple_bundle(3, 0, 1, 2, 3, 4, dst);
    stim.send_exp(3, 7, 4'hF);
    wait_cycles(60);
    exp_hold = 0;
    wait_quiet();

    exp_hold = 1;
    stim.send_exp(3, 8, 4'hD);
    stim.all_dst_reg(8, dst);
    stim.send_simple_bundle(3, 0, 5, 6, 7, 0, dst);
    wait_cycles(40);
    exp_hold = 0;
    stim.send_exp(3, 8, 4'hF);
    wait_quiet();
  endtask

  task automatic order_load_overwrites_queued_read();
    bit [7:0] src [SLOTS];
    bit [5:0] dst [COMPONENTS];
    stim.send_tex(4, 9, 4'h1, 40);
    for (int j = 0; j < SLOTS; j++) src[j] = (j % 2) ? src_reg(9, 0) : src_reg(8, 2);
    stim.no_dst(dst);
    stim.send_bundle(4, 1, src, dst);
    stim.send_gm(4, 0, 28, 0, 8, 2);
    stim.send_exp(4, 8, 4'h4);
    wait_quiet();
  endtask

  // the fetch can issue only after the export, whose buffer stays full
  task automatic order_export_then_fetch_same_register();
    exp_hold = 1;
    stim.send_exp(5, 0, 4'hF);
    stim.send_exp(5, 5, 4'hF);
    stim.send_tex(5, 5, 4'hF);
    wait_dispatched();
    wait_cycles(10);
    expect_tex_ready_low = 1;
    wait_cycles(90);
    expect_tex_ready_low = 0;
    exp_hold = 0;
    wait_quiet();

    exp_hold = 1;
    stim.send_exp(5, 6, 4'hF);
    stim.send_tex(5, 6, 4'hF);
    wait_cycles(60);
    exp_hold = 0;
    stim.send_exp(5, 6, 4'hF);
    wait_quiet();
  endtask

  task automatic order_twelve_rows_then_fetch();
    bit [7:0] src [SLOTS];
    bit [5:0] dst [COMPONENTS];
    for (int j = 0; j < SLOTS; j++) src[j] = src_reg(j, 0);
    stim.no_dst(dst);
    dst[0] = dst_reg(20);
    stim.send_bundle(2, 1, src, dst);
    stim.send_tex(2, 11, 4'h1);
    stim.send_bundle(2, 1, src, dst);
    stim.send_exp(2, 20, 4'h1);
    wait_quiet();

    // the same with a bundle spread over all four banks
    for (int j = 0; j < SLOTS; j++) src[j] = src_reg(j, j % 4);
    stim.send_bundle(3, 0, src, dst);
    stim.send_tex(3, 11, 4'h8);
    stim.send_tex(3, 10, 4'h4);
    stim.send_bundle(3, 0, src, dst);
    wait_quiet();
  endtask

  // ALU write of r0.x, then a fetch and an export of r0.x: the beat is the younger write
  task automatic order_alu_write_then_fetch();
    bit [7:0] src [SLOTS];
    bit [5:0] dst [COMPONENTS];
    $display("order_alu_write_then_fetch at core cycle %0d", cycle);
    for (int gap = 0; gap <= 4; gap++) begin
      for (int j = 0; j < SLOTS; j++) src[j] = src_zero(6'(rng.next()));
      stim.no_dst(dst);
      dst[0] = dst_reg(0);
      stim.send_bundle(0, 0, src, dst);
      stim.idle(gap);
      stim.send_tex(0, 0, 4'h1);
      stim.send_exp(0, 0, 4'h1);
      wait_quiet();
      if (model.regs[0][0][0][31:28] !== 4'hA) fail("r0.x of wave 0 does not hold texture data in the model");
    end
  endtask

  // ALU write of r0.x, then an export or a store of r0.x right behind it
  task automatic order_alu_write_then_export();
    bit [7:0] src [SLOTS];
    bit [5:0] dst [COMPONENTS];
    $display("order_alu_write_then_export at core cycle %0d", cycle);
    for (int gap = 0; gap <= 2; gap++) begin
      for (int j = 0; j < SLOTS; j++) src[j] = (j == 0) ? src_reg(0, 0) : src_zero(6'(gap));
      stim.no_dst(dst);
      dst[0] = dst_reg(0);
      stim.send_bundle(0, gap % 2, src, dst);
      stim.idle(gap);
      stim.send_exp(0, 0, 4'h1);
      wait_quiet();
    end

    // store of r0.x, then a load and the window
    for (int gap = 0; gap <= 2; gap++) begin
      for (int j = 0; j < SLOTS; j++) src[j] = (j < 3) ? src_reg(4 + gap, 3 - j) : src_zero();
      stim.no_dst(dst);
      dst[0] = dst_reg(0);
      stim.send_bundle(2, gap % 2, src, dst);
      stim.idle(gap);
      stim.send_gm(2, 1, 28, 1, 0, 0);
      stim.send_gm(2, 0, 28, 1, 13, 2);
      stim.send_exp(2, 13, 4'h4);
      wait_quiet();
      for (int l = 0; l < LANES; l += 5) window_check(model.regs[2][28][1][DWORD*l +: GM_ADDR_BITS]);
    end
  endtask

  // writer of r1.y, then a reader of r1.y after 0 to 10 idle cycles
  task automatic scoreboard_same_edge_sweep();
    bit [7:0] src [SLOTS];
    bit [5:0] dst [COMPONENTS];
    $display("scoreboard_same_edge_sweep at core cycle %0d", cycle);
    for (int j = 0; j < SLOTS; j++) src[j] = src_zero();
    stim.no_dst(dst);
    dst[1] = dst_reg(1);
    stim.send_bundle(1, 1, src, dst);
    for (int gap = 0; gap <= 10; gap++) begin
      for (int j = 0; j < SLOTS; j++) src[j] = (j >= 3 && j < 6) ? src_reg(1, 1) : src_zero();
      stim.no_dst(dst);
      dst[1] = dst_reg(1);
      stim.send_bundle(1, 1, src, dst);
      stim.idle(gap);
      for (int j = 0; j < SLOTS; j++) src[j] = (j % 4 == 1) ? src_reg(1, 1) : src_zero();
      stim.no_dst(dst);
      stim.send_bundle(1, gap % 2, src, dst);
      wait_quiet();
    end
    stim.send_exp(1, 1, 4'h2);
    wait_quiet();
  endtask

  // Each wavefront alone reaches a bundle a cycle, and an export that waits
  // with 16 younger words of its wavefront queued behind it keeps its place
  // while the sequence numbers wrap.
  task automatic order_sequence_wrap();
    bit [7:0] src [SLOTS];
    bit [5:0] dst [COMPONENTS];
    $display("order_sequence_wrap at core cycle %0d", cycle);
    for (int w = 0; w < WAVES; w++) begin
      int rate;
      for (int i = 0; i < 40; i++) begin
        for (int j = 0; j < SLOTS; j++) src[j] = src_zero(6'(rng.next()));
        stim.no_dst(dst);
        stim.send_bundle(w, i % 2, src, dst, 1 + w);
      end
      wait_quiet();
      rate = check.phase_rate(1 + w);
      if (rate < 100) fail($sformatf("wave %0d alone: operand rate %0d%%, expected 100%%", w, rate));
    end

    for (int round = 0; round < 12; round++) begin
      int w, v;
      w = 2 + round % 4;
      v = 2 + (round + 1) % 4;
      // other traffic, so that the numbers wrap at different places
      for (int i = 0; i < 5 + 7 * round; i++) begin
        stim.no_dst(dst);
        stim.send_simple_bundle(i % 2 ? v : w, i % 2, i % 8, (i + 1) % 8, (i + 2) % 8, (i + 3) % 8, dst);
      end
      wait_quiet();
      exp_hold = 1;
      stim.send_exp(w, 10, 4'hF);
      stim.send_exp(w, 11, 4'h1);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        for (int j = 0; j < SLOTS; j++) src[j] = src_zero();
        stim.no_dst(dst);
        stim.send_bundle(w, 1, src, dst);
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) stim.send_tex(w, 12 + i, 4'h1);
      for (int i = 0; i < QUEUE_DEPTH; i++) stim.send_gm(w, 0, 28, 0, 16 + i, 1);
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) stim.send_exp(w, i, 4'h3);
      for (int j = 0; j < SLOTS; j++) src[j] = (j < 3) ? src_reg(9, 0) : src_zero();
      stim.no_dst(dst);
      dst[0] = dst_reg(11);
      stim.send_bundle(w, 0, src, dst);
      wait_dispatched();
      wait_cycles(40);
      exp_hold = 0;
      wait_quiet();
    end
  endtask

  // All 32 write IDs in flight: eight fetches with their beats held take
  // every ID, then a word of another wavefront and a reader of one fetched
  // component, which must wait for its beat. The first fetch's mask sets
  // which component each ID serves, and the fetching wavefront alternates.
  task automatic scoreboard_all_write_ids();
    bit [7:0] src [SLOTS];
    bit [5:0] dst [COMPONENTS];
    int a, b, rounds;
    $display("scoreboard_all_write_ids at core cycle %0d", cycle);
    b = 4;
    rounds = 0;
    for (int round = 0; round < COMPONENTS * WRITE_IDS; round++) begin
      int id, offset, base, start, n, target_fetch, target_comp, held_beats;
      bit [3:0] mask [8];
      id = round % WRITE_IDS;
      offset = (id - round / WRITE_IDS) & 3;
      if (offset != 0 && id >= offset + 28) continue;
      a = (rounds % 2) ? 5 : 3;
      base = (rounds % 2) ? 12 : 0;
      rounds++;
      n = 0;
      held_beats = 0;
      target_fetch = 0;
      target_comp = 0;
      for (int f = 0; f < 8; f++) begin
        mask[f] = (f == 0 && offset != 0) ? 4'((1 << offset) - 1) : 4'hF;
        for (int c = 0; c < COMPONENTS; c++)
          if (mask[f][c]) begin
            if (n == id) begin
              target_fetch = f;
              target_comp = c;
            end
            n++;
          end
        if (f < 4) held_beats += $countones(mask[f]);
      end
      start = int'(check.tex_beats_seen);
      tex_hold = 1;
      for (int f = 0; f < 8; f++) begin
        stim.send_tex(a, base + f, mask[f]);
        if (f == (target_fetch < 4 ? 3 : 7)) begin
          for (int j = 0; j < SLOTS; j++) src[j] = src_zero();
          stim.no_dst(dst);
          stim.send_bundle(b, 1, src, dst);
          for (int j = 0; j < SLOTS; j++)
            src[j] = (j % 4 == target_comp) ? src_reg(base + target_fetch, target_comp) : src_zero();
          stim.send_bundle(a, 0, src, dst);
        end
      end
      wait_dispatched();
      if (target_fetch >= 4) begin
        // the first four fetches complete, the last four stay open
        tex_beat_limit = start + held_beats;
        tex_hold = 0;
      end
      wait_cycles(30);
      tex_hold = 0;
      tex_beat_limit = 64'h7FFF_FFFF_FFFF_FFFF;
      wait_quiet(10);
    end
    for (int r = 0; r < 8; r++) stim.send_exp(3, r, 4'hF);
    for (int r = 12; r < 20; r++) stim.send_exp(5, r, 4'hF);
    wait_quiet();
  endtask

  task automatic test_order();
    setup_world(2, 5, 12, 0);
    order_load_then_alu_read();
    order_export_blocked_then_write();
    order_load_overwrites_queued_read();
    order_export_then_fetch_same_register();
    order_twelve_rows_then_fetch();
    order_alu_write_then_fetch();
    order_alu_write_then_export();
    scoreboard_same_edge_sweep();
    order_sequence_wrap();
    scoreboard_all_write_ids();
    check_registers("order");
  endtask

  // ------------------------------------------------------------------
  // write buffer, calendar and bypass
  task automatic buffer_bypass_windows();
    bit [7:0] src [SLOTS];
    bit [5:0] dst [COMPONENTS];
    // Every slot takes every component from each bypass register, so the
    // reader's components turn by one from pass to pass.
    for (int pass = 0; pass < 40; pass++) begin
      int gap, turn;
      gap = pass % 10;
      turn = pass / 10;
      stim.all_dst_reg(22, dst);
      stim.send_simple_bundle(2, 0, gap % 8, 1, 2, 3, dst);
      for (int f = 0; f < gap; f++) begin
        stim.no_dst(dst);
        stim.send_simple_bundle(3, rng.below(2), f % 8, 4, 5, 6, dst);
      end
      for (int j = 0; j < SLOTS; j++) src[j] = src_reg(22, (j + turn) % 4);
      stim.no_dst(dst);
      if (gap % 2) dst[gap % 4] = dst_reg(23);
      stim.send_bundle(2, 1, src, dst);
      wait_dispatched();
    end
    wait_quiet();

    // temporaries of context 0, wave 0
    for (int pass = 0; pass < 40; pass++) begin
      int gap, turn;
      gap = pass % 10;
      turn = pass / 10;
      for (int k = 0; k < COMPONENTS; k++) dst[k] = dst_temp(2);
      stim.send_simple_bundle(0, 0, gap % 8, 1, 2, 3, dst);
      for (int f = 0; f < gap; f++) begin
        stim.no_dst(dst);
        stim.send_simple_bundle(3, 1, f % 8, 4, 5, 6, dst);
      end
      for (int j = 0; j < SLOTS; j++) src[j] = src_temp(2, (j + turn) % 4);
      stim.all_dst_reg(24, dst);
      stim.send_bundle(0, 0, src, dst);
      wait_dispatched();
    end
    stim.send_exp(0, 24, 4'hF);
    wait_quiet();
  endtask

  // rows from the result register, the write register and the buffer meet on bank x
  task automatic buffer_bank_row_mix();
    bit [5:0] dst [COMPONENTS];
    for (int round = 0; round < 4; round++) begin
      stim.no_dst(dst);
      dst[0] = dst_reg(12 + round);
      stim.send_simple_bundle(2, 0, 0, 1, 2, 3, dst);
      stim.send_gm(2, 0, 28, round % 2, 16 + round, 0);
      stim.send_tex(2, 20 + round, 4'h1);
      for (int f = 0; f < round; f++) begin
        stim.no_dst(dst);
        stim.send_simple_bundle(3, 1, f, 1, 2, 3, dst);
      end
      stim.send_tex(2, 24 + round % 4, 4'h3);
      stim.send_gm(2, 0, 28, 1, 12 + round, 0);
      for (int f = 0; f < 6; f++) begin
        stim.no_dst(dst);
        stim.send_simple_bundle(3, f % 2, (f + round) % 8, 1, 2, 3, dst);
      end
      stim.no_dst(dst);
      dst[0] = dst_reg(20 + round);
      stim.send_simple_bundle(2, 1, 4, 5, 6, 7, dst);
    end
    for (int r = 12; r < 28; r++) stim.send_exp(2, r, 4'h1);
    wait_quiet();
  endtask

  // A texture beat for bank x arrives in a long stream of bank x reads
  // from context 1. A bundle of the fetch's wavefront in context 0 reads the
  // beat's register, so its delivery shows when the row reached the bank.
  task automatic buffer_beat_wait_bound();
    bit [7:0] src [SLOTS];
    bit [5:0] dst [COMPONENTS];
    int landing;
    check.beat_wait_max = 0;
    for (int pass = 0; pass < 3; pass++) begin
      stim.send_tex(2, 20 + pass, 4'h1, 20 + 7 * pass);
      for (int j = 0; j < SLOTS; j++) src[j] = src_reg(20 + pass, 0);
      stim.no_dst(dst);
      stim.send_bundle(2, 0, src, dst, 3 + pass);
      for (int i = 0; i < 140; i++) begin
        stim.no_dst(dst);
        stim.send_simple_bundle(3 + i % 2, 1, i % 8, (i + 1) % 8, (i + 2) % 8, (i + 3) % 8, dst);
      end
      wait_quiet();
      landing = int'(check.phase_first[3 + pass] - last_beat_cycle);
      $display("texture beat to the delivery of its reader %0d cycles, in a stream of bank x reads", landing);
      if (landing > BEAT_WAIT_LIMIT + CLAUSE_LATENCY_LIMIT)
        fail($sformatf("a texture beat took %0d cycles to reach its reader behind bank reads", landing));
    end
    $display("longest texture beat wait at the port %0d cycles", check.beat_wait_max);
    if (check.beat_wait_max > BEAT_WAIT_LIMIT)
      fail($sformatf("a texture beat waited %0d cycles at the port", check.beat_wait_max));
    for (int i = 0; i < 3; i++) stim.send_exp(2, 20 + i, 4'h1);
    wait_quiet();
  endtask

  // two writes of one register component land in program order
  task automatic buffer_write_order();
    bit [5:0] dst [COMPONENTS];
    stim.send_tex(4, 18, 4'hF, 12);
    stim.all_dst_reg(18, dst);
    stim.send_simple_bundle(4, 0, 0, 1, 2, 3, dst);
    stim.all_dst_reg(19, dst);
    stim.send_simple_bundle(4, 0, 4, 5, 6, 7, dst);
    stim.send_tex(4, 19, 4'h5, 3);
    stim.send_gm(4, 0, 29, 0, 20, 1);
    stim.send_tex(4, 20, 4'h2);
    stim.send_tex(4, 21, 4'h8, 20);
    stim.send_gm(4, 0, 28, 1, 21, 3);
    stim.send_gm(4, 0, 28, 0, 22, 2);
    stim.send_gm(4, 0, 30, 2, 22, 2);
    for (int r = 18; r < 23; r++) stim.send_exp(4, r, 4'hF);
    wait_quiet();
  endtask

  // A load row, a texture beat or both for one bank arrive in a stream of
  // bundles that read a new register of that bank in every cycle. Each row
  // waits in the buffer, holds the bank after DRAIN_LIMIT cycles and lands.
  // A reader of the row's register shows when it landed, and the load
  // latency counts the wait. Two passes of each kind use both buffer rows.
  task automatic buffer_drain_hold();
    bit [7:0] src [SLOTS];
    bit [5:0] dst [COMPONENTS];
    bit [31:0] unloaded, latency;
    int beat_reader;
    $display("buffer_drain_hold at core cycle %0d", cycle);
    for (int c = 0; c < COMPONENTS; c++)
      for (int pass = 0; pass < 5; pass++) begin
        bit with_load, with_beat;
        int phase;
        with_load = pass != 2 && pass != 3;
        with_beat = pass >= 2;
        phase = 6 + pass;
        check.phase_count[phase] = 0;
        if (with_load) begin
          wait_quiet();
          stim.send_gm(0, 0, 28, 0, 21, c);
          wait_quiet();
          reg_read(REG_GM_LOAD_LATENCY, unloaded);
        end
        if (with_beat) stim.send_tex(0, 20, 4'(1 << c), 10 + 3 * pass);
        if (with_load) stim.send_gm(0, 0, 28, 0, 22, c);
        stim.no_dst(dst);
        for (int j = 0; j < SLOTS; j++) src[j] = (j == c) ? src_reg(with_beat ? 20 : 22, c) : src_zero();
        stim.send_bundle(0, 0, src, dst, phase);
        for (int i = 0; i < 100; i++) begin
          for (int j = 0; j < SLOTS; j++)
            src[j] = (j == 0) ? src_reg((i + pass) % 8, c) : src_temp((i + j) % TEMPS_PER_CONTEXT, j % 4);
          stim.no_dst(dst);
          stim.send_bundle(1, 1, src, dst);
        end
        stim.send_exp(0, 20 + 2 * with_load, 4'(1 << c));
        wait_quiet();
        if (with_beat) begin
          beat_reader = int'(check.phase_first[phase] - last_beat_cycle);
          $display("bank %0d busy: beat to its reader %0d cycles", c, beat_reader);
          if (beat_reader > 2 + DRAIN_WAIT_LIMIT + CLAUSE_LATENCY_LIMIT)
            fail($sformatf("beat for bank %0d behind reads: its reader came %0d cycles after it, limit %0d", c,
                           beat_reader, 2 + DRAIN_WAIT_LIMIT + CLAUSE_LATENCY_LIMIT));
        end
        if (with_load) begin
          reg_read(REG_GM_LOAD_LATENCY, latency);
          $display("bank %0d busy: load latency %0d, unloaded %0d", c, latency, unloaded);
          if (latency <= unloaded || latency > GM_LOAD_LATENCY_LIMIT + DRAIN_WAIT_LIMIT)
            fail($sformatf("load for bank %0d behind reads: gm_load_latency %0d, expected %0d .. %0d", c, latency,
                           unloaded + 1, GM_LOAD_LATENCY_LIMIT + DRAIN_WAIT_LIMIT));
        end
      end
  endtask

  task automatic test_buffer();
    setup_world(0, 5, 8);
    buffer_bypass_windows();
    buffer_bank_row_mix();
    buffer_beat_wait_bound();
    buffer_drain_hold();
    buffer_write_order();
    check_registers("buffer");
  endtask

  // ------------------------------------------------------------------
  // group memory
  task automatic gm_two_lanes_one_dword();
    stim.send_gm(2, 1, 28, 2, 0, 0);
    stim.send_gm(2, 0, 28, 2, 10, 1);
    stim.send_gm(2, 1, 28, 2, 1, 3);
    stim.send_gm(2, 0, 28, 2, 10, 3);
    stim.send_exp(2, 10, 4'hA);
    wait_quiet();
    for (int l = 0; l < 4; l++) window_check(2 * 1024 + 16 + l);
  endtask

  task automatic gm_load_after_store();
    row_t rows [COMPONENTS];
    stim.send_gm(3, 1, 28, 0, 1, 1);
    stim.send_gm(3, 0, 28, 0, 11, 2);
    stim.send_gm(3, 1, 28, 0, 2, 3);
    stim.send_gm(3, 0, 28, 0, 11, 3);
    stim.send_exp(3, 11, 4'hC);
    wait_quiet();

    // another wavefront's store, issued well before the load
    for (int c = 0; c < COMPONENTS; c++) rows[c] = stim.address_row(4, c);
    stim.send_tex_rows(5, 27, rows);
    wait_quiet();
    stim.send_gm(4, 1, 28, 1, 3, 0);
    wait_cycles(30);
    stim.send_gm(5, 0, 27, 1, 12, 0);
    stim.send_exp(5, 12, 4'h1);
    wait_quiet();
  endtask

  // back-to-back loads, the first with 16 lanes on 16 rows of one bank
  task automatic gm_back_to_back_conflicts();
    bit [5:0] dst [COMPONENTS];
    stim.send_gm(2, 1, 28, 1, 4, 2);
    stim.send_gm(2, 0, 28, 1, 12, 0);
    stim.send_gm(2, 0, 28, 1, 13, 1);
    stim.send_gm(2, 0, 28, 0, 14, 2);
    stim.send_gm(2, 0, 28, 1, 15, 3);
    stim.send_gm(3, 0, 28, 1, 13, 0);
    stim.send_gm(3, 1, 28, 1, 5, 0);
    stim.send_gm(3, 0, 28, 1, 14, 0);
    stim.no_dst(dst);
    stim.send_simple_bundle(2, 0, 12, 13, 14, 15, dst);
    stim.send_exp(2, 12, 4'h1);
    stim.send_exp(2, 13, 4'h2);
    stim.send_exp(2, 14, 4'h4);
    stim.send_exp(2, 15, 4'h8);
    stim.send_exp(3, 13, 4'h1);
    stim.send_exp(3, 14, 4'h1);
    wait_quiet();
  endtask

  task automatic gm_latency_with_conflicts();
    bit [31:0] value;
    wait_quiet();
    stim.send_gm(4, 0, 28, 1, 16, 0);
    wait_quiet();
    reg_read(REG_GM_LOAD_LATENCY, value);
    $display("group memory load latency over 16 rows of one bank %0d cycles", value);
    if (value < 8 + 15 || value > GM_LOAD_LATENCY_LIMIT + 15)
      fail($sformatf("latency %0d of a load on 16 rows of one bank outside 23 .. 24", value));
  endtask

  // Loads whose lanes from lane n upward share one row of bank 0, both
  // halves of it, while each lane below n has a bank of its own. Lane n
  // leads the row, so every lane above it must join its access and the load
  // must take no longer than an unloaded one. A store to the same pattern
  // gives the load known data.
  task automatic gm_shared_row_leaders();
    row_t rows [COMPONENTS];
    bit [31:0] value;
    int base;
    $display("gm_shared_row_leaders at core cycle %0d", cycle);
    base = 6 * 1024;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < COMPONENTS; c++)
        for (int l = 0; l < LANES; l++) begin
          int a;
          a = (l < 4 * r + c) ? base + 1 + l : base + 96 + 16 * (l % 2);
          rows[c][DWORD*l +: DWORD] = {19'(rng.next()), 13'(a)};
        end
      stim.send_tex_rows(6, 20 + r, rows);
    end
    stim.send_tex(6, 16, 4'hF);
    wait_quiet();

    for (int leader = 0; leader < LANES - 1; leader++) begin
      int r, c;
      r = 20 + leader / 4;
      c = leader % 4;
      stim.send_gm(6, 1, r, c, 16, (c + 1 + leader % 3) % 4);
      wait_quiet();
      stim.send_gm(6, 0, r, c, 17, c);
      stim.send_exp(6, 17, 4'(1 << c));
      wait_quiet();
      reg_read(REG_GM_LOAD_LATENCY, value);
      if (value !== gm_load_latency)
        fail($sformatf("load led by lane %0d on one row of bank 0: latency %0d, unloaded %0d", leader, value,
                       gm_load_latency));
    end
  endtask

  task automatic gm_window();
    bit [15:0] address;
    bit [31:0] value;
    window_write(0, 32'h0BAD_F00D);
    window_write(8191, 32'h1234_5678);
    window_check(0);
    window_check(8191);
    for (int i = 0; i < 6; i++) window_write(4 * 1024 + 16 + rng.below(4), rng.next());
    for (int a = 0; a < 16; a++) window_write(4 * 1024 + a, rng.next());
    stim.send_gm(4, 0, 28, 0, 17, 3);
    stim.send_gm(4, 0, 28, 2, 18, 3);
    stim.send_exp(4, 17, 4'h8);
    stim.send_exp(4, 18, 4'h8);
    wait_quiet();
    stim.send_gm(4, 1, 28, 3, 6, 1);
    wait_quiet();
    for (int l = 0; l < LANES; l++) window_check(model.regs[4][28][3][DWORD*l +: GM_ADDR_BITS]);

    // address bits 1:0 are ignored
    address = window_address(4 * 1024 + 3) | 16'h0003;
    reg_read(address, value);
    if (value !== model.gm[4 * 1024 + 3]) fail("window read ignores reg_addr[1:0] wrongly");
  endtask

  // ------------------------------------------------------------------
  // group memory stores over several rounds, on rows 224 to 239 (wave 7's region)
  localparam int STORE_WAVE = 7;
  localparam int STORE_BASE = 7 * 1024;
  localparam int STORE_ROWS = 16;
  localparam int STORE_ADDRESS = 16;
  localparam int STORE_DATA = 20;
  localparam int STORE_LOADED = 24;

  function automatic int store_dword(int bank, int row, int half);
    return STORE_BASE + 32 * row + 16 * half + bank;
  endfunction

  function automatic row_t dword_row(int dwords [LANES]);
    row_t row;
    for (int l = 0; l < LANES; l++) row[DWORD*l +: DWORD] = {19'(rng.next()), 13'(dwords[l])};
    return row;
  endfunction

  // Row half k (row k / 2, half k % 2) on all 16 banks is address pattern k,
  // in r0 to r7 of wave 7. Every dword of the rows starts with known data.
  task automatic store_rows_setup();
    row_t address [COMPONENTS];
    row_t data [COMPONENTS];
    int dwords [LANES];
    for (int k = 0; k < 2 * STORE_ROWS; k++) begin
      for (int l = 0; l < LANES; l++) dwords[l] = store_dword(l, k / 2, k % 2);
      address[k % 4] = dword_row(dwords);
      data[k % 4] = stim.garbage_row();
      if (k % 4 == 3) begin
        stim.send_tex_rows(STORE_WAVE, k / 4, address);
        stim.send_tex_rows(STORE_WAVE, 8 + k / 4, data);
      end
    end
    for (int k = 0; k < 2 * STORE_ROWS; k++) stim.send_gm(STORE_WAVE, 1, k / 4, k % 4, 8 + k / 4, (k + 1) % 4);
    wait_quiet();
  endtask

  // both halves of rows first to last on every bank, loaded and exported
  task automatic store_rows_check(int first, int last);
    bit [3:0] mask;
    mask = 0;
    for (int k = 2 * first; k <= 2 * last + 1; k++) begin
      stim.send_gm(STORE_WAVE, 0, k / 4, k % 4, STORE_LOADED + (k / 4) % 4, k % 4);
      mask[k % 4] = 1;
      if (k % 4 == 3 || k == 2 * last + 1) begin
        stim.send_exp(STORE_WAVE, STORE_LOADED + (k / 4) % 4, mask);
        mask = 0;
      end
    end
    wait_quiet();
  endtask

  // Address rows go into r16 to r19 and fresh data into r20 to r23, and all
  // of it has landed before the words of a case are sent.
  task automatic store_case_registers(row_t address [$]);
    row_t rows [COMPONENTS];
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < COMPONENTS; c++) begin
        int i;
        i = 4 * r + c;
        rows[c] = address[i < address.size() ? i : 0];
      end
      stim.send_tex_rows(STORE_WAVE, STORE_ADDRESS + r, rows);
      for (int c = 0; c < COMPONENTS; c++) rows[c] = stim.garbage_row();
      stim.send_tex_rows(STORE_WAVE, STORE_DATA + r, rows);
    end
    wait_quiet();
  endtask

  // words on address row i and data row j of the case
  function automatic void store_word(int i, int j);
    int ac, dc;
    ac = i % 4;
    dc = j % 4;
    if (dc == ac) dc = (dc + 1) % 4;
    stim.send_gm(STORE_WAVE, 1, STORE_ADDRESS + i / 4, ac, STORE_DATA + j / 4, dc);
  endfunction

  function automatic void load_word(int i, int k);
    stim.send_gm(STORE_WAVE, 0, STORE_ADDRESS + i / 4, i % 4, STORE_LOADED + k / 4, k % 4);
  endfunction

  // Lanes 0 and 1 on two rows of bank 0, so the store takes two rounds,
  // with the other lanes on banks of their own. The second row is above,
  // then below, the first, and the lanes use both halves.
  task automatic gm_store_two_rounds();
    row_t address [$];
    int dwords [LANES];
    int rows [COMPONENTS][2];
    int halves [COMPONENTS][2];
    $display("gm_store_two_rounds at core cycle %0d", cycle);
    rows = '{'{0, 1}, '{2, 3}, '{5, 4}, '{6, 7}};
    halves = '{'{0, 0}, '{1, 0}, '{0, 1}, '{1, 1}};
    for (int c = 0; c < COMPONENTS; c++) begin
      for (int l = 2; l < LANES; l++) dwords[l] = store_dword(l, rows[c][l % 2], c % 2);
      for (int l = 0; l < 2; l++) dwords[l] = store_dword(0, rows[c][l], halves[c][l]);
      address.push_back(dword_row(dwords));
    end
    store_case_registers(address);
    for (int c = 0; c < COMPONENTS; c++) store_word(c, c);
    for (int c = 0; c < COMPONENTS; c++) load_word(c, c);
    stim.send_exp(STORE_WAVE, STORE_LOADED, 4'hF);
    wait_quiet();
    store_rows_check(0, 7);
  endtask

  // Stores with two, four and 16 rows on one bank, the lanes of one row
  // interleaved with those of the others and on both halves.
  task automatic gm_store_rows_one_bank();
    row_t address [$];
    int dwords [LANES];
    $display("gm_store_rows_one_bank at core cycle %0d", cycle);
    for (int l = 0; l < LANES; l++) dwords[l] = l < 4 ? store_dword(3, 8 + l % 2, (l / 2 + l) % 2) : store_dword(l, 8, 0);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = l < 8 ? store_dword(5, 10 + l % 4, l / 4) : store_dword(l, 11, 1);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(9, l, l % 2);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(0, STORE_ROWS - 1 - l, (l / 2) % 2);
    address.push_back(dword_row(dwords));
    store_case_registers(address);
    for (int c = 0; c < COMPONENTS; c++) store_word(c, c);
    for (int c = 0; c < COMPONENTS; c++) load_word(c, c);
    stim.send_exp(STORE_WAVE, STORE_LOADED, 4'hF);
    wait_quiet();
    store_rows_check(0, STORE_ROWS - 1);
  endtask

  // Each store is followed at once by a load: of the same dwords, of the
  // other halves of its rows, and of other rows of the same banks, for
  // stores of one round, of two rows on bank 0 and of 16 rows on bank 7.
  task automatic gm_store_then_load();
    row_t address [$];
    int dwords [LANES];
    int pairs [6][2];
    $display("gm_store_then_load at core cycle %0d", cycle);
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(l, 12, 0);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(l, 12, 1);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(l, 14, 0);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = l < 2 ? store_dword(0, 13 + l, 1) : store_dword(l, 13, 1);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = l < 2 ? store_dword(0, 15 - 3 * l, l) : store_dword(l, 15, 0);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(7, l, l % 2);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(7, l, 1 - l % 2);
    address.push_back(dword_row(dwords));
    store_case_registers(address);
    // store address row, load address row
    pairs = '{'{0, 0}, '{1, 0}, '{0, 2}, '{3, 3}, '{3, 4}, '{5, 6}};
    for (int p = 0; p < 6; p++) begin
      store_word(pairs[p][0], p);
      load_word(pairs[p][1], p);
      stim.send_exp(STORE_WAVE, STORE_LOADED + p / 4, 4'(1 << (p % 4)));
    end
    store_word(6, 14);
    load_word(5, 8);
    store_word(5, 15);
    load_word(6, 9);
    stim.send_exp(STORE_WAVE, STORE_LOADED + 2, 4'h3);
    wait_quiet();
    store_rows_check(0, STORE_ROWS - 1);
  endtask

  // Stores back to back on overlapping dwords and on the other halves of
  // the same words, two stores of two rounds with their lanes swapped, and
  // a store followed at once by a load of one dword with all 16 lanes.
  task automatic gm_back_to_back_stores();
    row_t address [$];
    int dwords [LANES];
    $display("gm_back_to_back_stores at core cycle %0d", cycle);
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(l, 2, 0);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword((l + 8) % 16, 2, l / 8);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(l, 2, 1);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = l < 2 ? store_dword(4, 3 + l, 0) : store_dword(l, 3, 1);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = l < 2 ? store_dword(4, 4 - l, 0) : store_dword(l, 4, 1);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(l, 5, l % 2);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(6, 5, 0);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(10, l, 0);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(10, STORE_ROWS - 1, 0);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(10, 0, 0);
    address.push_back(dword_row(dwords));
    store_case_registers(address);

    for (int i = 0; i < 3; i++) store_word(i, i);
    load_word(0, 0);
    load_word(2, 1);
    store_word(3, 3);
    store_word(4, 4);
    store_word(3, 5);
    load_word(3, 2);
    load_word(4, 3);
    stim.send_exp(STORE_WAVE, STORE_LOADED, 4'hF);
    store_word(5, 6);
    load_word(6, 4);
    store_word(7, 7);
    load_word(8, 5);
    store_word(7, 8);
    load_word(9, 6);
    stim.send_exp(STORE_WAVE, STORE_LOADED + 1, 4'h7);
    wait_quiet();
    store_rows_check(0, STORE_ROWS - 1);
  endtask

  // Two or more lanes of one store on one dword, the highest winning: in a
  // store of one round, in the second of four rounds on bank 6, in the
  // first of four, and all 16 lanes on one dword.
  task automatic gm_store_lanes_one_dword();
    row_t address [$];
    int dwords [LANES];
    $display("gm_store_lanes_one_dword at core cycle %0d", cycle);
    for (int l = 0; l < LANES; l++) dwords[l] = (l == 4 || l == 11) ? store_dword(2, 6, 1) : store_dword(l, 6, 0);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(l, 8, 1);
    dwords[0] = store_dword(6, 8, 0);
    dwords[3] = store_dword(6, 9, 1);
    dwords[9] = store_dword(6, 9, 1);
    dwords[15] = store_dword(6, 9, 1);
    dwords[5] = store_dword(6, 10, 0);
    dwords[12] = store_dword(6, 9, 0);
    dwords[13] = store_dword(6, 11, 1);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(l, 13, 1);
    dwords[1] = store_dword(6, 12, 0);
    dwords[14] = store_dword(6, 12, 0);
    dwords[2] = store_dword(6, 14, 1);
    dwords[15] = store_dword(6, 15, 0);
    address.push_back(dword_row(dwords));
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(8, 7, 1);
    address.push_back(dword_row(dwords));
    store_case_registers(address);
    for (int c = 0; c < COMPONENTS; c++) store_word(c, c);
    for (int c = 0; c < COMPONENTS; c++) load_word(c, c);
    stim.send_exp(STORE_WAVE, STORE_LOADED, 4'hF);
    wait_quiet();
    store_rows_check(6, 15);
  endtask

  // Back-to-back words of one wavefront, each lane on one of 12 dwords
  // (banks 12 and 13, rows 0 to 2, both halves), so that lanes share
  // dwords and rows and every bank takes several rows.
  task automatic gm_store_dense_random();
    $display("gm_store_dense_random at core cycle %0d", cycle);
    for (int round = 0; round < 6; round++) begin
      row_t address [$];
      int dwords [LANES];
      int loads;
      for (int i = 0; i < 16; i++) begin
        for (int l = 0; l < LANES; l++) dwords[l] = store_dword(12 + rng.below(2), rng.below(3), rng.below(2));
        address.push_back(dword_row(dwords));
      end
      store_case_registers(address);
      loads = 0;
      for (int i = 0; i < 24; i++) begin
        if (rng.chance(55)) begin
          store_word(rng.below(16), rng.below(16));
        end else begin
          load_word(rng.below(16), loads % 16);
          stim.send_exp(STORE_WAVE, STORE_LOADED + (loads % 16) / 4, 4'(1 << (loads % 4)));
          loads++;
        end
      end
      wait_quiet();
    end
    store_rows_check(0, 2);
  endtask

  // A window read of the dword that the store just before it wrote in its
  // last round, raised every second cycle from 0 to 40 cycles after the
  // store is accepted, so that it waits for the store's credit or arrives
  // as the credit returns. The store covers 16 rows of bank 11, or one row
  // of every bank behind such a store (0 to 30 cycles), so that the read
  // also waits for a store of one round.
  task automatic gm_window_after_store();
    row_t address [$];
    int dwords [LANES];
    int last [2];
    $display("gm_window_after_store at core cycle %0d", cycle);
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(11, l, l % 2);
    address.push_back(dword_row(dwords));
    last[0] = dwords[LANES-1];
    for (int l = 0; l < LANES; l++) dwords[l] = store_dword(l, 7, 1);
    address.push_back(dword_row(dwords));
    last[1] = dwords[6];
    store_case_registers(address);
    for (int kind = 0; kind < 2; kind++)
      for (int delay = 0; delay <= 40 - 10 * kind; delay += 2) begin
        if (kind == 1) store_word(0, 5 + delay % 11);
        store_word(kind, 4 + delay % 12);
        wait_dispatched();
        wait_cycles(delay);
        window_check(last[kind]);
        if (!model.gm_known[last[kind]]) fail("window read after a store: dword not known to the model");
        wait_quiet(10);
      end
  endtask

  // A window write, then a load of its dword on all 16 lanes, accepted from
  // 6 cycles before the write request is raised to 14 after. The register
  // side meets the request at a clk_reg edge, so the bench cannot tell which
  // of the two the core takes first. Every lane must read the old or the new
  // value, and a load accepted two or more cycles before the request issues
  // first and must read the old one.
  //
  // In the last four passes the write waits behind three stores of 16 rows,
  // and the load is accepted 40 cycles after the request, by which time the
  // core has taken it. The load then goes right behind the write and must
  // read the new value.
  task automatic gm_window_write_then_load();
    row_t address [$];
    int dwords [LANES];
    int dword;
    int news;
    $display("gm_window_write_then_load at core cycle %0d", cycle);
    dword = store_dword(5, 9, 1);
    for (int l = 0; l < LANES; l++) dwords[l] = dword;
    address.push_back(dword_row(dwords));
    for (int s = 0; s < 3; s++) begin
      for (int l = 0; l < LANES; l++) dwords[l] = store_dword(13, l, s % 2);
      address.push_back(dword_row(dwords));
    end
    store_case_registers(address);
    news = 0;
    keep_exports = 1;
    for (int offset = -6; offset <= 18; offset += offset < 14 ? 2 : 1) begin
      bit [31:0] old_value, new_value, seen;
      bit waits;
      longint accepted;
      int lead;
      waits = offset > 14;
      old_value = rng.next();
      new_value = ~old_value;
      window_write(dword, old_value);
      wait_quiet(10);
      exports_seen.delete();
      @(posedge clk_core);
      if (waits)
        for (int s = 0; s < 3; s++) store_word(1 + s, 4 + s + offset % 4);
      wait_dispatched();
      model.gm_known[dword] = 0;
      fork
        begin
          if (offset < 0) wait_cycles(-offset);
          reg_write_word(window_address(dword), new_value);
        end
        begin
          wait_cycles(waits ? 40 : offset > 0 ? offset : 0);
          load_word(0, 0);
          wait_dispatched();
          accepted = last_accept_cycle;
          stim.send_exp(STORE_WAVE, STORE_LOADED, 4'h1);
        end
      join
      wait_quiet(10);
      model.window_write(dword, new_value);
      lead = int'(accepted - reg_raise_cycle);
      seen = exports_seen[0][31:0];
      for (int l = 1; l < LANES; l++)
        if (exports_seen[0][DWORD*l +: DWORD] !== seen) fail("load of one dword read two values on its lanes");
      if (seen !== old_value && seen !== new_value)
        fail($sformatf("load next to a window write read %h, neither %h nor %h", seen, old_value, new_value));
      if (lead <= -2 && seen !== old_value)
        fail($sformatf("load accepted %0d cycles before a window write request read the new value", -lead));
      if (waits && seen !== new_value)
        fail($sformatf("load accepted %0d cycles after a window write request that waited read the old value", lead));
      news += seen === new_value;
    end
    keep_exports = 0;
    $display("loads next to a window write: %0d of 15 read the new value", news);
  endtask

  // A core reset cuts a store in its rounds: 16 rows of bank 14, or one row
  // of every bank, with the reset pin falling 0 to 40 cycles (12 for one
  // row) after the store is accepted. Each dword of the store then holds its
  // old value or the stored one, and the other half of each of its rows
  // keeps its value.
  task automatic gm_reset_in_store();
    row_t address [$];
    int dwords [2][LANES];
    string kinds [2];
    $display("gm_reset_in_store at core cycle %0d", cycle);
    kinds = '{"16 rows of one bank", "one row of every bank"};
    for (int l = 0; l < LANES; l++) dwords[0][l] = store_dword(14, l, l % 2);
    address.push_back(dword_row(dwords[0]));
    for (int l = 0; l < LANES; l++) dwords[1][l] = store_dword(l, 10, 0);
    address.push_back(dword_row(dwords[1]));
    for (int kind = 0; kind < 2; kind++) begin
      int other [LANES];
      for (int l = 0; l < LANES; l++) other[l] = dwords[kind][l] ^ 16;
      address.push_back(dword_row(other));
    end
    store_case_registers(address);
    keep_exports = 1;
    for (int kind = 0; kind < 2; kind++) begin
      int cut [3];
      cut = '{0, 0, 0};
      for (int delay = 0; delay <= (kind == 0 ? 40 : 12); delay++) begin
        bit [31:0] old_value [LANES];
        row_t data;
        int data_comp, written;
        stim.send_tex(STORE_WAVE, STORE_DATA, 4'hF);
        wait_quiet(10);
        data_comp = 2 + delay % 2;
        data = model.regs[STORE_WAVE][STORE_DATA][data_comp];
        for (int l = 0; l < LANES; l++) old_value[l] = model.gm[dwords[kind][l]];
        store_word(kind, data_comp);
        wait_dispatched();
        wait_cycles(delay);
        pulse_core_reset(1 + delay % 2);
        wait_core_out_of_reset();
        wait_quiet(10);

        exports_seen.delete();
        load_word(kind, 0);
        load_word(2 + kind, 1);
        stim.send_exp(STORE_WAVE, STORE_LOADED, 4'h3);
        wait_quiet(10);
        written = 0;
        for (int l = 0; l < LANES; l++) begin
          bit [31:0] seen;
          seen = exports_seen[0][DWORD*l +: DWORD];
          written += seen === data[DWORD*l +: DWORD];
          if (seen !== old_value[l] && seen !== data[DWORD*l +: DWORD])
            fail($sformatf("store cut by a core reset %0d cycles in: lane %0d dword %0d holds %h, neither %h nor %h",
                           delay, l, dwords[kind][l], seen, old_value[l], data[DWORD*l +: DWORD]));
          model.write_gm(dwords[kind][l], seen, 1);
        end
        model.write_reg(STORE_WAVE, STORE_LOADED, 0, exports_seen[0], 1);
        model.checkpoint();
        cut[written == 0 ? 0 : written == LANES ? 2 : 1]++;
      end
      $display("store on %s cut by a core reset: none written %0d times, some %0d, all %0d",
               kinds[kind], cut[0], cut[1], cut[2]);
    end
    keep_exports = 0;
    store_rows_check(0, STORE_ROWS - 1);
  endtask

  task automatic gm_random();
    stim.mix_alu = 30;
    stim.mix_tex = 15;
    stim.mix_gm = 40;
    exp_ready_pct = 70;
    run_random(500, 2, 5, 3);
    wait_quiet();
  endtask

  task automatic test_gm();
    setup_world(2, 5, 8, 0);
    measure_gm_load_latency(3);
    gm_two_lanes_one_dword();
    gm_load_after_store();
    gm_back_to_back_conflicts();
    gm_latency_with_conflicts();
    gm_shared_row_leaders();
    gm_window();
    store_rows_setup();
    gm_store_two_rounds();
    gm_store_rows_one_bank();
    gm_store_then_load();
    gm_back_to_back_stores();
    gm_store_lanes_one_dword();
    gm_store_dense_random();
    gm_window_after_store();
    gm_window_write_then_load();
    gm_reset_in_store();
    gm_random();
    check_registers("gm");
  endtask

  // ------------------------------------------------------------------
  // texture returns
  task automatic texture_wrong_tag_keeps_flowing();
    bit [7:0] src [SLOTS];
    bit [5:0] dst [COMPONENTS];
    stim.send_tex(2, 20, 4'hF, 0, 4'h2);
    stim.send_tex(2, 21, 4'hF);
    for (int j = 0; j < SLOTS; j++) src[j] = src_reg(j % 2 ? 20 : 21, j % 4);
    stim.no_dst(dst);
    stim.send_bundle(2, 0, src, dst);
    stim.send_exp(2, 20, 4'hF);
    stim.send_exp(2, 21, 4'hF);
    wait_quiet();
    reg_expect(REG_STATUS, 32'h1, "tag error status");
    reg_write_word(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h1, "status after writing one to the other bit");
    reg_write_word(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h0, "status after clearing");
    model.tex_tag_error = 0;

    // first, last and every beat wrong
    stim.send_tex(3, 20, 4'hF, 0, 4'h1);
    stim.send_tex(3, 21, 4'hF, 0, 4'h8);
    stim.send_tex(3, 22, 4'h5, 0, 4'h5);
    stim.send_tex(3, 23, 4'hF);
    for (int j = 0; j < SLOTS; j++) src[j] = src_reg(20 + j % 4, j % 4);
    stim.send_bundle(3, 1, src, dst);
    for (int r = 20; r < 24; r++) stim.send_exp(3, r, 4'hF);
    wait_quiet();
  endtask

  // more fetches than can be open, the first one slow
  task automatic texture_fetch_depth();
    bit [5:0] dst [COMPONENTS];
    stim.send_tex(4, 20, 4'hF, 60);
    for (int i = 1; i < FETCH_DEPTH + 3; i++) stim.send_tex(4 + i % 2, 20 + i, 4'(i * 3 + 1));
    for (int i = 0; i < 20; i++) begin
      stim.no_dst(dst);
      stim.send_simple_bundle(2 + i % 2, i % 2, i % 8, 1, 2, 3, dst);
    end
    for (int i = 0; i < FETCH_DEPTH + 3; i++) stim.send_exp(4 + i % 2, 20 + i, 4'hF);
    wait_quiet();
  endtask

  // A status write acts once: a tag error that lands a clk_reg cycle after
  // the core has taken the write stays set.
  task automatic texture_status_write_once();
    for (int i = 0; i < 3; i++) begin
      reg_write_word(REG_STATUS, 32'h3);
      model.tex_tag_error = 0;
      model.bad_clause = 0;
      tex_hold = 1;
      stim.send_tex(2 + i, 22, 4'h1, 0, 4'h1);
      wait_dispatched();
      wait_cycles(12);
      @(posedge clk_reg);
      fork
        reg_write_word(REG_STATUS, 32'h1);
        begin
          repeat (2 + i % 2) @(posedge clk_reg);
          #(1.0 + i);
          tex_hold = 0;
        end
      join
      wait_quiet();
      reg_expect(REG_STATUS, 32'h1, "tag error that landed after the status write");
    end
  endtask

  task automatic test_texture();
    setup_world(2, 5, 8, 0);
    texture_wrong_tag_keeps_flowing();
    texture_status_write_once();
    texture_fetch_depth();
    stim.mix_alu = 40;
    stim.mix_tex = 40;
    stim.mix_gm = 5;
    stim.bad_tag_pct = 6;
    tex_gap_pct = 30;
    run_random(500, 2, 5, 3);
    wait_quiet();
    check_registers("texture");
  endtask

  // ------------------------------------------------------------------
  // registers, window and malformed words
  task automatic regs_map();
    bit [15:0] unused [8];
    reg_expect(REG_ID, ID_VALUE, "id");
    reg_expect(REG_STATUS, 0, "status after reset");
    reg_expect(REG_SCRATCH, 0, "scratch after reset");
    reg_expect(REG_BUNDLE_COUNT, 0, "bundle_count after reset");
    reg_expect(REG_TEX_BEAT_COUNT, 0, "tex_beat_count after reset");
    reg_expect(REG_EXPORT_BEAT_COUNT, 0, "export_beat_count after reset");
    reg_expect(REG_GM_LOAD_LATENCY, 0, "gm_load_latency after reset");
    reg_expect(REG_PORT_STATUS, 0, "port_status after reset");
    for (int i = 0; i < 32; i += 8) begin
      bit [31:0] pattern;
      pattern = 32'h1 << i | rng.next();
      reg_write_word(REG_SCRATCH, pattern);
      reg_expect(REG_SCRATCH, pattern, "scratch");
    end
    reg_write_word(REG_SCRATCH, 32'hFFFF_FFFF);
    reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, "scratch ones");
    reg_write_word(REG_SCRATCH | 16'h2, 32'h5A5A_0F0F);
    reg_expect(REG_SCRATCH | 16'h1, 32'h5A5A_0F0F, "scratch with low address bits set");

    // read-only and unused addresses
    reg_write_word(REG_ID, 32'h0);
    reg_write_word(REG_BUNDLE_COUNT, 32'h55);
    reg_write_word(REG_TEX_BEAT_COUNT, 32'h55);
    reg_write_word(REG_EXPORT_BEAT_COUNT, 32'h55);
    reg_write_word(REG_GM_LOAD_LATENCY, 32'h55);
    reg_expect(REG_ID, ID_VALUE, "id after a write");
    reg_expect(REG_BUNDLE_COUNT, 0, "bundle_count after a write");
    reg_expect(REG_TEX_BEAT_COUNT, 0, "tex_beat_count after a write");
    reg_expect(REG_EXPORT_BEAT_COUNT, 0, "export_beat_count after a write");
    reg_expect(REG_GM_LOAD_LATENCY, 0, "gm_load_latency after a write");
    unused = '{16'h000C, 16'h0020, 16'h00FC, 16'h0104, 16'h0200, 16'h4000, 16'h7FFC, 16'h0108};
    for (int i = 0; i < 8; i++) begin
      reg_write_word(unused[i], 32'hFFFF_FFFF);
      reg_expect(unused[i], 0, "unused address");
    end
    reg_expect(REG_SCRATCH, 32'h5A5A_0F0F, "scratch after writes elsewhere");
    reg_write_word(REG_PORT_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_PORT_STATUS, 0, "port_status with no abort");
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 0, "status with no event");
  endtask

  task automatic regs_malformed();
    bit [7:0] src [SLOTS];
    bit [5:0] dst [COMPONENTS];

    // a temporary index out of range reads zero and writes nothing
    for (int j = 0; j < SLOTS; j++) src[j] = (j % 3 == 1) ? src_temp(stim.bad_temp(), j % 4, j % 2) : src_reg(j % 8, j % 4);
    for (int k = 0; k < COMPONENTS; k++) dst[k] = (k % 2) ? dst_temp(stim.bad_temp(), 1) : dst_reg(9);
    stim.send_bundle(0, 0, src, dst);
    for (int j = 0; j < SLOTS; j++) src[j] = src_temp(j % 4, j % 4);
    stim.all_dst_reg(10, dst);
    stim.send_bundle(0, 0, src, dst);
    stim.send_exp(0, 9, 4'hF);
    stim.send_exp(0, 10, 4'hF);
    wait_quiet();
    reg_expect(REG_STATUS, 32'h2, "bad_clause after a temporary index out of range");
    reg_write_word(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h0, "status cleared");
    model.bad_clause = 0;

    // a store with equal address and data components writes nothing
    for (int c = 0; c < COMPONENTS; c++) stim.send_gm(2, 1, 28, c, 3, c);
    stim.send_gm(2, 0, 28, 0, 11, 0);
    stim.send_gm(2, 0, 28, 3, 11, 3);
    stim.send_exp(2, 11, 4'h9);
    wait_quiet();
    reg_expect(REG_STATUS, 32'h2, "bad_clause after a malformed store");
    reg_write_word(REG_STATUS, 32'h1);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFC);
    reg_expect(REG_STATUS, 32'h2, "bad_clause after writing zero to it");
    for (int l = 0; l < LANES; l++) window_check(model.regs[2][28][0][DWORD*l +: GM_ADDR_BITS]);

    // a load may use its address component for data
    stim.send_gm(3, 0, 28, 0, 28, 0);
    stim.send_exp(3, 28, 4'h1);
    wait_quiet();
  endtask

  task automatic test_regs();
    regs_map();
    setup_world(0, 3, 8);
    regs_malformed();
    check_registers("regs");
  endtask

  // ------------------------------------------------------------------
  // resets
  // a register access with a core reset at one point of its handshake
  task automatic reset_core_in_register_phase(int phase, bit write);
    bit [31:0] value, old_value, new_value, port_status;
    bit cut;
    int dword;
    dword = 7 * 1024 + 100 + phase;
    old_value = rng.next();
    new_value = rng.next();
    window_write(dword, old_value);
    reg_write_word(REG_PORT_STATUS, 32'h1);
    model.checkpoint();
    fork
      reg_access(write, write ? window_address(dword) : REG_ID, new_value, value, cut, phase == 2 ? 3 : 0);
      begin
        case (phase)
          0: begin
            while (reg_req !== 1'b1) @(posedge clk_core);
            wait_cycles(1);
          end
          1: begin
            while (reg_req !== 1'b1) @(posedge clk_core);
            wait_cycles(12);
          end
          2: while (reg_ack !== 1'b1) @(posedge clk_core);
          default: begin
            while (reg_ack !== 1'b1) @(posedge clk_core);
            while (reg_req !== 1'b0) @(posedge clk_core);
          end
        endcase
        pulse_core_reset(phase == 1 ? 2 : 5);
      end
    join
    wait_core_out_of_reset();
    if (cut) fail("access cut with no register port reset");
    reg_read(REG_PORT_STATUS, port_status);
    if (write) begin
      bit [31:0] landed;
      model.gm_known[dword] = 0;
      reg_read(window_address(dword), landed);
      $display("core reset in register phase %0d of a write: port_status %h, dword %s", phase, port_status,
               landed === new_value ? "written" : landed === old_value ? "unchanged" : "other");
      if (landed !== new_value && landed !== old_value) fail("write cut by a core reset left another value");
      if (landed !== new_value && !port_status[0]) fail("write lost by a core reset without the aborted bit");
      model.gm[dword] = landed;
      model.gm_known[dword] = 1;
    end else begin
      $display("core reset in register phase %0d of a read: port_status %h, data %h", phase, port_status, value);
      if (value !== ID_VALUE && value !== 0) fail("read cut by a core reset returned neither id nor zero");
      if (value === 0 && !port_status[0]) fail("read returned zero after a core reset without the aborted bit");
    end
    if (phase < 2 && !port_status[0])
      $display("note: access open at a core reset completed without aborting");
    reg_write_word(REG_PORT_STATUS, 32'h1);
    reg_expect(REG_PORT_STATUS, 0, "aborted bit after clearing");
    reg_expect(REG_ID, ID_VALUE, "id after the reset");
  endtask

  // a request raised while the core is in reset is served after it
  task automatic reset_core_request_during_reset();
    bit [31:0] value, port_status;
    bit cut;
    int dword;
    dword = 7 * 1024 + 200;
    window_write(dword, 32'h1111_2222);
    reg_write_word(REG_PORT_STATUS, 32'h1);
    fork
      begin
        while (reg_req !== 1'b1) @(posedge clk_core);
        wait_cycles(6);
        pulse_core_reset(160);
      end
      begin
        bit [31:0] unused;
        reg_access(1, window_address(dword), 32'h3333_4444, unused, cut);
      end
      begin
        while (!core_in_reset) @(posedge clk_core);
        wait_cycles(30);
        reg_access(0, REG_ID, 0, value, cut);
        if (core_in_reset) fail("request raised in core reset served before the reset ended");
        if (value !== ID_VALUE) fail($sformatf("request raised in core reset read %h", value));
      end
    join
    wait_core_out_of_reset();
    reg_read(REG_PORT_STATUS, port_status);
    model.gm_known[dword] = 0;
    reg_read(window_address(dword), value);
    $display("write cut by a long core reset: port_status %h, dword %h", port_status, value);
    if (value !== 32'h3333_4444 && !port_status[0]) fail("write lost by a core reset without the aborted bit");
    if (value !== 32'h3333_4444 && value !== 32'h1111_2222) fail("write cut by a core reset left another value");
    model.gm[dword] = value;
    model.gm_known[dword] = 1;
    reg_write_word(REG_PORT_STATUS, 32'h1);
  endtask

  // Requests one clk_reg cycle apart after a core reset takes effect, well
  // between two clk_reg edges: raised before the register side has seen the
  // abort flag (second synchronizer edge), the access ends as aborted;
  // raised after it, the access waits and is served after the reset.
  task automatic reset_core_abort_boundary();
    bit [31:0] value, port_status;
    bit cut;
    for (int late = 0; late < 2; late++) begin
      wait_quiet();
      reg_write_word(REG_PORT_STATUS, 32'h1);
      @(posedge clk_reg);
      #2.0;
      rst_core_n = 0;
      @(posedge clk_reg);
      if (late) @(posedge clk_reg);
      fork
        reg_access(0, REG_ID, 0, value, cut);
        begin
          wait_cycles(90);
          #(core_period_ns * 0.3);
          rst_core_n = 1;
        end
      join
      wait_core_out_of_reset();
      reg_read(REG_PORT_STATUS, port_status);
      $display("request %0d clk_reg edges after a core reset: read %h, port_status %h", 1 + late, value, port_status);
      if (late && (value !== ID_VALUE || port_status[0]))
        fail($sformatf("request raised after the abort flag was seen: read %h, port_status %h", value, port_status));
      if (!late && (value !== 0 || !port_status[0]))
        fail($sformatf("request raised before the abort flag was seen: read %h, port_status %h", value, port_status));
      if (!late) begin
        reg_write_word(REG_PORT_STATUS, 32'h0);
        reg_write_word(REG_PORT_STATUS, 32'hFFFF_FFFE);
        reg_expect(REG_PORT_STATUS, 32'h1, "aborted bit after writing zero to it");
      end
    end
    reg_write_word(REG_PORT_STATUS, 32'h1);
  endtask

  // A write to scratch that the register port sees at a clk_reg edge 1.5 to
  // about 10 ns after the fall of a core reset pulse of two core cycles,
  // shorter than a clk_reg period. The reset takes effect at the third core
  // edge after the fall, clears scratch and raises the abort flag; the port
  // sees the flag only two clk_reg edges after it rose, so the write is
  // forwarded before that. After its reset the core acts only on a request
  // it has seen low first, and such a request ends as aborted and is not
  // served after the reset: a write that ends with the aborted bit must
  // have left scratch at zero, one that completes must have been applied.
  // The fall is shifted against clk_reg in 24 steps of 0.36 ns (whole 10 ps
  // from a clk_reg edge, which keeps the pin off the bench's core edges), and
  // the request is raised half a nanosecond before the edge that sees it.
  task automatic reset_core_write_before_abort_seen();
    int aborted_count;
    int completed_count;
    int aborted_applied;
    string first_error;
    aborted_count = 0;
    aborted_applied = 0;
    completed_count = 0;
    first_error = "";
    wait_quiet();
    for (int i = 0; i < 24; i++) begin
      bit [31:0] wdata, unused, port_status, value;
      bit cut;
      real lead;
      realtime fall_time, effect_time, seen_time;
      wdata = 32'hAB00_0000 | 32'(i);
      lead = 1.5 + 0.36 * i;
      reg_write_word(REG_PORT_STATUS, 32'h1);
      reg_write_word(REG_SCRATCH, 32'h1234);
      reg_expect(REG_PORT_STATUS, 0, "aborted bit before a short core reset");
      // the port is idle from here on
      @(posedge clk_reg);
      seen_time = $realtime + 10.0;
      effect_time = 0;
      fork
        begin
          #(10.0 - lead);
          fall_time = $realtime;
          rst_core_n = 0;
          #(2.0 * core_period_ns);
          rst_core_n = 1;
        end
        begin
          while (rst_core_n !== 1'b0) #0.01;
          while (!core_in_reset) begin
            @(posedge clk_core);
            #0.01;
          end
          effect_time = $realtime - 0.01;
        end
        begin
          #8.5;
          reg_access(1, REG_SCRATCH, wdata, unused, cut);
        end
      join
      wait_core_out_of_reset();
      if (cut) fail("write after a short core reset cut by a register port reset");
      reg_read(REG_PORT_STATUS, port_status);
      reg_read(REG_SCRATCH, value);
      $display("write %h seen by the port %.2f ns after the core pin fell, %.2f ns after the reset took effect: %s",
               wdata, seen_time - fall_time, seen_time - effect_time,
               $sformatf("port_status %h, scratch %h", port_status, value));
      if (port_status[0]) begin
        aborted_count++;
        if (value !== 0) aborted_applied++;
        if (value !== 0 && first_error == "")
          first_error = $sformatf("write %h ended aborted %.2f ns after a core reset fell but was applied: scratch %h",
                                  wdata, seen_time - fall_time, value);
      end else begin
        completed_count++;
        if (value !== wdata && first_error == "")
          first_error = $sformatf("write %h completed %.2f ns after a core reset fell but was not applied: scratch %h",
                                  wdata, seen_time - fall_time, value);
      end
      reg_write_word(REG_PORT_STATUS, 32'h1);
      reg_expect(REG_PORT_STATUS, 0, "aborted bit after clearing");
    end
    $display("note: writes seen 1.5 to %.2f ns after a short core reset: %0d ended aborted (%0d of them applied), %0d completed",
             1.5 + 0.36 * 23, aborted_count, aborted_applied, completed_count);
    checked(first_error);
    reg_write_word(REG_PORT_STATUS, 32'h1);
  endtask

  // Every register component that a core reset cut holds its value from
  // before or one written since. Exports read them all back.
  task automatic read_back_cut_registers(int first_wave, int last_wave);
    int components;
    components = 0;
    for (int w = first_wave; w <= last_wave; w++)
      for (int r = 0; r < REGS_PER_WAVE; r++) begin
        bit [3:0] mask;
        for (int c = 0; c < COMPONENTS; c++) mask[c] = model.reg_choices_only(w, r, c);
        if (mask != 0) stim.send_exp(w, r, mask);
        components += $countones(mask);
      end
    wait_quiet();
    $display("%0d register components read back after a core reset", components);
  endtask

  // A stream of bundles that each write all four components of a register
  // is cut by a core reset a few edges after its last word, with ALU lanes
  // that drop their results an edge early. Every bank then has a
  // result row ordered whose result never came, and the slices must leave
  // it unwritten. The first pass makes the registers known.
  task automatic reset_core_cuts_result_rows();
    bit [7:0] src [SLOTS];
    bit [5:0] dst [COMPONENTS];
    $display("reset_core_cuts_result_rows at core cycle %0d", cycle);

    // temporaries 0 and 1 of both contexts from fresh texture data
    for (int w = 0; w < CONTEXTS; w++) begin
      stim.send_tex(w, 8, 4'hF);
      stim.send_tex(w, 9, 4'hF);
    end
    for (int w = 0; w < CONTEXTS; w++)
      for (int t = 0; t < 2; t++) begin
        for (int j = 0; j < SLOTS; j++) src[j] = src_reg(8 + (t + j / 4) % 2, j % 4);
        for (int k = 0; k < COMPONENTS; k++) dst[k] = dst_temp(t);
        stim.send_bundle(w, w, src, dst);
      end
    wait_quiet();

    for (int round = 0; round <= 4; round++) begin
      for (int i = 0; i < 36; i++) begin
        for (int j = 0; j < SLOTS; j++) src[j] = (j == 5) ? src_zero() : src_temp((i + j + round) % 2, j % 4);
        stim.all_dst_reg(16 + i % 12, dst);
        stim.send_bundle(i % 2, i % 2, src, dst);
      end
      wait_dispatched();
      if (round == 0) begin
        wait_quiet();
        continue;
      end
      alu_drop_early = 1;
      wait_cycles(round - 1);
      pulse_core_reset(2);
      wait_core_out_of_reset();
      wait_quiet();
      alu_drop_early = 0;
      read_back_cut_registers(0, 1);
    end
  endtask

  task automatic reset_core_mid_traffic(int low_cycles);
    stim.queue.delete();
    alu_drop_early = rng.chance(50);
    fork
      run_random(120, 0, 5, 4);
      begin
        wait_cycles(40 + rng.below(40));
        pulse_core_reset(low_cycles);
      end
    join
    wait_core_out_of_reset();
    wait_quiet();
    alu_drop_early = 0;
    read_back_cut_registers(0, 5);
  endtask

  // With test_mode high the core pin reaches the top and the slices past
  // the synchronizer. The block is quiet, and a reset in the usual way
  // follows the return to func.
  task automatic reset_core_test_mode();
    bit [5:0] dst [COMPONENTS];
    $display("reset_core_test_mode at core cycle %0d", cycle);
    wait_quiet();
    reg_write_word(REG_SCRATCH, 32'h7E57_0C00);
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    test_mode = 1;
    check_first_accept = 0;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(5 + rng.below(8));
      pulse_core_reset(1 + 2 * i);
      // past the abort flag's round trip, so that the read is served
      repeat (6) @(posedge clk_reg);
      reg_expect(REG_SCRATCH, 0, "scratch after a core reset in test_mode");
      reg_expect(REG_PORT_STATUS, 0, "port_status after a core reset in test_mode with no access");
      reg_write_word(REG_SCRATCH, 32'h7E57_0C01 + i);
    end

    @(posedge clk_core);
    #(core_period_ns * 0.3);
    test_mode = 0;
    check_first_accept = 1;
    pulse_core_reset(3);
    wait_core_out_of_reset();
    stim.send_tex(3, 5, 4'hF);
    stim.no_dst(dst);
    stim.send_simple_bundle(3, 0, 5, 5, 5, 5, dst);
    stim.send_exp(3, 5, 4'hF);
    wait_quiet();
    reg_expect(REG_SCRATCH, 0, "scratch after the reset that follows test_mode");
  endtask

  task automatic test_reset_core();
    bit [31:0] value;
    bit [5:0] dst [COMPONENTS];
    setup_world(0, 5, 8);
    exp_ready_pct = 70;
    reg_write_word(REG_SCRATCH, 32'hC0DE_0001);

    // in mid-traffic, with words and beats offered on the reset edge
    for (int i = 0; i < 2; i++) reset_core_mid_traffic(4 + i * 5);
    reset_core_cuts_result_rows();
    reg_expect(REG_SCRATCH, 0, "scratch after a core reset");
    reg_expect(REG_PORT_STATUS, 0, "port_status after core resets with no access");
    check_registers("after core resets");

    // traffic resumes at once: fetch, read, export
    fork
      pulse_core_reset(4);
      begin
        while (!core_in_reset) @(posedge clk_core);
        stim.send_tex(2, 3, 4'hF);
        stim.no_dst(dst);
        stim.send_simple_bundle(2, 1, 3, 3, 3, 3, dst);
        stim.send_exp(2, 3, 4'hF);
      end
    join
    wait_quiet();

    // every phase of a register access
    for (int phase = 0; phase < 4; phase++) begin
      reset_core_in_register_phase(phase, 0);
      reset_core_in_register_phase(phase, 1);
    end
    reset_core_request_during_reset();
    reset_core_abort_boundary();
    reset_core_write_before_abort_seen();

    read_back_cut_registers(0, 5);

    // temporaries survive a core reset
    setup_world(0, 1, 8, 1, 0);
    pulse_core_reset(3);
    wait_core_out_of_reset();
    run_random(200, 0, 5, 2);
    wait_quiet();
    check_registers("reset_core");

    // a reset of one core cycle in mid-traffic
    for (int i = 0; i < 3; i++) reset_core_mid_traffic(1);
    check_registers("reset_core after short resets");

    reset_core_test_mode();
    check_registers("reset_core after test_mode");
  endtask

  // test_mode hands the fabric pin straight to the L2 stages
  task automatic fabric_reset_test_mode();
    @(posedge clk_fabric);
    #0.3;
    test_mode = 1;
    l2_direct = 1;
    for (int i = 0; i < 8; i++) begin
      repeat (8 + rng.below(16)) @(posedge clk_fabric);
      pulse_fabric_reset(1 + rng.below(4));
    end
    repeat (8) @(posedge clk_fabric);
    if (l2_direct_checked < 60) fail("too few L2 transfers checked in test_mode");
    #0.3;
    l2_direct = 0;
    test_mode = 0;
    // a reset follows the return
    pulse_fabric_reset(2);
    repeat (8) @(posedge clk_fabric);
  endtask

  task automatic test_reset_fabric();
    setup_world(0, 5, 8);
    reg_write_word(REG_SCRATCH, 32'hFAB0_0001);
    fork
      run_random(700, 0, 5, 3);
      begin
        for (int i = 0; i < 6; i++) begin
          repeat (40 + rng.below(80)) @(posedge clk_fabric);
          pulse_fabric_reset(i == 0 ? 1 : 2 + rng.below(20));
        end
      end
    join
    wait_quiet();
    if (l2_checked < 500) fail("too few L2 transfers checked");
    fabric_reset_test_mode();
    reg_expect(REG_SCRATCH, 32'hFAB0_0001, "scratch after fabric resets");
    check_registers("reset_fabric");
  endtask

  // A window write that the core has started, cut by a register port reset
  // while it waits behind slow stores, lands on its own dword, and the next
  // access, raised at once, is served after it.
  task automatic reset_reg_in_slow_window_write(int i);
    bit [31:0] value;
    bit cut;
    int dword, other;
    dword = 7 * 1024 + 600 + i;
    other = 7 * 1024 + 700 + i;
    window_write(dword, 32'hCCCC_0000 + i);
    window_write(other, 32'hDDDD_0000 + i);
    wait_quiet();
    while (reg_busy) @(posedge clk_reg);
    reg_busy = 1;
    @(posedge clk_reg);
    // stores on 16 rows of one bank
    for (int k = 0; k < 3; k++) stim.send_gm(4, 1, ADDRESS_REG, 1, k, k % 2 ? 0 : 2);
    #0.5;
    rst_reg_n = 0;
    #0.5;
    reg_write = 1;
    reg_addr = window_address(dword);
    reg_wdata = 32'hEEEE_0000 + i;
    reg_req = 1;
    @(posedge clk_reg);
    #0.5;
    rst_reg_n = 1;

    // request held until the reset takes effect
    repeat (2) @(posedge clk_reg);
    #0.5;
    reg_req = 0;
    @(posedge clk_reg);
    reg_busy = 0;
    reg_access(0, window_address(other), 0, value, cut);
    if (cut || value !== 32'hDDDD_0000 + i)
      fail($sformatf("access after a cut window write read %h, expected %h", value, 32'hDDDD_0000 + i));
    model.window_write(dword, 32'hEEEE_0000 + i);
    wait_quiet();
    window_check(dword);
    window_check(other);
  endtask

  // With test_mode high the register port pin acts at once: an open
  // access is cut, and the aborted bit clears.
  task automatic reset_reg_test_mode();
    bit [31:0] value;
    bit cut;
    $display("reset_reg_test_mode at core cycle %0d", cycle);
    wait_quiet();

    // a request raised just after a core reset takes effect ends as aborted
    @(posedge clk_reg);
    #2.0;
    rst_core_n = 0;
    @(posedge clk_reg);
    fork
      reg_access(0, REG_ID, 0, value, cut);
      begin
        wait_cycles(90);
        #(core_period_ns * 0.3);
        rst_core_n = 1;
      end
    join
    wait_core_out_of_reset();
    reg_expect(REG_PORT_STATUS, 1, "aborted bit before a register port reset in test_mode");
    reg_write_word(REG_SCRATCH, 32'h5EC0_7E57);

    @(posedge clk_reg);
    #1.0;
    test_mode = 1;
    pulse_reg_reset(1);
    reg_expect(REG_PORT_STATUS, 0, "port_status after a register port reset in test_mode");
    reg_expect(REG_SCRATCH, 32'h5EC0_7E57, "scratch after a register port reset in test_mode");
    for (int i = 0; i < 3; i++) begin
      fork
        reg_access(0, REG_SCRATCH, 0, value, cut);
        begin
          while (reg_req !== 1'b1) @(posedge clk_reg);
          repeat (i) @(posedge clk_reg);
          pulse_reg_reset(1 + i);
        end
      join
      reg_expect(REG_ID, ID_VALUE, "id right after a register port reset in test_mode");
    end

    @(posedge clk_reg);
    #1.0;
    test_mode = 0;
    pulse_reg_reset(2);
    wait_reg_out_of_reset();
    reg_expect(REG_SCRATCH, 32'h5EC0_7E57, "scratch after the register port reset that follows test_mode");
  endtask

  task automatic test_reset_reg();
    bit [31:0] value;
    bit cut;
    int dword;
    setup_world(0, 5, 8);
    reg_write_word(REG_SCRATCH, 32'h5EC0_0001);
    fork
      run_random(600, 0, 5, 3);
      begin
        for (int i = 0; i < 6; i++) begin
          bit write;
          dword = 7 * 1024 + 300 + i;
          write = i % 2;
          window_write(dword, 32'hAAAA_0000 + i);
          model.gm_known[dword] = 0;
          fork
            reg_access(write, write ? window_address(dword) : REG_SCRATCH, 32'hBBBB_0000 + i, value, cut);
            begin
              while (reg_req !== 1'b1) @(posedge clk_reg);
              repeat (i % 3) @(posedge clk_reg);
              pulse_reg_reset(1 + i % 3);
            end
          join
          // an access in the first cycle after the reset ends
          wait_reg_out_of_reset();
          reg_read(window_address(dword), value);
          $display("register port reset %0d: dword %h", i, value);
          if (write && value !== 32'hAAAA_0000 + i && value !== 32'hBBBB_0000 + i)
            fail("write cut by a register port reset left another value");
          if (!write && value !== 32'hAAAA_0000 + i) fail("read cut by a register port reset changed memory");
          model.gm[dword] = value;
          model.gm_known[dword] = 1;
          reg_expect(REG_PORT_STATUS, 0, "port_status after a register port reset");
          reg_expect(REG_SCRATCH, 32'h5EC0_0001, "scratch after a register port reset");
        end
        // the aborted bit is cleared only by a register port reset
        fork
          reg_access(0, REG_ID, 0, value, cut);
          begin
            while (reg_req !== 1'b1) @(posedge clk_core);
            wait_cycles(8);
            pulse_core_reset(3);
          end
        join
        reg_read(REG_PORT_STATUS, value);
        $display("port_status after a core reset in an access %h", value);
        if (value[0]) begin
          pulse_core_reset(3);
          wait_core_out_of_reset();
          reg_expect(REG_PORT_STATUS, 1, "aborted bit after another core reset");
        end
        pulse_reg_reset(2);
        wait_reg_out_of_reset();
        reg_expect(REG_PORT_STATUS, 0, "port_status after a register port reset");
      end
    join
    wait_core_out_of_reset();
    wait_quiet();
    read_back_cut_registers(0, 5);
    for (int i = 0; i < 3; i++) reset_reg_in_slow_window_write(i);
    reset_reg_test_mode();
    reg_expect(REG_ID, ID_VALUE, "id at the end");
    check_registers("reset_reg");
  endtask

  // ------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    model = new();
    stim = new(rng, model);
    check = new(model);
    for (int i = 0; i < ALU_LATENCY; i++) alu_pipe_valid[i] = '0;
    for (int i = 0; i < 3; i++) l2_history[i] = '0;
    $display("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period_ns);

    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "random1": test_random(1);
      "random2": test_random(2);
      "order": test_order();
      "buffer": test_buffer();
      "gm": test_gm();
      "texture": test_texture();
      "regs": test_regs();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_reg": test_reset_reg();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    $display("%0d core cycles, %0d words, %0d bundles, %0d texture beats, %0d export beats",
             cycle, check.words_accepted, check.bundles_seen, check.tex_beats_seen, check.exp_beats_seen);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(400_000.0);
    fail("watchdog: run too long");
  end

endmodule
