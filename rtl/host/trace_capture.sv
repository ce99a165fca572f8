module trace_capture #(
  parameter int TAP_SETTLE = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // control from the registers
  input  logic        arm,
  input  logic        enable,
  input  logic [1:0]  control_carrier,
  input  logic [1:0]  control_point,
  input  logic        control_at_slot,
  input  logic [15:0] control_slot,
  input  logic [12:0] control_length,
  output logic [2:0]  state,
  output logic [12:0] words_captured,
  output logic [1:0]  capture_carrier,
  output logic [1:0]  capture_point,

  // tap of the selected carrier and point
  input  logic        tap_valid,
  input  logic [1:0]  tap_words,
  input  logic [63:0] tap_data,
  input  logic        tap_symbol_start,
  input  logic [3:0]  tap_symbol,
  input  logic [15:0] tap_slot,

  // frame offer
  output logic        frame_ready,
  output logic [10:0] frame_length,
  input  logic [10:0] frame_index,
  output logic [7:0]  frame_byte,
  input  logic        frame_start,
  input  logic        frame_done,
  input  logic        frame_cut
);

  if (TAP_SETTLE < 0 || TAP_SETTLE > 14) begin : g_settle_range
    $error("trace_capture: TAP_SETTLE must lie between 0 and 14");
  end

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ARMED = 3'd1;
  localparam logic [2:0] CAPTURING = 3'd2;
  localparam logic [2:0] SENDING = 3'd3;
  localparam logic [2:0] DONE = 3'd4;

  // The state is kept one-hot and every count carries the compare that the next word needs, so
  // the write decision is a few LUTs from the tap registers.
  logic        state_armed;
  logic        state_capturing;
  logic        state_sending;
  logic        state_done;

  assign state = state_done ? DONE : state_sending ? SENDING : state_capturing ? CAPTURING
               : state_armed ? ARMED : IDLE;

  // settings of the capture, taken at arm
  logic        at_slot;
  logic [15:0] start_slot;
  logic [12:0] length;
  logic [15:0] capture_number;
  logic [3:0]  settle;
  logic        settled;
  logic        point_none;
  logic        armed_ready;

  // write side
  logic [12:0] remaining;
  logic        remaining_near;
  logic [10:0] even_address;
  logic [10:0] odd_address;
  logic        reading;

  // The tap passes two registers of its own, the first ending the route from the host port's tap
  // mux and the second holding the symbol start already matched against the start slot, so the
  // capture decides from a few registers. The slot is compared two bits at a time behind the mux.
  logic        tap_word_q;
  logic        tap_pair_q;
  logic [63:0] tap_data_q;
  logic        tap_symbol_start_q;
  logic [7:0]  tap_slot_hit_q;
  logic        tap_symbol_zero_q;
  logic        tap_word;
  logic        tap_pair;
  logic [63:0] tap_word_data;
  logic        tap_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_word_q <= 1'b0;
      tap_word <= 1'b0;
    end else begin
      tap_word_q <= tap_valid && tap_words != 2'd0;
      tap_word <= tap_word_q;
    end
  end

  always_ff @(posedge clk) begin
    tap_pair_q <= tap_words[1];
    tap_data_q <= tap_data;
    tap_symbol_start_q <= tap_symbol_start;
    for (int i = 0; i < 8; i++) tap_slot_hit_q[i] <= tap_slot[2 * i +: 2] == start_slot[2 * i +: 2];
    tap_symbol_zero_q <= tap_symbol == 4'd0;

    // soft bits start a slot at whichever symbol first carries them
    tap_pair <= tap_pair_q;
    tap_word_data <= tap_data_q;
    tap_start <= tap_symbol_start_q && (!at_slot || (&tap_slot_hit_q && (tap_symbol_zero_q || capture_point == 2'd2)));
  end

  // the settled part of an armed capture is registered a cycle late and cleared by an arm
  wire start = state_armed && armed_ready && !reading && tap_start;
  wire write = enable && !arm && tap_word && (state_capturing || start);

  // Writes only follow the settling after an arm, and the count drops by at most two a cycle, so
  // a count that was above four in the cycle before is not one or two now.
  wire remaining_one = remaining_near && remaining[2:0] == 3'd1;
  wire remaining_two = remaining_near && remaining[2:0] == 3'd2;

  // the second word of a pair is dropped once the length is reached
  wire pair = tap_pair && !remaining_one;

  // both steps are added ahead and the pair picks one, so no carry chain waits for the decision
  wire [12:0] words_plus_one = words_captured + 13'd1;
  wire [12:0] words_plus_two = words_captured + 13'd2;
  wire [12:0] remaining_less_one = remaining - 13'd1;
  wire [12:0] remaining_less_two = remaining - 13'd2;
  wire last_write = remaining_one || (tap_pair && remaining_two);
  wire odd = words_captured[0];
  wire even_write = write && (!odd || pair);
  wire odd_write = write && (odd || pair);
  wire [31:0] even_data = odd ? tap_word_data[31:0] : tap_word_data[63:32];
  wire [31:0] odd_data = odd ? tap_word_data[63:32] : tap_word_data[31:0];

  // Read-out, copied from the capture's settings while it runs, so that it holds them when the
  // capture completes. A frame being written at an arm keeps them until it ends.
  logic [15:0] read_number;
  logic [12:0] read_length;
  logic [1:0]  read_point;
  logic [3:0]  last_frame;
  logic [10:0] last_length;
  logic [3:0]  frame_number;
  logic        frame_last;

  // the end of a frame is taken into a register before it moves the read-out, so a frame ends a
  // cycle after the host port's done or cut
  logic frame_end;
  wire [12:0] length_chosen = (control_length == 13'd0 || control_length > 13'd4096) ? 13'd4096 : control_length;

  // the chosen length is registered and taken a cycle after the arm, within the settling
  logic [12:0] length_pick;
  logic        length_load;

  always_ff @(posedge clk) length_pick <= length_chosen;
  wire [11:0] length_less_one = 12'(length - 13'd1);

  assign frame_ready = state_sending && enable && !reading;
  assign frame_length = frame_last ? last_length : 11'd1032;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_armed <= 1'b0;
      state_capturing <= 1'b0;
      state_sending <= 1'b0;
      state_done <= 1'b0;
      words_captured <= '0;
      capture_carrier <= '0;
      capture_point <= '0;
      at_slot <= 1'b0;
      start_slot <= '0;
      length <= 13'd4096;
      capture_number <= 16'hFFFF;
      settle <= '0;
      settled <= 1'b1;
      point_none <= 1'b0;
      armed_ready <= 1'b0;
      remaining <= '0;
      remaining_near <= 1'b0;
      even_address <= '0;
      odd_address <= '0;
      reading <= 1'b0;
      frame_end <= 1'b0;
      length_load <= 1'b0;
      read_number <= '0;
      read_length <= '0;
      read_point <= '0;
      last_frame <= '0;
      last_length <= 11'd8;
      frame_number <= '0;
      frame_last <= 1'b1;
    end else begin
      frame_end <= reading && !frame_end && (frame_done || frame_cut);
      if (frame_ready && frame_start) reading <= 1'b1;
      if (frame_end) reading <= 1'b0;
      if ((state_armed || state_capturing) && !reading) begin
        read_number <= capture_number;
        read_length <= length;
        read_point <= capture_point;
        last_frame <= length_less_one[11:8];
        last_length <= 11'd12 + {1'b0, length_less_one[7:0], 2'b00};
        frame_number <= '0;
        frame_last <= length_less_one[11:8] == 4'd0;
      end
      armed_ready <= enable && !arm && state_armed && settled && !point_none;
      if (!settled) begin
        settle <= settle - 4'd1;
        settled <= settle == 4'd1;
      end

      // capture
      remaining_near <= remaining[12:3] == 10'd0 && remaining[2:0] <= 3'd4;
      length_load <= enable && arm;
      if (length_load) begin
        length <= length_pick;
        remaining <= length_pick;
      end
      if (write) begin
        words_captured <= pair ? words_plus_two : words_plus_one;
        remaining <= pair ? remaining_less_two : remaining_less_one;
        if (even_write) even_address <= even_address + 11'd1;
        if (odd_write) odd_address <= odd_address + 11'd1;
      end

      if (!enable) begin
        state_armed <= 1'b0;
        state_capturing <= 1'b0;
        state_sending <= 1'b0;
        state_done <= 1'b0;
      end else if (arm) begin
        state_armed <= 1'b1;
        state_capturing <= 1'b0;
        state_sending <= 1'b0;
        state_done <= 1'b0;
        words_captured <= '0;
        capture_carrier <= control_carrier;
        capture_point <= control_point;
        point_none <= control_point == 2'd3;
        at_slot <= control_at_slot;
        start_slot <= control_slot;
        capture_number <= capture_number + 16'd1;
        // the two tap registers add two cycles to the host port's tap mux, less the cycle by which
        // the armed capture is registered
        settle <= 4'(TAP_SETTLE + 1);
        settled <= 1'b0;
        even_address <= '0;
        odd_address <= '0;
      end else begin
        if (write) begin
          state_armed <= 1'b0;
          state_capturing <= 1'b1;
          if (last_write) begin
            state_capturing <= 1'b0;
            state_sending <= 1'b1;
          end
        end
        if (state_sending && frame_end) begin
          if (frame_last) begin
            state_sending <= 1'b0;
            state_done <= 1'b1;
          end else begin
            frame_number <= frame_number + 4'd1;
            frame_last <= frame_number + 4'd1 == last_frame;
          end
        end
      end
    end
  end

  // buffer, even and odd words in their own banks
  (* no_rw_check *) logic [31:0] even_bank [2048];
  (* no_rw_check *) logic [31:0] odd_bank [2048];
  logic [31:0] even_read;
  logic [31:0] odd_read;

  // body bytes 8 onwards hold the frame's words, most significant byte first
  wire [6:0]  pair_index = frame_index[9:3] - 7'd1;
  wire [10:0] read_address = {frame_number, pair_index};

  // writes leave from registers, a cycle after the capture takes the words
  logic        even_write_q;
  logic        odd_write_q;
  logic [10:0] even_address_q;
  logic [10:0] odd_address_q;
  logic [31:0] even_data_q;
  logic [31:0] odd_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_write_q <= 1'b0;
      odd_write_q <= 1'b0;
    end else begin
      even_write_q <= even_write;
      odd_write_q <= odd_write;
    end
  end

  always_ff @(posedge clk) begin
    even_address_q <= even_address;
    odd_address_q <= odd_address;
    even_data_q <= even_data;
    odd_data_q <= odd_data;
  end

  always_ff @(posedge clk) begin
    if (even_write_q) even_bank[even_address_q] <= even_data_q;
    even_read <= even_bank[read_address];
  end

  always_ff @(posedge clk) begin
    if (odd_write_q) odd_bank[odd_address_q] <= odd_data_q;
    odd_read <= odd_bank[read_address];
  end

  // The buffer output is registered once more before the byte select, because its clock to output
  // is about half a cycle. A byte therefore comes two cycles after its index.
  logic [31:0] even_word;
  logic [31:0] odd_word;

  always_ff @(posedge clk) begin
    even_word <= even_read;
    odd_word <= odd_read;
  end

  // frame header
  logic [10:0] index_q;
  logic        header_q;
  logic        bank_q;
  logic [1:0]  lane_q;
  logic [7:0]  header_byte_q;

  always_ff @(posedge clk) begin
    index_q <= frame_index;
    header_q <= index_q[10:3] == 8'd0;
    bank_q <= index_q[2];
    lane_q <= index_q[1:0];
    case (index_q[2:0])
      3'd0:    header_byte_q <= read_number[15:8];
      3'd1:    header_byte_q <= read_number[7:0];
      3'd2:    header_byte_q <= {4'h0, frame_number};
      3'd4:    header_byte_q <= {3'h0, read_length[12:8]};
      3'd5:    header_byte_q <= read_length[7:0];
      3'd6:    header_byte_q <= {6'h0, read_point};
      3'd7:    header_byte_q <= {7'h0, frame_last};
      default: header_byte_q <= 8'h00;
    endcase
  end

  wire [31:0] word = bank_q ? odd_word : even_word;

  assign frame_byte = header_q ? header_byte_q : word[31 - 8 * 32'(lane_q) -: 8];

`ifndef SYNTHESIS
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) started <= 1'b0;
    else started <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (started) begin
      assert (!(arm && !enable)) else $error("trace_capture: arm without enable");
      assert (!(frame_start && !frame_ready)) else $error("trace_capture: frame started without an offer");
      assert (!((frame_done || frame_cut) && !reading)) else $error("trace_capture: frame ended without a start");
      assert (!(tap_valid && tap_words == 2'd3)) else $error("trace_capture: three tap words");
    end
  end
`endif

endmodule
