module slot_ring #(
  parameter logic [1:0] CARRIER = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,

  // RE stream from fh_rx_lanes
  input  logic         re_valid,
  input  logic [23:0]  re_data,
  input  logic         re_first,
  input  logic [15:0]  re_slot,
  input  logic [3:0]   re_symbol,
  input  logic         frame_end,
  input  logic         frame_good,
  input  logic         frame_abort,
  input  logic         carrier_locked,
  input  logic         clock_alive,

  // descriptor words from host_port
  input  logic         desc_valid,
  input  logic [31:0]  desc_word,
  input  logic         desc_first,
  input  logic         desc_last,
  output logic         desc_ready,
  output logic         desc_accept,
  output logic         desc_reject,
  output logic [3:0]   desc_reason,

  // write stream to chan_est
  output logic         wr_valid,
  output logic [23:0]  wr_re,
  output logic [2:0]   wr_class,
  output logic [9:0]   wr_k,
  output logic [3:0]   wr_symbol,
  output logic         wr_parity,
  output logic [15:0]  wr_slot,
  output logic [3:0]   wr_sizes,
  output logic [1:0]   wr_dmrs_index,
  output logic [30:0]  wr_dmrs_state,
  output logic         wr_slot_start,
  output logic         wr_comb,
  output logic         wr_dmrs_boost,
  output logic [13:0]  wr_dmrs_mask,
  output logic         wr_slot_abort,

  // slot queue and ring read port to symbol_reader
  output logic         slot_valid,
  output logic [15:0]  slot_number,
  output logic [3:0]   slot_reason,
  output logic [3:0]   slot_first_symbol,
  output logic [3:0]   slot_num_symbols,
  output logic [13:0]  slot_dmrs_mask,
  output logic         slot_comb,
  output logic         slot_data_on_dmrs,
  output logic [1:0]   slot_modulation,
  output logic [13:0]  slot_ptrs_mask,
  output logic [5:0]   slot_ptrs_offset,
  output logic [1:0]   slot_ptrs_spacing,
  output logic [279:0] slot_counts,
  output logic [9:0]   slot_ack_res,
  output logic [9:0]   slot_csi1_res,
  input  logic         slot_pop,
  input  logic         ring_rd_en,
  input  logic [13:0]  ring_rd_addr,
  output logic [26:0]  ring_rd_data,
  input  logic [3:0]   reader_position,
  input  logic         reader_active,

  // register map counters
  output logic [31:0]  slots_dropped,
  output logic [31:0]  desc_accepted,
  output logic [31:0]  desc_rejected,
  output logic [31:0]  desc_stale,
  output logic [31:0]  last_drop
);

  logic        timer_running;
  logic [15:0] current_slot;
  logic [4:0]  buffer_free;
  logic [4:0]  buffer_ready;
  logic [4:0]  buffer_active;
  logic [4:0]  alloc_pick;
  logic        finish;
  logic        finish_accept;
  logic [4:0]  finish_pick;
  logic        finish_replace;
  logic [2:0]  finish_replaced;
  logic        finish_lost;
  logic [4:0]  lookup_match;

  logic [15:0] buffer_slot [5];
  logic [2:0]  retire_buffer;
  logic [15:0] retire_slot;
  logic [2:0]  head_buffer;
  logic [9:0]  head_ack_res;
  logic [9:0]  head_csi1_res;
  logic        marker_comb;
  logic [13:0] marker_dmrs_mask;
  logic        marker_dmrs_boost;
  logic [2:0]  w_buffer;

  logic [9:0]  table_rd_addr;
  logic [30:0] table_rd_data;

  descriptor_intake #(.CARRIER(CARRIER)) u_intake (
    .clk, .rst_n,
    .desc_valid, .desc_word, .desc_first, .desc_last, .desc_ready,
    .desc_accept, .desc_reject, .desc_reason,
    .timer_running, .current_slot,
    .buffer_free, .buffer_ready,
    .alloc_pick, .finish, .finish_accept, .finish_pick, .finish_replace, .finish_replaced,
    .finish_lost,
    .buffer_slot, .retire_buffer, .retire_slot, .head_buffer,
    .head_first_symbol(slot_first_symbol), .head_num_symbols(slot_num_symbols), .head_dmrs_mask(slot_dmrs_mask),
    .head_comb(slot_comb), .head_data_on_dmrs(slot_data_on_dmrs), .head_modulation(slot_modulation),
    .head_ptrs_mask(slot_ptrs_mask), .head_ptrs_offset(slot_ptrs_offset), .head_ptrs_spacing(slot_ptrs_spacing),
    .head_ack_res, .head_csi1_res, .marker_buffer(w_buffer), .marker_comb, .marker_dmrs_mask,
    .marker_dmrs_boost, .table_rd_addr, .table_rd_data);

  logic        w_re;
  logic [23:0] w_data;
  logic [2:0]  w_class;
  logic        w_payload;
  logic        w_candidate;
  logic [3:0]  w_sizes;
  logic        w_first;
  logic        w_end;
  logic        w_good;
  logic        w_abort;
  logic        w_incomplete;
  logic        w_link;
  logic [15:0] w_slot;
  logic [3:0]  w_symbol;
  logic [1:0]  w_dmrs_index;
  logic [30:0] w_dmrs_state;
  logic        peek_first;
  logic        peek_first_early;
  logic        peek_first_earlier;
  logic [2:0]  peek_buffer;
  logic        peek_hit;
  logic [15:0] peek_slot;
  logic [15:0] peek_slot_early;
  logic [3:0]  peek_symbol;
  logic        peek_end;
  logic        peek_good;
  logic        peek_abort;
  logic        peek_incomplete;
  logic        peek_link;

  slot_classifier u_classifier (
    .clk, .rst_n,
    .re_valid, .re_data, .re_first, .re_slot, .re_symbol,
    .frame_end, .frame_good, .frame_abort, .carrier_locked, .clock_alive,
    .buffer_active, .buffer_slot, .lookup_match,
    .table_rd_addr, .table_rd_data,
    .out_re(w_re), .out_data(w_data), .out_class(w_class), .out_payload(w_payload),
    .out_candidate(w_candidate), .out_sizes(w_sizes), .out_first(w_first),
    .out_end(w_end), .out_good(w_good), .out_abort(w_abort), .out_incomplete(w_incomplete),
    .out_link(w_link), .out_slot(w_slot), .out_symbol(w_symbol), .out_buffer(w_buffer),
    .out_dmrs_index(w_dmrs_index), .out_dmrs_state(w_dmrs_state),
    .peek_first, .peek_first_early, .peek_first_earlier, .peek_slot, .peek_slot_early, .peek_buffer, .peek_hit,
    .peek_symbol, .peek_end, .peek_good, .peek_abort, .peek_incomplete, .peek_link);

  logic        ring_wr_en;
  logic [13:0] ring_wr_addr;
  logic [26:0] ring_wr_data;

  slot_control u_control (
    .clk, .rst_n,
    .w_re, .w_data, .w_class, .w_payload, .w_candidate, .w_first, .w_end, .w_good, .w_abort, .w_incomplete,
    .w_link, .w_slot, .w_symbol, .w_buffer, .w_dmrs_index, .w_dmrs_state,
    .peek_first, .peek_first_early, .peek_first_earlier, .peek_slot, .peek_slot_early, .peek_buffer, .peek_hit,
    .peek_symbol, .peek_end, .peek_good, .peek_abort, .peek_incomplete, .peek_link,
    .alloc_pick, .finish, .finish_accept, .finish_pick, .finish_replace, .finish_replaced,
    .finish_lost, .lookup_match,
    .buffer_slot, .retire_buffer, .retire_slot, .head_buffer, .head_ack_res, .head_csi1_res, .marker_comb,
    .marker_dmrs_mask,
    .buffer_free, .buffer_ready, .buffer_active, .timer_running, .current_slot,
    .ring_wr_en, .ring_wr_addr, .ring_wr_data,
    .wr_valid, .wr_re, .wr_class, .wr_k, .wr_symbol, .wr_parity, .wr_dmrs_index, .wr_dmrs_state,
    .wr_slot_start, .wr_comb, .wr_dmrs_mask, .wr_slot_abort,
    .slot_valid, .slot_number, .slot_reason, .slot_counts, .slot_ack_res, .slot_csi1_res, .slot_pop,
    .reader_position, .reader_active,
    .slots_dropped, .desc_stale, .last_drop);

  ring_memory u_ring (
    .clk,
    .wr_en(ring_wr_en), .wr_addr(ring_wr_addr), .wr_data(ring_wr_data),
    .rd_en(ring_rd_en), .rd_addr(ring_rd_addr), .rd_data(ring_rd_data));

  // slot number and part 2 sizes beside the write stream. A written RE always belongs to the
  // held slot, so the slot number of its frame is the descriptor's.
  always_ff @(posedge clk) begin
    wr_slot  <= w_slot;
    wr_sizes <= w_sizes;
  end

  // DM-RS power ratio, taken at the first marker of a slot as the slot control takes wr_comb
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                wr_dmrs_boost <= 1'b0;
    else if (w_first && w_link) wr_dmrs_boost <= marker_dmrs_boost;
  end

  // descriptor counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_accepted <= '0;
      desc_rejected <= '0;
    end else begin
      if (desc_accept) desc_accepted <= desc_accepted + 32'd1;
      if (desc_reject) desc_rejected <= desc_rejected + 32'd1;
    end
  end

