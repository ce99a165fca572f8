module tb_chan_est;
  import chan_est_pkg::H_LATENCY;

  localparam int MAX_SLOTS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // write stream
  logic        wr_valid = 1'b0;
  logic [23:0] wr_re = '0;
  logic [2:0]  wr_class = '0;
  logic [9:0]  wr_k = '0;
  logic [3:0]  wr_symbol = '0;
  logic        wr_parity = 1'b0;
  logic [1:0]  wr_dmrs_index = '0;
  logic [30:0] wr_dmrs_state = '0;
  logic        wr_slot_start = 1'b0;
  logic        wr_comb = 1'b0;
  logic        wr_dmrs_boost = 1'b0;
  logic [13:0] wr_dmrs_mask = '0;
  logic        wr_slot_abort = 1'b0;
  logic        est_done;
  logic        est_parity;

  // estimate port
  logic               sym_start = 1'b0;
  logic               sym_parity = 1'b0;
  logic [3:0]         sym_index = '0;
  logic               sym_ready;
  logic               sym_is_dmrs;
  logic [15:0]        sym_phi;
  logic               h_req = 1'b0;
  logic [9:0]         h_k = '0;
  logic               h_nearest = 1'b0;
  logic               h_valid;
  logic signed [17:0] h_re;
  logic signed [17:0] h_im;
  logic [8:0]         ref_m = '0;
  logic [1:0]         ref_bits;
  logic [1:0]         parity_in_use = '0;

  chan_est dut (.*);

  // case data
  string       vector_dir;
  int          slot_count = 0;
  string       slot_name [MAX_SLOTS];
  logic        slot_parity [MAX_SLOTS];
  logic        slot_comb [MAX_SLOTS];
  logic        slot_boost [MAX_SLOTS];
  logic [13:0] slot_mask [MAX_SLOTS];

  logic [35:0] expect_e [MAX_SLOTS][4][192];
  logic [15:0] expect_phi [MAX_SLOTS][4];
  logic        expect_is_dmrs [MAX_SLOTS][14];
  logic [15:0] expect_sym_phi [MAX_SLOTS][14];
  logic [35:0] expect_hg [MAX_SLOTS][14][192];
  logic [35:0] expect_h [MAX_SLOTS][14][768];
  logic [1:0]  expect_ref [MAX_SLOTS][384];

  int errors = 0;
  int checks_e = 0, checks_phi = 0, checks_hg = 0, checks_h = 0, checks_ref = 0, checks_sym = 0;
  int corrupt = 0;
  int violate = 0;
  int crowd = 0;
  int slowest_ready = 0;
  int symbol_gap = 300;
  int slot_gap = 40;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("[%0d] MISMATCH %s", cycle, text);
  endtask

  task automatic load_case();
    int fd, code;
    string name;
    logic [3:0] parity, comb, boost;
    logic [15:0] mask;
    fd = $fopen({vector_dir, "/slots.txt"}, "r");
    if (fd == 0) $fatal(1, "missing %s/slots.txt", vector_dir);
    while ($fscanf(fd, "%s %h %h %h %h\n", name, parity, comb, mask, boost) == 5) begin
      slot_name[slot_count]   = name;
      slot_parity[slot_count] = parity[0];
      slot_comb[slot_count]   = comb[0];
      slot_boost[slot_count]  = boost[0];
      slot_mask[slot_count]   = mask[13:0];
      slot_count++;
    end
    $fclose(fd);
    if (slot_count == 0) $fatal(1, "no slots in the case");

    for (int n = 0; n < slot_count; n++) begin
      string kind;
      logic [31:0] a, b, c, d;
      int lines;
      fd = $fopen({vector_dir, "/", slot_name[n], "_expect.txt"}, "r");
      if (fd == 0) $fatal(1, "missing expectation of %s", slot_name[n]);
      lines = 0;
      while (!$feof(fd)) begin
        code = $fscanf(fd, "%s", kind);
        if (code != 1) break;
        case (kind)
          "P": begin code = $fscanf(fd, "%h %h\n", a, b); expect_phi[n][a] = b[15:0]; end
          "E": begin code = $fscanf(fd, "%h %h %h %h\n", a, b, c, d); expect_e[n][a][b] = {c[17:0], d[17:0]}; end
          "Y": begin code = $fscanf(fd, "%h %h %h\n", a, b, c);
                     expect_is_dmrs[n][a] = b[0]; expect_sym_phi[n][a] = c[15:0]; end
          "G": begin code = $fscanf(fd, "%h %h %h %h\n", a, b, c, d); expect_hg[n][a][b] = {c[17:0], d[17:0]}; end
          "H": begin code = $fscanf(fd, "%h %h %h %h\n", a, b, c, d); expect_h[n][a][b] = {c[17:0], d[17:0]}; end
          "R": begin code = $fscanf(fd, "%h %h\n", a, b); expect_ref[n][a] = b[1:0]; end
          default: $fatal(1, "unparsed record '%s' in %s", kind, slot_name[n]);
        endcase
        lines++;
      end
      $fclose(fd);
      if (lines != 14 * (1 + 192 + 768) + 384 + $countones(slot_mask[n]) * 193)
        $fatal(1, "%s expectation has %0d records", slot_name[n], lines);
    end

    // a deliberately wrong expectation shows that the comparison can fail
    if (corrupt != 0) expect_h[1][5][100][18] = ~expect_h[1][5][100][18];
  endtask

  // slot handshakes between the writer and the reader
  bit write_done [MAX_SLOTS];
  bit estimate_done [MAX_SLOTS];
  bit read_done [MAX_SLOTS];
  int last_dmrs_re_cycle [MAX_SLOTS];
  int last_re_cycle [MAX_SLOTS];
  int worst_done_after_last_re = -1000;
  int aborted_slots = 0;
  int slot_start_cycle [MAX_SLOTS];
  int overlapped_done = 0;

  // a reset in mid-slot, released in the cycle that starts the next slot
  bit release_with_start = 1'b0;
  int resets = 0;

  function automatic logic [35:0] bank_entry(int b, logic parity, int g);
    case (b)
      0: return dut.g_bank[0].u_bank.memory[{parity, 8'(g)}];
      1: return dut.g_bank[1].u_bank.memory[{parity, 8'(g)}];
      2: return dut.g_bank[2].u_bank.memory[{parity, 8'(g)}];
      default: return dut.g_bank[3].u_bank.memory[{parity, 8'(g)}];
    endcase
  endfunction

  int cuts = 0;
  int checks_cut = 0;

  // a cut aborts the slot cut_offset cycles after the cycle in which E(cut_group) of DM-RS index
  // cut_dmrs is smoothed. E(g) is smoothed six cycles after the RE m = 2g + 3 is offered, when
  // G(g + 1) is complete and scaled, and E(191) seven cycles after the RE m = 383.
  int cut_dmrs = -1;
  int cut_group = 0;
  int cut_offset = 0;
  int cut_since = -1;
  int cut_latency = 0;
  int cut_missed = 0;
  logic [35:0] cut_before [4][192];

  function automatic bit cut_due();
    return cut_dmrs >= 0 && cut_since == cut_latency + cut_offset;
  endfunction

  task automatic cut_step();
    @(negedge clk);
    if (cut_since >= 0) begin
      cut_since++;
      if (cut_since == cut_latency && !dut.u_write.smooth_valid) cut_missed++;
    end
  endtask

  // an estimate smoothed before the abort cycle is stored, and one smoothed in that cycle or
  // later is not. E(190) is smoothed a cycle before E(191), other neighbours four cycles apart.
  task automatic cut_slot(int n, int fd);
    wr_valid = 1'b0;
    wr_slot_abort = 1'b1;
    cut_step();
    wr_slot_abort = 1'b0;
    $fclose(fd);
    repeat (12) cut_step();
    cut_since = -1;
    cuts++;
    for (int b = 0; b < $countones(slot_mask[n]); b++) begin
      for (int g = 0; g < 192; g++) begin
        bit stored;
        logic [35:0] seen, wanted;
        if (b != cut_dmrs) stored = b < cut_dmrs;
        else if (g == cut_group) stored = cut_offset > 0;
        else if (cut_group == 191 && g == 190) stored = cut_offset >= 0;
        else stored = g < cut_group;
        seen = bank_entry(b, slot_parity[n], g);
        wanted = stored ? expect_e[n][b][g] : cut_before[b][g];
        checks_cut++;
        if (seen !== wanted)
          fail($sformatf("cut %0d of slot %0d (d %0d g %0d offset %0d): E d %0d g %0d got %h, %s %h", cuts, n,
                         cut_dmrs, cut_group, cut_offset, b, g, seen, stored ? "expected" : "kept", wanted));
      end
    end
  endtask

  // idle cycles of the stream, ended early by a cut that falls due
  task automatic idle_stream(int n, int fd, int cycles, output bit cut);
    cut = 1'b0;
    for (int j = 0; j < cycles; j++) begin
      if (cut_due()) begin
        cut_slot(n, fd);
        cut = 1'b1;
        return;
      end
      cut_step();
    end
  endtask

  task automatic write_slot(int n, int abort_symbol = -1, int abort_k = 0, bit by_reset = 1'b0,
                            int dmrs = -1, int group = 0, int offset = 0);
    int fd;
    logic [3:0] s, cls, d;
    logic [9:0] k;
    logic [23:0] re;
    logic [31:0] state;
    logic [3:0] last_dmrs;
    logic [9:0] cut_k;
    bit         cut;
    for (int i = 0; i < 14; i++) if (slot_mask[n][i]) last_dmrs = 4'(i);
    fd = $fopen({vector_dir, "/", slot_name[n], "_stream.txt"}, "r");
    if (fd == 0) $fatal(1, "missing stream of %s", slot_name[n]);
    cut_dmrs = dmrs;
    cut_group = group;
    cut_offset = offset;
    cut_since = -1;
    cut_latency = (cut_group == 191) ? 7 : 6;
    cut_k = 10'(2 * ((cut_group == 191) ? 383 : 2 * cut_group + 3) + int'(slot_comb[n]));
    if (cut_dmrs >= 0) begin
      for (int b = 0; b < 4; b++)
        for (int g = 0; g < 192; g++) cut_before[b][g] = bank_entry(b, slot_parity[n], g);
    end

    if (release_with_start) begin
      rst_n = 1'b1;
      release_with_start = 1'b0;
    end else begin
      @(negedge clk);
    end
    if (abort_symbol < 0 && cut_dmrs < 0) slot_start_cycle[n] = cycle;
    wr_slot_start = 1'b1;
    wr_comb       = slot_comb[n];
    wr_dmrs_boost = slot_boost[n];
    wr_dmrs_mask  = slot_mask[n];
    @(negedge clk);
    wr_slot_start = 1'b0;

    for (int sym = 0; sym < 14; sym++) begin
      for (int i = 0; i < 768; i++) begin
        if (cut_due()) begin
          cut_slot(n, fd);
          return;
        end
        if ($fscanf(fd, "%h %h %h %h %h %h\n", s, k, cls, re, d, state) != 6)
          $fatal(1, "short stream in %s", slot_name[n]);
        if (s != 4'(sym) || k != 10'(i)) $fatal(1, "stream out of order in %s", slot_name[n]);
        wr_valid      = 1'b1;
        wr_re         = re;
        wr_class      = cls[2:0];
        wr_k          = k;
        wr_symbol     = s;
        wr_parity     = slot_parity[n];
        wr_dmrs_index = d[1:0];
        wr_dmrs_state = state[30:0];
        if (cut_dmrs >= 0 && cls == 4'd2 && d == 4'(cut_dmrs) && k == cut_k) cut_since = 0;
        cut_step();
        if (s == last_dmrs && i == 767 && abort_symbol < 0 && cut_dmrs < 0) last_dmrs_re_cycle[n] = cycle;
        if (sym == abort_symbol && i == abort_k) begin
          wr_valid = 1'b0;
          if (by_reset) begin
            rst_n = 1'b0;
            repeat (3) @(negedge clk);
            release_with_start = 1'b1;
            resets++;
          end else begin
            wr_slot_abort = 1'b1;
            @(negedge clk);
            wr_slot_abort = 1'b0;
          end
          $fclose(fd);
          return;
        end
        // an occasional bubble inside a frame
        if ((i % 97) == 13 && (sym % 3) == 1) begin
          wr_valid = 1'b0;
          idle_stream(n, fd, 1, cut);
          if (cut) return;
        end
      end
      wr_valid = 1'b0;
      if (sym != 13) begin
        idle_stream(n, fd, symbol_gap, cut);
        if (cut) return;
      end
    end
    if (cut_dmrs >= 0) fail($sformatf("cut of slot %0d never came", n));
    last_re_cycle[n] = cycle;
    $fclose(fd);
    write_done[n] = 1'b1;
  endtask

  task automatic writer();
    // the first slot is cut by a reset in its second DM-RS symbol and then written again
    write_slot(1, 11, 300, 1'b1);
    for (int n = 0; n < slot_count; n++) begin
      if (n >= 2) while (!read_done[n-2]) @(negedge clk);
      // before slot 5, the stream of slot 7 is dropped around the smoothing of one estimate,
      // in, just before and just after its cycle, then in its second DM-RS symbol
      if (n == 5 && slot_count > 7 && slot_parity[7] == slot_parity[5]) begin
        write_slot(7, .dmrs(0), .group(100), .offset(0));
        repeat (slot_gap) @(negedge clk);
        write_slot(7, .dmrs(1), .group(37), .offset(-1));
        repeat (slot_gap) @(negedge clk);
        write_slot(7, .dmrs(1), .group(37), .offset(1));
        repeat (slot_gap) @(negedge clk);
        write_slot(7, .dmrs(2), .group(191), .offset(-1));
        repeat (slot_gap) @(negedge clk);
        write_slot(7, .dmrs(2), .group(191), .offset(0));
        repeat (slot_gap) @(negedge clk);
        write_slot(7, 3, 400);
        aborted_slots++;
        repeat (slot_gap) @(negedge clk);
      end
      write_slot(n);
      // slot 3 follows slot 2, whose last DM-RS is on symbol 13, without a gap
      if (n != 2) repeat (slot_gap) @(negedge clk);
    end
  endtask

  // completion and store contents
  int done_count = 0;

  always @(negedge clk) begin
    if (rst_n && est_done) begin
      int n;
      n = done_count;
      done_count++;
      if (n >= slot_count) fail("est_done without a slot");
      else begin
        if (est_parity != slot_parity[n]) fail($sformatf("est_parity of slot %0d", n));
        if (cycle - last_dmrs_re_cycle[n] > worst_done_after_last_re)
          worst_done_after_last_re = cycle - last_dmrs_re_cycle[n];
        if (n + 1 < slot_count && slot_start_cycle[n+1] != 0) overlapped_done++;
        if (cycle - last_dmrs_re_cycle[n] > 100)
          fail($sformatf("slot %0d finished %0d cycles after its last DM-RS RE", n, cycle - last_dmrs_re_cycle[n]));
        for (int d = 0; d < $countones(slot_mask[n]); d++) begin
          for (int g = 0; g < 192; g++) begin
            logic [35:0] stored;
            stored = bank_entry(d, slot_parity[n], g);
            checks_e++;
            if (stored !== expect_e[n][d][g])
              fail($sformatf("E slot %0d d %0d g %0d got %h expected %h", n, d, g, stored, expect_e[n][d][g]));
          end
          checks_phi++;
          if (dut.u_write.slot_phi[slot_parity[n]][d] !== expect_phi[n][d])
            fail($sformatf("phi slot %0d d %0d got %h expected %h", n, d,
                           dut.u_write.slot_phi[slot_parity[n]][d], expect_phi[n][d]));
        end
        estimate_done[n] = 1'b1;
      end
    end
  end

  // H requests and their answers
  typedef struct {
    int          when;
    logic [35:0] value;
    string       what;
  } request_t;

  request_t outstanding [$];

  always @(negedge clk) begin
    if (rst_n && h_valid) begin
      if (outstanding.size() == 0) fail("h_valid without a request");
      else begin
        request_t r;
        r = outstanding.pop_front();
        if (cycle - r.when != H_LATENCY)
          fail($sformatf("%s answered after %0d cycles", r.what, cycle - r.when));
        if ({h_re, h_im} !== r.value)
          fail($sformatf("%s got %h %h expected %h %h", r.what, h_re, h_im, r.value[35:18], r.value[17:0]));
      end
    end
  end

  task automatic request(logic [9:0] k, logic nearest, logic [35:0] value, string what);
    h_req     = 1'b1;
    h_k       = k;
    h_nearest = nearest;
    outstanding.push_back('{when: cycle, value: value, what: what});
    @(negedge clk);
    h_req     = 1'b0;
  endtask

  task automatic read_slot(int n);
    int started;
    parity_in_use[slot_parity[n]] = 1'b1;
    for (int s = 0; s < 14; s++) begin
      sym_start  = 1'b1;
      sym_parity = slot_parity[n];
      sym_index  = 4'(s);
      started = cycle;
      @(negedge clk);
      sym_start  = 1'b0;
      sym_parity = 1'b0;
      while (!sym_ready) begin
        @(negedge clk);
        if (cycle - started > 40) begin
          fail($sformatf("sym_ready of slot %0d symbol %0d missing after 40 cycles", n, s));
          break;
        end
      end
      if (cycle - started > slowest_ready) slowest_ready = cycle - started;
      checks_sym++;
      if (sym_is_dmrs !== expect_is_dmrs[n][s] || sym_phi !== expect_sym_phi[n][s])
        fail($sformatf("symbol %0d of slot %0d is_dmrs %0d phi %h expected %0d %h", s, n,
                       sym_is_dmrs, sym_phi, expect_is_dmrs[n][s], expect_sym_phi[n][s]));

      // nearest-group requests, one every second or third cycle, for every group on two symbols
      // of the slot and for a PT-RS pattern of 32 on the others, then the run of consecutive k
      // from the next cycle on
      begin
        int count;
        count = ((s + n) % 7 == 0) ? 192 : 32;
        for (int j = 0; j < count; j++) begin
          logic [9:0] k;
          int g;
          g = (count == 192) ? j : (6 * j + s) % 192;
          k = (g == 0) ? 10'd0 : 10'(4 * g - 1 + int'(slot_comb[n]));
          checks_hg++;
          request(k, 1'b1, expect_hg[n][s][g], $sformatf("Hg slot %0d symbol %0d group %0d", n, s, g));
          if (j != count - 1) begin
            // with +crowd the nearest-group requests of the first symbol come every cycle, against the rules
            if (!(crowd != 0 && n == 0 && s == 0)) @(negedge clk);
            if ((j % 7) == 3) @(negedge clk);
          end
        end
      end

      // one run of consecutive k, from a symbol-dependent start, with stalls
      for (int k = (s == 6) ? 37 : 0; k < 768; k++) begin
        checks_h++;
        request(10'(k), 1'b0, expect_h[n][s][k], $sformatf("H slot %0d symbol %0d k %0d", n, s, k));
        if ((k % 53) == 7) repeat (k % 3 + 1) @(negedge clk);
      end

      // reference bits of DM-RS index 0
      if (s == 0) begin
        for (int m = 0; m < 384; m++) begin
          ref_m = 9'(m);
          repeat (2) @(negedge clk);
          checks_ref++;
          if (ref_bits !== expect_ref[n][m])
            fail($sformatf("ref_bits slot %0d m %0d got %0d expected %0d", n, m, ref_bits, expect_ref[n][m]));
        end
      end

      repeat (H_LATENCY + 1) @(negedge clk);
    end
    parity_in_use[slot_parity[n]] = 1'b0;
    read_done[n] = 1'b1;
  endtask

  task automatic reader();
    for (int n = 0; n < slot_count; n++) begin
      while (!(write_done[n] && estimate_done[n])) @(negedge clk);
      read_slot(n);
    end
  endtask

  // a set in use while the writer fills it must trip the store assertion
  always @(negedge clk) begin
    if (violate != 0 && est_done) parity_in_use = 2'b11;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) $fatal(1, "+vectors=<dir> missing");
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("violate=%d", violate));
    void'($value$plusargs("crowd=%d", crowd));
    void'($value$plusargs("symbol_gap=%d", symbol_gap));
    load_case();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    fork
      writer();
      reader();
    join

    repeat (40) @(negedge clk);
    if (outstanding.size() != 0) fail($sformatf("%0d requests never answered", outstanding.size()));
    if (done_count != slot_count) fail($sformatf("%0d est_done pulses for %0d slots", done_count, slot_count));
    $display("checked: %0d E, %0d phi, %0d symbols, %0d Hg, %0d H, %0d reference bits over %0d slots",
             checks_e, checks_phi, checks_sym, checks_hg, checks_h, checks_ref, slot_count);
    $display("latest est_done: %0d cycles after the last DM-RS RE of its slot, %0d slot aborted",
             worst_done_after_last_re, aborted_slots);
    $display("%0d est_done pulses came after the next slot had started", overlapped_done);
    $display("slowest sym_ready: %0d cycles after sym_start, %0d reset in mid-slot", slowest_ready, resets);
    $display("%0d aborts around a smoothed estimate, %0d store entries checked after them", cuts, checks_cut);
    begin
      int boosted;
      boosted = 0;
      for (int n = 0; n < slot_count; n++) boosted += int'(slot_boost[n]);
      $display("%0d of %0d slots with the DM-RS 3 dB above the data", boosted, slot_count);
      if (boosted == 0) fail("no slot with the DM-RS 3 dB above the data");
    end
    if (aborted_slots == 0) fail("the aborted slot was not written");
    if (cuts != 5) fail($sformatf("%0d of 5 aborts around a smoothed estimate were made", cuts));
    if (cut_missed != 0) fail($sformatf("%0d aborts missed the cycle of the smoothing they aim at", cut_missed));
    if (resets == 0) fail("the reset in mid-slot did not happen");
    if (overlapped_done == 0 && symbol_gap >= 236) fail("no est_done overlapped the next slot");
    if (checks_h == 0 || checks_e == 0) fail("nothing was checked");
    if (errors != 0) begin
      $display("FAIL: %0d mismatches", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
