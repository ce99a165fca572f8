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

  // settings of the capture, taken at arm
  logic        at_slot;
  logic [15:0] start_slot;
  logic [12:0] length;
  logic [15:0] capture_number;
  logic [3:0]  settle;

  // write side
  logic [12:0] remaining;
  logic [10:0] even_address;
  logic [10:0] odd_address;
  logic        reading;

  // tap through a register of its own, so that the route from the host port's tap mux ends here
  logic        tap_valid_q;
  logic [1:0]  tap_words_q;
  logic [63:0] tap_data_q;
  logic        tap_symbol_start_q;
  logic        tap_slot_hit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tap_valid_q <= 1'b0;
    else tap_valid_q <= tap_valid;
  end

  always_ff @(posedge clk) begin
    tap_words_q <= tap_words;
    tap_data_q <= tap_data;
    tap_symbol_start_q <= tap_symbol_start;

    // soft bits start a slot at whichever symbol first carries them
    tap_slot_hit_q <= tap_slot == start_slot && (tap_symbol == 4'd0 || capture_point == 2'd2);
  end

  wire slot_match = !at_slot || tap_slot_hit_q;
  wire start = state == ARMED && settle == 4'd0 && !reading && capture_point != 2'd3
               && tap_symbol_start_q && slot_match;
  wire write = enable && !arm && tap_valid_q && tap_words_q != 2'd0 && (state == CAPTURING || start);

  // the second word of a pair is dropped once the length is reached
  wire pair = tap_words_q[1] && remaining != 13'd1;
  wire [12:0] step = pair ? 13'd2 : 13'd1;
  wire odd = words_captured[0];
  wire even_write = write && (!odd || pair);
  wire odd_write = write && (odd || pair);
  wire [31:0] even_data = odd ? tap_data_q[31:0] : tap_data_q[63:32];
  wire [31:0] odd_data = odd ? tap_data_q[63:32] : tap_data_q[31:0];

  // read-out, copied from the capture when it completes
  logic [15:0] read_number;
  logic [12:0] read_length;
  logic [1:0]  read_point;
  logic [3:0]  last_frame;
  logic [8:0]  last_words;
  logic [3:0]  frame_number;

  wire frame_last = frame_number == last_frame;
  wire frame_end = reading && (frame_done || frame_cut);
  wire [12:0] length_chosen = (control_length == 13'd0 || control_length > 13'd4096) ? 13'd4096 : control_length;
  wire [11:0] length_less_one = 12'(length - 13'd1);

  assign frame_ready = state == SENDING && enable && !reading;
  assign frame_length = frame_last ? 11'd8 + {last_words, 2'b00} : 11'd1032;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      words_captured <= '0;
      capture_carrier <= '0;
      capture_point <= '0;
      at_slot <= 1'b0;
      start_slot <= '0;
      length <= 13'd4096;
      capture_number <= 16'hFFFF;
      settle <= '0;
      remaining <= '0;
      even_address <= '0;
      odd_address <= '0;
      reading <= 1'b0;
      read_number <= '0;
      read_length <= '0;
      read_point <= '0;
      last_frame <= '0;
      last_words <= '0;
      frame_number <= '0;
    end else begin
      if (frame_ready && frame_start) reading <= 1'b1;
      if (frame_end) reading <= 1'b0;
      if (settle != 4'd0) settle <= settle - 4'd1;

      // capture
      if (write) begin
        words_captured <= words_captured + step;
        remaining <= remaining - step;
        if (even_write) even_address <= even_address + 11'd1;
        if (odd_write) odd_address <= odd_address + 11'd1;
      end

      if (!enable) state <= IDLE;
      else if (arm) begin
        state <= ARMED;
        words_captured <= '0;
        capture_carrier <= control_carrier;
        capture_point <= control_point;
        at_slot <= control_at_slot;
        start_slot <= control_slot;
        length <= length_chosen;
        capture_number <= capture_number + 16'd1;
        // the tap register adds a cycle to the host port's tap mux
        settle <= 4'(TAP_SETTLE + 1);
        remaining <= length_chosen;
        even_address <= '0;
        odd_address <= '0;
      end else begin
        case (state)
          ARMED, CAPTURING: begin
            if (write) begin
              state <= CAPTURING;
              if (remaining == step) begin
                state <= SENDING;
                read_number <= capture_number;
                read_length <= length;
                read_point <= capture_point;
                last_frame <= length_less_one[11:8];
                last_words <= {1'b0, length_less_one[7:0]} + 9'd1;
                frame_number <= '0;
              end
            end
          end
          SENDING: begin
            if (frame_end) begin
              if (frame_last) state <= DONE;
              else frame_number <= frame_number + 4'd1;
            end
          end
          DONE: ;
          default: state <= IDLE;
        endcase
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
