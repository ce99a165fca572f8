  // decoder link stand-in
  int hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_ready <= 1'b1;
      hold <= 0;
    end else if (link_mode == 0) begin
      dl_ready <= 1'b1;
    end else begin
      // the framer takes a symbol only from idle, then flushes for a while after its end
      if (eq_symbol_start) begin
        dl_ready <= 1'b0;
        hold <= -1;
      end else if (eq_drop) begin
        dl_ready <= 1'b0;
        hold <= 8;
      end else if (eq_symbol_end) begin
        hold <= 30 + ($urandom % 50);
      end else if (hold > 0) begin
        hold <= hold - 1;
      end else if (hold == 0) begin
        dl_ready <= 1'b1;
      end
    end
  end

  // output checker
  int exp_slot;
  int exp_symbol;
  int exp_k;
  bit in_symbol;
  int cycle = 0;
  int symbol_start_cycle [MAX_SLOTS][14];
  int output_start_cycle [MAX_SLOTS][14];
  int output_end_cycle [MAX_SLOTS];
  int symbol_end_cycle [MAX_SLOTS][14];

  // NOISE_CONTROL of the slot that comes out next, and a different value while that slot is being
  // sent, so that a sample taken at any other cycle than before its first symbol start is seen
  int noise_checked = 0;
  int buffer_most = 0;
  int rotation_cycle = 0;
  int estimate_lag = 0;
  int pass_cycle = 0;
  int estimate_time = 0;

  // how long the estimate of a PT-RS pass takes after its last sample, and how late it is
  // against the rotation of the same symbol
  always_ff @(posedge clk) begin
    if (dut.u_phase.sums_final) pass_cycle <= cycle;
    if (dut.u_phase.table_done) rotation_cycle <= cycle;
    if (dut.u_phase.estimate_done) begin
      if (cycle - pass_cycle > estimate_time) estimate_time <= cycle - pass_cycle;
      if (!dut.u_phase.pass_extra && cycle - rotation_cycle > estimate_lag
          && rotation_cycle > pass_cycle)
        estimate_lag <= cycle - rotation_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && int'(8'(dut.buffer_issued - dut.buffer_popped)) > buffer_most)
      buffer_most <= int'(8'(dut.buffer_issued - dut.buffer_popped));
  end

  always_comb begin
    if (exp_slot < slot_count && exp_symbol == 0 && !in_symbol) begin
      noise_floor = 12'(slot_field[exp_slot][43]);
      noise_default = 12'(slot_field[exp_slot][44]);
    end else begin
      noise_floor = 12'hFFF;
      noise_default = 12'h001;
    end
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("tb: ERROR at cycle %0d: %s", cycle, message);
  endtask

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      exp_slot <= restart_slot;
      exp_symbol <= 0;
      exp_k <= 0;
      in_symbol <= 1'b0;
    end else begin

      if ((eq_symbol_start || eq_drop) && !dl_ready) fail("event offered while dl_ready is low");
      if (int'(eq_valid) + int'(eq_symbol_start) + int'(eq_symbol_end) + int'(eq_drop) > 1)
        fail("two stream events in one cycle");

      if (eq_drop) begin
        if (exp_slot >= slot_count || slot_field[exp_slot][1] == 0 || in_symbol)
          fail($sformatf("unexpected drop of slot %0d", eq_slot));
        else if (int'(eq_slot) != slot_field[exp_slot][0] || int'(eq_reason) != slot_field[exp_slot][1])
          fail($sformatf("drop of slot %0d reason %0d, expected slot %0d reason %0d",
                         eq_slot, eq_reason, slot_field[exp_slot][0], slot_field[exp_slot][1]));
        output_end_cycle[exp_slot] <= cycle;
        exp_slot <= exp_slot + 1;
      end

      if (eq_symbol_start) begin
        if (exp_slot >= slot_count || slot_field[exp_slot][1] != 0 || in_symbol)
          fail("unexpected symbol start");
        else if (int'(eq_slot) != slot_field[exp_slot][0] || int'(eq_symbol) != exp_symbol
                 || int'(eq_count_n) != count_n(exp_slot, exp_symbol)
                 || int'(eq_count_m) != count_m(exp_slot, exp_symbol))
          fail($sformatf("symbol start slot %0d symbol %0d N %0d M %0d, expected %0d %0d %0d %0d",
                         eq_slot, eq_symbol, eq_count_n, eq_count_m, slot_field[exp_slot][0], exp_symbol,
                         count_n(exp_slot, exp_symbol), count_m(exp_slot, exp_symbol)));
        if (exp_slot < slot_count && slot_field[exp_slot][1] == 0) begin
          noise_checked++;
          if (eq_noise !== 24'(slot_field[exp_slot][46 + exp_symbol])
              || eq_noise_default !== 1'(slot_field[exp_slot][45]))
            fail($sformatf("slot %0d symbol %0d noise %06h default %0d, expected %06h %0d",
                           slot_field[exp_slot][0], exp_symbol, eq_noise, eq_noise_default,
                           24'(slot_field[exp_slot][46 + exp_symbol]), slot_field[exp_slot][45]));
        end
        output_start_cycle[exp_slot][exp_symbol] <= cycle;
        in_symbol <= 1'b1;
        exp_k <= 0;
      end

      if (eq_valid) begin
        if (!in_symbol || exp_k >= 768) begin
          fail("RE outside a symbol");
        end else begin
          automatic int index = exp_slot * SLOT_RES + 768 * exp_symbol + exp_k;
          checked++;
          if (int'(eq_k) != exp_k || eq_re !== x_file[index] || eq_class !== ring_file[index][2:0]
              || int'(eq_symbol) != exp_symbol || int'(eq_slot) != slot_field[exp_slot][0])
            fail($sformatf("slot %0d symbol %0d k %0d: x %06h class %0d at k %0d, expected x %06h class %0d",
                           slot_field[exp_slot][0], exp_symbol, exp_k, eq_re, eq_class, eq_k,
                           x_file[index], ring_file[index][2:0]));
        end
        exp_k <= exp_k + 1;
      end

      if (eq_symbol_end) begin
        if (!in_symbol || exp_k != 768) fail($sformatf("symbol end after %0d REs", exp_k));
        symbol_end_cycle[exp_slot][exp_symbol] <= cycle;
        in_symbol <= 1'b0;
        if (exp_symbol == 13) begin
          output_end_cycle[exp_slot] <= cycle;
          exp_slot <= exp_slot + 1;
          exp_symbol <= 0;
        end else begin
          exp_symbol <= exp_symbol + 1;
        end
      end
    end
  end

  // a symbol is read within period_limit cycles of the previous one, and symbol j of a slot has left
  // within first_limit + j period_limit cycles of the slot's first read
  task automatic report();
    int worst_read = 0;
    int worst_read_slot = 0;
    int worst_read_symbol = 0;
    int worst_output = 0;
    int worst_slot = 0;
    int late = 0;
    for (int i = restart_slot; i < slot_count; i++) begin
      if (slot_field[i][1] != 0) continue;
      for (int s = 0; s < 14; s++) begin
        if (symbol_end_cycle[i][s] - symbol_start_cycle[i][0] > first_limit + s * period_limit) late++;
        if (s == 0) continue;
        begin
          automatic int read = symbol_start_cycle[i][s] - symbol_start_cycle[i][s-1];
          automatic int output_period = output_start_cycle[i][s] - output_start_cycle[i][s-1];
          if (read > worst_read) begin
            worst_read = read;
            worst_read_slot = slot_field[i][0];
            worst_read_symbol = s;
          end
          if (output_period > worst_output) worst_output = output_period;
        end
      end
      if (symbol_end_cycle[i][13] - symbol_start_cycle[i][0] > worst_slot)
        worst_slot = symbol_end_cycle[i][13] - symbol_start_cycle[i][0];
    end
    if (exp_slot != slot_count) begin
      $display("tb: ERROR only %0d of %0d slots came out", exp_slot, slot_count);
      errors++;
    end
    $display("tb: cycles per symbol: read period %0d worst, output start period %0d worst",
             worst_read, worst_output);
    $display("tb: worst read period before slot %0d symbol %0d", worst_read_slot, worst_read_symbol);
    $display("tb: cycles per slot: %0d worst from first read to last RE, limit %0d",
             worst_slot, first_limit + 13 * period_limit);
    if (link_mode == 0 && (worst_read > period_limit || late > 0)) begin
      $display("tb: ERROR %0d symbols late, read period %0d against %0d", late, worst_read, period_limit);
      errors++;
    end
    $display("tb: %0d noise words checked", noise_checked);
    $display("tb: symbol buffer held at most %0d entries", buffer_most);
    $display("tb: estimate at most %0d cycles after its pass, %0d after the rotation", estimate_time,
             estimate_lag);
    $display("tb: %0d REs checked, %0d errors", checked, errors);
    if (errors != 0) $fatal(1, "tb: FAIL");
    $display("tb: PASS");
    $finish;
  endtask

