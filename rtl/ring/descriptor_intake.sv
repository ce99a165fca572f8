module descriptor_intake #(
  parameter logic [1:0] CARRIER = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  // host port
  input  logic        desc_valid,
  input  logic [31:0] desc_word,
  input  logic        desc_first,
  input  logic        desc_last,
  output logic        desc_ready,
  output logic        desc_accept,
  output logic        desc_reject,
  output logic [3:0]  desc_reason,

  // slot timer
  input  logic        timer_running,
  input  logic [15:0] current_slot,

  // buffer states, from the slot control
  input  logic [4:0]  buffer_free,
  input  logic [4:0]  buffer_ready,
  output logic [4:0]  alloc_pick,
  output logic        finish,
  output logic        finish_accept,
  output logic [4:0]  finish_pick,
  output logic        finish_replace,
  output logic [2:0]  finish_replaced,
  input  logic        finish_lost,

  // slot of every buffer, and the decoded fields of the buffers that three readers select
  output logic [15:0] buffer_slot [5],
  input  logic [2:0]  retire_buffer,
  output logic [15:0] retire_slot,
  input  logic [2:0]  head_buffer,
  output logic [3:0]  head_first_symbol,
  output logic [3:0]  head_num_symbols,
  output logic [13:0] head_dmrs_mask,
  output logic        head_comb,
  output logic        head_data_on_dmrs,
  output logic [1:0]  head_modulation,
  output logic [13:0] head_ptrs_mask,
  output logic [5:0]  head_ptrs_offset,
  output logic [1:0]  head_ptrs_spacing,
  output logic [9:0]  head_ack_res,
  output logic [9:0]  head_csi1_res,
  input  logic [2:0]  marker_buffer,
  output logic        marker_comb,
  output logic [13:0] marker_dmrs_mask,
  output logic        marker_dmrs_boost,

  // run table read port, data two cycles after the address
  input  logic [9:0]  table_rd_addr,
  output logic [30:0] table_rd_data
);

  localparam logic [3:0] BAD_SYMBOLS        = 4'd1;
  localparam logic [3:0] BAD_DMRS           = 4'd2;
  localparam logic [3:0] BAD_PTRS_MASK      = 4'd3;
  localparam logic [3:0] BAD_PTRS_OFFSET    = 4'd4;
  localparam logic [3:0] BAD_RUN            = 4'd5;
  localparam logic [3:0] DUPLICATE_RUN      = 4'd6;
  localparam logic [3:0] TOO_MANY_SOFT_BITS = 4'd7;
  localparam logic [3:0] WRONG_CARRIER      = 4'd8;
  localparam logic [3:0] SLOT_OUT_OF_WINDOW = 4'd9;
  localparam logic [3:0] BAD_LENGTH         = 4'd10;
  localparam logic [3:0] NO_BUFFER          = 4'd11;
  localparam int BUFFERS = 5;

  typedef enum logic [1:0] {IDLE, RECEIVE, PRESENCE, VERDICT} state_t;

  state_t      state;
  logic [6:0]  word_index;
  logic        at_w1;
  logic        at_w2;
  logic        at_states;
  logic        at_runs;
  logic        runs_done;
  logic [9:1]  fail_pending;
  logic [2:0]  buffer;
  logic [4:0]  buffer_pick;
  logic        has_buffer;
  logic        replacing;
  logic [2:0]  replaced;
  logic [5:0]  run_count;
  logic [13:0] pusch_mask;
  logic [13:0] dmrs_mask;
  logic [1:0]  modulation;
  logic        length_bad;
  logic [9:1]  fail;
  logic [10:0] control_sum;
  logic [11:0] total_sum;
  logic [3:0]  part2_written;
  logic        part2_over;
  logic [9:0]  ack_sum;
  logic [9:0]  csi1_sum;
  logic        comb;
  logic        data_on_dmrs;
  logic [13:0] ptrs_mask;
  logic [5:0]  ptrs_offset;
  logic [1:0]  ptrs_spacing;
  logic [2:0]  dmrs_before;
  logic [15:0] slot_value;
  logic [15:0] occupied_valid;
  logic [3:0]  presence_symbol;

  // the run table holds per buffer and symbol the six run words and a symbol row, and the DM-RS
  // states in row 15
  (* no_rw_check, ram_style = "block" *) logic [30:0] run_table [1024];
  logic        table_wr_en;
  logic [9:0]  table_wr_addr;
  logic [30:0] table_wr_data;
  logic [30:0] table_read;

  always_ff @(posedge clk) begin
    if (table_wr_en) run_table[table_wr_addr] <= table_wr_data;
    table_read    <= run_table[table_rd_addr];
    table_rd_data <= table_read;
  end

  // words wait a cycle in an input register, with the slot of a first word already compared with
  // every ready buffer and the fields of a W1 or run word decoded. A word that ends a descriptor
  // holds the next one back until it is handled.
  wire take = desc_valid && desc_ready;

  // The word registers load on a take of their own, from kept copies of the ready registers and
  // without the reset term of desc_ready, so that the reset net and the take decision stay off
  // their wide enable. It differs from take only in reset, while word_valid is held low.
  logic ready_any_copy;
  logic ready_later_copy;

  wire take_word = desc_valid && (ready_any_copy || ready_later_copy && !desc_first);

  logic        word_valid;
  logic [31:0] word;
  logic        word_first;
  logic        word_last;
  logic [4:0]  word_target;
  logic [4:0]  word_target_low;
  logic [4:0]  word_target_high;
  logic [13:0] word_pusch;
  logic [5:0]  word_type;
  logic        word_listed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) word_valid <= 1'b0;
    else word_valid <= take;
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      word       <= desc_word;
      word_first <= desc_first;
      word_last  <= desc_last;
      // the slot compare in two halves, joined where it is used
      for (int b = 0; b < BUFFERS; b++) begin
        word_target_low[b]  <= buffer_ready[b] && buffer_slot[b][7:0] == desc_word[7:0];
        word_target_high[b] <= buffer_slot[b][15:8] == desc_word[15:8];
      end
      word_type   <= 6'(7'd1 << ((desc_word[31:30] == 2'd2) ? 3'd2 + 3'(desc_word[29:28])
                                                              : 3'(desc_word[31:30])));
      word_listed <= desc_word[31:30] != 2'd3 && desc_word[27:24] < 4'd14;
      for (int s = 0; s < 14; s++)
        word_pusch[s] <= 5'(s) >= 5'(desc_word[31:28]) && 5'(s) < 5'(desc_word[31:28]) + 5'(desc_word[27:24]);
    end
  end

  assign word_target = word_target_low & word_target_high;

  // the buffer to be replaced, for the hand-over in the slot control
  assign finish_replaced = replaced;

  // a new descriptor cut into an open one closes the open one first
  wire opening = word_valid && word_first && !word_last;
  wire closing = word_valid && word_last;

  // the ready is registered for any word and for a word that is not a first word, from the next
  // state, so that it reaches the register slice in front through one LUT
  logic ready_any;
  logic ready_later;

  wire idle_next    = state == IDLE && !(word_valid && word_first) || state == VERDICT;
  wire receive_next = state == IDLE && opening
                      || state == RECEIVE && !(!word_valid && desc_valid && desc_first) && !closing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_any   <= 1'b1;
      ready_later <= 1'b0;
    end else begin
      ready_any   <= !(take && desc_last) && idle_next && !(take && desc_first);
      ready_later <= !(take && desc_last) && (receive_next || take && desc_first);
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_any_copy   <= 1'b1;
      ready_later_copy <= 1'b0;
    end else begin
      ready_any_copy   <= !(take && desc_last) && idle_next && !(take && desc_first);
      ready_later_copy <= !(take && desc_last) && (receive_next || take && desc_first);
    end
  end

  assign desc_ready = rst_n && (ready_any || ready_later && !desc_first);

  // word fields
  wire [1:0]  w0_carrier   = word[31:30];
  wire [15:0] w0_slot      = word[15:0];
  wire [3:0]  w1_first     = word[31:28];
  wire [3:0]  w1_length    = word[27:24];
  wire [13:0] w1_dmrs      = word[23:10];
  wire [5:0]  w1_runs      = word[5:0];
  wire [13:0] w2_ptrs_mask = word[31:18];
  wire [5:0]  w2_offset    = word[17:12];
  wire [1:0]  w2_spacing   = word[11:10];
  wire        w2_dmrs_boost = word[9];
  wire [1:0]  run_class    = word[31:30];
  wire [1:0]  run_size     = word[29:28];
  wire [3:0]  run_symbol   = word[27:24];
  wire [9:0]  run_spacing  = word[23:14];
  wire [9:0]  run_number   = word[13:4];
  wire [3:0]  run_offset   = word[3:0];

  // a descriptor is always received into a free buffer, so a rejected replacement leaves the
  // descriptor it would have replaced untouched. Four buffers hold accepted descriptors at most, and
  // the fifth is the spare that a replacement fills.
  // the buffer states are taken a cycle old. A buffer freed in that cycle is only chosen later,
  // and a replacement target claimed in that cycle is caught at the hand-over. A free buffer
  // stays free until this intake allocates it, so its slot number may be written before the
  // verdict on room.
  logic       room_seen;
  logic       free_found;
  logic [2:0] free_buffer;
  logic [4:0] free_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_seen   <= 1'b0;
      free_found  <= 1'b0;
      free_buffer <= '0;
      free_pick   <= '0;
    end else begin
      room_seen   <= 3'(buffer_free[0]) + 3'(buffer_free[1]) + 3'(buffer_free[2]) + 3'(buffer_free[3])
                     + 3'(buffer_free[4]) >= 3'd2;
      free_found  <= |buffer_free;
      free_buffer <= '0;
      free_pick   <= '0;
      for (int b = BUFFERS - 1; b >= 0; b--) begin
        if (buffer_free[b]) begin
          free_buffer <= 3'(b);
          free_pick   <= 5'(1) << b;
        end
      end
    end
  end

  logic       target_found;
  logic [2:0] target_buffer;

  always_comb begin
    target_found = 1'b0;
    target_buffer = 3'd0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (word_target[b]) begin
        target_found = 1'b1;
        target_buffer = 3'(b);
      end
    end
  end

  wire choice_valid = free_found && (target_found || room_seen);

  // checks of W1, made a cycle after the word from the masks it left. The PUSCH symbols of a W1
  // are decoded as the word is taken.
  wire  [13:0] w1_pusch = word_pusch;
  logic [2:0]  dmrs_count;
  logic        w1_checking;
  logic        w1_no_symbols;
  logic [4:0]  w1_end_seen;

  wire [4:0] w1_end = 5'(w1_first) + 5'(w1_length);

  always_comb begin
    dmrs_count = '0;
    for (int s = 0; s < 14; s++) dmrs_count += 3'(dmrs_mask[s]);
  end

  wire w1_bad_symbols = w1_no_symbols || (w1_end_seen > 5'd14);
  wire w1_bad_dmrs    = (dmrs_count == 3'd0) || (dmrs_count > 3'd4) || ((dmrs_mask & ~pusch_mask) != 0);

  // checks of W2
  wire [5:0] ptrs_step = (w2_spacing == 2'd1) ? 6'd24 : 6'd48;
  wire w2_bad_mask = (w2_spacing == 2'd3) || ((w2_ptrs_mask & ~pusch_mask) != 0)
                     || ((w2_ptrs_mask & dmrs_mask) != 0) || (w2_spacing == 2'd0 && w2_ptrs_mask != 0);
  wire w2_bad_offset = (w2_spacing != 2'd0) && (w2_offset >= ptrs_step || w2_offset[0] != comb);

  // run checks
  wire [2:0] run_type = (run_class == 2'd2) ? 3'd2 + 3'(run_size) : 3'(run_class);
  wire run_symbol_ok  = (run_symbol < 4'd14) && pusch_mask[run_symbol] && !dmrs_mask[run_symbol];
  wire run_bad = (run_class == 2'd3) || !run_symbol_ok || (run_spacing == 10'd0) || (run_spacing > 10'd767)
                 || (run_number == 10'd0) || (run_number > 10'd768) || (10'(run_offset) >= run_spacing);

  // Runs seen per symbol and kind, a LUT RAM row per symbol that counts only once written in this
  // descriptor. The runs and the presence cycles read their own copy of the rows. Whether the row
  // of a word was written is looked up as the word is taken, and the presence cycles shift the
  // flags out in symbol order.
  logic [5:0] occupied [16];
  logic [5:0] occupied_copy [16];
  logic       run_written;

  wire        run_listed    = word_listed;
  wire        occupied_set  = state == RECEIVE && word_valid && at_runs && !runs_done && run_listed;
  wire        occupied_clear = state == IDLE && word_valid && word_first;
  wire [5:0]  occupied_read = run_written ? occupied[run_symbol] : 6'd0;
  wire [5:0]  occupied_next = occupied_read | word_type;
  wire [5:0]  presence_read = occupied_valid[0] ? occupied_copy[presence_symbol] : 6'd0;

  always_ff @(posedge clk) begin
    if (occupied_set) begin
      occupied[run_symbol]      <= occupied_next;
      occupied_copy[run_symbol] <= occupied_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_written      <= 1'b0;
    end else begin
      if (take)
        run_written <= !occupied_clear && (occupied_valid[desc_word[27:24]]
                                           || occupied_set && run_symbol == desc_word[27:24]);
    end
  end

  wire run_duplicate = run_listed && (occupied_read & word_type) != 6'd0;

  // soft-bit limits of 1,024 and 2,048 as RE counts for Qm = 2, 4, 6 or 8. The total keeps its
  // top bit once set, since a count that reaches it is above every limit. The other sums are
  // exact in 11 bits whenever the total passes.
  logic [9:0]  control_limit;
  logic [10:0] total_limit;

  always_comb begin
    case (modulation)
      2'd0:    begin control_limit = 10'd512; total_limit = 11'd1024; end
      2'd1:    begin control_limit = 10'd256; total_limit = 11'd512;  end
      2'd2:    begin control_limit = 10'd170; total_limit = 11'd341;  end
      default: begin control_limit = 10'd128; total_limit = 11'd256;  end
    endcase
  end

  wire [11:0] total_next   = {1'b0, total_sum[10:0]} + 12'(run_number);

  // A part 2 report of one size follows the HARQ-ACK and CSI part 1 report of its slot, so
  // together they must fit the soft bits of one report. The RE count of each size is kept in
  // flops rather than LUT RAM, so that the read, add and write of one cycle stay in one place. A
  // run is added a cycle after its word, and the sizes are read one a cycle from the second
  // presence cycle on, after the last addition. A size without runs reads 0, which checks
  // HARQ-ACK and CSI part 1 alone.
  logic [3:0][10:0] part2_sum;
  logic        part2_add;
  logic [9:0]  part2_number;
  logic [1:0]  part2_size;
  logic        part2_kept;
  logic        part2_load;
  logic        part2_check;
  logic        part2_compare;
  logic        part2_above;
  logic [10:0] part2_value;
  logic [11:0] part2_room;

  wire        part2_run  = state == RECEIVE && word_valid && at_runs && !runs_done && run_class == 2'd2;
  wire [1:0]  size_next  = (state == PRESENCE) ? presence_symbol[1:0] : run_size;
  wire [10:0] part2_read = part2_kept ? part2_sum[part2_size] : 11'd0;
  wire [10:0] part2_next = part2_read + 11'(part2_number);

  always_ff @(posedge clk) begin
    for (int size = 0; size < 4; size++)
      if (part2_add && part2_size == 2'(size)) part2_sum[size] <= part2_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part2_add     <= 1'b0;
      part2_size    <= '0;
      part2_kept    <= 1'b0;
      part2_written <= '0;
      part2_load    <= 1'b0;
      part2_check   <= 1'b0;
      part2_compare <= 1'b0;
      part2_over    <= 1'b0;
    end else begin
      part2_add   <= part2_run;
      part2_size  <= size_next;
      part2_kept  <= part2_written[size_next] || (part2_add && part2_size == size_next);
      if (state == IDLE) part2_written <= '0;
      else if (part2_add) part2_written[part2_size] <= 1'b1;
      part2_load  <= state == PRESENCE && presence_symbol < 4'd4;
      part2_check   <= part2_load;
      part2_compare <= part2_check;
      if (state == IDLE) part2_over <= 1'b0;
      else if (part2_compare && part2_above) part2_over <= 1'b1;
    end
  end

  // the room less the value is negative exactly when the value is above the room
  /* verilator lint_off UNUSEDSIGNAL */
  wire [12:0] part2_margin = {part2_room[11], part2_room} - {2'b00, part2_value};
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    part2_number <= run_number;
    part2_value  <= part2_read;
    part2_room   <= 12'(control_limit) - 12'(control_sum);
    part2_above  <= part2_margin[12];
  end

  // 1 to 8 slots ahead is a difference less one below 8. The borrow of the low bit takes the one
  // off in the same carry chain.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] slot_ahead_less_one = {slot_value, 1'b0} - {current_slot, 1'b1};
  /* verilator lint_on UNUSEDSIGNAL */
  // The difference is registered before its test, because the current slot comes from the slot
  // control's timer with a long route into the carry chain. The slot of the descriptor is loaded
  // with W0, many cycles before the verdict, so the window is that of the current slot two cycles
  // before the verdict.
  logic [15:0] slot_ahead_q;
  logic        running_q;

  always_ff @(posedge clk) begin
    slot_ahead_q <= slot_ahead_less_one[16:1];
    running_q    <= timer_running;
  end

  wire slot_out_of_window = running_q && slot_ahead_q > 16'd7;

  // verdict, the lowest failing check in the order of the specification, from the checks of
  // the last presence cycle. The checks before the slot window are encoded as they are
  // registered, and the total is settled well before then, so its test may lag a cycle.
  logic [8:1] final_fail;
  logic       final_any;
  logic [3:0] final_first;
  logic       window_fail;
  logic [3:0] verdict;
  logic [3:0] finish_reason;
  logic       answer_due;
  logic       total_over;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [12:0] total_margin = {2'b00, total_limit} - {1'b0, total_sum};
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    final_fail = fail[8:1];
    final_fail[TOO_MANY_SOFT_BITS] = fail[TOO_MANY_SOFT_BITS] || part2_over || total_over;
  end

  always_ff @(posedge clk) begin
    total_over  <= total_margin[12];
    final_any   <= |final_fail;
    final_first <= '0;
    for (int r = 8; r >= 1; r--) if (final_fail[r]) final_first <= 4'(r);
    window_fail <= slot_out_of_window;
  end

  always_comb begin
    if (length_bad)       verdict = BAD_LENGTH;
    else if (final_any)   verdict = final_first;
    else if (window_fail) verdict = SLOT_OUT_OF_WINDOW;
    else if (!has_buffer) verdict = NO_BUFFER;
    else                  verdict = 4'd0;
  end

  // Decoded fields in LUT RAM, one word per buffer, written when W1, W2 and the verdict are
  // handled. The slot queue head and the slot writer each read their own copy.
  logic [25:0] w1_fields [8];
  logic [14:0] w1_marker [8];
  logic        w2_marker [8];
  logic [21:0] w2_fields [8];
  logic [19:0] uci_fields [8];
  logic [15:0] slot_copy [8];

  wire receiving  = state == RECEIVE && word_valid && has_buffer;
  wire slot_write = state == IDLE && word_valid && word_first;
  wire w1_write   = receiving && at_w1;
  wire w2_write   = receiving && at_w2;
  wire uci_write  = state == VERDICT && has_buffer;

  always_ff @(posedge clk) begin
    if (slot_write) slot_copy[free_buffer] <= w0_slot;
    if (w1_write) begin
      w1_fields[buffer] <= {w1_first, w1_length, w1_dmrs, word[9], word[8], word[7:6]};
      w1_marker[buffer] <= {word[9], w1_dmrs};
    end
    if (w2_write) begin
      w2_fields[buffer] <= {w2_ptrs_mask, w2_offset, w2_spacing};
      w2_marker[buffer] <= w2_dmrs_boost;
    end
    if (uci_write) uci_fields[buffer] <= {ack_sum, csi1_sum};
  end

  assign {head_first_symbol, head_num_symbols, head_dmrs_mask, head_comb, head_data_on_dmrs, head_modulation}
    = w1_fields[head_buffer];
  assign {head_ptrs_mask, head_ptrs_offset, head_ptrs_spacing} = w2_fields[head_buffer];
  assign {head_ack_res, head_csi1_res} = uci_fields[head_buffer];
  assign retire_slot = slot_copy[retire_buffer];
  assign {marker_comb, marker_dmrs_mask} = w1_marker[marker_buffer];
  assign marker_dmrs_boost = w2_marker[marker_buffer];

  // the masks and the row flags shift out in symbol order in the presence cycles, after their
  // last use by the checks. The PT-RS mask is cleared with the others at a first word, which
  // only changes the rows of a descriptor cut before W2, and that one is rejected.
  wire presence_pusch = pusch_mask[0];
  wire presence_dmrs  = dmrs_mask[0];
  wire presence_ptrs  = ptrs_mask[0];

  // word handling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      word_index      <= '0;
      buffer          <= '0;
      has_buffer      <= 1'b0;
      run_count       <= '0;
      pusch_mask      <= '0;
      dmrs_mask       <= '0;
      modulation      <= '0;
      comb            <= 1'b0;
      data_on_dmrs    <= 1'b0;
      ptrs_mask       <= '0;
      ptrs_offset     <= '0;
      ptrs_spacing    <= '0;
      dmrs_before     <= '0;
      length_bad      <= 1'b0;
      fail            <= '0;
      fail_pending    <= '0;
      w1_checking     <= 1'b0;
      w1_no_symbols   <= 1'b0;
      w1_end_seen     <= '0;
      at_w1           <= 1'b0;
      at_w2           <= 1'b0;
      at_states       <= 1'b0;
      at_runs         <= 1'b0;
      runs_done       <= 1'b0;
      control_sum     <= '0;
      total_sum       <= '0;
      ack_sum         <= '0;
      csi1_sum        <= '0;
      replacing       <= 1'b0;
      replaced        <= '0;
      slot_value      <= '0;
      presence_symbol <= '0;
      occupied_valid  <= '0;
      alloc_pick      <= '0;
      buffer_pick     <= '0;
      finish          <= 1'b0;
      finish_accept   <= 1'b0;
      finish_pick     <= '0;
      finish_replace  <= 1'b0;
      finish_reason   <= '0;
      answer_due      <= 1'b0;
      desc_accept     <= 1'b0;
      desc_reject     <= 1'b0;
      desc_reason     <= '0;
      table_wr_en     <= 1'b0;
      table_wr_addr   <= '0;
      table_wr_data   <= '0;
      for (int b = 0; b < BUFFERS; b++) buffer_slot[b] <= '0;
    end else begin
      alloc_pick  <= '0;
      finish_pick <= '0;
      finish      <= 1'b0;
      desc_accept <= 1'b0;
      desc_reject <= 1'b0;
      table_wr_en <= 1'b0;

      // checks of a word land in fail a cycle after the word, which is always before the verdict.
      fail_pending <= '0;
      fail         <= fail | fail_pending;
      w1_checking  <= 1'b0;
      if (w1_checking) begin
        fail_pending[BAD_SYMBOLS] <= w1_bad_symbols;
        fail_pending[BAD_DMRS]    <= w1_bad_dmrs;
      end

      // the answer follows the buffer hand-over, which a slot start can still pre-empt
      answer_due <= 1'b0;
      if (answer_due) begin
        desc_accept <= finish_accept && !finish_lost;
        desc_reject <= !finish_accept || finish_lost;
        desc_reason <= finish_lost ? SLOT_OUT_OF_WINDOW : finish_reason;
      end

      case (state)
        IDLE: begin
          if (word_valid && word_first) begin
            state       <= word_last ? PRESENCE : RECEIVE;
            word_index  <= 7'd1;
            at_w1       <= 1'b1;
            at_w2       <= 1'b0;
            at_states   <= 1'b0;
            at_runs     <= 1'b0;
            runs_done   <= 1'b1;
            length_bad  <= word_last;
            fail        <= '0;
            fail[WRONG_CARRIER]     <= (w0_carrier != CARRIER);
            slot_value  <= w0_slot;
            run_count   <= '0;
            pusch_mask  <= '0;
            dmrs_mask   <= '0;
            ptrs_mask   <= '0;
            control_sum <= '0;
            total_sum   <= '0;
            ack_sum     <= '0;
            csi1_sum    <= '0;
            occupied_valid <= '0;
            presence_symbol <= '0;
            dmrs_before <= '0;
            has_buffer  <= choice_valid;
            buffer      <= free_buffer;
            buffer_pick <= free_pick;
            replacing   <= choice_valid && target_found;
            replaced    <= target_buffer;
            if (choice_valid) begin
              alloc_pick   <= free_pick;
            end
            for (int b = 0; b < BUFFERS; b++)
              if (free_pick[b]) buffer_slot[b] <= w0_slot;
          end
        end

        RECEIVE: begin
          if (!word_valid && desc_valid && desc_first) begin
            length_bad <= 1'b1;
            state      <= PRESENCE;
          end else if (word_valid) begin
            word_index <= (word_index == 7'd127) ? word_index : word_index + 7'd1;
            at_w1      <= 1'b0;
            at_w2      <= at_w1;
            at_states  <= at_w2 || (at_states && word_index != 7'd6);
            at_runs    <= at_runs || word_index == 7'd6;
            if (word_last) state <= PRESENCE;

            if (at_w1) begin
              run_count  <= w1_runs;
              runs_done  <= (w1_runs == 6'd0);
              pusch_mask <= w1_pusch;
              dmrs_mask  <= w1_dmrs;
              modulation <= word[7:6];
              comb       <= word[9];
              data_on_dmrs <= word[8];
              w1_checking   <= 1'b1;
              w1_no_symbols <= (w1_length == 4'd0);
              w1_end_seen   <= w1_end;
              fail_pending[BAD_RUN] <= (w1_runs > 6'd32);
            end

            if (at_w2) begin
              ptrs_mask    <= w2_ptrs_mask;
              ptrs_offset  <= w2_offset;
              ptrs_spacing <= w2_spacing;
              fail_pending[BAD_PTRS_MASK]   <= w2_bad_mask;
              fail_pending[BAD_PTRS_OFFSET] <= w2_bad_offset;
            end

            // DM-RS states go to row 15 of the buffer
            if (at_states) begin
              table_wr_en   <= has_buffer;
              table_wr_addr <= {buffer, 4'd15, 1'b0, 2'(word_index - 7'd3)};
              table_wr_data <= word[30:0];
            end

            if (at_runs) begin
              if (runs_done) begin
                length_bad <= 1'b1;
              end else begin
                run_count <= run_count - 6'd1;
                runs_done <= (run_count == 6'd1);
                fail_pending[BAD_RUN]       <= run_bad;
                fail_pending[DUPLICATE_RUN] <= run_duplicate;
                if (run_listed) begin
                  occupied_valid[run_symbol] <= 1'b1;
                  table_wr_en   <= has_buffer;
                  table_wr_addr <= {buffer, run_symbol, run_type};
                  table_wr_data <= word[30:0];
                end
                if (run_class == 2'd0 || run_class == 2'd1)
                  control_sum <= control_sum + 11'(run_number);
                if (run_class == 2'd0) ack_sum <= ack_sum + run_number;
                if (run_class == 2'd1) csi1_sum <= csi1_sum + run_number;
                total_sum <= {total_sum[11] || total_next[11], total_next[10:0]};
              end
            end

            // run_count holds the run words still to come
            if (word_last && !at_runs && word_index != 7'd6) length_bad <= 1'b1;
            if (word_last && word_index == 7'd6 && !runs_done) length_bad <= 1'b1;
            if (word_last && at_runs && run_count != 6'd1) length_bad <= 1'b1;
          end
          presence_symbol <= '0;
        end

        // symbol rows replace whatever an earlier descriptor left in the buffer and carry what
        // the slot writer needs of each symbol, one symbol a cycle
        PRESENCE: begin
          table_wr_en     <= has_buffer;
          table_wr_addr   <= {buffer, presence_symbol, 3'd7};
          table_wr_data   <= {10'd0, ptrs_spacing, ptrs_offset, data_on_dmrs, comb, dmrs_before[1:0],
                              presence_ptrs && (ptrs_spacing == 2'd1 || ptrs_spacing == 2'd2), presence_dmrs,
                              presence_pusch, presence_read};
          presence_symbol <= presence_symbol + 4'd1;
          pusch_mask      <= pusch_mask >> 1;
          dmrs_mask       <= dmrs_mask >> 1;
          ptrs_mask       <= ptrs_mask >> 1;
          occupied_valid  <= occupied_valid >> 1;
          dmrs_before     <= dmrs_before + 3'(presence_dmrs);
          if (presence_symbol == 4'd13) state <= VERDICT;
        end

        // one run of a class per symbol and an accepted soft-bit total below 1,024 REs keep the
        // sums exact in 10 bits
        VERDICT: begin
          state           <= IDLE;
          answer_due      <= 1'b1;
          finish          <= has_buffer;
          finish_accept   <= (verdict == 4'd0);
          finish_reason   <= verdict;
          finish_pick     <= has_buffer ? buffer_pick : 5'd0;
          finish_replace  <= replacing;
        end

        default: state <= IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  // lookups made as a word is taken against the same lookups in the word's own cycle
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) checking <= 1'b0;
    else checking <= 1'b1;
  end

  // LUT RAM entries written since the reset, which does not clear the LUT RAM. The slot ring
  // checks the buffer words where they are used.
  logic [7:0]  slot_written;
  logic [7:0]  w1_written;
  logic [7:0]  w2_written;
  logic [7:0]  uci_written;
  logic [15:0] row_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_written <= '0;
      w1_written   <= '0;
      w2_written   <= '0;
      uci_written  <= '0;
      row_written  <= '0;
    end else begin
      assert (!(word_valid && run_written) || row_written[run_symbol])
        else $error("run row of symbol %0d read before it was written since the reset", run_symbol);
      assert (!(state == PRESENCE && occupied_valid[0]) || row_written[presence_symbol])
        else $error("run row copy of symbol %0d read before it was written since the reset", presence_symbol);
      if (slot_write) slot_written[free_buffer] <= 1'b1;
      if (w1_write) w1_written[buffer] <= 1'b1;
      if (w2_write) w2_written[buffer] <= 1'b1;
      if (uci_write) uci_written[buffer] <= 1'b1;
      if (occupied_set) row_written[run_symbol] <= 1'b1;
    end
  end

  // the masks and row flags as the presence cycles began
  logic [13:0] pusch_held;
  logic [13:0] dmrs_held;
  logic [13:0] ptrs_held;
  logic [13:0] written_held;

  always_ff @(posedge clk) begin
    if (state == PRESENCE && presence_symbol == 4'd0) begin
      pusch_held   <= pusch_mask;
      dmrs_held    <= dmrs_mask;
      ptrs_held    <= ptrs_mask;
      written_held <= occupied_valid[13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (ready_any_copy == ready_any && ready_later_copy == ready_later)
        else $error("copy of the ready registers out of step");
      assert (!word_valid || run_written == occupied_valid[run_symbol])
        else $error("run row flag of symbol %0d taken ahead differs", run_symbol);
      assert (state != PRESENCE || presence_symbol == 4'd0
              || {presence_pusch, presence_dmrs, presence_ptrs, occupied_valid[0]}
                 == {pusch_held[presence_symbol], dmrs_held[presence_symbol], ptrs_held[presence_symbol],
                     written_held[presence_symbol]})
        else $error("mask bits of presence symbol %0d differ", presence_symbol);
      assert (desc_ready
              == (!closing && ((state == IDLE && !opening) || ((state == RECEIVE || opening) && !desc_first))))
        else $error("descriptor ready taken ahead differs");
    end
  end
`endif

endmodule
