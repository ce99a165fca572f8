module uci_demap (
  input  logic        clk,
  input  logic        rst_n,

  // equalized stream
  input  logic        eq_valid,
  input  logic [23:0] eq_re,
  input  logic [2:0]  eq_class,
  input  logic [9:0]  eq_k,
  input  logic [3:0]  eq_symbol,
  input  logic [15:0] eq_slot,
  input  logic        eq_symbol_start,
  input  logic [23:0] eq_noise,
  input  logic        eq_symbol_end,
  input  logic        eq_drop,
  input  logic [3:0]  eq_reason,
  input  logic        eq_slot_claim,

  // slot queue head and register
  input  logic [1:0]  slot_modulation,
  input  logic [9:0]  slot_ack_res,
  input  logic [9:0]  slot_csi1_res,
  input  logic [7:0]  uci_scale,
  input  logic        noise_enable,

  // write stream of the slot writer, for the part 2 sizes of each candidate
  input  logic        wr_valid,
  input  logic [2:0]  wr_class,
  input  logic [3:0]  wr_sizes,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] wr_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        wr_slot_start,

  // part 2 requests
  input  logic        part2_valid,
  input  logic [15:0] part2_slot,
  input  logic [7:0]  part2_size,
  output logic        part2_refuse,
  output logic [3:0]  part2_refuse_reason,
  output logic [15:0] part2_refuse_slot,
  output logic        part2_queued,

  // host port
  output logic        report_ready,
  output logic        report_part2,
  output logic [10:0] report_length,
  input  logic [10:0] report_index,
  output logic [7:0]  report_byte,
  input  logic        report_start,
  input  logic        report_done,
  output logic        report_discard,
  output logic        report_taken,
  input  logic        report_flush,

  // trace point 2
  output logic        trace_valid,
  output logic [3:0]  trace_qm,
  output logic [63:0] trace_bits
);

  logic [1:0]       write_en;
  logic [1:0][3:0]  write_lanes;
  logic [1:0][8:0]  write_address;
  logic [1:0][35:0] write_data;
  logic [8:0]       read_address;
  logic [8:0]       report_address;
  logic [1:0][35:0] read_data;

  logic        event_claim;
  logic        event_complete;
  logic        event_drop;
  logic        event_half;
  logic [15:0] event_slot;
  logic [15:0] event_slot_previous;
  logic [3:0]  event_reason;
  logic [11:0] event_ack_bytes;
  logic [11:0] event_csi1_bytes;
  logic [11:0] event_base_bytes;
  logic [11:0] event_candidate_bytes;
  logic [10:0] event_candidates;
  logic [1:0]  event_modulation;
  logic [3:0]  event_over;
  logic        claim_ahead;
  logic        claim_ahead_half;

  logic [1:0]  size_read_slot;
  logic [9:0]  size_read_index;
  logic [3:0]  size_read_data;
  logic        mask_write;
  logic [8:0]  mask_address;
  logic        mask_lane;
  logic [7:0]  mask_data;

  uci_size_store u_size_store (
    .clk, .rst_n,
    .wr_valid, .wr_class, .wr_sizes, .wr_slot(wr_slot[1:0]), .wr_slot_start,
    .read_slot(size_read_slot), .read_index(size_read_index), .read_sizes(size_read_data));

  uci_soft_bits u_soft_bits (
    .clk, .rst_n,
    .eq_valid, .eq_re, .eq_class, .eq_k, .eq_symbol, .eq_slot,
    .eq_symbol_start, .eq_noise, .eq_symbol_end, .eq_drop, .eq_reason, .eq_slot_claim,
    .slot_modulation, .slot_ack_res, .slot_csi1_res, .uci_scale, .noise_enable,
    .size_read_slot, .size_read_index, .size_read_data,
    .write_en, .write_lanes, .write_address, .write_data,
    .event_claim, .event_complete, .event_drop, .event_half, .event_slot, .event_slot_previous, .event_reason,
    .event_ack_bytes, .event_csi1_bytes, .event_base_bytes, .event_candidate_bytes,
    .event_candidates, .event_modulation, .event_over, .claim_ahead, .claim_ahead_half,
    .mask_write, .mask_address, .mask_lane, .mask_data,
    .trace_valid, .trace_qm, .trace_bits);

  uci_buffer u_buffer (
    .clk,
    .write_en, .write_lanes, .write_address, .write_data,
    .read_address, .read_data);

  // the host port is across the die, so its signals are registered on arrival
  logic [10:0] index_q;
  logic        start_q;
  logic        done_q;

  logic        flush_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      done_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      start_q <= report_start;
      done_q <= report_done;
      flush_q <= report_flush;
    end
  end

  always_ff @(posedge clk) index_q <= report_index;

  logic        uci_ready;
  logic [10:0] uci_length;
  logic [7:0]  uci_byte;
  logic        uci_discard;
  logic        take_uci;

  uci_report u_report (
    .clk, .rst_n,
    .event_claim, .event_complete, .event_drop, .event_half, .event_slot, .event_reason,
    .event_ack_bytes, .event_csi1_bytes, .event_candidate_bytes, .flush(flush_q),
    .read_address(report_address), .read_data,
    .report_ready(uci_ready), .report_length(uci_length), .report_index(index_q), .report_byte(uci_byte),
    .report_done(take_uci), .report_discard(uci_discard));

  logic        copy_read;
  logic [8:0]  copy_address;
  logic        part2_ready;
  logic [10:0] part2_length;
  logic [7:0]  part2_byte;
  logic        take_part2;

  uci_part2 u_part2 (
    .clk, .rst_n,
    .part2_valid, .part2_slot, .part2_size, .part2_refuse, .part2_refuse_reason, .part2_refuse_slot,
    .part2_queued,
    .event_claim, .event_complete, .event_drop, .event_half, .event_slot, .event_slot_previous,
    .event_base_bytes, .event_candidates, .event_modulation, .event_over,
    .claim_ahead, .claim_ahead_half, .flush(flush_q),
    .mask_write, .mask_address, .mask_lane, .mask_data,
    .uci_ready, .copy_read, .copy_address, .read_data,
    .report_index(index_q), .part2_ready, .part2_length, .part2_byte, .part2_done(take_part2));

  // the buffer port serves the offered UCI report, and the part 2 copy only while there is none
  assign read_address = (copy_read && !uci_ready) ? copy_address : report_address;

  // UCI reports are offered ahead of the part 2 report. Both bytes come two cycles after their
  // index, so the kind of the offer follows the index.
  logic       part2_offered;
  logic       part2_selected;

  wire        offer_ready = uci_ready || part2_ready;
  wire        offer_part2 = part2_ready && !uci_ready;
  wire [10:0] offer_length = uci_ready ? uci_length : part2_length;
  wire [7:0]  offer_byte = part2_selected ? part2_byte : uci_byte;

  // A UCI report that arrives while the part 2 report is offered withdraws it until the UCI reports
  // have left. A part 2 report offered while the host link is down is discarded.
  logic part2_flushed;

  wire withdraw = uci_discard || (part2_offered && uci_ready && part2_ready) || part2_flushed;

  // A done is taken only when the offer has not been withdrawn since the host's last start, because
  // the host may have chosen the report before the withdrawal reached it. The host then sees the
  // discard and rolls the frame back, so a dropped done needs no answer.
  logic withdrawn;

  wire take = done_q && offer_ready && !withdrawn && !withdraw;

  // the UCI report is offered whenever one waits, so the ready flags alone choose the take
  assign take_uci = take && uci_ready;
  assign take_part2 = take && !uci_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part2_offered <= 1'b0;
      part2_selected <= 1'b0;
      part2_flushed <= 1'b0;
      withdrawn <= 1'b0;
      report_ready <= 1'b0;
      report_part2 <= 1'b0;
      report_length <= '0;
      report_discard <= 1'b0;
      report_taken <= 1'b0;
    end else begin
      part2_offered <= offer_part2;
      part2_selected <= part2_offered;
      part2_flushed <= flush_q && offer_part2 && !take;
      withdrawn <= (withdrawn && !start_q) || withdraw;
      report_ready <= offer_ready;
      report_part2 <= offer_part2;
      report_length <= offer_length;
      report_discard <= withdraw;
      report_taken <= take;
    end
  end

  always_ff @(posedge clk) report_byte <= offer_byte;

`ifndef SYNTHESIS
  logic        armed;
  logic        was_ready;
  logic        was_part2;
  logic [10:0] was_length;
  logic        was_taken;
  logic        started;
  logic        flush_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      flush_held <= 1'b0;
      was_ready <= 1'b0;
      was_part2 <= 1'b0;
      was_length <= '0;
      was_taken <= 1'b0;
      started <= 1'b0;
    end else begin
      armed <= 1'b1;
      flush_held <= flush_q;
      was_ready <= offer_ready;
      was_part2 <= offer_part2;
      was_length <= offer_length;
      was_taken <= take;
      if (start_q) started <= 1'b1;
      else if (done_q) started <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (armed) begin
      assert (!(was_ready && !was_taken && !withdraw
                && (!offer_ready || offer_part2 != was_part2 || offer_length != was_length)))
        else $error("uci_demap: offer changed without report_discard");
      assert (!((take_uci || take_part2) && (withdrawn || withdraw)))
        else $error("uci_demap: done taken for a withdrawn report");
      assert (!(done_q && !started)) else $error("uci_demap: report_done without report_start");
      assert (!(flush_held && flush_q && offer_ready)) else $error("uci_demap: report offered while the host link is down");
    end
  end
`endif

endmodule
