module reader_noise (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               pass_start,
  input  logic               pass_step,
  input  logic               pass_final,
  input  logic               ptrs_dense,
  input  logic signed [36:0] p_re,
  input  logic signed [33:0] p_im,

  output logic signed [36:0] sum_re,
  output logic signed [36:0] sum_im,

  output logic               post_begin,
  output logic [4:0]         post_stage,
  output logic [35:0]        post_value,

  output logic               done,
  output logic [23:0]        word,
  output logic               floor_raw
);

  localparam int RING_WIDTH = 42;
  localparam int IMAG_WIDTH = RING_WIDTH - 3;

  // Each ring is two registers around one adder, so the two sums it holds take turns in the adder.
  // During the pass the real ring holds 8 Pr and G and the imaginary ring 8 Pi and 64 Z, the P
  // term of each PT-RS RE arriving in one cycle and its squares in the next. Doubling every sum
  // L times until G or 64 Z reaches bit 40 (L at most 21) leaves Gm, Zm, Pr' and Pi' in bits 41
  // to 24, because the common shift s is 24 - L. The low three bits of 8 Pi and 64 Z are always
  // zero, so the imaginary ring and its term leave them out and its bit i stands for bit i + 3.
  logic signed [RING_WIDTH-1:0] re_first, re_second;
  logic signed [IMAG_WIDTH-1:0] im_first, im_second;
  logic re_step, re_double, re_subtract, re_clear;
  logic im_step, im_double, im_clear;

  wire signed [RING_WIDTH-1:0] re_term = RING_WIDTH'(p_re);
  wire signed [IMAG_WIDTH-1:0] im_term = IMAG_WIDTH'(p_im);
  wire signed [RING_WIDTH-1:0] re_operand = re_double ? re_second : (re_subtract ? ~re_term : re_term);
  wire signed [IMAG_WIDTH-1:0] im_operand = im_double ? im_second : im_term;

  always_ff @(posedge clk) begin
    if (re_clear) begin
      re_first  <= '0;
      re_second <= '0;
    end else if (re_step) begin
      re_first  <= re_second + re_operand + RING_WIDTH'(re_subtract);
      re_second <= re_first;
    end
    if (im_clear) begin
      im_first  <= '0;
      im_second <= '0;
    end else if (im_step) begin
      im_first  <= im_second + im_operand;
      im_second <= im_first;
    end
  end

  assign sum_re = re_second[39:3];
  assign sum_im = im_second[36:0];
  assign post_value = {re_second[41:24], im_second[38:21]};

  // sequence after the pass, one flag a step
  logic        shifting, posting, normalizing, dividing;
  logic [5:0]  stage;
  logic        half;
  logic [4:0]  shift_count;
  logic        turn_gain;
  logic        gain_done;
  logic        residual_done;
  logic        residual_first;
  logic [5:0]  residual_count;
  logic [7:0]  exponent;
  logic [17:0] remainder;
  logic [15:0] divisor;
  logic [1:0]  bring;
  logic        started;
  logic [15:0] mantissa;
  logic        quotient_lead;

  wire idle = !(shifting || posting || normalizing || dividing);

  // The word is valid only in the done cycle of a division, when the mantissa holds the last 16
  // quotient bits and the exponent has its final value.
  assign word = {exponent, mantissa};

  assign post_stage = stage[4:0];

  // During the shift rounds every decision on a sum is taken from the register that feeds the
  // adder one cycle later. In the second half of a round that register holds G and 64 Z before
  // their next doubling, so bit 39 stands for bit 40.
  logic stop_next;
  logic top_next;

  assign post_begin = shifting && !half && stop_next;

  // The doubling select of a shift round is registered from the stop decision that precedes it.
  // The 21st round is the last, and its count of 20 is the only one below 22 with bits 4 and 2 set.
  wire shift_last = shift_count[4] && shift_count[2];
  wire stop_first = re_first[40] || im_first[37];
  wire stop_round = re_second[39] || im_second[36] || shift_last;
  wire next_shift_double = idle ? pass_final && !stop_first : shifting && (half ? !stop_round : !stop_next);

  // In normalization the doubling select, the floor and the end are registered from re_first,
  // which is the next cycle's re_second, because a decision on a sum in the cycle that uses it
  // leaves too little of the period for the 42-bit select and carry chain. A gain turn is always
  // followed by a residual turn, and the residual state holds over the gain turn.
  logic doubling;
  logic residual_floor;
  logic normalize_end;

  wire next_gain = posting && stage[5] || normalizing && !turn_gain && !normalize_end;
  wire next_residual = normalizing && turn_gain;
  wire gain_double_ahead = !(normalizing && gain_done) && !re_first[40];

  // Normalizing D and Gm^2 to bit 40, one turn each a cycle. D of 0 takes 40 doublings in vain,
  // and 40 is the only count reached with bits 5 and 3 set.
  wire residual_full = residual_count[5] && residual_count[3];
  wire floor_ahead = !residual_done && (residual_first && re_first[RING_WIDTH-1]
                                        || residual_full && !re_first[40]);
  wire ready_ahead = residual_done || re_first[40] || floor_ahead;
  wire gain_ahead = gain_done || top_next;

  wire [15:0] gain_norm = re_first[40:25];
  wire [15:0] residual_norm = re_second[40:25];
  wire [15:0] gain_fraction = ptrs_dense ? 16'(gain_norm[15:5]) : 16'(gain_norm[15:4]);

  // non-restoring division, whose quotient bits are those of the restoring one
  wire [17:0] dividend = {remainder[16:0], bring[1]};
  wire [17:0] divisor_term = 18'(divisor) ^ {18{!remainder[17]}};
  wire [17:0] partial = dividend + divisor_term + 18'(!remainder[17]);
  wire        quotient_bit = !partial[17];

  // the stop cycle turns both rings once, so that the gain slots follow P into the operands;
  // after the pass |P'|^2 is taken off one slot, Gm^2 goes into the other and Zm Gm joins the first
  assign re_step     = pass_step && !posting || shifting || normalizing || stage[3] || stage[4] || stage[5];
  assign re_double   = im_double || doubling;
  assign re_subtract = stage[3];
  assign re_clear    = pass_start && !posting || stage[1];
  assign im_step     = pass_step || shifting;
  assign im_clear    = pass_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifting       <= 1'b0;
      posting        <= 1'b0;
      normalizing    <= 1'b0;
      dividing       <= 1'b0;
      im_double      <= 1'b0;
      doubling       <= 1'b0;
      residual_floor <= 1'b0;
      normalize_end  <= 1'b0;
      half           <= 1'b0;
      stop_next      <= 1'b0;
      top_next       <= 1'b0;
      shift_count    <= '0;
      stage     <= '0;
      turn_gain      <= 1'b0;
      gain_done      <= 1'b0;
      residual_done  <= 1'b0;
      residual_first <= 1'b0;
      residual_count <= '0;
      exponent       <= '0;
      remainder      <= '0;
      divisor        <= '0;
      bring          <= '0;
      started        <= 1'b0;
      quotient_lead  <= 1'b0;
      done           <= 1'b0;
      floor_raw      <= 1'b0;
    end else begin
      done     <= 1'b0;
      stage    <= {stage[4:0], post_begin};
      top_next <= re_first[40];

      im_double      <= !pass_start && next_shift_double;
      doubling       <= !pass_start && (next_gain && gain_double_ahead || next_residual && !ready_ahead);
      residual_floor <= !pass_start && next_residual && floor_ahead;
      normalize_end  <= !pass_start && next_residual && ready_ahead && (gain_ahead || floor_ahead);

      if (idle && pass_final) begin
        half        <= 1'b0;
        shift_count <= '0;
        stop_next   <= stop_first;
        shifting    <= 1'b1;
      end

      if (shifting) begin
        half <= !half;
        if (half) begin
          shift_count <= shift_count + 5'd1;
          stop_next   <= stop_round;
        end
        if (post_begin) begin
          shifting <= 1'b0;
          posting  <= 1'b1;
        end
      end

      if (posting && stage[5]) begin
        turn_gain      <= 1'b1;
        gain_done      <= 1'b0;
        residual_done  <= 1'b0;
        residual_first <= 1'b1;
        residual_count <= '0;
        posting        <= 1'b0;
        normalizing    <= 1'b1;
      end

      if (normalizing) begin
        turn_gain <= !turn_gain;
        if (turn_gain) begin
          if (!gain_done && top_next) gain_done <= 1'b1;
        end else if (!residual_done) begin
          residual_first <= 1'b0;
          if (residual_floor || top_next) begin
            residual_done <= 1'b1;
          end else begin
            residual_count <= residual_count + 6'd1;
          end
        end
        if (normalize_end) begin
          normalizing <= 1'b0;
          if (residual_floor) begin
            floor_raw <= 1'b1;
            done      <= 1'b1;
          end else begin
            remainder <= 18'(residual_norm[15:2]);
            bring     <= residual_norm[1:0];
            divisor   <= gain_norm - gain_fraction;
            started   <= 1'b0;
            dividing  <= 1'b1;
          end
        end
      end

      // The quotient bit comes late from the divider's carry chain, so it drives no enable, and a
      // leading zero steps the exponent a cycle late.
      quotient_lead <= dividing && !started && !quotient_bit;

      if (dividing) begin
        remainder <= partial;
        bring     <= {bring[0], 1'b0};
        started   <= started || quotient_bit;
        if (mantissa[14]) begin
          floor_raw <= 1'b0;
          done      <= 1'b1;
          dividing  <= 1'b0;
        end
      end

      // exponent 127 + nd - ng + k, with nd = 41 less the doublings of D, ng likewise and k
      // counted down from 2 by the leading zeros of the quotient, so every doubling in
      // normalization and every leading zero is one step
      if (post_begin) exponent <= 8'd129;
      else if (doubling || quotient_lead) exponent <= exponent + (normalizing && turn_gain ? 8'd1 : 8'hff);

      // a new pass abandons any estimate still being formed
      if (pass_start) begin
        shifting    <= 1'b0;
        posting     <= 1'b0;
        normalizing <= 1'b0;
        dividing    <= 1'b0;
        stage       <= '0;
      end
    end
  end

  // The mantissa takes every quotient bit from a clear start. The division ends in the cycle
  // whose quotient bit is the 16th from the first one, which is then in bit 14.
  always_ff @(posedge clk) begin
    if (normalizing && normalize_end) mantissa <= '0;
    else if (dividing) mantissa <= {mantissa[14:0], quotient_bit};
  end

`ifndef SYNTHESIS
  int leading_zeros;

  always_ff @(posedge clk) begin
    if (!dividing) leading_zeros <= 0;
    else if (!started && !quotient_bit) leading_zeros <= leading_zeros + 1;
    assert (leading_zeros <= 2) else $error("reader_noise: quotient below 2^15");
    assert (!(pass_step && !idle)) else $error("reader_noise: PT-RS term during the estimate");
    assert ($onehot0({shifting, posting, normalizing, dividing})) else $error("reader_noise: two steps at once");
    assert (stage == '0 || posting) else $error("reader_noise: post stage outside POST");
    assert (shift_count <= 5'd21) else $error("reader_noise: shift count beyond 21");
    assert (residual_count <= 6'd40) else $error("reader_noise: residual count beyond 40");
    assert (!done || floor_raw || mantissa[15]) else $error("reader_noise: mantissa below 2^15");
  end
`endif

endmodule
