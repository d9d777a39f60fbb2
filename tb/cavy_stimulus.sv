// Clause word stimulus: directed words, the starting state and random traffic
package cavy_stimulus_pkg;
  import cavy_pkg::*;
  import cavy_ref_model_pkg::*;

  localparam int REGION_DWORDS = 1024;
  localparam int ADDRESS_REG = 28;

  class cavy_stimulus;
    prng rng;
    cavy_ref_model model;
    dispatch_item queue [$];
    int fetch_serial;
    int pending_gap;

    // random mix, in percent
    int mix_alu = 60;
    int mix_tex = 14;
    int mix_gm = 12;
    int bad_tag_pct = 0;
    int malformed_pct = 0;
    int multi_row_pct = 10;
    int long_delay_pct = 5;

    function new(prng rng, cavy_ref_model model);
      this.rng = rng;
      this.model = model;
      fetch_serial = 0;
      pending_gap = 0;
    endfunction

    function bit [127:0] filler();
      return {rng.next(), rng.next(), rng.next(), rng.next()};
    endfunction

    function row_t garbage_row();
      row_t value;
      for (int i = 0; i < LANES; i++) value[DWORD*i +: DWORD] = rng.next();
      return value;
    endfunction

    function void send(bit [127:0] word, tex_fetch fetch = null, int phase = 0);
      dispatch_item item;
      item = new();
      item.word = word;
      item.fetch = fetch;
      item.phase = phase;
      item.gap = pending_gap;
      pending_gap = 0;
      queue.push_back(item);
    endfunction

    // idle dispatch cycles before the next word
    function void idle(int cycles);
      pending_gap += cycles;
    endfunction

    // texture data names its wavefront, register, component, lane and fetch
    function bit [31:0] tex_dword(int wave, int r, int c, int lane, int serial);
      return {4'hA, 3'(wave), 5'(r), 2'(c), 4'(lane), 14'(serial)};
    endfunction

    function tex_fetch make_fetch(int wave, int r, bit [3:0] mask, int delay = 0, bit [3:0] bad = 0);
      tex_fetch fetch;
      fetch = new();
      fetch_serial++;
      fetch.wave = wave;
      fetch.dst = r;
      fetch.mask = mask;
      fetch.delay = delay;
      fetch.serial = fetch_serial;
      for (int c = 0; c < COMPONENTS; c++) begin
        fetch.bad_tag[c] = bad[c];
        for (int l = 0; l < LANES; l++) fetch.data[c][DWORD*l +: DWORD] = tex_dword(wave, r, c, l, fetch_serial);
      end
      return fetch;
    endfunction

    function void send_tex(int wave, int r, bit [3:0] mask, int delay = 0, bit [3:0] bad = 0);
      send(tex_word(wave, r, mask, filler()), make_fetch(wave, r, mask, delay, bad));
    endfunction

    function void send_tex_rows(int wave, int r, row_t rows [COMPONENTS]);
      tex_fetch fetch;
      fetch = make_fetch(wave, r, 4'hF);
      for (int c = 0; c < COMPONENTS; c++) fetch.data[c] = rows[c];
      send(tex_word(wave, r, 4'hF, filler()), fetch);
    endfunction

    function void send_gm(int wave, bit store, int ar, int ac, int dr, int dc);
      send(gm_word(wave, store, ar, ac, dr, dc, filler()));
    endfunction

    function void send_exp(int wave, int r, bit [3:0] mask);
      send(exp_word(wave, r, mask, filler()));
    endfunction

    function void send_bundle(int wave, int ctx, bit [7:0] src [SLOTS], bit [5:0] dst [COMPONENTS], int phase = 0);
      send(alu_word(wave, ctx, src, dst, 2'(rng.next())), null, phase);
    endfunction

    // slot j reads component j mod 4 of the register given for that component
    function void send_simple_bundle(int wave, int ctx, int r0, int r1, int r2, int r3,
                                     bit [5:0] dst [COMPONENTS], int phase = 0);
      bit [7:0] src [SLOTS];
      int regs [COMPONENTS];
      regs = '{r0, r1, r2, r3};
      for (int j = 0; j < SLOTS; j++) src[j] = src_reg(regs[j % 4], j % 4);
      send_bundle(wave, ctx, src, dst, phase);
    endfunction

    function void no_dst(output bit [5:0] dst [COMPONENTS]);
      for (int k = 0; k < COMPONENTS; k++) dst[k] = dst_none(4'(rng.next()));
    endfunction

    function void all_dst_reg(int r, output bit [5:0] dst [COMPONENTS]);
      for (int k = 0; k < COMPONENTS; k++) dst[k] = dst_reg(r);
    endfunction

    // Addresses in a wavefront's own region of 1,024 dwords, so that group
    // memory words of different wavefronts never race. Bits above 12 are
    // random because the block ignores them.
    function row_t address_row(int wave, int pattern);
      row_t row;
      int base;
      base = wave * REGION_DWORDS;
      for (int l = 0; l < LANES; l++) begin
        int a;
        case (pattern)
          0: a = base + l;
          1: a = base + 32 * l + (wave * 5) % 16;
          2: a = base + 16 + l % 4;
          default: a = base + rng.below(REGION_DWORDS);
        endcase
        row[DWORD*l +: DWORD] = {19'(rng.next()), 13'(a)};
      end
      return row;
    endfunction

    // Registers r0 .. nregs-1 from the texture unit, address registers r28
    // to r31 (r28.x one dword per bank, r28.y 16 rows of one bank, r28.z
    // four lanes per dword, the rest random), both contexts' temporaries
    // from waves 0 and 1, and group memory behind every address.
    function void setup_world(int first_wave, int last_wave, int nregs, bit temporaries = 1, bit memory = 1);
      bit [7:0] src [SLOTS];
      bit [5:0] dst [COMPONENTS];
      for (int w = first_wave; w <= last_wave; w++) begin
        for (int r = 0; r < nregs; r++) send_tex(w, r, 4'hF);
        for (int r = ADDRESS_REG; r < REGS_PER_WAVE; r++) begin
          row_t rows [COMPONENTS];
          for (int c = 0; c < COMPONENTS; c++) rows[c] = address_row(w, r == ADDRESS_REG ? c : 3);
          send_tex_rows(w, r, rows);
        end
      end
      if (temporaries)
        for (int x = 0; x < CONTEXTS; x++)
          for (int t = 0; t < TEMPS_PER_CONTEXT; t++) begin
            for (int j = 0; j < SLOTS; j++) src[j] = src_reg((t + j) % nregs, j % 4);
            for (int k = 0; k < COMPONENTS; k++) dst[k] = dst_temp(t, rng.next());
            send_bundle(x, x, src, dst);
          end
      if (memory)
        for (int w = first_wave; w <= last_wave; w++)
          for (int r = ADDRESS_REG; r < REGS_PER_WAVE; r++)
            for (int c = 0; c < COMPONENTS; c++)
              send_gm(w, 1, r, c, rng.below(nregs), (c + 1 + rng.below(3)) % 4);
    endfunction

    // a temporary index past the end of a context
    function int bad_temp();
      return TEMPS_PER_CONTEXT + rng.below(TEMP_SLOTS - TEMPS_PER_CONTEXT);
    endfunction

    function int known_reg(int wave, int c, int limit = 32);
      for (int i = 0; i < 24; i++) begin
        int r;
        r = rng.below(limit);
        if (model.reg_known[wave][r][c]) return r;
      end
      return rng.below(limit);
    endfunction

    // One random word. Waves 0 and 1 own contexts 0 and 1, other waves use
    // no temporaries, and r28 to r31 are never written, so every group
    // memory address stays in its wavefront's region.
    function void random_word(int first_wave, int last_wave);
      int wave, kind;
      wave = first_wave + rng.below(last_wave - first_wave + 1);
      kind = rng.below(100);
      if (kind < mix_alu) begin
        bit [7:0] src [SLOTS];
        bit [5:0] dst [COMPONENTS];
        int row_reg [COMPONENTS];
        bit temps_ok;
        int ctx;
        temps_ok = wave < CONTEXTS;
        ctx = temps_ok ? wave : rng.below(2);
        for (int c = 0; c < COMPONENTS; c++) row_reg[c] = known_reg(wave, c);
        for (int j = 0; j < SLOTS; j++) begin
          int choice, c;
          choice = rng.below(100);
          c = rng.below(4);
          if (rng.chance(malformed_pct)) src[j] = src_temp(bad_temp(), c, rng.next());
          else if (choice < 65) src[j] = src_reg(rng.chance(multi_row_pct) ? known_reg(wave, c) : row_reg[c], c);
          else if (choice < 85 && temps_ok) src[j] = src_temp(rng.below(TEMPS_PER_CONTEXT), c, rng.next());
          else src[j] = src_zero(6'(rng.next()));
        end
        for (int k = 0; k < COMPONENTS; k++) begin
          int choice;
          choice = rng.below(100);
          if (rng.chance(malformed_pct)) dst[k] = dst_temp(bad_temp(), rng.next());
          else if (choice < 40) dst[k] = dst_reg(rng.below(ADDRESS_REG));
          else if (choice < 60 && temps_ok) dst[k] = dst_temp(rng.below(TEMPS_PER_CONTEXT), rng.next());
          else dst[k] = dst_none(4'(rng.next()));
        end
        send(alu_word(wave, ctx, src, dst, 2'(rng.next())));
      end else if (kind < mix_alu + mix_tex) begin
        bit [3:0] mask, bad;
        mask = rng.chance(8) ? 4'h0 : 4'(rng.next());
        bad = 0;
        for (int c = 0; c < COMPONENTS; c++) bad[c] = rng.chance(bad_tag_pct);
        send_tex(wave, rng.below(ADDRESS_REG), mask, rng.chance(long_delay_pct) ? 10 + rng.below(30) : rng.below(3),
                 bad);
      end else if (kind < mix_alu + mix_tex + mix_gm) begin
        int ac;
        ac = rng.below(4);
        if (rng.chance(50)) send_gm(wave, 0, ADDRESS_REG + rng.below(4), ac, rng.below(ADDRESS_REG), rng.below(4));
        else if (rng.chance(malformed_pct)) send_gm(wave, 1, ADDRESS_REG + rng.below(4), ac, rng.below(32), ac);
        else send_gm(wave, 1, ADDRESS_REG + rng.below(4), ac, known_reg(wave, (ac + 1) % 4), (ac + 1 + rng.below(3)) % 4);
      end else begin
        bit [3:0] mask;
        int r;
        r = known_reg(wave, rng.below(4));
        mask = rng.chance(8) ? 4'h0 : 4'(rng.next());
        for (int c = 0; c < COMPONENTS; c++)
          if (!model.reg_known[wave][r][c]) mask[c] = 0;
        send_exp(wave, r, mask);
      end
    endfunction
  endclass

endpackage
