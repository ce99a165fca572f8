module reader_noise (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               pass_start,
  input  logic               pass_step,
  input  logic               pass_final,
  input  logic               ptrs_dense,
  input  logic signed [36:0] p_re,
  input  logic signed [36:0] p_im,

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
  localparam int MAX_SHIFT = 21;

  // Each ring is two registers around one adder, so the two sums it holds take turns in the adder.
  // During the pass the real ring holds 8 Pr and G and the imaginary ring 8 Pi and 64 Z, the P
  // term of each PT-RS RE arriving in one cycle and its squares in the next. Doubling every sum
  // L times until G or 64 Z reaches bit 40 (L at most 21) leaves Gm, Zm, Pr' and Pi' in bits 41
  // to 24, because the common shift s is 24 - L.
  logic signed [RING_WIDTH-1:0] re_first, re_second, im_first, im_second;
  logic re_step, re_double, re_subtract, re_clear;
  logic im_step, im_double, im_clear;

  wire signed [RING_WIDTH-1:0] re_term = RING_WIDTH'(p_re);
  wire signed [RING_WIDTH-1:0] im_term = RING_WIDTH'(p_im);
  wire signed [RING_WIDTH-1:0] re_operand = re_double ? re_second : (re_subtract ? ~re_term : re_term);
  wire signed [RING_WIDTH-1:0] im_operand = im_double ? im_second : im_term;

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
  assign sum_im = im_second[39:3];
  assign post_value = {re_second[41:24], im_second[41:24]};

  // sequence after the pass
  typedef enum logic [2:0] {IDLE, SHIFT, POST, NORMALIZE, DIVIDE} state_t;

  state_t      state;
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
  logic [3:0]  collected;
  logic [14:0] mantissa;

  assign post_stage = stage[4:0];

  // Every decision on a sum is taken from the register that feeds the adder one cycle later, so
  // that it leaves a flip-flop. In the second half of a shift round that register holds G and
  // 64 Z before their next doubling, so bit 39 stands for bit 40.
  logic stop_next;
  logic top_next;
  logic negative_next;

  assign post_begin = state == SHIFT && !half && stop_next;

  // normalizing D and Gm^2 to bit 40, one turn each a cycle; D of 0 takes 40 doublings in vain
  wire residual_negative = residual_first && negative_next;
  wire residual_zero = residual_count == 6'd40 && !top_next;
  wire second_top = top_next;
  wire residual_floor = !turn_gain && !residual_done && (residual_negative || residual_zero);
  wire residual_ready = !turn_gain && (residual_done || second_top || residual_floor);
  wire normalize_end = state == NORMALIZE && residual_ready && (gain_done || residual_floor);

  wire [15:0] gain_norm = re_first[40:25];
  wire [15:0] residual_norm = re_second[40:25];
  wire [15:0] gain_fraction = ptrs_dense ? 16'(gain_norm[15:5]) : 16'(gain_norm[15:4]);

  // non-restoring division, whose quotient bits are those of the restoring one
  wire [17:0] dividend = {remainder[16:0], bring[1]};
  wire [17:0] partial = remainder[17] ? dividend + 18'(divisor) : dividend - 18'(divisor);
  wire        quotient_bit = !partial[17];

  always_comb begin
    re_step     = pass_step;
    re_double   = 1'b0;
    re_subtract = 1'b0;
    re_clear    = pass_start;
    im_step     = pass_step;
    im_double   = 1'b0;
    im_clear    = pass_start;
    unique case (state)
      // the stop cycle turns both rings once, so that the gain slots follow P into the operands
      SHIFT: begin
        re_step   = 1'b1;
        re_double = !post_begin;
        im_step   = 1'b1;
        im_double = !post_begin;
      end

      // |P'|^2 is taken off one slot, Gm^2 goes into the other and Zm Gm joins the first
      POST: begin
        re_clear    = stage[1];
        re_step     = stage[3] || stage[4] || stage[5];
        re_subtract = stage[3];
      end

      NORMALIZE: begin
        re_step   = 1'b1;
        re_double = turn_gain ? !gain_done && !second_top : !residual_ready;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      half           <= 1'b0;
      stop_next      <= 1'b0;
      top_next       <= 1'b0;
      negative_next  <= 1'b0;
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
      collected      <= '0;
      mantissa       <= '0;
      done           <= 1'b0;
      word           <= '0;
      floor_raw      <= 1'b0;
    end else begin
      done          <= 1'b0;
      stage         <= {stage[4:0], post_begin};
      top_next      <= re_first[40];
      negative_next <= re_first[RING_WIDTH-1];

      unique case (state)
        IDLE: begin
          if (pass_final) begin
            half        <= 1'b0;
            shift_count <= '0;
            stop_next   <= re_first[40] || im_first[40];
            state       <= SHIFT;
          end
        end

        SHIFT: begin
          half <= !half;
          if (half) begin
            shift_count <= shift_count + 5'd1;
            stop_next   <= re_second[39] || im_second[39] || shift_count == 5'(MAX_SHIFT - 1);
          end
          if (post_begin) begin
            exponent <= 8'd129;
            state    <= POST;
          end
        end

        POST: begin
          if (stage[5]) begin
            turn_gain      <= 1'b1;
            gain_done      <= 1'b0;
            residual_done  <= 1'b0;
            residual_first <= 1'b1;
            residual_count <= '0;
            state          <= NORMALIZE;
          end
        end

        // exponent 127 + nd - ng + k, with nd = 41 less the doublings of D, ng likewise and k
        // counted down from 2 by the leading zeros of the quotient
        NORMALIZE: begin
          turn_gain <= !turn_gain;
          if (turn_gain) begin
            if (!gain_done && second_top) gain_done <= 1'b1;
            else if (!gain_done) exponent <= exponent + 8'd1;
          end else if (!residual_done) begin
            residual_first <= 1'b0;
            if (residual_floor || second_top) begin
              residual_done <= 1'b1;
            end else begin
              exponent       <= exponent - 8'd1;
              residual_count <= residual_count + 6'd1;
            end
          end
          if (normalize_end) begin
            if (residual_floor) begin
              floor_raw <= 1'b1;
              done      <= 1'b1;
              state     <= IDLE;
            end else begin
              remainder <= 18'(residual_norm[15:2]);
              bring     <= residual_norm[1:0];
              divisor   <= gain_norm - gain_fraction;
              started   <= 1'b0;
              collected <= '0;
              state     <= DIVIDE;
            end
          end
        end

        DIVIDE: begin
          remainder <= partial;
          bring     <= {bring[0], 1'b0};
          if (!started && !quotient_bit) begin
            exponent <= exponent - 8'd1;
          end else begin
            started   <= 1'b1;
            mantissa  <= {mantissa[13:0], quotient_bit};
            collected <= collected + 4'd1;
            if (collected == 4'd15) begin
              floor_raw <= 1'b0;
              word      <= {exponent, mantissa, quotient_bit};
              done      <= 1'b1;
              state     <= IDLE;
            end
          end
        end

        default: state <= IDLE;
      endcase

      // a new pass abandons any estimate still being formed
      if (pass_start) begin
        state      <= IDLE;
        stage <= '0;
      end
    end
  end

`ifndef SYNTHESIS
  int leading_zeros;

  always_ff @(posedge clk) begin
    if (state != DIVIDE) leading_zeros <= 0;
    else if (!started && !quotient_bit) leading_zeros <= leading_zeros + 1;
    assert (leading_zeros <= 2) else $error("reader_noise: quotient below 2^15");
    assert (!(pass_step && state != IDLE)) else $error("reader_noise: PT-RS term during the estimate");
  end
`endif

endmodule
