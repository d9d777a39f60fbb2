// Reference model of cavy_rf at its ports, with clause word builders
package cavy_ref_model_pkg;
  import cavy_pkg::*;

  typedef bit [LANES*DWORD-1:0] row_t;

  localparam int TEMP_SLOTS = 8;
  localparam int GM_DWORDS = 1 << GM_ADDR_BITS;

  // xorshift generator, the same sequence in every simulator
  class prng;
    bit [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E3779B9, seed} ^ 64'hD1B5_4A32_D192_ED03;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    // uniform in 0 .. n-1
    function int unsigned below(int unsigned n);
      if (n <= 1) return 0;
      return next() % n;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // ALU lane function: result component k from slots 3k .. 3k+2
  function automatic bit [31:0] alu_function(int k, bit [31:0] a, bit [31:0] b, bit [31:0] c);
    bit [31:0] rb, rc;
    rb = {b[26:0], b[31:27]};
    rc = {c[18:0], c[31:19]};
    return ((a + rb) ^ rc) + 32'h9E37_79B9 * (k + 1);
  endfunction

  // source and destination codes
  function automatic bit [7:0] src_reg(int r, int c);
    return {1'b0, 5'(r), 2'(c)};
  endfunction

  function automatic bit [7:0] src_temp(int t, int c, bit spare = 0);
    return {2'b10, spare, 3'(t), 2'(c)};
  endfunction

  function automatic bit [7:0] src_zero(bit [5:0] spare = 0);
    return {2'b11, spare};
  endfunction

  function automatic bit [5:0] dst_reg(int r);
    return {1'b1, 5'(r)};
  endfunction

  function automatic bit [5:0] dst_temp(int t, bit spare = 0);
    return {2'b01, spare, 3'(t)};
  endfunction

  function automatic bit [5:0] dst_none(bit [3:0] spare = 0);
    return {2'b00, spare};
  endfunction

  // clause words; filler goes into the bits the type ignores
  function automatic bit [127:0] alu_word(int wave, int ctx, bit [7:0] src [SLOTS], bit [5:0] dst [COMPONENTS],
                                          bit [1:0] reserved = 0);
    bit [127:0] w;
    w[1:0] = TYPE_ALU;
    w[4:2] = 3'(wave);
    w[5] = 1'(ctx);
    for (int j = 0; j < SLOTS; j++) w[SRC_LSB + SRC_BITS*j +: SRC_BITS] = src[j];
    for (int k = 0; k < COMPONENTS; k++) w[DST_LSB + DST_BITS*k +: DST_BITS] = dst[k];
    w[127:126] = reserved;
    return w;
  endfunction

  function automatic bit [127:0] tex_word(int wave, int r, bit [3:0] mask, bit [127:0] filler = 0);
    bit [127:0] w;
    w = filler;
    w[1:0] = TYPE_TEX;
    w[4:2] = 3'(wave);
    w[9:5] = 5'(r);
    w[13:10] = mask;
    return w;
  endfunction

  function automatic bit [127:0] gm_word(int wave, bit store, int addr_reg, int addr_comp, int data_reg,
                                         int data_comp, bit [127:0] filler = 0);
    bit [127:0] w;
    w = filler;
    w[1:0] = TYPE_GM;
    w[4:2] = 3'(wave);
    w[5] = store;
    w[10:6] = 5'(addr_reg);
    w[12:11] = 2'(addr_comp);
    w[17:13] = 5'(data_reg);
    w[19:18] = 2'(data_comp);
    return w;
  endfunction

  function automatic bit [127:0] exp_word(int wave, int r, bit [3:0] mask, bit [127:0] filler = 0);
    bit [127:0] w;
    w = filler;
    w[1:0] = TYPE_EXP;
    w[4:2] = 3'(wave);
    w[9:5] = 5'(r);
    w[13:10] = mask;
    return w;
  endfunction

  function automatic bit [23:0] tex_tag_of(int wave, int r, int c);
    return {14'b0, 3'(wave), 5'(r), 2'(c)};
  endfunction

  // beats of one texture fetch, made by the test before the word is sent
  class tex_fetch;
    int wave;
    int dst;
    bit [3:0] mask;
    row_t data [COMPONENTS];
    bit bad_tag [COMPONENTS];
    int delay;
    int serial;
    longint ready_cycle;
  endclass

  // one word waiting in the dispatcher
  class dispatch_item;
    bit [127:0] word;
    tex_fetch fetch;
    int phase;
    int gap;
  endclass

  // operands the ALU edge must show for one bundle
  class alu_expect;
    int wave;
    int serial;
    int phase;
    longint accept_cycle;
    bit [127:0] word;
    bit [31:0] operand [LANES][SLOTS];
    bit [SLOTS-1:0] known;

    // slots of a delivered bundle that differ
    function int mismatches(logic [31:0] seen [LANES][SLOTS]);
      int count = 0;
      for (int j = 0; j < SLOTS; j++) begin
        if (!known[j]) continue;
        for (int l = 0; l < LANES; l++)
          if (seen[l][j] !== operand[l][j]) begin
            count++;
            break;
          end
      end
      return count;
    endfunction

    function void report(logic [31:0] seen [LANES][SLOTS]);
      $display("  wave %0d oldest bundle %h (word %0d, accepted at cycle %0d), %0d slots differ", wave, word,
               serial, accept_cycle, mismatches(seen));
      for (int j = 0; j < SLOTS; j++)
        for (int l = 0; l < LANES; l++)
          if (known[j] && seen[l][j] !== operand[l][j]) begin
            $display("    slot %0d lane %0d: expected %h, got %h", j, l, operand[l][j], seen[l][j]);
            break;
          end
    endfunction
  endclass

  // one export word's beats
  class exp_expect;
    int wave;
    int serial;
    row_t beat [$];
    bit beat_known [$];
    row_t beat_choice [COMPONENTS][$];
  endclass

  class cavy_ref_model;
    row_t regs [WAVES][REGS_PER_WAVE][COMPONENTS];
    bit reg_known [WAVES][REGS_PER_WAVE][COMPONENTS];
    bit reg_dirty [WAVES][REGS_PER_WAVE][COMPONENTS];
    row_t reg_choice [WAVES][REGS_PER_WAVE][COMPONENTS][$];
    bit reg_open [WAVES][REGS_PER_WAVE][COMPONENTS];
    row_t temps [CONTEXTS][TEMP_SLOTS][COMPONENTS];
    bit temp_known [CONTEXTS][TEMP_SLOTS][COMPONENTS];
    bit temp_dirty [CONTEXTS][TEMP_SLOTS][COMPONENTS];
    bit [31:0] gm [GM_DWORDS];
    bit gm_known [GM_DWORDS];
    bit gm_dirty [GM_DWORDS];
    bit gm_all_dirty;

    bit tex_tag_error;
    bit bad_clause;
    bit scratch_written;
    int serial;

    function new();
      for (int w = 0; w < WAVES; w++)
        for (int r = 0; r < REGS_PER_WAVE; r++)
          for (int c = 0; c < COMPONENTS; c++) begin
            reg_known[w][r][c] = 0;
            reg_dirty[w][r][c] = 0;
            reg_open[w][r][c] = 1;
          end
      for (int x = 0; x < CONTEXTS; x++)
        for (int t = 0; t < TEMP_SLOTS; t++)
          for (int c = 0; c < COMPONENTS; c++) begin
            temp_known[x][t][c] = 0;
            temp_dirty[x][t][c] = 0;
          end
      for (int a = 0; a < GM_DWORDS; a++) begin
        gm_known[a] = 0;
        gm_dirty[a] = 0;
      end
      gm_all_dirty = 0;
      tex_tag_error = 0;
      bad_clause = 0;
      serial = 0;
    endfunction

    // Since the last quiet point, each register component collects the
    // values it may hold: its value then and every value written since. A
    // core reset leaves it one of them. An unknown value among them leaves
    // the component open, and then it is not checked.
    function void touch_reg(int w, int r, int c);
      if (reg_dirty[w][r][c]) return;
      reg_dirty[w][r][c] = 1;
      if (reg_known[w][r][c]) begin
        reg_choice[w][r][c].delete();
        reg_choice[w][r][c].push_back(regs[w][r][c]);
        reg_open[w][r][c] = 0;
      end else if (reg_choice[w][r][c].size() == 0) begin
        reg_open[w][r][c] = 1;
      end
    endfunction

    // register component write
    function void write_reg(int w, int r, int c, row_t value, bit known);
      touch_reg(w, r, c);
      regs[w][r][c] = value;
      reg_known[w][r][c] = known;
      if (known) reg_choice[w][r][c].push_back(value);
      else reg_open[w][r][c] = 1;
    endfunction

    // unknown, but one of the values left by a core reset
    function bit reg_choices_only(int w, int r, int c);
      return !reg_known[w][r][c] && !reg_open[w][r][c] && reg_choice[w][r][c].size() != 0;
    endfunction

    function void write_gm(int a, bit [31:0] value, bit known);
      gm[a] = value;
      gm_known[a] = known;
      gm_dirty[a] = 1;
    endfunction

    // Execute one accepted word in its wavefront's order. Beats of a texture
    // fetch are applied at once, which is exact because every later reader of
    // the same wavefront waits for them.
    function void execute(bit [127:0] word, tex_fetch fetch, output alu_expect ae, output exp_expect ee);
      int wave;
      ae = null;
      ee = null;
      wave = word[4:2];
      serial++;
      case (word[1:0])
        TYPE_ALU: ae = execute_alu(word);
        TYPE_TEX: execute_tex(word, fetch);
        TYPE_GM: execute_gm(word);
        TYPE_EXP: ee = execute_exp(word);
      endcase
      if (ae != null) begin
        ae.word = word;
        ae.wave = wave;
        ae.serial = serial;
      end
      if (ee != null) begin
        ee.wave = wave;
        ee.serial = serial;
      end
    endfunction

    function alu_expect execute_alu(bit [127:0] word);
      alu_expect ae;
      int wave, ctx;
      row_t value [SLOTS];
      bit known [SLOTS];
      row_t result [COMPONENTS];
      bit result_known [COMPONENTS];

      wave = word[4:2];
      ctx = word[5];
      ae = new();

      // operands
      for (int j = 0; j < SLOTS; j++) begin
        bit [7:0] src;
        src = word[SRC_LSB + SRC_BITS*j +: SRC_BITS];
        if (!src[7]) begin
          value[j] = regs[wave][src[6:2]][src[1:0]];
          known[j] = reg_known[wave][src[6:2]][src[1:0]];
        end else if (!src[6]) begin
          if (src[4:2] >= TEMPS_PER_CONTEXT) begin
            value[j] = '0;
            known[j] = 1;
            bad_clause = 1;
          end else begin
            value[j] = temps[ctx][src[4:2]][src[1:0]];
            known[j] = temp_known[ctx][src[4:2]][src[1:0]];
          end
        end else begin
          value[j] = '0;
          known[j] = 1;
        end
        ae.known[j] = known[j];
        for (int l = 0; l < LANES; l++) ae.operand[l][j] = value[j][DWORD*l +: DWORD];
      end

      // results
      for (int k = 0; k < COMPONENTS; k++) begin
        result_known[k] = known[3*k] && known[3*k+1] && known[3*k+2];
        for (int l = 0; l < LANES; l++)
          result[k][DWORD*l +: DWORD] = alu_function(k, value[3*k][DWORD*l +: DWORD],
                                                     value[3*k+1][DWORD*l +: DWORD],
                                                     value[3*k+2][DWORD*l +: DWORD]);
      end

      // destinations
      for (int k = 0; k < COMPONENTS; k++) begin
        bit [5:0] dst;
        dst = word[DST_LSB + DST_BITS*k +: DST_BITS];
        if (dst[5]) begin
          write_reg(wave, dst[4:0], k, result[k], result_known[k]);
        end else if (dst[4]) begin
          if (dst[2:0] >= TEMPS_PER_CONTEXT) begin
            bad_clause = 1;
          end else begin
            temps[ctx][dst[2:0]][k] = result[k];
            temp_known[ctx][dst[2:0]][k] = result_known[k];
            temp_dirty[ctx][dst[2:0]][k] = 1;
          end
        end
      end
      return ae;
    endfunction

    function void execute_tex(bit [127:0] word, tex_fetch fetch);
      int wave, r;
      wave = word[4:2];
      r = word[9:5];
      for (int c = 0; c < COMPONENTS; c++) begin
        if (!word[10+c]) continue;
        if (fetch == null) begin
          write_reg(wave, r, c, '0, 0);
        end else if (fetch.bad_tag[c]) begin
          tex_tag_error = 1;
          touch_reg(wave, r, c);
        end else begin
          write_reg(wave, r, c, fetch.data[c], 1);
        end
      end
    endfunction

    function void execute_gm(bit [127:0] word);
      int wave, ar, ac, dr, dc;
      row_t address, data, loaded;
      bit address_known, data_known, loaded_known;

      wave = word[4:2];
      ar = word[10:6];
      ac = word[12:11];
      dr = word[17:13];
      dc = word[19:18];
      address = regs[wave][ar][ac];
      address_known = reg_known[wave][ar][ac];

      if (!word[5]) begin
        loaded_known = address_known;
        for (int l = 0; l < LANES; l++) begin
          int a;
          a = address[DWORD*l +: GM_ADDR_BITS];
          loaded[DWORD*l +: DWORD] = gm[a];
          if (!gm_known[a]) loaded_known = 0;
        end
        write_reg(wave, dr, dc, loaded, loaded_known);
      end else if (ac == dc) begin
        bad_clause = 1;
      end else begin
        data = regs[wave][dr][dc];
        data_known = reg_known[wave][dr][dc];
        if (!address_known) begin
          for (int a = 0; a < GM_DWORDS; a++) gm_known[a] = 0;
          gm_all_dirty = 1;
        end else begin
          // lane order, so the highest lane on a dword wins
          for (int l = 0; l < LANES; l++)
            write_gm(address[DWORD*l +: GM_ADDR_BITS], data[DWORD*l +: DWORD], data_known);
        end
      end
    endfunction

    function exp_expect execute_exp(bit [127:0] word);
      exp_expect ee;
      int wave, r;
      wave = word[4:2];
      r = word[9:5];
      if (word[13:10] == 0) return null;
      ee = new();
      for (int c = 0; c < COMPONENTS; c++) begin
        if (!word[10+c]) continue;
        if (reg_choices_only(wave, r, c)) ee.beat_choice[ee.beat.size()] = reg_choice[wave][r][c];
        ee.beat.push_back(regs[wave][r][c]);
        ee.beat_known.push_back(reg_known[wave][r][c]);
      end
      return ee;
    endfunction

    // register port window
    function void window_write(int a, bit [31:0] value);
      write_gm(a, value, 1);
    endfunction

    // Every write made since the last quiet point may or may not have landed
    // when a core reset cuts the traffic, so those locations become unknown.
    function void core_reset();
      for (int w = 0; w < WAVES; w++)
        for (int r = 0; r < REGS_PER_WAVE; r++)
          for (int c = 0; c < COMPONENTS; c++)
            if (reg_dirty[w][r][c]) reg_known[w][r][c] = 0;
      for (int x = 0; x < CONTEXTS; x++)
        for (int t = 0; t < TEMP_SLOTS; t++)
          for (int c = 0; c < COMPONENTS; c++)
            if (temp_dirty[x][t][c]) temp_known[x][t][c] = 0;
      for (int a = 0; a < GM_DWORDS; a++)
        if (gm_dirty[a] || gm_all_dirty) gm_known[a] = 0;
      checkpoint();
      tex_tag_error = 0;
      bad_clause = 0;
    endfunction

    // all accepted words have completed
    function void checkpoint();
      for (int w = 0; w < WAVES; w++)
        for (int r = 0; r < REGS_PER_WAVE; r++)
          for (int c = 0; c < COMPONENTS; c++) reg_dirty[w][r][c] = 0;
      for (int x = 0; x < CONTEXTS; x++)
        for (int t = 0; t < TEMP_SLOTS; t++)
          for (int c = 0; c < COMPONENTS; c++) temp_dirty[x][t][c] = 0;
      for (int a = 0; a < GM_DWORDS; a++) gm_dirty[a] = 0;
      gm_all_dirty = 0;
    endfunction

    function bit [31:0] status();
      return {30'b0, bad_clause, tex_tag_error};
    endfunction
  endclass

endpackage
