`include "pusch_tables.svh"

module est_write
  import pusch_tables_pkg::X1_NC;
  import chan_est_pkg::GROUPS;
  import chan_est_pkg::count_mod4;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               wr_valid,
  input  logic [23:0]        wr_re,
  input  logic [2:0]         wr_class,
  // k bit 0 is the comb of a DM-RS RE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]         wr_k,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               wr_parity,
  input  logic [1:0]         wr_dmrs_index,
  input  logic [30:0]        wr_dmrs_state,
  input  logic               wr_slot_start,
  input  logic               wr_comb,
  input  logic               wr_dmrs_boost,
  input  logic [13:0]        wr_dmrs_mask,
  input  logic               wr_slot_abort,

  // estimate store write port
  output logic [3:0]         store_we,
  output logic [8:0]         store_waddr,
  output logic [35:0]        store_wdata,

  // reference bits of DM-RS index 0, four per group
  output logic               ref_we,
  output logic               ref_parity,
  output logic [7:0]         ref_group,
  output logic [3:0]         ref_wdata,

  // DM-RS index 0 read on odd cycles; the enable and address are those of the next cycle and
  // are meant for an even one, and the data comes two cycles after the read
  input  logic               tick,
  output logic               corr_rd_en_next,
  output logic [8:0]         corr_rd_addr_next,
  input  logic [35:0]        corr_rd_data,

  // per-parity slot information
  output logic [13:0]        slot_mask [2],
  output logic               slot_comb [2],
  output logic [15:0]        slot_phi [2][4],
  output logic               info_we,
  output logic               info_parity,

  output logic               est_done,
  output logic               est_parity
);

  localparam logic [2:0] DMRS_CLASS = 3'd2;

  // every element carries its slot generation, so an abort discards that slot's work only
  typedef struct packed {
    logic [1:0] generation;
    logic       last_dmrs;
    logic       parity;
    logic [1:0] dmrs;
  } tag_t;

  // slot state
  logic        slot_active;
  logic [13:0] pending_mask;
  logic        pending_comb;
  logic        pending_boost;
  logic [1:0]  last_index;
  logic [1:0]  generation;
  logic [3:0]  dead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active  <= 1'b0;
      pending_mask <= '0;
      pending_comb <= 1'b0;
      pending_boost <= 1'b0;
      generation   <= '0;
      dead         <= '0;
    end else if (wr_slot_start) begin
      slot_active  <= 1'b1;
      pending_mask <= wr_dmrs_mask;
      pending_comb <= wr_comb;
      pending_boost <= wr_dmrs_boost;
      generation   <= generation + 2'd1;
      dead[generation + 2'd1] <= 1'b0;
    end else if (wr_slot_abort) begin
      slot_active      <= 1'b0;
      dead[generation] <= 1'b1;
    end
  end

  // an element of an aborted slot that slips through in the abort cycle writes only its own sets
  function automatic logic alive(input logic [1:0] slot);
    return !dead[slot];
  endfunction

  // the last DM-RS index follows the mask a cycle later, and the first DM-RS RE of a slot meets
  // it in the code stage, two cycles after wr_slot_start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) last_index <= '0;
    else        last_index <= count_mod4(pending_mask) - 2'd1;
  end

  // input register
  logic        in_valid;
  logic        in_first;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic [8:0]  in_m;
  logic [1:0]  in_generation;
  logic        in_boost;
  logic        in_parity;
  logic [1:0]  in_dmrs;
  logic [30:0] in_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) in_valid <= 1'b0;
    else        in_valid <= wr_valid && wr_class == DMRS_CLASS && slot_active && !wr_slot_abort;
  end

  always_ff @(posedge clk) begin
    in_i          <= wr_re[23:12];
    in_q          <= wr_re[11:0];
    in_m          <= wr_k[9:1];
    in_first      <= wr_k[9:1] == '0;
    in_generation <= generation;
    in_boost      <= pending_boost;
    in_parity     <= wr_parity;
    in_dmrs       <= wr_dmrs_index;
    in_state      <= wr_dmrs_state;
  end

  // gold sequence, two bits per DM-RS RE
  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_now;
  logic [30:0] x2_now;

  assign x1_now = in_first ? X1_NC : x1;
  assign x2_now = in_first ? in_state : x2;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      x1 <= {x1_now[4] ^ x1_now[1], x1_now[3] ^ x1_now[0], x1_now[30:2]};
      x2 <= {x2_now[4] ^ x2_now[3] ^ x2_now[2] ^ x2_now[1],
             x2_now[3] ^ x2_now[2] ^ x2_now[1] ^ x2_now[0], x2_now[30:2]};
    end
  end

  logic               code_valid;
  logic [1:0]         code;
  logic [1:0]         code_now;
  logic [8:0]         code_m;
  logic               code_boost;
  tag_t               code_tag;

  // signed terms of the LS estimate, each negated by its reference bit
  logic signed [13:0] term_i_a;
  logic signed [13:0] term_q_b;
  logic signed [13:0] term_q_a;
  logic signed [13:0] term_i_b;

  assign code_now = {x1_now[1] ^ x2_now[1], x1_now[0] ^ x2_now[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) code_valid <= 1'b0;
    else        code_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    code     <= code_now;
    term_i_a <= code_now[0] ? -14'(signed'(in_i)) : 14'(signed'(in_i));
    term_q_b <= code_now[1] ? -14'(signed'(in_q)) : 14'(signed'(in_q));
    term_q_a <= code_now[0] ? -14'(signed'(in_q)) : 14'(signed'(in_q));
    term_i_b <= code_now[1] ? -14'(signed'(in_i)) : 14'(signed'(in_i));
    code_m   <= in_m;
    code_boost <= in_boost;
    code_tag <= '{generation: in_generation, last_dmrs: in_dmrs == last_index,
                  parity: in_parity, dmrs: in_dmrs};
  end

  // slot information, recorded after the first DM-RS RE of the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_we     <= 1'b0;
      info_parity <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        slot_mask[p] <= '0;
        slot_comb[p] <= 1'b0;
      end
    end else begin
      info_we     <= in_valid && in_first && in_dmrs == 2'd0 && alive(in_generation);
      info_parity <= in_parity;
      if (info_we) begin
        slot_mask[info_parity] <= pending_mask;
        slot_comb[info_parity] <= pending_comb;
      end
    end
  end

  // LS estimate
  logic               ls_valid;
  logic signed [13:0] ls_re;
  logic signed [13:0] ls_im;
  logic [1:0]         ls_code;
  logic [8:0]         ls_m;
  logic               ls_boost;
  tag_t               ls_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ls_valid <= 1'b0;
    else        ls_valid <= code_valid;
  end

  always_ff @(posedge clk) begin
    ls_re   <= term_i_a + term_q_b;
    ls_im   <= term_q_a - term_i_b;
    ls_code <= code;
    ls_m    <= code_m;
    ls_boost <= code_boost;
    ls_tag  <= code_tag;
  end

  // group sum
  logic signed [13:0] even_re;
  logic signed [13:0] even_im;
  logic [1:0]         even_code;

  always_ff @(posedge clk) begin
    if (ls_valid && !ls_m[0]) begin
      even_re   <= ls_re;
      even_im   <= ls_im;
      even_code <= ls_code;
    end
  end

  logic               group_valid;
  logic signed [14:0] group_re;
  logic signed [14:0] group_im;
  logic [7:0]         group_index;
  logic               group_boost;
  tag_t               group_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) group_valid <= 1'b0;
    else        group_valid <= ls_valid && ls_m[0];
  end

  always_ff @(posedge clk) begin
    group_re    <= 15'(even_re) + 15'(ls_re);
    group_im    <= 15'(even_im) + 15'(ls_im);
    group_index <= ls_m[8:1];
    group_boost <= ls_boost;
    group_tag   <= ls_tag;
  end

  // reference bits of DM-RS index 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ref_we <= 1'b0;
    else        ref_we <= ls_valid && ls_m[0] && ls_tag.dmrs == 2'd0 && alive(ls_tag.generation);
  end

  always_ff @(posedge clk) begin
    ref_parity <= ls_tag.parity;
    ref_group  <= ls_m[8:1];
    ref_wdata  <= {ls_code, even_code};
  end

  // DM-RS power scaling. 181 G / 256 is formed as G - 75 G / 256 with 75 G = 16 (5 G) - 5 G, and
  // bit 7 of -75 G is the rounding carry. Without the boost 5 G is held at 0 by the flip-flops'
  // synchronous reset, which returns G unchanged with the same latency.
  logic               partial_valid;
  logic signed [17:0] five_re;
  logic signed [17:0] five_im;
  logic signed [14:0] partial_re;
  logic signed [14:0] partial_im;
  logic [7:0]         partial_index;
  tag_t               partial_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) partial_valid <= 1'b0;
    else        partial_valid <= group_valid;
  end

  always_ff @(posedge clk) begin
    if (!group_boost) begin
      five_re <= '0;
      five_im <= '0;
    end else begin
      five_re <= (18'(group_re) <<< 2) + 18'(group_re);
      five_im <= (18'(group_im) <<< 2) + 18'(group_im);
    end
    partial_re    <= group_re;
    partial_im    <= group_im;
    partial_index <= group_index;
    partial_tag   <= group_tag;
  end

  logic signed [14:0] reduce_re;
  logic signed [14:0] reduce_im;
  logic               round_re;
  logic               round_im;

  assign {reduce_re, round_re} = 16'((22'(five_re) - (22'(five_re) <<< 4)) >>> 7);
  assign {reduce_im, round_im} = 16'((22'(five_im) - (22'(five_im) <<< 4)) >>> 7);

  logic               scaled_valid;
  logic signed [14:0] scaled_re;
  logic signed [14:0] scaled_im;
  logic [7:0]         scaled_index;
  tag_t               scaled_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) scaled_valid <= 1'b0;
    else        scaled_valid <= partial_valid;
  end

  always_ff @(posedge clk) begin
    scaled_re    <= partial_re + reduce_re + 15'(round_re);
    scaled_im    <= partial_im + reduce_im + 15'(round_im);
    scaled_index <= partial_index;
    scaled_tag   <= partial_tag;
  end

  // [1 2 1] smoothing, E(g - 1) is formed when G(g) arrives and E(191) one cycle after G(191)
  logic signed [14:0] before_re;
  logic signed [14:0] before_im;
  logic signed [14:0] centre_re;
  logic signed [14:0] centre_im;
  logic               tail;
  tag_t               tail_tag;

  logic               smooth_valid;
  logic signed [16:0] next_re;
  logic signed [16:0] next_im;

  // copies of tail for the two adders, kept so that each one sits by its own adder
  logic tail_re;
  logic tail_im;

  assign smooth_valid = (scaled_valid && scaled_index != '0) || tail;
  assign next_re = tail_re ? 17'(centre_re) : 17'(scaled_re);
  assign next_im = tail_im ? 17'(centre_im) : 17'(scaled_im);

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tail <= 1'b0;
    else        tail <= scaled_valid && scaled_index == 8'(GROUPS - 1);
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tail_re <= 1'b0;
    else        tail_re <= scaled_valid && scaled_index == 8'(GROUPS - 1);
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tail_im <= 1'b0;
    else        tail_im <= scaled_valid && scaled_index == 8'(GROUPS - 1);
  end

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      before_re <= (scaled_index == '0) ? scaled_re : centre_re;
      before_im <= (scaled_index == '0) ? scaled_im : centre_im;
      centre_re <= scaled_re;
      centre_im <= scaled_im;
      tail_tag  <= scaled_tag;
    end
  end

  logic               e_valid;
  logic               e_last;
  logic signed [16:0] e_re;
  logic signed [16:0] e_im;
  logic [7:0]         e_group;
  tag_t               e_tag;

  // The liveness of an estimate and its correlation push are registered with it, from the next
  // value of the dead flags, so that the push, which enables the bank 0 read address, leaves a
  // flop; alive(e_tag.generation) in the cycle after equals the registered value, which the
  // simulation checks below.
  tag_t       smooth_tag;
  logic [3:0] dead_next;
  logic       e_alive;
  logic       e_push;

  assign smooth_tag = tail ? tail_tag : scaled_tag;

  always_comb begin
    dead_next = dead;
    if (wr_slot_start)      dead_next[generation + 2'd1] = 1'b0;
    else if (wr_slot_abort) dead_next[generation] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_alive <= 1'b0;
      e_push  <= 1'b0;
    end else begin
      e_valid <= smooth_valid;
      e_alive <= !dead_next[smooth_tag.generation];
      e_push  <= smooth_valid && !dead_next[smooth_tag.generation] && smooth_tag.dmrs != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    e_re    <= 17'(before_re) + (17'(centre_re) <<< 1) + next_re;
    e_im    <= 17'(before_im) + (17'(centre_im) <<< 1) + next_im;
    e_last  <= tail;
    e_group <= tail ? 8'(GROUPS - 1) : scaled_index - 8'd1;
    e_tag   <= smooth_tag;
  end

  // store write
  logic e_write;

  assign e_write = e_valid && e_alive;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (e_valid) begin
      assert (e_alive == alive(e_tag.generation))
        else $error("est_write: registered liveness %0b, dead flags give %0b", e_alive, alive(e_tag.generation));
      assert (e_push == (alive(e_tag.generation) && e_tag.dmrs != 2'd0))
        else $error("est_write: registered correlation push %0b differs from the dead flags", e_push);
    end
  end
`endif

  always_comb begin
    store_we = '0;
    store_we[e_tag.dmrs] = e_write;
  end

  assign store_waddr = {e_tag.parity, e_group};
  assign store_wdata = {18'(e_re), 18'(e_im)};

  // correlation queue, drained on odd cycles
  localparam int QUEUE_DEPTH = 4;

  logic [35:0] queue_e [QUEUE_DEPTH];
  logic [7:0]  queue_group [QUEUE_DEPTH];
  logic        queue_last [QUEUE_DEPTH];
  tag_t        queue_tag [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_empty;
  logic [1:0]  head;

  assign head        = queue_read[1:0];
  assign queue_push  = e_push;
  assign queue_pop   = tick && !queue_empty;

  // the empty flag is a register of its own, from the pointers' next values
  logic [2:0] queue_write_next;
  logic [2:0] queue_read_next;

  assign queue_write_next = queue_write + 3'(queue_push);
  assign queue_read_next  = queue_read + 3'(queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_empty <= 1'b1;
    end else begin
      queue_write <= queue_write_next;
      queue_read  <= queue_read_next;
      queue_empty <= queue_write_next == queue_read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_e[queue_write[1:0]]     <= store_wdata;
      queue_group[queue_write[1:0]] <= e_group;
      queue_last[queue_write[1:0]]  <= e_last;
      queue_tag[queue_write[1:0]]   <= e_tag;
    end
  end

  // read of the next cycle, for an even cycle, where nothing pops; an empty queue that is pushed
  // heads with the pushed entry
  assign corr_rd_en_next   = queue_push || !queue_empty;
  assign corr_rd_addr_next = queue_empty ? {e_tag.parity, e_group} : {queue_tag[head].parity, queue_group[head]};

  // complex multiply-accumulate of E_d(g) conj(E_0(g)); the store output comes from the EBR
  // output register straight into the multipliers, and each product pair is added in a stage
  // of its own before it goes into the sums
  logic        read_valid;
  logic        read_first;
  logic        read_last;
  tag_t        read_tag;
  logic [35:0] read_e;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_valid <= 1'b0;
    else        read_valid <= queue_pop;
  end

  always_ff @(posedge clk) begin
    read_e     <= queue_e[head];
    read_tag   <= queue_tag[head];
    read_first <= queue_group[head] == '0;
    read_last  <= queue_last[head];
  end

  logic        fetch_valid;
  logic        fetch_first;
  logic        fetch_last;
  tag_t        fetch_tag;
  logic [35:0] fetch_e;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) fetch_valid <= 1'b0;
    else        fetch_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    fetch_e     <= read_e;
    fetch_first <= read_first;
    fetch_last  <= read_last;
    fetch_tag   <= read_tag;
  end

  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  tag_t               operand_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) operand_valid <= 1'b0;
    else        operand_valid <= fetch_valid;
  end

  always_ff @(posedge clk) begin
    operand_first <= fetch_first;
    operand_last  <= fetch_last;
    operand_tag   <= fetch_tag;
  end

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  tag_t               product_tag;
  logic signed [35:0] product_rr;
  logic signed [35:0] product_ii;
  logic signed [35:0] product_ir;
  logic signed [35:0] product_ri;

  // operands and products registered in the DSP
  mult_reg u_product_rr (.clk, .enable(1'b1), .a(fetch_e[35:18]), .b(corr_rd_data[35:18]), .p(product_rr));
  mult_reg u_product_ii (.clk, .enable(1'b1), .a(fetch_e[17:0]), .b(corr_rd_data[17:0]), .p(product_ii));
  mult_reg u_product_ir (.clk, .enable(1'b1), .a(fetch_e[17:0]), .b(corr_rd_data[35:18]), .p(product_ir));
  mult_reg u_product_ri (.clk, .enable(1'b1), .a(fetch_e[35:18]), .b(corr_rd_data[17:0]), .p(product_ri));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) product_valid <= 1'b0;
    else        product_valid <= operand_valid;
  end

  always_ff @(posedge clk) begin
    product_first <= operand_first;
    product_last  <= operand_last;
    product_tag   <= operand_tag;
  end

  logic               term_valid;
  logic               term_last;
  tag_t               term_tag;
  logic signed [35:0] term_re;
  logic signed [35:0] term_im;
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;
  logic               sum_complete;
  tag_t               sum_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) term_valid <= 1'b0;
    else        term_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    term_re   <= product_rr + product_ii;
    term_im   <= product_ir - product_ri;
    term_last <= product_last;
    term_tag  <= product_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sum_complete <= 1'b0;
    else        sum_complete <= term_valid && term_last && alive(term_tag.generation);
  end

  // The sums are cleared while the first term of a symbol is still a product, which uses the
  // flip-flops' synchronous reset instead of a multiplexer. Terms come at most every second
  // cycle (the queue drains on odd cycles), so no term is added in the cycle of the clear, and
  // the angle unit has taken the previous sums in that cycle.
  always_ff @(posedge clk) begin
    if (product_valid && product_first) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (term_valid) begin
      sum_re <= sum_re + 40'(term_re);
      sum_im <= sum_im + 40'(term_im);
    end
    if (term_valid) sum_tag <= term_tag;
  end

  // phase of each DM-RS symbol against the first
  logic        angle_busy;
  logic        angle_done;
  logic [15:0] angle;
  logic        job_valid;
  tag_t        job_tag;

  cordic_angle #(.WIDTH(40)) u_angle (
    .clk, .rst_n,
    .start(sum_complete), .x(sum_re), .y(sum_im),
    .busy(angle_busy), .done(angle_done), .angle(angle));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_tag   <= '0;
    end else if (sum_complete) begin
      job_valid <= 1'b1;
      job_tag   <= sum_tag;
    end else if (angle_done) begin
      job_valid <= 1'b0;
    end
  end

  // phases and completion
  logic phi_we;
  logic first_done;

  assign phi_we     = angle_done && job_valid && alive(job_tag.generation);
  assign first_done = e_write && e_last && e_tag.dmrs == 2'd0 && e_tag.last_dmrs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_done   <= 1'b0;
      est_parity <= 1'b0;
      for (int p = 0; p < 2; p++)
        for (int d = 0; d < 4; d++) slot_phi[p][d] <= '0;
    end else begin
      est_done <= first_done || (phi_we && job_tag.last_dmrs);
      if (first_done) est_parity <= e_tag.parity;
      else if (phi_we) est_parity <= job_tag.parity;
      if (phi_we) slot_phi[job_tag.parity][job_tag.dmrs] <= angle;
    end
  end

`ifndef SYNTHESIS
  // read of this cycle, for the check of the registered bank 0 address
  logic [8:0] corr_rd_addr;

  assign corr_rd_addr = {queue_tag[head].parity, queue_group[head]};

  always_ff @(posedge clk) begin
    assert (!(queue_push && queue_write - queue_read == 3'(QUEUE_DEPTH)))
      else $error("correlation queue overflow");
    assert (!(sum_complete && angle_busy)) else $error("DM-RS phase requested while the angle unit is busy");
    assert (!(product_valid && product_first && term_valid))
      else $error("correlation term added in the cycle its sums are cleared");
    assert (!(tail && scaled_valid)) else $error("group sum collides with the last smoothed estimate");
  end
`endif

endmodule
