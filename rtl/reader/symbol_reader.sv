module symbol_reader #(
  parameter int H_LATENCY = chan_est_pkg::H_LATENCY
) (
  input  logic         clk,
  input  logic         rst_n,

  // slot queue
  input  logic         slot_valid,
  input  logic [15:0]  slot_number,
  input  logic [3:0]   slot_reason,
  input  logic         slot_comb,
  input  logic [13:0]  slot_ptrs_mask,
  input  logic [5:0]   slot_ptrs_offset,
  input  logic [1:0]   slot_ptrs_spacing,
  input  logic [279:0] slot_counts,
  output logic         slot_pop,

  // ring read port
  output logic         ring_rd_en,
  output logic [13:0]  ring_rd_addr,
  input  logic [26:0]  ring_rd_data,
  output logic [3:0]   reader_position,
  output logic         reader_active,

  // estimate port
  input  logic         est_done,
  input  logic         est_parity,
  output logic         sym_start,
  output logic         sym_parity,
  output logic [3:0]   sym_index,
  input  logic         sym_ready,
  input  logic         sym_is_dmrs,
  input  logic [15:0]  sym_phi,
  output logic         h_req,
  output logic [9:0]   h_k,
  output logic         h_nearest,
  input  logic         h_valid,
  input  logic [17:0]  h_re,
  input  logic [17:0]  h_im,
  output logic [8:0]   ref_m,
  input  logic [1:0]   ref_bits,
  output logic [1:0]   parity_in_use,

  // equalized stream
  output logic         eq_valid,
  output logic [23:0]  eq_re,
  output logic [2:0]   eq_class,
  output logic [9:0]   eq_k,
  output logic [3:0]   eq_symbol,
  output logic [15:0]  eq_slot,
  output logic         eq_symbol_start,
  output logic [9:0]   eq_count_n,
  output logic [9:0]   eq_count_m,
  output logic [23:0]  eq_noise,
  output logic         eq_noise_default,
  output logic         eq_symbol_end,
  output logic         eq_drop,
  output logic [3:0]   eq_reason,
  input  logic         dl_ready,

  // noise control, sampled once a slot
  input  logic [11:0]  noise_floor,
  input  logic [11:0]  noise_default
);

  // the buffer takes the REs read while the PT-RS phase and the noise estimate are still being
  // formed; 128 entries are what the two EBRs address anyway
  localparam int BUFFER_DEPTH = 128;
  localparam int COUNT_WIDTH = 8;

  localparam logic [1:0] ENTRY_RE    = 2'd0;
  localparam logic [1:0] ENTRY_START = 2'd1;
  localparam logic [1:0] ENTRY_END   = 2'd2;
  localparam logic [1:0] ENTRY_DROP  = 2'd3;

  // est_done names only a parity, so an announcement of the other parity retires a flag left
  // behind by a slot that was dropped after its estimates were done
  logic [1:0] est_seen;
  logic       pop_parity_clear;
  logic       pop_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_seen <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (est_done && est_parity == 1'(p)) est_seen[p] <= 1'b1;
        else if (est_done) est_seen[p] <= 1'b0;
        else if (pop_parity_clear && pop_parity == 1'(p)) est_seen[p] <= 1'b0;
      end
    end
  end

  // issue side, one-hot so that every decision below reads its state from one flip-flop
  typedef enum logic [3:0] {
    IDLE, DROP, POP_GAP, WAIT_EST, SYM_START, WAIT_READY, PTRS, RE_START, RE_ISSUE, RE_DRAIN, SYM_NEXT,
    SLOT_DRAIN, SLOT_END, EXTRA_DRAIN
  } issue_state_t;

  localparam int STATES = 14;

  logic [STATES-1:0] state;
  logic [3:0]   symbol;
  logic [13:0]  symbol_select;
  logic [9:0]   k;
  logic [4:0]   ptrs_left;
  logic         ptrs_wait;
  logic [1:0]   gap;
  logic         ready_holdoff;
  logic [13:0]  symbol_base;
  logic [19:0]  symbol_counts;
  logic [COUNT_WIDTH-1:0] buffer_issued;
  logic [COUNT_WIDTH-1:0] buffer_popped;
  logic         buffer_room;
  logic         end_pending;

  logic         tag_busy;
  logic         tag_settled;
  logic         re_push;
  logic         issue_re;
  logic         issue_ptrs;
  logic         ready_taken;
  logic         ptrs_done;
  logic         start_push;
  logic         end_push;
  logic         drop_push;
  logic         event_push;
  logic [64:0]  event_entry;
  logic         buffer_pop;

  logic         cpe_request;
  logic         cpe_ptrs;
  logic         cpe_dmrs;
  logic         cpe_extra;
  logic [15:0]  cpe_phi;
  logic         slot_begin;
  logic         extra;
  logic         slot_default;
  logic         noise_valid;
  logic         noise_pending;

  wire        slot_parity = slot_number[0];
  wire        ptrs_enabled = (slot_ptrs_spacing == 2'd1) || (slot_ptrs_spacing == 2'd2);
  logic       ptrs_listed;
  wire        symbol_ptrs = ptrs_listed && !sym_is_dmrs;
  wire        slot_has_ptrs = ptrs_enabled && slot_ptrs_mask != '0;

  // the slot's first PT-RS symbol; when it is not symbol 0 an extra pass over it before symbol 0
  // gives the estimate of the symbols before it
  function automatic logic [3:0] lowest_set(input logic [13:0] mask);
    lowest_set = 4'd0;
    for (int s = 13; s >= 0; s--) if (mask[s]) lowest_set = 4'(s);
  endfunction

  // The head's PT-RS fields come from the slot queue's distributed RAM, so what is derived from
  // them is registered every cycle. The head of a good slot is stable from the IDLE cycle that
  // sees it until its pop, and WAIT_EST, the first state that reads these, follows IDLE, so each
  // register holds the head's value whenever it is read (asserted below).
  logic [3:0] first_ptrs;
  logic       slot_extra;
  logic       head_has_ptrs;
  logic       head_ptrs_first;
  logic [9:0] ptrs_spacing;
  logic       ptrs_dense;

  // first_ptrs is read from SYM_START on, two cycles after IDLE at the earliest, so the mask is
  // registered before its encoder
  logic [13:0] head_mask;

  always_ff @(posedge clk) begin
    ptrs_spacing    <= (slot_ptrs_spacing == 2'd1) ? 10'd24 : 10'd48;
    ptrs_dense      <= slot_ptrs_spacing == 2'd1;
    head_mask       <= slot_ptrs_mask;
    first_ptrs      <= lowest_set(head_mask);
    slot_extra      <= slot_has_ptrs && !slot_ptrs_mask[0];
    head_has_ptrs   <= slot_has_ptrs;
    head_ptrs_first <= ptrs_enabled && slot_ptrs_mask[0];
  end

  // 768 times the ring position, as 3 p shifted by 8
  function automatic logic [13:0] ring_base(input logic [3:0] position);
    return {6'({1'b0, position, 1'b0} + {2'b0, position}), 8'd0};
  endfunction

  // the counts of the symbol and the PT-RS flag of the one after it come from the one-hot select in
  // two registered steps, pairs of symbols first; they follow the symbol two cycles late, which
  // the holdoff of WAIT_READY and RE_START cover
  logic [19:0] pair_counts [7];
  logic [6:0]  pair_ptrs;
  logic [19:0] counts_any;
  logic        ptrs_following;
  wire  [13:0] select_following = symbol_select << 1;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 7; j++) begin
      pair_counts[j] <= (slot_counts[40 * j +: 20] & {20{symbol_select[2 * j]}})
                        | (slot_counts[40 * j + 20 +: 20] & {20{symbol_select[2 * j + 1]}});
      pair_ptrs[j]   <= |(slot_ptrs_mask[2 * j +: 2] & select_following[2 * j +: 2]);
    end
    symbol_counts  <= {counts_any[9:0], counts_any[19:10]};
    ptrs_following <= ptrs_enabled && (pair_ptrs != '0);
  end

  always_comb begin
    counts_any = '0;
    for (int j = 0; j < 7; j++) counts_any |= pair_counts[j];
  end

  // the last PT-RS request is known in the waiting cycle before it
  logic ptrs_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ptrs_final <= 1'b0;
    else ptrs_final <= state[PTRS] && ptrs_wait && (ptrs_left == 5'd0);
  end

  // buffer events, a symbol's end goes in behind its last RE and ahead of anything else
  assign ready_taken = state[WAIT_READY] && sym_ready && !ready_holdoff;
  assign ptrs_done = ptrs_final;
  assign issue_ptrs = state[PTRS] && !ptrs_wait;
  assign issue_re = state[RE_ISSUE] && buffer_room;
  assign end_push = end_pending && buffer_room && !re_push;
  assign start_push = !end_pending && buffer_room && !extra && (ptrs_done || state[RE_START]);
  assign drop_push = state[DROP] && buffer_room && !end_pending;
  assign event_push = end_push || start_push || drop_push;

  // the entry is chosen by registered state alone, to keep it off the push decision
  always_comb begin
    if (end_pending) event_entry = {ENTRY_END, 63'd0};
    else if (state[DROP]) event_entry = {ENTRY_DROP, 43'd0, slot_reason, slot_number};
    else event_entry = {ENTRY_START, 22'd0, slot_default, symbol_counts, symbol, slot_number};
  end

  function automatic logic [STATES-1:0] go(input issue_state_t next);
    return STATES'(1) << next;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= go(IDLE);
      symbol           <= '0;
      symbol_select    <= '0;
      k                <= '0;
      ptrs_left        <= '0;
      ptrs_wait        <= 1'b0;
      gap              <= '0;
      ready_holdoff    <= 1'b0;
      end_pending      <= 1'b0;
      ptrs_listed      <= 1'b0;
      slot_pop         <= 1'b0;
      pop_parity_clear <= 1'b0;
      pop_parity       <= 1'b0;
      reader_position  <= '0;
      reader_active    <= 1'b0;
      parity_in_use    <= '0;
      sym_start        <= 1'b0;
      sym_parity       <= 1'b0;
      sym_index        <= '0;
      h_req            <= 1'b0;
      h_k              <= '0;
      h_nearest        <= 1'b0;
      cpe_request      <= 1'b0;
      cpe_ptrs         <= 1'b0;
      cpe_dmrs         <= 1'b0;
      cpe_extra        <= 1'b0;
      cpe_phi          <= '0;
      slot_begin       <= 1'b0;
      extra            <= 1'b0;
      slot_default     <= 1'b0;
    end else begin
      slot_pop         <= 1'b0;
      pop_parity_clear <= 1'b0;
      sym_start        <= 1'b0;
      h_req            <= 1'b0;
      cpe_request      <= 1'b0;
      slot_begin       <= 1'b0;
      if (end_push) end_pending <= 1'b0;

      unique case (1'b1)
        state[IDLE]: begin
          if (slot_valid) begin
            if (slot_reason != 4'd0) begin
              state <= go(DROP);
            end else begin
              reader_active   <= 1'b1;
              reader_position <= 4'd0 - {slot_number[2:0], 1'b0};
              state           <= go(WAIT_EST);
            end
          end
        end

        // a dropped slot is popped once its drop event is buffered; the head stays until it is
        // popped, so the decision of IDLE stands
        state[DROP]: begin
          if (drop_push) begin
            slot_pop         <= 1'b1;
            pop_parity_clear <= 1'b1;
            pop_parity       <= slot_parity;
            gap              <= 2'd2;
            state            <= go(POP_GAP);
          end
        end

        // the queue head moves on after the pop
        state[POP_GAP]: begin
          gap <= gap - 2'd1;
          if (gap == 2'd0) state <= go(IDLE);
        end

        // the extra pass waits until the estimate of the previous slot's last symbol has been taken,
        // because that symbol's start can still be in the buffer
        state[WAIT_EST]: begin
          if (est_seen[slot_parity] && !(slot_extra && noise_pending)) begin
            parity_in_use[slot_parity] <= 1'b1;
            slot_begin    <= 1'b1;
            slot_default  <= !head_has_ptrs;
            extra         <= slot_extra;
            symbol        <= '0;
            symbol_select <= 14'd1;
            state         <= go(SYM_START);
          end
        end

        // the ring position of symbol 0 was set at the queue head, and it stays there through the
        // extra pass, whose reads lie ahead of it in the same slot
        state[SYM_START]: begin
          sym_start       <= 1'b1;
          sym_parity      <= slot_parity;
          sym_index       <= extra ? first_ptrs : symbol;
          ptrs_listed     <= extra || head_ptrs_first;
          ready_holdoff   <= 1'b1;
          state           <= go(WAIT_READY);
        end

        // sym_ready of the previous symbol may still be high in the cycle after sym_start
        state[WAIT_READY]: begin
          ready_holdoff <= 1'b0;
          if (ready_taken) begin
            cpe_request <= 1'b1;
            cpe_ptrs    <= symbol_ptrs;
            cpe_dmrs    <= sym_is_dmrs;
            cpe_extra   <= extra;
            cpe_phi     <= sym_phi;
            ptrs_left   <= (slot_ptrs_spacing == 2'd1) ? 5'd31 : 5'd15;
            ptrs_wait   <= 1'b0;
            if (symbol_ptrs) begin
              k     <= 10'(slot_ptrs_offset);
              state <= go(PTRS);
            end else if (extra) begin
              state <= go(EXTRA_DRAIN);
            end else begin
              k     <= '0;
              state <= go(RE_START);
            end
          end
        end

        // nearest-group requests go out every second cycle
        state[PTRS]: begin
          ptrs_wait <= !ptrs_wait;
          if (issue_ptrs) begin
            h_req     <= 1'b1;
            h_k       <= k;
            h_nearest <= 1'b1;
            k         <= k + ptrs_spacing;
            ptrs_left <= ptrs_left - 5'd1;
            if (ptrs_done) begin
              k     <= '0;
              if (extra) state <= go(EXTRA_DRAIN);
              else state <= start_push ? go(RE_ISSUE) : go(RE_START);
            end
          end
        end

        state[RE_START]: begin
          if (start_push) state <= go(RE_ISSUE);
        end

        state[RE_ISSUE]: begin
          if (issue_re) begin
            h_req     <= 1'b1;
            h_k       <= k;
            h_nearest <= 1'b0;
            k         <= k + 10'd1;
            if (k == 10'd767) state <= go(RE_DRAIN);
          end
        end

        // the next symbol starts once the estimator has answered every request, the ring reads
        // and the end of the symbol may still be on their way
        state[RE_DRAIN]: begin
          if (tag_settled) begin
            end_pending <= 1'b1;
            state       <= symbol_select[13] ? go(SLOT_DRAIN) : go(SYM_NEXT);
          end
        end

        state[SYM_NEXT]: begin
          symbol          <= symbol + 4'd1;
          symbol_select   <= symbol_select << 1;
          sym_start       <= 1'b1;
          sym_index       <= symbol + 4'd1;
          reader_position <= reader_position + 4'd1;
          ptrs_listed     <= ptrs_following;
          ready_holdoff   <= 1'b1;
          state           <= go(WAIT_READY);
        end

        state[EXTRA_DRAIN]: begin
          if (tag_settled) begin
            extra <= 1'b0;
            state <= go(SYM_START);
          end
        end

        state[SLOT_DRAIN]: begin
          if (!tag_busy && !end_pending) state <= go(SLOT_END);
        end

        state[SLOT_END]: begin
          slot_pop                   <= 1'b1;
          pop_parity_clear           <= 1'b1;
          pop_parity                 <= slot_parity;
          parity_in_use[slot_parity] <= 1'b0;
          reader_active              <= 1'b0;
          gap                        <= 2'd2;
          state                      <= go(POP_GAP);
        end

        default: state <= go(IDLE);
      endcase
    end
  end

  // the base of the symbol's ring position, a cycle behind the position, which moves at least
  // two cycles ahead of the symbol's first ring read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) symbol_base <= '0;
    else symbol_base <= ring_base(reader_position + (extra ? first_ptrs : 4'd0));
  end

  // request tags, stage i is i cycles after the request
  logic [H_LATENCY:1]        tag_valid;
  logic [H_LATENCY:1]        tag_ptrs;
  logic [H_LATENCY:1]        tag_last;
  logic [H_LATENCY-3:1][9:0] tag_k;
  logic                      issue_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid  <= '0;
      tag_ptrs   <= '0;
      tag_last   <= '0;
      issue_last <= 1'b0;
    end else begin
      issue_last <= ptrs_done;
      tag_valid  <= {tag_valid[H_LATENCY-1:1], h_req};
      tag_ptrs   <= {tag_ptrs[H_LATENCY-1:1], h_nearest};
      tag_last   <= {tag_last[H_LATENCY-1:1], issue_last};
    end
  end

  always_ff @(posedge clk) begin
    tag_k[1] <= h_k;
    for (int i = 2; i <= H_LATENCY - 3; i++) tag_k[i] <= tag_k[i-1];
  end

  // the wide or of the tags is taken a cycle early, on the stages that shift into place, in two
  // halves
  localparam int TAG_HALF = H_LATENCY / 2;

  logic tags_low;
  logic tags_high_quiet;
  logic tags_high_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tags_low        <= 1'b0;
      tags_high_quiet <= 1'b0;
      tags_high_empty <= 1'b0;
    end else begin
      tags_low        <= h_req || (tag_valid[TAG_HALF-1:1] != '0);
      tags_high_quiet <= (tag_valid[H_LATENCY-2:TAG_HALF] != '0);
      tags_high_empty <= (tag_valid[H_LATENCY-1:TAG_HALF] != '0);
    end
  end

  assign tag_busy = h_req || tags_low || tags_high_empty;
  assign tag_settled = !h_req && !tags_low && !tags_high_quiet;

  // the ring read and the reference bits are requested late, so that they land with H at stage H_LATENCY;
  // the reference bits answer two cycles after their request and the ring three, and the ring
  // word takes a register of its own before any logic, so the ring is read two cycles earlier.
  // An H latency below 5 leaves no stage for that, and the ring word is then taken unregistered.
  localparam int RING_STAGE = (H_LATENCY >= 5) ? H_LATENCY - 5 : 0;

  wire [H_LATENCY:0]        stage_valid = {tag_valid, h_req};
  wire [H_LATENCY-3:0][9:0] stage_k = {tag_k, h_k};
  logic [26:0]              ring_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_rd_en   <= 1'b0;
      ring_rd_addr <= '0;
      ref_m        <= '0;
    end else begin
      ring_rd_en   <= stage_valid[RING_STAGE];
      ring_rd_addr <= symbol_base + 14'(stage_k[RING_STAGE]);
      ref_m        <= 9'((stage_k[H_LATENCY-3] - 10'(slot_comb)) >> 1);
    end
  end

  always_ff @(posedge clk) ring_word <= ring_rd_data;

  wire [26:0] aligned_ring = (H_LATENCY >= 5) ? ring_word : ring_rd_data;
  wire [1:0]  aligned_ref = ref_bits;
  wire        aligned_valid = tag_valid[H_LATENCY];
  wire        aligned_ptrs = tag_ptrs[H_LATENCY];

  // PT-RS phase
  logic               rot_valid;
  logic signed [15:0] rot_cos, rot_sin;
  logic               rot_take;
  logic [23:0]        noise_word;
  logic               noise_word_floor;

  reader_phase u_phase (
    .clk, .rst_n,
    .slot_begin, .cpe_request, .cpe_ptrs, .cpe_dmrs, .cpe_extra, .cpe_phi, .ptrs_dense,
    .sample_valid(aligned_valid && aligned_ptrs), .sample_last(tag_last[H_LATENCY]),
    .sample_y(aligned_ring[26:3]), .sample_ref(aligned_ref), .sample_h({h_re, h_im}),
    .rot_valid, .rot_cos, .rot_sin, .rot_take,
    .noise_valid, .noise_pending, .noise_word, .noise_floor(noise_word_floor));

  // symbol buffer between the reads and the equalizer
  logic        head_valid;
  logic [64:0] head_entry;

  assign re_push = aligned_valid && !aligned_ptrs;

  // buffer writes are registered once, so that the push decision does not reach the LUT RAM enables
  logic        buffer_push;
  logic [64:0] buffer_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) buffer_push <= 1'b0;
    else buffer_push <= re_push || event_push;
  end

  always_ff @(posedge clk) begin
    buffer_entry <= re_push ? {ENTRY_RE, aligned_ring, h_re, h_im} : event_entry;
  end

  reader_fifo #(.WIDTH(65), .DEPTH(BUFFER_DEPTH)) u_buffer (
    .clk, .rst_n,
    .push(buffer_push), .push_data(buffer_entry),
    .pop(buffer_pop), .head_valid, .head_data(head_entry));

  // the room flag is a cycle old, so it keeps two entries in hand for the one issue it may miss
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_issued <= '0;
      buffer_popped <= '0;
      buffer_room   <= 1'b1;
    end else begin
      if (issue_re || event_push) buffer_issued <= buffer_issued + 1'b1;
      if (buffer_pop) buffer_popped <= buffer_popped + 1'b1;
      buffer_room <= (buffer_issued - buffer_popped) < COUNT_WIDTH'(BUFFER_DEPTH - 2);
    end
  end

  // equalizer side, one-hot as well
  typedef enum logic [1:0] {OUT_IDLE, OUT_START, OUT_STREAM, OUT_DROP} out_state_t;

  logic [3:0]  out_state;
  logic        pipe_busy;
  logic [1:0]  head_type;
  logic        eq_in_valid;
  logic        eq_in_end;
  logic signed [15:0] symbol_cos, symbol_sin;
  logic        pipe_valid;
  logic        pipe_end;
  logic [23:0] eq_word;
  logic        eq_word_floor;
  logic [2:0]  pipe_class;
  logic [23:0] pipe_x;

  assign head_type = head_entry[64:63];

  always_comb begin
    buffer_pop = 1'b0;
    rot_take = 1'b0;
    eq_in_valid = 1'b0;
    eq_in_end = 1'b0;
    unique case (1'b1)
      out_state[OUT_IDLE]: if (head_valid && !pipe_busy) begin
        if (head_type == ENTRY_START && rot_valid && noise_valid) begin
          buffer_pop = 1'b1;
          rot_take = 1'b1;
        end else if (head_type == ENTRY_DROP) begin
          buffer_pop = 1'b1;
        end
      end
      out_state[OUT_STREAM]: if (head_valid) begin
        buffer_pop = 1'b1;
        eq_in_valid = (head_type == ENTRY_RE);
        eq_in_end = (head_type == ENTRY_END);
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_state  <= 4'(1) << OUT_IDLE;
      pipe_busy  <= 1'b0;
      symbol_cos <= '0;
      symbol_sin <= '0;
      eq_symbol  <= '0;
      eq_slot    <= '0;
      eq_count_n <= '0;
      eq_count_m <= '0;
      eq_reason  <= '0;
      eq_k       <= '0;
      eq_word    <= '0;
      eq_word_floor    <= 1'b0;
      eq_noise_default <= 1'b0;
    end else begin
      if (eq_in_end) pipe_busy <= 1'b1;
      else if (pipe_end) pipe_busy <= 1'b0;
      if (pipe_valid) eq_k <= eq_k + 10'd1;

      // the header follows the buffer head while nothing is in flight, so that it needs no pop decision
      if (out_state[OUT_IDLE] && !pipe_busy) begin
        symbol_cos <= rot_cos;
        symbol_sin <= rot_sin;
        eq_word    <= noise_word;
        eq_word_floor    <= noise_word_floor;
        eq_noise_default <= head_entry[40];
        eq_count_n <= head_entry[39:30];
        eq_count_m <= head_entry[29:20];
        eq_slot    <= head_entry[15:0];
        if (head_type == ENTRY_START) eq_symbol <= head_entry[19:16];
        else eq_reason <= head_entry[19:16];
      end

      unique case (1'b1)
        out_state[OUT_IDLE]: begin
          if (buffer_pop) out_state <= 4'(1) << ((head_type == ENTRY_START) ? OUT_START : OUT_DROP);
        end
        out_state[OUT_START]: begin
          eq_k <= '0;
          if (dl_ready) out_state <= 4'(1) << OUT_STREAM;
        end
        out_state[OUT_STREAM]: if (eq_in_end) out_state <= 4'(1) << OUT_IDLE;
        out_state[OUT_DROP]: if (dl_ready) out_state <= 4'(1) << OUT_IDLE;
        default: out_state <= 4'(1) << OUT_IDLE;
      endcase
    end
  end

  reader_equalizer u_equalizer (
    .clk, .rst_n,
    .in_valid(eq_in_valid), .in_end(eq_in_end), .in_class(head_entry[38:36]),
    .in_y(head_entry[62:39]), .in_h(head_entry[35:0]),
    .rot_cos(symbol_cos), .rot_sin(symbol_sin),
    .out_valid(pipe_valid), .out_end(pipe_end), .out_class(pipe_class), .out_x(pipe_x));

  // a symbol start or a drop is offered only while the link is ready, the REs behind it are not held
  assign eq_symbol_start = out_state[OUT_START] && dl_ready;
  assign eq_drop         = out_state[OUT_DROP] && dl_ready;
  assign eq_valid        = pipe_valid;
  assign eq_re           = pipe_x;
  assign eq_class        = pipe_class;
  assign eq_symbol_end   = pipe_end;

  // Floor and default are sampled in the cycle before the slot's first symbol start, as the UCI
  // demapper samples uci_scale, and held for the slot. Both words have the mantissa 2^15 + 2^11 f,
  // so an estimate, whose mantissa is at least 2^15, is below the floor exactly when its exponent
  // and mantissa bits 14 to 11 are.
  logic        slot_hold;
  logic [11:0] floor_sample;
  logic [11:0] default_sample;

  wire slot_first_start = eq_symbol_start && eq_symbol == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_hold      <= 1'b0;
      floor_sample   <= '0;
      default_sample <= '0;
    end else begin
      if (slot_first_start) slot_hold <= 1'b1;
      else if (eq_symbol_start && eq_symbol == 4'd13) slot_hold <= 1'b0;
      if (!slot_hold && !slot_first_start) begin
        floor_sample   <= noise_floor;
        default_sample <= noise_default;
      end
    end
  end

  wire [11:0] word_other = eq_noise_default ? default_sample : floor_sample;
  wire        word_below = {eq_word[23:16], eq_word[14:11]} < floor_sample;
  wire        word_taken = eq_noise_default || eq_word_floor || word_below;

  assign eq_noise = word_taken ? {word_other[11:4], 1'b1, word_other[3:0], 11'd0} : eq_word;

`ifndef SYNTHESIS
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else running <= 1'b1;
  end

  always_ff @(posedge clk) begin
    assert (!running || h_valid == tag_valid[H_LATENCY])
      else $error("symbol_reader: h_valid is not H_LATENCY cycles after h_req");
    assert (!(re_push && event_push)) else $error("symbol_reader: buffer written twice");
    assert (!(head_valid && out_state[OUT_IDLE] && (head_type == ENTRY_RE || head_type == ENTRY_END)))
      else $error("symbol_reader: RE outside a symbol");
    assert (!(est_done && parity_in_use[est_parity]))
      else $error("symbol_reader: estimates announced for a set in use");
    assert (!(state[SYM_START] || extra) || first_ptrs == lowest_set(slot_ptrs_mask))
      else $error("symbol_reader: registered PT-RS fields of the head differ from the head");
    assert (!(state[WAIT_EST] || state[SYM_START]) ||
            (slot_extra == (slot_has_ptrs && !slot_ptrs_mask[0]) &&
             head_has_ptrs == slot_has_ptrs && head_ptrs_first == (ptrs_enabled && slot_ptrs_mask[0])))
      else $error("symbol_reader: registered PT-RS fields of the head differ from the head");
    assert (!reader_active || (ptrs_dense == (slot_ptrs_spacing == 2'd1) &&
                               ptrs_spacing == ((slot_ptrs_spacing == 2'd1) ? 10'd24 : 10'd48)))
      else $error("symbol_reader: registered PT-RS fields of the head differ from the head");
  end

  initial assert (H_LATENCY >= 4) else $fatal(1, "symbol_reader: H_LATENCY below 4");
`endif

endmodule
