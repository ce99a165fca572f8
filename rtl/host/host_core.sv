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

  typedef enum logic [2:0] {S_HEADER, S_BODY, S_SKIP, S_FORWARD, S_READ} state_t;
  state_t state;

  logic [10:0] index;
  logic        address_ok;
  logic        broadcast;
  logic [15:0] ethertype;
  logic [7:0]  message;
  logic [1:0]  carrier;
  logic [7:0]  entries;
  logic [7:0]  entry_count;
  logic [5:0]  descriptor_words;
  logic [23:0] word;
  logic [5:0]  word_count;
  logic [31:0] staging [64];
  logic [5:0]  forward_index;
  logic [5:0]  forward_count;

  // register read list
  logic [15:0] read_address [4];
  logic [31:0] read_data [4];
  logic [4:0]  read_count;
  logic [4:0]  read_index;
  logic        read_pending;

  // bytes pass a register on their way from the fifo; no byte is fetched
  // behind a last byte, because the parser may leave its taking states there
  logic [8:0] rx_held;
  logic       rx_held_valid;
  wire        taking = (state == S_HEADER || state == S_BODY || state == S_SKIP);
  wire        fetch = !rx_empty && taking && !(rx_held_valid && rx_held[8]) && !rx_resetting;
  wire        byte_in = rx_held_valid && taking;
  wire [7:0]  data = rx_held[7:0];
  wire        last = rx_held[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_held <= '0;
      rx_held_valid <= 1'b0;
    end else begin
      if (fetch) rx_held <= rx_data;
      rx_held_valid <= fetch;
    end
  end

  assign rx_rd_en = fetch;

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

  wire forward_step = (state == S_FORWARD) && ready_in[carrier] && forward_recent == 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_recent <= '0;
      desc_valid <= '0;
      desc_word <= '0;
      desc_first <= 1'b0;
      desc_last <= 1'b0;
    end else begin
      forward_recent <= {forward_recent[0], forward_step};
      desc_valid <= {3'b000, forward_step} << carrier;
      desc_word <= staging[forward_index];
      desc_first <= forward_index == 6'd0;
      desc_last <= forward_index == forward_count - 6'd1;
    end
  end

  // frame builder handshakes with the parser
  logic answer_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_HEADER;
      index <= '0;
      address_ok <= 1'b1;
      broadcast <= 1'b1;
      ethertype <= '0;
      message <= '0;
      carrier <= '0;
      entries <= '0;
      entry_count <= '0;
      descriptor_words <= 6'd7;
      word <= '0;
      word_count <= '0;
      forward_index <= '0;
      forward_count <= '0;
      read_count <= '0;
      read_index <= '0;
      read_pending <= 1'b0;
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      reg_address <= '0;
      reg_write_data <= '0;
      frames_ignored <= '0;
      part2_valid <= '0;
      part2_slot <= '0;
      part2_size <= '0;
    end else begin
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      part2_valid <= '0;

      // a reset of the receive side ends the frame being parsed
      if (rx_resetting && (state == S_BODY || state == S_SKIP || (state == S_HEADER && index != 11'd0))) begin
        state <= S_HEADER;
        index <= '0;
        address_ok <= 1'b1;
        broadcast <= 1'b1;
      end else
      case (state)
        S_HEADER, S_BODY: begin
          if (byte_in) begin
            index <= index + 11'd1;
            if (last) begin
              state <= S_HEADER;
              index <= '0;
              address_ok <= 1'b1;
              broadcast <= 1'b1;
              if (state == S_HEADER) frames_ignored <= frames_ignored + 32'd1;
              else if (message == MSG_DESCRIPTOR) begin
                // padding after the 7 + E words of the descriptor is dropped
                forward_index <= '0;
                forward_count <= (word_count > descriptor_words) ? descriptor_words : word_count;
                if (word_count >= 6'd7) state <= S_FORWARD;
                else frames_ignored <= frames_ignored + 32'd1;
              end else if (message == MSG_REG_READ && read_count != 5'd0) begin
                read_index <= '0;
                state <= S_READ;
              end else if (message == MSG_PART2_REQUEST) begin
                part2_valid[carrier] <= 1'b1;
              end
            end else if (state == S_HEADER) begin
              // destination, source, type and message header
              if (index < 11'd6) begin
                if (data != mac_address[47 - 8 * index[2:0] -: 8]) address_ok <= 1'b0;
                if (data != 8'hFF) broadcast <= 1'b0;
              end
              if (index == 11'd12) ethertype[15:8] <= data;
              if (index == 11'd13) ethertype[7:0] <= data;
              if (index == 11'd14) message <= data;
              if (index == 11'd15) begin
                carrier <= data[1:0];
                entries <= data;
              end
              // the entries of a waiting register answer are kept until it is sent
              if (index == 11'd17) begin
                word_count <= '0;
                entry_count <= '0;
                if ((address_ok || broadcast) && ethertype == ETHERTYPE && !(read_pending && message == MSG_REG_READ)) begin
                  state <= S_BODY;
                  if (message == MSG_REG_READ) read_count <= '0;
                end else state <= S_SKIP;
              end
            end else begin
              // body words, most significant byte first
              word <= {word[15:0], data};
              if (message == MSG_PART2_REQUEST) begin
                if (index == 11'd18) part2_slot[15:8] <= data;
                if (index == 11'd19) part2_slot[7:0] <= data;
                if (index == 11'd20) part2_size <= data;
              end
              if (index[1:0] == 2'd1) begin
                case (message)
                  MSG_DESCRIPTOR: begin
                    if (word_count != 6'd63) begin
                      staging[word_count] <= {word[23:0], data};
                      word_count <= word_count + 6'd1;
                    end
                    if (word_count == 6'd1) descriptor_words <= 6'd7 + data[5:0];
                  end
                  // register messages carry their entry count in the carrier byte
                  MSG_REG_WRITE: begin
                    if (index[2] == 1'b1) reg_address <= word[23:8];
                    else if (entry_count != entries) begin
                      reg_write_data <= {word[23:0], data};
                      reg_write <= 1'b1;
                      entry_count <= entry_count + 8'd1;
                    end
                  end
                  MSG_REG_READ: begin
                    if (read_count != 5'd4 && 8'(read_count) != entries) begin
                      read_address[read_count[1:0]] <= word[23:8];
                      read_count <= read_count + 5'd1;
                    end
                  end
                  default: ;
                endcase
              end
            end
          end
        end

        S_SKIP: begin
          if (byte_in && last) begin
            state <= S_HEADER;
            index <= '0;
            address_ok <= 1'b1;
            broadcast <= 1'b1;
            frames_ignored <= frames_ignored + 32'd1;
          end
        end

        S_FORWARD: begin
          if (forward_step) begin
            forward_index <= forward_index + 6'd1;
            if (forward_index == forward_count - 6'd1) state <= S_HEADER;
          end
        end

        S_READ: begin
          // one read a cycle; address and strobe are registered here and the
          // register file takes three cycles, so the data arrives four cycles on
          reg_read <= (read_index < read_count);
          reg_address <= read_address[read_index[1:0]];
          read_index <= read_index + 5'd1;
          if (read_index == read_count + 5'd3) begin
            read_pending <= 1'b1;
            state <= S_HEADER;
          end
        end

        default: state <= S_HEADER;
      endcase

      if (answer_taken) read_pending <= 1'b0;
    end
  end

  // read data is taken three cycles after each strobe, in the order of the strobes
  logic [2:0] read_strobe;
  logic [1:0] read_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_strobe <= '0;
      read_fill <= '0;
    end else begin
      read_strobe <= {read_strobe[1:0], reg_read};
      if (state != S_READ) read_fill <= '0;
      else if (read_strobe[2]) read_fill <= read_fill + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_strobe[2]) read_data[read_fill] <= reg_read_data;
  end

  // slots of the descriptors sent to each carrier and not yet answered.
  // The ring answers a descriptor before it takes the first word of the
  // next, so no more than two are outstanding.
  logic [15:0] sent_slot [4][2];
  logic [1:0]  sent_count [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        sent_count[c] <= '0;
        sent_slot[c][0] <= '0;
        sent_slot[c][1] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        logic push;
        logic pop;
        push = forward_step && forward_index == 6'd0 && carrier == 2'(c);
        pop = (accept_in[c] || reject_in[c]) && sent_count[c] != 2'd0;
        if (pop) sent_slot[c][0] <= sent_slot[c][1];
        if (push) begin
          if (sent_count[c] == 2'd0 || (sent_count[c] == 2'd1 && pop)) sent_slot[c][0] <= staging[0][15:0];
          else sent_slot[c][1] <= staging[0][15:0];
        end
        if (push && !pop && sent_count[c] != 2'd2) sent_count[c] <= sent_count[c] + 2'd1;
        else if (pop && !push) sent_count[c] <= sent_count[c] - 2'd1;
      end
    end
  end

  // one event held per carrier, later ones counted as lost
  logic [3:0]  event_pending;
  logic [7:0]  event_code [4];
  logic [3:0]  event_reason [4];
  logic [15:0] event_slot [4];
  logic [3:0]  event_taken;
  logic [3:0]  events_dropped;
  logic [3:0]  events_dropped_q;

  // a reject and a refusal of one carrier in one cycle keep the reject
  always_comb begin
    events_dropped = '0;
    for (int c = 0; c < 4; c++) begin
      events_dropped = events_dropped + 4'(reject_in[c]) + 4'(refuse_in[c]);
      if ((reject_in[c] || refuse_in[c]) && !(event_pending[c] && !event_taken[c]))
        events_dropped = events_dropped - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= '0;
      events_dropped_q <= '0;
      events_lost <= '0;
      for (int c = 0; c < 4; c++) begin
        event_code[c] <= '0;
        event_reason[c] <= '0;
        event_slot[c] <= '0;
      end
    end else begin
      events_dropped_q <= events_dropped;
      events_lost <= events_lost + 32'(events_dropped_q);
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

  function automatic logic [1:0] next_in_turn(input logic [3:0] offer, input logic [1:0] turn);
    logic [1:0] pick;
    pick = turn;
    for (int step = 3; step >= 0; step--)
      if (offer[2'(32'(turn) + step)]) pick = 2'(32'(turn) + step);
    return pick;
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

  logic [3:0] uci_offer;
  logic [3:0] part2_offer;
  logic       answer_offer;
  logic [3:0] event_offer;
  logic       trace_offer;
  logic [1:0] discard_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uci_offer <= '0;
      part2_offer <= '0;
      answer_offer <= 1'b0;
      event_offer <= '0;
      trace_offer <= 1'b0;
      discard_seen <= '0;
    end else begin
      uci_offer <= ready_q & ~part2_q & {4{host_link_up}};
      part2_offer <= ready_q & part2_q & {4{host_link_up}};
      answer_offer <= read_pending && state != S_READ;
      event_offer <= event_pending;
      trace_offer <= trace_ready;
      discard_seen <= {discard_seen[0], |discard_q};
    end
  end

  logic        choice_valid;
  kind_t       choice_kind;
  logic [1:0]  choice_carrier;
  logic [10:0] choice_length;

  logic        pick_valid;
  kind_t       pick_kind;
  logic [1:0]  pick_carrier;
  logic [10:0] pick_length;
  logic [7:0]  pick_message;
  logic [10:0] pick_body_end;
  logic [10:0] pick_frame_last;
  logic        pick_body_to_end;
  logic [3:0]  pick_hot;
  logic        pick_report;
  logic        pick_part2;
  logic        pick_trace;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice_kind <= K_UCI;
      choice_carrier <= '0;
      choice_length <= '0;
      pick_valid <= 1'b0;
      pick_kind <= K_UCI;
      pick_carrier <= '0;
      pick_length <= '0;
      pick_message <= '0;
      pick_body_end <= '0;
      pick_frame_last <= '0;
      pick_body_to_end <= 1'b0;
      pick_hot <= '0;
      pick_report <= 1'b0;
      pick_part2 <= 1'b0;
      pick_trace <= 1'b0;
    end else begin
      choice_valid <= 1'b1;
      choice_carrier <= '0;
      if (|uci_offer) begin
        choice_kind <= K_UCI;
        choice_carrier <= next_in_turn(uci_offer, uci_turn);
        choice_length <= length_q[next_in_turn(uci_offer, uci_turn)];
      end else if (|part2_offer) begin
        choice_kind <= K_PART2;
        choice_carrier <= next_in_turn(part2_offer, part2_turn);
        choice_length <= length_q[next_in_turn(part2_offer, part2_turn)];
      end else if (answer_offer) begin
        choice_kind <= K_ANSWER;
        choice_length <= {5'h0, read_count[2:0], 3'b000};
      end else if (|event_offer) begin
        choice_kind <= K_EVENT;
        choice_carrier <= next_in_turn(event_offer, event_turn);
        choice_length <= 11'd6;
      end else if (trace_offer) begin
        choice_kind <= K_TRACE;
        choice_carrier <= trace_carrier;
        choice_length <= trace_length;
      end else begin
        choice_valid <= 1'b0;
      end

      // bytes 0 to 17 are the header, the body follows, and short frames are padded to 60
      pick_valid <= choice_valid;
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
      pick_body_end <= choice_length + 11'd17;
      pick_frame_last <= (choice_length > 11'd42) ? choice_length + 11'd17 : 11'd59;
      pick_body_to_end <= (choice_length >= 11'd42);
      pick_hot <= 4'b0001 << choice_carrier;
      pick_report <= choice_kind == K_UCI || choice_kind == K_PART2;
      pick_part2 <= choice_kind == K_PART2;
      pick_trace <= choice_kind == K_TRACE;
    end
  end

  // the offer is checked again as the frame starts, because the choice is
  // three cycles old; a withdrawal in those cycles holds the start until the choice has seen it
  wire [3:0] pick_offered = pick_hot & ready_q & ~discard_q & ~(part2_q ^ {4{pick_part2}});
  wire       pick_still = pick_report ? |pick_offered && discard_seen == 2'b00 : pick_trace ? trace_ready : 1'b1;

  // frame builder: header and short bodies from shift registers, report and
  // trace bodies from the byte streams, each byte chosen from registered state
  typedef enum logic [2:0] {T_IDLE, T_HEADER, T_BODY, T_PAD, T_WAIT, T_END, T_SETTLE} tx_state_t;
  tx_state_t   tx_state;
  kind_t       tx_kind;
  logic [1:0]  tx_carrier;
  logic [10:0] tx_position;
  logic [10:0] tx_body_end;
  logic [10:0] tx_frame_last;
  logic        tx_body_to_end;
  logic        tx_stream;
  logic [15:0] tx_sequence;
  logic [7:0]  header_shift [18];
  logic [7:0]  body_shift [32];
  logic [1:0]  settle;
  logic        room;
  logic [7:0]  stream_byte [5];
  logic [7:0]  stream_q;
  logic [15:0] gap_count;
  logic        tx_has_body;
  logic [3:0]  tx_hot;
  logic        tx_report;
  logic        tx_part2;
  logic        tx_cut;

  // a report frame is abandoned on any withdrawal from its start until its carrier has taken it
  wire offer_lost = tx_report && |(tx_hot & (discard_q | ~ready_q | (part2_q ^ {4{tx_part2}})));
  wire answered = |(tx_hot & taken_q);
  wire tx_busy = (tx_state == T_HEADER || tx_state == T_BODY || tx_state == T_PAD || tx_state == T_END);
  wire tx_reading = tx_state == T_HEADER || tx_state == T_BODY || tx_state == T_PAD;
  wire start = tx_state == T_IDLE && pick_valid && room && pick_still;

  assign answer_taken = start && pick_kind == K_ANSWER;
  assign trace_start = start && pick_kind == K_TRACE;

  // a carrier's event is released in the cycle after its frame starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) event_taken <= '0;
    else event_taken <= {4{start && pick_kind == K_EVENT}} & pick_hot;
  end

  assign trace_done = tx_state == T_END && tx_kind == K_TRACE && !tx_resetting;

  // A report byte comes four cycles after its index (the carrier registers the index, the buffer
  // output and the byte), enters a register here and is then selected, so the index leads the
  // written byte by six cycles. Trace bytes come TRACE_BYTE_LATENCY cycles after their index.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) stream_byte[c] <= report_byte[c];
    stream_byte[4] <= trace_byte;
    stream_q <= stream_byte[(tx_kind == K_TRACE) ? 3'd4 : {1'b0, tx_carrier}];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_index <= '0;
      trace_index <= '0;
      room <= 1'b0;
    end else begin
      report_index <= tx_position - 11'd11;
      trace_index <= tx_position - 11'(15 - TRACE_BYTE_LATENCY);
      room <= tx_free >= 12'd1100;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_state <= T_IDLE;
      tx_kind <= K_UCI;
      tx_carrier <= '0;
      tx_position <= '0;
      tx_body_end <= '0;
      tx_frame_last <= '0;
      tx_body_to_end <= 1'b0;
      tx_stream <= 1'b0;
      tx_sequence <= '0;
      tx_wr_en <= 1'b0;
      tx_wr_data <= '0;
      tx_commit <= 1'b0;
      tx_rollback <= 1'b0;
      trace_cut <= 1'b0;
      uci_turn <= '0;
      part2_turn <= '0;
      event_turn <= '0;
      report_gaps <= '0;
      gap_count <= '0;
      settle <= '0;
      tx_has_body <= 1'b0;
      tx_hot <= '0;
      tx_report <= 1'b0;
      tx_part2 <= 1'b0;
      tx_cut <= 1'b0;
      report_start <= '0;
      report_done <= '0;
    end else begin
      tx_wr_en <= 1'b0;
      tx_commit <= 1'b0;
      tx_rollback <= 1'b0;
      trace_cut <= 1'b0;
      report_start <= '0;
      report_done <= '0;
      tx_position <= tx_position + 11'd1;

      if (tx_busy && (tx_resetting || tx_cut)) begin
        // the transmit fifo cleared the frame; a report not yet taken stays offered and is sent again
        tx_state <= T_SETTLE;
        settle <= '0;
        trace_cut <= (tx_kind == K_TRACE);
      end else if (tx_reading && offer_lost) begin
        tx_rollback <= 1'b1;
        tx_state <= T_SETTLE;
        settle <= '0;
      end else
      case (tx_state)
        // the frame's settings follow the choice until it starts
        T_IDLE: begin
          tx_kind <= pick_kind;
          tx_carrier <= pick_carrier;
          tx_hot <= pick_hot;
          tx_report <= pick_report;
          tx_part2 <= pick_part2;
          tx_body_end <= pick_body_end;
          tx_frame_last <= pick_frame_last;
          tx_body_to_end <= pick_body_to_end;
          tx_has_body <= pick_length != 11'd0;
          tx_stream <= pick_report || pick_trace;
          tx_cut <= 1'b0;
          if (start) begin
            tx_state <= T_HEADER;
            tx_position <= '0;
            if (pick_report) report_start <= pick_hot;
            case (pick_kind)
              K_UCI: uci_turn <= pick_carrier + 2'd1;
              K_PART2: part2_turn <= pick_carrier + 2'd1;
              K_EVENT: event_turn <= pick_carrier + 2'd1;
              default: ;
            endcase
          end
        end

        T_HEADER: begin
          tx_wr_en <= 1'b1;
          tx_wr_data <= {1'b0, header_shift[0]};
          if (tx_position == 11'd17) tx_state <= tx_has_body ? T_BODY : T_PAD;
        end

        T_BODY: begin
          tx_wr_en <= 1'b1;
          tx_wr_data <= {1'b0, tx_stream ? stream_q : body_shift[0]};
          if (tx_kind == K_UCI && (tx_position == 11'd22 || tx_position == 11'd23))
            gap_count <= {gap_count[7:0], stream_q};
          if (tx_position == tx_body_end) begin
            if (!tx_body_to_end) tx_state <= T_PAD;
            else if (tx_report) begin
              tx_state <= T_WAIT;
              report_done <= tx_hot;
            end else tx_state <= T_END;
          end
        end

        T_PAD: begin
          tx_wr_en <= 1'b1;
          tx_wr_data <= 9'h000;
          if (tx_position == tx_frame_last) begin
            tx_state <= tx_report ? T_WAIT : T_END;
            report_done <= {4{tx_report}} & tx_hot;
          end
        end

        // The frame is committed only once its carrier has taken the report. A withdrawal that
        // arrives first rolls it back, and the carrier then drops the done.
        T_WAIT: begin
          if (tx_resetting) tx_cut <= 1'b1;
          if (answered) begin
            if (tx_kind == K_UCI) report_gaps <= report_gaps + {16'h0, gap_count};
            tx_state <= T_END;
          end else if (offer_lost) begin
            tx_rollback <= 1'b1;
            tx_state <= T_SETTLE;
            settle <= '0;
          end
        end

        T_END: begin
          tx_wr_en <= 1'b1;
          tx_wr_data <= 9'h100;
          tx_commit <= 1'b1;
          tx_sequence <= tx_sequence + 16'd1;
          tx_state <= T_SETTLE;
          settle <= '0;
        end

        // the choice and the free space catch up with the frame just written
        T_SETTLE: begin
          settle <= settle + 2'd1;
          if (settle == 2'd3) tx_state <= T_IDLE;
        end

        default: tx_state <= T_IDLE;
      endcase

    end
  end

  // header and short body, loaded until a frame starts
  always_ff @(posedge clk) begin
    if (tx_state == T_IDLE) begin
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
      if (tx_state == T_HEADER) begin
        for (int i = 0; i < 17; i++) header_shift[i] <= header_shift[i + 1];
      end
      if (tx_state == T_BODY) begin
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
      end else if ((tx_reading || (tx_state == T_WAIT && !taken_seen)) && tx_report) begin
        if (|(tx_hot & (discard_q | ~ready_q | (part2_q ^ {4{tx_part2}})))) lost_seen <= 1'b1;
        if (tx_state == T_WAIT && |(tx_hot & taken_q)) taken_seen <= 1'b1;
      end
      waited <= (tx_state == T_WAIT) ? waited + 4'd1 : '0;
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
      assert (!(|taken_q && !(tx_state == T_WAIT && taken_q == tx_hot)))
        else $error("host_core: report_taken %b without a done waiting", taken_q);
      assert (waited < 4'd8) else $error("host_core: no answer to report_done of carrier %0d", tx_carrier);
    end
  end
`endif

endmodule
