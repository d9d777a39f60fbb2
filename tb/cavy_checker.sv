// Scoreboard of the ALU edge, the export port and the texture unit's beats
package cavy_checker_pkg;
  import cavy_pkg::*;
  import cavy_ref_model_pkg::*;

  localparam int PHASES = 16;

  class cavy_checker;
    cavy_ref_model model;
    alu_expect alu_queue [WAVES][$];
    exp_expect exp_queue [WAVES][$];
    exp_expect exp_current;
    int exp_index;
    tex_fetch tex_list [$];
    int tex_component;

    longint bundles_seen;
    longint tex_beats_seen;
    longint exp_beats_seen;
    longint words_accepted;
    int last_clause_latency;
    int beat_wait_max;
    longint phase_first [PHASES];
    longint phase_last [PHASES];
    longint phase_count [PHASES];

    function new(cavy_ref_model model);
      this.model = model;
      exp_current = null;
      exp_index = 0;
      tex_component = 0;
      bundles_seen = 0;
      tex_beats_seen = 0;
      exp_beats_seen = 0;
      words_accepted = 0;
      last_clause_latency = -1;
      beat_wait_max = 0;
      for (int i = 0; i < PHASES; i++) begin
        phase_first[i] = 0;
        phase_last[i] = 0;
        phase_count[i] = 0;
      end
    endfunction

    function bit pending();
      if (tex_list.size() != 0 || exp_current != null) return 1;
      for (int w = 0; w < WAVES; w++)
        if (alu_queue[w].size() != 0 || exp_queue[w].size() != 0) return 1;
      return 0;
    endfunction

    // a word taken at dispatch, executed by the model in its wavefront's order
    function void accept(dispatch_item item, longint cycle);
      alu_expect ae;
      exp_expect ee;
      int wave;
      wave = item.word[4:2];
      model.execute(item.word, item.fetch, ae, ee);
      words_accepted++;
      if (ae != null) begin
        ae.accept_cycle = cycle;
        ae.phase = item.phase;
        alu_queue[wave].push_back(ae);
      end
      if (ee != null) exp_queue[wave].push_back(ee);
      if (item.word[1:0] == TYPE_TEX) begin
        item.fetch.ready_cycle = cycle + item.fetch.delay;
        tex_list.push_back(item.fetch);
      end
    endfunction

    // one bundle at the ALU edge; returns an error or ""
    function string take_alu(logic [31:0] seen [LANES][SLOTS], longint cycle);
      int found = -1;
      int best_known = -1;
      alu_expect ae;
      // of several matching wavefronts, the one with the most known slots
      for (int w = 0; w < WAVES; w++)
        if (alu_queue[w].size() != 0 && alu_queue[w][0].mismatches(seen) == 0
            && $countones(alu_queue[w][0].known) > best_known) begin
          found = w;
          best_known = $countones(alu_queue[w][0].known);
        end
      if (found < 0) begin
        string line;
        line = "  delivered lane 0:";
        for (int j = 0; j < SLOTS; j++) line = {line, $sformatf(" %h", seen[0][j])};
        $display("%s", line);
        for (int w = 0; w < WAVES; w++)
          if (alu_queue[w].size() != 0) alu_queue[w][0].report(seen);
        return "ALU operands match no wavefront's oldest undelivered bundle";
      end
      ae = alu_queue[found].pop_front();
      bundles_seen++;
      last_clause_latency = int'(cycle - ae.accept_cycle - 1);
      if (ae.phase > 0) begin
        if (phase_count[ae.phase] == 0) phase_first[ae.phase] = cycle;
        phase_last[ae.phase] = cycle;
        phase_count[ae.phase]++;
      end
      return "";
    endfunction

    function bit beat_matches(exp_expect ee, int index, logic [LANES*DWORD-1:0] data);
      if (ee.beat_known[index]) return data === ee.beat[index];
      if (ee.beat_choice[index].size() == 0) return 1;
      for (int i = 0; i < ee.beat_choice[index].size(); i++)
        if (data === ee.beat_choice[index][i]) return 1;
      return 0;
    endfunction

    // one export beat; the beats of one word leave together
    function string take_export(logic [LANES*DWORD-1:0] data);
      if (exp_current == null) begin
        int found = -1;
        for (int w = 0; w < WAVES; w++)
          if (exp_queue[w].size() != 0 && beat_matches(exp_queue[w][0], 0, data)
              && (found < 0 || exp_queue[w][0].beat_known[0])) found = w;
        if (found >= 0) exp_current = exp_queue[found].pop_front();
        if (exp_current == null) begin
          for (int w = 0; w < WAVES; w++)
            if (exp_queue[w].size() != 0) begin
              if (exp_queue[w][0].beat_known[0])
                $display("  wave %0d oldest export (word %0d): beat 0 lane 0 expected %h", w, exp_queue[w][0].serial,
                         exp_queue[w][0].beat[0][31:0]);
              else
                $display("  wave %0d oldest export (word %0d): beat 0 one of %0d values left by a core reset", w,
                         exp_queue[w][0].serial, exp_queue[w][0].beat_choice[0].size());
            end
          $display("  got lane 0 %h", data[31:0]);
          return "export beat matches no wavefront's oldest export";
        end
        exp_index = 0;
      end else if (!beat_matches(exp_current, exp_index, data)) begin
        if (exp_current.beat_known[exp_index])
          $display("  export word %0d of wave %0d beat %0d lane 0: expected %h, got %h", exp_current.serial,
                   exp_current.wave, exp_index, exp_current.beat[exp_index][31:0], data[31:0]);
        else
          $display("  export word %0d of wave %0d beat %0d lane 0: got %h, none of the %0d values left by a core reset",
                   exp_current.serial, exp_current.wave, exp_index, data[31:0],
                   exp_current.beat_choice[exp_index].size());
        return "export beat data";
      end
      exp_index++;
      exp_beats_seen++;
      if (exp_index == exp_current.beat.size()) exp_current = null;
      return "";
    endfunction

    // next beat the texture unit offers, or null; skips empty masks
    function tex_fetch next_beat(output int component);
      while (tex_list.size() != 0) begin
        while (tex_component < COMPONENTS && !tex_list[0].mask[tex_component]) tex_component++;
        if (tex_component < COMPONENTS) begin
          component = tex_component;
          return tex_list[0];
        end
        void'(tex_list.pop_front());
        tex_component = 0;
      end
      component = 0;
      return null;
    endfunction

    function string take_beat(int wait_cycles);
      if (tex_list.size() == 0) return "texture beat taken with no fetch outstanding at the bench";
      if (wait_cycles > beat_wait_max) beat_wait_max = wait_cycles;
      tex_beats_seen++;
      tex_component++;
      return "";
    endfunction

    // words and beats in flight are dropped, the texture unit included
    function void core_reset();
      for (int w = 0; w < WAVES; w++) begin
        alu_queue[w].delete();
        exp_queue[w].delete();
      end
      exp_current = null;
      tex_list.delete();
      tex_component = 0;
      model.core_reset();
      bundles_seen = 0;
      tex_beats_seen = 0;
      exp_beats_seen = 0;
    endfunction

    function int phase_rate(int phase);
      if (phase_count[phase] == 0) return 0;
      return int'((100 * phase_count[phase]) / (phase_last[phase] - phase_first[phase] + 1));
    endfunction
  endclass

endpackage
