module tb_mult_reg;
  logic clk = 1'b0;
  logic enable;
  logic signed [17:0] a18, b18;
  logic signed [11:0] a12;
  logic signed [15:0] b16;
  logic signed [35:0] p_model, p_dut;
  logic signed [27:0] q_model, q_dut;
  int passed = 0;
  int failed = 0;

  always #5 clk = ~clk;

  mult_reg_model #(.A_WIDTH(18), .B_WIDTH(18)) u_model18 (.clk, .enable, .a(a18), .b(b18), .p(p_model));
  mult_reg #(.A_WIDTH(18), .B_WIDTH(18)) u_dut18 (.clk, .enable, .a(a18), .b(b18), .p(p_dut));
  mult_reg_model #(.A_WIDTH(12), .B_WIDTH(16)) u_model12 (.clk, .enable, .a(a12), .b(b16), .p(q_model));
  mult_reg #(.A_WIDTH(12), .B_WIDTH(16)) u_dut12 (.clk, .enable, .a(a12), .b(b16), .p(q_dut));

  initial begin
    enable = 1'b1;
    a18 = '0; b18 = '0; a12 = '0; b16 = '0;
    repeat (4) @(posedge clk);
    for (int i = 0; i < 4000; i++) begin
      @(negedge clk);
      if (i > 3) begin
        if (p_dut === p_model && q_dut === q_model) passed++;
        else begin
          failed++;
          if (failed < 10) $display("tb_mult_reg: cycle %0d: %0d against %0d, %0d against %0d", i, p_dut, p_model, q_dut, q_model);
        end
      end
      enable = ($urandom % 4) != 0;
      // corners first, then random operands
      case (i % 8)
        0: begin a18 = 18'sh20000; b18 = 18'sh20000; a12 = 12'sh800; b16 = 16'sh8000; end
        1: begin a18 = 18'sh1FFFF; b18 = 18'sh20000; a12 = 12'sh7FF; b16 = 16'sh8000; end
        default: begin
          a18 = 18'($urandom); b18 = 18'($urandom); a12 = 12'($urandom); b16 = 16'($urandom);
        end
      endcase
    end
    $display("tb_mult_reg: %0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule

// the behaviour that mult_reg promises, written out on its own
module mult_reg_model #(parameter int A_WIDTH = 18, parameter int B_WIDTH = 18) (
  input  logic                              clk, enable,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] p
);
  logic signed [A_WIDTH-1:0] a_q;
  logic signed [B_WIDTH-1:0] b_q;

  always_ff @(posedge clk)
    if (enable) begin
      a_q <= a;
      b_q <= b;
      p <= A_WIDTH'(a_q) * B_WIDTH'(b_q);
    end
endmodule