`ifndef SYNTHESIS
  // RE stream protocol
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) checking <= 1'b0;
    else checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(re_valid && (frame_end || frame_abort))) else $error("frame end in the cycle of an RE");
      assert (!re_first || re_valid) else $error("re_first without re_valid");
    end
  end

  // No LUT RAM word of a buffer is used before it was written since the reset: the fields of a
  // good slot at the queue head, the marker fields behind every written RE, and the slot number
  // of a ready buffer in the stale test.
  logic       marker_written;
  logic [2:0] retire_seen;
  logic       retire_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_written <= 1'b0;
      retire_seen    <= '0;
      retire_written <= 1'b0;
    end else begin
      assert (!(slot_valid && slot_reason == 4'd0)
              || u_intake.w1_written[head_buffer] && u_intake.w2_written[head_buffer]
                 && u_intake.uci_written[head_buffer])
        else $error("fields of buffer %0d at the queue head read before they were written since the reset",
                    head_buffer);
      assert (!(wr_slot_start || wr_valid) || marker_written)
        else $error("marker fields read before they were written since the reset");
      assert (!buffer_ready[retire_seen] || retire_written)
        else $error("slot copy of buffer %0d read before it was written since the reset", retire_seen);
      if (w_first && w_link)
        marker_written <= u_intake.w1_written[u_intake.marker_buffer] && u_intake.w2_written[u_intake.marker_buffer];
      retire_seen    <= retire_buffer;
      retire_written <= u_intake.slot_written[retire_buffer];
    end
  end
`endif

endmodule
