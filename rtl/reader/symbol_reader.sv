module symbol_reader #(
  parameter int H_LATENCY = chan_est_pkg::H_LATENCY
) (
  input  logic         clk,
  input  logic         rst_n,

  // slot queue
  input  logic         slot_valid,
  input  logic [15:0]  slot_number,
  input  logic [3:0]   slot_reason,
  input  logic         slot_comb,
  input  logic [13:0]  slot_ptrs_mask,
  input  logic [5:0]   slot_ptrs_offset,
  input  logic [1:0]   slot_ptrs_spacing,
  input  logic [279:0] slot_counts,
  output logic         slot_pop,

  // ring read port
  output logic         ring_rd_en,
  output logic [13:0]  ring_rd_addr,
  input  logic [26:0]  ring_rd_data,
  output logic [3:0]   reader_position,
  output logic         reader_active,

  // estimate port
  input  logic         est_done,
  input  logic         est_parity,
  output logic         sym_start,
  output logic         sym_parity,
  output logic [3:0]   sym_index,
  input  logic         sym_ready,
  input  logic         sym_is_dmrs,
  input  logic [15:0]  sym_phi,
  output logic         h_req,
  output logic [9:0]   h_k,
  output logic         h_nearest,
  input  logic         h_valid,
  input  logic [17:0]  h_re,
  input  logic [17:0]  h_im,
  output logic [8:0]   ref_m,
  input  logic [1:0]   ref_bits,
  output logic [1:0]   parity_in_use,

  // equalized stream
  output logic         eq_valid,
  output logic [23:0]  eq_re,
  output logic [2:0]   eq_class,
  output logic [9:0]   eq_k,
  output logic [3:0]   eq_symbol,
  output logic [15:0]  eq_slot,
  output logic         eq_symbol_start,
  output logic [9:0]   eq_count_n,
  output logic [9:0]   eq_count_m,
  output logic         eq_symbol_end,
  output logic         eq_drop,
  output logic [3:0]   eq_reason,
  input  logic         dl_ready
);

  // the buffer takes the REs read while the PT-RS phase is still being formed, up to about 80
  localparam int BUFFER_DEPTH = 96;
  localparam int COUNT_WIDTH = 8;

  localparam logic [1:0] ENTRY_RE    = 2'd0;
  localparam logic [1:0] ENTRY_START = 2'd1;
  localparam logic [1:0] ENTRY_END   = 2'd2;
  localparam logic [1:0] ENTRY_DROP  = 2'd3;

  // est_done names only a parity, so an announcement of the other parity retires a flag left
  // behind by a slot that was dropped after its estimates were done
  logic [1:0] est_seen;
  logic       pop_parity_clear;
  logic       pop_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_seen <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (est_done && est_parity == 1'(p)) est_seen[p] <= 1'b1;
        else if (est_done) est_seen[p] <= 1'b0;
        else if (pop_parity_clear && pop_parity == 1'(p)) est_seen[p] <= 1'b0;
      end
    end
  end

  // issue side
  typedef enum logic [3:0] {
    IDLE, POP_GAP, WAIT_EST, SYM_START, WAIT_READY, PTRS, RE_START, RE_ISSUE, RE_DRAIN, SLOT_DRAIN, SLOT_END
  } issue_state_t;

  issue_state_t state;
  logic [3:0]   symbol;
  logic [13:0]  symbol_select;
  logic [9:0]   k;
  logic [4:0]   ptrs_left;
  logic         ptrs_wait;
  logic [1:0]   gap;
  logic         ready_holdoff;
  logic [13:0]  symbol_base;
  logic [3:0]   position_base;
  logic [COUNT_WIDTH-1:0] buffer_issued;
  logic [COUNT_WIDTH-1:0] buffer_popped;
  logic         buffer_room;
  logic         end_pending;

  logic         tag_busy;
  logic         tag_settled;
  logic         re_push;
  logic         issue_re;
  logic         issue_ptrs;
  logic         ready_taken;
  logic         ptrs_done;
  logic         start_push;
  logic         end_push;
  logic         drop_push;
  logic         event_push;
  logic [64:0]  event_entry;
  logic         buffer_pop;

  logic         cpe_request;
  logic         cpe_ptrs;
  logic         cpe_dmrs;
  logic [15:0]  cpe_phi;
  logic         slot_begin;

  wire        slot_parity = slot_number[0];
  wire [3:0]  position_next = position_base + symbol;
  logic [9:0] count_n;
  logic [9:0] count_m;
  wire [9:0]  ptrs_spacing = (slot_ptrs_spacing == 2'd1) ? 10'd24 : 10'd48;
  wire        ptrs_enabled = (slot_ptrs_spacing == 2'd1) || (slot_ptrs_spacing == 2'd2);
  logic       ptrs_listed;
  wire        symbol_ptrs = ptrs_listed && !sym_is_dmrs;

  // 768 times the ring position, as 3 p shifted by 8
  function automatic logic [13:0] ring_base(input logic [3:0] position);
    return {6'({1'b0, position, 1'b0} + {2'b0, position}), 8'd0};
  endfunction

  // the counts of the symbol come from a one-hot select, an and-or is cheaper than a 14-way mux
  always_comb begin
    count_n = '0;
    count_m = '0;
    for (int i = 0; i < 14; i++) begin
      count_n |= slot_counts[20 * i +: 10] & {10{symbol_select[i]}};
      count_m |= slot_counts[20 * i + 10 +: 10] & {10{symbol_select[i]}};
    end
  end

  // buffer events, a symbol's end goes in behind its last RE and ahead of anything else
  assign ready_taken = (state == WAIT_READY) && sym_ready && !ready_holdoff;
  assign ptrs_done = (state == PTRS) && !ptrs_wait && (ptrs_left == 5'd0);
  assign issue_ptrs = (state == PTRS) && !ptrs_wait;
  assign issue_re = (state == RE_ISSUE) && buffer_room;
  assign end_push = end_pending && buffer_room && !re_push;
  assign start_push = !end_pending && buffer_room
                      && ((ready_taken && !symbol_ptrs) || ptrs_done || state == RE_START);
  assign drop_push = (state == IDLE) && slot_valid && (slot_reason != 4'd0) && buffer_room && !end_pending;
  assign event_push = end_push || start_push || drop_push;

  // the entry is chosen by registered state alone, to keep it off the push decision
  always_comb begin
    if (end_pending) event_entry = {ENTRY_END, 63'd0};
    else if (state == IDLE) event_entry = {ENTRY_DROP, 43'd0, slot_reason, slot_number};
    else event_entry = {ENTRY_START, 23'd0, count_n, count_m, symbol, slot_number};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      symbol           <= '0;
      symbol_select    <= '0;
      k                <= '0;
      ptrs_left        <= '0;
      ptrs_wait        <= 1'b0;
      gap              <= '0;
      ready_holdoff    <= 1'b0;
      symbol_base      <= '0;
      position_base    <= '0;
      end_pending      <= 1'b0;
      ptrs_listed      <= 1'b0;
      slot_pop         <= 1'b0;
      pop_parity_clear <= 1'b0;
      pop_parity       <= 1'b0;
      reader_position  <= '0;
      reader_active    <= 1'b0;
      parity_in_use    <= '0;
      sym_start        <= 1'b0;
      sym_parity       <= 1'b0;
      sym_index        <= '0;
      h_req            <= 1'b0;
      h_k              <= '0;
      h_nearest        <= 1'b0;
      cpe_request      <= 1'b0;
      cpe_ptrs         <= 1'b0;
      cpe_dmrs         <= 1'b0;
      cpe_phi          <= '0;
      slot_begin       <= 1'b0;
    end else begin
      slot_pop         <= 1'b0;
      pop_parity_clear <= 1'b0;
      sym_start        <= 1'b0;
      h_req            <= 1'b0;
      cpe_request      <= 1'b0;
      slot_begin       <= 1'b0;
      if (end_push) end_pending <= 1'b0;

      case (state)
        IDLE: begin
          if (slot_valid) begin
            position_base <= 4'd0 - {slot_number[2:0], 1'b0};
            if (slot_reason != 4'd0) begin
              if (drop_push) begin
                slot_pop         <= 1'b1;
                pop_parity_clear <= 1'b1;
                pop_parity       <= slot_parity;
                gap              <= 2'd2;
                state            <= POP_GAP;
              end
            end else begin
              reader_active   <= 1'b1;
              reader_position <= 4'd0 - {slot_number[2:0], 1'b0};
              state           <= WAIT_EST;
            end
          end
        end

        // the queue head moves on after the pop
        POP_GAP: begin
          gap <= gap - 2'd1;
          if (gap == 2'd0) state <= IDLE;
        end

        WAIT_EST: begin
          if (est_seen[slot_parity]) begin
            parity_in_use[slot_parity] <= 1'b1;
            slot_begin <= 1'b1;
            symbol     <= '0;
            symbol_select <= 14'd1;
            state      <= SYM_START;
          end
        end

        SYM_START: begin
          sym_start       <= 1'b1;
          sym_parity      <= slot_parity;
          sym_index       <= symbol;
          reader_position <= position_next;
          symbol_base     <= ring_base(position_next);
          ptrs_listed     <= ptrs_enabled && |(slot_ptrs_mask & symbol_select);
          ready_holdoff   <= 1'b1;
          state           <= WAIT_READY;
        end

        // sym_ready of the previous symbol may still be high in the cycle after sym_start
        WAIT_READY: begin
          ready_holdoff <= 1'b0;
          if (ready_taken) begin
            cpe_request <= 1'b1;
            cpe_ptrs    <= symbol_ptrs;
            cpe_dmrs    <= sym_is_dmrs;
            cpe_phi     <= sym_phi;
            ptrs_left   <= (slot_ptrs_spacing == 2'd1) ? 5'd31 : 5'd15;
            ptrs_wait   <= 1'b0;
            if (symbol_ptrs) begin
              k     <= 10'(slot_ptrs_offset);
              state <= PTRS;
            end else begin
              k     <= '0;
              state <= start_push ? RE_ISSUE : RE_START;
            end
          end
        end

        // nearest-group requests go out every second cycle
        PTRS: begin
          ptrs_wait <= !ptrs_wait;
          if (issue_ptrs) begin
            h_req     <= 1'b1;
            h_k       <= k;
            h_nearest <= 1'b1;
            k         <= k + ptrs_spacing;
            ptrs_left <= ptrs_left - 5'd1;
            if (ptrs_done) begin
              k     <= '0;
              state <= start_push ? RE_ISSUE : RE_START;
            end
          end
        end

        RE_START: begin
          if (start_push) state <= RE_ISSUE;
        end

        RE_ISSUE: begin
          if (issue_re) begin
            h_req     <= 1'b1;
            h_k       <= k;
            h_nearest <= 1'b0;
            k         <= k + 10'd1;
            if (k == 10'd767) state <= RE_DRAIN;
          end
        end

        // the next symbol starts once the estimator has answered every request, the ring reads
        // and the end of the symbol may still be on their way
        RE_DRAIN: begin
          if (tag_settled) begin
            end_pending <= 1'b1;
            if (symbol == 4'd13) begin
              state <= SLOT_DRAIN;
            end else begin
              symbol          <= symbol + 4'd1;
              symbol_select   <= symbol_select << 1;
              sym_start       <= 1'b1;
              sym_index       <= symbol + 4'd1;
              reader_position <= position_next + 4'd1;
              symbol_base     <= ring_base(position_next + 4'd1);
              ptrs_listed     <= ptrs_enabled && |(slot_ptrs_mask & (symbol_select << 1));
              ready_holdoff   <= 1'b1;
              state           <= WAIT_READY;
            end
          end
        end

        SLOT_DRAIN: begin
          if (!tag_busy && !end_pending) state <= SLOT_END;
        end

        SLOT_END: begin
          slot_pop                   <= 1'b1;
          pop_parity_clear           <= 1'b1;
          pop_parity                 <= slot_parity;
          parity_in_use[slot_parity] <= 1'b0;
          reader_active              <= 1'b0;
          gap                        <= 2'd2;
          state                      <= POP_GAP;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // request tags, stage i is i cycles after the request
  logic [H_LATENCY:1] tag_valid;
  logic [H_LATENCY:1] tag_ptrs;
  logic [H_LATENCY:1] tag_last;
  logic [9:0]         tag_k [1:H_LATENCY-3];
  logic               issue_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid  <= '0;
      tag_ptrs   <= '0;
      tag_last   <= '0;
      issue_last <= 1'b0;
    end else begin
      issue_last <= issue_ptrs && (ptrs_left == 5'd0);
      tag_valid  <= {tag_valid[H_LATENCY-1:1], h_req};
      tag_ptrs   <= {tag_ptrs[H_LATENCY-1:1], h_nearest};
      tag_last   <= {tag_last[H_LATENCY-1:1], issue_last};
    end
  end

  always_ff @(posedge clk) begin
    tag_k[1] <= h_k;
    for (int i = 2; i <= H_LATENCY - 3; i++) tag_k[i] <= tag_k[i-1];
  end

  // the wide or of the tags is taken a cycle early, on the stages that shift into place
  logic tags_quiet;
  logic tags_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tags_quiet <= 1'b1;
      tags_empty <= 1'b1;
    end else begin
      tags_quiet <= !h_req && (tag_valid[H_LATENCY-2:1] == '0);
      tags_empty <= !h_req && (tag_valid[H_LATENCY-1:1] == '0);
    end
  end

  assign tag_busy = h_req || !tags_empty;
  assign tag_settled = !h_req && tags_quiet;

  // the ring read and the reference bits are requested late, so that they land with H at stage H_LATENCY;
  // both answer two cycles after their request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_rd_en   <= 1'b0;
      ring_rd_addr <= '0;
      ref_m        <= '0;
    end else begin
      ring_rd_en   <= tag_valid[H_LATENCY-3];
      ring_rd_addr <= symbol_base + 14'(tag_k[H_LATENCY-3]);
      ref_m        <= 9'((tag_k[H_LATENCY-3] - 10'(slot_comb)) >> 1);
    end
  end

  wire [26:0] aligned_ring = ring_rd_data;
  wire [1:0]  aligned_ref = ref_bits;
  wire        aligned_valid = tag_valid[H_LATENCY];
  wire        aligned_ptrs = tag_ptrs[H_LATENCY];

  // PT-RS phase
  logic               rot_valid;
  logic signed [15:0] rot_cos, rot_sin;
  logic               rot_take;

  reader_phase u_phase (
    .clk, .rst_n,
    .slot_begin, .cpe_request, .cpe_ptrs, .cpe_dmrs, .cpe_phi,
    .sample_valid(aligned_valid && aligned_ptrs), .sample_last(tag_last[H_LATENCY]),
    .sample_y(aligned_ring[26:3]), .sample_ref(aligned_ref), .sample_h({h_re, h_im}),
    .rot_valid, .rot_cos, .rot_sin, .rot_take);

  // symbol buffer between the reads and the equalizer
  logic        head_valid;
  logic [64:0] head_entry;

  assign re_push = aligned_valid && !aligned_ptrs;

  // buffer writes are registered once, so that the push decision does not reach the LUT RAM enables
  logic        buffer_push;
  logic [64:0] buffer_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) buffer_push <= 1'b0;
    else buffer_push <= re_push || event_push;
  end

  always_ff @(posedge clk) begin
    buffer_entry <= re_push ? {ENTRY_RE, aligned_ring, h_re, h_im} : event_entry;
  end

  reader_fifo #(.WIDTH(65), .DEPTH(BUFFER_DEPTH)) u_buffer (
    .clk, .rst_n,
    .push(buffer_push), .push_data(buffer_entry),
    .pop(buffer_pop), .head_valid, .head_data(head_entry));

  // the room flag is a cycle old, so it keeps two entries in hand for the one issue it may miss
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_issued <= '0;
      buffer_popped <= '0;
      buffer_room   <= 1'b1;
    end else begin
      if (issue_re || event_push) buffer_issued <= buffer_issued + 1'b1;
      if (buffer_pop) buffer_popped <= buffer_popped + 1'b1;
      buffer_room <= (buffer_issued - buffer_popped) < COUNT_WIDTH'(BUFFER_DEPTH - 2);
    end
  end

  // equalizer side
  typedef enum logic [1:0] {OUT_IDLE, OUT_START, OUT_STREAM, OUT_DROP} out_state_t;

  out_state_t  out_state;
  logic        pipe_busy;
  logic [1:0]  head_type;
  logic        eq_in_valid;
  logic        eq_in_end;
  logic signed [15:0] symbol_cos, symbol_sin;
  logic        pipe_valid;
  logic        pipe_end;
  logic [2:0]  pipe_class;
  logic [23:0] pipe_x;

  assign head_type = head_entry[64:63];

  always_comb begin
    buffer_pop = 1'b0;
    rot_take = 1'b0;
    eq_in_valid = 1'b0;
    eq_in_end = 1'b0;
    case (out_state)
      OUT_IDLE: if (head_valid && !pipe_busy) begin
        if (head_type == ENTRY_START && rot_valid) begin
          buffer_pop = 1'b1;
          rot_take = 1'b1;
        end else if (head_type == ENTRY_DROP) begin
          buffer_pop = 1'b1;
        end
      end
      OUT_STREAM: if (head_valid) begin
        buffer_pop = 1'b1;
        eq_in_valid = (head_type == ENTRY_RE);
        eq_in_end = (head_type == ENTRY_END);
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_state  <= OUT_IDLE;
      pipe_busy  <= 1'b0;
      symbol_cos <= '0;
      symbol_sin <= '0;
      eq_symbol  <= '0;
      eq_slot    <= '0;
      eq_count_n <= '0;
      eq_count_m <= '0;
      eq_reason  <= '0;
      eq_k       <= '0;
    end else begin
      if (eq_in_end) pipe_busy <= 1'b1;
      else if (pipe_end) pipe_busy <= 1'b0;
      if (pipe_valid) eq_k <= eq_k + 10'd1;

      // the header follows the buffer head while nothing is in flight, so that it needs no pop decision
      if (out_state == OUT_IDLE && !pipe_busy) begin
        symbol_cos <= rot_cos;
        symbol_sin <= rot_sin;
        eq_count_n <= head_entry[39:30];
        eq_count_m <= head_entry[29:20];
        eq_slot    <= head_entry[15:0];
        if (head_type == ENTRY_START) eq_symbol <= head_entry[19:16];
        else eq_reason <= head_entry[19:16];
      end

      case (out_state)
        OUT_IDLE: begin
          if (buffer_pop) out_state <= (head_type == ENTRY_START) ? OUT_START : OUT_DROP;
        end
        OUT_START: begin
          eq_k <= '0;
          if (dl_ready) out_state <= OUT_STREAM;
        end
        OUT_STREAM: if (eq_in_end) out_state <= OUT_IDLE;
        OUT_DROP: if (dl_ready) out_state <= OUT_IDLE;
        default: out_state <= OUT_IDLE;
      endcase
    end
  end

  reader_equalizer u_equalizer (
    .clk, .rst_n,
    .in_valid(eq_in_valid), .in_end(eq_in_end), .in_class(head_entry[38:36]),
    .in_y(head_entry[62:39]), .in_h(head_entry[35:0]),
    .rot_cos(symbol_cos), .rot_sin(symbol_sin),
    .out_valid(pipe_valid), .out_end(pipe_end), .out_class(pipe_class), .out_x(pipe_x));

  // a symbol start or a drop is offered only while the link is ready, the REs behind it are not held
  assign eq_symbol_start = (out_state == OUT_START) && dl_ready;
  assign eq_drop         = (out_state == OUT_DROP) && dl_ready;
  assign eq_valid        = pipe_valid;
  assign eq_re           = pipe_x;
  assign eq_class        = pipe_class;
  assign eq_symbol_end   = pipe_end;

`ifndef SYNTHESIS
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else running <= 1'b1;
  end

  always_ff @(posedge clk) begin
    assert (!running || h_valid == tag_valid[H_LATENCY])
      else $error("symbol_reader: h_valid is not H_LATENCY cycles after h_req");
    assert (!(re_push && event_push)) else $error("symbol_reader: buffer written twice");
    assert (!(head_valid && out_state == OUT_IDLE && (head_type == ENTRY_RE || head_type == ENTRY_END)))
      else $error("symbol_reader: RE outside a symbol");
    assert (!(est_done && parity_in_use[est_parity]))
      else $error("symbol_reader: estimates announced for a set in use");
  end

  initial assert (H_LATENCY >= 4) else $fatal(1, "symbol_reader: H_LATENCY below 4");
`endif

endmodule
