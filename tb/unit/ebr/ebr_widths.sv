function automatic logic [35:0] ebr_pattern(input int index, input int salt);
  logic [63:0] mixed;
  mixed = (64'(index) + 64'(salt) * 64'h9e37) * 64'h2545_f491_4f6c_dd1d;
  return mixed[59:24];
endfunction

// one write and one read port, with initial contents unless SALT is 0
module ebr_simple #(
  parameter int WIDTH = 4,
  parameter int ADDRESS_BITS = 9,
  parameter int SALT = 0
) (
  input  logic                    clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);
  (* no_rw_check *) logic [WIDTH-1:0] memory [2 ** ADDRESS_BITS];

  if (SALT != 0) begin : g_initial
    initial for (int i = 0; i < 2 ** ADDRESS_BITS; i++) memory[i] = ebr_pattern(i, SALT)[WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end
endmodule

module ebr_widths (
  input  logic        clk,
  input  logic        rst,
  input  logic [13:0] read_address,
  input  logic [13:0] write_address,
  input  logic [35:0] write_data,
  input  logic [13:0] write_enable,
  output logic [95:0] read_data
);
  logic        one_q;
  logic [1:0]  two_q;
  logic [3:0]  four_q, table_q, nibble_q;
  logic [8:0]  nine_q;
  logic [17:0] wide_q, dual_q;
  logic [35:0] double_q;

  // ROMs of 16,384 x 1 and 1,024 x 18
  ebr_simple #(.WIDTH(1), .ADDRESS_BITS(14), .SALT(1)) u_one (
    .clk, .write_enable(1'b0), .write_address('0), .write_data('0), .read_address, .read_data(one_q));
  ebr_simple #(.WIDTH(18), .ADDRESS_BITS(10), .SALT(18)) u_wide (
    .clk, .write_enable(1'b0), .write_address('0), .write_data('0), .read_address(read_address[9:0]),
    .read_data(wide_q));

  // 8,192 x 2 and 2,048 x 9, and 512 x 4 without initial contents as the estimator's reference table
  ebr_simple #(.WIDTH(2), .ADDRESS_BITS(13), .SALT(2)) u_two (
    .clk, .write_enable(write_enable[0]), .write_address(write_address[12:0]), .write_data(write_data[1:0]),
    .read_address(read_address[12:0]), .read_data(two_q));
  ebr_simple #(.WIDTH(9), .ADDRESS_BITS(11), .SALT(9)) u_nine (
    .clk, .write_enable(write_enable[3]), .write_address(write_address[10:0]), .write_data(write_data[8:0]),
    .read_address(read_address[10:0]), .read_data(nine_q));
  ebr_simple #(.WIDTH(4), .ADDRESS_BITS(9)) u_table (
    .clk, .write_enable(write_enable[2]), .write_address(write_address[8:0]), .write_data(write_data[7:4]),
    .read_address(read_address[8:0]), .read_data(table_q));

  // 4,096 x 4 single port, old data on a write, synchronous output reset
  logic [3:0] four_ram [4096];
  initial for (int i = 0; i < 4096; i++) four_ram[i] = ebr_pattern(i, 4)[3:0];
  always_ff @(posedge clk) begin
    if (write_enable[1]) four_ram[read_address[11:0]] <= write_data[3:0];
    if (rst) four_q <= '0;
    else four_q <= four_ram[read_address[11:0]];
  end

  // 512 x 36 with 9-bit byte enables
  logic [35:0] double_ram [512];
  initial for (int i = 0; i < 512; i++) double_ram[i] = ebr_pattern(i, 36);
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      if (write_enable[4 + b]) double_ram[write_address[8:0]][b * 9 +: 9] <= write_data[b * 9 +: 9];
    double_q <= double_ram[read_address[8:0]];
  end

  // 1,024 x 18 with a write on each port and 9-bit lanes, as the part 2 store of the UCI unit:
  // port A writes the low half, port B reads both and writes the high half
  (* no_rw_check *) logic [17:0] dual_ram [1024];
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (write_enable[8 + lane]) dual_ram[{1'b0, write_address[8:0]}][9 * lane +: 9] <= write_data[9 * lane +: 9];
      if (write_enable[10 + lane] && read_address[9])
        dual_ram[read_address[9:0]][9 * lane +: 9] <= write_data[18 + 9 * lane +: 9];
    end
    dual_q <= dual_ram[read_address[9:0]];
  end

  // 4,096 x 4 with a write on each port in the same way
  (* no_rw_check *) logic [3:0] nibble_ram [4096];
  always_ff @(posedge clk) begin
    if (write_enable[12]) nibble_ram[{1'b0, write_address[10:0]}] <= write_data[3:0];
    if (write_enable[13] && read_address[11]) nibble_ram[read_address[11:0]] <= write_data[7:4];
    nibble_q <= nibble_ram[read_address[11:0]];
  end

  assign read_data = {nibble_q, dual_q, double_q, wide_q, nine_q, table_q, four_q, two_q, one_q};
endmodule
