module est_read
  import chan_est_pkg::H_LATENCY;
  import chan_est_pkg::GROUPS;
  import chan_est_pkg::count_mod4;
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

  // estimate store read addresses, one register per bank, used on even cycles and repeated on
  // odd ones, where bank 0 takes the correlation read instead; the data comes two cycles later
  input  logic               corr_rd_en_next,
  input  logic [8:0]         corr_rd_addr_next,
  output logic [8:0]         bank_raddr [4],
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

  // the mask is taken at sym_start, which is safe because slot information is never written to a
  // parity in use
  logic [13:0] start_mask;
  logic [13:0] through;
  logic [13:0] position;
  logic [13:0] up_to;
  logic [13:0] above;
  logic        on_dmrs;
  logic [1:0]  dmrs_count;
  logic [3:0]  next_dmrs;
  logic [3:0]  last_dmrs;
  logic        none_below;
  logic        none_above;

  assign start_mask = slot_mask[sym_parity];

  always_comb begin
    for (int i = 0; i < 14; i++) through[i] = (4'(i) <= sym_index);
  end

  // last DM-RS symbol up to the symbol and first one after it, each from two halves of the mask
  logic [1:0] count_up_to;
  logic [2:0] last_low;
  logic [2:0] last_high;
  logic       any_high_up_to;
  logic [2:0] first_low;
  logic [2:0] first_high;
  logic       any_low_above;
  logic       any_high_above;

  assign count_up_to = count_mod4(up_to);

  always_comb begin
    last_low   = '0;
    last_high  = '0;
    first_low  = '0;
    first_high = '0;
    for (int i = 0; i < 7; i++) begin
      if (up_to[i])     last_low  = 3'(i);
      if (up_to[i + 7]) last_high = 3'(i);
    end
    for (int i = 6; i >= 0; i--) begin
      if (above[i])     first_low  = 3'(i);
      if (above[i + 7]) first_high = 3'(i);
    end
  end

  logic [2:0]  last_low_q;
  logic [2:0]  last_high_q;
  logic [2:0]  first_low_q;
  logic [2:0]  first_high_q;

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
          comb  <= slot_comb[parity];
          state <= COUNT;
        end

        COUNT: state <= SELECT;

        SELECT: begin
          sym_is_dmrs <= on_dmrs;
          if (none_below) begin
            index_a <= 2'd0;
            index_b <= 2'd0;
            between <= 1'b0;
          end else if (none_above) begin
            index_a <= dmrs_count - 2'd1;
            index_b <= dmrs_count - 2'd1;
            between <= 1'b0;
          end else begin
            index_a <= dmrs_count - 2'd1;
            index_b <= dmrs_count;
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

  // DM-RS neighbours of the symbol, held from sym_start, so the two stages after it run freely
  // and are read in COUNT and SELECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position       <= '0;
      up_to          <= '0;
      above          <= '0;
      on_dmrs        <= 1'b0;
      none_below     <= 1'b0;
      none_above     <= 1'b0;
      dmrs_count     <= '0;
      last_low_q     <= '0;
      last_high_q    <= '0;
      first_low_q    <= '0;
      first_high_q   <= '0;
      any_high_up_to <= 1'b0;
      any_low_above  <= 1'b0;
      any_high_above <= 1'b0;
      last_dmrs      <= '0;
      next_dmrs      <= '0;
    end else begin
      if (sym_start) begin
        position <= 14'd1 << sym_index;
        up_to    <= start_mask & through;
        above    <= start_mask & ~through;
      end

      on_dmrs        <= (up_to & position) != '0;
      none_below     <= (up_to & ~position) == '0;
      none_above     <= (above == '0);
      dmrs_count     <= count_up_to;
      last_low_q     <= last_low;
      last_high_q    <= last_high;
      first_low_q    <= first_low;
      first_high_q   <= first_high;
      any_high_up_to <= (up_to[13:7] != '0);
      any_low_above  <= (above[6:0] != '0);
      any_high_above <= (above[13:7] != '0);

      last_dmrs <= any_high_up_to ? 4'(last_high_q) + 4'd7 : 4'(last_low_q);
      next_dmrs <= any_low_above ? 4'(first_low_q) : (any_high_above ? 4'(first_high_q) + 4'd7 : 4'd0);
    end
  end

  // taken as the weight is written, which keeps sym_ready within 31 cycles of sym_start with
  // the operand register in front of the multipliers
  assign weight_b_done = sum_valid && sum_kind == KIND_WEIGHT_B;

  // request decode
  logic       request_valid;
  logic [9:0] request_k;
  logic       request_nearest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) request_valid <= 1'b0;
    else        request_valid <= h_req;
  end

  // k + 1 - comb gives the nearest group and k - 1 - comb the lower tap, k + 3 - comb the upper
  // one, so each tap takes one adder; the range checks compare k with constants as it is taken
  logic [9:0] step_low;
  logic [9:0] step_high;
  logic       before_first;
  logic       past_last;
  logic       near_last;
  logic       force_first;
  logic       force_last;
  logic       interpolate;

  assign before_first = comb ? h_k < 10'd2 : h_k < 10'd1;
  assign past_last    = comb ? h_k >= 10'd766 : h_k >= 10'd765;
  assign near_last    = comb ? h_k >= 10'd764 : h_k >= 10'd763;

  always_ff @(posedge clk) begin
    request_k       <= h_k;
    request_nearest <= h_nearest;
    step_low        <= h_nearest ? 10'(!comb) : {9'h1ff, !comb};
    step_high       <= h_nearest ? 10'(!comb) : {8'h00, 1'b1, !comb};
    force_first     <= !h_nearest && before_first;
    force_last      <= h_nearest ? near_last : past_last;
    interpolate     <= !h_nearest && !before_first && !past_last;
  end

  logic [9:0] sum_low;
  logic [7:0] sum_high;

  assign sum_low  = request_k + step_low;
  assign sum_high = 8'((request_k + step_high) >> 2);

  logic [7:0] tap_low;
  logic [7:0] tap_high;
  logic [1:0] tap_fraction;

  always_comb begin
    if (force_first) begin
      tap_low  = '0;
      tap_high = '0;
    end else if (force_last) begin
      tap_low  = LAST_GROUP;
      tap_high = LAST_GROUP;
    end else begin
      tap_low  = sum_low[9:2];
      tap_high = sum_high;
    end
    tap_fraction = interpolate ? sum_low[1:0] : 2'd0;
  end

  // high is low + 1 where they differ
  logic       decoded_valid;
  logic       decoded_nearest;
  logic       decoded_distinct;
  logic [7:0] low;
  logic [7:0] high;
  logic [1:0] fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) decoded_valid <= 1'b0;
    else        decoded_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    decoded_nearest  <= request_nearest;
    decoded_distinct <= interpolate;
    low              <= tap_low;
    high             <= tap_high;
    fraction         <= tap_fraction;
  end

  // groups of the previous request, compared a cycle before the queue acts on the result
  logic       run_valid;
  logic       run_distinct;
  logic [7:0] run_low;
  logic [7:0] run_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid    <= 1'b0;
      run_distinct <= 1'b0;
      run_low      <= '0;
      run_high     <= '0;
    end else if (sym_start) begin
      run_valid <= 1'b0;
    end else if (decoded_valid) begin
      run_valid    <= !decoded_nearest;
      run_distinct <= decoded_distinct;
      run_low      <= low;
      run_high     <= high;
    end
  end

  // the request in the tap stage can reuse groups only behind a request of the same run
  logic       may_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)             may_keep <= 1'b0;
    else if (sym_start)     may_keep <= 1'b0;
    else if (decoded_valid) may_keep <= !request_nearest && !decoded_nearest;
    else                    may_keep <= !request_nearest && run_valid;
  end

  logic       match_valid;
  logic       keep_both;
  logic       keep_high;
  logic       distinct;
  logic [7:0] match_low;
  logic [7:0] match_high;
  logic [1:0] match_fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) match_valid <= 1'b0;
    else        match_valid <= decoded_valid;
  end

  // low == run_high is registered with low, from the value run_high takes in the same edge, so
  // that the bank address of an empty queue waits on one compare flop; the simulation checks it
  // against the direct compare below
  logic       keep_high_next;
  logic       low_is_run_high;

  always_ff @(posedge clk) begin
    low_is_run_high <= tap_low == ((decoded_valid && !sym_start) ? high : run_high);
  end

  assign keep_high_next = may_keep && low_is_run_high && (decoded_distinct || run_distinct);

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (may_keep)
      assert (low_is_run_high == (low == run_high))
        else $error("est_read: registered low == run_high %0b, direct compare %0b", low_is_run_high, low == run_high);
  end
