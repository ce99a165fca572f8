`include "pusch_tables.svh"

module uci_soft_bits
  import pusch_tables_pkg::SOFT_16QAM_T0;
  import pusch_tables_pkg::SOFT_64QAM_T0;
  import pusch_tables_pkg::SOFT_64QAM_T1;
  import pusch_tables_pkg::SOFT_256QAM_T0;
  import pusch_tables_pkg::SOFT_256QAM_T1;
  import pusch_tables_pkg::SOFT_256QAM_T2;
  import pusch_tables_pkg::RG;
(
  input  logic              clk,
  input  logic              rst_n,

  // equalized stream
  input  logic              eq_valid,
  input  logic [23:0]       eq_re,
  input  logic [2:0]        eq_class,
  input  logic [9:0]        eq_k,
  input  logic [3:0]        eq_symbol,
  input  logic [15:0]       eq_slot,
  input  logic              eq_symbol_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]       eq_noise,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              eq_symbol_end,
  input  logic              eq_drop,
  input  logic [3:0]        eq_reason,
  input  logic              eq_slot_claim,

  // slot queue head and register
  input  logic [1:0]        slot_modulation,
  input  logic [9:0]        slot_ack_res,
  input  logic [9:0]        slot_csi1_res,
  input  logic [7:0]        uci_scale,
  input  logic              noise_enable,

  // size sets of the candidates, read by candidate index
  output logic [1:0]        size_read_slot,
  output logic [9:0]        size_read_index,
  input  logic [3:0]        size_read_data,

  // buffer write ports
  output logic [1:0]        write_en,
  output logic [1:0][3:0]   write_lanes,
  output logic [1:0][8:0]   write_address,
  output logic [1:0][35:0]  write_data,

  // slot events, in stream order
  output logic              event_claim,
  output logic              event_complete,
  output logic              event_drop,
  output logic              event_half,
  output logic [15:0]       event_slot,
  output logic [15:0]       event_slot_previous,
  output logic [3:0]        event_reason,
  output logic [11:0]       event_ack_bytes,
  output logic [11:0]       event_csi1_bytes,
  output logic [11:0]       event_base_bytes,
  output logic [11:0]       event_candidate_bytes,
  output logic [10:0]       event_candidates,
  output logic [1:0]        event_modulation,
  output logic [3:0]        event_over,

  // the claim and its half a cycle before event_claim
  output logic              claim_ahead,
  output logic              claim_ahead_half,

  // size sets of the candidates as written, by buffer half and index, two candidates a byte
  output logic              mask_write,
  output logic [8:0]        mask_address,
  output logic              mask_lane,
  output logic [7:0]        mask_data,

  // soft bits of each RE as written
  output logic              trace_valid,
  output logic [3:0]        trace_qm,
  output logic [63:0]       trace_bits
);

  localparam logic [2:0] CLASS_ACK  = 3'd4;
  localparam logic [2:0] CLASS_CSI1 = 3'd5;
  localparam logic [2:0] CLASS_CSI2 = 3'd6;
  localparam logic [11:0] BUFFER_BYTES = 12'd2048;

  // slot context, taken at the first symbol start or the drop and handed down the pipeline
  // with the marker, so that every stage uses the slot of the RE it holds
  typedef struct packed {
    logic        half;
    logic [15:0] slot;
    logic [3:0]  reason;
    logic [1:0]  modulation;
    logic [7:0]  scale;
    logic        noise_enable;
    logic [11:0] ack_bytes;
    logic [11:0] csi1_bytes;
  } context_t;

  typedef struct packed {
    logic       re;
    logic [1:0] kind;
    logic       start;
    logic       finish;
    logic       drop;
  } marker_t;

  function automatic logic [3:0] bits_per_re(input logic [1:0] modulation);
    return {1'b0, modulation, 1'b0} + 4'd2;
  endfunction

  // REs times bits per RE with shifts, to keep the multipliers for the soft bits
  function automatic logic [11:0] region_bytes(input logic [9:0] res, input logic [1:0] modulation);
    case (modulation)
      2'd0:    return {1'b0, res, 1'b0};
      2'd1:    return {res, 2'b00};
      2'd2:    return {res, 2'b00} + {1'b0, res, 1'b0};
      default: return {res[8:0], 3'b000};
    endcase
  endfunction

  // sat(rshr(v, 16), 127), with the saturation read from the bits (v at or above 127.5 x 2^16, or
  // below -127.5 x 2^16) so that it runs beside the rounding increment instead of after it
  function automatic logic [7:0] soft_byte(input logic [28:15] value);
    logic high, low;
    high = !value[28] && ((|value[27:23]) || (&value[22:15]));
    low = value[28] && (!(&value[27:23]) || !(|value[22:15]));
    if (high) return 8'sd127;
    if (low) return -8'sd127;
    return value[23:16] + 8'(value[15]);
  endfunction

  // threshold minus the magnitude, t - abs(v), as t + v for a negative v and t + ~v + 1 for any
  // other, so that one carry chain serves both
  function automatic logic signed [28:0] fold(input logic [25:0] threshold, input logic signed [28:0] value);
    logic positive;
    positive = !value[28];
    return $signed({3'b000, threshold}) + (value ^ {29{positive}}) + 29'(positive);
  endfunction

  // setup, region sizes from the head of the slot queue and the registers
  logic [1:0]  setup_modulation_a, setup_modulation_b;
  logic [7:0]  setup_scale_a, setup_scale_b;
  logic        setup_enable_a, setup_enable_b;
  logic [9:0]  setup_ack_a, setup_csi1_a;
  logic [11:0] setup_ack_bytes, setup_csi1_bytes;

  always_ff @(posedge clk) begin
    setup_modulation_a <= slot_modulation;
    setup_scale_a      <= uci_scale;
    setup_enable_a     <= noise_enable;
    setup_ack_a        <= slot_ack_res;
    setup_csi1_a       <= slot_csi1_res;

    setup_modulation_b <= setup_modulation_a;
    setup_scale_b      <= setup_scale_a;
    setup_enable_b     <= setup_enable_a;
    setup_ack_bytes    <= region_bytes(setup_ack_a, setup_modulation_a);
    setup_csi1_bytes   <= region_bytes(setup_csi1_a, setup_modulation_a);
  end

  // stage 0, stream registered and the slot context taken
  marker_t     mark0;
  context_t    context0;
  logic        half_next;

  // The claim, a symbol 0 start or a drop, comes decoded from a register of its own, because it
  // enables the whole context and reaches the registers beside the multipliers.
  wire slot_start = eq_symbol_start && (eq_symbol == 4'd0);
  wire slot_claim = eq_slot_claim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark0 <= '0;
      context0 <= '0;
      half_next <= 1'b0;
    end else begin
      mark0.re     <= eq_valid && (eq_class == CLASS_ACK || eq_class == CLASS_CSI1 || eq_class == CLASS_CSI2);
      mark0.kind   <= 2'(eq_class - CLASS_ACK);
      mark0.start  <= slot_start;
      mark0.finish <= eq_symbol_end && (eq_symbol == 4'd13);
      mark0.drop   <= eq_drop;
      // a dropped slot has no soft bits and takes no buffer half
      if (slot_start) begin
        half_next           <= !half_next;
        context0.half       <= half_next;
      end
      if (slot_claim) begin
        context0.slot       <= eq_slot;
        context0.reason     <= eq_drop ? eq_reason : 4'd0;
        context0.modulation <= setup_modulation_b;
        context0.scale      <= setup_scale_b;
        context0.noise_enable <= setup_enable_b;
        context0.ack_bytes  <= setup_ack_bytes;
        context0.csi1_bytes <= setup_csi1_bytes;
      end
    end
  end

  // candidate index in the slot, which addresses the size set that the slot writer stored
  logic [10:0] candidate_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_next <= '0;
      size_read_slot <= '0;
      size_read_index <= '0;
    end else begin
      if (slot_start) candidate_next <= '0;
      else if (eq_valid && eq_class == CLASS_CSI2 && !candidate_next[10]) candidate_next <= candidate_next + 11'd1;
      size_read_slot <= eq_slot[1:0];
      size_read_index <= candidate_next[9:0];
    end
  end

  // size sets follow the stream from stage 1
  logic [3:0] sizes2, sizes3, sizes4, sizes5;

  always_ff @(posedge clk) begin
    sizes2 <= size_read_data;
    sizes3 <= sizes2;
    sizes4 <= sizes3;
    sizes5 <= sizes4;
  end

  // stages 1 to 6 carry the markers and their contexts, and the last stage reads only the slot fields
  marker_t  mark1, mark2, mark3, mark4, mark5;
  context_t context1, context2, context3, context4, context5;
  /* verilator lint_off UNUSEDSIGNAL */
  marker_t  mark6;
  context_t context6;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {mark1, mark2, mark3, mark4, mark5, mark6} <= '0;
      {context1, context2, context3, context4, context5, context6} <= '0;
    end else begin
      {mark1, mark2, mark3, mark4, mark5, mark6} <= {mark0, mark1, mark2, mark3, mark4, mark5};
      if (mark0.start || mark0.drop) context1 <= context0;
      if (mark1.start || mark1.drop) context2 <= context1;
      if (mark2.start || mark2.drop) context3 <= context2;
      if (mark3.start || mark3.drop) context4 <= context3;
      if (mark4.start || mark4.drop) context5 <= context4;
      if (mark5.start || mark5.drop) context6 <= context5;
    end
  end

  // symbol scale S from the noise word, once a symbol
  // The steps below run free from registers that change only at a symbol start or a claim, so S
  // has settled six cycles after the start and the scaled thresholds four cycles later. The REs of
  // the symbol before have left the threshold stages by then, and the first RE of the symbol may
  // follow its start by SCALE_LEAD cycles at the earliest, which the assertion below checks.
  localparam int SCALE_LEAD = 8;
  localparam logic [16:0] SCALE_LIMIT = 17'd131071;

  // with the scaling off the word of 1.0 gives S = 256 uci_scale
  wire       enable_next = slot_claim ? setup_enable_b : context0.noise_enable;
  logic [7:0] noise_exponent;
  logic [5:0] noise_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_exponent <= 8'd128;
      noise_bin <= '0;
    end else if (eq_symbol_start) begin
      noise_exponent <= enable_next ? eq_noise[23:16] : 8'd128;
      noise_bin <= enable_next ? eq_noise[14:9] : 6'd0;
    end
  end

  // gain RG[j] and the range of e. A shift left by 127 - e takes the product at bit 0 and a shift
  // right by e - 127 at bit 16, so both multiply by 2^(15 - e[3:0]). Below e = 112 every scale
  // but 0 saturates, and from e = 144 up S is 0.
  logic [9:0] gain;
  logic [3:0] shift;
  logic       shift_right;
  logic       saturate_all;
  logic       scale_zero;

  always_ff @(posedge clk) begin
    gain <= RG[noise_bin];
    shift <= ~noise_exponent[3:0];
    shift_right <= noise_exponent[7:4] == 4'h8;
    saturate_all <= noise_exponent[7:4] < 4'h7;
    scale_zero <= noise_exponent[7:4] > 4'h8;
  end

  logic [15:0] power;
  logic        saturate_early;

  always_ff @(posedge clk) begin
    power <= 16'd1 << shift;
    saturate_early <= saturate_all && context0.scale != 8'd0;
  end

  wire [7:0] gain_scale = scale_zero ? 8'd0 : context0.scale;

  // uci_scale RG[j] and its shift on the two multipliers of the setup
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] gain_product;
  logic signed [34:0] shifted;
  /* verilator lint_on UNUSEDSIGNAL */

  mult_reg #(.A_WIDTH(9), .B_WIDTH(11)) u_gain (
    .clk, .enable(1'b1), .a({1'b0, gain_scale}), .b({1'b0, gain}), .p(gain_product));

  mult_reg #(.A_WIDTH(18), .B_WIDTH(17)) u_shift (
    .clk, .enable(1'b1), .a({1'b0, gain_product[16:0]}), .b({1'b0, power}), .p(shifted));

  logic [16:0] symbol_scale;
  wire         saturate = saturate_early || (!shift_right && shifted[31:17] != 15'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) symbol_scale <= '0;
    else if (saturate) symbol_scale <= SCALE_LIMIT;
    else symbol_scale <= shift_right ? shifted[32:16] : shifted[16:0];
  end

  // the thresholds of the slot's modulation
  logic [9:0] threshold_a, threshold_b;

  always_comb begin
    case (context0.modulation)
      2'd1:    {threshold_a, threshold_b} = {SOFT_16QAM_T0, 10'd0};
      2'd2:    {threshold_a, threshold_b} = {SOFT_64QAM_T0, SOFT_64QAM_T1};
      2'd3:    {threshold_a, threshold_b} = {SOFT_256QAM_T0, SOFT_256QAM_T1};
      default: {threshold_a, threshold_b} = '0;
    endcase
  end

  // steps after the start, step i in cycle i + 1
  logic [9:0] scale_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) scale_step <= '0;
    else scale_step <= {scale_step[8:0], eq_symbol_start};
  end

  wire threshold_load = scale_step[6];
  wire threshold_take = scale_step[9];

  // stage 1, both components scaled
  // The thresholds go through the RE multipliers in the cycle after S settles, when no RE of the
  // symbol can be there yet, and are taken from stage 2. The products are registered again in
  // stage 2, because the DSP row is far from the threshold logic.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] scaled_i1, scaled_q1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [28:0] scaled_i2, scaled_q2;

  wire [11:0] operand_i = threshold_load ? {2'b00, threshold_a} : eq_re[23:12];
  wire [11:0] operand_q = threshold_load ? {2'b00, threshold_b} : eq_re[11:0];

  mult_reg #(.A_WIDTH(12), .B_WIDTH(18)) u_scale_i (
    .clk, .enable(1'b1), .a(operand_i), .b({1'b0, symbol_scale}), .p(scaled_i1));

  mult_reg #(.A_WIDTH(12), .B_WIDTH(18)) u_scale_q (
    .clk, .enable(1'b1), .a(operand_q), .b({1'b0, symbol_scale}), .p(scaled_q1));

  always_ff @(posedge clk) begin
    scaled_i2 <= scaled_i1[28:0];
    scaled_q2 <= scaled_q1[28:0];
  end

  logic [25:0] scaled_a;
  logic [24:0] scaled_b;

  always_ff @(posedge clk) begin
    if (threshold_take) begin
      scaled_a <= 26'(scaled_i2);
      scaled_b <= 25'(scaled_q2);
    end
  end

  // stages 3 to 5, one threshold level each
  logic signed [28:0] distance3 [2], distance4 [2], distance5 [2];
  logic [1:0][7:0]    soft3;
  logic [3:0][7:0]    soft4;
  logic [5:0][7:0]    soft5;
  logic [7:0][7:0]    soft6;

  // the 256QAM thresholds halve exactly, so the third scaled threshold is the second shifted
  wire [25:0] scaled_c = {2'b00, scaled_b[24:1]};

  always_ff @(posedge clk) begin
    distance3[0] <= fold(scaled_a, scaled_i2);
    distance3[1] <= fold(scaled_a, scaled_q2);
    soft3[0]     <= soft_byte(scaled_i2[28:15]);
    soft3[1]     <= soft_byte(scaled_q2[28:15]);

    distance4[0] <= fold({1'b0, scaled_b}, distance3[0]);
    distance4[1] <= fold({1'b0, scaled_b}, distance3[1]);
    soft4[1:0]   <= soft3;
    soft4[2]     <= soft_byte(distance3[0][28:15]);
    soft4[3]     <= soft_byte(distance3[1][28:15]);

    distance5[0] <= fold(scaled_c, distance4[0]);
    distance5[1] <= fold(scaled_c, distance4[1]);
    soft5[3:0]   <= soft4;
    soft5[4]     <= soft_byte(distance4[0][28:15]);
    soft5[5]     <= soft_byte(distance4[1][28:15]);

    soft6[5:0]   <= soft5;
    soft6[6]     <= soft_byte(distance5[0][28:15]);
    soft6[7]     <= soft_byte(distance5[1][28:15]);
  end

  // stage 6, byte address from the region pointer of the RE's class
  logic [11:0] pointer [4];
  logic [11:0] candidate_bytes;
  logic [10:0] address6;
  logic        store6;
  logic [10:0] candidate_index;
  logic [9:0]  candidate6;
  logic        candidate_valid6;
  logic [3:0]  sizes6;
  logic signed [14:0] room [4];

  wire [3:0]  bits5 = bits_per_re(context5.modulation);
  wire [11:0] pointer5 = pointer[mark5.kind];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) pointer[i] <= '0;
      candidate_bytes <= '0;
      address6 <= '0;
      store6 <= 1'b0;
      candidate_index <= '0;
      candidate6 <= '0;
      candidate_valid6 <= 1'b0;
      sizes6 <= '0;
      for (int z = 0; z < 4; z++) room[z] <= '0;
    end else begin
      store6 <= 1'b0;
      candidate_valid6 <= 1'b0;
      if (mark5.start) begin
        pointer[0] <= '0;
        pointer[1] <= context5.ack_bytes;
        pointer[2] <= context5.ack_bytes + context5.csi1_bytes;
        candidate_bytes <= '0;
        candidate_index <= '0;
        for (int z = 0; z < 4; z++)
          room[z] <= 15'sd1024 - $signed({3'b000, context5.ack_bytes}) - $signed({3'b000, context5.csi1_bytes});
      end else if (mark5.re) begin
        // the intake limits a slot to 2,048 soft bits, so this only keeps a faulty stream inside its half
        address6 <= pointer5[10:0];
        store6 <= !pointer5[11];
        pointer[mark5.kind] <= pointer5 + 12'(bits5);
        if (mark5.kind == 2'd2) begin
          candidate_bytes <= candidate_bytes + 12'(bits5);
          candidate6 <= candidate_index[9:0];
          candidate_valid6 <= !candidate_index[10];
          sizes6 <= sizes5;
          if (!candidate_index[10]) candidate_index <= candidate_index + 11'd1;
          for (int z = 0; z < 4; z++) begin
            if (sizes5[z]) room[z] <= room[z] - $signed({11'd0, bits5});
          end
        end
      end
    end
  end

  // stage 7, bytes turned onto the lanes of the two banks, and the slot events
  wire [2:0] rotate6 = address6[2:0];
  wire [3:0] bits6 = bits_per_re(context6.modulation);
  wire [7:0] block6 = address6[10:3];

  logic [71:0] lane_data;
  logic [7:0]  lane_enable;
  logic [3:0]  previous_sizes;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0] index;
      index = 3'(lane) - rotate6;
      lane_data[9 * lane +: 9] = {1'b0, soft6[index]};
      lane_enable[lane] = (4'(index) < bits6);
    end
  end

  assign claim_ahead = mark6.start;
  assign claim_ahead_half = context6.half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= '0;
      write_lanes <= '0;
      write_address <= '0;
      write_data <= '0;
      event_claim <= 1'b0;
      event_complete <= 1'b0;
      event_drop <= 1'b0;
      event_half <= 1'b0;
      event_slot <= '0;
      event_slot_previous <= '0;
      event_reason <= '0;
      event_ack_bytes <= '0;
      event_csi1_bytes <= '0;
      event_base_bytes <= '0;
      event_candidate_bytes <= '0;
      event_candidates <= '0;
      event_modulation <= '0;
      event_over <= '0;
      mask_write <= 1'b0;
      mask_address <= '0;
      mask_lane <= 1'b0;
      mask_data <= '0;
      previous_sizes <= '0;
      trace_valid <= 1'b0;
      trace_qm <= '0;
      trace_bits <= '0;
    end else begin
      write_data <= lane_data;
      write_lanes <= lane_enable;
      write_en <= {2{store6}};
      write_address[0] <= {context6.half, block6 + 8'(address6[2])};
      write_address[1] <= {context6.half, block6};

      event_claim <= mark6.start;
      event_complete <= mark6.finish || mark6.drop;
      event_drop <= mark6.drop;
      event_half <= context6.half;
      event_slot <= context6.slot;
      event_slot_previous <= context6.slot - 16'd1;
      event_reason <= context6.reason;
      event_ack_bytes <= mark6.drop ? 12'd0 : context6.ack_bytes;
      event_csi1_bytes <= mark6.drop ? 12'd0 : context6.csi1_bytes;
      event_base_bytes <= mark6.drop ? 12'd0 : context6.ack_bytes + context6.csi1_bytes;
      event_candidate_bytes <= mark6.drop ? 12'd0 : candidate_bytes;
      event_candidates <= mark6.drop ? 11'd0 : candidate_index;
      event_modulation <= context6.modulation;
      // room starts at what the UCI report leaves of the 1,024 soft bits of a slot, and each size
      // takes its candidates' bytes from it
      for (int z = 0; z < 4; z++) event_over[z] <= !mark6.drop && room[z][14];

      // an even candidate clears the upper half of its byte, which the odd one after it then fills
      mask_write <= candidate_valid6;
      mask_address <= {context6.half, candidate6[9:2]};
      mask_lane <= candidate6[1];
      mask_data <= candidate6[0] ? {sizes6, previous_sizes} : {4'd0, sizes6};
      if (candidate_valid6) previous_sizes <= sizes6;

      trace_valid <= store6;
      trace_qm <= bits6;
      for (int b = 0; b < 8; b++) trace_bits[63 - 8 * b -: 8] <= (4'(b) < bits6) ? soft6[b] : 8'h00;
    end
  end

`ifndef SYNTHESIS
  logic       armed;
  logic       slot_open;
  logic [9:0] last_k;
  logic [1:0] head_modulation_q [2];
  logic [9:0] head_ack_q [2];
  logic [9:0] head_csi1_q [2];

  logic [3:0] since_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      slot_open <= 1'b0;
      last_k <= '0;
      since_start <= '1;
    end else begin
      armed <= 1'b1;
      if (eq_symbol_start) since_start <= '0;
      else if (since_start != '1) since_start <= since_start + 4'd1;
      if (slot_start) slot_open <= 1'b1;
      if (eq_symbol_end && eq_symbol == 4'd13) slot_open <= 1'b0;
      if (eq_symbol_start) last_k <= '0;
      if (eq_valid) last_k <= eq_k;
    end
    head_modulation_q[0] <= slot_modulation;
    head_modulation_q[1] <= head_modulation_q[0];
    head_ack_q[0] <= slot_ack_res;
    head_ack_q[1] <= head_ack_q[0];
    head_csi1_q[0] <= slot_csi1_res;
    head_csi1_q[1] <= head_csi1_q[0];
  end

  always_ff @(posedge clk) begin
    if (armed) begin
      assert (eq_slot_claim == (slot_start || eq_drop)) else $error("uci_soft_bits: slot claim out of step with the stream");
      assert (!(slot_claim && slot_open)) else $error("uci_soft_bits: slot %0d starts inside another slot", eq_slot);
      assert (!(eq_valid && !slot_open)) else $error("uci_soft_bits: RE outside a slot");
      assert (!(eq_valid && eq_k != 10'd0 && eq_k <= last_k)) else $error("uci_soft_bits: RE order");
      assert (!(eq_valid && (eq_symbol_start || since_start < 4'(SCALE_LEAD - 1))))
        else $error("uci_soft_bits: RE %0d cycles after its symbol start, before the symbol scale is ready",
                    eq_symbol_start ? 0 : since_start + 1);
      // the head of the slot queue is taken two cycles before the slot's first symbol start
      assert (!(slot_start && (head_modulation_q[0] != slot_modulation || head_modulation_q[1] != slot_modulation
                               || head_ack_q[0] != slot_ack_res || head_ack_q[1] != slot_ack_res
                               || head_csi1_q[0] != slot_csi1_res || head_csi1_q[1] != slot_csi1_res)))
        else $error("uci_soft_bits: slot queue head changed within two cycles of slot %0d", eq_slot);
      assert (!(mark5.re && pointer5 + 12'(bits5) > BUFFER_BYTES))
        else $error("uci_soft_bits: soft bits beyond the buffer");
      assert (!(mark5.re && mark5.kind == 2'd0 && pointer5 + 12'(bits5) > context5.ack_bytes))
        else $error("uci_soft_bits: more HARQ-ACK REs than the slot queue gave");
      assert (!(mark5.re && mark5.kind == 2'd1
                && pointer5 + 12'(bits5) > context5.ack_bytes + context5.csi1_bytes))
        else $error("uci_soft_bits: more CSI part 1 REs than the slot queue gave");
      assert (!(mark6.finish && (pointer[0] != context6.ack_bytes
                                   || pointer[1] != context6.ack_bytes + context6.csi1_bytes)))
        else $error("uci_soft_bits: slot %0d ended short of its HARQ-ACK or CSI part 1 REs", context6.slot);
      // a 64QAM start is always even and a 256QAM start a multiple of eight, so no bank is written twice
      assert (!(store6 && 4'(address6[1:0]) + bits6 > 4'd8))
        else $error("uci_soft_bits: RE spans three groups");
    end
  end

  initial assert (SOFT_256QAM_T1 == 2 * SOFT_256QAM_T2)
    else $fatal(1, "uci_soft_bits: the third 256QAM threshold is not half the second");
`endif

endmodule
