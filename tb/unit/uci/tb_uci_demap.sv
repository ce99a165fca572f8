module tb_uci_demap;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        eq_valid = 1'b0;
  logic [23:0] eq_re = '0;
  logic [2:0]  eq_class = '0;
  logic [9:0]  eq_k = '0;
  logic [3:0]  eq_symbol = '0;
  logic [15:0] eq_slot = '0;
  logic        eq_symbol_start = 1'b0;
  logic [23:0] eq_noise = '0;
  logic        eq_symbol_end = 1'b0;
  logic        eq_drop = 1'b0;
  logic [3:0]  eq_reason = '0;
  logic        eq_slot_claim;
  logic [1:0]  slot_modulation = '0;
  logic [9:0]  slot_ack_res = '0;
  logic [9:0]  slot_csi1_res = '0;
  logic [7:0]  uci_scale = 8'd32;
  logic        noise_enable = 1'b0;

  logic        wr_valid = 1'b0;
  logic [2:0]  wr_class = '0;
  logic [3:0]  wr_sizes = '0;
  logic [15:0] wr_slot = '0;
  logic        wr_slot_start = 1'b0;

  logic        part2_valid = 1'b0;
  logic [15:0] part2_slot = '0;
  logic [7:0]  part2_size = '0;
  logic        part2_refuse;
  logic [3:0]  part2_refuse_reason;
  logic [15:0] part2_refuse_slot;
  logic        part2_queued;

  logic        report_ready;
  logic        report_part2;
  logic [10:0] report_length;
  logic [10:0] report_index = '0;
  logic [7:0]  report_byte;
  logic        report_start = 1'b0;
  logic        report_done = 1'b0;
  logic        report_discard;
  logic        report_taken;
  logic        report_flush = 1'b0;

  logic        trace_valid;
  logic [3:0]  trace_qm;
  logic [63:0] trace_bits;

  always #4.444 clk = !clk;

  // the top level registers this decode beside the stream
  assign eq_slot_claim = (eq_symbol_start && eq_symbol == 4'd0) || eq_drop;

  uci_demap dut (.*);

  localparam int RES = 14 * 768;

  string folder;
  int    report_file, part2_file, refusal_file, trace_file;
  int    errors = 0;
  int    reports_taken = 0;
  int    bytes_checked = 0;
  int    candidates_checked = 0;
  int    discards = 0;
  int    part2_taken = 0;
  int    part2_withdrawn = 0;
  int    refusals_seen = 0;
  int    queued_pulses = 0;
  int    trace_checked = 0;
  int    expected_reports, expected_discards, expected_part2, expected_refusals;
  bit    hold = 1'b0;
  bit    host_busy = 1'b0;
  bit    bubbles = 1'b1;
  int    part2_delay = 1500;
  int    start_lead = 16;
  bit    late_done = 1'b0;
  bit    no_start = 1'b0;
  int    late_dropped = 0;

  localparam longint SLOT_CYCLES = 14063;
  longint cycle = 0;
  longint last_start = -SLOT_CYCLES;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("tb: error: %s", message);
  endtask

  // the stream is read whole at the start, so that the write stream of a slot can run ahead of it
  typedef struct packed {
    int op;
    int a, b, c, d, e;
    int first;
  } record_t;

  logic [223:0] records [$];
  bit          record_enable [1024];
  logic [23:0] record_noise [1024][14];
  logic [23:0] re_x [$];
  logic [2:0]  re_class [$];
  logic [3:0]  re_sizes [$];

  task automatic read_stream();
    int file, code;
    record_t entry;
    int op, a, b, c_value, d, e;
    logic [23:0] x;
    int c;
    logic [3:0] z;

    file = $fopen({folder, "/stream.txt"}, "r");
    if (file == 0) $fatal(1, "tb: vectors missing in %s", folder);
    forever begin
      code = $fscanf(file, "%d %d %d %d %d %d\n", op, a, b, c_value, d, e);
      if (code != 6) break;
      entry.op = op;
      entry.a = a;
      entry.b = b;
      entry.c = c_value;
      entry.d = d;
      entry.e = e;
      entry.first = re_x.size();
      if (entry.op == 0) begin
        code = $fscanf(file, "%d", c);
        if (code != 1) $fatal(1, "tb: no noise words for slot %0d", entry.a);
        record_enable[records.size()] = (c != 0);
        for (int symbol = 0; symbol < 14; symbol++) begin
          code = $fscanf(file, "%h", x);
          if (code != 1) $fatal(1, "tb: noise words of slot %0d cut short", entry.a);
          record_noise[records.size()][symbol] = x;
        end
        for (int i = 0; i < RES; i++) begin
          code = $fscanf(file, "%h %d %h\n", x, c, z);
          if (code != 3) $fatal(1, "tb: stream ends inside slot %0d", entry.a);
          re_x.push_back(x);
          re_class.push_back(3'(c));
          re_sizes.push_back(z);
        end
      end
      records.push_back(entry);
    end
    $fclose(file);
  endtask

  // write stream of the slot writer, with the part 2 size set of every candidate
  bit started [1024];
  bit written [1024];

  task automatic drive_write(int index);
    record_t entry;
    entry = records[index];
    started[index] = 1'b1;
    wr_slot <= 16'(entry.a);
    wr_slot_start <= 1'b1;
    @(negedge clk);
    wr_slot_start <= 1'b0;
    for (int i = 0; i < RES; i++) begin
      if (bubbles && $urandom_range(0, 15) == 0) begin
        wr_valid <= 1'b0;
        @(negedge clk);
      end
      wr_valid <= 1'b1;
      wr_class <= re_class[entry.first + i];
      wr_sizes <= (re_class[entry.first + i] == 3'd6) ? re_sizes[entry.first + i] : 4'd0;
      @(negedge clk);
    end
    wr_valid <= 1'b0;
    written[index] = 1'b1;
  endtask

  // part 2 requests, sent at once or after the REs of a symbol of the next slot
  typedef struct packed {
    int slot;
    int size;
    int symbol;
  } request_t;

  int waiting_slot [$];
  int waiting_size [$];
  int waiting_symbol [$];

  // slot or drop driven last, whose report a request sent at once must find queued
  int finished_slot = -1;

  task automatic send_request(request_t request);
    part2_slot <= 16'(request.slot);
    part2_size <= 8'(request.size);
    part2_valid <= 1'b1;
    @(negedge clk);
    part2_valid <= 1'b0;
    repeat (20) @(negedge clk);
  endtask

  // stream driver, where a core reset cuts the slot 300 REs into symbol cut_symbol
  bit cutting = 1'b0;

  task automatic drive_slot(int index, int cut_symbol);
    record_t entry;
    int next;

    entry = records[index];
    slot_modulation <= 2'(entry.b);
    slot_ack_res <= 10'(entry.c);
    slot_csi1_res <= 10'(entry.d);
    uci_scale <= 8'(entry.e);
    noise_enable <= record_enable[index];

    // the sizes of a slot are written before it is read, the next slot's while it is read
    if (!started[index]) drive_write(index);
    while (!written[index]) @(negedge clk);
    next = -1;
    for (int i = index + 1; i < records.size() && next < 0; i++) begin
      record_t later_entry;
      later_entry = records[i];
      if (later_entry.op == 3) break;
      if (later_entry.op == 0) next = i;
    end
    if (cut_symbol >= 0) next = -1;
    if (next >= 0)
      fork
        drive_write(next);
      join_none

    repeat (3 + $urandom_range(0, 4)) @(negedge clk);

    // a slot is read no sooner than one slot period after the one before
    while (cycle < last_start + SLOT_CYCLES) @(negedge clk);
    last_start = cycle;
    cutting = (cut_symbol >= 0);

    for (int s = 0; s < 14; s++) begin
      eq_symbol <= 4'(s);
      eq_slot <= 16'(entry.a);
      eq_noise <= record_noise[index][s];
      eq_symbol_start <= 1'b1;
      @(negedge clk);
      eq_symbol_start <= 1'b0;
      // the noise word is valid with the start only
      eq_noise <= 24'($urandom);

      // the reader's first RE comes 16 cycles after the start at the earliest
      repeat (start_lead - 1 + (bubbles ? $urandom_range(0, 5) : 0)) @(negedge clk);

      // the head and the registers may change once the slot has started
      if (s == 1) begin
        slot_modulation <= 2'($urandom);
        slot_ack_res <= 10'($urandom);
        slot_csi1_res <= 10'($urandom);
        uci_scale <= 8'($urandom);
        noise_enable <= 1'($urandom);
      end

      for (int k = 0; k < 768; k++) begin
        if (s == cut_symbol && k == 300) begin
          eq_valid <= 1'b0;
          rst_n <= 1'b0;
          repeat (3) @(negedge clk);
          rst_n <= 1'b1;
          cutting = 1'b0;
          finished_slot = -1;
          return;
        end
        if (bubbles && $urandom_range(0, 15) == 0) begin
          eq_valid <= 1'b0;
          @(negedge clk);
        end
        eq_valid <= 1'b1;
        eq_re <= re_x[entry.first + s * 768 + k];
        eq_class <= re_class[entry.first + s * 768 + k];
        eq_k <= 10'(k);
        @(negedge clk);
      end
      eq_valid <= 1'b0;
      repeat ($urandom_range(0, 3)) @(negedge clk);

      while (waiting_symbol.size() > 0 && waiting_symbol[0] == s) begin
        request_t request;
        request.slot = waiting_slot.pop_front();
        request.size = waiting_size.pop_front();
        request.symbol = waiting_symbol.pop_front();
        send_request(request);
      end

      eq_symbol_end <= 1'b1;
      @(negedge clk);
      eq_symbol_end <= 1'b0;
      repeat ($urandom_range(1, 10)) @(negedge clk);
    end
    finished_slot = entry.a;
  endtask

  task automatic drive_drop(int slot, int reason);
    eq_slot <= 16'(slot);
    eq_reason <= 4'(reason);
    eq_drop <= 1'b1;
    @(negedge clk);
    eq_drop <= 1'b0;
    finished_slot = slot;
    repeat ($urandom_range(2, 20)) @(negedge clk);
  endtask

  // host side, takes every UCI report in turn unless held
  task automatic take_report();
    int code, slot, length, candidates;
    logic [7:0] expected [$];
    logic [7:0] value;
    int base, address, offer, result;

    code = $fscanf(report_file, "%d %d %d\n", slot, length, candidates);
    if (code != 3) begin
      fail($sformatf("report offered with none expected (length %0d)", report_length));
      report_done <= 1'b1;
      @(negedge clk);
      report_done <= 1'b0;
      return;
    end
    for (int i = 0; i < length + candidates; i++) begin
      code = $fscanf(report_file, "%h\n", value);
      if (code != 1) $fatal(1, "tb: reports file ends inside slot %0d", slot);
      expected.push_back(value);
    end

    @(negedge clk);
    if (!report_ready || report_part2) begin
      fail($sformatf("slot %0d report withdrawn before it was read", slot));
      return;
    end
    if (32'(report_length) != length)
      fail($sformatf("slot %0d length %0d expected %0d", slot, report_length, length));

    // candidates stay in the buffer behind the report
    base = int'({expected[6], expected[7]}) + int'({expected[8], expected[9]});
    offer = int'(dut.u_report.offered.half);
    for (int j = 0; j < candidates; j++) begin
      address = base + j;
      if (((address >> 2) & 1) == 0)
        value = dut.u_buffer.g_bank[0].memory[{offer[0], 8'(address >> 3)}][9 * (address & 3) +: 8];
      else
        value = dut.u_buffer.g_bank[1].memory[{offer[0], 8'(address >> 3)}][9 * (address & 3) +: 8];
      if (value !== expected[length + j])
        fail($sformatf("slot %0d candidate %0d got %02x expected %02x", slot, j, value, expected[length + j]));
      candidates_checked++;
    end

    // the byte of index i is there four cycles after the index
    for (int i = 0; i < length + 4; i++) begin
      @(negedge clk);
      report_start <= (i == 0) && !no_start;
      if (i > 0 && (report_discard || !report_ready || report_part2)) begin
        fail($sformatf("slot %0d report withdrawn while read", slot));
        return;
      end
      if (i >= 4) begin
        if (report_byte !== expected[i - 4])
          fail($sformatf("slot %0d byte %0d got %02x expected %02x", slot, i - 4, report_byte, expected[i - 4]));
        bytes_checked++;
      end
      if (i < length) report_index <= 11'(i);
    end
    answer(1'b0, result);
    if (result != 1) fail($sformatf("slot %0d report not taken (%0d)", slot, result));
    else reports_taken++;
  endtask

  // done, then the carrier's answer: 1 taken, 0 withdrawn first, -1 none
  task automatic answer(input bit part2, output int result);
    @(negedge clk);
    report_done <= 1'b1;
    @(negedge clk);
    report_done <= 1'b0;
    result = -1;
    for (int i = 0; i < 8 && result < 0; i++) begin
      @(negedge clk);
      if (report_taken) result = 1;
      else if (report_discard || !report_ready || report_part2 != part2) result = 0;
    end
    // the offer after the take is shown a cycle after report_taken
    @(negedge clk);
  endtask

  // part 2 reports, which a UCI report may withdraw until the host has taken them
  int         part2_slot_expected = -1;
  int         part2_length_expected;
  logic [7:0] part2_expected [$];

  // a done sent after a withdrawal, as one already on its way, is dropped by the carrier; the
  // withdrawal must be seen two cycles after the start or later, or it came before the start
  task automatic drop_late_done();
    report_done <= 1'b1;
    @(negedge clk);
    report_done <= 1'b0;
    for (int j = 0; j < 6; j++) begin
      @(negedge clk);
      if (report_taken) fail($sformatf("slot %0d done taken after a withdrawal", part2_slot_expected));
    end
    late_dropped++;
  endtask

  task automatic take_part2();
    int code, result;
    logic [7:0] value;

    if (part2_slot_expected < 0) begin
      code = $fscanf(part2_file, "%d %d\n", part2_slot_expected, part2_length_expected);
      if (code != 2) begin
        fail($sformatf("part 2 report offered with none expected (length %0d)", report_length));
        part2_slot_expected = -1;
        report_done <= 1'b1;
        @(negedge clk);
        report_done <= 1'b0;
        return;
      end
      part2_expected = {};
      for (int i = 0; i < part2_length_expected; i++) begin
        code = $fscanf(part2_file, "%h\n", value);
        if (code != 1) $fatal(1, "tb: part 2 file ends inside slot %0d", part2_slot_expected);
        part2_expected.push_back(value);
      end
    end

    // with late_done the frame is started before the wait, so that a withdrawal in it meets a done
    for (int i = 0; i < part2_delay; i++) begin
      @(negedge clk);
      report_start <= (i == 0) && late_done && !no_start;
      if (report_discard || !report_part2) begin
        report_start <= 1'b0;
        if (late_done && i >= 2) drop_late_done();
        part2_withdrawn++;
        return;
      end
    end
    if (32'(report_length) != part2_length_expected)
      fail($sformatf("slot %0d part 2 length %0d expected %0d", part2_slot_expected, report_length,
                     part2_length_expected));

    for (int i = 0; i < part2_length_expected + 4; i++) begin
      @(negedge clk);
      report_start <= (i == 0) && !no_start;
      if (i > 0 && (report_discard || !report_part2)) begin
        if (late_done && i >= 2) drop_late_done();
        part2_withdrawn++;
        return;
      end
      if (i >= 4) begin
        if (report_byte !== part2_expected[i - 4])
          fail($sformatf("slot %0d part 2 byte %0d got %02x expected %02x", part2_slot_expected, i - 4,
                         report_byte, part2_expected[i - 4]));
        bytes_checked++;
      end
      if (i < part2_length_expected) report_index <= 11'(i);
    end
    answer(1'b1, result);
    if (result == 0) begin
      part2_withdrawn++;
      return;
    end
    if (result < 0) fail($sformatf("slot %0d part 2 report not taken", part2_slot_expected));
    part2_slot_expected = -1;
    part2_taken++;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && report_ready && !hold) begin
        host_busy = 1'b1;
        repeat ($urandom_range(0, 15)) @(negedge clk);
        if (report_part2) take_part2();
        else if (report_ready) take_report();
        host_busy = 1'b0;
      end
    end
  end

  always @(negedge clk) if (rst_n && dut.uci_discard) discards++;

  // refusals and part 2 reports queued
  always @(negedge clk) begin
    int code, reason, slot;
    if (rst_n && part2_refuse) begin
      code = $fscanf(refusal_file, "%d %d\n", reason, slot);
      if (code != 2)
        fail($sformatf("refusal of slot %0d reason %0d with none expected", part2_refuse_slot, part2_refuse_reason));
      else if (32'(part2_refuse_reason) != reason || 32'(part2_refuse_slot) != slot)
        fail($sformatf("refusal of slot %0d reason %0d, expected slot %0d reason %0d", part2_refuse_slot,
                       part2_refuse_reason, slot, reason));
      refusals_seen++;
    end
    if (rst_n && part2_queued) queued_pulses++;
  end

  // trace point 2, one word group per UCI RE, compared slot by slot except in a slot cut by a reset
  int trace_left = 0;
  int trace_slot = 0;

  always @(negedge clk) begin
    int code, qm;
    logic [63:0] expected;
    if (rst_n && trace_valid && !cutting) begin
      while (trace_left == 0) begin
        code = $fscanf(trace_file, "%d %d\n", trace_slot, trace_left);
        if (code != 2) begin
          fail("trace word with none expected");
          trace_left = -1;
        end
      end
      if (trace_left > 0) begin
        // the bytes of an RE read as one number, first byte on the left
        code = $fscanf(trace_file, "%d %h\n", qm, expected);
        expected = expected << (64 - 8 * qm);
        if (32'(trace_qm) != qm || trace_bits !== expected)
          fail($sformatf("slot %0d trace got %0d %016x expected %0d %016x", trace_slot, trace_qm, trace_bits, qm,
                         expected));
        trace_left--;
        trace_checked++;
      end
    end
  end

  initial begin
    int code, summary_file, cut_symbol;
    request_t request;
    record_t entry;

    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "tb: +vectors=<folder> missing");
    if ($test$plusargs("no_bubbles")) bubbles = 1'b0;
    void'($value$plusargs("part2_delay=%d", part2_delay));
    void'($value$plusargs("start_lead=%d", start_lead));
    if ($test$plusargs("late_done")) late_done = 1'b1;
    if ($test$plusargs("no_start")) no_start = 1'b1;
    cut_symbol = -1;
    report_file = $fopen({folder, "/reports.txt"}, "r");
    part2_file = $fopen({folder, "/part2.txt"}, "r");
    refusal_file = $fopen({folder, "/refusals.txt"}, "r");
    trace_file = $fopen({folder, "/trace.txt"}, "r");
    summary_file = $fopen({folder, "/summary.txt"}, "r");
    if (report_file == 0 || part2_file == 0 || refusal_file == 0 || trace_file == 0 || summary_file == 0)
      $fatal(1, "tb: vectors missing in %s", folder);
    code = $fscanf(summary_file, "%d %d %d %d", expected_reports, expected_discards, expected_part2,
                   expected_refusals);
    if (code != 4) $fatal(1, "tb: summary unreadable");
    read_stream();

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);

    for (int index = 0; index < records.size(); index++) begin
      entry = records[index];
      case (entry.op)
        0: begin
          drive_slot(index, cut_symbol);
          cut_symbol = -1;
        end
        1: drive_drop(entry.a, entry.b);
        2: begin
          // The hold starts once every earlier report has left the pipeline and been taken. It ends
          // once the last report of the hold has left the pipeline, so that it cannot displace one
          // that the host is reading, and the next slot waits until the reports held meanwhile have
          // been taken, as in the model.
          repeat (20) @(negedge clk);
          if (entry.a != 0) wait (!report_ready && !host_busy);
          hold = (entry.a != 0);
          if (entry.a == 0) begin
            repeat (20) @(negedge clk);
            wait (!report_ready && !host_busy);
          end
        end
        3: cut_symbol = entry.a;
        4: begin
          request.slot = entry.a;
          request.size = entry.b;
          request.symbol = entry.c;
          // The model queues the slot's report before a request sent at once, so the request
          // waits for it rather than for a number of cycles that depends on the demapper's depth.
          if (request.symbol == 15) begin
            if (finished_slot >= 0) begin
              wait (dut.u_part2.last_valid && dut.u_part2.last_slot == 16'(finished_slot));
              @(negedge clk);
            end
            send_request(request);
          end
          else begin
            waiting_slot.push_back(request.slot);
            waiting_size.push_back(request.size);
            waiting_symbol.push_back(request.symbol);
          end
        end
        5: begin
          repeat (4) @(negedge clk);
          wait (!dut.u_part2.held && !host_busy);
        end
        default: $fatal(1, "tb: unknown stream record %0d", entry.op);
      endcase
    end

    // let the last report leave the pipeline and the host take what is left
    repeat (20) @(negedge clk);
    for (int i = 0; i < 20000 && (report_ready || host_busy || dut.u_part2.held); i++) @(negedge clk);
    repeat (100) @(negedge clk);

    if (reports_taken != expected_reports)
      fail($sformatf("%0d reports taken, %0d expected", reports_taken, expected_reports));
    if (discards != expected_discards)
      fail($sformatf("%0d discards, %0d expected", discards, expected_discards));
    if (part2_taken != expected_part2 || queued_pulses != expected_part2)
      fail($sformatf("%0d part 2 reports taken and %0d queued, %0d expected", part2_taken, queued_pulses,
                     expected_part2));
    if (refusals_seen != expected_refusals)
      fail($sformatf("%0d refusals, %0d expected", refusals_seen, expected_refusals));
    code = 2;
    while (trace_left == 0 && code == 2) code = $fscanf(trace_file, "%d %d\n", trace_slot, trace_left);
    if (trace_left > 0) fail($sformatf("trace ended early in slot %0d", trace_slot));
    $display("tb: %0d reports, %0d bytes and %0d candidates checked, %0d discards, %0d errors",
             reports_taken, bytes_checked, candidates_checked, discards, errors);
    $display("tb: %0d part 2 reports, %0d withdrawn and taken again, %0d refusals, %0d trace groups",
             part2_taken, part2_withdrawn, refusals_seen, trace_checked);
    $display("tb: %0d dones after a withdrawal dropped", late_dropped);
    if (errors == 0) $display("tb: PASS");
    else $display("tb: FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb: timeout");
  end

endmodule
