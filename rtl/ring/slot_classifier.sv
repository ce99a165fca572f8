module slot_classifier (
  input  logic        clk,
  input  logic        rst_n,

  // RE stream
  input  logic        re_valid,
  input  logic [23:0] re_data,
  input  logic        re_first,
  input  logic [15:0] re_slot,
  input  logic [3:0]  re_symbol,
  input  logic        frame_end,
  input  logic        frame_good,
  input  logic        frame_abort,
  input  logic        carrier_locked,
  input  logic        clock_alive,

  // buffer lookup
  input  logic [4:0]  buffer_active,
  input  logic [15:0] buffer_slot [5],
  output logic [4:0]  lookup_match,

  // run table, data two cycles after the address
  output logic [9:0]  table_rd_addr,
  input  logic [30:0] table_rd_data,

  // classified word for the slot control
  output logic        out_re,
  output logic [23:0] out_data,
  output logic [2:0]  out_class,
  output logic        out_payload,
  output logic        out_candidate,
  output logic [3:0]  out_sizes,
  output logic        out_first,
  output logic        out_end,
  output logic        out_good,
  output logic        out_abort,
  output logic        out_incomplete,
  output logic        out_link,
  output logic [15:0] out_slot,
  output logic [3:0]  out_symbol,
  output logic [2:0]  out_buffer,
  output logic [1:0]  out_dmrs_index,
  output logic [30:0] out_dmrs_state,

  // markers and slot of the next word
  output logic        peek_first,
  output logic        peek_first_early,
  output logic        peek_first_earlier,
  output logic [15:0] peek_slot,
  output logic [15:0] peek_slot_early,
  output logic [2:0]  peek_buffer,
  output logic        peek_hit,
  output logic [3:0]  peek_symbol,
  output logic        peek_end,
  output logic        peek_good,
  output logic        peek_abort,
  output logic        peek_incomplete,
  output logic        peek_link
);

  // stage k holds a word k cycles after the input register. A first marker runs one word
  // ahead of the frame's first RE, so that every stage loads the symbol's parameters between
  // the marker and the RE. The run table rows of a symbol are read one a cycle from stage 1
  // on, and each arrives just as the marker reaches the stage that uses it.
  localparam int LAST = 11;
  localparam int RUN_STAGE = 4;
  localparam int DELAY = LAST - 1;

  typedef struct packed {
    logic re;
    logic first;
    logic end_mark;
    logic good;
    logic cut;
    logic link;
    logic pusch;
    logic dmrs_symbol;
    logic dmrs_re;
    logic ptrs;
    logic eligible;
    logic harq;
    logic csi1;
    logic candidate;
    logic [3:0] sizes;
    logic incomplete;
  } word_t;

  // input register
  logic        in_re;
  logic [23:0] in_data;
  logic        in_first;
  logic [15:0] in_slot;
  logic [3:0]  in_symbol;
  logic        in_end;
  logic        in_good;
  logic        in_abort;
  logic        in_link;

  // port register, which gives the slot comparisons below a cycle of their own
  logic        port_re;
  logic [23:0] port_data;
  logic        port_first;
  logic [15:0] port_slot;
  logic [3:0]  port_symbol;
  logic        port_end;
  logic        port_good;
  logic        port_abort;
  logic        port_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_re    <= 1'b0;
      port_first <= 1'b0;
      port_end   <= 1'b0;
      port_good  <= 1'b0;
      port_abort <= 1'b0;
      port_link  <= 1'b0;
    end else begin
      port_re    <= re_valid;
      port_first <= re_valid && re_first;
      port_end   <= frame_end || frame_abort;
      port_good  <= frame_good && !frame_abort;
      port_abort <= frame_abort;
      port_link  <= carrier_locked && clock_alive;
    end
  end

  always_ff @(posedge clk) begin
    port_data   <= re_data;
    port_slot   <= re_slot;
    port_symbol <= re_symbol;
  end

  // RE side, one word behind the markers
  logic        hold_re;
  logic [23:0] hold_data;
  logic        hold_end;
  logic        hold_good;
  logic        hold_abort;
  logic        hold_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_re      <= 1'b0;
      in_first   <= 1'b0;
      in_end     <= 1'b0;
      in_good    <= 1'b0;
      in_abort   <= 1'b0;
      in_link    <= 1'b0;
      hold_re    <= 1'b0;
      hold_end   <= 1'b0;
      hold_good  <= 1'b0;
      hold_abort <= 1'b0;
      hold_link  <= 1'b0;
    end else begin
      in_re      <= port_re;
      in_first   <= port_first;
      in_end     <= port_end;
      in_good    <= port_good;
      in_abort   <= port_abort;
      in_link    <= port_link;
      hold_re    <= in_re;
      hold_end   <= in_end;
      hold_good  <= in_good;
      hold_abort <= in_abort;
      hold_link  <= in_link;
    end
  end

  always_ff @(posedge clk) begin
    in_data   <= port_data;
    in_slot   <= port_slot;
    in_symbol <= port_symbol;
    hold_data <= in_data;
  end

  // buffer lookup by slot number. The active flags and slot comparisons are a cycle old, which only
  // moves the moment a descriptor is seen by a cycle, because the slot control checks the buffer
  // state again when the marker reaches it.
  logic [4:0] active;
  logic [4:0] match_low;
  logic [4:0] match_high;
  logic       lookup_hit;
  logic [2:0] lookup_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) active <= '0;
    else active <= buffer_active;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 5; b++) begin
      match_low[b]  <= buffer_slot[b][7:0] == port_slot[7:0];
      match_high[b] <= buffer_slot[b][15:8] == port_slot[15:8];
    end
  end

  // every buffer holding the slot of a frame's first word, active or not
  assign lookup_match = {5{in_first}} & match_low & match_high;

  always_comb begin
    lookup_hit = 1'b0;
    lookup_buffer = 3'd0;
    for (int b = 4; b >= 0; b--) begin
      if (active[b] && match_low[b] && match_high[b]) begin
        lookup_hit = 1'b1;
        lookup_buffer = 3'(b);
      end
    end
  end

  // stage 1 frame fields, held until the next marker
  logic [2:0] frame_buffer;
  logic [3:0] frame_symbol;

  // pipeline words
  word_t stage [1:LAST];
  word_t next  [2:LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage[1]     <= '0;
      frame_buffer <= '0;
      frame_symbol <= '0;
    end else begin
      stage[1]          <= '0;
      stage[1].re       <= hold_re;
      stage[1].first    <= in_first;
      stage[1].end_mark <= hold_end;
      stage[1].good     <= hold_good;
      stage[1].cut      <= hold_abort;
      stage[1].link     <= hold_link;
      if (in_first) begin
        frame_buffer <= lookup_buffer;
        frame_symbol <= in_symbol;
      end
    end
  end

  // payload that no stage changes, carried in distributed RAM
  localparam int PAYLOAD = 24 + 16 + 4 + 3 + 1;

  logic [PAYLOAD-17:0] delay_line [16];
  logic [15:0]         slot_line [16];
  logic [3:0]          delay_pointer;
  logic [15:0]         slot_early;
  logic [PAYLOAD-1:0]  payload_early;
  logic [PAYLOAD-1:1]  payload;

  // the slot number leaves the line a cycle ahead of the rest, for the lookahead comparisons of
  // the slot control
  always_ff @(posedge clk) begin
    delay_line[delay_pointer] <= {hold_data, in_symbol, lookup_buffer, lookup_hit};
    slot_line[delay_pointer] <= in_slot;
    slot_early <= slot_line[4'(delay_pointer - 4'(DELAY - 2))];
    payload_early <= {delay_line[4'(delay_pointer - 4'(DELAY - 1))][PAYLOAD-17:8], slot_early,
                      delay_line[4'(delay_pointer - 4'(DELAY - 1))][7:0]};
    payload <= payload_early[PAYLOAD-1:1];
  end

  assign peek_first         = stage[LAST - 1].first;
  assign peek_first_early   = stage[LAST - 2].first;
  assign peek_first_earlier = stage[LAST - 3].first;
  assign peek_slot          = payload_early[23:8];
  assign peek_slot_early    = slot_early;
  assign peek_symbol        = payload_early[7:4];
  assign peek_buffer        = payload_early[3:1];
  assign peek_hit           = payload_early[0];
  assign peek_end         = stage[LAST - 1].end_mark;
  assign peek_good        = stage[LAST - 1].good;
  assign peek_abort       = stage[LAST - 1].cut;
  assign peek_incomplete  = stage[LAST - 1].incomplete;
  assign peek_link        = stage[LAST - 1].link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) delay_pointer <= '0;
    else delay_pointer <= delay_pointer + 4'd1;
  end

  // stage 3, symbol row, subcarrier position, DM-RS and PT-RS. The PT-RS subcarriers are counted
  // down from the offset, one spacing less one between them.
  logic       active_pusch;
  logic       active_dmrs;
  logic       active_ptrs;
  logic       active_comb;
  logic [5:0] ptrs_gap;
  logic [9:0] subcarrier;
  logic [5:0] ptrs_wait;
  logic       ptrs_here;
  logic [5:0] presence;
  logic [1:0] row_dmrs_index;
  logic       row_data_on_dmrs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_pusch     <= 1'b0;
      active_dmrs      <= 1'b0;
      active_ptrs      <= 1'b0;
      active_comb      <= 1'b0;
      ptrs_gap         <= '0;
      subcarrier       <= '0;
      ptrs_wait        <= '0;
      ptrs_here        <= 1'b0;
      presence         <= '0;
      row_dmrs_index   <= '0;
      row_data_on_dmrs <= 1'b0;
    end else if (stage[3].first) begin
      presence         <= table_rd_data[5:0];
      active_pusch     <= table_rd_data[6];
      active_dmrs      <= table_rd_data[7];
      active_ptrs      <= table_rd_data[8];
      row_dmrs_index   <= table_rd_data[10:9];
      active_comb      <= table_rd_data[11];
      row_data_on_dmrs <= table_rd_data[12];
      ptrs_wait        <= table_rd_data[18:13];
      ptrs_here        <= table_rd_data[18:13] == 6'd0;
      ptrs_gap         <= (table_rd_data[20:19] == 2'd1) ? 6'd23 : 6'd47;
      subcarrier       <= '0;
    end else if (stage[3].re) begin
      subcarrier <= subcarrier + 10'd1;
      ptrs_wait  <= ptrs_here ? ptrs_gap : ptrs_wait - 6'd1;
      ptrs_here  <= !ptrs_here && ptrs_wait == 6'd1;
    end
  end

  // run table reads, symbol row, six runs, then the DM-RS state
  logic [2:0] read_step;
  logic       reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step <= '0;
      reading   <= 1'b0;
    end else if (stage[1].first) begin
      read_step <= 3'd1;
      reading   <= 1'b1;
    end else if (reading) begin
      read_step <= read_step + 3'd1;
      if (read_step == 3'd7) reading <= 1'b0;
    end
  end

  always_comb begin
    logic [2:0] step;
    step = stage[1].first ? 3'd0 : read_step;
    case (step)
      3'd0:    table_rd_addr = {frame_buffer, frame_symbol, 3'd7};
      3'd7:    table_rd_addr = {frame_buffer, 4'd15, 1'b0, row_dmrs_index};
      default: table_rd_addr = {frame_buffer, frame_symbol, step - 3'd1};
    endcase
  end

  always_comb begin
    next[4] = stage[3];
    if (stage[3].re) begin
      next[4].pusch       = active_pusch;
      next[4].dmrs_symbol = active_dmrs;
      next[4].dmrs_re     = active_dmrs && (subcarrier[0] == active_comb);
      next[4].ptrs        = active_ptrs && ptrs_here;
      next[4].eligible    = active_pusch && !active_dmrs && !(active_ptrs && ptrs_here);
    end
  end

  // stages 4 to 9 hold one UCI run each (HARQ-ACK, CSI part 1, CSI part 2 sizes 0 to 3). A run
  // counts down the REs of its list to the next one it takes, starting from its offset plus one
  // and reloading its spacing after each RE it takes.
  logic [9:0]  run_wait  [6];
  logic [9:0]  run_step  [6];
  logic [9:0]  run_left  [6];
  logic [5:0]  run_due;
  logic [5:0]  run_step_one;
  logic [5:0]  run_done;
  logic [5:0]  run_hit;
  logic [5:0]  run_domain;

  for (genvar r = 0; r < 6; r++) begin : g_run
    localparam int K = RUN_STAGE + r;
    localparam int SIZE = r < 2 ? 0 : r - 2;

    always_comb begin
      if (r == 0)      run_domain[r] = stage[K].re && stage[K].eligible;
      else if (r == 1) run_domain[r] = stage[K].re && stage[K].eligible && !stage[K].harq;
      else             run_domain[r] = stage[K].re && stage[K].eligible && !stage[K].harq && !stage[K].csi1;
      run_hit[r] = run_domain[r] && run_due[r] && !run_done[r];
    end

    // run_due, run_step_one and run_done stand for a wait of 1, a step of 1 and no RE left
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        run_wait[r]     <= '0;
        run_step[r]     <= '0;
        run_left[r]     <= '0;
        run_due[r]      <= 1'b0;
        run_step_one[r] <= 1'b0;
        run_done[r]     <= 1'b1;
      end else if (stage[K].first) begin
        run_wait[r]     <= 10'(table_rd_data[3:0]) + 10'd1;
        run_step[r]     <= table_rd_data[23:14];
        run_left[r]     <= presence[r] ? table_rd_data[13:4] : 10'd0;
        run_due[r]      <= table_rd_data[3:0] == 4'd0;
        run_step_one[r] <= table_rd_data[23:14] == 10'd1;
        run_done[r]     <= !presence[r] || table_rd_data[13:4] == 10'd0;
      end else if (run_domain[r]) begin
        if (run_hit[r]) begin
          run_wait[r] <= run_step[r];
          run_left[r] <= run_left[r] - 10'd1;
          run_due[r]  <= run_step_one[r];
          run_done[r] <= run_left[r] == 10'd1;
        end else begin
          run_wait[r] <= run_wait[r] - 10'd1;
          run_due[r]  <= run_wait[r] == 10'd2;
        end
      end
    end

    always_comb begin
      next[K + 1] = stage[K];
      if (r == 0)      next[K + 1].harq = run_hit[r];
      else if (r == 1) next[K + 1].csi1 = run_hit[r];
      else begin
        next[K + 1].candidate = stage[K].candidate || run_hit[r];
        next[K + 1].sizes[SIZE] = run_hit[r];
      end
      if (stage[K].end_mark && !run_done[r]) next[K + 1].incomplete = 1'b1;
    end
  end

  // stage 10, class and DM-RS state
  logic       final_dmrs_comb_data;
  logic [2:0] final_class;

  always_ff @(posedge clk) begin
    if (stage[10].first) begin
      out_dmrs_state       <= table_rd_data;
      out_dmrs_index       <= row_dmrs_index;
      final_dmrs_comb_data <= row_data_on_dmrs;
    end
  end

  always_comb begin
    next[LAST] = stage[10];
    if (!stage[10].pusch)           final_class = 3'd0;
    else if (stage[10].dmrs_symbol) final_class = stage[10].dmrs_re ? 3'd2 : (final_dmrs_comb_data ? 3'd1 : 3'd0);
    else if (stage[10].ptrs)        final_class = 3'd3;
    else if (stage[10].harq)        final_class = 3'd4;
    else if (stage[10].csi1)        final_class = 3'd5;
    else if (stage[10].candidate)   final_class = 3'd6;
    else                            final_class = 3'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 2; k <= LAST; k++) stage[k] <= '0;
      out_class <= '0;
      out_payload <= 1'b0;
      out_candidate <= 1'b0;
    end else begin
      stage[2] <= stage[1];
      stage[3] <= stage[2];
      for (int k = 4; k <= LAST; k++) stage[k] <= next[k];
      out_class <= final_class;
      out_payload <= final_class == 3'd1 || final_class == 3'd6;
      out_candidate <= final_class == 3'd6;
    end
  end

`ifndef SYNTHESIS
  // run and PT-RS flags against the counters they stand for
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) checking <= 1'b0;
    else checking <= 1'b1;
  end

  // PT-RS position as a subcarrier number
  logic [9:0] ptrs_reference;

  always_ff @(posedge clk) begin
    if (stage[3].first) ptrs_reference <= 10'(table_rd_data[18:13]);
    else if (stage[3].re && subcarrier == ptrs_reference)
      ptrs_reference <= ptrs_reference + 10'(ptrs_gap) + 10'd1;
  end

  always_ff @(posedge clk) begin
    if (checking && stage[3].re)
      assert (ptrs_here == (subcarrier == ptrs_reference))
        else $error("PT-RS count differs at subcarrier %0d", subcarrier);
  end

  // delay line entries written since the reset, for every word that leaves with a marker or an RE
  logic [15:0] line_written;
  logic        slot_early_written;
  logic        payload_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_written       <= '0;
      slot_early_written <= 1'b0;
      payload_written    <= 1'b0;
    end else begin
      assert (!(stage[LAST - 1].re || stage[LAST - 1].first) || payload_written)
        else $error("delay line read before it was written since the reset");
      line_written[delay_pointer] <= 1'b1;
      slot_early_written <= line_written[4'(delay_pointer - 4'(DELAY - 2))];
      payload_written    <= line_written[4'(delay_pointer - 4'(DELAY - 1))] && slot_early_written;
    end
  end

  always_ff @(posedge clk) begin
    if (checking)
      for (int r = 0; r < 6; r++)
        assert (run_due[r] == (run_wait[r] == 10'd1) && run_done[r] == (run_left[r] == 10'd0)
                && run_step_one[r] == (run_step[r] == 10'd1))
          else $error("run %0d flags differ from its counters", r);
  end
`endif

  assign out_re         = stage[LAST].re;
  assign out_first      = stage[LAST].first;
  assign out_end        = stage[LAST].end_mark;
  assign out_good       = stage[LAST].good;
  assign out_abort      = stage[LAST].cut;
  assign out_incomplete = stage[LAST].incomplete;
  assign out_link       = stage[LAST].link;
  assign out_sizes      = stage[LAST].sizes;
  assign {out_data, out_slot, out_symbol, out_buffer} = payload;

endmodule
