module dl_frame_build #(
  parameter int CARRIER = 0
) (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst,
  /* verilator lint_on SYNCASYNCNET */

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

  // frame words toward the crossing fifo
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  input  logic        fifo_room,
  input  logic        link_down,

  output logic        frame_dropped
);

  localparam logic [2:0] CLASS_DATA = 3'd1;
  localparam logic [2:0] CLASS_CAND = 3'd6;
  localparam logic [7:0] VERSION = 8'h20;

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 31; i >= 0; i--) begin
      if (c[31] ^ data[i]) c = {c[30:0], 1'b0} ^ 32'h04C1_1DB7;
      else                 c = {c[30:0], 1'b0};
    end
    return c;
  endfunction

  // with a word as wide as the register the update depends on crc ^ data
  // only, and each bit is the parity of a fixed subset of those 32 bits
  function automatic logic [1023:0] crc_matrix();
    logic [1023:0] rows;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = crc_word(32'h1 << j, 32'h0);
      for (int i = 0; i < 32; i++) rows[32*i + j] = column[i];
    end
    return rows;
  endfunction

  localparam logic [1023:0] CRC_ROWS = crc_matrix();

  // one-hot, so that every decision reads a single state flop
  typedef enum logic [5:0] {
    IDLE = 6'b000001, BODY = 6'b000010, FLUSH = 6'b000100, BITMAP = 6'b001000,
    CRC_WAIT = 6'b010000, CRC = 6'b100000
  } state_t;
  state_t state;

  wire in_idle = state[0];
  wire in_body = state[1];
  wire in_flush = state[2];
  wire in_bitmap = state[3];
  wire in_crc_wait = state[4];
  wire in_crc = state[5];

  logic [2:0]   header_pending;
  logic [31:0]  header_word [3];
  logic [31:0]  crc;
  logic [9:0]   payload_seen;
  logic [9:0]   count_n;
  logic [9:0]   count_m;
  logic         discard;
  logic         header_only;

  // a symbol starts only while a whole frame fits, then its REs come at full rate
  assign dl_ready = in_idle && fifo_room;

  wire header_busy = header_pending[0];

  // payload REs wait three cycles so the header words go out first
  logic [2:0]  delay_keep;
  logic [2:0]  delay_candidate;
  logic [2:0]  delay_end;
  logic [23:0] delay_re [3];

  wire         keep_now = eq_valid && in_body && (eq_class == CLASS_DATA || eq_class == CLASS_CAND);
  wire         late_keep = delay_keep[2];
  wire [23:0]  late_re = delay_re[2];
  wire         late_end = delay_end[2];

  // four REs make three words
  // The held bytes and the new RE's bytes are placed by the phase alone and
  // masked afterwards, so no select waits for another.
  logic [1:0]  pack_phase;
  logic [23:0] pack_hold;
  logic        pack_emit;
  (* keep *) logic [31:0] pack_word;
  logic [31:0] pack_held;
  logic [31:0] pack_new;

  always_comb begin
    case (pack_phase)
      2'd1: begin pack_held = {pack_hold, 8'h0}; pack_new = {24'h0, late_re[23:16]}; end
      2'd2: begin pack_held = {pack_hold[23:8], 16'h0}; pack_new = {16'h0, late_re[23:8]}; end
      2'd3: begin pack_held = {pack_hold[23:16], 24'h0}; pack_new = {8'h0, late_re}; end
      default: begin pack_held = 32'h0; pack_new = 32'h0; end
    endcase
    pack_emit = (late_keep || in_flush) && pack_phase != 2'd0;
    pack_word = ((late_keep || in_flush) ? pack_held : 32'h0) | (late_keep ? pack_new : 32'h0);
  end

  // candidate bitmap, 32 payload REs a word
  localparam int BITMAP_GROUPS = 4;
  localparam int GROUP_WIDTH = 32 / BITMAP_GROUPS;

  logic [31:0] bitmap_bits;
  logic [5:0]  bitmap_fill;
  logic [4:0]  bitmap_write_index;
  logic [4:0]  bitmap_index;
  logic [4:0]  bitmap_index_next;
  logic [4:0]  bitmap_last;
  logic        bitmap_write;
  logic [31:0] bitmap_write_data;
  logic [31:0] bitmap_word;

  // Each group of the LUT RAM is read with its own copy of the index, kept
  // apart in synthesis, because a single index register would fan out to
  // every read port of the bitmap. The copies take the reset asynchronously,
  // since synthesis folds an address register with a synchronous reset into
  // its read port and then rebuilds one shared register for all groups.
  for (genvar group = 0; group < BITMAP_GROUPS; group++) begin : g_bitmap
    logic [GROUP_WIDTH-1:0] memory [24];
    logic [4:0]             read_index;

    always_ff @(posedge clk) begin
      if (bitmap_write) memory[bitmap_write_index] <= bitmap_write_data[GROUP_WIDTH*group +: GROUP_WIDTH];
    end

    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) read_index <= '0;
      else read_index <= bitmap_index_next;
    end

    assign bitmap_word[GROUP_WIDTH*group +: GROUP_WIDTH] = memory[read_index];
  end

  // word out
  logic        emit;
  logic [31:0] emit_data;
  logic        emit_last;

  wire body = in_body || in_flush;

  always_comb begin
    emit = (body && (header_busy || pack_emit)) || in_bitmap || in_crc;
    emit_last = in_crc;
    emit_data = ({32{body && header_busy}} & header_word[0]) | ({32{body && !header_busy}} & pack_word) |
                ({32{in_bitmap}} & bitmap_word) | ({32{in_crc}} & crc);
  end

  // the word leaves through a register and the CRC takes it from there, so
  // the CRC word waits one cycle for the last payload word to be counted
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_data <= '0;
      word_last <= 1'b0;
    end else begin
      word_valid <= emit && !discard;
      word_data <= emit_data;
      word_last <= emit_last;
    end
  end

  // The CRC reads its own copy of the word, because word_data is placed
  // towards the FIFO and the route back to the CRC would take most of the
  // cycle. The copy has no reset, which also keeps synthesis from merging
  // the two.
  logic [31:0] crc_input;

  always_ff @(posedge clk) crc_input <= emit_data;

  logic        crc_take;
  logic        crc_clear;
  logic [31:0] crc_next;

  always_ff @(posedge clk) begin
    if (rst) crc_take <= 1'b0;
    else crc_take <= emit && !emit_last;
  end

  // Each bit is the parity of up to 17 sum bits, written as five parities
  // of four. The sum is kept, so that synthesis maps the parities from it
  // and shares them between bits, and a bit stays a few levels of logic
  // after word_data.
  function automatic logic [5119:0] crc_chunks();
    logic [5119:0] masks;
    int            seen;
    masks = '0;
    for (int row = 0; row < 32; row++) begin
      seen = 0;
      for (int j = 0; j < 32; j++)
        if (CRC_ROWS[32*row + j]) begin
          masks[32*(5*row + seen/4) + j] = 1'b1;
          seen++;
        end
    end
    return masks;
  endfunction

  localparam logic [5119:0] CRC_CHUNKS = crc_chunks();

  (* keep *) logic [31:0] crc_sum;
  logic [4:0]  crc_part [32];

  assign crc_sum = crc ^ crc_input;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      for (int k = 0; k < 5; k++) crc_part[i][k] = ^(CRC_CHUNKS[32*(5*i + k) +: 32] & crc_sum);
      crc_next[i] = ^crc_part[i];
    end
  end

  // the register is preset in the cycle that sends the crc word, from a flop,
  // so that the preset reaches the flops' set input and not their data input
  always_ff @(posedge clk) begin
    if (rst) crc_clear <= 1'b1;
    else crc_clear <= in_crc_wait;
  end

  always_ff @(posedge clk) begin
    if (rst || crc_clear) crc <= 32'hFFFF_FFFF;
    else if (crc_take) crc <= crc_next;
  end

  always_comb begin
    bitmap_write = (late_keep && bitmap_fill == 6'd31)
                   || (in_flush && !late_keep && bitmap_fill != 6'd0 && bitmap_fill != 6'd32);
    bitmap_write_data = late_keep ? {bitmap_bits[31:1], delay_candidate[2]} : bitmap_bits;
  end

  always_comb begin
    if (in_idle) bitmap_index_next = '0;
    else if (in_bitmap) bitmap_index_next = bitmap_index + 5'd1;
    else bitmap_index_next = bitmap_index;
  end

  always_ff @(posedge clk) begin
    if (rst) bitmap_index <= '0;
    else bitmap_index <= bitmap_index_next;
  end

  always_ff @(posedge clk) begin
    frame_dropped <= 1'b0;
    if (rst) begin
      state <= IDLE;
      header_pending <= '0;
      payload_seen <= '0;
      count_n <= '0;
      count_m <= '0;
      discard <= 1'b0;
      header_only <= 1'b0;
      delay_keep <= '0;
      delay_candidate <= '0;
      delay_end <= '0;
      pack_phase <= '0;
      pack_hold <= '0;
      bitmap_bits <= '0;
      bitmap_fill <= '0;
      bitmap_write_index <= '0;
      bitmap_last <= '0;
      for (int i = 0; i < 3; i++) begin
        header_word[i] <= '0;
        delay_re[i] <= '0;
      end
    end else begin
      if (link_down && !in_idle && !discard) begin
        discard <= 1'b1;
        frame_dropped <= 1'b1;
      end
      if (body && header_busy) begin
        header_word[0] <= header_word[1];
        header_word[1] <= header_word[2];
        header_pending <= header_pending >> 1;
      end

      delay_keep <= {delay_keep[1:0], keep_now};
      delay_candidate <= {delay_candidate[1:0], eq_class == CLASS_CAND};
      delay_end <= {delay_end[1:0], eq_symbol_end && in_body};
      delay_re[0] <= eq_re;
      delay_re[1] <= delay_re[0];
      delay_re[2] <= delay_re[1];

      if (late_keep) begin
        pack_phase <= pack_phase + 2'd1;
        case (pack_phase)
          2'd0: pack_hold <= late_re;
          2'd1: pack_hold <= {late_re[15:0], 8'h0};
          2'd2: pack_hold <= {late_re[7:0], 16'h0};
          default: pack_hold <= '0;
        endcase
        payload_seen <= payload_seen + 10'd1;
        // each flag goes straight to its place in the word, so a partial
        // word is already aligned when it is flushed
        bitmap_bits[~bitmap_fill[4:0]] <= delay_candidate[2];
        if (bitmap_fill == 6'd31) begin
          bitmap_bits <= '0;
          bitmap_fill <= '0;
          bitmap_write_index <= bitmap_write_index + 5'd1;
        end else begin
          bitmap_fill <= bitmap_fill + 6'd1;
        end
      end

      unique case (1'b1)
        in_idle: begin
          payload_seen <= '0;
          pack_phase <= '0;
          bitmap_bits <= '0;
          bitmap_fill <= '0;
          bitmap_write_index <= '0;
          if (eq_drop) begin
            header_word[0] <= {VERSION | 8'(CARRIER), 8'd15, eq_slot};
            header_word[1] <= 32'h0;
            header_word[2] <= {eq_reason, 3'b000, 1'b1, 24'h0};
            count_n <= '0;
            count_m <= '0;
            header_only <= 1'b1;
            header_pending <= 3'b111;
            discard <= link_down;
            if (link_down) frame_dropped <= 1'b1;
            state <= FLUSH;
          end else if (eq_symbol_start) begin
            header_word[0] <= {VERSION | 8'(CARRIER), 4'h0, eq_symbol, eq_slot};
            header_word[1] <= {6'h0, eq_count_n, 6'h0, eq_count_m};
            header_word[2] <= {5'h0, eq_noise_default, eq_count_m != 10'd0, 1'b0, eq_noise};
            count_n <= eq_count_n;
            count_m <= eq_count_m;
            bitmap_last <= 5'((eq_count_n - 10'd1) >> 5);
            header_only <= 1'b0;
            header_pending <= 3'b111;
            discard <= link_down;
            if (link_down) frame_dropped <= 1'b1;
            state <= BODY;
          end
        end

        in_body: begin
          if (late_end) state <= FLUSH;
        end

        in_flush: begin
          // the partial word and the partial bitmap word leave in this cycle
          if (!header_busy) begin
            pack_phase <= '0;
            state <= (count_m != 10'd0 && !header_only) ? BITMAP : CRC_WAIT;
          end
        end

        in_bitmap: begin
          if (bitmap_index == bitmap_last) state <= CRC_WAIT;
        end

        in_crc_wait: begin
          state <= CRC;
        end

        in_crc: begin
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && in_crc && payload_seen != count_n)
      $error("dl_frame_build: %0d payload REs against a header count of %0d", payload_seen, count_n);
    if (!rst && eq_valid && !in_body)
      $error("dl_frame_build: RE outside a symbol");
    if (!rst && in_idle && !crc_clear && crc != 32'hFFFF_FFFF)
      $error("dl_frame_build: crc not preset between frames");
  end
`endif

endmodule
