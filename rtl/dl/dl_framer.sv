module dl_framer #(
  parameter int CARRIER = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        eq_valid,
  input  logic [23:0] eq_re,
  input  logic [2:0]  eq_class,
  input  logic [3:0]  eq_symbol,
  input  logic [15:0] eq_slot,
  input  logic        eq_symbol_start,
  input  logic [23:0] eq_noise,
  input  logic        eq_noise_default,
  input  logic [9:0]  eq_count_n,
  input  logic [9:0]  eq_count_m,
  input  logic        eq_symbol_end,
  input  logic        eq_drop,
  input  logic [3:0]  eq_reason,
  output logic        dl_ready,

  input  logic        tx_sclk,
  input  logic        tx_rst_n,
  output logic [15:0] lane_d,

  output logic        frame_dropped,
  output logic        fifo_overflow
);

  localparam int FRAME_COUNT_WIDTH = 10;

  // The tx side leaves reset only when both resets are released. The core side sees the tx
  // reset through the FIFO's synchronizer and is held on core_clk edges while it lasts.
  logic core_run_n;
  logic tx_run_n;
  logic tx_down;

  reset_sync u_core_run (.clk(clk), .async_rst_n(rst_n), .sync_rst_n(core_run_n));
  reset_sync u_tx_run (.clk(tx_sclk), .async_rst_n(rst_n & tx_rst_n), .sync_rst_n(tx_run_n));

  // frame words
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        fifo_full;
  logic [11:0] fifo_level;

  // room for two whole frames, so one is sent while the next is built; the
  // level is a cycle old, which the 34 words of slack above a frame cover
  logic fifo_room;

  // in a tx reset the builder takes every symbol and drops it whole, so the reader never waits
  always_ff @(posedge clk or negedge core_run_n) begin
    if (!core_run_n) fifo_room <= 1'b0;
    else fifo_room <= tx_down || fifo_level <= 12'(2048 - 640);
  end

  dl_frame_build #(.CARRIER(CARRIER)) u_build (
    .clk, .rst(!rst_n),
    .eq_valid, .eq_re, .eq_class, .eq_symbol, .eq_slot,
    .eq_symbol_start, .eq_noise, .eq_noise_default, .eq_count_n, .eq_count_m, .eq_symbol_end,
    .eq_drop, .eq_reason, .dl_ready,
    .word_valid, .word_data, .word_last,
    .fifo_room, .link_down(tx_down),
    .frame_dropped);

  // crossing fifo
  logic        rd_en;
  logic [32:0] rd_data;
  logic        rd_empty;

  async_fifo #(.WIDTH(33), .ADDR_WIDTH(11), .READ_LAST(0), .WR_FAR_SYNC(1'b1)) u_fifo (
    .wr_clk(clk), .wr_rst_n(rst_n), .wr_stop(1'b0), .wr_held(tx_down), .wr_en(word_valid),
    .wr_data({word_last, word_data}), .wr_full(fifo_full),
    .wr_overflow(fifo_overflow), .wr_level(fifo_level),
    .rd_clk(tx_sclk), .rd_rst_n(tx_rst_n), .rd_stop(1'b0), .rd_held(), .rd_en, .rd_data,
    .rd_valid(), .rd_empty, .rd_level());

  // completed frames, Gray coded across
  logic [FRAME_COUNT_WIDTH-1:0] frames_written;
  logic [FRAME_COUNT_WIDTH-1:0] frames_written_gray;
  logic [FRAME_COUNT_WIDTH-1:0] frames_seen_gray;
  logic [FRAME_COUNT_WIDTH-1:0] frames_seen;
  logic [FRAME_COUNT_WIDTH-1:0] frames_sent;
  logic [FRAME_COUNT_WIDTH-1:0] frames_sent_gray;
  logic                         frame_taken;

  always_ff @(posedge clk or negedge core_run_n) begin
    if (!core_run_n) begin
      frames_written <= '0;
      frames_written_gray <= '0;
    end else if (tx_down) begin
      frames_written <= '0;
      frames_written_gray <= '0;
    end else if (word_valid && word_last && !fifo_full) begin
      frames_written <= frames_written + 1'b1;
      frames_written_gray <= (frames_written + 1'b1) ^ ((frames_written + 1'b1) >> 1);
    end
  end

  sync_bits #(.WIDTH(FRAME_COUNT_WIDTH)) u_frames_sync (
    .clk(tx_sclk), .rst_n(tx_run_n), .d(frames_written_gray), .q(frames_seen_gray));

  // the counts are compared in Gray code, so nothing is decoded on this side,
  // and two bits at a time, so the compare stays two levels deep
  logic frame_ready;
  (* keep *) logic [FRAME_COUNT_WIDTH/2-1:0] frames_differ;

  for (genvar pair = 0; pair < FRAME_COUNT_WIDTH / 2; pair++) begin : g_differ
    assign frames_differ[pair] = frames_seen[2*pair +: 2] != frames_sent_gray[2*pair +: 2];
  end

  always_ff @(posedge tx_sclk or negedge tx_run_n) begin
    if (!tx_run_n) begin
      frames_seen <= '0;
      frames_sent <= '0;
      frames_sent_gray <= '0;
      frame_ready <= 1'b0;
    end else begin
      frames_seen <= frames_seen_gray;
      if (frame_taken) begin
        frames_sent <= frames_sent + 1'b1;
        frames_sent_gray <= (frames_sent + 1'b1) ^ ((frames_sent + 1'b1) >> 1);
      end
      frame_ready <= |frames_differ && !frame_taken;
    end
  end

  dl_lane_tx u_lanes (
    .sclk(tx_sclk), .rst_n(tx_run_n),
    .frame_ready, .frame_taken,
    .rd_en, .rd_data, .rd_empty,
    .lane_d);

endmodule
