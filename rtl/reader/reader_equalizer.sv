`include "pusch_tables.svh"

module reader_equalizer
  import pusch_tables_pkg::RECIP;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_end,
  input  logic [2:0]         in_class,
  input  logic [23:0]        in_y,
  input  logic [35:0]        in_h,
  input  logic signed [15:0] rot_cos,
  input  logic signed [15:0] rot_sin,

  output logic               out_valid,
  output logic               out_end,
  output logic [2:0]         out_class,
  output logic [23:0]        out_x
);

  localparam int LATENCY = 14;

  // valid, end marker and class ride along the whole pipeline
  logic [4:0] tag [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LATENCY; i++) tag[i] <= '0;
    end else begin
      tag[0] <= {in_valid, in_end, in_class};
      for (int i = 1; i < LATENCY; i++) tag[i] <= tag[i-1];
    end
  end

  // stages 0 and 1, derotation and power products, operands and products registered in the DSP
  logic signed [27:0] yi_cos1, yq_sin1, yq_cos1, yi_sin1;
  logic signed [35:0] hr_sq1, hi_sq1;
  logic signed [17:0] hr0, hi0, hr1, hi1;

  mult_reg #(.A_WIDTH(12), .B_WIDTH(16)) u_yi_cos (
    .clk, .enable(1'b1), .a(in_y[23:12]), .b(rot_cos), .p(yi_cos1));
  mult_reg #(.A_WIDTH(12), .B_WIDTH(16)) u_yq_sin (
    .clk, .enable(1'b1), .a(in_y[11:0]), .b(rot_sin), .p(yq_sin1));
  mult_reg #(.A_WIDTH(12), .B_WIDTH(16)) u_yq_cos (
    .clk, .enable(1'b1), .a(in_y[11:0]), .b(rot_cos), .p(yq_cos1));
  mult_reg #(.A_WIDTH(12), .B_WIDTH(16)) u_yi_sin (
    .clk, .enable(1'b1), .a(in_y[23:12]), .b(rot_sin), .p(yi_sin1));
  mult_reg #(.A_WIDTH(18), .B_WIDTH(18)) u_hr_sq (
    .clk, .enable(1'b1), .a(in_h[35:18]), .b(in_h[35:18]), .p(hr_sq1));
  mult_reg #(.A_WIDTH(18), .B_WIDTH(18)) u_hi_sq (
    .clk, .enable(1'b1), .a(in_h[17:0]), .b(in_h[17:0]), .p(hi_sq1));

  always_ff @(posedge clk) begin
    hr0 <= in_h[35:18];
    hi0 <= in_h[17:0];
    hr1 <= hr0;
    hi1 <= hi0;
  end

  // stage 2, y' and den; the rounding 2^13 is added from bit 13 up, and the sums only need the
  // bits that reach bit 26
  logic [13:0]        round_re, round_im;
  logic signed [12:0] yr2, yq2;
  logic [35:0]        den2;
  logic signed [17:0] hr2, hi2;

  assign round_re = 14'(27'(yi_cos1 + yq_sin1) >> 13) + 14'd1;
  assign round_im = 14'(27'(yq_cos1 - yi_sin1) >> 13) + 14'd1;

  always_ff @(posedge clk) begin
    yr2  <= 13'(round_re >> 1);
    yq2  <= 13'(round_im >> 1);
    den2 <= 36'(hr_sq1) + 36'(hi_sq1);
    hr2  <= hr1;
    hi2  <= hi1;
  end

  // stage 3, leading zeros of den
  // a balanced tree of halves, since a priority chain over 36 bits does not fit the cycle;
  // the marker bit below den gives 36 for den = 0
  function automatic logic [5:0] leading_zeros(input logic [35:0] v);
    logic [63:0] empty;
    logic [5:0]  count [64];
    empty = ~{v, 1'b1, 27'd0};
    for (int bit_index = 0; bit_index < 64; bit_index++) count[bit_index] = '0;
    for (int level = 0; level < 6; level++) begin
      for (int b = 0; b < (64 >> (level + 1)); b++) begin
        count[b] = empty[2*b+1] ? (count[2*b] | 6'(1 << level)) : count[2*b+1];
        empty[b] = empty[2*b+1] && empty[2*b];
      end
    end
    return count[0];
  endfunction

  logic [35:0]        den3;
  logic [5:0]         zeros3;
  logic signed [12:0] yr3, yq3;
  logic signed [17:0] hr3, hi3;

  always_ff @(posedge clk) begin
    den3   <= den2;
    zeros3 <= leading_zeros(den2);
    yr3    <= yr2;
    yq3    <= yq2;
    hr3    <= hr2;
    hi3    <= hi2;
  end

  // stage 4, mantissa and shift counts
  logic [3:0]  shift1_3;
  logic [4:0]  shift2_3;
  logic [8:0]  mantissa4;
  logic        zero4;
  logic [3:0]  shift1_4;
  logic [4:0]  shift2_4;
  logic signed [12:0] yr4, yq4;
  logic signed [17:0] hr4, hi4;

  // constant table of s1 and t = s2 + 3 = n - 1 - s1 over the leading zeros 36 - n, indexed
  // directly so that it maps to six-input functions and not to a chain of compares
  typedef logic [8:0] shift_table_t [64];

  function automatic shift_table_t make_shift_table();
    shift_table_t table_value;
    for (int z = 0; z < 64; z++) table_value[z] = '0;
    for (int n = 1; n <= 36; n++) begin
      table_value[36 - n] = (n >= 15) ? {4'(((n + 1) >> 1) - 7), 5'(n - 1 - (((n + 1) >> 1) - 7))}
                                      : {4'd0, 5'(n - 1)};
    end
    return table_value;
  endfunction

  localparam shift_table_t SHIFT_TABLE = make_shift_table();

  assign {shift1_3, shift2_3} = SHIFT_TABLE[zeros3];

  always_ff @(posedge clk) begin
    // the leading one of the 10-bit mantissa is dropped, it only offsets the table
    mantissa4 <= 9'((den3 << zeros3) >> 26);
    zero4     <= (zeros3 == 6'd36);
    shift1_4  <= shift1_3;
    shift2_4  <= shift2_3;
    yr4       <= yr3;
    yq4       <= yq3;
    hr4       <= hr3;
    hi4       <= hi3;
  end

  // stage 5, reciprocal in block RAM
  // R runs from 513 to 1024, so an entry holds the low 9 bits of R and of 1024 - R, and both R and -R
  // follow from the EBR output by wiring alone, since its clock-to-out leaves no room for an adder
  typedef logic [17:0] recip_table_t [512];

  function automatic recip_table_t pack_recip();
    recip_table_t table_value;
    for (int j = 0; j < 512; j++) table_value[j] = {9'(RECIP[j]), 9'(11'd1024 - RECIP[j])};
    return table_value;
  endfunction

  localparam recip_table_t RECIP_PACKED = pack_recip();

  logic [17:0] recip_rom [512];
  assign recip_rom = RECIP_PACKED;

  logic [17:0] recip5;
  logic        recip_top5;
  logic        recip_normal5;
  logic        zero5;
  logic [3:0]  shift1_5;
  logic [4:0]  shift2_5;
  logic signed [12:0] yr5, yq5;
  logic signed [17:0] hr5, hi5;

  always_ff @(posedge clk) begin
    recip5        <= recip_rom[mantissa4];
    recip_top5    <= (mantissa4 == 9'd0);
    recip_normal5 <= (mantissa4 != 9'd0);
    zero5         <= zero4;
    shift1_5      <= shift1_4;
    shift2_5      <= shift2_4;
    yr5           <= yr4;
    yq5           <= yq4;
    hr5           <= hr4;
    hi5           <= hi4;
  end

  // stages 6 and 7, H scaled by R and -R
  logic signed [11:0] recip5_value;
  logic signed [11:0] recip_neg5_value;
  logic signed [29:0] hr_recip7, hi_recip7;
  logic        zero6, zero7;
  logic [3:0]  shift1_6, shift1_7;
  logic [4:0]  shift2_6, shift2_7;
  logic signed [12:0] yr6, yq6, yr7, yq7;

  // R = 1024 is entry 0, whose low bits are 0, so bits 10 and 9 of R come from registers of their
  // own and the EBR output reaches the multiplier without logic
  assign recip5_value     = $signed({1'b0, recip_top5, recip_normal5, recip5[17:9]});
  assign recip_neg5_value = $signed({3'b110, recip5[8:0]});

  mult_reg #(.A_WIDTH(18), .B_WIDTH(12)) u_hr_recip (
    .clk, .enable(1'b1), .a(hr5), .b(recip5_value), .p(hr_recip7));
  mult_reg #(.A_WIDTH(18), .B_WIDTH(12)) u_hi_recip (
    .clk, .enable(1'b1), .a(hi5), .b(recip_neg5_value), .p(hi_recip7));

  always_ff @(posedge clk) begin
    zero6    <= zero5;
    shift1_6 <= shift1_5;
    shift2_6 <= shift2_5;
    yr6      <= yr5;
    yq6      <= yq5;
    zero7    <= zero6;
    shift1_7 <= shift1_6;
    shift2_7 <= shift2_6;
    yr7      <= yr6;
    yq7      <= yq6;
  end

  // stages 8 and 9, p with a floor shift into the q products
  logic signed [30:0] pr_wide, pi_wide;
  logic signed [30:0] yr_pr9, yq_pi9, yr_pi9, yq_pr9;
  logic        zero8, zero9;
  logic [4:0]  shift2_8, shift2_9;

  assign pr_wide = 31'(hr_recip7) >>> shift1_7;
  assign pi_wide = 31'(hi_recip7) >>> shift1_7;

  mult_reg #(.A_WIDTH(13), .B_WIDTH(18)) u_yr_pr (
    .clk, .enable(1'b1), .a(yr7), .b(18'(pr_wide)), .p(yr_pr9));
  mult_reg #(.A_WIDTH(13), .B_WIDTH(18)) u_yq_pi (
    .clk, .enable(1'b1), .a(yq7), .b(18'(pi_wide)), .p(yq_pi9));
  mult_reg #(.A_WIDTH(13), .B_WIDTH(18)) u_yr_pi (
    .clk, .enable(1'b1), .a(yr7), .b(18'(pi_wide)), .p(yr_pi9));
  mult_reg #(.A_WIDTH(13), .B_WIDTH(18)) u_yq_pr (
    .clk, .enable(1'b1), .a(yq7), .b(18'(pr_wide)), .p(yq_pr9));

  always_ff @(posedge clk) begin
    zero8    <= zero7;
    shift2_8 <= shift2_7;
    zero9    <= zero8;
    shift2_9 <= shift2_8;
  end

  // stage 10, q
  logic signed [31:0] qr10, qi10;
  logic        zero10;
  logic [4:0]  shift2_10;

  always_ff @(posedge clk) begin
    qr10      <= 32'(yr_pr9) - 32'(yq_pi9);
    qi10      <= 32'(yr_pi9) + 32'(yq_pr9);
    zero10    <= zero9;
    shift2_10 <= shift2_9;
  end

  // stage 11, the low 13 bits of v = {q, 4'b0} >>> s2 + 3, so that a final +1 and halving gives
  // rshr(q, s2), and whether v fits 13 bits at all, which holds when q fits 9 + s2 + 3 bits;
  // the upper bits of v are never formed
  function automatic logic [5:0] highest_change(input logic [23:0] upper);
    logic [31:0] change;
    logic [4:0]  index [32];
    logic        found [32];
    change = {9'd0, upper[22:0] ^ {23{upper[23]}}};
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      index[bit_index] = '0;
      found[bit_index] = change[bit_index];
    end
    for (int level = 0; level < 5; level++) begin
      for (int b = 0; b < (32 >> (level + 1)); b++) begin
        index[b] = found[2*b+1] ? (index[2*b+1] | 5'(1 << level)) : index[2*b];
        found[b] = found[2*b+1] || found[2*b];
      end
    end
    return {found[0], index[0]};
  endfunction

  function automatic logic fits(input logic [23:0] upper, input logic [4:0] shift);
    logic [5:0] change;
    change = highest_change(upper);
    return !change[5] || change[4:0] < shift;
  endfunction

  logic signed [12:0] xr11, xi11;
  logic        fits_r11, fits_i11;
  logic        sign_r11, sign_i11;
  logic        zero11;

  always_ff @(posedge clk) begin
    xr11     <= 13'($signed({qr10, 4'b0}) >>> shift2_10);
    xi11     <= 13'($signed({qi10, 4'b0}) >>> shift2_10);
    fits_r11 <= fits(qr10[31:8], shift2_10);
    fits_i11 <= fits(qi10[31:8], shift2_10);
    sign_r11 <= qr10[31];
    sign_i11 <= qi10[31];
    zero11   <= zero10;
  end

  // stage 12, rounding, then the halving saturated to -2047 to 2047; of the values that fit,
  // only 4095 and -4096 round beyond, and either has the sign of q
  function automatic logic signed [11:0] round_half(input logic signed [12:0] v, input logic fit,
                                                    input logic negative);
    if (!fit || v == 13'sd4095 || v == -13'sd4096) return negative ? -12'sd2047 : 12'sd2047;
    return 12'((14'(v) + 14'sd1) >>> 1);
  endfunction

  logic signed [11:0] xr12, xi12;
  logic        zero12;

  always_ff @(posedge clk) begin
    xr12   <= round_half(xr11, fits_r11, sign_r11);
    xi12   <= round_half(xi11, fits_i11, sign_i11);
    zero12 <= zero11;
  end

  // stage 13, zero channel
  always_ff @(posedge clk) begin
    if (zero12) out_x <= '0;
    else out_x <= {xr12, xi12};
  end

  assign out_valid = tag[LATENCY-1][4];
  assign out_end   = tag[LATENCY-1][3];
  assign out_class = tag[LATENCY-1][2:0];

`ifndef SYNTHESIS
  // p must fit 18 bits whenever the channel is not zero
  always_ff @(posedge clk) begin
    if (tag[7][4] && !zero7) begin
      assert (pr_wide >= -31'sd131072 && pr_wide < 31'sd131072
              && pi_wide >= -31'sd131072 && pi_wide < 31'sd131072)
        else $error("reader_equalizer: p exceeds 18 bits");
    end
  end
`endif

endmodule
