module est_read
  import chan_est_pkg::H_LATENCY;
  import chan_est_pkg::GROUPS;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tick,

  input  logic [13:0]        slot_mask [2],
  input  logic               slot_comb [2],
  input  logic [15:0]        slot_phi [2][4],

  input  logic               sym_start,
  input  logic               sym_parity,
  input  logic [3:0]         sym_index,
  output logic               sym_ready,
  output logic               sym_is_dmrs,
  output logic [15:0]        sym_phi,

  input  logic               h_req,
  input  logic [9:0]         h_k,
  input  logic               h_nearest,
  output logic               h_valid,
  output logic signed [17:0] h_re,
  output logic signed [17:0] h_im,

  // estimate store read port, used on even cycles, data registered after the EBR
  output logic [8:0]         store_raddr,
  input  logic [35:0]        store_rdata [4],

  input  logic               ref_we,
  input  logic               ref_parity,
  input  logic [7:0]         ref_group,
  input  logic [3:0]         ref_wdata,
  input  logic [8:0]         ref_m,
  output logic [1:0]         ref_bits
);

  localparam int UNITY = 16384;
  localparam int DELAY = H_LATENCY - 5;
  localparam logic [7:0] LAST_GROUP = 8'(GROUPS - 1);

  // symbol selection
  logic       parity;
  logic [3:0] symbol;
  logic       comb;

  typedef enum logic [3:0] {IDLE, DECODE, COUNT, SELECT, START, PREPARE, ISSUE_A, ISSUE_B, FINISH} state_t;
  state_t state;

  logic [13:0] mask;
  logic [13:0] through;
  logic [13:0] up_to;
  logic [13:0] below;
  logic [13:0] above;
  logic        on_dmrs;
  logic [2:0]  count_up_to;
  logic [3:0]  first_above;
  logic [3:0]  last_up_to;
  logic [2:0]  dmrs_count;
  logic [3:0]  next_dmrs;
  logic [3:0]  last_dmrs;
  logic        none_below;
  logic        none_above;

  assign mask = slot_mask[parity];

  always_comb begin
    for (int i = 0; i < 14; i++) through[i] = (4'(i) <= symbol);
  end

  always_comb begin
    count_up_to = '0;
    first_above = '0;
    last_up_to  = '0;
    for (int i = 0; i < 14; i++) begin
      count_up_to = count_up_to + 3'(up_to[i]);
      if (up_to[i]) last_up_to = 4'(i);
    end
    for (int i = 13; i >= 0; i--) begin
      if (above[i]) first_above = 4'(i);
    end
  end

  logic [1:0]  index_a;
  logic [1:0]  index_b;
  logic        between;
  logic [3:0]  offset;
  logic [3:0]  span;

  // interpolation weight, restoring division one quotient bit a cycle
  logic [3:0]  remainder;
  logic [13:0] quotient;
  logic [13:0] dividend_low;
  logic [3:0]  divide_count;
  logic        dividing;
  logic [4:0]  trial;

  assign trial = {remainder, dividend_low[13]};

  // rotations of minus phi(a) and minus phi(b)
  logic               phase_start;
  logic [15:0]        phase_angle;
  logic               phase_done;
  logic signed [15:0] phase_cos;
  logic signed [15:0] phase_sin;
  logic [1:0]         phase_count;
  // the sines are kept negated, as the weights use minus phi
  logic signed [15:0] cos_a;
  logic signed [15:0] sin_a;
  logic signed [15:0] cos_b;
  logic signed [15:0] sin_b;

  logic [15:0] phi_pick;

  assign phi_pick = slot_phi[parity][(state == START) ? index_a : index_b];

  phase_table u_phase (
    .clk, .rst_n,
    .start(phase_start), .angle(phase_angle),
    .done(phase_done), .cos_value(phase_cos), .sin_value(phase_sin));

  // weights, the W_b product is zero whenever w_b is
  logic signed [15:0] weight_a_re;
  logic signed [15:0] weight_a_im;
  logic signed [15:0] weight_b_re;
  logic signed [15:0] weight_b_im;

  typedef enum logic [1:0] {KIND_H, KIND_WEIGHT_A, KIND_WEIGHT_B} kind_t;

  logic        issue_valid;
  kind_t       issue_kind;
  logic [1:0]  issue_slot;
  logic        weight_issue;
  logic        weight_b_done;

  // last stage of the interpolation pipeline
  logic               sum_valid;
  kind_t              sum_kind;
  logic [1:0]         sum_slot;
  logic signed [17:0] result_re;
  logic signed [17:0] result_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      parity       <= 1'b0;
      symbol       <= '0;
      comb         <= 1'b0;
      sym_ready    <= 1'b0;
      up_to        <= '0;
      below        <= '0;
      above        <= '0;
      on_dmrs      <= 1'b0;
      dmrs_count   <= '0;
      next_dmrs    <= '0;
      last_dmrs    <= '0;
      none_below   <= 1'b0;
      none_above   <= 1'b0;
      sym_is_dmrs  <= 1'b0;
      sym_phi      <= '0;
      index_a      <= '0;
      index_b      <= '0;
      between      <= 1'b0;
      offset       <= '0;
      span         <= '0;
      remainder    <= '0;
      quotient     <= '0;
      dividend_low <= '0;
      divide_count <= '0;
      dividing     <= 1'b0;
      phase_start  <= 1'b0;
      phase_angle  <= '0;
      phase_count  <= '0;
      cos_a        <= '0;
      sin_a        <= '0;
      cos_b        <= '0;
      sin_b        <= '0;
      weight_a_re  <= '0;
      weight_a_im  <= '0;
      weight_b_re  <= '0;
      weight_b_im  <= '0;
    end else begin
      phase_start <= 1'b0;

      if (dividing) begin
        remainder    <= (trial >= {1'b0, span}) ? 4'(trial - {1'b0, span}) : trial[3:0];
        quotient     <= {quotient[12:0], trial >= {1'b0, span}};
        dividend_low <= dividend_low << 1;
        divide_count <= divide_count - 4'd1;
        if (divide_count == 4'd0) dividing <= 1'b0;
      end

      if (phase_done) begin
        phase_count <= phase_count + 2'd1;
        if (phase_count == 2'd0) begin
          // on a DM-RS symbol, index a is the symbol's own DM-RS index
          sym_phi     <= on_dmrs ? phase_angle : 16'd0;
          cos_a       <= phase_cos;
          sin_a       <= -phase_sin;
          phase_start <= 1'b1;
          phase_angle <= phi_pick;
        end else begin
          cos_b <= phase_cos;
          sin_b <= -phase_sin;
        end
      end

      if (sum_valid && sum_kind == KIND_WEIGHT_A) begin
        weight_a_re <= 16'(result_re);
        weight_a_im <= 16'(result_im);
      end
      if (sum_valid && sum_kind == KIND_WEIGHT_B) begin
        weight_b_re <= 16'(result_re);
        weight_b_im <= 16'(result_im);
      end

      case (state)
        IDLE: ;

        DECODE: begin
          comb    <= slot_comb[parity];
          up_to   <= mask & through;
          below   <= mask & through & ~(14'd1 << symbol);
          above   <= mask & ~through;
          on_dmrs <= mask[symbol];
          state   <= COUNT;
        end

        COUNT: begin
          dmrs_count <= count_up_to;
          next_dmrs  <= first_above;
          last_dmrs  <= last_up_to;
          none_below <= (below == '0);
          none_above <= (above == '0);
          state      <= SELECT;
        end

        SELECT: begin
          sym_is_dmrs <= on_dmrs;
          if (none_below) begin
            index_a <= 2'd0;
            index_b <= 2'd0;
            between <= 1'b0;
          end else if (none_above) begin
            index_a <= 2'(dmrs_count - 3'd1);
            index_b <= 2'(dmrs_count - 3'd1);
            between <= 1'b0;
          end else begin
            index_a <= 2'(dmrs_count - 3'd1);
            index_b <= 2'(dmrs_count);
            between <= 1'b1;
          end
          offset <= symbol - last_dmrs;
          span   <= next_dmrs - last_dmrs;
          state  <= START;
        end

        START: begin
          remainder    <= offset;
          dividend_low <= 14'(span >> 1);
          divide_count <= 4'd13;
          dividing     <= between;
          quotient     <= '0;
          phase_start  <= 1'b1;
          phase_angle  <= phi_pick;
          state        <= PREPARE;
        end

        PREPARE: begin
          if (phase_count == 2'd2 && !dividing) begin
            weight_a_re <= between ? 16'(UNITY - int'(quotient)) : 16'(UNITY);
            weight_a_im <= '0;
            weight_b_re <= between ? 16'(quotient) : 16'd0;
            weight_b_im <= '0;
            state       <= ISSUE_A;
          end
        end

        ISSUE_A: if (weight_issue) state <= ISSUE_B;

        ISSUE_B: if (weight_issue) state <= FINISH;

        FINISH: begin
          if (weight_b_done) begin
            sym_ready <= 1'b1;
            state     <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase

      if (sym_start) begin
        parity      <= sym_parity;
        symbol      <= sym_index;
        sym_ready   <= 1'b0;
        phase_count <= '0;
        dividing    <= 1'b0;
        state       <= DECODE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) weight_b_done <= 1'b0;
    else        weight_b_done <= sum_valid && sum_kind == KIND_WEIGHT_B;
  end

  // request decode
  logic       request_valid;
  logic [9:0] request_k;
  logic       request_nearest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) request_valid <= 1'b0;
    else        request_valid <= h_req;
  end

  always_ff @(posedge clk) begin
    request_k       <= h_k;
    request_nearest <= h_nearest;
  end

  // range checks compare k with constants, in parallel with the subtractions
  logic [9:0] u;
  logic [7:0] near_group;
  logic       before_first;
  logic       past_last;
  logic       near_last;

  assign u             = request_k - 10'd1 - 10'(comb);
  assign near_group    = request_k[9:2] + 8'(!comb && request_k[1:0] == 2'b11);
  assign before_first  = request_k < 10'd1 + 10'(comb);
  assign past_last     = request_k >= 10'd765 + 10'(comb);
  assign near_last     = request_k >= 10'd763 + 10'(comb);

  logic [7:0] tap_low;
  logic [7:0] tap_high;
  logic [1:0] tap_fraction;

  always_comb begin
    if (request_nearest) begin
      tap_low      = near_last ? LAST_GROUP : near_group;
      tap_high     = tap_low;
      tap_fraction = '0;
    end else if (before_first) begin
      tap_low      = '0;
      tap_high     = '0;
      tap_fraction = '0;
    end else if (past_last) begin
      tap_low      = LAST_GROUP;
      tap_high     = LAST_GROUP;
      tap_fraction = '0;
    end else begin
      tap_low      = u[9:2];
      tap_high     = u[9:2] + 8'd1;
      tap_fraction = u[1:0];
    end
  end

  logic       decoded_valid;
  logic       decoded_nearest;
  logic [7:0] low;
  logic [7:0] high;
  logic [1:0] fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) decoded_valid <= 1'b0;
    else        decoded_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    decoded_nearest <= request_nearest;
    low             <= tap_low;
    high            <= tap_high;
    fraction        <= tap_fraction;
  end

  // group queue, one slot per entry of the result buffer
  logic [7:0] queue_group [4];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic       run_valid;
  logic [7:0] run_low;
  logic [7:0] run_high;
  logic [1:0] run_low_slot;
  logic [1:0] run_high_slot;

  logic       push_low;
  logic       push_high;
  logic [1:0] slot_low;
  logic [1:0] slot_high;

  always_comb begin
    push_low  = 1'b0;
    push_high = 1'b0;
    slot_low  = queue_write[1:0];
    slot_high = queue_write[1:0];
    if (decoded_valid) begin
      if (decoded_nearest) begin
        push_low = 1'b1;
      end else if (run_valid && low == run_low && high == run_high) begin
        slot_low  = run_low_slot;
        slot_high = run_high_slot;
      end else if (run_valid && low == run_high) begin
        slot_low  = run_high_slot;
        push_high = (high != low);
        slot_high = (high != low) ? queue_write[1:0] : run_high_slot;
      end else begin
        push_low  = 1'b1;
        push_high = (high != low);
        slot_high = (high != low) ? queue_write[1:0] + 2'd1 : queue_write[1:0];
      end
    end
  end

  logic queue_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write   <= '0;
      queue_read    <= '0;
      run_valid     <= 1'b0;
      run_low       <= '0;
      run_high      <= '0;
      run_low_slot  <= '0;
      run_high_slot <= '0;
    end else begin
      queue_write <= queue_write + 3'(push_low) + 3'(push_high);
      if (queue_pop) queue_read <= queue_read + 3'd1;
      if (sym_start) begin
        run_valid <= 1'b0;
      end else if (decoded_valid) begin
        run_valid     <= !decoded_nearest;
        run_low       <= low;
        run_high      <= high;
        run_low_slot  <= slot_low;
        run_high_slot <= slot_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_low && !push_high) queue_group[queue_write[1:0]] <= low;
    if (!push_low && push_high) queue_group[queue_write[1:0]] <= high;
    if (push_low && push_high) begin
      queue_group[queue_write[1:0]]        <= low;
      queue_group[queue_write[1:0] + 2'd1] <= high;
    end
  end

  // issue on even cycles, the odd ones belong to the DM-RS phase correlation
  assign weight_issue = !tick && (state == ISSUE_A || state == ISSUE_B);
  assign queue_pop    = !tick && !weight_issue && queue_write != queue_read;
  assign issue_valid  = weight_issue || queue_pop;
  assign issue_kind   = weight_issue ? (state == ISSUE_A ? KIND_WEIGHT_A : KIND_WEIGHT_B) : KIND_H;
  assign issue_slot   = queue_read[1:0];
  assign store_raddr  = {parity, queue_group[queue_read[1:0]]};

  // time interpolation pipeline, W_a E_a in the first cycle and W_b E_b in the second
  logic        read_valid;
  kind_t       read_kind;
  logic [1:0]  read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_valid <= 1'b0;
    else        read_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    read_kind <= issue_kind;
    read_slot <= issue_slot;
  end

  logic               select_valid;
  kind_t              select_kind;
  logic [1:0]         select_slot;
  logic signed [17:0] estimate_re;
  logic signed [17:0] estimate_im;
  kind_t              pair_kind;
  kind_t              operand_kind;
  logic [1:0]         bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) select_valid <= 1'b0;
    else        select_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    select_kind <= read_kind;
    select_slot <= read_slot;
  end

  // the store output is registered one level up, and the store is read again with the same
  // address in the odd cycle, so E_b comes from the store in the cycle after E_a; bank 0 may
  // hold a correlation read by then, but it is E_b only where W_b is 0
  assign pair_kind = select_valid ? select_kind : operand_kind;
  assign bank      = select_valid ? index_a : index_b;

  always_comb begin
    estimate_re = '0;
    estimate_im = '0;
    if (pair_kind == KIND_H) begin
      estimate_re = store_rdata[bank][35:18];
      estimate_im = store_rdata[bank][17:0];
    end else if (select_valid && pair_kind == KIND_WEIGHT_A) begin
      estimate_re = 18'(cos_a);
      estimate_im = 18'(sin_a);
    end else if (!select_valid && pair_kind == KIND_WEIGHT_B) begin
      estimate_re = 18'(cos_b);
      estimate_im = 18'(sin_b);
    end
  end

  // complex products, operands and products registered in the DSP
  logic               operand_valid;
  logic [1:0]         operand_slot;
  logic               second_valid;
  kind_t              second_kind;
  logic [1:0]         second_slot;
  logic signed [17:0] weight_re;
  logic signed [17:0] weight_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      second_valid  <= 1'b0;
    end else begin
      operand_valid <= select_valid;
      second_valid  <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_kind <= select_kind;
    operand_slot <= select_slot;
    second_kind  <= operand_kind;
    second_slot  <= operand_slot;
  end

  assign weight_re = select_valid ? 18'(weight_a_re) : 18'(weight_b_re);
  assign weight_im = select_valid ? 18'(weight_a_im) : 18'(weight_b_im);

  logic signed [35:0] product_rr;
  logic signed [35:0] product_ii;
  logic signed [35:0] product_ri;
  logic signed [35:0] product_ir;

  mult_reg u_product_rr (.clk, .enable(1'b1), .a(weight_re), .b(estimate_re), .p(product_rr));
  mult_reg u_product_ii (.clk, .enable(1'b1), .a(weight_im), .b(estimate_im), .p(product_ii));
  mult_reg u_product_ri (.clk, .enable(1'b1), .a(weight_re), .b(estimate_im), .p(product_ri));
  mult_reg u_product_ir (.clk, .enable(1'b1), .a(weight_im), .b(estimate_re), .p(product_ir));

  logic signed [35:0] pair_re;
  logic signed [35:0] pair_im;

  always_ff @(posedge clk) begin
    pair_re <= product_rr - product_ii;
    pair_im <= product_ri + product_ir;
  end

  // rshr by 14 of the sum of both halves
  logic               round_valid;
  kind_t              round_kind;
  logic [1:0]         round_slot;
  logic signed [35:0] round_re;
  logic signed [35:0] round_im;
  logic signed [35:0] total_re;
  logic signed [35:0] total_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      sum_valid   <= 1'b0;
    end else begin
      round_valid <= second_valid;
      sum_valid   <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    round_kind <= second_kind;
    round_slot <= second_slot;
    sum_kind   <= round_kind;
    sum_slot   <= round_slot;
    round_re   <= {pair_re[35:13] + 23'd1, pair_re[12:0]};
    round_im   <= {pair_im[35:13] + 23'd1, pair_im[12:0]};
  end

  assign total_re = round_re + pair_re;
  assign total_im = round_im + pair_im;

  assign result_re = 18'(total_re >>> 14);
  assign result_im = 18'(total_im >>> 14);

  // group results, entry by queue slot
  logic signed [17:0] group_re [4];
  logic signed [17:0] group_im [4];

  always_ff @(posedge clk) begin
    if (sum_valid && sum_kind == KIND_H) begin
      group_re[sum_slot] <= result_re;
      group_im[sum_slot] <= result_im;
    end
  end

  // requests wait for their groups
  typedef struct packed {
    logic       valid;
    logic [1:0] fraction;
    logic [1:0] slot_low;
    logic [1:0] slot_high;
  } pending_t;

  pending_t pending [DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY; i++) pending[i] <= '0;
    end else begin
      pending[0] <= '{valid: decoded_valid, fraction: fraction, slot_low: slot_low, slot_high: slot_high};
      for (int i = 1; i < DELAY; i++) pending[i] <= pending[i-1];
    end
  end

  // frequency interpolation, rshr((4 - f) H(g) + f H(g + 1), 2)
  pending_t           taps;
  logic               span_valid;
  logic [1:0]         span_fraction;
  logic signed [17:0] span_low;
  logic signed [18:0] span_step;
  logic               scaled_valid;
  logic signed [20:0] scaled_step;
  logic signed [20:0] scaled_low;

  assign taps = pending[DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid   <= 1'b0;
      scaled_valid <= 1'b0;
      h_valid      <= 1'b0;
    end else begin
      span_valid   <= taps.valid;
      scaled_valid <= span_valid;
      h_valid      <= scaled_valid;
    end
  end

  logic signed [20:0] sum_h_re;
  logic signed [20:0] sum_h_im;
  logic signed [18:0] span_step_im;
  logic signed [17:0] span_low_im;
  logic signed [20:0] scaled_step_im;
  logic signed [20:0] scaled_low_im;

  always_ff @(posedge clk) begin
    span_fraction <= taps.fraction;
    span_low      <= group_re[taps.slot_low];
    span_low_im   <= group_im[taps.slot_low];
    span_step     <= 19'(group_re[taps.slot_high]) - 19'(group_re[taps.slot_low]);
    span_step_im  <= 19'(group_im[taps.slot_high]) - 19'(group_im[taps.slot_low]);

    scaled_step    <= (span_fraction[1] ? 21'(span_step) <<< 1 : 21'sd0)
                      + (span_fraction[0] ? 21'(span_step) : 21'sd0);
    scaled_step_im <= (span_fraction[1] ? 21'(span_step_im) <<< 1 : 21'sd0)
                      + (span_fraction[0] ? 21'(span_step_im) : 21'sd0);
    // 4 H(g) plus the rounding 2, which only sets bit 1
    scaled_low     <= {span_low[17], span_low, 2'b10};
    scaled_low_im  <= {span_low_im[17], span_low_im, 2'b10};

    h_re <= 18'(sum_h_re >>> 2);
    h_im <= 18'(sum_h_im >>> 2);
  end

  assign sum_h_re = scaled_low + scaled_step;
  assign sum_h_im = scaled_low_im + scaled_step_im;

  // reference bits of DM-RS index 0, both parities, in one EBR read every cycle, so ref_bits
  // follows ref_m by two cycles; a write lands in a set the reader does not use
  (* no_rw_check *) logic [3:0] ref_table [512];
  logic [3:0] ref_word;
  logic       ref_odd;

  always_ff @(posedge clk) begin
    if (ref_we) ref_table[{ref_parity, ref_group}] <= ref_wdata;
    ref_word <= ref_table[{parity, ref_m[8:1]}];
    ref_odd  <= ref_m[0];
    ref_bits <= ref_odd ? ref_word[3:2] : ref_word[1:0];
  end

`ifndef SYNTHESIS
  // full sequence numbers check that every group is in its entry when it is read
  int unsigned push_count;
  int unsigned entry_sequence [4];
  int unsigned run_low_sequence;
  int unsigned run_high_sequence;
  int unsigned expect_low [DELAY];
  int unsigned expect_high [DELAY];
  int unsigned issue_sequence;
  int unsigned read_sequence, select_sequence, operand_sequence, second_sequence;
  int unsigned round_sequence, sum_sequence;
  int unsigned low_sequence, high_sequence;
  int          requests_in_flight;

  always_comb begin
    low_sequence  = push_count;
    high_sequence = push_count;
    if (decoded_valid && !decoded_nearest) begin
      if (run_valid && low == run_low && high == run_high) begin
        low_sequence  = run_low_sequence;
        high_sequence = run_high_sequence;
      end else if (run_valid && low == run_high) begin
        low_sequence  = run_high_sequence;
        high_sequence = (high != low) ? push_count : run_high_sequence;
      end else begin
        high_sequence = (high != low) ? push_count + 1 : push_count;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_count     <= 0;
      issue_sequence <= 0;
      for (int i = 0; i < 4; i++) entry_sequence[i] <= 32'hffffffff;
    end else begin
      push_count <= push_count + 32'(push_low) + 32'(push_high);
      if (decoded_valid) begin
        run_low_sequence  <= low_sequence;
        run_high_sequence <= high_sequence;
      end
      expect_low[0]  <= low_sequence;
      expect_high[0] <= high_sequence;
      for (int i = 1; i < DELAY; i++) begin
        expect_low[i]  <= expect_low[i-1];
        expect_high[i] <= expect_high[i-1];
      end
      if (queue_pop) issue_sequence <= issue_sequence + 1;
      read_sequence    <= issue_sequence;
      select_sequence  <= read_sequence;
      operand_sequence <= select_sequence;
      second_sequence  <= operand_sequence;
      round_sequence   <= second_sequence;
      sum_sequence     <= round_sequence;
      if (sum_valid && sum_kind == KIND_H) entry_sequence[sum_slot] <= sum_sequence;
    end
  end

  always_comb begin
    requests_in_flight = 0;
    for (int i = 0; i < DELAY; i++) requests_in_flight += int'(pending[i].valid);
    requests_in_flight += int'(request_valid) + int'(decoded_valid) + int'(span_valid) + int'(scaled_valid);
  end

  always_ff @(posedge clk) begin
    if (taps.valid) begin
      assert (entry_sequence[taps.slot_low] == expect_low[DELAY-1]
              && entry_sequence[taps.slot_high] == expect_high[DELAY-1])
        else $error("estimate group not ready or overwritten at its read, H_LATENCY too short for the request pattern");
    end
    assert (!(push_low && push_high && queue_write - queue_read > 3'd2) && !((push_low ^ push_high) && queue_write - queue_read > 3'd3))
      else $error("group queue overflow");
    assert (!(h_req && (!sym_ready || sym_start))) else $error("h_req before sym_ready");
    assert (!(sym_start && (requests_in_flight != 0 || h_req))) else $error("sym_start while H requests are in flight");
    assert (!(sym_start && state != IDLE)) else $error("sym_start before the previous sym_ready");
  end
`endif

endmodule
