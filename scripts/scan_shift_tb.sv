// Scan shift through every chain of a netlist, one clock domain at a time
module scan_shift_tb;

  `include "scan_setup.svh"

  `SCAN_LEVEL dut (.*);

  bit pattern [CHAINS][CYCLES];
  bit observed [CHAINS][CYCLES];
  int passed = 0;
  int failed = 0;

  // The length is the delay at which scan_out repeats the pattern over every
  // later cycle, or -1. An SDFH inverts, so a chain of an odd number of
  // flops returns the pattern inverted.
  function automatic int find_length(int chain, output bit polarity_right);
    for (int delay = 0; delay <= CYCLES - WINDOW; delay++) begin
      bit match_plain = 1;
      bit match_inverted = 1;
      for (int cycle = delay; cycle < CYCLES && (match_plain || match_inverted); cycle++) begin
        match_plain &= observed[chain][cycle] == pattern[chain][cycle - delay];
        match_inverted &= observed[chain][cycle] != pattern[chain][cycle - delay];
      end
      if (match_plain || match_inverted) begin
        polarity_right = match_inverted == delay[0];
        return delay;
      end
    end
    return -1;
  endfunction

  function automatic string describe_stuck(int chain);
    int ones = 0;
    for (int cycle = CYCLES - WINDOW; cycle < CYCLES; cycle++) ones += observed[chain][cycle];
    if (ones == 0) return "stuck at 0";
    if (ones == WINDOW) return "stuck at 1";
    return "no shifted copy of the pattern";
  endfunction

  task automatic judge(int chain);
    bit polarity_right;
    int length = find_length(chain, polarity_right);
    int recorded = CHAIN_LENGTH[chain];
    string name = $sformatf("chain %0d (%s)", CHAIN_PORT[chain], CLOCK_NAME[CHAIN_CLOCK[chain]]);
    string found = length < 0 ? $sformatf("%s within %0d cycles", describe_stuck(chain), CYCLES)
                              : $sformatf("%0d flops", length);
    string fault = "";

    if (recorded < 0) fault = "scan_out carries no recorded chain";
    else if (length < 0) fault = "broken";
    else if (!polarity_right) fault = "output of the wrong polarity for its length";
    else if (length > LIMIT) fault = $sformatf("longer than %0d flops", LIMIT);
    else if (length != recorded) fault = $sformatf("the stitcher recorded %0d", recorded);

    if (fault == "") begin
      passed++;
      $display("PASS  %s: %s, as recorded", name, found);
    end else begin
      failed++;
      $display("FAIL  %s: %s, %s", name, found, fault);
    end
  endtask

  initial begin
    hold_inputs();
    for (int clock = 0; clock < CLOCKS; clock++) set_clock(clock, 1'b0);

    // a different pseudo-random pattern on every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state = 32'h2545f491 ^ (32'h9e3779b9 * (CHAIN_PORT[chain] + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
    #10;

    // shift: scan_in set and scan_out sampled while the clock is low
    for (int clock = 0; clock < CLOCKS; clock++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (CHAIN_CLOCK[chain] == clock) scan_in[CHAIN_PORT[chain]] = pattern[chain][cycle];
        end
        #1;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (CHAIN_CLOCK[chain] == clock) observed[chain][cycle] = scan_out[CHAIN_PORT[chain]];
        end
        #4 set_clock(clock, 1'b1);
        #5 set_clock(clock, 1'b0);
      end
      scan_in = '0;
    end

    for (int chain = 0; chain < CHAINS; chain++) judge(chain);
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
