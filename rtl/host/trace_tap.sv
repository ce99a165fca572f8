module trace_tap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  point,

  // point 0, slot writer
  input  logic        wr_valid,
  input  logic [23:0] wr_re,
  input  logic [2:0]  wr_class,
  input  logic [9:0]  wr_k,
  input  logic [3:0]  wr_symbol,
  input  logic [15:0] re_slot,

  // point 1, equalizer
  input  logic        eq_valid,
  input  logic [23:0] eq_re,
  input  logic [2:0]  eq_class,
  input  logic [9:0]  eq_k,
  input  logic [3:0]  eq_symbol,
  input  logic [15:0] eq_slot,

  // point 2, soft bits of each UCI RE
  input  logic        trace_valid,
  input  logic [3:0]  trace_qm,
  input  logic [63:0] trace_bits,

  output logic        tap_valid,
  output logic [1:0]  tap_words,
  output logic [63:0] tap_data,
  output logic        tap_symbol_start,
  output logic [3:0]  tap_symbol,
  output logic [15:0] tap_slot
);

  localparam logic [2:0] CLASS_ACK = 3'd4;
  localparam logic [2:0] CLASS_CANDIDATE = 3'd6;

  // the point is registered here, so the host's select crosses the die on its own
  logic [1:0] point_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) point_q <= 2'd3;
    else point_q <= point;
  end

  // Soft bits carry no symbol, so each symbol is marked by the count of UCI REs that entered
  // the demapper before it, and the demapper gives one output per UCI RE in order. A mark keeps
  // its distance to the output count instead of the count, so that a hit is a registered zero
  // flag rather than a compare of two counters. The equalized stream enters registers first and
  // the marks follow it a cycle late, which the demapper's latency of several cycles allows.
  // Far fewer than 512 soft bits are ever in flight, so a distance of 10 bits is exact.
  localparam int DISTANCE_WIDTH = 10;

  typedef struct packed {
    logic [DISTANCE_WIDTH-1:0] distance;
    logic [3:0]  symbol;
    logic [15:0] slot;
    logic        slot_first;
  } mark_t;

  logic        eq_uci_q;
  logic        eq_first_q;
  logic        eq_symbol_zero_q;
  logic [3:0]  eq_symbol_q;
  logic [15:0] eq_slot_q;
  logic        slot_same_q;

  logic [DISTANCE_WIDTH-1:0] in_flight;
  mark_t       marks [2];
  logic [1:0]  mark_count;
  logic        head_zero;
  logic [15:0] newest_slot;
  logic        newest_slot_first;
  logic        newest_empty;

  wire eq_uci = eq_valid && eq_class >= CLASS_ACK && eq_class <= CLASS_CANDIDATE;
  wire eq_first = eq_valid && eq_k == 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_uci_q <= 1'b0;
      eq_first_q <= 1'b0;
    end else begin
      eq_uci_q <= eq_uci;
      eq_first_q <= eq_first;
    end
  end

  always_ff @(posedge clk) begin
    eq_symbol_zero_q <= eq_symbol == 4'd0;
    eq_symbol_q <= eq_symbol;
    eq_slot_q <= eq_slot;
    slot_same_q <= eq_slot == newest_slot;
  end

  // a symbol without UCI REs is replaced by the next, and passes on the start of its slot
  wire   mark_none = mark_count == 2'd0;
  wire   mark_one = mark_count == 2'd1;
  wire   mark_two = mark_count == 2'd2;
  wire   mark_hit = trace_valid && !mark_none && head_zero;
  mark_t arriving;

  // the distances after this cycle's soft bit
  wire [DISTANCE_WIDTH-1:0] in_flight_out = in_flight - DISTANCE_WIDTH'(trace_valid);
  wire [DISTANCE_WIDTH-1:0] head_out = marks[0].distance - DISTANCE_WIDTH'(trace_valid);
  wire [DISTANCE_WIDTH-1:0] second_out = marks[1].distance - DISTANCE_WIDTH'(trace_valid);

  always_comb begin
    arriving.distance = in_flight_out;
    arriving.symbol = eq_symbol_q;
    arriving.slot = eq_slot_q;
    arriving.slot_first = eq_symbol_zero_q || (!mark_none && newest_empty && newest_slot_first && slot_same_q);
  end

  // where the head and the second mark come from
  wire head_new = eq_first_q && (mark_none || (mark_one && (mark_hit || newest_empty))
                                 || (mark_two && mark_hit && newest_empty));
  wire head_next = mark_hit && !(eq_first_q && (mark_one || newest_empty));
  wire second_new = eq_first_q && ((mark_one && !mark_hit && !newest_empty) || (mark_two && !(mark_hit && newest_empty)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      mark_count <= '0;
      marks[0] <= '0;
      marks[1] <= '0;
      head_zero <= 1'b1;
      newest_slot <= '0;
      newest_slot_first <= 1'b0;
      newest_empty <= 1'b0;
    end else begin
      in_flight <= in_flight_out + DISTANCE_WIDTH'(eq_uci_q);
      marks[0].distance <= head_out;
      marks[1].distance <= second_out;
      head_zero <= trace_valid ? marks[0].distance == DISTANCE_WIDTH'(1) : head_zero;
      newest_empty <= newest_empty && !eq_uci_q;

      if (head_new) begin
        marks[0] <= arriving;
        head_zero <= trace_valid ? in_flight == DISTANCE_WIDTH'(1) : in_flight == DISTANCE_WIDTH'(0);
      end else if (head_next) begin
        // a hit comes with a soft bit, so the second mark's distance is already one less
        marks[0] <= marks[1];
        marks[0].distance <= second_out;
        head_zero <= marks[1].distance == DISTANCE_WIDTH'(1);
      end
      if (second_new) marks[1] <= arriving;

      // every symbol start becomes the newest mark
      if (eq_first_q) begin
        newest_slot <= eq_slot_q;
        newest_slot_first <= arriving.slot_first;
        newest_empty <= !eq_uci_q;
      end

      if (eq_first_q) begin
        if (mark_none || (mark_one && mark_hit) || (mark_two && mark_hit && newest_empty)) mark_count <= 2'd1;
        else if (mark_one && !newest_empty) mark_count <= 2'd2;
      end else if (mark_hit) mark_count <= mark_count - 2'd1;
    end
  end

  // one word per RE, two for 64QAM and 256QAM soft bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_words <= '0;
      tap_symbol_start <= 1'b0;
    end else begin
      case (point_q)
        2'd0: begin
          tap_valid <= wr_valid;
          tap_words <= 2'd1;
          tap_symbol_start <= wr_valid && wr_k == 10'd0;
        end
        2'd1: begin
          tap_valid <= eq_valid;
          tap_words <= 2'd1;
          tap_symbol_start <= eq_first;
        end
        2'd2: begin
          tap_valid <= trace_valid;
          tap_words <= (trace_qm > 4'd4) ? 2'd2 : 2'd1;
          tap_symbol_start <= mark_hit;
        end
        default: begin
          tap_valid <= 1'b0;
          tap_words <= '0;
          tap_symbol_start <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (point_q)
      2'd0: begin
        tap_data <= {wr_k == 10'd0, wr_symbol, wr_class, wr_re, 32'h0};
        tap_symbol <= wr_symbol;
        tap_slot <= re_slot;
      end
      2'd1: begin
        tap_data <= {eq_k == 10'd0, eq_symbol, eq_class, eq_re, 32'h0};
        tap_symbol <= eq_symbol;
        tap_slot <= eq_slot;
      end
      default: begin
        // the capture's slot start is the first soft bits of the slot, so that symbol reads 0
        case (trace_qm)
          4'd2: tap_data <= {trace_bits[63:48], 48'h0};
          4'd4: tap_data <= {trace_bits[63:32], 32'h0};
          4'd6: tap_data <= {trace_bits[63:16], 16'h0};
          default: tap_data <= trace_bits;
        endcase
        tap_symbol <= marks[0].slot_first ? 4'd0 : marks[0].symbol;
        tap_slot <= marks[0].slot;
      end
    endcase
  end

`ifndef SYNTHESIS
  // a soft bit that left before its symbol was marked would be counted against the wrong mark
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) started <= 1'b0;
    else started <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (started) assert (!in_flight[DISTANCE_WIDTH-1])
      else $error("trace_tap: more soft bits than UCI REs entered, or 512 in flight");
  end
`endif

endmodule
