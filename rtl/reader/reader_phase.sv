module reader_phase (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               slot_begin,
  input  logic               cpe_request,
  input  logic               cpe_ptrs,
  input  logic               cpe_dmrs,
  input  logic               cpe_extra,
  input  logic [15:0]        cpe_phi,
  input  logic               ptrs_dense,

  input  logic               sample_valid,
  input  logic               sample_last,
  input  logic [23:0]        sample_y,
  input  logic [1:0]         sample_ref,
  input  logic [35:0]        sample_h,

  output logic               rot_valid,
  output logic signed [15:0] rot_cos,
  output logic signed [15:0] rot_sin,
  input  logic               rot_take,

  output logic               noise_valid,
  output logic               noise_pending,
  output logic [23:0]        noise_word,
  output logic               noise_floor
);

  localparam int SUM_WIDTH = 37;

  // z(k) from the reference signs, registered with H so that the ring word meets no adder on its
  // way to the DSP rows
  logic signed [11:0] yi, yq;
  logic signed [13:0] zr, zi;
  logic        [35:0] z_h;
  logic               z_valid, z_last;

  assign yi = sample_y[23:12];
  assign yq = sample_y[11:0];

  // A negated term is its inversion plus one, and the two carries (0 to 2) join the sum through
  // one carry-save step, so that each of zr and zi is a single carry chain after the ring word.
  function automatic logic [13:0] sum_with_carries(input logic [13:0] a, input logic [13:0] b,
                                                   input logic carry_a, input logic carry_b);
    logic [13:0] third, sum;
    logic [12:0] carry;
    third = {12'b0, carry_a & carry_b, 1'b0};
    sum   = a ^ b ^ third;
    carry = (a[12:0] & b[12:0]) | (a[12:0] & third[12:0]) | (b[12:0] & third[12:0]);
    return sum + {carry, 1'b0} + 14'(carry_a ^ carry_b);
  endfunction

  // z and H are held through the cycle after their sample, in which the multipliers square them
  logic        post_begin;
  logic [4:0]  post_stage;
  logic [35:0] post_value;

  always_ff @(posedge clk) begin
    if (post_begin) begin
      zr <= '0;
      zi <= '0;
    end else if (sample_valid) begin
      zr <= sum_with_carries(14'(yi) ^ {14{sample_ref[0]}}, 14'(yq) ^ {14{sample_ref[1]}},
                             sample_ref[0], sample_ref[1]);
      zi <= sum_with_carries(14'(yq) ^ {14{sample_ref[0]}}, 14'(yi) ^ {14{!sample_ref[1]}},
                             sample_ref[0], !sample_ref[1]);
    end
    if (post_begin || post_stage[0]) z_h <= post_value;
    else if (sample_valid) z_h <= sample_h;
  end

  // P(k) = z conj(H) with z scaled by 8, then |H|^2 in the real pair and 64 |z|^2 in the imaginary
  // pair, and after the pass |P'|^2, Gm^2 and Gm Zm in the real pair
  logic signed [17:0] hr, hi, zr8, zi8, zr8_negated;
  logic               square_h1, square_h2, square_z, cross_gain;

  assign hr = z_h[35:18];
  assign hi = z_h[17:0];
  assign zr8 = 18'(zr) <<< 3;
  assign zi8 = 18'(zi) <<< 3;
  assign zr8_negated = 18'(-zr) <<< 3;

  wire signed [17:0] operand_a1 = square_h1 ? hr : zr8;
  wire signed [17:0] operand_a2 = square_h2 ? hi : (cross_gain ? hr : zi8);
  wire signed [17:0] operand_b3 = square_z ? zi8 : hr;
  wire signed [17:0] operand_b4 = square_z ? zr8_negated : hi;

  logic signed [35:0] product_1, product_2, product_3, product_4;
  logic               operand_valid, operand_last;
  logic               product_valid, product_last, product_square;

  mult_reg #(.A_WIDTH(18), .B_WIDTH(18)) u_zr_hr (
    .clk, .enable(1'b1), .a(operand_a1), .b(hr), .p(product_1));
  mult_reg #(.A_WIDTH(18), .B_WIDTH(18)) u_zi_hi (
    .clk, .enable(1'b1), .a(operand_a2), .b(hi), .p(product_2));
  mult_reg #(.A_WIDTH(18), .B_WIDTH(18)) u_zi_hr (
    .clk, .enable(1'b1), .a(zi8), .b(operand_b3), .p(product_3));
  mult_reg #(.A_WIDTH(18), .B_WIDTH(18)) u_zr_hi (
    .clk, .enable(1'b1), .a(zr8), .b(operand_b4), .p(product_4));

  logic signed [36:0] p_re, p_im;
  logic               p_valid, p_last, p_square, p_square_last;
  logic               sums_final;

  wire product_kept = product_valid || product_square || post_stage[2] || post_stage[3] || post_stage[4];

  always_ff @(posedge clk) begin
    if (!product_kept) begin
      p_re <= '0;
      p_im <= '0;
    end else begin
      p_re <= 37'(product_1) + 37'(product_2);
      p_im <= 37'(product_3) - 37'(product_4);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid        <= 1'b0;
      z_last         <= 1'b0;
      operand_valid  <= 1'b0;
      operand_last   <= 1'b0;
      product_valid  <= 1'b0;
      product_last   <= 1'b0;
      product_square <= 1'b0;
      p_valid        <= 1'b0;
      p_last         <= 1'b0;
      p_square       <= 1'b0;
      p_square_last  <= 1'b0;
      sums_final     <= 1'b0;
      square_h1      <= 1'b0;
      square_h2      <= 1'b0;
      square_z       <= 1'b0;
      cross_gain          <= 1'b0;
    end else begin
      z_valid        <= sample_valid;
      z_last         <= sample_valid & sample_last;
      operand_valid  <= z_valid;
      operand_last   <= z_last;
      product_valid  <= operand_valid;
      product_last   <= operand_last;
      product_square <= product_valid;
      p_valid        <= product_valid;
      p_last         <= product_last;
      p_square       <= product_square;
      p_square_last  <= p_last;
      sums_final     <= p_square_last;
      square_h1      <= z_valid || post_begin || post_stage[0];
      square_h2      <= z_valid || post_begin;
      square_z       <= z_valid;
      cross_gain          <= post_stage[1];
    end
  end

  // sums, common shift and the estimate of the symbol's noise
  logic signed [SUM_WIDTH-1:0] sum_re, sum_im;
  logic                        estimate_done;
  logic [23:0]                 estimate_word;
  logic                        estimate_floor;

  reader_noise u_noise (
    .clk, .rst_n,
    .pass_start(cpe_request && cpe_ptrs), .pass_step(p_valid || p_square), .pass_final(sums_final),
    .ptrs_dense, .p_re, .p_im, .sum_re, .sum_im,
    .post_begin, .post_stage, .post_value,
    .done(estimate_done), .word(estimate_word), .floor_raw(estimate_floor));

  logic        angle_busy;
  logic        angle_done;
  logic [15:0] angle;

  cordic_angle #(.WIDTH(SUM_WIDTH)) u_angle (
    .clk, .rst_n,
    .start(sums_final), .x(sum_re), .y(sum_im),
    .busy(angle_busy), .done(angle_done), .angle);

  // CPE rule, the held value restarts at 0 with each slot; the extra pass gives no rotation
  logic [15:0] theta;
  logic [15:0] theta_held;
  logic        theta_valid;
  logic        pass_extra;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta       <= '0;
      theta_held  <= '0;
      theta_valid <= 1'b0;
      pass_extra  <= 1'b0;
    end else begin
      theta_valid <= 1'b0;
      if (slot_begin) theta_held <= '0;
      if (cpe_request && cpe_ptrs) pass_extra <= cpe_extra;
      if (cpe_request && !cpe_ptrs) begin
        theta       <= cpe_dmrs ? cpe_phi : theta_held;
        theta_held  <= cpe_dmrs ? cpe_phi : theta_held;
        theta_valid <= 1'b1;
      end else if (angle_done && !pass_extra) begin
        theta       <= angle;
        theta_held  <= angle;
        theta_valid <= 1'b1;
      end
    end
  end

  logic               table_done;
  logic signed [15:0] table_cos, table_sin;

  phase_table u_table (
    .clk, .rst_n,
    .start(theta_valid), .angle(theta),
    .done(table_done), .cos_value(table_cos), .sin_value(table_sin));

  // rotation of the next symbol, held until its start is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
      rot_cos   <= '0;
      rot_sin   <= '0;
    end else begin
      if (rot_take) rot_valid <= 1'b0;
      if (table_done) begin
        rot_valid <= 1'b1;
        rot_cos   <= table_cos;
        rot_sin   <= table_sin;
      end
    end
  end

  // Estimate rule. A PT-RS symbol takes its own estimate, any other symbol the one held from the
  // latest PT-RS pass of the slot, which may still be formed when the symbol is requested.
  logic estimate_busy;
  logic noise_wanted;

  assign noise_pending = noise_valid || noise_wanted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_busy <= 1'b0;
      noise_wanted  <= 1'b0;
      noise_valid   <= 1'b0;
      noise_word    <= '0;
      noise_floor   <= 1'b0;
    end else begin
      if (rot_take) noise_valid <= 1'b0;
      if (cpe_request && cpe_ptrs) estimate_busy <= 1'b1;
      else if (estimate_done) estimate_busy <= 1'b0;
      if (cpe_request && !cpe_extra) begin
        noise_wanted <= 1'b1;
      end else if (noise_wanted && !estimate_busy) begin
        noise_wanted <= 1'b0;
        noise_valid  <= 1'b1;
      end
      if (estimate_done) begin
        noise_word  <= estimate_word;
        noise_floor <= estimate_floor;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    assert (!(table_done && rot_valid && !rot_take))
      else $error("reader_phase: rotation overwritten before use");
    assert (!(estimate_done && noise_valid && !rot_take))
      else $error("reader_phase: estimate overwritten before use");
    assert (!(cpe_request && cpe_ptrs && (angle_busy || estimate_busy || sums_final || z_valid
                                          || operand_valid || product_valid || p_valid || p_square)))
      else $error("reader_phase: CPE requested while a measurement is in flight");
    assert (!(slot_begin && cpe_request))
      else $error("reader_phase: slot start and CPE request together");
  end
`endif

endmodule
