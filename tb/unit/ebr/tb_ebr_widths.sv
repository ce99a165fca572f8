`timescale 1ns/1ps

module tb_ebr_widths;
  localparam int CYCLES = 40000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [13:0] read_address = '0;
  logic [13:0] write_address = '0;
  logic [35:0] write_data = '0;
  logic [13:0] write_enable = '0;
  logic [95:0] rtl_data, netlist_data;

  ebr_widths rtl (.clk, .rst, .read_address, .write_address, .write_data, .write_enable, .read_data(rtl_data));
  ebr_widths_netlist netlist (.clk, .rst, .read_address, .write_address, .write_data, .write_enable,
                              .read_data(netlist_data));

  always #5 clk = ~clk;

  // fields of read_data, lowest first
  localparam int FIELDS = 9;
  localparam int WIDTH [FIELDS] = '{1, 2, 4, 4, 9, 18, 36, 18, 4};
  localparam string NAME [FIELDS] = '{"16384 x 1 ROM", "8192 x 2", "4096 x 4", "512 x 4 table", "2048 x 9",
                                      "1024 x 18 ROM", "512 x 36", "1024 x 18 dual write", "4096 x 4 dual write"};

  int passed = 0;
  int failed = 0;
  int shown = 0;

  task automatic compare(input int cycle);
    int low = 0;
    for (int field = 0; field < FIELDS; field++) begin
      logic [35:0] expected, seen;
      expected = 36'(rtl_data >> low) & ((36'd1 << WIDTH[field]) - 36'd1);
      seen = 36'(netlist_data >> low) & ((36'd1 << WIDTH[field]) - 36'd1);
      if (expected === seen) begin
        passed++;
      end else begin
        failed++;
        if (shown < 20) begin
          $display("tb_ebr_widths: FAIL cycle %0d %s read 0x%0h, RTL 0x%0h", cycle, NAME[field], seen, expected);
          shown++;
        end
      end
      low += WIDTH[field];
    end
  endtask

  // first a pass over every ROM and RAM word with writes off, to see the
  // initial contents, then random reads and writes
  initial begin
    repeat (2) @(negedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < 16384 + CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 0) compare(cycle);
      if (cycle < 16384) begin
        read_address = 14'(cycle);
        write_enable = '0;
      end else begin
        read_address = 14'($urandom);
        write_address = 14'($urandom);
        write_data = {$urandom, $urandom};
        write_enable = 14'($urandom);
        rst = ($urandom % 16) == 0;
      end
    end
    @(negedge clk);
    compare(16384 + CYCLES);
    $display("tb_ebr_widths: %0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
