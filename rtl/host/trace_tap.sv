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

  // soft bits carry no symbol, so each symbol is marked by the count of UCI
  // REs that entered the demapper before it; the demapper gives one output per UCI RE in order
  typedef struct packed {
    logic [15:0] count;
    logic [3:0]  symbol;
    logic [15:0] slot;
    logic        slot_first;
  } mark_t;

  logic [15:0] uci_in;
  logic [15:0] uci_out;
  mark_t       marks [2];
  logic [1:0]  mark_count;

  wire   eq_uci = eq_valid && eq_class >= CLASS_ACK && eq_class <= CLASS_CANDIDATE;
  wire   eq_first = eq_valid && eq_k == 10'd0;
  wire   mark_hit = trace_valid && mark_count != 2'd0 && marks[0].count == uci_out;
  mark_t arriving;
  logic [15:0] newest_count;
  logic [15:0] newest_slot;
  logic        newest_slot_first;

  // a symbol without UCI REs is replaced by the next, and passes on the start of its slot
  always_comb begin
    newest_count = marks[mark_count == 2'd2 ? 1 : 0].count;
    newest_slot = marks[mark_count == 2'd2 ? 1 : 0].slot;
    newest_slot_first = marks[mark_count == 2'd2 ? 1 : 0].slot_first;
    arriving.count = uci_in;
    arriving.symbol = eq_symbol;
    arriving.slot = eq_slot;
    arriving.slot_first = eq_symbol == 4'd0
                          || (mark_count != 2'd0 && newest_count == uci_in && newest_slot_first && newest_slot == eq_slot);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uci_in <= '0;
      uci_out <= '0;
      mark_count <= '0;
      marks[0] <= '0;
      marks[1] <= '0;
    end else begin
      if (eq_uci) uci_in <= uci_in + 16'd1;
      if (trace_valid) uci_out <= uci_out + 16'd1;

      if (eq_first) begin
        if (mark_count == 2'd0 || (mark_count == 2'd1 && mark_hit)) begin
          marks[0] <= arriving;
          mark_count <= 2'd1;
        end else if (mark_count == 2'd1 && newest_count != uci_in) begin
          marks[1] <= arriving;
          mark_count <= 2'd2;
        end else if (mark_count == 2'd1) begin
          marks[0] <= arriving;
        end else if (mark_hit && newest_count == uci_in) begin
          marks[0] <= arriving;
          mark_count <= 2'd1;
        end else if (mark_hit) begin
          marks[0] <= marks[1];
          marks[1] <= arriving;
        end else begin
          marks[1] <= arriving;
        end
      end else if (mark_hit) begin
        marks[0] <= marks[1];
        mark_count <= mark_count - 2'd1;
      end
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

endmodule
