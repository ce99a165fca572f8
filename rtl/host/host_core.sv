module host_core #(
  parameter int TRACE_BYTE_LATENCY = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // received frames
  input  logic        rx_empty,
  input  logic        rx_resetting,
  input  logic [8:0]  rx_data,
  output logic        rx_rd_en,

  // frames to send
  output logic        tx_wr_en,
  output logic [8:0]  tx_wr_data,
  output logic        tx_commit,
  output logic        tx_rollback,
  input  logic [11:0] tx_free,
  input  logic        tx_resetting,
  input  logic        frame_left,
  input  logic        host_link_up,

  // descriptors
  output logic [3:0]  desc_valid,
  output logic [31:0] desc_word,
  output logic        desc_first,
  output logic        desc_last,
  input  logic [3:0]  desc_ready,
  input  logic [3:0]  desc_accept,
  input  logic [3:0]  desc_reject,
  input  logic [3:0]  desc_reason [4],

  // part 2 requests
  output logic [3:0]  part2_valid,
  output logic [15:0] part2_slot,
  output logic [7:0]  part2_size,
  input  logic [3:0]  part2_refuse,
  input  logic [3:0]  part2_refuse_reason [4],
  input  logic [15:0] part2_refuse_slot [4],

  // register bus
  output logic        reg_write,
  output logic        reg_read,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,

  // uci and part 2 reports
  input  logic [3:0]  report_ready,
  input  logic [3:0]  report_part2,
  input  logic [10:0] report_length [4],
  output logic [10:0] report_index,
  input  logic [7:0]  report_byte [4],
  output logic [3:0]  report_start,
  output logic [3:0]  report_done,
  input  logic [3:0]  report_discard,
  input  logic [3:0]  report_taken,
  output logic [31:0] report_gaps,

  // trace frames
  input  logic        trace_ready,
  input  logic [1:0]  trace_carrier,
  input  logic [10:0] trace_length,
  output logic [10:0] trace_index,
  input  logic [7:0]  trace_byte,
  output logic        trace_start,
  output logic        trace_done,
  output logic        trace_cut,

  input  logic [47:0] mac_address,
  input  logic [47:0] host_mac_address,
  output logic [31:0] frames_ignored,
  output logic [31:0] events_lost
);

  localparam logic [15:0] ETHERTYPE = 16'h88B5;

  localparam logic [7:0] MSG_DESCRIPTOR = 8'h01;
  localparam logic [7:0] MSG_REG_WRITE = 8'h02;
  localparam logic [7:0] MSG_REG_READ = 8'h03;
  localparam logic [7:0] MSG_REG_READ_DATA = 8'h83;
  localparam logic [7:0] MSG_UCI_REPORT = 8'h10;
  localparam logic [7:0] MSG_PART2_REQUEST = 8'h11;
  localparam logic [7:0] MSG_PART2_REPORT = 8'h12;
  localparam logic [7:0] MSG_TRACE = 8'h20;
  localparam logic [7:0] MSG_EVENT = 8'h30;

  localparam logic [7:0] EVENT_REJECT = 8'h01;
  localparam logic [7:0] EVENT_REFUSAL = 8'h02;

  // The parser acts on registered decodes only: its state and the header position are one-hot,
  // the address, type and message are compared a byte at a time into flags, and every count
  // carries the compares that the next byte needs.
  logic        in_body;
  logic        in_skip;
  logic        in_read;
  logic        taking;
  logic        mid_frame;
  logic [20:0] position;
  logic [2:0]  index;
  logic        at_word_end;
  logic [7:0]  address_expected [6];
  logic [5:0]  address_hit;
  logic [5:0]  broadcast_hit;
  logic        addressed;
  logic        ethertype_high;
  logic        ethertype_low;
  logic        is_descriptor;
  logic        is_write;
  logic        is_read;
  logic        is_part2;
  logic [3:0]  carrier_hot;
  logic [7:0]  entries_left;
  logic        entries_none;
  logic [6:0]  descriptor_words;
  logic [23:0] word;
  logic [6:0]  word_count;
  logic        word_first;
  logic        word_second;
  logic        words_full;
  logic        words_enough;
  logic [15:0] first_slot;
  // kept in LUT RAM, because desc_word crosses the die and must leave a fabric register
  // Only the first 64 words are kept. A descriptor longer than that has E above 32 and is rejected
  // with reason 5 whatever its run words hold, so words 65 to 70 go out as zeros to keep the count.
  (* ram_style = "distributed" *) logic [31:0] staging [64];
  logic        staging_write;
  logic [5:0]  staging_address;
  logic [31:0] staging_data;
  logic        forwarding;
  logic [6:0]  forward_index;
  logic [6:0]  forward_last_index;
  logic        forward_first;
  logic        ignored;

  // register read list
  logic [15:0] read_address [4];
  logic [31:0] read_data [4];
  logic [4:0]  read_count;
  logic        read_full;
  logic [4:0]  read_index;
  logic [4:0]  read_end;
  logic        read_pending;

  // bytes pass a register on their way from the fifo; no byte is fetched
  // behind a last byte, because the parser may leave its taking states there
  logic [8:0] rx_held;
  logic       rx_held_valid;
  logic       rx_held_last;
  wire        fetch = !rx_empty && taking && !rx_held_last && !rx_resetting;
  wire        byte_in = rx_held_valid;
  wire [7:0]  data = rx_held[7:0];
  wire        last = rx_held[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_held <= '0;
      rx_held_valid <= 1'b0;
      rx_held_last <= 1'b0;
    end else begin
      if (fetch) rx_held <= rx_data;
      rx_held_valid <= fetch;
      rx_held_last <= fetch && rx_data[8];
    end
  end

  assign rx_rd_en = fetch;

  // the expected destination bytes are loaded while no frame is being parsed and step with the header
  always_ff @(posedge clk) begin
    if (byte_in) begin
      for (int i = 0; i < 5; i++) address_expected[i] <= address_expected[i + 1];
    end else if (position[0]) begin
      for (int i = 0; i < 6; i++) address_expected[i] <= mac_address[47 - 8 * i -: 8];
    end
  end

  // The carriers are across the die, so their descriptor and event signals enter registers before
  // any logic and the descriptor words leave registers.
  logic [3:0]  ready_in;
  logic [3:0]  accept_in;
  logic [3:0]  reject_in;
  logic [3:0]  reason_in [4];
  logic [3:0]  refuse_in;
  logic [3:0]  refuse_reason_in [4];
  logic [15:0] refuse_slot_in [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_in <= '0;
      accept_in <= '0;
      reject_in <= '0;
      refuse_in <= '0;
    end else begin
      ready_in <= desc_ready;
      accept_in <= desc_accept;
      reject_in <= desc_reject;
      refuse_in <= part2_refuse;
    end
  end

  always_ff @(posedge clk) begin
    reason_in <= desc_reason;
    refuse_reason_in <= part2_refuse_reason;
    refuse_slot_in <= part2_refuse_slot;
  end

  // The carrier's skid buffer holds two words and its ready is two cycles old here, so a word
  // goes out only when none went in the two cycles before, and a word is never sent into a full buffer.
  logic [1:0] forward_recent;

  wire forward_step = forwarding && forward_recent == 2'b00 && |(carrier_hot & ready_in);

  // Words go out three cycles apart at least, so the compare of the index is registered: the
  // index of a cycle before is that of the step.
  logic forward_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) forward_final <= 1'b0;
    else forward_final <= forward_index == forward_last_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_recent <= '0;
      desc_valid <= '0;
      desc_word <= '0;
      desc_first <= 1'b0;
      desc_last <= 1'b0;
    end else begin
      forward_recent <= {forward_recent[0], forward_step};
      desc_valid <= carrier_hot & {4{forward_step}};
      desc_word <= forward_index[6] ? '0 : staging[forward_index[5:0]];
      desc_first <= forward_first;
      desc_last <= forward_final;
    end
  end

  // descriptor words are written into the staging buffer a cycle after their last byte
  always_ff @(posedge clk) begin
    if (staging_write) staging[staging_address] <= staging_data;
  end

  // the words forwarded are the 7 + E of the descriptor, or fewer when the frame ends first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) forward_last_index <= '0;
    else if (!forwarding)
      forward_last_index <= ((word_count > descriptor_words) ? descriptor_words : word_count) - 7'd1;
  end

  // frame builder handshakes with the parser
  logic answer_taken;

  // Whether a body word is taken, and the compares of the counts, depend on counts that change
  // only at word ends, at least four cycles apart, and on the header, so they are registered.
  logic descriptor_open;
  logic write_open;
  logic read_open;
  logic [3:0] read_slot;
  logic words_at_six;
  logic words_at_last;
  logic entries_at_one;
  logic reads_at_three;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_open <= 1'b0;
      write_open <= 1'b0;
      read_open <= 1'b0;
      read_slot <= '0;
      words_at_six <= 1'b0;
      words_at_last <= 1'b0;
      entries_at_one <= 1'b0;
      reads_at_three <= 1'b0;
    end else begin
      descriptor_open <= is_descriptor && !words_full;
      write_open <= is_write && !entries_none;
      read_open <= is_read && !read_full && !entries_none;
      read_slot <= {4{is_read && !read_full && !entries_none}} & (4'b0001 << read_count[1:0]);
      words_at_six <= word_count == 7'd6;
      words_at_last <= word_count == 7'd70;
      entries_at_one <= entries_left == 8'd1;
      reads_at_three <= read_count == 5'd3;
    end
  end

  // Every update below is gated by one of these, so each register's enable is a LUT or two. A
  // reset of the receive side ends the frame being parsed in the cycle after it starts. No byte
  // is fetched while it lasts, so the byte held as it starts is still parsed and none follows.
  logic rx_resetting_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) rx_resetting_q <= 1'b0;
    else rx_resetting_q <= rx_resetting;
  end

  wire flush = rx_resetting_q && mid_frame;
  wire take = byte_in;
  wire header_byte = take && !in_body && !in_skip && !last;
  wire body_byte = take && in_body && !last;
  wire word_end = body_byte && at_word_end;
  wire frame_end = take && last && !in_skip;
  wire skip_end = take && last && in_skip;
  wire restart = flush || frame_end || skip_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_body <= 1'b0;
      in_skip <= 1'b0;
      in_read <= 1'b0;
      taking <= 1'b1;
      mid_frame <= 1'b0;
      position <= 21'd1;
      index <= '0;
      at_word_end <= 1'b0;
      address_hit <= '0;
      broadcast_hit <= '0;
      addressed <= 1'b0;
      ethertype_high <= 1'b0;
      ethertype_low <= 1'b0;
      is_descriptor <= 1'b0;
      is_write <= 1'b0;
      is_read <= 1'b0;
      is_part2 <= 1'b0;
      carrier_hot <= 4'b0001;
      entries_left <= '0;
      entries_none <= 1'b1;
      descriptor_words <= 7'd7;
      word <= '0;
      word_count <= '0;
      word_first <= 1'b1;
      word_second <= 1'b0;
      words_full <= 1'b0;
      words_enough <= 1'b0;
      first_slot <= '0;
      staging_write <= 1'b0;
      staging_address <= '0;
      staging_data <= '0;
      forwarding <= 1'b0;
      forward_index <= '0;
      forward_first <= 1'b1;
      ignored <= 1'b0;
      read_count <= '0;
      read_full <= 1'b0;
      read_index <= '0;
      read_end <= 5'd4;
      read_pending <= 1'b0;
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      reg_address <= '0;
      reg_write_data <= '0;
      part2_valid <= '0;
      part2_slot <= '0;
      part2_size <= '0;
    end else begin
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      part2_valid <= '0;
      staging_write <= 1'b0;
      read_end <= read_count + 5'd4;

      // position in the frame
      if (restart) begin
        position <= 21'd1;
        index <= '0;
        at_word_end <= 1'b0;
        mid_frame <= 1'b0;
      end else if (take) begin
        position <= position << 1;
        index <= index + 3'd1;
        at_word_end <= index[1:0] == 2'd0;
        mid_frame <= 1'b1;
      end

      // destination, source, type and message header; each destination byte is compared into a
      // flag of its own, and the flags are combined at byte 16
      if (header_byte) begin
        for (int i = 0; i < 6; i++) begin
          if (position[i]) begin
            address_hit[i] <= data == address_expected[0];
            broadcast_hit[i] <= data == 8'hFF;
          end
        end
        if (position[16]) addressed <= (&address_hit || &broadcast_hit) && ethertype_high && ethertype_low;
        if (position[12]) ethertype_high <= data == ETHERTYPE[15:8];
        if (position[13]) ethertype_low <= data == ETHERTYPE[7:0];
        if (position[14]) begin
          is_descriptor <= data == MSG_DESCRIPTOR;
          is_write <= data == MSG_REG_WRITE;
          is_read <= data == MSG_REG_READ;
          is_part2 <= data == MSG_PART2_REQUEST;
        end
        if (position[15]) begin
          carrier_hot <= 4'b0001 << data[1:0];
          entries_left <= data;
          entries_none <= data == 8'd0;
        end
      end

      // the entries of a waiting register answer are kept until it is sent
      if (header_byte && position[17]) begin
        word_count <= '0;
        word_first <= 1'b1;
        word_second <= 1'b0;
        words_full <= 1'b0;
        words_enough <= 1'b0;
        if (addressed && !(read_pending && is_read)) begin
          in_body <= 1'b1;
          if (is_read) begin
            read_count <= '0;
            read_full <= 1'b0;
          end
        end else in_skip <= 1'b1;
      end

      // body words, most significant byte first
      if (body_byte) begin
        word <= {word[15:0], data};
        if (is_part2) begin
          if (position[18]) part2_slot[15:8] <= data;
          if (position[19]) part2_slot[7:0] <= data;
          if (position[20]) part2_size <= data;
        end
      end

      if (word_end && descriptor_open) begin
        staging_write <= !word_count[6];
        staging_address <= word_count[5:0];
        staging_data <= {word[23:0], data};
        word_count <= word_count + 7'd1;
        word_first <= 1'b0;
        word_second <= word_first;
        words_full <= words_at_last;
        if (words_at_six) words_enough <= 1'b1;
      end
      if (word_end && is_descriptor) begin
        if (word_first) first_slot <= {word[7:0], data};
        if (word_second) descriptor_words <= 7'd7 + 7'(data[5:0]);
      end

      // register messages carry their entry count in the carrier byte
      if (word_end && is_write && index[2]) reg_address <= word[23:8];
      if (word_end && write_open && !index[2]) begin
        reg_write_data <= {word[23:0], data};
        reg_write <= 1'b1;
        entries_left <= entries_left - 8'd1;
        entries_none <= entries_at_one;
      end

      for (int k = 0; k < 4; k++) if (word_end && read_slot[k]) read_address[k] <= word[23:8];
      if (word_end && read_open) begin
        read_count <= read_count + 5'd1;
        read_full <= reads_at_three;
        entries_left <= entries_left - 8'd1;
        entries_none <= entries_at_one;
      end

      // the last byte of a frame, padding after the 7 + E words of a descriptor is dropped
      ignored <= (frame_end && (!in_body || (is_descriptor && !words_enough))) || skip_end;
      if (flush || skip_end) begin
        in_body <= 1'b0;
        in_skip <= 1'b0;
      end
      if (frame_end) begin
        in_body <= 1'b0;
        if (in_body && is_descriptor) begin
          forward_index <= '0;
          forward_first <= 1'b1;
          if (words_enough) begin
            taking <= 1'b0;
            forwarding <= 1'b1;
          end
        end
        if (in_body && is_read && read_count != 5'd0) begin
          read_index <= '0;
          in_read <= 1'b1;
          taking <= 1'b0;
        end
        if (in_body && is_part2) part2_valid <= carrier_hot;
      end

      // the index returns to 0 after the last word, so that its compare is never stale at a first word
      if (forward_step) begin
        forward_index <= forward_final ? 7'd0 : forward_index + 7'd1;
        forward_first <= forward_final;
        if (forward_final) begin
          taking <= 1'b1;
          forwarding <= 1'b0;
        end
      end

      // one read a cycle; address and strobe are registered here and the
      // register file takes four cycles, so the data arrives five cycles on
      if (in_read) begin
        reg_read <= (read_index < read_count);
        reg_address <= read_address[read_index[1:0]];
        read_index <= read_index + 5'd1;
        if (read_index == read_end) begin
          read_pending <= 1'b1;
          in_read <= 1'b0;
          taking <= 1'b1;
        end
      end

      if (answer_taken) read_pending <= 1'b0;
    end
  end

  // ignored frames are counted a cycle after the parser decides
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) frames_ignored <= '0;
    else if (ignored) frames_ignored <= frames_ignored + 32'd1;
  end

  // read data is taken four cycles after each strobe, in the order of the strobes
  logic [3:0] read_strobe;
  logic [1:0] read_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_strobe <= '0;
      read_fill <= '0;
    end else begin
      read_strobe <= {read_strobe[2:0], reg_read};
      if (!in_read) read_fill <= '0;
      else if (read_strobe[3]) read_fill <= read_fill + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_strobe[3]) read_data[read_fill] <= reg_read_data;
  end

  // slots of the descriptors sent to each carrier and not yet answered.
  // The ring answers a descriptor before it takes the first word of the
  // next, so no more than two are outstanding. The slot of W0 enters a
  // register a cycle after the word leaves, long before any answer.
  logic [15:0] sent_slot [4][2];
  logic [1:0]  sent_count [4];
  logic [3:0]  sent_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_push <= '0;
      for (int c = 0; c < 4; c++) begin
        sent_count[c] <= '0;
        sent_slot[c][0] <= '0;
        sent_slot[c][1] <= '0;
      end
    end else begin
      sent_push <= carrier_hot & {4{forward_step && forward_first}};
      for (int c = 0; c < 4; c++) begin
        logic pop;
        pop = (accept_in[c] || reject_in[c]) && sent_count[c] != 2'd0;
        if (pop) sent_slot[c][0] <= sent_slot[c][1];
        if (sent_push[c]) begin
          if (sent_count[c] == 2'd0 || (sent_count[c] == 2'd1 && pop)) sent_slot[c][0] <= first_slot;
          else sent_slot[c][1] <= first_slot;
        end
        if (sent_push[c] && !pop && sent_count[c] != 2'd2) sent_count[c] <= sent_count[c] + 2'd1;
        else if (pop && !sent_push[c]) sent_count[c] <= sent_count[c] - 2'd1;
      end
    end
  end

  // one event held per carrier, later ones counted as lost
  logic [3:0]  event_pending;
  logic [7:0]  event_code [4];
  logic [3:0]  event_reason [4];
  logic [15:0] event_slot [4];
  logic [3:0]  event_taken;
  logic [1:0]  events_dropped [4];
  logic [3:0]  events_dropped_sum;

  // A reject and a refusal of one carrier in one cycle keep the reject. The losses are counted
  // per carrier, summed and added in three steps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) events_dropped[c] <= '0;
      events_dropped_sum <= '0;
    end else begin
      for (int c = 0; c < 4; c++)
        events_dropped[c] <= 2'(reject_in[c]) + 2'(refuse_in[c])
                             - 2'((reject_in[c] || refuse_in[c]) && !(event_pending[c] && !event_taken[c]));
      events_dropped_sum <= 4'(events_dropped[0]) + 4'(events_dropped[1]) + 4'(events_dropped[2])
                            + 4'(events_dropped[3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= '0;
      events_lost <= '0;
      for (int c = 0; c < 4; c++) begin
        event_code[c] <= '0;
        event_reason[c] <= '0;
        event_slot[c] <= '0;
      end
    end else begin
      events_lost <= events_lost + 32'(events_dropped_sum);
      for (int c = 0; c < 4; c++) begin
        if (event_taken[c]) event_pending[c] <= 1'b0;
        if (!(event_pending[c] && !event_taken[c])) begin
          if (reject_in[c]) begin
            event_pending[c] <= 1'b1;
            event_code[c] <= EVENT_REJECT;
            event_reason[c] <= reason_in[c];
            event_slot[c] <= sent_slot[c][0];
          end else if (refuse_in[c]) begin
            event_pending[c] <= 1'b1;
            event_code[c] <= EVENT_REFUSAL;
            event_reason[c] <= refuse_reason_in[c];
            event_slot[c] <= refuse_slot_in[c];
          end
        end
      end
    end
  end

  // frame sources in order of priority, registered and chosen three cycles ahead of the start
  typedef enum logic [2:0] {K_UCI, K_PART2, K_ANSWER, K_EVENT, K_TRACE} kind_t;

  // the first carrier that offers counting from the turn, one-hot, so each bit is a function of
  // the four offers and the turn alone
  function automatic logic [3:0] first_in_turn(input logic [3:0] offer, input logic [1:0] turn);
    logic [3:0] first;
    for (int c = 0; c < 4; c++) begin
      first[c] = offer[c];
      for (int j = 0; j < 4; j++)
        if (((j - int'(turn)) & 3) < ((c - int'(turn)) & 3)) first[c] = first[c] && !offer[j];
    end
    return first;
  endfunction

  function automatic logic [1:0] carrier_of(input logic [3:1] hot);
    return {hot[3] || hot[2], hot[3] || hot[1]};
  endfunction

  logic [1:0] uci_turn;
  logic [1:0] part2_turn;
  logic [1:0] event_turn;

  // the carriers are across the die, so their report signals enter registers before any logic
  logic [3:0]  ready_q;
  logic [3:0]  part2_q;
  logic [3:0]  discard_q;
  logic [3:0]  taken_q;
  logic [10:0] length_q [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      part2_q <= '0;
      discard_q <= '0;
      taken_q <= '0;
      for (int c = 0; c < 4; c++) length_q[c] <= '0;
    end else begin
      ready_q <= report_ready;
      part2_q <= report_part2;
      discard_q <= report_discard;
      taken_q <= report_taken;
      length_q <= report_length;
    end
  end

  // each class's offer is registered with the carrier whose turn it is
  wire [3:0] uci_ready = ready_q & ~part2_q & {4{host_link_up}};
  wire [3:0] part2_ready = ready_q & part2_q & {4{host_link_up}};

  logic       uci_offer;
  logic       part2_offer;
  logic       answer_offer;
  logic       event_offer;
  logic       trace_offer;
  logic [3:0] report_first;
  logic [3:1] event_first;
  logic       discard_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uci_offer <= 1'b0;
      part2_offer <= 1'b0;
      answer_offer <= 1'b0;
      event_offer <= 1'b0;
      trace_offer <= 1'b0;
      report_first <= '0;
      event_first <= '0;
      discard_before <= 1'b0;
    end else begin
      uci_offer <= |uci_ready;
      part2_offer <= |part2_ready;
      answer_offer <= read_pending && !in_read;
      event_offer <= |event_pending;
      trace_offer <= trace_ready;
      report_first <= (|uci_ready) ? first_in_turn(uci_ready, uci_turn) : first_in_turn(part2_ready, part2_turn);
      event_first <= first_in_turn(event_pending, event_turn)[3:1];
      discard_before <= |discard_q;
    end
  end

  logic        choice_valid;
  kind_t       choice_kind;
  logic [1:0]  choice_carrier;
  logic [10:0] choice_length;

  kind_t       pick_kind;
  logic [1:0]  pick_carrier;
  logic [10:0] pick_length;
  logic [7:0]  pick_message;
  logic [10:0] pick_body_before;
  logic [10:0] pick_frame_before;
  logic        pick_body_to_end;
  logic [3:0]  pick_hot;
  logic        pick_report;
  logic        pick_part2;
  logic        pick_trace;
  logic        pick_answer;
  logic        pick_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice_kind <= K_UCI;
      choice_carrier <= '0;
      choice_length <= '0;
      pick_kind <= K_UCI;
      pick_carrier <= '0;
      pick_length <= '0;
      pick_message <= '0;
      pick_body_before <= '0;
      pick_frame_before <= '0;
      pick_body_to_end <= 1'b0;
      pick_hot <= '0;
      pick_report <= 1'b0;
      pick_part2 <= 1'b0;
      pick_trace <= 1'b0;
      pick_answer <= 1'b0;
      pick_event <= 1'b0;
    end else begin
      choice_valid <= 1'b1;
      choice_carrier <= '0;
      if (uci_offer || part2_offer) begin
        choice_kind <= uci_offer ? K_UCI : K_PART2;
        choice_carrier <= carrier_of(report_first[3:1]);
        choice_length <= (length_q[0] & {11{report_first[0]}}) | (length_q[1] & {11{report_first[1]}})
                         | (length_q[2] & {11{report_first[2]}}) | (length_q[3] & {11{report_first[3]}});
      end else if (answer_offer) begin
        choice_kind <= K_ANSWER;
        choice_length <= {5'h0, read_count[2:0], 3'b000};
      end else if (event_offer) begin
        choice_kind <= K_EVENT;
        choice_carrier <= carrier_of(event_first);
        choice_length <= 11'd6;
      end else if (trace_offer) begin
        choice_kind <= K_TRACE;
        choice_carrier <= trace_carrier;
        choice_length <= trace_length;
      end else begin
        choice_valid <= 1'b0;
      end

      // Bytes 0 to 17 are the header, the body follows, and short frames are padded to 60. The
      // builder compares its position a cycle ahead, so the last body and frame positions are kept
      // less one.
      pick_kind <= choice_kind;
      pick_carrier <= choice_carrier;
      pick_length <= choice_length;
      case (choice_kind)
        K_UCI: pick_message <= MSG_UCI_REPORT;
        K_PART2: pick_message <= MSG_PART2_REPORT;
        K_ANSWER: pick_message <= MSG_REG_READ_DATA;
        K_EVENT: pick_message <= MSG_EVENT;
        default: pick_message <= MSG_TRACE;
      endcase
      pick_body_before <= choice_length + 11'd16;
      pick_frame_before <= (choice_length > 11'd42) ? choice_length + 11'd16 : 11'd58;
      pick_body_to_end <= (choice_length >= 11'd42);
      pick_hot <= 4'b0001 << choice_carrier;
      pick_report <= choice_kind == K_UCI || choice_kind == K_PART2;
      pick_part2 <= choice_kind == K_PART2;
      pick_trace <= choice_kind == K_TRACE;
      pick_answer <= choice_kind == K_ANSWER;
      pick_event <= choice_kind == K_EVENT;
    end
  end

  // Rule 1 of the report port makes every change of an offer other than a take show as a
  // withdrawal, and no choice predates a take, so the start only checks that no withdrawal
  // arrived in the cycle of the start or in the two cycles that the choice was made from.
  // The parts known a cycle ahead are registered.
  logic start_gate;
  logic discard_clear;
  logic lost_counting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_gate <= 1'b0;
      discard_clear <= 1'b0;
    end else begin
      start_gate <= choice_valid && tx_free >= 12'd1100 && !lost_counting;
      discard_clear <= !discard_before && !(|discard_q);
    end
  end

  // frame builder: header and short bodies from shift registers, report and
  // trace bodies from the byte streams, each byte chosen from registered state
  logic        tx_idle;
  logic        tx_header;
  logic        tx_body;
  logic        tx_pad;
  logic        tx_wait;
  logic        tx_end;
  logic        tx_settle;
  logic        tx_uci;
  logic        tx_trace;
  logic [1:0]  tx_carrier;
  logic [10:0] tx_position;
  logic [10:0] tx_body_before;
  logic [10:0] tx_frame_before;
  logic        at_header_end;
  logic        at_body_end;
  logic        at_frame_end;
  logic        tx_body_to_end;
  logic        tx_stream;
  logic [15:0] tx_sequence;
  logic [7:0]  header_shift [18];
  logic [7:0]  body_shift [32];
  logic [1:0]  settle;
  logic [7:0]  stream_byte [5];
  logic [7:0]  stream_q;
  logic [7:0]  stream_delay [3];
  logic [4:0]  gap_step;
  logic [15:0] lost_count [4];
  logic [15:0] lost_selected;
  logic        lost_flag;
  logic [16:0] gap_sum;
  logic [15:0] carried;
  logic        tx_has_body;
  logic [3:0]  tx_hot;
  logic        tx_report;
  logic        tx_part2;
  logic        tx_cut;
  logic        offer_lost;

  // A take answers a done that left at least three cycles before, and the offer after it shows
  // a cycle later still, so the answer is registered and still wins over a withdrawal.
  logic answered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) answered <= 1'b0;
    else answered <= |(tx_hot & taken_q);
  end
  wire tx_busy = tx_header || tx_body || tx_pad || tx_end;
  wire tx_reading = tx_header || tx_body || tx_pad;
  wire start_ready = tx_idle && start_gate;
  wire start = start_ready && (pick_report ? discard_clear && !(|discard_q) : !pick_trace || trace_ready);

  // the answer, event and trace starts need no offer of a carrier, so they are decoded without it
  assign answer_taken = start_ready && pick_answer;
  assign trace_start = start_ready && pick_trace && trace_ready;

  // a carrier's event is released in the cycle after its frame starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) event_taken <= '0;
    else event_taken <= {4{start_ready && pick_event}} & pick_hot;
  end

  // A report frame is abandoned on any withdrawal from its start until its carrier has taken it.
  // The withdrawal is acted on a cycle after the arrival registers show it, which is still
  // before a byte of the new offer would be written, and the arrival registers of the start
  // cycle were checked by the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) offer_lost <= 1'b0;
    else offer_lost <= !tx_idle && tx_report && |(tx_hot & (discard_q | ~ready_q | (part2_q ^ {4{tx_part2}})));
  end

  // the position is held at 0 while idle, so its compares can be registered a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_position <= '0;
      at_header_end <= 1'b0;
      at_body_end <= 1'b0;
      at_frame_end <= 1'b0;
    end else if (tx_idle) begin
      tx_position <= '0;
      at_header_end <= 1'b0;
      at_body_end <= 1'b0;
      at_frame_end <= 1'b0;
    end else begin
      tx_position <= tx_position + 11'd1;
      at_header_end <= tx_position == 11'd16;
      at_body_end <= tx_position == tx_body_before;
      at_frame_end <= tx_position == tx_frame_before;
    end
  end

  assign trace_done = tx_end && tx_trace && !tx_resetting;

  // A report byte comes four cycles after its index (the carrier registers the index, the buffer
  // output and the byte), enters a register here, is selected and passes three more registers,
  // so the index leads the written byte by nine cycles. Trace bytes come TRACE_BYTE_LATENCY
  // cycles after their index.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) stream_byte[c] <= report_byte[c];
    stream_byte[4] <= trace_byte;
    stream_q <= stream_byte[tx_trace ? 3'd4 : {1'b0, tx_carrier}];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_index <= '0;
      trace_index <= '0;
    end else begin
      report_index <= tx_position - 11'd8;
      trace_index <= tx_position - 11'(12 - TRACE_BYTE_LATENCY);
    end
  end

  // The reports that the carrier lost in the transmit FIFO are added into the gap flag and count
  // of its next UCI report as they pass. The delay registers give the bytes 4 and 5 of the body
  // two cycles before byte 4 is written, so the sum and its saturation are registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) gap_step <= '0;
    else if (tx_idle) gap_step <= '0;
    else gap_step <= {gap_step[3:0], tx_header && at_header_end};
  end

  always_ff @(posedge clk) begin
    if (tx_header && at_header_end) lost_selected <= lost_count[tx_carrier];
    if (gap_step[0]) lost_flag <= lost_selected != 16'd0;
    if (gap_step[2]) gap_sum <= 17'({stream_delay[0], stream_q}) + 17'(lost_selected);
    if (gap_step[3]) carried <= gap_sum[16] ? 16'hFFFF : gap_sum[15:0];

    stream_delay[0] <= stream_q;
    stream_delay[1] <= stream_delay[0];
    if (tx_uci && gap_step[1]) stream_delay[2] <= stream_delay[1] | {6'h0, lost_flag, 1'b0};
    else if (tx_uci && gap_step[3]) stream_delay[2] <= gap_sum[16] ? 8'hFF : gap_sum[15:8];
    else if (tx_uci && gap_step[4]) stream_delay[2] <= gap_sum[16] ? 8'hFF : gap_sum[7:0];
    else stream_delay[2] <= stream_delay[1];
  end

  // the frame's settings follow the choice until it starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_uci <= 1'b0;
      tx_trace <= 1'b0;
      tx_carrier <= '0;
      tx_hot <= '0;
      tx_report <= 1'b0;
      tx_part2 <= 1'b0;
      tx_body_before <= '0;
      tx_frame_before <= '0;
      tx_body_to_end <= 1'b0;
      tx_has_body <= 1'b0;
      tx_stream <= 1'b0;
    end else if (tx_idle) begin
      tx_uci <= pick_kind == K_UCI;
      tx_trace <= pick_trace;
      tx_carrier <= pick_carrier;
      tx_hot <= pick_hot;
      tx_report <= pick_report;
      tx_part2 <= pick_part2;
      tx_body_before <= pick_body_before;
      tx_frame_before <= pick_frame_before;
      tx_body_to_end <= pick_body_to_end;
      tx_has_body <= pick_length != 11'd0;
      tx_stream <= pick_report || pick_trace;
    end
  end

  // Bytes are written in every header, body and padding cycle. A byte written in the cycle of a
  // rollback lands behind the committed pointer, so only the end marker waits for the checks.
  wire tx_abandon = tx_busy && (tx_resetting || tx_cut);
  wire tx_rollback_now = (tx_reading && offer_lost && !tx_abandon) || (tx_wait && !answered && offer_lost);
  wire tx_leave = tx_abandon || (tx_reading && offer_lost);

  // frames between the builder and the pins, for the gap counts of reports sent and lost
  frame_ledger u_ledger (
    .clk, .rst_n,
    .frame_end(tx_end), .frame_cut(tx_abandon), .frame_uci(tx_uci), .frame_carrier(tx_carrier),
    .frame_gap(carried), .frame_left, .tx_resetting,
    .take(tx_wait && answered && tx_uci), .take_carrier(tx_carrier), .take_count(lost_selected),
    .lost_count, .counting(lost_counting), .report_gaps);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_wr_en <= 1'b0;
      tx_wr_data <= '0;
    end else begin
      tx_wr_en <= tx_reading || (tx_end && !tx_abandon);
      tx_wr_data <= tx_header ? {1'b0, header_shift[0]}
                  : tx_body ? {1'b0, tx_stream ? stream_delay[2] : body_shift[0]}
                  : {tx_end, 8'h00};
    end
  end

  // one-hot frame states: header, then the body or padding, then waiting for the carrier's take
  // of a report, the end marker, and four settling cycles in which the choice and the free space
  // catch up with the frame just written
  wire header_done = tx_header && at_header_end && !tx_leave;
  wire body_done = tx_body && at_body_end && !tx_leave;
  wire pad_done = tx_pad && at_frame_end && !tx_leave;
  wire frame_written = (body_done && tx_body_to_end) || pad_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_idle <= 1'b1;
      tx_header <= 1'b0;
      tx_body <= 1'b0;
      tx_pad <= 1'b0;
      tx_wait <= 1'b0;
      tx_end <= 1'b0;
      tx_settle <= 1'b0;
      settle <= '0;
    end else begin
      tx_idle <= (tx_idle && !start) || (tx_settle && settle == 2'd3);
      tx_header <= (tx_idle && start) || (tx_header && !at_header_end && !tx_leave);
      tx_body <= (header_done && tx_has_body) || (tx_body && !at_body_end && !tx_leave);
      tx_pad <= (header_done && !tx_has_body) || (body_done && !tx_body_to_end) || (tx_pad && !at_frame_end && !tx_leave);
      tx_wait <= (frame_written && tx_report) || (tx_wait && !answered && !offer_lost);
      tx_end <= (frame_written && !tx_report) || (tx_wait && answered);
      tx_settle <= tx_leave || (tx_wait && !answered && offer_lost) || tx_end || (tx_settle && settle != 2'd3);
      settle <= tx_settle ? settle + 2'd1 : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_sequence <= '0;
      tx_commit <= 1'b0;
      tx_rollback <= 1'b0;
      trace_cut <= 1'b0;
      uci_turn <= '0;
      part2_turn <= '0;
      event_turn <= '0;
      tx_cut <= 1'b0;
      report_start <= '0;
      report_done <= '0;
    end else begin
      // the transmit fifo cleared a frame cut by its reset; a report not yet taken stays offered
      // and is sent again
      trace_cut <= tx_abandon && tx_trace;
      tx_rollback <= tx_rollback_now;
      tx_commit <= tx_end && !tx_abandon;
      if (tx_end && !tx_abandon) tx_sequence <= tx_sequence + 16'd1;

      report_start <= {4{start && pick_report}} & pick_hot;
      if (start && pick_kind == K_UCI) uci_turn <= pick_carrier + 2'd1;
      if (start && pick_part2) part2_turn <= pick_carrier + 2'd1;
      if (start && pick_event) event_turn <= pick_carrier + 2'd1;

      // The frame is committed only once its carrier has taken the report. A withdrawal that
      // arrives first rolls it back, and the carrier then drops the done.
      report_done <= {4{frame_written && tx_report}} & tx_hot;
      if (tx_idle) tx_cut <= 1'b0;
      else if (tx_wait && tx_resetting) tx_cut <= 1'b1;
    end
  end

  // header and short body, loaded until a frame starts
  always_ff @(posedge clk) begin
    if (tx_idle) begin
      for (int i = 0; i < 6; i++) begin
        header_shift[i] <= host_mac_address[47 - 8 * i -: 8];
        header_shift[6 + i] <= mac_address[47 - 8 * i -: 8];
      end
      header_shift[12] <= ETHERTYPE[15:8];
      header_shift[13] <= ETHERTYPE[7:0];
      header_shift[14] <= pick_message;
      // a register answer carries its entry count in place of the carrier
      header_shift[15] <= (pick_kind == K_ANSWER) ? {5'h0, read_count[2:0]} : {6'h0, pick_carrier};
      header_shift[16] <= tx_sequence[15:8];
      header_shift[17] <= tx_sequence[7:0];
      for (int i = 0; i < 32; i++) begin
        if (pick_kind == K_EVENT) begin
          case (i)
            0: body_shift[i] <= event_code[pick_carrier];
            1: body_shift[i] <= {6'h0, pick_carrier};
            2: body_shift[i] <= {4'h0, event_reason[pick_carrier]};
            4: body_shift[i] <= event_slot[pick_carrier][15:8];
            5: body_shift[i] <= event_slot[pick_carrier][7:0];
            default: body_shift[i] <= 8'h00;
          endcase
        end else begin
          body_shift[i] <= (i[2] == 1'b0) ? ((i[1:0] == 2'd0) ? read_address[i[4:3]][15:8] :
                                             (i[1:0] == 2'd1) ? read_address[i[4:3]][7:0] : 8'h00)
                                           : read_data[i[4:3]][31 - 8 * i[1:0] -: 8];
        end
      end
    end else begin
      if (tx_header) begin
        for (int i = 0; i < 17; i++) header_shift[i] <= header_shift[i + 1];
      end
      if (tx_body) begin
        for (int i = 0; i < 31; i++) body_shift[i] <= body_shift[i + 1];
      end
    end
  end

`ifndef SYNTHESIS
  logic       armed;
  logic       lost_seen;
  logic       taken_seen;
  logic [3:0] waited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      lost_seen <= 1'b0;
      taken_seen <= 1'b0;
      waited <= '0;
    end else begin
      armed <= 1'b1;
      if (start) begin
        lost_seen <= 1'b0;
        taken_seen <= 1'b0;
      end else if ((tx_reading || (tx_wait && !taken_seen)) && tx_report) begin
        if (|(tx_hot & (discard_q | ~ready_q | (part2_q ^ {4{tx_part2}})))) lost_seen <= 1'b1;
        if (tx_wait && |(tx_hot & taken_q)) taken_seen <= 1'b1;
      end
      waited <= tx_wait ? waited + 4'd1 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (armed) begin
      assert (!(start && pick_report && length_q[pick_carrier] != pick_length))
        else $error("host_core: report frame started from a stale offer of carrier %0d", pick_carrier);
      assert (!(tx_commit && tx_report && lost_seen))
        else $error("host_core: report frame of carrier %0d committed after a withdrawal", tx_carrier);
      assert (!(tx_commit && tx_report && !taken_seen))
        else $error("host_core: report frame of carrier %0d committed before report_taken", tx_carrier);
      assert (!(|taken_q && !(tx_wait && taken_q == tx_hot)))
        else $error("host_core: report_taken %b without a done waiting", taken_q);
      assert (waited < 4'd8) else $error("host_core: no answer to report_done of carrier %0d", tx_carrier);
    end
  end
`endif

endmodule
