`timescale 1ns / 1ps

module tb_slot_ring;

  localparam int LAYOUTS = 6;
  localparam int RES = 14 * 768;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.444 clk = ~clk;

  // RE stream
  logic        re_valid = 1'b0;
  logic [23:0] re_data = '0;
  logic        re_first = 1'b0;
  logic [15:0] re_slot = '0;
  logic [3:0]  re_symbol = '0;
  logic        frame_end = 1'b0;
  logic        frame_good = 1'b0;
  logic        frame_abort = 1'b0;
  logic        carrier_locked = 1'b0;
  logic        clock_alive = 1'b0;

  // descriptors
  logic        desc_valid = 1'b0;
  logic [31:0] desc_word = '0;
  logic        desc_first = 1'b0;
  logic        desc_last = 1'b0;
  logic        desc_ready;
  logic        desc_accept;
  logic        desc_reject;
  logic [3:0]  desc_reason;

  // write stream
  logic         wr_valid;
  logic [23:0]  wr_re;
  logic [2:0]   wr_class;
  logic [9:0]   wr_k;
  logic [3:0]   wr_symbol;
  logic         wr_parity;
  logic [15:0]  wr_slot;
  logic [3:0]   wr_sizes;
  logic [1:0]   wr_dmrs_index;
  logic [30:0]  wr_dmrs_state;
  logic         wr_slot_start;
  logic         wr_comb;
  logic         wr_dmrs_boost;
  logic [13:0]  wr_dmrs_mask;
  logic         wr_slot_abort;

  // reader side
  logic         slot_valid;
  logic [15:0]  slot_number;
  logic [3:0]   slot_reason;
  logic [3:0]   slot_first_symbol;
  logic [3:0]   slot_num_symbols;
  logic [13:0]  slot_dmrs_mask;
  logic         slot_comb;
  logic         slot_data_on_dmrs;
  logic [1:0]   slot_modulation;
  logic [13:0]  slot_ptrs_mask;
  logic [5:0]   slot_ptrs_offset;
  logic [1:0]   slot_ptrs_spacing;
  logic [279:0] slot_counts;
  logic [9:0]   slot_ack_res;
  logic [9:0]   slot_csi1_res;
  logic         slot_pop = 1'b0;
  logic         ring_rd_en = 1'b0;
  logic [13:0]  ring_rd_addr = '0;
  logic [26:0]  ring_rd_data;
  logic [3:0]   reader_position = '0;
  logic         reader_active = 1'b0;

  logic [31:0]  slots_dropped;
  logic [31:0]  desc_accepted;
  logic [31:0]  desc_rejected;
  logic [31:0]  desc_stale;
  logic [31:0]  last_drop;

  slot_ring #(.CARRIER(2'd0)) dut (.*);

  // expected values from the model
  logic [3:0]  classes [LAYOUTS * RES];
  logic [3:0]  size_sets [LAYOUTS * RES];
  logic [19:0] counts [LAYOUTS * 14];
  logic [19:0] sizes [LAYOUTS];
  logic [31:0] states [LAYOUTS * 4];
  string       vectors;
  int          errors = 0;
  longint      cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;



  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [23:0] pattern(input int slot, input int symbol, input int k);
    return {6'(slot) ^ 6'h15, 4'(symbol), 10'(k), 4'(k) ^ 4'(symbol)};
  endfunction

  // drive after the clock edge, so that every register update of the edge is seen
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_until(input longint time_cycle);
    while (cycle < time_cycle) tick();
  endtask

  // fronthaul frames, one RE a cycle with every ninth cycle empty. Kinds P and Q follow the
  // previous frame after cut idle cycles, with a good and a bad CRC.
  task automatic send_frame(input int slot, input int symbol, input string kind, input int cut);
    if (kind == "P" || kind == "Q") begin
      repeat (cut) tick();
    end else begin
      tick();
      tick();
    end
    for (int k = 0; k < 768; k++) begin
      if (k % 8 == 7) begin
        re_valid = 1'b0;
        re_first = 1'b0;
        tick();
      end
      if (kind == "A" && k == cut) break;
      re_valid = 1'b1;
      re_first = (k == 0);
      re_slot = 16'(slot);
      re_symbol = 4'(symbol);
      re_data = pattern(slot, symbol, k);
      tick();
    end
    re_valid = 1'b0;
    re_first = 1'b0;
    tick();
    if (kind == "A") begin
      frame_abort = 1'b1;
      clock_alive = 1'b0;
      carrier_locked = 1'b0;
    end else begin
      frame_end = 1'b1;
      frame_good = (kind == "F" || kind == "P");
    end
    tick();
    frame_end = 1'b0;
    frame_good = 1'b0;
    frame_abort = 1'b0;
  endtask

  string done_reason;
  logic  frames_done = 1'b0;

  initial begin : frames_driver
    int     file;
    longint time_cycle;
    string  kind;
    int     slot;
    int     symbol;
    int     argument;
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors");
    $readmemh({vectors, "/classes.hex"}, classes);
    $readmemh({vectors, "/size_sets.hex"}, size_sets);
    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/sizes.hex"}, sizes);
    $readmemh({vectors, "/states.hex"}, states);
    repeat (10) tick();
    rst_n = 1'b1;
    file = $fopen({vectors, "/frames.txt"}, "r");
    if (file == 0) $fatal(1, "no frames.txt");
    while ($fscanf(file, "%d %s %d %d %d", time_cycle, kind, slot, symbol, argument) == 5) begin
      wait_until(time_cycle);
      if (kind == "L") begin
        clock_alive = argument[0];
        carrier_locked = argument[0];
      end else if (kind == "X") begin
        break;
      end else begin
        send_frame(slot, symbol, kind, argument);
      end
    end
    frames_done = 1'b1;
  end

  // descriptors and their answers
  initial begin : descriptor_driver
    int     file;
    longint time_cycle;
    int     expected;
    int     words;
    logic [31:0] word [80];
    wait (rst_n);
    file = $fopen({vectors, "/sends.txt"}, "r");
    if (file == 0) $fatal(1, "no sends.txt");
    while ($fscanf(file, "%d %d %d", time_cycle, expected, words) == 3) begin
      for (int i = 0; i < words; i++) void'($fscanf(file, "%h", word[i]));
      wait_until(time_cycle);
      for (int i = 0; i < words; i++) begin
        desc_valid = 1'b1;
        desc_word = word[i];
        desc_first = (i == 0);
        desc_last = (i == words - 1);
        #1;
        while (!desc_ready) tick();
        tick();
      end
      desc_valid = 1'b0;
      desc_first = 1'b0;
      desc_last = 1'b0;
      while (!desc_accept && !desc_reject) tick();
      if (desc_accept != (expected == 0) || (desc_reject && int'(desc_reason) != expected))
        fail($sformatf("descriptor for slot %0d answered %0d/%0d reason %0d, expected reason %0d",
                       word[0][15:0], desc_accept, desc_reject, desc_reason, expected));
    end
  end

  // write stream against the model
  int starts_file;
  int start_slot = -1;
  int start_layout = -1;
  int written = 0;
  int candidates = 0;
  int shared = 0;

  initial begin
    wait (rst_n);
    starts_file = $fopen({vectors, "/starts.txt"}, "r");
    if (starts_file == 0) $fatal(1, "no starts.txt");
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (wr_slot_abort) start_layout = -1;
      if (wr_slot_start) begin
        if ($fscanf(starts_file, "%d %d", start_slot, start_layout) != 2) begin
          fail("unexpected slot start");
          start_layout = -1;
        end else if (wr_parity != 1'(start_slot)) begin
          fail($sformatf("slot start parity %0d for slot %0d", wr_parity, start_slot));
        end
      end
      if (wr_valid) begin
        written++;
        if (start_layout < 0) begin
          fail("RE written outside a started slot");
        end else begin
          automatic int index = start_layout * RES + int'(wr_symbol) * 768 + int'(wr_k);
          if (wr_class != classes[index][2:0])
            fail($sformatf("slot %0d symbol %0d k %0d written class %0d, model %0d", start_slot,
                           wr_symbol, wr_k, wr_class, classes[index]));
          if (wr_sizes != size_sets[index])
            fail($sformatf("slot %0d symbol %0d k %0d written part 2 sizes %b, model %b", start_slot,
                           wr_symbol, wr_k, wr_sizes, size_sets[index]));
          if (int'(wr_slot) != start_slot)
            fail($sformatf("slot %0d symbol %0d k %0d written with slot number %0d", start_slot, wr_symbol,
                           wr_k, wr_slot));
          if (size_sets[index] != 4'd0) candidates++;
          if ($countones(size_sets[index]) > 1) shared++;
          if (wr_re != pattern(start_slot, int'(wr_symbol), int'(wr_k)))
            fail($sformatf("slot %0d symbol %0d k %0d RE data", start_slot, wr_symbol, wr_k));
          if (wr_class == 3'd2 && wr_dmrs_state != states[start_layout * 4 + int'(wr_dmrs_index)][30:0])
            fail($sformatf("slot %0d symbol %0d DM-RS state", start_slot, wr_symbol));
        end
      end
    end
  end

  // reader model: drops are popped at once, good slots are read back whole
  int queue_file;
  int stall_slot = -1;
  int stall_symbol = 0;
  int stall_cycles = 0;
  int queue_seen = 0;
  int queue_expected = 0;

  initial begin : reader
    int expected_slot;
    int expected_reason;
    int layout;
    longint early;
    longint late;
    int file;
    wait (rst_n);
    file = $fopen({vectors, "/stalls.txt"}, "r");
    if (file != 0) void'($fscanf(file, "%d %d %d", stall_slot, stall_symbol, stall_cycles));
    queue_file = $fopen({vectors, "/queue.txt"}, "r");
    if (queue_file == 0) $fatal(1, "no queue.txt");
    while ($fscanf(queue_file, "%d %d %d %d %d", expected_slot, expected_reason, layout, early, late) == 5) begin
      queue_expected++;
      while (!slot_valid) tick();
      queue_seen++;
      if (int'(slot_number) != expected_slot || int'(slot_reason) != expected_reason)
        fail($sformatf("queue head slot %0d reason %0d, expected slot %0d reason %0d", slot_number,
                       slot_reason, expected_slot, expected_reason));
      if (early >= 0 && (cycle < early || cycle > late))
        fail($sformatf("drop of slot %0d at cycle %0d, expected %0d to %0d", slot_number, cycle, early, late));
      if (slot_reason != 4'd0 && (slot_ack_res != 10'd0 || slot_csi1_res != 10'd0))
        fail($sformatf("dropped slot %0d shows UCI sizes %0d and %0d", slot_number, slot_ack_res, slot_csi1_res));
      if (slot_reason == 4'd0 && layout >= 0) read_slot(layout);
      tick();
      slot_pop = 1'b1;
      tick();
      slot_pop = 1'b0;
      repeat (3) tick();
    end
    queue_expected = -1;
  end

  // the UCI sizes hold while a head is shown
  logic        head_seen = 1'b0;
  logic [15:0] seen_slot;
  logic [9:0]  seen_ack;
  logic [9:0]  seen_csi1;

  always @(posedge clk) begin
    if (slot_valid && head_seen && slot_number == seen_slot
        && (slot_ack_res != seen_ack || slot_csi1_res != seen_csi1))
      fail($sformatf("UCI sizes of slot %0d changed from %0d/%0d to %0d/%0d", slot_number, seen_ack, seen_csi1,
                     slot_ack_res, slot_csi1_res));
    head_seen <= slot_valid && !slot_pop;
    seen_slot <= slot_number;
    seen_ack  <= slot_ack_res;
    seen_csi1 <= slot_csi1_res;
  end

  task automatic read_slot(input int layout);
    int slot;
    slot = int'(slot_number);
    if (slot_ack_res != sizes[layout][9:0])
      fail($sformatf("slot %0d HARQ-ACK REs %0d, model %0d", slot, slot_ack_res, sizes[layout][9:0]));
    if (slot_csi1_res != sizes[layout][19:10])
      fail($sformatf("slot %0d CSI part 1 REs %0d, model %0d", slot, slot_csi1_res, sizes[layout][19:10]));
    for (int s = 0; s < 14; s++) begin
      if (slot_counts[20 * s +: 20] != counts[layout * 14 + s])
        fail($sformatf("slot %0d symbol %0d counts %h, model %h", slot, s, slot_counts[20 * s +: 20],
                       counts[layout * 14 + s]));
    end
    reader_active = 1'b1;
    for (int s = 0; s < 14; s++) begin
      automatic logic [3:0] position = 4'((slot % 8) * 14 + s);
      reader_position = position;
      tick();
      if (slot == stall_slot && s == stall_symbol) repeat (stall_cycles) tick();
      // data of the address driven in cycle c is checked in cycle c + 3, after the second edge
      for (int k = 0; k < 768 + 2; k++) begin
        ring_rd_en = (k < 768);
        ring_rd_addr = 14'(int'(position) * 768 + k);
        tick();
        if (k >= 2) begin
          automatic int index = layout * RES + s * 768 + (k - 2);
          if (ring_rd_data != {pattern(slot, s, k - 2), classes[index][2:0]})
            fail($sformatf("ring slot %0d symbol %0d k %0d holds %h, expected %h", slot, s, k - 2,
                           ring_rd_data, {pattern(slot, s, k - 2), classes[index][2:0]}));
        end
      end
      ring_rd_en = 1'b0;
    end
    reader_active = 1'b0;
  endtask

  // timer starts, the first after reset and every restart of the numbering
  int timer_starts = 0;

  always @(posedge clk) if (rst_n && dut.u_control.run_set) timer_starts++;

  // end of run
  initial begin
    int file;
    int accepted;
    int rejected;
    int stale;
    int dropped;
    int starts_expected;
    logic [31:0] last;
    wait (frames_done);
    repeat (20) @(posedge clk);
    if (queue_expected != -1)
      fail($sformatf("only %0d of the expected queue entries seen", queue_seen));
    file = $fopen({vectors, "/counters.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d %d %d %d %h %d", accepted, rejected, stale, dropped, last,
                             starts_expected) != 6)
      fail("no counters.txt");
    if (int'(desc_accepted) != accepted || int'(desc_rejected) != rejected || int'(desc_stale) != stale
        || int'(slots_dropped) != dropped || last_drop != last)
      fail($sformatf("counters %0d %0d %0d %0d %h, expected %0d %0d %0d %0d %h", desc_accepted, desc_rejected,
                     desc_stale, slots_dropped, last_drop, accepted, rejected, stale, dropped, last));
    if (timer_starts != starts_expected)
      fail($sformatf("slot timer started %0d times, expected %0d", timer_starts, starts_expected));
    if (written == 0) fail("no RE written");
    if (errors != 0) $fatal(1, "FAIL slot_ring: %0d errors", errors);
    $display("PASS slot_ring: %0d queue entries, %0d REs written, %0d candidates, %0d in more than one size",
             queue_seen, written, candidates, shared);
    $finish;
  end

endmodule
