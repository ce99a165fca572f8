module host_port #(
  parameter int TRACE_BYTE_LATENCY = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_rst_n,

  // rgmii, after the DDR cells
  input  logic        host_rx_clk,
  input  logic        host_rx_rst_n,
  input  logic [7:0]  rx_data,
  input  logic        rx_dv,
  input  logic        rx_err,
  input  logic        host_tx_clk,
  input  logic        host_tx_rst_n,
  input  logic        host_stop,
  output logic [7:0]  tx_data,
  output logic        tx_en,
  output logic        tx_err,

  // descriptors to the carriers
  output logic [3:0]  desc_valid,
  output logic [31:0] desc_word,
  output logic        desc_first,
  output logic        desc_last,
  input  logic [3:0]  desc_ready,
  input  logic [3:0]  desc_accept,
  input  logic [3:0]  desc_reject,
  input  logic [3:0]  desc_reason [4],

  // part 2 requests to the carriers
  output logic [3:0]  part2_valid,
  output logic [15:0] part2_slot,
  output logic [7:0]  part2_size,
  input  logic [3:0]  part2_refuse,
  input  logic [3:0]  part2_refuse_reason [4],
  input  logic [15:0] part2_refuse_slot [4],

  // status and registers
  input  logic [2:0]  pll_locked,
  input  logic        phy_int_n,
  input  logic [1:0]  clock_alive,
  input  logic [3:0]  carrier_locked,
  input  logic [31:0] carrier_read [4],
  output logic [15:0] reg_address,
  output logic        host_link_up,
  output logic        host_link_lost,
  output logic        soft_core_reset,
  output logic [1:0]  soft_rx_reset,
  output logic        soft_tx_reset,
  output logic        soft_host_reset,
  output logic [7:0]  uci_scale,
  output logic [11:0] noise_floor,
  output logic [11:0] noise_default,
  output logic        noise_enable,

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
  output logic        report_flush,

  // trace taps, registered in each carrier
  output logic [1:0]  trace_point,
  input  logic [3:0]  tap_valid,
  input  logic [1:0]  tap_words [4],
  input  logic [63:0] tap_data [4],
  input  logic [3:0]  tap_symbol_start,
  input  logic [3:0]  tap_symbol [4],
  input  logic [15:0] tap_slot [4],

  // phy management
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  // receive mac
  logic       rx_fifo_wr_en;
  logic [8:0] rx_fifo_wr_data;
  logic       rx_fifo_commit;
  logic       rx_fifo_rollback;
  logic [11:0] rx_fifo_free;
  logic       rx_frame_bad;

  mac_rx u_mac_rx (
    .clk(host_rx_clk), .rst_n(host_rx_rst_n),
    .rx_data, .rx_dv, .rx_err,
    .fifo_wr_en(rx_fifo_wr_en), .fifo_wr_data(rx_fifo_wr_data),
    .fifo_commit(rx_fifo_commit), .fifo_rollback(rx_fifo_rollback),
    .fifo_free(rx_fifo_free),
    .frame_good(), .frame_bad(rx_frame_bad));

  // in-band link status between frames, kept out of the host_rx reset so it can end it
  logic link_status_rx;
  logic link_rst_n;

  reset_sync u_link_reset (.clk(host_rx_clk), .async_rst_n(por_rst_n), .sync_rst_n(link_rst_n));

  always_ff @(posedge host_rx_clk or negedge link_rst_n) begin
    if (!link_rst_n) link_status_rx <= 1'b0;
    else if (!rx_dv && !rx_err) link_status_rx <= rx_data[0];
  end

  sync_bits u_link_sync (.clk, .rst_n, .d(link_status_rx), .q(host_link_up));

  // a falling link resets the host domains once
  logic link_was_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) link_was_up <= 1'b0;
    else link_was_up <= host_link_up;
  end

  assign host_link_lost = link_was_up && !host_link_up;

  // the carriers discard their reports while the link is down, registered for the route across the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) report_flush <= 1'b0;
    else report_flush <= !host_link_up;
  end

  // status inputs from other domains and the board
  logic [2:0] pll_locked_core;
  logic       phy_interrupt;

  sync_bits #(.WIDTH(4)) u_status_sync (.clk, .rst_n, .d({!phy_int_n, pll_locked}), .q({phy_interrupt, pll_locked_core}));

  // bad frames counted in core
  logic bad_pulse;
  logic [31:0] host_frames_bad;
  logic [31:0] host_frames_ignored;
  logic [31:0] report_gaps;
  logic [31:0] events_lost;

  // the core ends of the host crossings stop a cycle after the request that resets host_rx and
  // host_tx, before a pointer of those domains returns to 0
  logic stop_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stop_core <= 1'b1;
    else stop_core <= host_stop;
  end

  pulse_sync #(.DST_FAR_SYNC(1'b1)) u_bad_sync (
    .src_clk(host_rx_clk), .src_rst_n(host_rx_rst_n), .src_pulse(rx_frame_bad), .src_busy(),
    .dst_clk(clk), .dst_rst_n(rst_n), .dst_stop(stop_core), .dst_pulse(bad_pulse));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) host_frames_bad <= '0;
    else if (bad_pulse) host_frames_bad <= host_frames_bad + 32'd1;
  end

  // receive frame fifo, committed on a good FCS
  logic       rx_empty;
  logic       rx_resetting;
  logic [8:0] rx_rd_data;
  logic       rx_rd_en;

  frame_fifo #(.ADDR_WIDTH(11), .RD_FAR_SYNC(1'b1)) u_rx_fifo (
    .wr_clk(host_rx_clk), .wr_rst_n(host_rx_rst_n), .wr_stop(1'b0), .wr_en(rx_fifo_wr_en), .wr_data(rx_fifo_wr_data),
    .wr_commit(rx_fifo_commit), .wr_rollback(rx_fifo_rollback), .wr_free(rx_fifo_free), .wr_resetting(),
    .rd_clk(clk), .rd_rst_n(rst_n), .rd_stop(stop_core), .rd_en(rx_rd_en), .rd_data(rx_rd_data), .rd_empty(rx_empty),
    .rd_resetting(rx_resetting));

  // parser, registers and frame builder
  logic        tx_wr_en;
  logic [8:0]  tx_wr_data;
  logic        tx_commit;
  logic        tx_rollback;
  logic        tx_resetting;
  logic [11:0] tx_free;
  logic        frame_left;
  logic        reg_write;
  logic        reg_read;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic [47:0] mac_address;
  logic [47:0] host_mac_address;
  logic        trace_ready;
  logic [1:0]  trace_carrier;
  logic [10:0] trace_length;
  logic [10:0] trace_index;
  logic [7:0]  trace_byte;
  logic        trace_start;
  logic        trace_done;
  logic        trace_cut;

  host_core #(.TRACE_BYTE_LATENCY(TRACE_BYTE_LATENCY)) u_core (
    .clk, .rst_n,
    .rx_empty, .rx_resetting, .rx_data(rx_rd_data), .rx_rd_en,
    .tx_wr_en, .tx_wr_data, .tx_commit, .tx_rollback, .tx_free, .tx_resetting, .frame_left, .host_link_up,
    .desc_valid, .desc_word, .desc_first, .desc_last, .desc_ready, .desc_accept, .desc_reject, .desc_reason,
    .part2_valid, .part2_slot, .part2_size, .part2_refuse, .part2_refuse_reason, .part2_refuse_slot,
    .reg_write, .reg_read, .reg_address, .reg_write_data, .reg_read_data,
    .report_ready, .report_part2, .report_length, .report_index, .report_byte, .report_start, .report_done,
    .report_discard, .report_taken, .report_gaps,
    .trace_ready, .trace_carrier, .trace_length, .trace_index, .trace_byte, .trace_start, .trace_done, .trace_cut,
    .mac_address, .host_mac_address, .frames_ignored(host_frames_ignored), .events_lost);

  // the cleared bits of TRACE_CONTROL are only read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] trace_control;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] trace_length_words;
  logic        trace_arm;
  logic [2:0]  trace_state;
  logic [12:0] trace_words;
  logic        mdio_start;
  logic        mdio_write;
  logic [4:0]  mdio_phy_address;
  logic [4:0]  mdio_reg_address;
  logic [15:0] mdio_write_data;
  logic        mdio_busy;
  logic        mdio_read_error;
  logic [15:0] mdio_read_data;

  host_regs u_regs (
    .clk, .rst_n,
    .reg_write, .reg_read, .reg_address, .reg_write_data, .reg_read_data,
    .pll_locked(pll_locked_core), .phy_interrupt, .clock_alive, .carrier_locked, .host_link_up,
    .report_gaps, .host_frames_bad, .host_frames_ignored, .events_lost, .carrier_read,
    .trace_state, .trace_words, .mdio_busy, .mdio_read_error, .mdio_read_data,
    .soft_core_reset, .soft_rx_reset, .soft_tx_reset, .soft_host_reset,
    .uci_scale, .noise_floor, .noise_default, .noise_enable,
    .mac_address, .host_mac_address, .trace_control, .trace_length(trace_length_words), .trace_arm,
    .mdio_start, .mdio_write, .mdio_phy_address, .mdio_reg_address, .mdio_write_data);

  // phy management
  mdio_master #(.DIVIDE(24)) u_mdio (
    .clk, .rst_n,
    .start(mdio_start), .write(mdio_write), .phy_address(mdio_phy_address), .reg_address(mdio_reg_address),
    .write_data(mdio_write_data), .busy(mdio_busy), .read_data(mdio_read_data), .read_error(mdio_read_error),
    .mdc, .mdio_out, .mdio_oe, .mdio_in);

  // every carrier's tap enters registers of its own, because the carriers are across the die,
  // and the captured carrier is selected behind them
  logic [1:0]  trace_tap_carrier;
  logic [3:0]  tap_valid_q;
  logic [1:0]  tap_words_q [4];
  logic [63:0] tap_data_q [4];
  logic [3:0]  tap_symbol_start_q;
  logic [3:0]  tap_symbol_q [4];
  logic [15:0] tap_slot_q [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid_q <= '0;
      tap_symbol_start_q <= '0;
    end else begin
      tap_valid_q <= tap_valid;
      tap_symbol_start_q <= tap_symbol_start;
    end
  end

  always_ff @(posedge clk) begin
    tap_words_q <= tap_words;
    tap_data_q <= tap_data;
    tap_symbol_q <= tap_symbol;
    tap_slot_q <= tap_slot;
  end

  wire        trace_tap_valid = tap_valid_q[trace_tap_carrier];
  wire [1:0]  trace_tap_words = tap_words_q[trace_tap_carrier];
  wire [63:0] trace_tap_data = tap_data_q[trace_tap_carrier];
  wire        trace_tap_symbol_start = tap_symbol_start_q[trace_tap_carrier];
  wire [3:0]  trace_tap_symbol = tap_symbol_q[trace_tap_carrier];
  wire [15:0] trace_tap_slot = tap_slot_q[trace_tap_carrier];

  trace_capture u_trace (
    .clk, .rst_n,
    .arm(trace_arm), .enable(trace_control[0]), .control_carrier(trace_control[5:4]),
    .control_point(trace_control[9:8]), .control_at_slot(trace_control[12]), .control_slot(trace_control[31:16]),
    .control_length(trace_length_words), .state(trace_state), .words_captured(trace_words),
    .capture_carrier(trace_tap_carrier), .capture_point(trace_point),
    .tap_valid(trace_tap_valid), .tap_words(trace_tap_words), .tap_data(trace_tap_data),
    .tap_symbol_start(trace_tap_symbol_start), .tap_symbol(trace_tap_symbol), .tap_slot(trace_tap_slot),
    .frame_ready(trace_ready), .frame_length(trace_length), .frame_index(trace_index), .frame_byte(trace_byte),
    .frame_start(trace_start), .frame_done(trace_done), .frame_cut(trace_cut));

  assign trace_carrier = trace_tap_carrier;

  // transmit frame fifo and mac
  logic       tx_empty;
  logic [8:0] tx_rd_data;
  logic       tx_rd_en;

  frame_fifo #(.ADDR_WIDTH(11), .OUTPUT_REGISTER(1'b1), .WR_FAR_SYNC(1'b1)) u_tx_fifo (
    .wr_clk(clk), .wr_rst_n(rst_n), .wr_stop(stop_core), .wr_en(tx_wr_en), .wr_data(tx_wr_data),
    .wr_commit(tx_commit), .wr_rollback(tx_rollback), .wr_free(tx_free), .wr_resetting(tx_resetting),
    .rd_clk(host_tx_clk), .rd_rst_n(host_tx_rst_n), .rd_stop(1'b0), .rd_en(tx_rd_en), .rd_data(tx_rd_data), .rd_empty(tx_empty),
    .rd_resetting());

  logic frame_sent;

  mac_tx u_mac_tx (
    .clk(host_tx_clk), .rst_n(host_tx_rst_n),
    .fifo_empty(tx_empty), .fifo_rd_data(tx_rd_data), .fifo_rd_en(tx_rd_en),
    .tx_data, .tx_en, .tx_err, .frame_sent);

  // Each frame sent flips a toggle that only the core reset clears, so a link fall cannot take
  // back a frame that left. The toggle moves at most once in 84 host_tx cycles.
  logic sent_rst_n;
  logic sent_toggle;
  logic sent_toggle_core;
  logic sent_seen;

  reset_sync u_sent_reset (.clk(host_tx_clk), .async_rst_n(rst_n), .sync_rst_n(sent_rst_n));

  always_ff @(posedge host_tx_clk or negedge sent_rst_n) begin
    if (!sent_rst_n) sent_toggle <= 1'b0;
    else if (frame_sent) sent_toggle <= !sent_toggle;
  end

  sync_bits u_sent_sync (.clk, .rst_n, .d(sent_toggle), .q(sent_toggle_core));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_seen <= 1'b0;
      frame_left <= 1'b0;
    end else begin
      sent_seen <= sent_toggle_core;
      frame_left <= sent_toggle_core != sent_seen;
    end
  end

endmodule
