`timescale 1ps/1ps

module tb_host_port;

  typedef byte unsigned bytes_t[$];

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("tb_host_port: FAIL %s at %0t", what, $time);
    end
  endfunction

  // clocks and resets
  logic clk = 1'b0;
  logic host_rx_clk = 1'b0;
  logic host_tx_clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_rx_rst_n = 1'b0;
  logic host_tx_rst_n = 1'b0;
  logic host_stop = 1'b1;

  always #4444 clk = !clk;
  always #4000 host_rx_clk = !host_rx_clk;
  always #4010 host_tx_clk = !host_tx_clk;

  // device under test
  logic [7:0]  rx_data = 8'h0D;
  logic        rx_dv = 1'b0;
  logic [7:0]  tx_data;
  logic        tx_en;
  logic        tx_err;
  logic [3:0]  desc_valid;
  logic [31:0] desc_word;
  logic        desc_first;
  logic        desc_last;
  logic [3:0]  desc_ready;
  logic [3:0]  desc_accept = '0;
  logic [3:0]  desc_reject = '0;
  logic [3:0]  desc_reason [4];
  logic [3:0]  part2_valid;
  logic [15:0] part2_slot;
  logic [7:0]  part2_size;
  logic [3:0]  part2_refuse = '0;
  logic [3:0]  part2_refuse_reason [4];
  logic [15:0] part2_refuse_slot [4];
  logic [31:0] carrier_read [4];
  logic [15:0] reg_address;
  logic        host_link_up;
  logic        host_link_lost;
  logic        report_flush;
  logic [3:0]  report_ready;
  logic [3:0]  report_part2;
  logic [10:0] report_length [4];
  logic [10:0] report_index;
  logic [7:0]  report_byte [4];
  logic [3:0]  report_start;
  logic [3:0]  report_done;
  logic [3:0]  report_discard;
  logic [3:0]  report_taken;
  logic [1:0]  trace_point;
  logic [3:0]  tap_valid = '0;
  logic [1:0]  tap_words [4];
  logic [63:0] tap_data [4];
  logic [3:0]  tap_symbol_start = '0;
  logic [3:0]  tap_symbol [4];
  logic [15:0] tap_slot [4];
  logic [11:0] noise_floor;
  logic [11:0] noise_default;
  logic        noise_enable;
  logic        mdc;
  logic        mdio_out;
  logic        mdio_oe;

  host_port dut (
    .clk, .rst_n, .por_rst_n(rst_n),
    .host_rx_clk, .host_rx_rst_n, .rx_data, .rx_dv, .rx_err(1'b0),
    .host_tx_clk, .host_tx_rst_n, .host_stop, .tx_data, .tx_en, .tx_err,
    .desc_valid, .desc_word, .desc_first, .desc_last, .desc_ready, .desc_accept, .desc_reject, .desc_reason,
    .part2_valid, .part2_slot, .part2_size, .part2_refuse, .part2_refuse_reason, .part2_refuse_slot,
    .pll_locked(3'b111), .phy_int_n(1'b1), .clock_alive(2'b11), .carrier_locked(4'hF), .carrier_read,
    .reg_address, .host_link_up, .host_link_lost,
    .soft_core_reset(), .soft_rx_reset(), .soft_tx_reset(), .soft_host_reset(), .uci_scale(),
    .noise_floor, .noise_default, .noise_enable,
    .report_ready, .report_part2, .report_length, .report_index, .report_byte, .report_start, .report_done,
    .report_discard, .report_taken, .report_flush,
    .trace_point, .tap_valid, .tap_words, .tap_data, .tap_symbol_start, .tap_symbol, .tap_slot,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(1'b1));

  for (genvar c = 0; c < 4; c++) begin : g_read
    assign carrier_read[c] = 32'hC0DE_0000 | 32'(c);
  end

  // ethernet fcs
  function automatic logic [31:0] fcs_of(input bytes_t frame);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (frame[i]) begin
      crc = crc ^ 32'(frame[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // host to image
  bytes_t rx_queue[$];
  bit     link_state = 1'b1;

  task automatic send(input byte unsigned kind, input byte unsigned second, input bytes_t body);
    bytes_t frame;
    logic [31:0] fcs;
    frame = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h88, 8'hB5,
              kind, second, 8'h00, 8'h01};
    foreach (body[i]) frame.push_back(body[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = fcs_of(frame);
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8 * i +: 8]);
    rx_queue.push_back(frame);
  endtask

  initial begin
    forever begin
      @(posedge host_rx_clk);
      if (rx_queue.size() != 0) begin
        bytes_t frame;
        frame = rx_queue.pop_front();
        for (int i = 0; i < 8; i++) begin
          rx_dv <= 1'b1;
          rx_data <= (i == 7) ? 8'hD5 : 8'h55;
          @(posedge host_rx_clk);
        end
        foreach (frame[i]) begin
          rx_data <= frame[i];
          @(posedge host_rx_clk);
        end
        rx_dv <= 1'b0;
        for (int i = 0; i < 12; i++) begin
          rx_data <= link_state ? 8'h0D : 8'h0C;
          @(posedge host_rx_clk);
        end
      end else begin
        rx_dv <= 1'b0;
        rx_data <= link_state ? 8'h0D : 8'h0C;
      end
    end
  end

  // image to host. While a host reset is expected, a frame cut on the wire is counted and
  // skipped, and the sequence numbers of frames lost in the FIFO are skipped as well.
  bytes_t  tx_frames[$];
  int      sequence_expected = 0;
  bit      cut_allowed = 1'b0;
  bit      sequence_resync = 1'b0;
  int      frames_cut = 0;
  longint  gap_received = 0;
  event    frame_ended;

  initial begin
    bytes_t raw;
    forever begin
      @(posedge host_tx_clk);
      if (tx_en) raw.push_back(tx_data);
      else if (raw.size() != 0) begin
        bytes_t frame;
        logic [31:0] fcs;
        frame = {};
        if (raw.size() >= 12)
          for (int i = 8; i < raw.size() - 4; i++) frame.push_back(raw[i]);
        fcs = (raw.size() >= 12) ? {raw[raw.size() - 1], raw[raw.size() - 2], raw[raw.size() - 3], raw[raw.size() - 4]}
                                 : 32'h0;
        if (cut_allowed && (raw.size() < 72 || fcs != fcs_of(frame))) begin
          frames_cut++;
          $display("tb_host_port: frame cut on the wire after %0d bytes at %0t", raw.size(), $time);
        end else begin
          check(raw.size() >= 72 && raw[7] == 8'hD5, "preamble and length");
          check(fcs == fcs_of(frame), "frame check sequence");
          if (fcs != fcs_of(frame)) begin
            $write("tb_host_port: frame of %0d bytes:", raw.size());
            foreach (raw[i]) $write(" %02x", raw[i]);
            $display("");
          end
          if (sequence_resync) sequence_expected = {frame[16], frame[17]};
          sequence_resync = 1'b0;
          check({frame[16], frame[17]} == 16'(sequence_expected), "sequence number");
          sequence_expected++;
          if (frame[14] == 8'h10) gap_received += {frame[22], frame[23]};
          tx_frames.push_back(frame);
        end
        raw = {};
        -> frame_ended;
      end
    end
  end

  // a host reset as the reset controller gives it: asserted from a core register for 32 core
  // cycles and released through each domain's synchronizer
  task automatic host_reset();
    cut_allowed = 1'b1;
    sequence_resync = 1'b1;
    @(posedge clk);
    #100;
    host_rx_rst_n = 1'b0;
    host_tx_rst_n = 1'b0;
    host_stop = 1'b1;
    repeat (32) @(posedge clk);
    #100;
    host_stop = 1'b0;
    fork
      begin
        repeat (2) @(posedge host_rx_clk);
        host_rx_rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge host_tx_clk);
        host_tx_rst_n = 1'b1;
      end
    join
    idle_us(1);
    cut_allowed = 1'b0;
  endtask

  task automatic wait_frame(output bytes_t frame, input int timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1.0e6;
    while (tx_frames.size() == 0 && $realtime < limit) @(posedge clk);
    if (tx_frames.size() == 0) begin
      frame = {};
      check(1'b0, "a frame from the image");
    end else frame = tx_frames.pop_front();
  endtask

  function automatic bytes_t body_of(input bytes_t frame, input int length);
    bytes_t body;
    for (int i = 18; i < 18 + length && i < frame.size(); i++) body.push_back(frame[i]);
    return body;
  endfunction

  // register access
  task automatic write_registers(input logic [15:0] address [$], input logic [31:0] value [$]);
    bytes_t body;
    foreach (address[i]) begin
      body.push_back(address[i][15:8]);
      body.push_back(address[i][7:0]);
      body.push_back(8'h00);
      body.push_back(8'h00);
      for (int b = 3; b >= 0; b--) body.push_back(value[i][8 * b +: 8]);
    end
    send(8'h02, byte'(address.size()), body);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bytes_t frame;
    send(8'h03, 8'd1, '{address[15:8], address[7:0], 8'h00, 8'h00});
    wait_frame(frame, 50);
    value = 'x;
    if (frame.size() >= 26) begin
      check(frame[14] == 8'h83 && frame[15] == 8'd1, "register answer header");
      check({frame[18], frame[19]} == address, "register answer address");
      value = {frame[22], frame[23], frame[24], frame[25]};
    end
  endtask

  // four carriers' report offers as a carrier gives them: index, start and done are registered on
  // arrival, a byte takes three more registers, and every output leaves a register. The test changes
  // an offer by hand with a pulse on withdraw.
  bytes_t      report_body [4][$];
  bit          report_is_part2 [4][$];
  int          reports_done [4] = '{0, 0, 0, 0};
  int          dones_dropped [4] = '{0, 0, 0, 0};
  logic [3:0]  withdraw = '0;
  logic [10:0] index_q = '0;
  logic [3:0]  start_q = '0;
  logic [3:0]  done_q = '0;
  logic [3:0]  withdrawn = '0;
  logic [7:0]  byte_mid [4];
  logic [7:0]  byte_late [4];

  always_ff @(posedge clk) begin
    index_q <= report_index;
    start_q <= report_start;
    done_q <= report_done;
  end

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    always_ff @(posedge clk) begin
      automatic bit present = report_body[c].size() != 0;
      byte_mid[c] <= (present && index_q < 11'(report_body[c][0].size())) ? report_body[c][0][index_q] : 8'hEE;
      byte_late[c] <= byte_mid[c];
      report_byte[c] <= byte_late[c];
      report_ready[c] <= present;
      report_part2[c] <= present && report_is_part2[c][0];
      report_length[c] <= present ? 11'(report_body[c][0].size()) : 11'd0;
      report_discard[c] <= withdraw[c];
      report_taken[c] <= 1'b0;
      withdrawn[c] <= (withdrawn[c] && !start_q[c]) || withdraw[c];
      if (done_q[c]) begin
        if (present && !withdrawn[c] && !withdraw[c]) begin
          report_taken[c] <= 1'b1;
          reports_done[c]++;
          pop[c] = 1'b1;
        end else dones_dropped[c]++;
      end
    end
  end

  // the carriers' queues move after every carrier's outputs are formed
  logic [3:0] pop = '0;

  always @(negedge clk) begin
    for (int c = 0; c < 4; c++)
      if (pop[c]) begin
        void'(report_body[c].pop_front());
        void'(report_is_part2[c].pop_front());
        pop[c] = 1'b0;
      end
  end

  function automatic bytes_t uci_report(input logic [15:0] slot, input logic [15:0] gaps, input int soft_bits);
    bytes_t body;
    body = '{slot[15:8], slot[7:0], (gaps != 0) ? 8'h02 : 8'h00, 8'h00, gaps[15:8], gaps[7:0],
             8'h00, byte'(soft_bits), 8'h00, 8'h00, 8'h00, 8'h00};
    for (int i = 0; i < soft_bits; i++) body.push_back(byte'(i * 7 + slot));
    return body;
  endfunction

  task automatic offer(input int carrier, input bytes_t body);
    report_body[carrier].push_back(body);
    report_is_part2[carrier].push_back(1'b0);
  endtask

  task automatic expect_report(input int carrier, input bytes_t expected, input string what);
    bytes_t frame;
    wait_frame(frame, 30);
    check(frame.size() >= 18 && frame[14] == 8'h10 && frame[15] == 8'(carrier)
          && frames_equal(body_of(frame, expected.size()), expected), what);
  endtask

  function automatic bytes_t part2_report(input logic [15:0] slot, input byte unsigned size, input int soft_bits);
    bytes_t body;
    body = '{slot[15:8], slot[7:0], size, 8'h00, byte'(soft_bits >> 8), byte'(soft_bits), 8'h00, 8'h00};
    for (int i = 0; i < soft_bits; i++) body.push_back(byte'(i * 3 + 1));
    return body;
  endfunction

  // Each carrier takes the descriptor words through two skid buffers into an intake that takes a
  // word a cycle, is busy for 16 cycles after a last word and can be held by the test.
  logic [31:0] desc_words [4][$];
  logic [3:0]  intake_hold = '0;
  int          words_refused = 0;

  for (genvar c = 0; c < 4; c++) begin : g_intake
    logic        middle_valid;
    logic        middle_ready;
    logic [33:0] middle_data;
    logic        ring_valid;
    logic        ring_ready;
    logic [33:0] ring_data;
    int          busy = 0;

    skid_buffer #(.WIDTH(34)) near_host (
      .clk, .rst_n, .in_valid(desc_valid[c]), .in_ready(desc_ready[c]), .in_data({desc_first, desc_last, desc_word}),
      .out_valid(middle_valid), .out_ready(middle_ready), .out_data(middle_data));

    skid_buffer #(.WIDTH(34)) near_ring (
      .clk, .rst_n, .in_valid(middle_valid), .in_ready(middle_ready), .in_data(middle_data),
      .out_valid(ring_valid), .out_ready(ring_ready), .out_data(ring_data));

    always_ff @(posedge clk) begin
      if (desc_valid[c] && !desc_ready[c]) words_refused++;
      if (ring_valid && ring_ready) begin
        desc_words[c].push_back(ring_data[31:0]);
        if (ring_data[32]) busy <= 16;
      end else if (busy != 0) busy <= busy - 1;
      ring_ready <= !intake_hold[c] && busy == 0 && !(ring_valid && ring_ready && ring_data[32]);
    end
  end

  logic [3:0]  part2_seen = '0;
  logic [15:0] part2_seen_slot;
  logic [7:0]  part2_seen_size;
  logic [15:0] part2_slots [4][$];

  always_ff @(posedge clk) begin
    if (part2_valid != 4'h0) begin
      part2_seen <= part2_valid;
      part2_seen_slot <= part2_slot;
      part2_seen_size <= part2_size;
    end
    for (int c = 0; c < 4; c++)
      if (part2_valid[c]) part2_slots[c].push_back(part2_slot);
  end

  // the longest descriptor, 7 + 32 words
  function automatic bytes_t long_descriptor(input int carrier, input logic [15:0] slot);
    bytes_t body;
    logic [31:0] word;
    for (int i = 0; i < 39; i++) begin
      word = (i == 0) ? {2'(carrier), 14'h0, slot} : (i == 1) ? 32'h0E00_0020 : {8'(carrier), 8'(i), slot};
      for (int b = 3; b >= 0; b--) body.push_back(word[8 * b +: 8]);
    end
    return body;
  endfunction

  function automatic bit words_match(input int carrier, input logic [15:0] slot);
    bytes_t body;
    body = long_descriptor(carrier, slot);
    if (desc_words[carrier].size() != 39) return 1'b0;
    for (int i = 0; i < 39; i++)
      if (desc_words[carrier][i] != {body[4 * i], body[4 * i + 1], body[4 * i + 2], body[4 * i + 3]}) return 1'b0;
    return 1'b1;
  endfunction

  // the free space of the receive FIFO as each frame's SFD arrives
  int free_at_start = 2048;
  bit free_watch = 1'b0;

  always @(posedge host_rx_clk) begin
    if (free_watch && dut.u_mac_rx.state == 3'd1 && rx_data == 8'hD5 && rx_dv && int'(dut.rx_fifo_free) < free_at_start)
      free_at_start = int'(dut.rx_fifo_free);
  end

  task automatic idle_us(input real us);
    #(us * 1.0e6);
  endtask

  function automatic bit frames_equal(input bytes_t a, input bytes_t b);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  // trace tap of carrier 2, point 1: one RE a cycle, symbol starts every 16 REs
  int tap_count = 0;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      tap_words[c] <= 2'd1;
      tap_symbol[c] <= 4'(tap_count / 16);
      tap_slot[c] <= 16'd77;
      tap_data[c] <= {32'(tap_count) | 32'hAB00_0000, 32'h0};
      tap_valid[c] <= (c == 2) && trace_point == 2'd1;
      tap_symbol_start[c] <= (c == 2) && trace_point == 2'd1 && tap_count % 16 == 0;
    end
    tap_count <= tap_count + 1;
  end

  initial begin
    bytes_t      frame;
    bytes_t      expected;
    logic [31:0] value;
    int          taken_before;
    logic [31:0] bad_before;
    logic [31:0] ignored_before;

    for (int c = 0; c < 4; c++) begin
      desc_reason[c] = '0;
      part2_refuse_reason[c] = '0;
      part2_refuse_slot[c] = '0;
    end

    #100000;
    rst_n = 1'b1;
    host_stop = 1'b0;
    host_rx_rst_n = 1'b1;
    host_tx_rst_n = 1'b1;
    idle_us(2);
    check(host_link_up, "link up from the in-band status");

    // registers and their reset values
    read_register(16'h0000, value);
    check(value == 32'h5053_4348, "ID");
    read_register(16'h0004, value);
    check(value == 32'h0001_0001, $sformatf("VERSION %08x", value));
    read_register(16'h0048, value);
    check(value == 32'h0800_0760, $sformatf("NOISE_CONTROL reset value %08x", value));
    check(noise_floor == 12'h760 && noise_default == 12'h800 && !noise_enable, "noise fields after reset");

    // NOISE_CONTROL keeps bits 11:0, 27:16 and 31, and its fields reach the core units
    write_registers('{16'h0048}, '{32'hFFFF_FFFF});
    read_register(16'h0048, value);
    check(value == 32'h8FFF_0FFF, $sformatf("NOISE_CONTROL keeps its fields (%08x)", value));
    check(noise_floor == 12'hFFF && noise_default == 12'hFFF && noise_enable, "noise fields of all ones");
    write_registers('{16'h0048, 16'h0010}, '{32'h7123_A567, 32'h0000_0021});
    read_register(16'h0048, value);
    check(value == 32'h0123_0567, $sformatf("NOISE_CONTROL written again (%08x)", value));
    check(noise_floor == 12'h567 && noise_default == 12'h123 && !noise_enable, "noise fields written again");
    read_register(16'h0010, value);
    check(value == 32'h0000_0021, "UCI_SCALE beside NOISE_CONTROL");
    write_registers('{16'h0048}, '{32'h8800_0760});
    read_register(16'h004C, value);
    check(value == 32'h0, "the word after NOISE_CONTROL reads 0");
    read_register(16'h0034, value);
    check(value == 32'h0000_1000, "TRACE_LENGTH reset value");
    write_registers('{16'h0034, 16'h0024}, '{32'hFFFF_FABC, 32'hFFFF_FFF2});
    read_register(16'h0034, value);
    check(value == 32'h0000_1ABC, "TRACE_LENGTH keeps bits 12:0");
    read_register(16'h0024, value);
    check(value == 32'hFFFF_1330, "TRACE_CONTROL keeps its fields");
    read_register(16'h0138, value);
    check(value == 32'hC0DE_0000, "carrier block read through the carrier");
    read_register(16'h01FC, value);
    check(value == 32'hC0DE_0003, "carrier 3 block");

    // reports: UCI reports of all carriers ahead of part 2 reports, in turn
    report_body[0].push_back(part2_report(16'h0101, 8'd2, 5));
    report_is_part2[0].push_back(1'b1);
    report_body[2].push_back(uci_report(16'h0202, 16'd0, 30));
    report_is_part2[2].push_back(1'b0);
    report_body[1].push_back(uci_report(16'h0303, 16'd3, 1));
    report_is_part2[1].push_back(1'b0);
    expected = report_body[1][0];
    wait_frame(frame, 20);
    check(frame[14] == 8'h10 && frame[15] == 8'd1, "first the UCI report of carrier 1");
    check(frame.size() == 60 && frames_equal(body_of(frame, expected.size()), expected), "UCI report body");
    check(frame.size() == 60 && frame[18 + expected.size()] == 8'h00 && frame[59] == 8'h00, "padding");
    expected = report_body[2][0];
    wait_frame(frame, 20);
    check(frame[14] == 8'h10 && frame[15] == 8'd2, "then the UCI report of carrier 2");
    check(frames_equal(body_of(frame, expected.size()), expected), "UCI report body of carrier 2");
    expected = report_body[0][0];
    wait_frame(frame, 20);
    check(frame[14] == 8'h12 && frame[15] == 8'd0, "part 2 report last");
    check(frames_equal(body_of(frame, expected.size()), expected), "part 2 report body");
    read_register(16'h0028, value);
    check(value == 32'd3, "REPORT_GAPS adds the gap of a report sent");

    // a long report withdrawn while it is written is dropped, and its gap not added
    report_body[3].push_back(uci_report(16'h0404, 16'd5, 1000));
    report_is_part2[3].push_back(1'b0);
    wait (report_index == 11'd400);
    @(negedge clk);
    report_body[3][0] = uci_report(16'h0405, 16'd1, 50);
    withdraw[3] <= 1'b1;
    @(negedge clk);
    withdraw[3] <= 1'b0;
    expected = report_body[3][0];
    wait_frame(frame, 30);
    check(frame[14] == 8'h10 && frame[15] == 8'd3 && frames_equal(body_of(frame, expected.size()), expected),
          "the report that replaced a withdrawn one");
    idle_us(1);
    check(tx_frames.size() == 0, "nothing of the withdrawn report");
    read_register(16'h0028, value);
    check(value == 32'd4, "REPORT_GAPS without the withdrawn report's gap");

    // a long part 2 report, then a UCI report arriving while it waits goes first
    report_body[1].push_back(part2_report(16'h0505, 8'd1, 1024));
    report_is_part2[1].push_back(1'b1);
    wait_frame(frame, 30);
    check(frame.size() == 18 + 8 + 1024 && frame[14] == 8'h12, "part 2 report of 1,024 soft bits");
    check(frames_equal(body_of(frame, 1032), part2_report(16'h0505, 8'd1, 1024)), "long part 2 report body");

    // a report withdrawn as its frame starts, before the carrier has seen the start: the carrier
    // would take the done, so the host port must abandon the frame on the discard
    report_body[2].push_back(uci_report(16'h0900, 16'd7, 100));
    report_is_part2[2].push_back(1'b0);
    @(negedge clk iff report_start[2]);
    report_body[2][0] = uci_report(16'h0901, 16'd0, 40);
    withdraw[2] <= 1'b1;
    @(negedge clk);
    withdraw[2] <= 1'b0;
    expected = report_body[2][0];
    wait_frame(frame, 30);
    check(frame[14] == 8'h10 && frame[15] == 8'd2 && frames_equal(body_of(frame, expected.size()), expected),
          "the report offered after a withdrawal at the start");
    idle_us(1);
    check(tx_frames.size() == 0, "nothing of the report withdrawn at the start");

    // a report withdrawn after its done has left the host port, in the cycle before the carrier
    // takes the done and in that cycle: the done is dropped, the frame rolled back, and the report
    // offered next is sent in its place
    for (int delay = 0; delay < 2; delay++) begin
      report_body[1].push_back(uci_report(16'h0A00 + 16'(delay), 16'd9, 200));
      report_is_part2[1].push_back(1'b0);
      @(negedge clk iff report_done[1]);
      repeat (delay) @(negedge clk);
      report_body[1][0] = uci_report(16'h0A10 + 16'(delay), 16'd0, 30);
      withdraw[1] <= 1'b1;
      @(negedge clk);
      withdraw[1] <= 1'b0;
      expected = report_body[1][0];
      wait_frame(frame, 30);
      check(frame[14] == 8'h10 && frame[15] == 8'd1 && frames_equal(body_of(frame, expected.size()), expected),
            $sformatf("the report offered after a withdrawal in the done window (%0d)", delay));
      idle_us(1);
      check(tx_frames.size() == 0 && dones_dropped[1] == delay + 1,
            $sformatf("the withdrawn report's done dropped (%0d, %0d frames, %0d dropped)", delay, tx_frames.size(),
                      dones_dropped[1]));
    end
    read_register(16'h0028, value);
    check(value == 32'd4, $sformatf("REPORT_GAPS %0d without the gaps of reports withdrawn in the done window", value));

    // reports of one carrier back to back, each offer following the take of the one before
    report_body[0].push_back(uci_report(16'h0B00, 16'd0, 1));
    report_body[0].push_back(uci_report(16'h0B01, 16'd0, 700));
    report_body[0].push_back(uci_report(16'h0B02, 16'd0, 60));
    report_body[0].push_back(part2_report(16'h0B00, 8'd0, 3));
    for (int i = 0; i < 4; i++) report_is_part2[0].push_back(i == 3);
    for (int i = 0; i < 4; i++) begin
      expected = (i == 3) ? part2_report(16'h0B00, 8'd0, 3) : uci_report(16'h0B00 + 16'(i), 16'd0, (i == 0) ? 1 : (i == 1) ? 700 : 60);
      wait_frame(frame, 30);
      check(frame[14] == ((i == 3) ? 8'h12 : 8'h10) && frame[15] == 8'd0
            && frames_equal(body_of(frame, expected.size()), expected), "reports of one carrier back to back");
      check(frame.size() == ((18 + expected.size() > 60) ? 18 + expected.size() : 60), "back to back frame length");
    end

    // descriptor reject gives an event with the slot of W0
    send(8'h01, 8'd2, '{8'h80, 8'h00, 8'h12, 8'h34, 8'h0E, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h03,
                       8'h00, 8'h00, 8'h00, 8'h04, 8'h00, 8'h00, 8'h00, 8'h05, 8'h00, 8'h00, 8'h00, 8'h06,
                       8'h00, 8'h00, 8'h00, 8'h07});
    wait (desc_words[2].size() == 7);
    check(desc_words[2][0] == 32'h8000_1234 && desc_words[2][6] == 32'h7, "descriptor words forwarded");
    repeat (20) @(negedge clk);
    desc_reason[2] <= 4'd9;
    desc_reject[2] <= 1'b1;
    @(negedge clk);
    desc_reject[2] <= 1'b0;
    wait_frame(frame, 20);
    check(frame[14] == 8'h30 && frame[15] == 8'd2, "event frame of carrier 2");
    check(frames_equal(body_of(frame, 8), '{8'h01, 8'h02, 8'h09, 8'h00, 8'h12, 8'h34, 8'h00, 8'h00}),
          "descriptor reject event body");

    // part 2 request, and a refusal event
    send(8'h11, 8'd3, '{8'hBE, 8'hEF, 8'h02, 8'h00});
    wait (part2_seen != 4'h0);
    check(part2_seen == 4'b1000 && part2_seen_slot == 16'hBEEF && part2_seen_size == 8'd2, "part 2 request pulse");
    @(negedge clk);
    part2_refuse_reason[3] <= 4'd5;
    part2_refuse_slot[3] <= 16'hBEEF;
    part2_refuse[3] <= 1'b1;
    @(negedge clk);
    part2_refuse[3] <= 1'b0;
    wait_frame(frame, 20);
    check(frame[14] == 8'h30 && frame[15] == 8'd3, "event frame of carrier 3");
    check(frames_equal(body_of(frame, 6), '{8'h02, 8'h03, 8'h05, 8'h00, 8'hBE, 8'hEF}), "refusal event body");

    // one event waits per carrier; a reject and a refusal together keep the reject
    @(negedge clk);
    part2_refuse_reason[1] <= 4'd7;
    part2_refuse_slot[1] <= 16'h0011;
    part2_refuse[1] <= 1'b1;
    @(negedge clk);
    part2_refuse_slot[1] <= 16'h0022;
    @(negedge clk);
    part2_refuse[1] <= 1'b0;
    desc_reject[0] <= 1'b1;
    part2_refuse[0] <= 1'b1;
    @(negedge clk);
    desc_reject[0] <= 1'b0;
    part2_refuse[0] <= 1'b0;
    wait_frame(frame, 20);
    check(frame[14] == 8'h30 && frame[18] == 8'h02 && frame[15] == 8'd1 && frame[23] == 8'h11,
          "the first of two refusals is sent");
    wait_frame(frame, 20);
    check(frame[14] == 8'h30 && frame[18] == 8'h01 && frame[15] == 8'd0, "the reject of carrier 0 is sent");
    idle_us(2);
    check(tx_frames.size() == 0, "no other event");
    read_register(16'h0044, value);
    check(value == 32'd2, "EVENTS_LOST");

    // no report is taken while the link is down
    link_state = 1'b0;
    idle_us(1);
    check(!host_link_up, "link down from the in-band status");
    check(report_flush, "report_flush while the link is down");
    taken_before = reports_done[2];
    report_body[2].push_back(uci_report(16'h0606, 16'd0, 4));
    report_is_part2[2].push_back(1'b0);
    idle_us(20);
    check(reports_done[2] == taken_before && tx_frames.size() == 0, "report held while the link is down");
    link_state = 1'b1;
    wait_frame(frame, 20);
    check(frame[14] == 8'h10 && frame[15] == 8'd2 && reports_done[2] == taken_before + 1, "report sent once the link is up");
    check(!report_flush, "report_flush low once the link is up");

    // a register answer waiting behind reports keeps its entries while other frames arrive
    for (int c = 0; c < 3; c++) begin
      report_body[c].push_back(uci_report(16'h0700 + 16'(c), 16'd0, 1000));
      report_is_part2[c].push_back(1'b0);
    end
    send(8'h03, 8'd2, '{8'h00, 8'h34, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    write_registers('{16'h0010}, '{32'h0000_0021});
    for (int c = 0; c < 3; c++) begin
      wait_frame(frame, 50);
      check(frame[14] == 8'h10 && frame.size() == 18 + 1012, "long UCI report ahead of the answer");
    end
    wait_frame(frame, 50);
    check(frame[14] == 8'h83 && frame[15] == 8'd2, "waiting answer keeps its entry count");
    check(frame.size() >= 34 && {frame[22], frame[23], frame[24], frame[25]} == 32'h0000_1ABC
          && {frame[30], frame[31], frame[32], frame[33]} == 32'h5053_4348, "waiting answer keeps its data");

    // mdio: a command while one runs is ignored
    write_registers('{16'h003C, 16'h003C}, '{32'h0464_1234, 32'h0464_5678});
    read_register(16'h0040, value);
    check(value[31] && value[29], "MDIO_STATUS busy and command ignored");
    idle_us(40);
    read_register(16'h0040, value);
    check(!value[31] && value[29], "MDIO write complete");
    write_registers('{16'h003C}, '{32'h0062_0000});
    idle_us(40);
    read_register(16'h0040, value);
    check(value == 32'h4000_FFFF, "MDIO read with no PHY is a read error");

    // trace: carrier 2, point 1, six words from a symbol start
    write_registers('{16'h0034, 16'h0024}, '{32'd6, 32'h0000_0120});
    write_registers('{16'h0024}, '{32'h0000_0121});
    wait_frame(frame, 50);
    check(frame[14] == 8'h20 && frame[15] == 8'd2, "trace frame of carrier 2");
    check(frame.size() >= 18 + 32 && frame[18 + 4] == 8'h00 && frame[18 + 5] == 8'd6 && frame[18 + 6] == 8'd1
          && frame[18 + 7] == 8'd1, "trace frame header");
    if (frame.size() >= 18 + 32) begin
      for (int i = 0; i < 6; i++) begin
        logic [31:0] word;
        word = {frame[26 + 4 * i], frame[27 + 4 * i], frame[28 + 4 * i], frame[29 + 4 * i]};
        check(word[31:24] == 8'hAB && word[3:0] == 4'(i) && (i != 0 || word[3:0] == 4'd0), "trace word");
      end
    end
    read_register(16'h0038, value);
    check(value == {3'h0, 13'd6, 13'h0, 3'd4}, "TRACE_STATUS done with six words");

    // A long report on the wire and a short one waiting behind it when the host domains are reset:
    // both are lost, and each carrier's next report carries one plus the lost report's gap count.
    read_register(16'h0028, value);
    check(value == 32'(gap_received), $sformatf("REPORT_GAPS %0d, %0d received", value, gap_received));
    offer(1, uci_report(16'h0C00, 16'd5, 1000));
    @(negedge clk iff report_start[1]);
    taken_before = reports_done[2];
    offer(2, uci_report(16'h0C01, 16'd6, 20));
    wait (reports_done[2] == taken_before + 1);
    repeat (20) @(negedge clk);
    check(tx_en && tx_frames.size() == 0, "the long report on the wire and the short one in the FIFO");
    host_reset();
    check(frames_cut == 1 && tx_frames.size() == 0, "the long report cut on the wire, the short one lost");
    offer(1, uci_report(16'h0C02, 16'd0, 20));
    expect_report(1, uci_report(16'h0C02, 16'd6, 20), "the next report of carrier 1 carries the report cut on the wire");
    offer(2, uci_report(16'h0C03, 16'd1, 20));
    expect_report(2, uci_report(16'h0C03, 16'd8, 20),
                  "the next report of carrier 2 adds the report lost in the FIFO to its own gap");

    // a report whose last byte has left counts as sent, and the one waiting behind it is lost
    offer(3, uci_report(16'h0D00, 16'd9, 200));
    @(negedge clk iff report_start[3]);
    taken_before = reports_done[0];
    offer(0, uci_report(16'h0D01, 16'd2, 20));
    wait (reports_done[0] == taken_before + 1);
    @(frame_ended);
    host_reset();
    expect_report(3, uci_report(16'h0D00, 16'd9, 200), "the report whose last byte left before the reset");
    check(frames_cut == 1 && tx_frames.size() == 0, "the report waiting in the FIFO lost without a cut frame");
    offer(0, uci_report(16'h0D02, 16'd0, 20));
    expect_report(0, uci_report(16'h0D02, 16'd3, 20), "the next report of carrier 0 carries the report lost behind a sent one");

    // a report that its carrier takes in the cycles in which the reset starts is lost and counted
    taken_before = reports_done[0];
    offer(0, uci_report(16'h0E00, 16'd4, 20));
    @(negedge clk iff report_done[0]);
    host_reset();
    check(reports_done[0] == taken_before + 1 && tx_frames.size() == 0, "the report taken as the reset starts");
    offer(0, uci_report(16'h0E01, 16'd0, 20));
    expect_report(0, uci_report(16'h0E01, 16'd5, 20),
                  "the next report of carrier 0 carries the report taken as the reset started");

    // a report still being written is not taken, so it is sent again whole with its own gap count
    offer(2, uci_report(16'h0F00, 16'd3, 600));
    wait (report_index == 11'd300);
    host_reset();
    expect_report(2, uci_report(16'h0F00, 16'd3, 600), "the report cut while written is sent again whole");
    read_register(16'h0048, value);
    check(value == 32'h8800_0760 && noise_enable, $sformatf("NOISE_CONTROL kept through the host resets (%08x)", value));
    idle_us(2);
    check(tx_frames.size() == 0, "no other frame after the resets");
    read_register(16'h0028, value);
    check(value == 32'(gap_received), $sformatf("REPORT_GAPS %0d after the resets, %0d received", value, gap_received));

    // The longest descriptor of all four carriers back to back at the minimum gap, each followed by
    // a register read of four entries and a part 2 request: no frame is dropped.
    read_register(16'h002C, value);
    bad_before = value;
    read_register(16'h0030, value);
    ignored_before = value;
    for (int c = 0; c < 4; c++) begin
      desc_words[c].delete();
      part2_slots[c].delete();
    end
    free_at_start = 2048;
    free_watch = 1'b1;
    for (int c = 0; c < 4; c++) begin
      send(8'h01, 8'(c), long_descriptor(c, 16'h1100 + 16'(c)));
      send(8'h03, 8'd4, '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00, 8'h28, 8'h00, 8'h00,
                          8'h00, 8'h34, 8'h00, 8'h00});
      send(8'h11, 8'(c), '{8'h12, 8'(c), 8'h01, 8'h00});
    end
    for (int c = 0; c < 4; c++) begin
      wait_frame(frame, 30);
      check(frame[14] == 8'h83 && frame[15] == 8'd4 && {frame[22], frame[23], frame[24], frame[25]} == 32'h5053_4348,
            $sformatf("register answer %0d of the burst", c));
    end
    idle_us(5);
    free_watch = 1'b0;
    for (int c = 0; c < 4; c++) begin
      check(words_match(c, 16'h1100 + 16'(c)), $sformatf("carrier %0d takes its 39 descriptor words", c));
      check(part2_slots[c].size() == 1 && part2_slots[c][0] == {8'h12, 8'(c)},
            $sformatf("carrier %0d part 2 request of the burst", c));
    end
    read_register(16'h002C, value);
    check(value == bad_before, $sformatf("no frame of the burst dropped (HOST_FRAMES_BAD %0d)", value - bad_before));
    read_register(16'h0030, value);
    check(value == ignored_before, "no frame of the burst ignored");
    check(2048 - free_at_start <= 526,
          $sformatf("at most 526 bytes in the receive FIFO as a frame starts (%0d)", 2048 - free_at_start));
    $display("tb_host_port: receive FIFO held at most %0d bytes as a frame of the burst started", 2048 - free_at_start);
    check(words_refused == 0, "no descriptor word sent into a full skid buffer");

    // The intake of carrier 0 held: twenty part 2 requests behind a descriptor fill the receive FIFO.
    // The nine that start with 1,522 bytes free are kept whole and the other eleven are dropped whole
    // and counted in HOST_FRAMES_BAD.
    desc_words[0].delete();
    part2_slots[1].delete();
    intake_hold[0] = 1'b1;
    send(8'h01, 8'd0, long_descriptor(0, 16'h1200));
    for (int i = 0; i < 20; i++) send(8'h11, 8'd1, '{8'h13, 8'(i), 8'h00, 8'h00});
    wait (rx_queue.size() == 0);
    idle_us(5);
    check(part2_slots[1].size() == 0 && desc_words[0].size() <= 4, "nothing passes the held intake");
    intake_hold[0] = 1'b0;
    idle_us(10);
    check(words_match(0, 16'h1200), "the held descriptor is taken whole once the intake runs");
    check(part2_slots[1].size() == 9, $sformatf("nine requests kept (%0d)", part2_slots[1].size()));
    for (int i = 0; i < part2_slots[1].size(); i++)
      check(part2_slots[1][i] == {8'h13, 8'(i)}, $sformatf("kept request %0d in order", i));
    read_register(16'h002C, value);
    check(value - bad_before == 32'd11, $sformatf("eleven requests dropped and counted (%0d)", value - bad_before));
    check(words_refused == 0, "no descriptor word sent into a full skid buffer while held");

    $display("tb_host_port: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(20.0e9);
    $display("tb_host_port: FAIL time-out");
    $display("tb_host_port: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
