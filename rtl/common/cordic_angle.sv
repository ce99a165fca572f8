`include "pusch_tables.svh"

module cordic_angle
  import pusch_tables_pkg::ATAN;
#(
  parameter int WIDTH = 40
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic signed [WIDTH-1:0] x,
  input  logic signed [WIDTH-1:0] y,
  output logic                    busy,
  output logic                    done,
  output logic [15:0]             angle
);

  localparam int NORM_BITS = 20;
  localparam int ROTATE_WIDTH = 24;

  if (WIDTH <= NORM_BITS) begin : g_width_check
    $error("cordic_angle needs WIDTH above %0d", NORM_BITS);
  end

  typedef enum logic [2:0] {IDLE, MAGNITUDE, NORMALIZE, PREPARE, ROTATE, FINISH} state_t;

  state_t                          state;
  logic signed [WIDTH-1:0]         x_in;
  logic signed [WIDTH-1:0]         y_in;
  logic        [WIDTH-1:NORM_BITS] excess;
  logic                            excess_nonzero;
  logic                            x_low_zero;
  logic                            y_low_zero;
  logic signed [ROTATE_WIDTH-1:0]  x_rot;
  logic signed [ROTATE_WIDTH-1:0]  y_rot;
  logic        [15:0]              z;
  logic        [4:0]               tick;
  logic                            negative;
  logic                            is_zero;

  // only the magnitude bits above the kept 20 decide the normalization, and the +1 of a negation
  // reaches them only when the bits below are all zero, which is registered with the input
  function automatic logic [WIDTH-1:NORM_BITS] magnitude_high(input logic signed [WIDTH-1:0] v,
                                                               input logic low_zero);
    return (v[WIDTH-1:NORM_BITS] ^ {(WIDTH-NORM_BITS){v[WIDTH-1]}})
           + (WIDTH-NORM_BITS)'(v[WIDTH-1] && low_zero);
  endfunction

  // the same magnitude is nonzero without its adder: the inverted bits of a negative value have
  // a clear top bit, so the +1 never wraps them to zero
  function automatic logic high_nonzero(input logic signed [WIDTH-1:0] v, input logic low_zero);
    return v[WIDTH-1:NORM_BITS] != {(WIDTH-NORM_BITS){v[WIDTH-1]}} || (v[WIDTH-1] && low_zero);
  endfunction

  assign busy = (state != IDLE);

  // One shifter and one adder serve both coordinates. In rotation cycle t the shifter forms
  // S = (t[1] ^ t[0] ? x : y) >>> t[4:1], which the adder uses in cycle t + 1, so a step takes
  // two cycles as the pair of chains x -> S -> y -> S -> x interleave: cycles 4k and 4k + 1
  // update x, cycles 4k + 2 and 4k + 3 update y. The start values enter as 0 plus or minus S
  // (y in PREPARE, x in cycle 0). The sign of y that decides a step is the live one in odd
  // cycles and the one of the cycle before in even cycles, which is held as the subtract flag.
  // Every select of the shared datapath is registered a cycle ahead, so only the operands
  // reach the adder and the shifter. The coordinate that the shifter takes in a rotation cycle
  // is always the one the adder wrote in the cycle before, so the shifter reads a copy of the
  // adder's output, loaded with it, and needs no select of its own: the copy takes y_in before
  // the last normalization cycle, x_in in it, and the adder's output from PREPARE on, which the
  // simulation checks against the select it replaces.
  typedef enum logic [1:0] {FROM_Y_IN, FROM_X_IN, FROM_Y, FROM_X} source_t;

  source_t                        source;
  logic signed [ROTATE_WIDTH-1:0] shift_source;
  logic [3:0]                     amount;
  logic                           base_zero;
  logic                           to_y;
  logic                           write_rot;
  logic                           use_live;
  logic                           held_sub;
  logic signed [ROTATE_WIDTH-1:0] shifter_in;
  logic signed [ROTATE_WIDTH-1:0] shifted;
  logic signed [ROTATE_WIDTH-1:0] adder_base;
  logic signed [ROTATE_WIDTH-1:0] adder_out;
  logic                           adder_sub;
  logic [4:0]                     tick_next;

  always_comb begin
    case (source)
      FROM_X:    shifter_in = x_rot;
      FROM_Y:    shifter_in = y_rot;
      FROM_X_IN: shifter_in = ROTATE_WIDTH'($signed(x_in[NORM_BITS:0]));
      default:   shifter_in = ROTATE_WIDTH'($signed(y_in[NORM_BITS:0]));
    endcase
  end

  always_ff @(posedge clk) begin
    shifted <= shift_source >>> amount;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (state == NORMALIZE && !excess_nonzero || state == PREPARE || state == ROTATE)
      assert (shift_source == shifter_in)
        else $error("cordic_angle: shifter source %0d, select gives %0d", shift_source, shifter_in);
  end
`endif

  assign adder_base = base_zero ? '0 : (to_y ? y_rot : x_rot);
  assign adder_sub  = use_live ? (y_rot[ROTATE_WIDTH-1] ^ to_y) : held_sub;

  // a subtraction adds the inverted operand with a carry in, written as one carry chain one bit
  // wider, so the sign decision passes one LUT level before the chain and no mux after it
  logic [ROTATE_WIDTH:0] adder_wide;
  logic                  adder_unused;

  assign adder_wide = {adder_base, 1'b1} + {shifted ^ {ROTATE_WIDTH{adder_sub}}, adder_sub};
  assign {adder_out, adder_unused} = adder_wide;

  assign tick_next = tick + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      x_in      <= '0;
      y_in      <= '0;
      excess    <= '0;
      excess_nonzero <= 1'b0;
      x_low_zero <= 1'b0;
      y_low_zero <= 1'b0;
      x_rot     <= '0;
      y_rot     <= '0;
      z         <= '0;
      tick      <= '0;
      negative  <= 1'b0;
      is_zero   <= 1'b0;
      done      <= 1'b0;
      angle     <= '0;
      source    <= FROM_Y_IN;
      amount    <= '0;
      base_zero <= 1'b0;
      to_y      <= 1'b0;
      write_rot <= 1'b0;
      use_live  <= 1'b0;
      held_sub  <= 1'b0;
      shift_source <= '0;
    end else begin
      done <= 1'b0;
      if (write_rot) begin
        if (to_y) y_rot <= adder_out;
        else x_rot <= adder_out;
        shift_source <= adder_out;
      end

      case (state)
        IDLE: begin
          if (start) begin
            x_in  <= x;
            y_in  <= y;
            x_low_zero <= x[NORM_BITS-1:0] == '0;
            y_low_zero <= y[NORM_BITS-1:0] == '0;
            state <= MAGNITUDE;
          end
        end

        MAGNITUDE: begin
          shift_source <= ROTATE_WIDTH'($signed(y_in[NORM_BITS:0]));
          excess <= magnitude_high(x_in, x_low_zero) | magnitude_high(y_in, y_low_zero);
          excess_nonzero <= high_nonzero(x_in, x_low_zero) || high_nonzero(y_in, y_low_zero);
          state  <= NORMALIZE;
        end

        // one bit a cycle until the larger magnitude fits in 20 bits, the last cycle loads y into S
        NORMALIZE: begin
          if (excess_nonzero) begin
            shift_source <= ROTATE_WIDTH'($signed(y_in[NORM_BITS+1:1]));
            x_in   <= x_in >>> 1;
            y_in   <= y_in >>> 1;
            excess <= excess >> 1;
            excess_nonzero <= excess[WIDTH-1:NORM_BITS+1] != '0;
          end else begin
            shift_source <= ROTATE_WIDTH'($signed(x_in[NORM_BITS:0]));
            negative  <= x_in[WIDTH-1];
            is_zero   <= (x_in[NORM_BITS:0] == '0) && (y_in[NORM_BITS:0] == '0);
            source    <= FROM_X_IN;
            base_zero <= 1'b1;
            to_y      <= 1'b1;
            write_rot <= 1'b1;
            held_sub  <= x_in[WIDTH-1];
            state     <= PREPARE;
          end
        end

        // y takes its start value and S takes x
        PREPARE: begin
          z      <= negative ? 16'd32768 : 16'd0;
          tick   <= '0;
          source <= FROM_Y;
          to_y   <= 1'b0;
          state  <= ROTATE;
        end

        ROTATE: begin
          tick      <= tick_next;
          source    <= (tick_next[1] ^ tick_next[0]) ? FROM_X : FROM_Y;
          amount    <= tick_next[4:1];
          base_zero <= 1'b0;
          to_y      <= tick_next[1];
          use_live  <= tick_next[0];
          held_sub  <= y_rot[ROTATE_WIDTH-1] ^ tick_next[1];
          if (tick[0]) begin
            z <= y_rot[ROTATE_WIDTH-1] ? z - ATAN[tick[4:1]] : z + ATAN[tick[4:1]];
          end
          if (tick == 5'd31) begin
            source    <= FROM_Y_IN;
            amount    <= '0;
            write_rot <= 1'b0;
            use_live  <= 1'b0;
            state     <= FINISH;
          end
        end

        FINISH: begin
          angle <= is_zero ? 16'd0 : z;
          done  <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    assert (!(start && busy)) else $error("cordic_angle started while busy");
  end
`endif

endmodule