`endif

  always_ff @(posedge clk) begin
    keep_both      <= may_keep && low == run_low && decoded_distinct == run_distinct;
    keep_high      <= keep_high_next;
    distinct       <= decoded_distinct;
    match_low      <= low;
    match_high     <= high;
    match_fraction <= fraction;
  end

  // group queue, one slot per entry of the result buffer; a nearest-group request has
  // high equal to low, so it pushes its group alone
  logic [7:0] queue_group [4];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [1:0] run_low_slot;
  logic [1:0] run_high_slot;

  logic       push_low;
  logic       push_high;
  logic [1:0] slot_low;
  logic [1:0] slot_high;

  always_comb begin
    push_low  = match_valid && !keep_both && !keep_high;
    push_high = match_valid && !keep_both && distinct;
    if (keep_both) begin
      slot_low  = run_low_slot;
      slot_high = run_high_slot;
    end else if (keep_high) begin
      slot_low  = run_high_slot;
      slot_high = distinct ? queue_write[1:0] : run_high_slot;
    end else begin
      slot_low  = queue_write[1:0];
      slot_high = distinct ? queue_write[1:0] + 2'd1 : queue_write[1:0];
    end
  end

  logic       queue_pop;
  logic       queue_empty;
  logic [2:0] write_next;
  logic [2:0] read_next;

  assign write_next = queue_write + 3'(push_low) + 3'(push_high);
  assign read_next  = queue_read + 3'(queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write   <= '0;
      queue_read    <= '0;
      queue_empty   <= 1'b1;
      run_low_slot  <= '0;
      run_high_slot <= '0;
    end else begin
      queue_write <= write_next;
      queue_read  <= read_next;
      queue_empty <= write_next == read_next;
      if (match_valid) begin
        run_low_slot  <= slot_low;
        run_high_slot <= slot_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_low && !push_high) queue_group[queue_write[1:0]] <= match_low;
    if (!push_low && push_high) queue_group[queue_write[1:0]] <= match_high;
    if (push_low && push_high) begin
      queue_group[queue_write[1:0]]        <= match_low;
      queue_group[queue_write[1:0] + 2'd1] <= match_high;
    end
  end

  // issue on even cycles, the odd ones belong to the DM-RS phase correlation; an empty queue
  // issues the group that is pushed in the same cycle, which makes up for the operand register
  // in front of the multipliers; the queue is empty while the weights are issued, as h_req
  // waits for sym_ready, so the pop leaves out weight_issue (asserted below)
  assign weight_issue = !tick && (state == ISSUE_A || state == ISSUE_B);
  assign queue_pop    = !tick && (!queue_empty || push_low || push_high);
  assign issue_valid  = weight_issue || queue_pop;
  assign issue_kind   = weight_issue ? (state == ISSUE_A ? KIND_WEIGHT_A : KIND_WEIGHT_B) : KIND_H;
  assign issue_slot   = queue_read[1:0];

  // The bank addresses are registers with no logic up to the EBR pins, so each one is loaded
  // with the issue of the next cycle. That is formed in the odd cycle before, where nothing
  // pops: an empty queue stays empty unless it is pushed, and a pushed one heads with the first
  // group pushed. The copies of banks 1 to 3 are kept apart.
  logic       parity_next;
  logic       match_next;
  logic [8:0] head_address;
  logic [8:0] match_address;
  logic [8:0] bank0_address;

  assign parity_next   = sym_start ? sym_parity : parity;
  assign match_next    = queue_empty && !push_low && !push_high;
  assign head_address  = {parity_next, !queue_empty ? queue_group[queue_read[1:0]] : (push_low ? match_low : match_high)};
  assign match_address = {parity_next, keep_high_next ? high : low};
  assign bank0_address = tick ? head_address : corr_rd_addr_next;

  always_ff @(posedge clk) begin
    if (tick || corr_rd_en_next) bank_raddr[0] <= (tick && match_next) ? match_address : bank0_address;
  end

  for (genvar d = 1; d < 4; d++) begin : g_address
    (* keep *) always_ff @(posedge clk) begin
      if (tick) bank_raddr[d] <= match_next ? match_address : head_address;
    end
  end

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
  kind_t              operand_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) select_valid <= 1'b0;
    else        select_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    select_kind <= read_kind;
    select_slot <= read_slot;
  end

  // The store output comes from the EBR output register, and the store is read again with the
  // same address in the odd cycle, so E_b comes from the store in the cycle after E_a. Bank 0
  // may hold a correlation read by then, but it is E_b only where W_b is 0.
  typedef struct packed {
    logic [3:0] bank;
    logic       first;
    logic       second;
  } pick_t;

  kind_t pair_kind_next;
  logic  [1:0] bank_next;
  pick_t pick_next;

  assign pair_kind_next = read_valid ? read_kind : select_kind;
  assign bank_next      = read_valid ? index_a : index_b;

  always_comb begin
    for (int d = 0; d < 4; d++) pick_next.bank[d] = pair_kind_next == KIND_H && bank_next == 2'(d);
    pick_next.first  = read_valid && read_kind == KIND_WEIGHT_A;
    pick_next.second = !read_valid && select_kind == KIND_WEIGHT_B;
  end

  // Selects decoded a cycle ahead, one copy for each operand word. Each copy is kept, because
  // a single select register fanned out to all four words took a long route to the far ones.
  pick_t pick_re;
  pick_t pick_im;
  logic  pick_weight_a_re;
  logic  pick_weight_a_im;

  (* keep *) always_ff @(posedge clk) pick_re <= pick_next;
  (* keep *) always_ff @(posedge clk) pick_im <= pick_next;
  (* keep *) always_ff @(posedge clk) pick_weight_a_re <= read_valid;
  (* keep *) always_ff @(posedge clk) pick_weight_a_im <= read_valid;

  always_comb begin
    estimate_re = ({18{pick_re.first}} & 18'(cos_a)) | ({18{pick_re.second}} & 18'(cos_b));
    estimate_im = ({18{pick_im.first}} & 18'(sin_a)) | ({18{pick_im.second}} & 18'(sin_b));
    for (int d = 0; d < 4; d++) begin
      estimate_re = estimate_re | ({18{pick_re.bank[d]}} & store_rdata[d][35:18]);
      estimate_im = estimate_im | ({18{pick_im.bank[d]}} & store_rdata[d][17:0]);
    end
  end

  // complex products, operands registered in the fabric and again in the DSP, products in the DSP
  logic               operand_valid;
  logic [1:0]         operand_slot;
  logic               multiply_valid;
  kind_t              multiply_kind;
  logic [1:0]         multiply_slot;
  logic               second_valid;
  kind_t              second_kind;
  logic [1:0]         second_slot;
  logic signed [17:0] weight_re;
  logic signed [17:0] weight_im;
  logic signed [17:0] operand_weight_re;
  logic signed [17:0] operand_weight_im;
  logic signed [17:0] operand_estimate_re;
  logic signed [17:0] operand_estimate_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid  <= 1'b0;
      multiply_valid <= 1'b0;
      second_valid   <= 1'b0;
    end else begin
      operand_valid  <= select_valid;
      multiply_valid <= operand_valid;
      second_valid   <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_kind  <= select_kind;
    operand_slot  <= select_slot;
    multiply_kind <= operand_kind;
    multiply_slot <= operand_slot;
    second_kind   <= multiply_kind;
    second_slot   <= multiply_slot;
  end

  assign weight_re = pick_weight_a_re ? 18'(weight_a_re) : 18'(weight_b_re);
  assign weight_im = pick_weight_a_im ? 18'(weight_a_im) : 18'(weight_b_im);

  // the DSP row is far from the selection, so only a register drives the route to it
  always_ff @(posedge clk) begin
    operand_weight_re   <= weight_re;
    operand_weight_im   <= weight_im;
    operand_estimate_re <= estimate_re;
    operand_estimate_im <= estimate_im;
  end

  logic signed [35:0] product_rr;
  logic signed [35:0] product_ii;
  logic signed [35:0] product_ri;
  logic signed [35:0] product_ir;

  mult_reg u_product_rr (.clk, .enable(1'b1), .a(operand_weight_re), .b(operand_estimate_re), .p(product_rr));
  mult_reg u_product_ii (.clk, .enable(1'b1), .a(operand_weight_im), .b(operand_estimate_im), .p(product_ii));
  mult_reg u_product_ri (.clk, .enable(1'b1), .a(operand_weight_re), .b(operand_estimate_im), .p(product_ri));
  mult_reg u_product_ir (.clk, .enable(1'b1), .a(operand_weight_im), .b(operand_estimate_re), .p(product_ir));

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
      pending[0] <= '{valid: match_valid, fraction: match_fraction, slot_low: slot_low, slot_high: slot_high};
      for (int i = 1; i < DELAY; i++) pending[i] <= pending[i-1];
    end
  end

  // frequency interpolation, rshr((4 - f) H(g) + f H(g + 1), 2), formed as 4 H(g) + 2 + f D with
  // D = H(g + 1) - H(g); for f of 2 or 3 the first terms are 2 (H(g) + H(g + 1) + 1), so the last
  // stage is a single addition
  pending_t           taps;
  logic               span_valid;
  logic [1:0]         span_fraction;
  logic signed [17:0] span_low_re;
  logic signed [17:0] span_low_im;
  logic signed [18:0] span_step_re;
  logic signed [18:0] span_step_im;
  logic signed [18:0] span_pair_re;
  logic signed [18:0] span_pair_im;
  logic signed [17:0] tap_re_low;
  logic signed [17:0] tap_im_low;
  logic signed [17:0] tap_re_high;
  logic signed [17:0] tap_im_high;

  assign taps        = pending[DELAY-1];
  assign tap_re_low  = group_re[taps.slot_low];
  assign tap_im_low  = group_im[taps.slot_low];
  assign tap_re_high = group_re[taps.slot_high];
  assign tap_im_high = group_im[taps.slot_high];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
      h_valid    <= 1'b0;
    end else begin
      span_valid <= taps.valid;
      h_valid    <= span_valid;
    end
  end

  // H(g) + H(g + 1) + 1 as H(g + 1) - ~H(g)
  always_ff @(posedge clk) begin
    span_fraction <= taps.fraction;
    span_low_re   <= tap_re_low;
    span_low_im   <= tap_im_low;
    span_step_re  <= 19'(tap_re_high) - 19'(tap_re_low);
    span_step_im  <= 19'(tap_im_high) - 19'(tap_im_low);
    span_pair_re  <= 19'(tap_re_high) - 19'(~tap_re_low);
    span_pair_im  <= 19'(tap_im_high) - 19'(~tap_im_low);
  end

  logic signed [20:0] base_re;
  logic signed [20:0] base_im;
  logic signed [20:0] sum_h_re;
  logic signed [20:0] sum_h_im;

  assign base_re  = span_fraction[1] ? {span_pair_re[18], span_pair_re, 1'b0}
                                     : {span_low_re[17], span_low_re, 2'b10};
  assign base_im  = span_fraction[1] ? {span_pair_im[18], span_pair_im, 1'b0}
                                     : {span_low_im[17], span_low_im, 2'b10};
  assign sum_h_re = base_re + (span_fraction[0] ? 21'(span_step_re) : 21'sd0);
  assign sum_h_im = base_im + (span_fraction[0] ? 21'(span_step_im) : 21'sd0);

  always_ff @(posedge clk) begin
    h_re <= 18'(sum_h_re >>> 2);
    h_im <= 18'(sum_h_im >>> 2);
  end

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
  // store address of the issue in this cycle, for the check of the bank address registers
  logic [8:0] issue_raddr;

  assign issue_raddr = {parity, !queue_empty ? queue_group[queue_read[1:0]] : (keep_high ? match_high : match_low)};

  // full sequence numbers check that every group is in its entry when it is read
  int unsigned push_count;
  int unsigned entry_sequence [4];
  int unsigned run_low_sequence;
  int unsigned run_high_sequence;
  int unsigned expect_low [DELAY];
  int unsigned expect_high [DELAY];
  int unsigned issue_sequence;
  int unsigned read_sequence, select_sequence, operand_sequence, multiply_sequence, second_sequence;
  int unsigned round_sequence, sum_sequence;
  int unsigned low_sequence, high_sequence;
  int          requests_in_flight;
  logic        model_nearest;
  logic        model_same;
  logic        model_shift;

  always_ff @(posedge clk) begin
    model_nearest <= decoded_nearest;
    model_same    <= run_valid && low == run_low && high == run_high;
    model_shift   <= run_valid && low == run_high;
  end

  always_comb begin
    low_sequence  = push_count;
    high_sequence = push_count;
    if (match_valid && !model_nearest) begin
      if (model_same) begin
        low_sequence  = run_low_sequence;
        high_sequence = run_high_sequence;
      end else if (model_shift) begin
        low_sequence  = run_high_sequence;
        high_sequence = (match_high != match_low) ? push_count : run_high_sequence;
      end else begin
        high_sequence = (match_high != match_low) ? push_count + 1 : push_count;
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
      if (match_valid) begin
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
      read_sequence     <= issue_sequence;
      select_sequence   <= read_sequence;
      operand_sequence  <= select_sequence;
      multiply_sequence <= operand_sequence;
      second_sequence   <= multiply_sequence;
      round_sequence    <= second_sequence;
      sum_sequence      <= round_sequence;
      if (sum_valid && sum_kind == KIND_H) entry_sequence[sum_slot] <= sum_sequence;
    end
  end

  always_comb begin
    requests_in_flight = 0;
    for (int i = 0; i < DELAY; i++) requests_in_flight += int'(pending[i].valid);
    requests_in_flight += int'(request_valid) + int'(decoded_valid) + int'(match_valid) + int'(span_valid);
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

  // operands as the selection in the select cycle itself forms them
  kind_t              model_kind;
  logic [1:0]         model_bank;
  logic signed [17:0] model_estimate_re;
  logic signed [17:0] model_estimate_im;

  assign model_kind = select_valid ? select_kind : operand_kind;
  assign model_bank = select_valid ? index_a : index_b;

  always_comb begin
    model_estimate_re = '0;
    model_estimate_im = '0;
    if (model_kind == KIND_H) begin
      model_estimate_re = store_rdata[model_bank][35:18];
      model_estimate_im = store_rdata[model_bank][17:0];
    end else if (select_valid && model_kind == KIND_WEIGHT_A) begin
      model_estimate_re = 18'(cos_a);
      model_estimate_im = 18'(sin_a);
    end else if (!select_valid && model_kind == KIND_WEIGHT_B) begin
      model_estimate_re = 18'(cos_b);
      model_estimate_im = 18'(sin_b);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && (select_valid || operand_valid)) begin
      assert (estimate_re == model_estimate_re && estimate_im == model_estimate_im)
        else $error("estimate operand differs from the selection of its own cycle");
      assert (weight_re == 18'(select_valid ? weight_a_re : weight_b_re)
              && weight_im == 18'(select_valid ? weight_a_im : weight_b_im))
        else $error("weight operand differs from the selection of its own cycle");
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (queue_empty == (queue_write == queue_read)) else $error("group queue empty flag wrong");
      assert (!(weight_issue && queue_pop)) else $error("group issue during the weight update");
    end
  end
`endif

endmodule
