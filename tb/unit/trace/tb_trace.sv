`timescale 1ns/1ps

module tb_trace;

  localparam int SETTLE = 8;
  localparam int BODY_START = 18;
  localparam int BYTE_LATENCY = 2;
  // cycles from a word at the tap inputs to the capture's decision on it
  localparam int CAPTURE_LATENCY = 2;
  localparam int TIMEOUT = 200_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.3 clk = ~clk;

  // register side
  logic        arm = 1'b0;
  logic        enable = 1'b0;
  logic [1:0]  control_carrier = '0;
  logic [1:0]  control_point = '0;
  logic        control_at_slot = 1'b0;
  logic [15:0] control_slot = '0;
  logic [12:0] control_length = '0;
  logic [2:0]  state;
  logic [12:0] words_captured;
  logic [1:0]  capture_carrier;
  logic [1:0]  capture_point;

  // tap
  logic        tap_valid = 1'b0;
  logic [1:0]  tap_words = '0;
  logic [63:0] tap_data = '0;
  logic        tap_symbol_start = 1'b0;
  logic [3:0]  tap_symbol = '0;
  logic [15:0] tap_slot = '0;

  // frame offer
  logic        frame_ready;
  logic [10:0] frame_length;
  logic [10:0] frame_index = '0;
  logic [7:0]  frame_byte;
  logic        frame_start;
  logic        frame_done;
  logic        frame_cut;

  trace_capture #(.TAP_SETTLE(SETTLE)) dut (
    .clk, .rst_n,
    .arm, .enable, .control_carrier, .control_point, .control_at_slot, .control_slot, .control_length,
    .state, .words_captured, .capture_carrier, .capture_point,
    .tap_valid, .tap_words, .tap_data, .tap_symbol_start, .tap_symbol, .tap_slot,
    .frame_ready, .frame_length, .frame_index, .frame_byte, .frame_start, .frame_done, .frame_cut);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("tb_trace: FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // sources: four carriers, points 0 and 1 one word a cycle, point 2 one or two words
  int          symbol_length [3] = '{48, 40, 20};
  int          gap_percent [3] = '{25, 0, 20};
  bit          pairs_only = 1'b0;

  logic        source_valid [4][3];
  logic [1:0]  source_words [4][3];
  logic [63:0] source_data [4][3];
  logic        source_start [4][3];
  logic [3:0]  source_symbol [4][3];
  logic [15:0] source_slot [4][3];

  int          position [4][3];
  int          gap_left [4][3];
  int          symbol_now [4][3];
  int          slot_now [4][3];
  int          sequence_now [4][3];

  initial begin
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 3; p++) begin
        position[c][p] = (13 * c + 7 * p) % symbol_length[p];
        gap_left[c][p] = 0;
        symbol_now[c][p] = (p == 2) ? 2 + (5 * c) % 12 : (5 * c + p) % 14;
        slot_now[c][p] = 1000 * c + 65530 * (c == 3 ? 1 : 0) - (c == 3 ? 3000 : 0);
        sequence_now[c][p] = 0;
        source_valid[c][p] = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 3; p++) begin
        source_valid[c][p] <= 1'b0;
        source_start[c][p] <= 1'b0;
        if (gap_left[c][p] > 0) gap_left[c][p]--;
        else if ($urandom_range(99) >= gap_percent[p]) begin
          automatic int words = (p == 2) ? ((pairs_only || $urandom_range(1) == 1) ? 2 : 1) : 1;
          automatic logic [63:0] data;
          if (p == 2) begin
            data[63:32] = {2'(c), 2'(p), 28'(sequence_now[c][p])};
            data[31:0] = {2'(c), 2'(p), 28'(sequence_now[c][p] + 1)};
          end else begin
            data[63:32] = {position[c][p] == 0, 4'(symbol_now[c][p]), 3'($urandom_range(6)),
                           2'(c), 2'(p), 20'(sequence_now[c][p])};
            data[31:0] = $urandom;
          end
          sequence_now[c][p] += words;
          source_valid[c][p] <= 1'b1;
          source_words[c][p] <= 2'(words);
          source_data[c][p] <= data;
          source_start[c][p] <= position[c][p] == 0;
          source_symbol[c][p] <= 4'(symbol_now[c][p]);
          source_slot[c][p] <= 16'(slot_now[c][p]);
          position[c][p]++;
          if (position[c][p] == symbol_length[p]) begin
            position[c][p] = 0;
            gap_left[c][p] = $urandom_range(1, 12);
            symbol_now[c][p]++;
            if (symbol_now[c][p] == 14) begin
              // soft bits never come from symbols 0 and 1, which hold the DM-RS here
              symbol_now[c][p] = (p == 2) ? 2 : 0;
              slot_now[c][p] = (slot_now[c][p] + 1) % 65536;
            end
          end
        end
      end
    end
  end

  // the carriers' tap registers and the host port's mux, the point three registers and the
  // carrier two behind the capture's select
  logic [1:0] select_carrier = '0;
  logic [1:0] select_point = '0;
  logic [1:0] carrier_point = '0;

  always @(posedge clk) begin
    select_carrier <= capture_carrier;
    carrier_point <= capture_point;
    select_point <= carrier_point;
    if (select_point == 2'd3) tap_valid <= 1'b0;
    else begin
      tap_valid <= source_valid[select_carrier][select_point];
      tap_words <= source_words[select_carrier][select_point];
      tap_data <= source_data[select_carrier][select_point];
      tap_symbol_start <= source_start[select_carrier][select_point];
      tap_symbol <= source_symbol[select_carrier][select_point];
      tap_slot <= source_slot[select_carrier][select_point];
    end
  end

  // host reader, with the host port's index and byte registers
  int  host_wait_percent = 30;
  int  background_percent = 20;
  bit  host_hold = 1'b0;
  bit  cut_request = 1'b0;
  int  cut_byte = 0;

  logic        host_busy = 1'b0;
  logic        host_trace = 1'b0;
  logic        host_wait = 1'b0;
  logic        host_background = 1'b0;
  int          tx_index = 0;
  int          host_end = 0;
  int          host_length = 0;
  logic [7:0]  byte_q = '0;
  bit          cut_active = 1'b0;
  int          cut_at = 0;
  logic        reading = 1'b0;

  // frames received whole, and frames cut
  byte unsigned received_bytes [$];
  int          received_offset [$];
  int          received_length [$];
  longint      received_end [$];
  int          cut_frames [$];
  byte unsigned frame_bytes [$];

  wire cut_now = host_busy && host_trace && cut_active && tx_index == BODY_START + cut_at;

  assign frame_start = !host_busy && !host_wait && !host_background && !host_hold && frame_ready;
  assign frame_done = host_busy && host_trace && tx_index == host_end && !cut_now;
  assign frame_cut = cut_now;

  always @(posedge clk) begin
    frame_index <= host_busy ? 11'(tx_index - (BODY_START - 2 - BYTE_LATENCY)) : 11'd0;
    byte_q <= frame_byte;
    if (frame_start) reading <= 1'b1;
    if (frame_done || frame_cut) reading <= 1'b0;

    if (!host_busy) begin
      host_wait <= $urandom_range(99) < host_wait_percent;
      host_background <= $urandom_range(99) < background_percent;
      if (frame_start) begin
        host_busy <= 1'b1;
        host_trace <= 1'b1;
        tx_index <= 0;
        host_length <= 32'(frame_length);
        host_end <= (BODY_START + 32'(frame_length) > 60) ? BODY_START + 32'(frame_length) : 60;
        cut_active <= cut_request;
        cut_at <= cut_byte;
        cut_request <= 1'b0;
        frame_bytes.delete();
      end else if (host_background && !host_wait) begin
        host_busy <= 1'b1;
        host_trace <= 1'b0;
        tx_index <= 0;
        host_end <= $urandom_range(60, 700);
      end
    end else begin
      if (host_trace && tx_index >= BODY_START && tx_index - BODY_START < host_length)
        frame_bytes.push_back(byte_q);
      if (cut_now) begin
        host_busy <= 1'b0;
        cut_frames.push_back(frame_bytes.size() > 2 ? 32'(frame_bytes[2]) : -1);
      end else if (tx_index == host_end) begin
        host_busy <= 1'b0;
        if (host_trace) begin
          received_offset.push_back(received_bytes.size());
          received_length.push_back(host_length);
          received_end.push_back(cycle);
          foreach (frame_bytes[i]) received_bytes.push_back(frame_bytes[i]);
        end
      end else tx_index <= tx_index + 1;
    end

    if (!rst_n) begin
      host_busy <= 1'b0;
      reading <= 1'b0;
      frame_index <= '0;
    end
  end

  // every cycle as the capture saw it
  typedef struct packed {
    logic        arm;
    logic        reading;
    logic        valid;
    logic [1:0]  words;
    logic [63:0] data;
    logic        start;
    logic [3:0]  symbol;
    logic [15:0] slot;
    logic [2:0]  state;
  } record_t;

  record_t history [$];

  always @(posedge clk) begin
    history.push_back('{arm, reading, tap_valid, tap_words, tap_data, tap_symbol_start, tap_symbol, tap_slot, state});
  end

  // protocol checks on the offer
  int offer_faults = 0;
  logic [10:0] offered_length;
  logic        offered = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (frame_ready && reading) offer_faults++;
      if (frame_ready && offered && frame_length != offered_length) offer_faults++;
      if (frame_ready && !enable) offer_faults++;
    end
    offered <= frame_ready;
    offered_length <= frame_length;
  end

  // reference: the words a capture armed at a given cycle must hold
  logic [31:0] expected [$];
  longint      expected_start;
  longint      expected_last;

  task automatic expect_capture(input longint armed_at, input int length, input bit at_slot, input int slot,
                                input int point);
    int count = (length == 0 || length > 4096) ? 4096 : length;
    bit started = 1'b0;
    expected.delete();
    expected_start = -1;
    expected_last = -1;
    if (point == 3) return;
    for (longint c = armed_at + SETTLE + 1; c + CAPTURE_LATENCY < history.size() && expected.size() < count; c++) begin
      record_t entry = history[c];
      if (!entry.valid || entry.words == 2'd0) continue;
      if (!started) begin
        if (!entry.start || history[c + CAPTURE_LATENCY].reading) continue;
        if (at_slot && !(entry.slot == 16'(slot) && (entry.symbol == 4'd0 || point == 2))) continue;
        started = 1'b1;
        expected_start = c;
      end
      expected.push_back(entry.data[63:32]);
      if (entry.words == 2'd2 && expected.size() < count) expected.push_back(entry.data[31:0]);
      expected_last = c;
    end
  endtask

  function automatic int received_byte(input int frame, input int index);
    return 32'(received_bytes[received_offset[frame] + index]);
  endfunction

  // check the frames from received frame first on against the reference
  task automatic check_frames(input string name, input int first, input int frames [$], input int number,
                              input int point, input int length);
    int count = (length == 0 || length > 4096) ? 4096 : length;
    int last = (count - 1) / 256;
    check(received_offset.size() == first + frames.size(),
          $sformatf("%s: %0d frames received, %0d expected", name, received_offset.size() - first, frames.size()));
    check(expected.size() == count, $sformatf("%s: reference holds %0d of %0d words", name, expected.size(), count));
    for (int f = 0; f < frames.size() && first + f < received_offset.size(); f++) begin
      int k = frames[f];
      int words = (k == last) ? count - 256 * k : 256;
      int r = first + f;
      int bad = -1;
      check(received_length[r] == 8 + 4 * words,
            $sformatf("%s frame %0d: length %0d, expected %0d", name, k, received_length[r], 8 + 4 * words));
      check(received_byte(r, 0) * 256 + received_byte(r, 1) == number,
            $sformatf("%s frame %0d: capture number %0d, expected %0d", name, k,
                      received_byte(r, 0) * 256 + received_byte(r, 1), number));
      check(received_byte(r, 2) * 256 + received_byte(r, 3) == 256 * k,
            $sformatf("%s frame %0d: first word %0d", name, k, received_byte(r, 2) * 256 + received_byte(r, 3)));
      check(received_byte(r, 4) * 256 + received_byte(r, 5) == count,
            $sformatf("%s frame %0d: capture words %0d", name, k, received_byte(r, 4) * 256 + received_byte(r, 5)));
      check(received_byte(r, 6) == point && received_byte(r, 7) == (k == last ? 1 : 0),
            $sformatf("%s frame %0d: point %0d, last %0d", name, k, received_byte(r, 6), received_byte(r, 7)));
      for (int i = 0; i < words && received_length[r] == 8 + 4 * words; i++) begin
        logic [31:0] word = {8'(received_byte(r, 8 + 4 * i)), 8'(received_byte(r, 9 + 4 * i)),
                             8'(received_byte(r, 10 + 4 * i)), 8'(received_byte(r, 11 + 4 * i))};
        if (bad < 0 && (256 * k + i >= expected.size() || word !== expected[256 * k + i])) bad = i;
      end
      check(bad < 0, $sformatf("%s frame %0d: word %0d differs", name, k, bad));
    end
  endtask

  // every captured word names the carrier and point it came from
  task automatic check_source(input string name, input int carrier, input int point);
    int bad = 0;
    foreach (expected[i]) if (expected[i][23:20] != {2'(carrier), 2'(point)} && point != 2) bad++;
    foreach (expected[i]) if (expected[i][31:28] != {2'(carrier), 2'(point)} && point == 2) bad++;
    check(bad == 0, $sformatf("%s: %0d words from another carrier or point", name, bad));
    if (point != 2 && expected.size() > 0) check(expected[0][31], $sformatf("%s: first word not a symbol start", name));
  endtask

  // the sequence of states from a cycle on
  function automatic string states_since(input longint from);
    string text = "";
    logic [2:0] previous = 3'd7;
    for (longint c = from; c < history.size(); c++) begin
      if (history[c].state != previous) text = {text, $sformatf("%0d", history[c].state)};
      previous = history[c].state;
    end
    return text;
  endfunction

  longint armed_at;

  task automatic arm_capture(input int carrier, input int point, input bit at_slot, input int slot, input int length);
    @(negedge clk);
    arm = 1'b1;
    enable = 1'b1;
    control_carrier = 2'(carrier);
    control_point = 2'(point);
    control_at_slot = at_slot;
    control_slot = 16'(slot);
    control_length = 13'(length);
    @(negedge clk);
    arm = 1'b0;
    armed_at = history.size() - 1;
    check(history[armed_at].arm, "arm recorded");
  endtask

  task automatic stop_capture();
    @(negedge clk);
    enable = 1'b0;
    @(negedge clk);
  endtask

  task automatic wait_state(input logic [2:0] wanted, input string name);
    int waited = 0;
    while (state != wanted && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    check(state == wanted, $sformatf("%s: state %0d reached", name, wanted));
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // wait until the host is inside a trace frame of the given number
  task automatic wait_reading(input int frame, input int bytes, input string name);
    int waited = 0;
    while (!(host_busy && host_trace && frame_bytes.size() >= bytes && frame_bytes[2] == 8'(frame)) && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    check(waited < TIMEOUT, $sformatf("%s: host reading frame %0d", name, frame));
  endtask

  int number = 0;

  initial begin
    int first;
    int frames [$];
    int words_held;
    longint mark;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    idle_cycles(200);

    // point 0, one word a cycle with gaps, armed inside a symbol
    first = received_offset.size();
    arm_capture(1, 0, 1'b0, 0, 1000);
    wait_state(3'd4, "point 0");
    idle_cycles(3000);
    expect_capture(armed_at, 1000, 1'b0, 0, 0);
    frames = '{0, 1, 2, 3};
    check_frames("point 0", first, frames, number, 0, 1000);
    check_source("point 0", 1, 0);
    check(states_since(armed_at) == "01234", $sformatf("point 0: states %s", states_since(armed_at)));
    check(history[expected_start + CAPTURE_LATENCY + 1].state == 3'd2
          && history[expected_start + CAPTURE_LATENCY].state == 3'd1,
          "point 0: capturing from the cycle after the first word");
    check(words_captured == 13'd1000, "point 0: words captured");
    check(state == 3'd4 && !frame_ready, "point 0: done after the last frame");

    // a write that keeps the enable changes nothing
    @(negedge clk);
    control_point = 2'd2;
    control_length = 13'd20;
    idle_cycles(2000);
    check(state == 3'd4 && received_offset.size() == first + 4 && capture_point == 2'd0,
          "done stays done without a new arm");
    stop_capture();
    check(state == 3'd0, "cleared enable returns to idle");
    number++;

    // point 2, every cycle a pair, length ending inside a pair
    pairs_only = 1'b1;
    first = received_offset.size();
    arm_capture(2, 2, 1'b0, 0, 777);
    wait_state(3'd4, "point 2 pairs");
    idle_cycles(3000);
    expect_capture(armed_at, 777, 1'b0, 0, 2);
    frames = '{0, 1, 2, 3};
    check_frames("point 2 pairs", first, frames, number, 2, 777);
    check_source("point 2 pairs", 2, 2);
    check(history[expected_last].words == 2'd2 && expected[776] == history[expected_last].data[63:32],
          "point 2 pairs: last word is the first of a pair");
    check(words_captured == 13'd777, "point 2 pairs: words captured");
    stop_capture();
    number++;

    // point 2, pairs and single words, length 0 for the whole buffer, frame 5 cut
    pairs_only = 1'b0;
    first = received_offset.size();
    cut_frames.delete();
    arm_capture(3, 2, 1'b0, 0, 0);
    wait_state(3'd3, "point 2 mixed");
    wait_reading(4, 20, "point 2 mixed");
    cut_byte = 300;
    cut_request = 1'b1;
    wait_state(3'd4, "point 2 mixed");
    idle_cycles(3000);
    expect_capture(armed_at, 0, 1'b0, 0, 2);
    frames = '{0, 1, 2, 3, 4, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    check_frames("point 2 mixed", first, frames, number, 2, 4096);
    check_source("point 2 mixed", 3, 2);
    check(cut_frames.size() == 1 && cut_frames[0] == 5, "point 2 mixed: frame 5 cut");
    check(words_captured == 13'd4096, "point 2 mixed: length 0 gives 4,096 words");
    stop_capture();
    number++;

    // point 1 without gaps, a length above 4,096, with a quiet host
    background_percent = 0;
    host_wait_percent = 0;
    first = received_offset.size();
    arm_capture(0, 1, 1'b0, 0, 5000);
    wait_state(3'd4, "point 1");
    idle_cycles(3000);
    expect_capture(armed_at, 5000, 1'b0, 0, 1);
    frames = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    check_frames("point 1", first, frames, number, 1, 5000);
    check_source("point 1", 0, 1);
    stop_capture();
    number++;
    background_percent = 20;
    host_wait_percent = 30;

    // a symbol start while the tap settles is passed over
    first = received_offset.size();
    for (int waited = 0; gap_left[0][1] != 4 && waited < TIMEOUT; waited++) @(negedge clk);
    arm_capture(0, 1, 1'b0, 0, 300);
    wait_state(3'd4, "settle");
    idle_cycles(3000);
    expect_capture(armed_at, 300, 1'b0, 0, 1);
    words_held = 0;
    for (longint c = armed_at + 1; c <= armed_at + SETTLE; c++) if (history[c].valid && history[c].start) words_held++;
    check(words_held == 1, $sformatf("settle: %0d symbol starts in the settling cycles", words_held));
    frames = '{0, 1};
    check_frames("settle", first, frames, number, 1, 300);
    stop_capture();
    number++;

    // start at a slot two slots ahead, carrier 3 across the slot number wrap
    first = received_offset.size();
    mark = slot_now[3][0];
    arm_capture(3, 0, 1'b1, 32'((mark + 2) % 65536), 300);
    idle_cycles(600);
    check(state == 3'd1, "start at a slot: armed while the slot has not come");
    wait_state(3'd4, "start at a slot");
    idle_cycles(3000);
    expect_capture(armed_at, 300, 1'b1, 32'((mark + 2) % 65536), 0);
    frames = '{0, 1};
    check_frames("start at a slot", first, frames, number, 0, 300);
    check_source("start at a slot", 3, 0);
    check(expected_start >= 0 && history[expected_start].symbol == 4'd0
          && history[expected_start].slot == 16'((mark + 2) % 65536),
          $sformatf("start at a slot: first word from slot %0d symbol %0d", history[expected_start].slot,
                    history[expected_start].symbol));
    check(states_since(armed_at) == "01234", $sformatf("start at a slot: states %s", states_since(armed_at)));
    stop_capture();
    number++;

    // start at a slot at point 2, with the slot's first soft bits in symbol 2
    first = received_offset.size();
    mark = slot_now[1][2];
    arm_capture(1, 2, 1'b1, 32'((mark + 2) % 65536), 200);
    idle_cycles(200);
    check(state == 3'd1, "start at a slot, point 2: armed while the slot has not come");
    wait_state(3'd4, "start at a slot, point 2");
    idle_cycles(3000);
    expect_capture(armed_at, 200, 1'b1, 32'((mark + 2) % 65536), 2);
    frames = '{0};
    check_frames("start at a slot, point 2", first, frames, number, 2, 200);
    check_source("start at a slot, point 2", 1, 2);
    check(expected_start >= 0 && history[expected_start].symbol == 4'd2
          && history[expected_start].slot == 16'((mark + 2) % 65536),
          $sformatf("start at a slot, point 2: first word from slot %0d symbol %0d", history[expected_start].slot,
                    history[expected_start].symbol));
    stop_capture();
    number++;

    // start at a slot that is already passing at point 2: the next symbol with soft bits
    first = received_offset.size();
    for (int waited = 0; !(symbol_now[2][2] == 5 && position[2][2] > 5) && waited < TIMEOUT; waited++) @(negedge clk);
    mark = slot_now[2][2];
    arm_capture(2, 2, 1'b1, 32'(mark), 100);
    wait_state(3'd4, "slot passing, point 2");
    idle_cycles(3000);
    expect_capture(armed_at, 100, 1'b1, 32'(mark), 2);
    frames = '{0};
    check_frames("slot passing, point 2", first, frames, number, 2, 100);
    check(expected_start >= 0 && history[expected_start].slot == 16'(mark) && history[expected_start].symbol > 4'd5,
          $sformatf("slot passing, point 2: first word from slot %0d symbol %0d", history[expected_start].slot,
                    history[expected_start].symbol));
    stop_capture();
    number++;

    // stop during the capture
    first = received_offset.size();
    arm_capture(1, 0, 1'b0, 0, 4096);
    for (int waited = 0; words_captured < 13'd500 && waited < TIMEOUT; waited++) @(negedge clk);
    mark = history.size();
    stop_capture();
    words_held = 32'(words_captured);
    check(state == 3'd0, "stop in capture: idle at once");
    idle_cycles(6000);
    check(32'(words_captured) == words_held && words_held < 520, "stop in capture: no word after the stop");
    check(received_offset.size() == first, "stop in capture: no frame");
    check(states_since(armed_at) == "0120", $sformatf("stop in capture: states %s", states_since(armed_at)));
    number++;

    // stop during the read-out: the frame being read is finished
    first = received_offset.size();
    arm_capture(0, 0, 1'b0, 0, 1000);
    wait_reading(1, 100, "stop in read-out");
    stop_capture();
    check(state == 3'd0 && !frame_ready, "stop in read-out: idle at once");
    idle_cycles(8000);
    expect_capture(armed_at, 1000, 1'b0, 0, 0);
    frames = '{0, 1};
    check_frames("stop in read-out", first, frames, number, 0, 1000);
    check(states_since(armed_at) == "01230", $sformatf("stop in read-out: states %s", states_since(armed_at)));
    number++;

    // stop while a frame is offered and not yet taken
    first = received_offset.size();
    host_hold = 1'b1;
    arm_capture(2, 1, 1'b0, 0, 100);
    wait_state(3'd3, "stop on an offer");
    idle_cycles(50);
    check(frame_ready && frame_length == 11'd408, "stop on an offer: frame of 100 words offered");
    @(negedge clk);
    enable = 1'b0;
    #1;
    check(!frame_ready, "stop on an offer: offer withdrawn in the cycle of the stop");
    @(negedge clk);
    host_hold = 1'b0;
    idle_cycles(3000);
    check(received_offset.size() == first, "stop on an offer: no frame");
    number++;

    // stop in a frame and arm again at once: the new capture waits for the frame
    first = received_offset.size();
    arm_capture(1, 0, 1'b0, 0, 2000);
    wait_reading(0, 40, "arm again");
    stop_capture();
    arm_capture(0, 2, 1'b0, 0, 500);
    wait_state(3'd4, "arm again");
    idle_cycles(3000);
    check(received_offset.size() >= first + 1, "arm again: stopped frame received");
    if (received_offset.size() >= first + 1) begin
      check(received_byte(first, 0) * 256 + received_byte(first, 1) == number
            && received_byte(first, 4) * 256 + received_byte(first, 5) == 2000,
            "arm again: stopped frame keeps its header");
      mark = received_end[first];
    end
    expect_capture(armed_at, 500, 1'b0, 0, 2);
    check(expected_start >= mark, $sformatf("arm again: capture started at %0d, after the frame ended at %0d",
                                           expected_start, mark));
    frames = '{0, 1};
    check_frames("arm again", first + 1, frames, number + 1, 2, 500);
    check_source("arm again", 0, 2);
    stop_capture();
    number += 2;

    // point 3 records nothing
    first = received_offset.size();
    arm_capture(2, 3, 1'b0, 0, 10);
    idle_cycles(4000);
    check(state == 3'd1 && words_captured == 13'd0 && received_offset.size() == first, "point 3: stays armed");
    stop_capture();
    number++;

    // a core reset clears the capture number
    arm_capture(1, 0, 1'b0, 0, 600);
    wait_reading(1, 20, "core reset");
    @(negedge clk);
    rst_n = 1'b0;
    enable = 1'b0;
    idle_cycles(3);
    check(state == 3'd0 && !frame_ready && words_captured == 13'd0, "core reset: idle");
    rst_n = 1'b1;
    idle_cycles(20);
    first = received_offset.size();
    arm_capture(2, 0, 1'b0, 0, 260);
    wait_state(3'd4, "after core reset");
    idle_cycles(3000);
    expect_capture(armed_at, 260, 1'b0, 0, 0);
    frames = '{0, 1};
    check_frames("after core reset", first, frames, 0, 0, 260);
    check_source("after core reset", 2, 0);
    stop_capture();

    check(offer_faults == 0, $sformatf("offer protocol: %0d faults", offer_faults));
    $finish;
  end

  final $display("tb_trace: %0d passed, %0d failed", passed, failed);

endmodule
