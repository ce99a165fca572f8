module pusch_top (
  input  logic        ref_clk,
  input  logic        reset_n,
  output logic        phy_reset_n,
  input  logic        phy_int_n,
  output logic [3:0]  led,

  input  logic [1:0]  fh_clk,
  input  logic [15:0] fh_data,
  output logic [1:0]  dl_clk,
  output logic [15:0] dl_data,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  inout  wire         mdio
);

  // clocks
  logic core_clk;
  logic core_locked;
  logic tx_eclk_raw;
  logic tx_locked;
  logic host_tx_clk;
  logic host_tx90_clk;
  logic host_locked;
  logic tx_sclk;
  logic host_rx_clk;
  logic [1:0] rx_sclk;

  clock_gen u_clock_gen (
    .ref_clk, .core_clk, .core_locked, .tx_eclk_raw, .tx_locked,
    .host_tx_clk, .host_tx90_clk, .host_locked);

  // resets
  logic core_rst_n;
  logic tx_rst_n;
  logic tx_eclk_stop;
  logic tx_div_reset;
  logic host_rx_rst_n;
  logic host_tx_rst_n;
  logic host_stop;
  logic soft_core_reset;
  logic [1:0] soft_rx_reset;
  logic soft_tx_reset;
  logic soft_host_reset;
  logic host_link_up;
  logic host_link_lost;
  logic por_rst_n;

  reset_ctrl u_reset_ctrl (
    .reset_n, .core_clk, .core_locked, .tx_locked, .host_locked,
    .soft_core_reset, .soft_tx_reset, .soft_host_reset, .host_link_down(host_link_lost),
    .core_rst_n, .tx_sclk, .tx_eclk_stop, .tx_div_reset, .tx_rst_n,
    .host_rx_clk, .host_rx_rst_n, .host_tx_clk, .host_tx_rst_n, .host_stop);

  reset_sync u_por (.clk(core_clk), .async_rst_n(reset_n & core_locked), .sync_rst_n(por_rst_n));

  // copies of the core reset, one for each carrier (0 to 3), each receive pair (4, 5) and the
  // host port (6), so that no reset net spans the die. Each copy is asserted with core_rst_n and
  // released a cycle after it, all in the same cycle. They are kept, or synthesis would merge them
  // into one.
  logic [6:0] core_rst_copy_n;

  for (genvar copy = 0; copy < 7; copy++) begin : g_core_reset
    (* keep *) always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) core_rst_copy_n[copy] <= 1'b0;
      else core_rst_copy_n[copy] <= 1'b1;
    end
  end

  // fronthaul pairs
  logic [1:0]       pair_rx_rst_n;
  logic [1:0]       pair_hold;
  logic [1:0]       pair_clock_alive;
  logic [15:0][3:0] lane_q;
  logic [15:0]      delay_cflag;
  logic [15:0]      align_wd;
  logic [15:0]      delay_loadn;
  logic [15:0]      delay_move;
  logic [15:0]      delay_direction;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic eclk_stop;
    logic div_reset;
    logic lane_reset;
    logic [7:0][3:0] pair_lane_q;

    fh_rx_io #(.EDGE_CLOCK_1(p == 1)) u_io (
      .fh_clk(fh_clk[p]), .fh_data(fh_data[8*p +: 8]),
      .eclk_stop, .div_reset, .lane_reset,
      .align_wd(align_wd[8*p +: 8]), .delay_loadn(delay_loadn[8*p +: 8]),
      .delay_move(delay_move[8*p +: 8]), .delay_direction(delay_direction[8*p +: 8]),
      .sclk(rx_sclk[p]), .delay_cflag(delay_cflag[8*p +: 8]), .lane_q(pair_lane_q));

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign lane_q[8*p + lane] = pair_lane_q[lane];
    end

    // the pair's own copy of the core reset, so that the reset entering its rx_sclk
    // synchronizers starts next to the pair and not across the die
    logic pair_rst_n;

    reset_sync u_pair_reset (.clk(core_clk), .async_rst_n(core_rst_copy_n[4 + p]), .sync_rst_n(pair_rst_n));

    fh_rx_pair u_pair (
      .core_clk, .core_rst_n(pair_rst_n), .reset_request(soft_rx_reset[p]),
      .rx_sclk(rx_sclk[p]), .eclk_stop, .div_reset, .lane_reset,
      .rx_rst_n(pair_rx_rst_n[p]), .pair_hold(pair_hold[p]), .clock_alive(pair_clock_alive[p]));
  end

  // transmit edge clock and decoder-link lanes
  logic [15:0][3:0] dl_lane_d;

  dl_tx_io u_dl_io (
    .tx_eclk_raw, .eclk_stop(tx_eclk_stop), .div_reset(tx_div_reset), .oddr_reset(!tx_rst_n),
    .sclk(tx_sclk), .lane_d(dl_lane_d), .clk_d({4'b0101, 4'b0101}), .dl_data, .dl_clk);

  // host port
  logic [7:0]  rx_data;
  logic        rx_dv;
  logic        rx_err;
  logic [7:0]  tx_data;
  logic        tx_en;
  logic        tx_err;
  logic [3:0]  desc_valid;
  logic [31:0] desc_word;
  logic        desc_first;
  logic        desc_last;
  logic [3:0]  desc_ready;
  logic [3:0]  desc_accept;
  logic [3:0]  desc_reject;
  logic [3:0]  desc_reason [4];
  logic [3:0]  part2_valid;
  logic [15:0] part2_slot;
  logic [7:0]  part2_size;
  logic [3:0]  part2_refuse;
  logic [3:0]  part2_refuse_reason [4];
  logic [15:0] part2_refuse_slot [4];
  logic [3:0]  carrier_locked;
  logic [31:0] carrier_counters [4][16];
  logic [31:0] carrier_read [4];
  // only the counter index of the register address reaches the carriers
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] reg_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  uci_scale;
  logic [11:0] noise_floor;
  logic [11:0] noise_default;
  logic        noise_enable;
  logic [3:0]  report_ready;
  logic [3:0]  report_part2;
  logic [10:0] report_length [4];
  logic [10:0] report_index;
  logic [7:0]  report_byte [4];
  logic [3:0]  report_start;
  logic [3:0]  report_done;
  logic [3:0]  report_discard;
  logic [3:0]  report_taken;
  logic        report_flush;
  logic [1:0]  trace_point;
  logic [3:0]  tap_valid;
  logic [1:0]  tap_words [4];
  logic [63:0] tap_data [4];
  logic [3:0]  tap_symbol_start;
  logic [3:0]  tap_symbol [4];
  logic [15:0] tap_slot [4];
  logic        mdc_out;
  logic        mdio_out;
  logic        mdio_oe;
  logic        mdio_in;

  rgmii_io u_rgmii_io (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .host_rx_clk, .rx_data, .rx_dv, .rx_err,
    .host_tx_clk, .host_tx90_clk, .tx_data, .tx_en, .tx_err,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc_out, .mdio_out, .mdio_oe, .mdio_in, .mdc, .mdio);

  logic host_core_rst_n;

  reset_sync u_host_reset (.clk(core_clk), .async_rst_n(core_rst_copy_n[6]), .sync_rst_n(host_core_rst_n));

  host_port u_host_port (
    .clk(core_clk), .rst_n(host_core_rst_n), .por_rst_n,
    .host_rx_clk, .host_rx_rst_n, .rx_data, .rx_dv, .rx_err,
    .host_tx_clk, .host_tx_rst_n, .host_stop, .tx_data, .tx_en, .tx_err,
    .desc_valid, .desc_word, .desc_first, .desc_last, .desc_ready, .desc_accept, .desc_reject, .desc_reason,
    .part2_valid, .part2_slot, .part2_size, .part2_refuse, .part2_refuse_reason, .part2_refuse_slot,
    .pll_locked({host_locked, tx_locked, core_locked}), .phy_int_n, .clock_alive(pair_clock_alive),
    .carrier_locked, .carrier_read, .reg_address, .host_link_up, .host_link_lost,
    .soft_core_reset, .soft_rx_reset, .soft_tx_reset, .soft_host_reset, .uci_scale,
    .noise_floor, .noise_default, .noise_enable,
    .report_ready, .report_part2, .report_length, .report_index, .report_byte, .report_start, .report_done,
    .report_discard, .report_taken, .report_flush,
    .trace_point, .tap_valid, .tap_words, .tap_data, .tap_symbol_start, .tap_symbol, .tap_slot,
    .mdc(mdc_out), .mdio_out, .mdio_oe, .mdio_in);

  // carriers
  for (genvar c = 0; c < 4; c++) begin : g_carrier
    localparam int PAIR = c / 2;

    // each carrier releases its own reset, so no reset net spans the die
    logic carrier_rst_n;

    reset_sync u_carrier_reset (.clk(core_clk), .async_rst_n(core_rst_copy_n[c]), .sync_rst_n(carrier_rst_n));

    // and each unit of the carrier its own, so that no reset net spans more than
    // one unit; the carrier's copy of the core reset is released synchronously, so all
    // leave reset together
    logic lanes_rst_n;
    logic est_rst_n;
    logic reader_rst_n;
    logic uci_rst_n;
    logic framer_rst_n;

    reset_sync u_lanes_reset (.clk(core_clk), .async_rst_n(core_rst_copy_n[c]), .sync_rst_n(lanes_rst_n));
    reset_sync u_est_reset (.clk(core_clk), .async_rst_n(core_rst_copy_n[c]), .sync_rst_n(est_rst_n));
    reset_sync u_reader_reset (.clk(core_clk), .async_rst_n(core_rst_copy_n[c]), .sync_rst_n(reader_rst_n));
    reset_sync u_uci_reset (.clk(core_clk), .async_rst_n(core_rst_copy_n[c]), .sync_rst_n(uci_rst_n));
    reset_sync u_framer_reset (.clk(core_clk), .async_rst_n(core_rst_copy_n[c]), .sync_rst_n(framer_rst_n));

    // receive lanes
    logic        re_valid;
    logic [23:0] re_data;
    logic        re_first;
    logic [15:0] re_slot;
    logic [3:0]  re_symbol;
    logic        frame_end;
    logic        frame_good;
    logic        frame_abort;
    logic        clock_alive;
    logic [31:0] frames_good;
    logic [31:0] frames_bad;
    logic [31:0] frames_aborted;
    logic [31:0] lane_faults;
    logic [31:0] relocks;
    logic [31:0] fifo_overflows;
    logic [3:0]  lane_status;
    logic        rx_fifo_overflow;

    // the pair's hold and clock state cross the die from the pair's monitor beside
    // its pins, so each carrier takes them a cycle late from its own register
    logic lanes_pair_hold;
    logic lanes_clock_alive;

    always_ff @(posedge core_clk or negedge lanes_rst_n) begin
      if (!lanes_rst_n) begin
        lanes_pair_hold <= 1'b1;
        lanes_clock_alive <= 1'b0;
      end else begin
        lanes_pair_hold <= pair_hold[PAIR];
        lanes_clock_alive <= pair_clock_alive[PAIR];
      end
    end

    fh_rx_lanes #(.CARRIER(2'(c))) u_lanes (
      .rx_sclk(rx_sclk[PAIR]), .rx_rst_n(pair_rx_rst_n[PAIR]),
      .lane_q(lane_q[4*c +: 4]), .delay_cflag(delay_cflag[4*c +: 4]),
      .align_wd(align_wd[4*c +: 4]), .delay_loadn(delay_loadn[4*c +: 4]),
      .delay_move(delay_move[4*c +: 4]), .delay_direction(delay_direction[4*c +: 4]),
      .core_clk, .core_rst_n(lanes_rst_n), .pair_hold(lanes_pair_hold), .pair_clock_alive(lanes_clock_alive),
      .re_valid, .re_data, .re_first, .re_slot, .re_symbol, .frame_end, .frame_good, .frame_abort,
      .carrier_locked(carrier_locked[c]), .clock_alive,
      .frames_good, .frames_bad, .frames_aborted, .lane_faults, .relocks, .fifo_overflows,
      .lane_status, .fifo_overflow(rx_fifo_overflow));

    // slot writer, ring and descriptor buffers
    logic         wr_valid;
    logic [23:0]  wr_re;
    logic [2:0]   wr_class;
    logic [9:0]   wr_k;
    logic [3:0]   wr_symbol;
    logic         wr_parity;
    logic [1:0]   wr_dmrs_index;
    logic [30:0]  wr_dmrs_state;
    logic         wr_slot_start;
    logic         wr_comb;
    logic         wr_dmrs_boost;
    logic [13:0]  wr_dmrs_mask;
    logic         wr_slot_abort;
    logic [3:0]   wr_sizes;
    logic [15:0]  wr_slot;
    logic         slot_valid;
    logic [15:0]  slot_number;
    logic [3:0]   slot_reason;
    logic         slot_comb;
    logic [1:0]   slot_modulation;
    logic [13:0]  slot_ptrs_mask;
    logic [5:0]   slot_ptrs_offset;
    logic [1:0]   slot_ptrs_spacing;
    logic [279:0] slot_counts;
    logic [9:0]   slot_ack_res;
    logic [9:0]   slot_csi1_res;
    logic         slot_pop;
    logic         ring_rd_en;
    logic [13:0]  ring_rd_addr;
    logic [26:0]  ring_rd_data;
    logic [3:0]   reader_position;
    logic         reader_active;
    logic [31:0]  slots_dropped;
    logic [31:0]  desc_accepted;
    logic [31:0]  desc_rejected;
    logic [31:0]  desc_stale;
    logic [31:0]  last_drop;

    // two register slices carry descriptor words across the die, so neither
    // the words nor the ready make a round trip in one cycle
    logic        mid_desc_valid;
    logic        mid_desc_ready;
    logic [33:0] mid_desc;
    logic        ring_desc_valid;
    logic        ring_desc_ready;
    logic [31:0] ring_desc_word;
    logic        ring_desc_first;
    logic        ring_desc_last;

    skid_buffer #(.WIDTH(34)) u_desc_near_host (
      .clk(core_clk), .rst_n(carrier_rst_n),
      .in_valid(desc_valid[c]), .in_ready(desc_ready[c]), .in_data({desc_first, desc_last, desc_word}),
      .out_valid(mid_desc_valid), .out_ready(mid_desc_ready), .out_data(mid_desc));

    skid_buffer #(.WIDTH(34)) u_desc_near_ring (
      .clk(core_clk), .rst_n(carrier_rst_n),
      .in_valid(mid_desc_valid), .in_ready(mid_desc_ready), .in_data(mid_desc),
      .out_valid(ring_desc_valid), .out_ready(ring_desc_ready),
      .out_data({ring_desc_first, ring_desc_last, ring_desc_word}));

    slot_ring #(.CARRIER(2'(c))) u_ring (
      .clk(core_clk), .rst_n(carrier_rst_n),
      .re_valid, .re_data, .re_first, .re_slot, .re_symbol, .frame_end, .frame_good, .frame_abort,
      .carrier_locked(carrier_locked[c]), .clock_alive,
      .desc_valid(ring_desc_valid), .desc_word(ring_desc_word), .desc_first(ring_desc_first),
      .desc_last(ring_desc_last), .desc_ready(ring_desc_ready),
      .desc_accept(desc_accept[c]), .desc_reject(desc_reject[c]), .desc_reason(desc_reason[c]),
      .wr_valid, .wr_re, .wr_class, .wr_k, .wr_symbol, .wr_parity, .wr_slot, .wr_sizes, .wr_dmrs_index,
      .wr_dmrs_state,
      .wr_slot_start, .wr_comb, .wr_dmrs_boost, .wr_dmrs_mask, .wr_slot_abort,
      .slot_valid, .slot_number, .slot_reason, .slot_first_symbol(), .slot_num_symbols(),
      .slot_dmrs_mask(), .slot_comb, .slot_data_on_dmrs(), .slot_modulation, .slot_ptrs_mask,
      .slot_ptrs_offset, .slot_ptrs_spacing, .slot_counts, .slot_ack_res, .slot_csi1_res, .slot_pop,
      .ring_rd_en, .ring_rd_addr, .ring_rd_data, .reader_position, .reader_active,
      .slots_dropped, .desc_accepted, .desc_rejected, .desc_stale, .last_drop);

    // channel estimator
    logic         est_done;
    logic         est_parity;
    logic         sym_start;
    logic         sym_parity;
    logic [3:0]   sym_index;
    logic         sym_ready;
    logic         sym_is_dmrs;
    logic [15:0]  sym_phi;
    logic         h_req;
    logic [9:0]   h_k;
    logic         h_nearest;
    logic         h_valid;
    logic [17:0]  h_re;
    logic [17:0]  h_im;
    logic [8:0]   ref_m;
    logic [1:0]   ref_bits;
    logic [1:0]   parity_in_use;

    chan_est u_est (
      .clk(core_clk), .rst_n(est_rst_n),
      .wr_valid, .wr_re, .wr_class, .wr_k, .wr_symbol, .wr_parity, .wr_dmrs_index, .wr_dmrs_state,
      .wr_slot_start, .wr_comb, .wr_dmrs_boost, .wr_dmrs_mask, .wr_slot_abort,
      .est_done, .est_parity, .sym_start, .sym_parity, .sym_index, .sym_ready, .sym_is_dmrs, .sym_phi,
      .h_req, .h_k, .h_nearest, .h_valid, .h_re(h_re), .h_im(h_im), .ref_m, .ref_bits, .parity_in_use);

    // ring reader, phase, equalizer
    logic         eq_valid;
    logic [23:0]  eq_re;
    logic [2:0]   eq_class;
    logic [9:0]   eq_k;
    logic [3:0]   eq_symbol;
    logic [15:0]  eq_slot;
    logic         eq_symbol_start;
    logic [23:0]  eq_noise;
    logic         eq_noise_default;
    logic [9:0]   eq_count_n;
    logic [9:0]   eq_count_m;
    logic         eq_symbol_end;
    logic         eq_drop;
    logic [3:0]   eq_reason;
    logic         dl_ready;
    logic         framer_ready;

    // The framer's ready comes from the decoder-link side of the die, so the reader
    // takes it a cycle late. Ready falls only on a start or drop of the reader, and
    // the reader never sends two of them in consecutive cycles, so the late copy is
    // never high when the live one is low at an event. The assertion checks it.
    always_ff @(posedge core_clk or negedge reader_rst_n) begin
      if (!reader_rst_n) dl_ready <= 1'b0;
      else dl_ready <= framer_ready;
    end

