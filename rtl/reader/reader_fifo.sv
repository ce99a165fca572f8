module reader_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 96
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);

  // the EBR output is a stage of its own, so that its clock-to-out only reaches the head register
  // and the pop decision drives only enables; a push and a read never meet on one address
  (* no_rw_check *) logic [WIDTH-1:0] store [2**ADDR_WIDTH];

  logic [ADDR_WIDTH:0]  write_pointer;
  logic [ADDR_WIDTH:0]  read_pointer;
  logic [ADDR_WIDTH:0]  fill;
  logic                 fill_one;
  logic                 fill_two;
  logic                 fetched;
  logic                 stored;
  logic                 read_valid;
  logic [WIDTH-1:0]     read_data;
  logic                 move;
  logic                 fetch;

  // the fill count takes each fetch a cycle late, so that neither the count nor its flags wait for
  // the pop decision; an entry is stored when the count, less that fetch, is not zero
  assign stored = fetched ? fill_two : fill_one;
  assign move   = read_valid && (!head_valid || pop);
  assign fetch  = stored && (!read_valid || move);

  always_ff @(posedge clk) begin
    if (push) store[write_pointer[ADDR_WIDTH-1:0]] <= push_data;
    if (fetch) read_data <= store[read_pointer[ADDR_WIDTH-1:0]];
    if (move) head_data <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      fill_one      <= 1'b0;
      fill_two      <= 1'b0;
      fetched       <= 1'b0;
      read_valid    <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      fetched <= fetch;
      if (push && !fetched) begin
        fill     <= fill + 1'b1;
        fill_one <= 1'b1;
        fill_two <= fill_one;
      end else if (fetched && !push) begin
        fill     <= fill - 1'b1;
        fill_one <= fill_two;
        fill_two <= (fill > (ADDR_WIDTH+1)'(2));
      end
      if (fetch) read_valid <= 1'b1;
      else if (move) read_valid <= 1'b0;
      if (move) head_valid <= 1'b1;
      else if (pop) head_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    assert (!(push && write_pointer == {!read_pointer[ADDR_WIDTH], read_pointer[ADDR_WIDTH-1:0]}))
      else $error("reader_fifo: overflow");
    assert (!(pop && !head_valid)) else $error("reader_fifo: pop while empty");
    assert (fill == write_pointer - read_pointer + (ADDR_WIDTH+1)'(fetched) && fill_one == (fill != '0)
            && fill_two == (fill >= (ADDR_WIDTH+1)'(2)) && stored == (write_pointer != read_pointer))
      else $error("reader_fifo: fill count out of step with the pointers");
  end
`endif

endmodule
