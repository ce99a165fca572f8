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

  localparam int LATENCY = 15;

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

  // stages 3 to 5 normalize den in three steps, so that no output of a step depends on more than
  // about 16 bits: the 13 bits from the leading nonzero nibble of each group of three nibbles,
  // the leading group, then the leading one inside the nibble

  // stage 3, leading nibble of each group
  logic [8:0]         nibble_set;
  logic [47:0]        den_padded;
  logic [2:0]         group_set3;
  logic [12:0]        group_window3 [3];
  logic [1:0]         group_nibble3 [3];
  logic signed [12:0] yr3, yq3;
  logic signed [17:0] hr3, hi3;

  assign den_padded = {den2, 12'd0};

  always_comb begin
    for (int i = 0; i < 9; i++) nibble_set[i] = |den2[4*i +: 4];
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      group_set3[g] <= |nibble_set[3*g +: 3];
      if (nibble_set[3*g+2]) begin
        group_window3[g] <= den_padded[4*(3*g+2) + 3 +: 13];
        group_nibble3[g] <= 2'd2;
      end else if (nibble_set[3*g+1]) begin
        group_window3[g] <= den_padded[4*(3*g+1) + 3 +: 13];
        group_nibble3[g] <= 2'd1;
      end else begin
        group_window3[g] <= den_padded[4*(3*g) + 3 +: 13];
        group_nibble3[g] <= 2'd0;
      end
    end
    yr3  <= yr2;
    yq3  <= yq2;
    hr3  <= hr2;
    hi3  <= hi2;
  end

  // stage 4, the leading nibble and the 9 bits below it, and the nibbles above it
  logic [12:0]        window4;
  logic [3:0]         above4;
  logic               zero4;
  logic signed [12:0] yr4, yq4;
  logic signed [17:0] hr4, hi4;

  always_ff @(posedge clk) begin
    if (group_set3[2]) begin
      window4 <= group_window3[2];
      above4  <= 4'd2 - 4'(group_nibble3[2]);
    end else if (group_set3[1]) begin
      window4 <= group_window3[1];
      above4  <= 4'd5 - 4'(group_nibble3[1]);
    end else begin
      window4 <= group_window3[0];
      above4  <= 4'd8 - 4'(group_nibble3[0]);
    end
    zero4 <= (group_set3 == '0);
    yr4   <= yr3;
    yq4   <= yq3;
    hr4   <= hr3;
    hi4   <= hi3;
  end

  // stage 5, reciprocal in block RAM and shift counts
  // R runs from 513 to 1024, so an entry holds bits 10 to 0 of R and the low 9 bits of 1024 - R,
  // and both R and -R follow from the EBR output by wiring alone, since its clock-to-out leaves no
  // room for an adder
  typedef logic [19:0] recip_table_t [512];

  function automatic recip_table_t pack_recip();
    recip_table_t table_value;
    for (int j = 0; j < 512; j++) table_value[j] = {RECIP[j], 9'(11'd1024 - RECIP[j])};
    return table_value;
  endfunction

  localparam recip_table_t RECIP_PACKED = pack_recip();

  logic [19:0] recip_rom [512];
  assign recip_rom = RECIP_PACKED;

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

  // the mantissa is the 9 bits below the leading one, whose leading one is dropped since it only
  // offsets the table; it addresses the EBR without a register of its own, the EBR registers it
  logic [1:0]  inner_zeros;
  logic [8:0]  mantissa;
  logic [3:0]  shift1_next;
  logic [4:0]  shift2_next;

  always_comb begin
    casez (window4[12:9])
      4'b1???: inner_zeros = 2'd0;
      4'b01??: inner_zeros = 2'd1;
      4'b001?: inner_zeros = 2'd2;
      default: inner_zeros = 2'd3;
    endcase
    case (inner_zeros)
      2'd0:    mantissa = window4[11:3];
      2'd1:    mantissa = window4[10:2];
      2'd2:    mantissa = window4[9:1];
      default: mantissa = window4[8:0];
    endcase
    {shift1_next, shift2_next} = SHIFT_TABLE[{above4, inner_zeros}];
  end

  logic [19:0] recip5;
  logic        zero5;
  logic [3:0]  shift1_5;
  logic [4:0]  shift2_5;
  logic signed [12:0] yr5, yq5;
  logic signed [17:0] hr5, hi5;

  always_ff @(posedge clk) begin
    recip5        <= recip_rom[mantissa];
    zero5         <= zero4;
    shift1_5      <= shift1_next;
    shift2_5      <= shift2_next;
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

  assign recip5_value     = $signed({1'b0, recip5[19:9]});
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

  // stage 8, p as the floor shift of the products by s1; it is registered between the two
  // multipliers, which can sit in different DSP rows
  logic signed [30:0] pr_wide, pi_wide;
  logic signed [17:0] pr8, pi8;
  logic signed [12:0] yr8, yq8;
  logic        zero8;
  logic [4:0]  shift2_8;

  assign pr_wide = 31'(hr_recip7) >>> shift1_7;
  assign pi_wide = 31'(hi_recip7) >>> shift1_7;

  always_ff @(posedge clk) begin
    pr8      <= 18'(pr_wide);
    pi8      <= 18'(pi_wide);
    yr8      <= yr7;
    yq8      <= yq7;
    zero8    <= zero7;
    shift2_8 <= shift2_7;
  end

  // stages 9 and 10, the q products, and t = s2 + 3 split into t[4:2] as a thermometer and t[1:0]
  logic signed [30:0] yr_pr10, yq_pi10, yr_pi10, yq_pr10;
  logic        zero9, zero10;
  logic [4:0]  shift2_9, shift2_10;
  logic [6:1]  coarse10;

  mult_reg #(.A_WIDTH(13), .B_WIDTH(18)) u_yr_pr (
    .clk, .enable(1'b1), .a(yr8), .b(pr8), .p(yr_pr10));
  mult_reg #(.A_WIDTH(13), .B_WIDTH(18)) u_yq_pi (
    .clk, .enable(1'b1), .a(yq8), .b(pi8), .p(yq_pi10));
  mult_reg #(.A_WIDTH(13), .B_WIDTH(18)) u_yr_pi (
    .clk, .enable(1'b1), .a(yr8), .b(pi8), .p(yr_pi10));
  mult_reg #(.A_WIDTH(13), .B_WIDTH(18)) u_yq_pr (
    .clk, .enable(1'b1), .a(yq8), .b(pr8), .p(yq_pr10));

  always_ff @(posedge clk) begin
    zero9     <= zero8;
    shift2_9  <= shift2_8;
    zero10    <= zero9;
    shift2_10 <= shift2_9;
    for (int j = 1; j <= 6; j++) coarse10[j] <= (shift2_9[4:2] >= 3'(j));
  end

  // stage 11, q, and the mask of the bits of q above 8 + t, which must all equal its sign for q to
  // fit 9 + t bits; each mask bit is one four-input function of the registers before it
  logic signed [31:0] qr11, qi11;
  logic [22:0] above_mask11;
  logic        zero11;
  logic [4:0]  shift2_11;

  always_ff @(posedge clk) begin
    qr11      <= 32'(yr_pr10) - 32'(yq_pi10);
    qi11      <= 32'(yr_pi10) + 32'(yq_pr10);
    for (int i = 0; i < 23; i++) begin
      above_mask11[i] <= !coarse10[i / 4 + 1]
                         && ((i >= 4 && !coarse10[i / 4]) || shift2_10[1:0] <= 2'(i % 4));
    end
    zero11    <= zero10;
    shift2_11 <= shift2_10;
  end

  // stages 12 and 13 take the low 13 bits of v = {q, 4'b0} >>> t in a shift by a multiple of four
  // and a shift by 0 to 3, so that a final +1 and halving gives rshr(q, s2); the fit test is
  // split the same way, by groups of four bits of q, and the upper bits of v are never formed
  logic [15:0] wr12, wi12;
  logic [5:0]  misfit_r12, misfit_i12;
  logic        sign_r12, sign_i12;
  logic [1:0]  fine12;
  logic        zero12;
  wire  [23:0] mask_padded = {1'b0, above_mask11};

  always_ff @(posedge clk) begin
    wr12 <= 16'($signed({qr11, 4'b0}) >>> {shift2_11[4:2], 2'b00});
    wi12 <= 16'($signed({qi11, 4'b0}) >>> {shift2_11[4:2], 2'b00});
    for (int g = 0; g < 6; g++) begin
      misfit_r12[g] <= |((qr11[8 + 4*g +: 4] ^ {4{qr11[31]}}) & mask_padded[4*g +: 4]);
      misfit_i12[g] <= |((qi11[8 + 4*g +: 4] ^ {4{qi11[31]}}) & mask_padded[4*g +: 4]);
    end
    sign_r12 <= qr11[31];
    sign_i12 <= qi11[31];
    fine12   <= shift2_11[1:0];
    zero12   <= zero11;
  end

  logic signed [12:0] xr13, xi13;
  logic        fits_r13, fits_i13;
  logic        sign_r13, sign_i13;
  logic        zero13;

  always_ff @(posedge clk) begin
    xr13     <= 13'($signed(wr12) >>> fine12);
    xi13     <= 13'($signed(wi12) >>> fine12);
    fits_r13 <= (misfit_r12 == '0);
    fits_i13 <= (misfit_i12 == '0);
    sign_r13 <= sign_r12;
    sign_i13 <= sign_i12;
    zero13   <= zero12;
  end

  // stage 14, rounding, then the halving saturated to -2047 to 2047; of the values that fit,
  // only 4095 and -4096 round beyond, and either has the sign of q. A zero channel clears the
  // output through the flip-flops' synchronous reset
  function automatic logic signed [11:0] round_half(input logic signed [12:0] v, input logic fit,
                                                    input logic negative);
    if (!fit || v == 13'sd4095 || v == -13'sd4096) return negative ? -12'sd2047 : 12'sd2047;
    return 12'((14'(v) + 14'sd1) >>> 1);
  endfunction

  always_ff @(posedge clk) begin
    if (zero13) out_x <= '0;
    else out_x <= {round_half(xr13, fits_r13, sign_r13), round_half(xi13, fits_i13, sign_i13)};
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