`ifndef SYNTHESIS
    always_ff @(posedge core_clk) begin
      assert (!((eq_symbol_start || eq_drop) && !framer_ready))
        else $error("carrier %0d: reader event while the framer is not ready", c);
    end
`endif

    symbol_reader u_reader (
      .clk(core_clk), .rst_n(reader_rst_n),
      .slot_valid, .slot_number, .slot_reason, .slot_comb, .slot_ptrs_mask, .slot_ptrs_offset,
      .slot_ptrs_spacing, .slot_counts, .slot_pop,
      .ring_rd_en, .ring_rd_addr, .ring_rd_data, .reader_position, .reader_active,
      .est_done, .est_parity, .sym_start, .sym_parity, .sym_index, .sym_ready, .sym_is_dmrs, .sym_phi,
      .h_req, .h_k, .h_nearest, .h_valid, .h_re, .h_im, .ref_m, .ref_bits, .parity_in_use,
      .eq_valid, .eq_re, .eq_class, .eq_k, .eq_symbol, .eq_slot, .eq_symbol_start,
      .eq_noise, .eq_noise_default, .eq_count_n, .eq_count_m, .eq_symbol_end, .eq_drop, .eq_reason, .dl_ready,
      .noise_floor, .noise_default);

    // The demapper takes the equalized stream and the head of the slot queue a cycle
    // late, all together, so its wide context enables start at a register near it and
    // not at the framer's ready. It only reads the stream, so nothing else moves.
    // UCI_SCALE and the scaling enable arrive without that register, so the demapper
    // samples them in the cycle in which the reader samples the noise fields.
    logic        uci_eq_valid;
    logic [23:0] uci_eq_re;
    logic [2:0]  uci_eq_class;
    logic [9:0]  uci_eq_k;
    logic [3:0]  uci_eq_symbol;
    logic [15:0] uci_eq_slot;
    logic        uci_eq_symbol_start;
    logic [23:0] uci_eq_noise;
    logic        uci_eq_symbol_end;
    logic        uci_eq_drop;
    logic [3:0]  uci_eq_reason;
    logic        uci_eq_slot_claim;
    logic [1:0]  uci_slot_modulation;
    logic [9:0]  uci_slot_ack_res;
    logic [9:0]  uci_slot_csi1_res;

    always_ff @(posedge core_clk or negedge uci_rst_n) begin
      if (!uci_rst_n) begin
        uci_eq_valid <= 1'b0;
        uci_eq_symbol_start <= 1'b0;
        uci_eq_symbol_end <= 1'b0;
        uci_eq_drop <= 1'b0;
        uci_eq_slot_claim <= 1'b0;
      end else begin
        uci_eq_valid <= eq_valid;
        uci_eq_symbol_start <= eq_symbol_start;
        uci_eq_symbol_end <= eq_symbol_end;
        uci_eq_drop <= eq_drop;
        uci_eq_slot_claim <= (eq_symbol_start && eq_symbol == 4'd0) || eq_drop;
      end
    end

    always_ff @(posedge core_clk) begin
      uci_eq_re <= eq_re;
      uci_eq_class <= eq_class;
      uci_eq_k <= eq_k;
      uci_eq_symbol <= eq_symbol;
      uci_eq_slot <= eq_slot;
      uci_eq_reason <= eq_reason;
      uci_eq_noise <= eq_noise;
      uci_slot_modulation <= slot_modulation;
      uci_slot_ack_res <= slot_ack_res;
      uci_slot_csi1_res <= slot_csi1_res;
    end

    // uci demapper, reports and part 2 requests
    logic        part2_queued;
    logic        trace_valid;
    logic [3:0]  trace_qm;
    logic [63:0] trace_bits;

    uci_demap u_uci (
      .clk(core_clk), .rst_n(uci_rst_n),
      .eq_valid(uci_eq_valid), .eq_re(uci_eq_re), .eq_class(uci_eq_class), .eq_k(uci_eq_k),
      .eq_symbol(uci_eq_symbol), .eq_slot(uci_eq_slot), .eq_symbol_start(uci_eq_symbol_start),
      .eq_noise(uci_eq_noise), .eq_symbol_end(uci_eq_symbol_end), .eq_drop(uci_eq_drop),
      .eq_reason(uci_eq_reason),
      .eq_slot_claim(uci_eq_slot_claim),
      .slot_modulation(uci_slot_modulation), .slot_ack_res(uci_slot_ack_res),
      .slot_csi1_res(uci_slot_csi1_res), .uci_scale, .noise_enable,
      .wr_valid, .wr_class, .wr_sizes, .wr_slot, .wr_slot_start,
      .part2_valid(part2_valid[c]), .part2_slot, .part2_size, .part2_refuse(part2_refuse[c]),
      .part2_refuse_reason(part2_refuse_reason[c]), .part2_refuse_slot(part2_refuse_slot[c]), .part2_queued,
      .report_ready(report_ready[c]), .report_part2(report_part2[c]), .report_length(report_length[c]),
      .report_index, .report_byte(report_byte[c]), .report_start(report_start[c]), .report_done(report_done[c]),
      .report_discard(report_discard[c]), .report_taken(report_taken[c]), .report_flush,
      .trace_valid, .trace_qm, .trace_bits);


    // trace tap of this carrier, registered before the host selects it
    trace_tap u_tap (
      .clk(core_clk), .rst_n(carrier_rst_n), .point(trace_point),
      .wr_valid, .wr_re, .wr_class, .wr_k, .wr_symbol, .re_slot,
      .eq_valid, .eq_re, .eq_class, .eq_k, .eq_symbol, .eq_slot,
      .trace_valid, .trace_qm, .trace_bits,
      .tap_valid(tap_valid[c]), .tap_words(tap_words[c]), .tap_data(tap_data[c]),
      .tap_symbol_start(tap_symbol_start[c]), .tap_symbol(tap_symbol[c]), .tap_slot(tap_slot[c]));

    // decoder-link framer
    logic [15:0] framer_lane_d;
    logic        dl_fifo_overflow;
    logic        dl_frame_dropped;

    dl_framer #(.CARRIER(c)) u_framer (
      .clk(core_clk), .rst_n(framer_rst_n),
      .eq_valid, .eq_re, .eq_class, .eq_symbol, .eq_slot, .eq_symbol_start, .eq_noise, .eq_noise_default,
      .eq_count_n, .eq_count_m, .eq_symbol_end, .eq_drop, .eq_reason, .dl_ready(framer_ready),
      .tx_sclk, .tx_rst_n, .lane_d(framer_lane_d),
      .frame_dropped(dl_frame_dropped), .fifo_overflow(dl_fifo_overflow));

    for (genvar lane = 0; lane < 4; lane++) begin : g_dl_lane
      assign dl_lane_d[4*c + lane] = framer_lane_d[4*lane +: 4];
    end

    // counters
    logic [31:0] slots_read;
    logic [31:0] dl_frames_lost;
    logic [31:0] part2_reports;
    logic [31:0] part2_refused;

    always_ff @(posedge core_clk or negedge carrier_rst_n) begin
      if (!carrier_rst_n) begin
        slots_read <= '0;
        dl_frames_lost <= '0;
        part2_reports <= '0;
        part2_refused <= '0;
      end else begin
        if (slot_pop && slot_reason == 4'd0) slots_read <= slots_read + 32'd1;
        if (dl_frame_dropped) dl_frames_lost <= dl_frames_lost + 32'd1;
        if (part2_queued) part2_reports <= part2_reports + 32'd1;
        if (part2_refuse[c]) part2_refused <= part2_refused + 32'd1;
      end
    end

`ifndef SYNTHESIS
    // crossing fifo overflows
    always_ff @(posedge core_clk) begin
      assert (!rx_fifo_overflow) else $error("carrier %0d: receive crossing fifo overflow", c);
      assert (!dl_fifo_overflow) else $error("carrier %0d: decoder-link fifo overflow", c);
    end
`endif

    // the carrier's own counter for the register address. The address crosses
    // the die from the host port, so it is registered here before the select.
    logic [3:0]  counter_select;
    logic [31:0] counter_read;

    always_ff @(posedge core_clk or negedge carrier_rst_n) begin
      if (!carrier_rst_n) begin
        counter_select <= '0;
        counter_read <= '0;
      end else begin
        counter_select <= reg_address[5:2];
        counter_read <= carrier_counters[c][counter_select];
      end
    end

    assign carrier_read[c] = counter_read;

    assign carrier_counters[c] = '{frames_good, frames_bad, frames_aborted, lane_faults, relocks,
                                   slots_read, slots_dropped, desc_accepted, desc_rejected, desc_stale,
                                   {28'h0, lane_status}, fifo_overflows, last_drop, dl_frames_lost,
                                   part2_reports, part2_refused};
  end

  // board
  logic [25:0] heartbeat;

  always_ff @(posedge core_clk or negedge core_rst_copy_n[6]) begin
    if (!core_rst_copy_n[6]) heartbeat <= '0;
    else heartbeat <= heartbeat + 26'd1;
  end

  assign phy_reset_n = por_rst_n;
  assign led = {heartbeat[25], host_link_up, &carrier_locked, core_locked};

endmodule
