module slot_control (
  input  logic         clk,
  input  logic         rst_n,

  // classified words
  input  logic         w_re,
  input  logic [23:0]  w_data,
  input  logic [2:0]   w_class,
  input  logic         w_payload,
  input  logic         w_candidate,
  input  logic         w_first,
  input  logic         w_end,
  input  logic         w_good,
  input  logic         w_abort,
  input  logic         w_incomplete,
  input  logic         w_link,
  input  logic [15:0]  w_slot,
  input  logic [3:0]   w_symbol,
  input  logic [2:0]   w_buffer,
  input  logic [1:0]   w_dmrs_index,
  input  logic [30:0]  w_dmrs_state,
  input  logic         peek_first,
  input  logic         peek_first_early,
  input  logic         peek_first_earlier,
  input  logic [15:0]  peek_slot,
  input  logic [15:0]  peek_slot_early,
  input  logic [2:0]   peek_buffer,
  input  logic         peek_hit,
  input  logic [3:0]   peek_symbol,
  input  logic         peek_end,
  input  logic         peek_good,
  input  logic         peek_abort,
  input  logic         peek_incomplete,
  input  logic         peek_link,

  // descriptor intake
  input  logic [4:0]   alloc_pick,
  input  logic         finish,
  input  logic         finish_accept,
  input  logic [4:0]   finish_pick,
  input  logic         finish_replace,
  input  logic [2:0]   finish_replaced,
  output logic         finish_lost,
  input  logic [4:0]   lookup_match,
  input  logic [15:0]  buffer_slot [5],
  output logic [2:0]   retire_buffer,
  input  logic [15:0]  retire_slot,
  output logic [2:0]   head_buffer,
  input  logic [9:0]   head_ack_res,
  input  logic [9:0]   head_csi1_res,
  input  logic         marker_comb,
  input  logic [13:0]  marker_dmrs_mask,
  output logic [4:0]   buffer_free,
  output logic [4:0]   buffer_ready,
  output logic [4:0]   buffer_active,
  output logic         timer_running,
  output logic [15:0]  current_slot,

  // ring write port
  output logic         ring_wr_en,
  output logic [13:0]  ring_wr_addr,
  output logic [26:0]  ring_wr_data,

  // write stream
  output logic         wr_valid,
  output logic [23:0]  wr_re,
  output logic [2:0]   wr_class,
  output logic [9:0]   wr_k,
  output logic [3:0]   wr_symbol,
  output logic         wr_parity,
  output logic [1:0]   wr_dmrs_index,
  output logic [30:0]  wr_dmrs_state,
  output logic         wr_slot_start,
  output logic         wr_comb,
  output logic [13:0]  wr_dmrs_mask,
  output logic         wr_slot_abort,

  // slot queue
  output logic         slot_valid,
  output logic [15:0]  slot_number,
  output logic [3:0]   slot_reason,
  output logic [279:0] slot_counts,
  output logic [9:0]   slot_ack_res,
  output logic [9:0]   slot_csi1_res,
  input  logic         slot_pop,
  input  logic [3:0]   reader_position,
  input  logic         reader_active,

  // counters
  output logic [31:0]  slots_dropped,
  output logic [31:0]  desc_stale,
  output logic [31:0]  last_drop
);

  localparam logic [3:0] NO_DESCRIPTOR = 4'd1;
  localparam logic [3:0] MALFORMED     = 4'd2;
  localparam logic [3:0] FRAME_LOST    = 4'd3;
  localparam logic [3:0] LINK_LOST     = 4'd4;
  localparam logic [3:0] OVERRUN       = 4'd5;

  localparam int BUFFERS = 5;

  function automatic logic [3:0] ring_position(input logic [2:0] slot, input logic [3:0] symbol);
    return symbol - {slot, 1'b0};
  endfunction


  // slot timer and slot writer state. A slot start or continuation sets its flags through a
  // register of its own a cycle later, which keeps the start decision off the flags' own logic.
  logic        running_base;
  logic        provisional_base;
  logic        run_set;
  logic [15:0] cur;
  logic [15:0] cur_following;
  logic [13:0] timer_count;
  logic        half;
  logic        boundary_due;
  logic [15:0] queued_through;
  logic [15:0] queued_following;
  logic        held_base;
  logic        nd_base;
  logic        claim_set;
  logic        trial_set;
  logic [15:0] held_slot;
  logic [15:0] held_following;
  logic [2:0]  held_buffer;
  logic [3:0]  expected_symbol;
  logic        take_base;
  logic        take_set;
  logic [3:0]  frame_symbol;
  logic        frame_last;
  logic [9:0]  k;
  logic        k_open;
  logic [9:0]  count_n;
  logic [9:0]  count_m;
  logic        written_payload;
  logic        written_candidate;
  logic        outage;
  logic [BUFFERS-1:0] free_state;
  logic [BUFFERS-1:0] filling_state;
  logic [BUFFERS-1:0] ready_state;
  logic [BUFFERS-1:0] writing_state;
  logic [BUFFERS-1:0] queued_state;
  logic        missing_pending;
  logic [15:0] missing_slot;
  logic        position_unread;
  logic        pre_near_held;
  logic        pre_same_held;
  logic        pre_next_held;
  logic        pre_boundary_held;
  logic        held_push_last;
  logic        held_push_before;
  logic        pre_same_expected;
  logic        pre_same_next;
  logic        pre_start_word;
  logic        end_continue_last;
  logic        pre_held_current;
  logic        boundary_quiet;
  logic        near_early;
  logic        same_early;
  logic        adjoins_early;
  logic        boundary_early;
  logic [4:0]  claim_ready;
  logic [4:0]  claim_select;

  // end of frame outcome, registered a word ahead
  logic        end_abort;
  logic        end_bad;
  logic        end_good;
  logic        end_nodesc;
  logic        end_malformed;
  logic        end_complete;
  logic        end_continue;
  logic        end_kill;
  logic        end_fail;

  // causes of a held slot's drop, encoded into its reason a cycle later
  typedef struct packed {
    logic link;
    logic grace;
    logic overrun;
    logic bad;
    logic malformed;
    logic nodesc;
    logic first;
    logic outage;
  } causes_t;

  // events of the word, taken one cycle later for the queue and queued_through
  logic        event_held_push;
  causes_t     event_held_causes;
  logic [15:0] event_held_slot;
  logic [2:0]  event_held_buffer;
  logic        event_start;
  logic        event_start_missing;
  logic        event_start_range;
  logic        event_boundary_range;
  logic [15:0] event_slot;
  logic [15:0] event_cur;
  logic        event_link_lost;
  logic        event_queue;
  logic        event_free;
  logic        event_claim;
  logic [4:0]  event_held_hit;
  logic [4:0]  event_buffer_hit;

  // queue entries, a slot followed by a range of dropped slots up to slot + span
  typedef struct packed {
    logic [15:0] slot;
    logic [3:0]  reason;
    logic [2:0]  buffer;
    logic [15:0] span;
    logic        single;
    logic        good;
    logic        span_one;
    logic        range_link_lost;
  } entry_t;

  entry_t      queue [16];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  entry_t      head;
  logic        head_valid;
  logic        in_range;
  logic [15:0] range_slot;
  logic [15:0] range_left;
  logic        range_final;
  logic        counts_ready;
  logic        head_started;
  logic        queue_full;
  logic        head_good;
  logic        pop_now;
  logic        push_valid;
  logic [15:0] push_slot;
  logic [15:0] push_last;
  logic [3:0]  push_reason;
  logic [2:0]  push_buffer;
  logic        push_link_lost;
  logic        store_valid;
  logic [15:0] store_slot;
  logic [15:0] store_last;
  logic [15:0] store_span;
  logic [3:0]  store_reason;
  logic [2:0]  store_buffer;
  logic        store_link_lost;
  logic        store_single;
  logic        store_good;
  logic        store_span_one;

  wire running       = running_base || run_set;
  wire provisional   = provisional_base || run_set;
  wire held          = held_base || claim_set;
  wire no_descriptor = claim_set ? trial_set : nd_base;
  wire take          = take_base || take_set;

  assign queue_full = (write_pointer[3:0] == read_pointer[3:0]) && (write_pointer[4] != read_pointer[4]);
  assign head_good  = head_valid && !in_range && head.good;
  assign pop_now    = slot_pop && slot_valid;

  // word events, evaluated side by side
  wire lost_reason_link = outage;

  // a boundary waits for a word with no marker near it, and for the word after a first marker
  wire link_drop    = !w_link && held;
  wire boundary_now = boundary_due && boundary_quiet;
  wire grace_drop   = boundary_now && held && !link_drop && !pre_held_current;
  wire re_take      = w_re && take && !link_drop && !grace_drop;
  wire re_write     = re_take && k_open && !no_descriptor;
  wire overrun      = re_write && position_unread;
  wire write_now    = re_write && !overrun;

  // the end of a frame is decided while its marker is the next word. The word before an end
  // marker never holds a first marker, so take, held and no_descriptor reach the end word as they
  // are now unless this word clears them, and the frame symbol does not change.
  wire take_kept  = take && !w_end && !link_drop && !grace_drop && !overrun;
  wire ahead_take = peek_end && take_kept && (peek_link || !held);
  wire ahead_good = ahead_take && !peek_abort && peek_good;
  wire ahead_used = ahead_good && !no_descriptor && !peek_incomplete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_abort     <= 1'b0;
      end_bad       <= 1'b0;
      end_good      <= 1'b0;
      end_nodesc    <= 1'b0;
      end_malformed <= 1'b0;
      end_complete  <= 1'b0;
      end_continue  <= 1'b0;
      end_kill      <= 1'b0;
      end_fail      <= 1'b0;
    end else begin
      end_abort     <= ahead_take && peek_abort;
      end_bad       <= ahead_take && !peek_abort && !peek_good;
      end_good      <= ahead_good;
      end_nodesc    <= ahead_good && no_descriptor;
      end_malformed <= ahead_good && !no_descriptor && peek_incomplete;
      end_complete  <= ahead_used && frame_last;
      end_continue  <= ahead_used && !frame_last;
      end_kill      <= ahead_take && !(ahead_used && !frame_last);
      end_fail      <= ahead_take && !(!peek_abort && peek_good);
    end
  end

  // a marker word holds no RE, so a first marker never sees a link, grace or overrun drop
  wire       first_ok     = w_first && w_link;
  wire       held_mid     = held && !link_drop && !end_kill;
  wire       same_frame   = (end_continue || end_continue_last) ? pre_same_next : pre_same_expected;
  wire       continued    = first_ok && held_mid && same_frame;
  wire       first_drop   = first_ok && held_mid && !continued;

  // losing the first frame of the first slot stops the timer instead of queueing a drop
  wire drop_any = link_drop || grace_drop || overrun || end_abort || end_bad || end_malformed || first_drop;
  wire revert   = provisional && (end_fail || (!end_good && (link_drop || overrun || first_drop)));
  wire held_push = (drop_any && !revert) || end_complete || end_nodesc;

  wire causes_t held_causes = '{link: link_drop || end_abort, grace: grace_drop, overrun: overrun,
                                bad: end_bad, malformed: end_malformed, nodesc: end_nodesc,
                                first: first_drop, outage: outage};

  function automatic logic [3:0] reason_of(input causes_t causes);
    if (causes.link)           return LINK_LOST;
    else if (causes.grace)     return causes.outage ? LINK_LOST : FRAME_LOST;
    else if (causes.overrun)   return OVERRUN;
    else if (causes.bad)       return FRAME_LOST;
    else if (causes.malformed) return MALFORMED;
    else if (causes.nodesc)    return NO_DESCRIPTOR;
    else if (causes.first)     return causes.outage ? LINK_LOST : FRAME_LOST;
    else                       return 4'd0;
  endfunction

  // slot comparisons are made a word ahead from registered state, and queued_through follows its
  // word by a cycle. The two words before a first marker are never first markers and hold no
  // boundary, so only a held slot queued in them can move queued_through, and then to the held
  // slot.

  // the start decision sits in a marker word, which holds no RE and so no overrun or link drop.
  // A held slot is always queued by the word that starts another one, and a slot queued two words
  // before is folded into the early comparisons.
  wire        held_live     = held && !end_kill;
  wire        revert_marker = provisional && (end_fail || (held_live && !end_continue && !same_frame));
  wire        running_mid   = running && !revert_marker;
  wire        queued_moved  = held || held_push_last;
  wire        start_near    = queued_moved ? pre_near_held : near_early;
  wire        start_same    = queued_moved ? pre_same_held : same_early;
  wire        start_adjoins = queued_moved ? pre_next_held : adjoins_early;
  wire        descriptor_ok = |(claim_select & claim_ready);
  // A running timer follows a slot 1 to 8 later, within reach of the descriptors. A repeat of the
  // held or last queued slot starts nothing, so every slot number is reported once. Any other
  // slot (a radio unit restart or a jump past the descriptor window) starts the timer afresh and
  // provisionally, as after reset, so the carrier never waits for numbers it left behind. A
  // symbol 0 marker continues a held slot only before the first frame end after reset, when the
  // timer is stopped, so the test of continued is needed only then.
  wire        follows       = running_mid && start_near;
  wire        repeated      = running_mid && start_same;
  wire        start         = pre_start_word && !repeated && (running || !(held_live && same_frame));
  wire        start_claim   = start && descriptor_ok;
  wire        start_trial   = start && !descriptor_ok && !follows;
  wire        start_missing = start && !descriptor_ok && follows;
  wire        start_range   = start && follows && !start_adjoins;

  // boundary range, up to the slot that ends
  wire        boundary_held  = link_drop || grace_drop || overrun;
  wire        held_stays     = held && !boundary_held;
  wire        boundary_after = (boundary_held || held_push_last) ? pre_boundary_held : boundary_early;
  wire        boundary_range = boundary_now && !held_stays && boundary_after;

  // equality is tested apart from the sign of the difference, and the slot after each number is
  // kept beside it, so that no test waits for a carry chain and a wide zero test in turn. The
  // window of 1 to 8 slots is the one exception: its difference from the following slot is
  // below 8, and the result goes straight into a register.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] behind_held    = cur - held_slot;
  wire [15:0] behind_queued  = cur - queued_through;
  wire [15:0] gap_queued     = peek_slot - queued_following;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        current_held   = cur == held_slot;
  wire        near_queued    = gap_queued[15:3] == '0;
  wire        same_queued    = peek_slot == queued_through;
  wire        next_queued    = peek_slot == queued_following;
  wire        current_after_held   = !current_held && !behind_held[15];
  wire        current_after_queued = cur != queued_through && !behind_queued[15];

  // the comparisons with the held slot are registered from the slot of the word after the next.
  // They count only when the next word is a first marker, and then neither this word nor the one
  // before it moves the held slot.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] gap_held_early = peek_slot_early - held_following;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       same_held;
  logic       near_held;
  logic       next_held;

  always_ff @(posedge clk) begin
    same_held <= peek_slot_early == held_slot;
    next_held <= peek_slot_early == held_following;
    near_held <= gap_held_early[15:3] == '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_near_held       <= 1'b0;
      pre_same_held       <= 1'b0;
      pre_next_held       <= 1'b0;
      pre_boundary_held   <= 1'b0;
      held_push_last      <= 1'b0;
      held_push_before    <= 1'b0;
      pre_same_expected   <= 1'b0;
      pre_same_next       <= 1'b0;
      pre_start_word      <= 1'b0;
      end_continue_last   <= 1'b0;
      pre_held_current    <= 1'b0;
      boundary_quiet      <= 1'b0;
      near_early          <= 1'b0;
      same_early          <= 1'b0;
      adjoins_early       <= 1'b0;
      boundary_early      <= 1'b0;
    end else begin
      pre_near_held       <= near_held;
      pre_same_held       <= same_held;
      pre_next_held       <= next_held;
      near_early          <= held_push_last ? near_held : near_queued;
      same_early          <= held_push_last ? same_held : same_queued;
      adjoins_early       <= held_push_last ? next_held : next_queued;
      boundary_early      <= held_push_last ? current_after_held : current_after_queued;
      pre_boundary_held   <= current_after_held;
      held_push_last      <= held_push;
      held_push_before    <= held_push_last;
      pre_same_expected   <= same_held && (peek_symbol == expected_symbol);
      pre_same_next       <= same_held && (peek_symbol == frame_symbol + 4'd1);
      pre_start_word      <= peek_first && peek_link && (peek_symbol == 4'd0);
      end_continue_last   <= end_continue;
      pre_held_current    <= current_held;
      boundary_quiet      <= !peek_first && !peek_end && !peek_first_early && !peek_first_earlier && !w_first
                             && !event_start_missing;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_held_push      <= 1'b0;
      event_start          <= 1'b0;
      event_start_missing  <= 1'b0;
      event_start_range    <= 1'b0;
      event_boundary_range <= 1'b0;
      event_queue          <= 1'b0;
      event_free           <= 1'b0;
      event_claim          <= 1'b0;
    end else begin
      event_held_push      <= held_push;
      event_start          <= start;
      event_start_missing  <= start_missing;
      event_start_range    <= start_range;
      event_boundary_range <= boundary_range;
      event_queue          <= end_complete;
      event_free           <= drop_any && held && !no_descriptor;
      event_claim          <= start_claim;
    end
  end

  always_ff @(posedge clk) begin
    event_held_causes <= held_causes;
    event_held_slot   <= held_slot;
    event_held_buffer <= held_buffer;
    event_slot        <= w_slot;
    event_cur         <= cur;
    event_link_lost   <= lost_reason_link;
    for (int b = 0; b < 5; b++) begin
      event_held_hit[b]   <= held_buffer == 3'(b);
      event_buffer_hit[b] <= w_buffer == 3'(b);
    end
  end

  logic        entry_valid;
  logic [15:0] entry_slot;
  logic [15:0] entry_last;
  logic [3:0]  entry_reason;
  logic [2:0]  entry_buffer;

  always_comb begin
    entry_valid  = event_held_push || event_start_range || event_boundary_range || missing_pending;
    entry_buffer = '0;
    if (missing_pending) begin
      entry_slot   = missing_slot;
      entry_reason = NO_DESCRIPTOR;
      entry_last   = missing_slot;
    end else if (event_held_push) begin
      entry_slot   = event_held_slot;
      entry_reason = reason_of(event_held_causes);
      entry_buffer = event_held_buffer;
      entry_last   = event_start_range ? event_slot - 16'd1 : (event_boundary_range ? event_cur : event_held_slot);
    end else begin
      entry_slot   = queued_following;
      entry_reason = event_link_lost ? LINK_LOST : FRAME_LOST;
      entry_last   = event_start_range ? event_slot - 16'd1 : event_cur;
    end
  end

  // ring positions of the next marker and of the frame being written
  logic [3:0] marker_position;
  logic [3:0] write_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_position <= '0;
      write_position  <= '0;
    end else begin
      marker_position <= ring_position(peek_slot[2:0], peek_symbol);
      if (w_first) write_position <= marker_position;
    end
  end

  wire [13:0] timer_limit = half ? 14'd14062 : 14'd14061;

  wire        queued_moves = event_start || event_boundary_range || event_held_push;
  wire [15:0] queued_value = event_start_missing ? event_slot
                             : event_start ? event_slot - 16'd1
                             : event_boundary_range ? event_cur : event_held_slot;
  wire [5:0]  position_times_three = {2'b00, write_position} + {1'b0, write_position, 1'b0};

  // registers of the slot writer and timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_base     <= 1'b0;
      provisional_base <= 1'b0;
      run_set          <= 1'b0;
      cur             <= '0;
      cur_following   <= 16'd1;
      timer_count     <= '0;
      half            <= 1'b0;
      boundary_due    <= 1'b0;
      queued_through  <= '0;
      queued_following <= 16'd1;
      held_base       <= 1'b0;
      nd_base         <= 1'b0;
      claim_set       <= 1'b0;
      trial_set       <= 1'b0;
      held_slot       <= '0;
      held_following  <= 16'd1;
      held_buffer     <= '0;
      expected_symbol <= '0;
      take_base       <= 1'b0;
      take_set        <= 1'b0;
      frame_symbol    <= '0;
      frame_last      <= 1'b0;
      k               <= '0;
      k_open          <= 1'b1;
      count_n         <= '0;
      count_m         <= '0;
      outage          <= 1'b0;
      missing_pending <= 1'b0;
      missing_slot    <= '0;
    end else begin
      // a start reaches the timer a cycle later, to keep its fanout off the decision
      if (event_start) begin
        cur          <= event_slot;
        cur_following <= event_slot + 16'd1;
        timer_count  <= '0;
        half         <= 1'b0;
        boundary_due <= 1'b0;
      end else begin
        if (running) begin
          if (timer_count == timer_limit) begin
            timer_count <= '0;
            half        <= !half;
          end else begin
            timer_count <= timer_count + 14'd1;
          end
        end
        if (revert) boundary_due <= 1'b0;
        else if (running && !provisional && timer_count == timer_limit) boundary_due <= 1'b1;
        else if (boundary_now) boundary_due <= 1'b0;
        if (boundary_now) begin
          cur           <= cur_following;
          cur_following <= cur_following + 16'd1;
        end
      end

      run_set          <= start && !follows;
      running_base     <= running && !revert;
      provisional_base <= provisional && !revert && !end_good;

      // slots queued so far
      if (queued_moves) begin
        queued_through   <= queued_value;
        queued_following <= queued_value + 16'd1;
      end

      missing_pending <= event_start_missing;
      if (event_start_missing) missing_slot <= event_slot;

      // every first marker continues the held slot, starts a new one or lets it go, so the
      // frame fields load at every marker and keep their enables shallow
      claim_set <= start_claim || start_trial;
      trial_set <= start_trial;
      held_base <= held && !(drop_any || end_complete || end_nodesc);
      nd_base   <= no_descriptor && !(drop_any || end_complete || end_nodesc);
      if (w_first) begin
        held_slot   <= w_slot;
        held_following <= w_slot + 16'd1;
        held_buffer <= w_buffer;
      end

      take_set  <= continued || start_claim || start_trial;
      take_base <= take && !(w_end || link_drop || grace_drop || overrun);

      if (w_first) begin
        frame_symbol <= w_symbol;
        frame_last   <= w_symbol == 4'd13;
      end
      if (end_continue) expected_symbol <= frame_symbol + 4'd1;

      if (w_first) begin
        k       <= '0;
        k_open  <= 1'b1;
        count_n <= '0;
        count_m <= '0;
      end else begin
        if (re_take && k_open) begin
          k      <= k + 10'd1;
          k_open <= (k != 10'd767);
        end
        if (ring_wr_en && written_payload) count_n <= count_n + 10'd1;
        if (ring_wr_en && written_candidate) count_m <= count_m + 10'd1;
      end

      if (!w_link || (w_end && w_abort)) outage <= 1'b1;
      else if (event_start) outage <= 1'b0;
    end
  end

  // the unread test uses the reader position one cycle early, so a reader that moves into the
  // write position in that cycle is seen one RE late. The assertion on the EBR write is exact.
  // Every first marker loads the write position, so the test follows the marker whatever the
  // decision.
  logic [3:0] head_base;
  wire [3:0] read_offset = reader_active ? reader_position - head_base : 4'd0;
  wire       head_unread = head_good && (reader_active || !head_started);
  wire [3:0] next_position = w_first ? marker_position : write_position;
  wire [3:0] next_offset = next_position - head_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) position_unread <= 1'b0;
    else position_unread <= head_unread && next_offset >= read_offset && next_offset <= 4'd13;
  end

  // stale buffers, one buffer tested a cycle against the current slot. The slot of the buffer in
  // turn is taken a cycle ahead, which is safe because a ready buffer keeps its slot. A buffer
  // outside 0 to 8 slots ahead is either behind the timer or left from the numbering before a
  // restart.
  logic [2:0]         retire_turn;
  logic [2:0]         retire_next;
  logic [15:0]        retire_distance;
  logic [BUFFERS-1:0] retire;

  assign retire_buffer = retire_next;

  // the distance is taken from the slot number that the timer holds in the next cycle
  wire [15:0] cur_next = event_start ? event_slot : (boundary_now ? cur_following : cur);

  always_ff @(posedge clk) retire_distance <= retire_slot - cur_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_turn      <= '0;
      retire_next      <= 3'd1;
      retire           <= '0;
    end else begin
      retire_turn      <= retire_next;
      retire_next      <= (retire_next == 3'(BUFFERS - 1)) ? 3'd0 : retire_next + 3'd1;
      for (int b = 0; b < BUFFERS; b++)
        retire[b] <= running && !provisional && retire_turn == 3'(b) && buffer_ready[b]
                    && retire_distance > 16'd8;
    end
  end

  // descriptor buffers
  logic               stale_now;
  logic [BUFFERS-1:0] pop_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pop_free <= '0;
    else for (int b = 0; b < BUFFERS; b++) pop_free[b] <= pop_now && head_good && head.buffer == 3'(b);
  end

  // buffer events, one flag per buffer
  logic [BUFFERS-1:0] alloc_hit;
  logic [BUFFERS-1:0] finish_hit;
  logic [BUFFERS-1:0] claim_hit;
  logic [BUFFERS-1:0] queue_hit;
  logic [BUFFERS-1:0] free_hit;
  logic [BUFFERS-1:0] replaced_hit;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      alloc_hit[b]  = alloc_pick[b];
      finish_hit[b] = finish_pick[b];
      claim_hit[b]  = event_claim && event_buffer_hit[b];
      queue_hit[b]  = event_queue && event_held_hit[b];
      free_hit[b]   = event_free && event_held_hit[b];
    end
  end

  // the replaced buffer is named from the first word on, so its decode may run a cycle behind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) replaced_hit <= '0;
    else for (int b = 0; b < BUFFERS; b++) replaced_hit[b] <= finish_replaced == 3'(b);
  end

  // A descriptor is used only if the classifier has not yet looked up its slot. Every frame's
  // first word from the one in the cycle of the verdict on is looked up after the verdict and
  // finds the new buffer, and a verdict that comes later than a look-up rejects the descriptor
  // (reason 9). The slot of a buffer is compared from the second cycle after its allocation.
  logic [BUFFERS-1:0] looked_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) looked_up <= '0;
    else looked_up <= ~alloc_pick & (looked_up | lookup_match);
  end

  wire seen_before = |(finish_pick & (looked_up | lookup_match));

  // An accepted replacement takes over from the buffer it replaces in one cycle, unless the slot
  // writer claimed that buffer. A claim follows the look-up of its slot, which already rejects the
  // replacement, so the state worked out a cycle ahead is the state that the hand-over meets.
  logic target_ok;

  wire [BUFFERS-1:0] ready_kept = ready_state & ~alloc_hit & ~claim_hit & ~queue_hit & ~free_hit & ~pop_free
                                  & ~retire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) target_ok <= 1'b0;
    else target_ok <= |(ready_kept & replaced_hit);
  end

  wire replacing_now = finish && finish_accept && finish_replace;

  assign finish_lost = finish && finish_accept && (finish_replace && !target_ok || seen_before);

  wire swap = replacing_now && !finish_lost;

  // next state, one-hot per buffer
  logic [BUFFERS-1:0] free_next;
  logic [BUFFERS-1:0] filling_next;
  logic [BUFFERS-1:0] ready_next;
  logic [BUFFERS-1:0] writing_next;
  logic [BUFFERS-1:0] queued_next;
  logic [BUFFERS-1:0] stale_hit;
  logic               stale_next;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      logic other;
      other = swap && replaced_hit[b] || claim_hit[b] || queue_hit[b] || free_hit[b] || pop_free[b]
              || retire[b] && ready_state[b];
      stale_hit[b]    = !alloc_hit[b] && !finish_hit[b] && !(swap && replaced_hit[b]) && !claim_hit[b]
                        && !queue_hit[b] && !free_hit[b] && !pop_free[b] && retire[b] && ready_state[b];
      filling_next[b] = alloc_hit[b] || !finish_hit[b] && !other && filling_state[b];
      ready_next[b]   = !alloc_hit[b] && (finish_hit[b] ? finish_accept && !finish_lost
                                                        : !other && ready_state[b]);
      writing_next[b] = !alloc_hit[b] && !finish_hit[b] && !(swap && replaced_hit[b])
                        && (claim_hit[b] || !queue_hit[b] && !free_hit[b] && !pop_free[b] && writing_state[b]);
      queued_next[b]  = !alloc_hit[b] && !finish_hit[b] && !(swap && replaced_hit[b]) && !claim_hit[b]
                        && (queue_hit[b] || !free_hit[b] && !pop_free[b] && queued_state[b]);
      free_next[b]    = !alloc_hit[b] && (finish_hit[b] ? !(finish_accept && !finish_lost)
                                        : swap && replaced_hit[b] || !claim_hit[b] && !queue_hit[b]
                                          && (free_hit[b] || pop_free[b] || retire[b] && ready_state[b]
                                              || free_state[b]));
    end
    stale_next = |stale_hit;
  end

  // the buffer of the next word is checked a cycle ahead against the next buffer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_state    <= '1;
      filling_state <= '0;
      ready_state   <= '0;
      writing_state <= '0;
      queued_state  <= '0;
      stale_now     <= 1'b0;
      claim_ready   <= '0;
      claim_select  <= '0;
    end else begin
      free_state    <= free_next;
      filling_state <= filling_next;
      ready_state   <= ready_next;
      writing_state <= writing_next;
      queued_state  <= queued_next;
      stale_now     <= stale_next;
      claim_ready   <= ready_next;
      for (int b = 0; b < BUFFERS; b++) claim_select[b] <= peek_hit && peek_buffer == 3'(b);
    end
  end

  assign buffer_free   = free_state;
  assign buffer_ready  = ready_state & ~claim_hit;
  // the classifier sees a hand-over in the cycle that it is made
  assign buffer_active = (ready_state | writing_state) & ~({BUFFERS{swap}} & replaced_hit)
                         | finish_pick & {BUFFERS{finish && finish_accept && !finish_lost}};

  assign timer_running = running;
  assign current_slot  = cur;

  // ring write and write stream, one register stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_wr_en    <= 1'b0;
      wr_valid      <= 1'b0;
      wr_slot_start <= 1'b0;
      wr_slot_abort <= 1'b0;
      wr_comb       <= 1'b0;
      wr_dmrs_mask  <= '0;
      wr_parity     <= 1'b0;
    end else begin
      ring_wr_en    <= write_now;
      wr_valid      <= write_now;
      wr_slot_start <= start_claim;
      wr_slot_abort <= drop_any && held && !no_descriptor;
      // a first marker that does not start or continue the slot ends it, so the fields may
      // follow every marker
      if (w_first && w_link) begin
        wr_comb      <= marker_comb;
        wr_dmrs_mask <= marker_dmrs_mask;
        wr_parity    <= w_slot[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_wr_addr  <= {position_times_three + 6'(k[9:8]), k[7:0]};
    ring_wr_data  <= {w_data, w_class};
    written_payload   <= w_payload;
    written_candidate <= w_candidate;
    wr_re         <= w_data;
    wr_class      <= w_class;
    wr_k          <= k;
    wr_symbol     <= frame_symbol;
    wr_dmrs_index <= w_dmrs_index;
    wr_dmrs_state <= w_dmrs_state;
  end

  // symbol counts, one 20-bit word per buffer and symbol. The counters follow the registered ring
  // write a cycle behind, so the word before an end marker is added as the counts are stored.
  wire [9:0] count_n_now = count_n + 10'(ring_wr_en && written_payload);
  wire [9:0] count_m_now = count_m + 10'(ring_wr_en && written_candidate);

  (* no_rw_check, ram_style = "block" *) logic [19:0] counts_memory [128];
  logic [6:0]  counts_rd_addr;
  logic [19:0] counts_read;
  logic [19:0] counts_rd_data;

  always_ff @(posedge clk) begin
    if (end_complete || end_continue) counts_memory[{held_buffer, frame_symbol}] <= {count_m_now, count_n_now};
    counts_read    <= counts_memory[counts_rd_addr];
    counts_rd_data <= counts_read;
  end

  // queue, written three cycles after the word with the span of its range worked out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid  <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      push_valid  <= entry_valid;
      store_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_slot       <= entry_slot;
    push_last       <= entry_last;
    push_reason     <= entry_reason;
    push_buffer     <= entry_buffer;
    push_link_lost  <= event_link_lost;
    store_slot      <= push_slot;
    store_last      <= push_last;
    store_span      <= push_last - push_slot;
    store_single    <= push_last == push_slot;
    store_good      <= push_reason == 4'd0;
    store_span_one  <= push_last == push_slot + 16'd1;
    store_reason    <= push_reason;
    store_buffer    <= push_buffer;
    store_link_lost <= push_link_lost;
  end

  always_ff @(posedge clk) begin
    if (store_valid)
      queue[write_pointer[3:0]] <= '{slot: store_slot, reason: store_reason, buffer: store_buffer, span: store_span,
                                     single: store_single, good: store_good, span_one: store_span_one,
                                     range_link_lost: store_link_lost};
  end

  // the head of the queue is a register loaded from the queue, so that the pop logic and the
  // reader see only registered fields.
  wire head_done = pop_now && (in_range ? range_final : head.single);
  wire head_load = (!head_valid || head_done) && (write_pointer != read_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      head_valid    <= 1'b0;
      head          <= '0;
      head_base     <= '0;
      in_range      <= 1'b0;
      range_slot    <= '0;
      range_left    <= '0;
      range_final   <= 1'b0;
    end else begin
      if (store_valid) write_pointer <= write_pointer + 5'd1;
      if (head_load) begin
        head         <= queue[read_pointer[3:0]];
        head_base    <= ring_position(queue[read_pointer[3:0]].slot[2:0], 4'd0);
        read_pointer <= read_pointer + 5'd1;
        head_valid   <= 1'b1;
      end else if (head_done) begin
        head_valid   <= 1'b0;
      end
      if (pop_now) begin
        if (!in_range) begin
          if (!head.single) begin
            in_range    <= 1'b1;
            range_slot  <= head.slot + 16'd1;
            range_left  <= head.span - 16'd1;
            range_final <= head.span_one;
          end
        end else if (range_final) begin
          in_range    <= 1'b0;
        end else begin
          range_slot  <= range_slot + 16'd1;
          range_left  <= range_left - 16'd1;
          range_final <= (range_left == 16'd1);
        end
      end
    end
  end

  // counts of the head slot, loaded when a good slot reaches the head and shifted in from the top
  logic       loading;
  logic [3:0] load_symbol;
  logic [4:0] load_count;

  assign counts_rd_addr = {head.buffer, load_symbol};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading      <= 1'b0;
      load_symbol  <= '0;
      load_count   <= '0;
      counts_ready <= 1'b0;
      head_started <= 1'b0;
    end else begin
      if (pop_now) head_started <= 1'b0;
      else if (head_good && reader_active) head_started <= 1'b1;

      // a good head is popped only with its counts ready, so never while they load
      if (pop_now && head_good) counts_ready <= 1'b0;
      else if (loading && load_count == 5'd15) counts_ready <= 1'b1;

      if (head_good && !counts_ready && !loading) begin
        loading     <= 1'b1;
        load_symbol <= '0;
        load_count  <= '0;
      end else if (loading) begin
        if (load_symbol != 4'd13) load_symbol <= load_symbol + 4'd1;
        load_count <= load_count + 5'd1;
        if (load_count == 5'd15) loading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loading && load_count >= 5'd2) slot_counts <= {counts_rd_data, slot_counts[279:20]};
  end

  // head of the queue, the UCI sizes zero for a dropped slot
  assign slot_valid        = head_valid && (!head_good || counts_ready);
  assign slot_number       = in_range ? range_slot : head.slot;
  assign slot_reason       = in_range ? (head.range_link_lost ? LINK_LOST : FRAME_LOST) : head.reason;
  assign head_buffer   = head.buffer;
  assign slot_ack_res  = head_good ? head_ack_res : '0;
  assign slot_csi1_res = head_good ? head_csi1_res : '0;

  // counters, from the entry written to the queue
  logic [15:0] dropped_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_now   <= '0;
      slots_dropped <= '0;
      desc_stale    <= '0;
      last_drop     <= '0;
    end else begin
      dropped_now   <= store_valid ? store_span + ((store_reason != 4'd0) ? 16'd1 : 16'd0) : 16'd0;
      slots_dropped <= slots_dropped + 32'(dropped_now);
      desc_stale    <= desc_stale + 32'(stale_now);
      if (store_valid && !store_single)
        last_drop <= {store_last, 12'd0, store_link_lost ? LINK_LOST : FRAME_LOST};
      else if (store_valid && store_reason != 4'd0)
        last_drop <= {store_slot, 12'd0, store_reason};
    end
  end

`ifndef SYNTHESIS
  logic allow_overrun;
  logic checking;
  initial allow_overrun = $test$plusargs("ring_overrun_allowed");

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) checking <= 1'b0;
    else checking <= 1'b1;
  end

  // symbol counts counted in the word itself
  logic [9:0] reference_n;
  logic [9:0] reference_m;

  always_ff @(posedge clk) begin
    if (w_first) begin
      reference_n <= '0;
      reference_m <= '0;
    end else begin
      if (write_now && w_payload) reference_n <= reference_n + 10'd1;
      if (write_now && w_candidate) reference_m <= reference_m + 10'd1;
    end
  end

  // queue entries written since the reset
  logic [15:0] queue_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_written <= '0;
    end else begin
      assert (!head_load || queue_written[read_pointer[3:0]])
        else $error("queue entry %0d read before it was written since the reset", read_pointer[3:0]);
      if (store_valid) queue_written[write_pointer[3:0]] <= 1'b1;
    end
  end

  // the outcomes registered a word ahead against the same outcomes from the word itself
  wire end_take_now = w_end && take && !link_drop;
  wire end_good_now = end_take_now && !w_abort && w_good;
  wire end_used_now = end_good_now && !no_descriptor && !w_incomplete;
  wire [3:0] symbol_now = (end_continue || end_continue_last) ? frame_symbol + 4'd1 : expected_symbol;
  wire same_frame_now = w_slot == held_slot && w_symbol == symbol_now;
  wire revert_now = provisional && !end_good && (link_drop || end_abort || end_bad || first_drop);
  wire [15:0] reference_now = (held || held_push_last || held_push_before) ? held_slot : queued_through;
  wire [15:0] ahead_now = w_slot - reference_now;
  wire near_now = ahead_now >= 16'd1 && ahead_now <= 16'd8;
  wire repeated_now = running && !revert_now && w_slot == reference_now;
  wire start_now = first_ok && w_symbol == 4'd0 && !repeated_now && (running || !continued);
  wire follows_now = running && !revert_now && near_now;
  wire boundary_allowed = !w_first && !w_end && !missing_pending && !peek_first && !peek_first_early
                          && !event_start;

  logic [15:0] retire_slot_seen;

  always_ff @(posedge clk) retire_slot_seen <= retire_slot;

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (end_abort == (end_take_now && w_abort) && end_bad == (end_take_now && !w_abort && !w_good)
              && end_good == end_good_now && end_nodesc == (end_good_now && no_descriptor)
              && end_malformed == (end_good_now && !no_descriptor && w_incomplete)
              && end_complete == (end_used_now && frame_symbol == 4'd13)
              && end_continue == (end_used_now && frame_symbol != 4'd13)
              && end_kill == (end_take_now && !end_continue))
        else $error("end of frame decided ahead differs from the end word");
      assert (end_fail == (end_abort || end_bad)) else $error("end failure flag");
      assert (!w_first || same_frame == same_frame_now) else $error("frame continuation decided ahead differs");
      assert (start == start_now) else $error("slot start differs from its word");
      assert (!start || follows == follows_now) else $error("timer follow decided ahead differs");
      assert (!(start && continued)) else $error("a marker both starts and continues a slot");
      assert (!boundary_now || boundary_allowed) else $error("boundary next to a marker");
      assert (!start_claim || ready_state[w_buffer]) else $error("claim of buffer %0d, not ready", w_buffer);
      assert (!(end_complete || end_continue) || {count_m_now, count_n_now} == {reference_m, reference_n})
        else $error("symbol counts %0d and %0d, counted in the word %0d and %0d", count_n_now, count_m_now,
                    reference_n, reference_m);
      assert (!(pop_now && head_good && (loading || !counts_ready)))
        else $error("good head popped while its counts load");
      assert (head_base == ring_position(head.slot[2:0], 4'd0) && frame_last == (frame_symbol == 4'd13))
        else $error("registered head base or last symbol flag differs");
      assert (queued_following == queued_through + 16'd1 && held_following == held_slot + 16'd1
              && cur_following == cur + 16'd1)
        else $error("slot after the queued, held or current slot differs");
      assert (retire_distance == retire_slot_seen - cur) else $error("retire distance differs");
      assert (!peek_first || same_held == (peek_slot == held_slot)
              && next_held == (peek_slot == held_following)
              && near_held == (16'(peek_slot - held_slot) >= 16'd1 && 16'(peek_slot - held_slot) <= 16'd8))
        else $error("held slot comparisons made ahead differ");
      assert (!finish || target_ok == ready_state[finish_replaced])
        else $error("hand-over state of buffer %0d worked out ahead differs", finish_replaced);
      assert (!(swap && |(claim_hit & replaced_hit)))
        else $error("buffer %0d handed over as it is claimed", finish_replaced);
      assert (!overrun || allow_overrun)
        else $error("ring write to position %0d overtakes the reader", write_position);
      assert (!(ring_wr_en && reader_active && ring_wr_addr / 14'd768 == 14'(reader_position)) || allow_overrun)
        else $error("ring write lands in position %0d while it is read", reader_position);
      assert (!(store_valid && queue_full)) else $error("slot queue overflow");
      assert (!(missing_pending && (event_held_push || event_start_range || event_boundary_range)))
        else $error("two queue entries in one cycle");
      assert (!(start_range && boundary_range)) else $error("two ranges in one cycle");
      for (int a = 0; a < BUFFERS; a++)
        for (int b = a + 1; b < BUFFERS; b++)
          assert (!(buffer_active[a] && buffer_active[b] && buffer_slot[a] == buffer_slot[b]))
            else $error("buffers %0d and %0d both hold slot %0d", a, b, buffer_slot[a]);
    end
  end
`endif

endmodule
