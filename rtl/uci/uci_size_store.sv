module uci_size_store (
  input  logic        clk,
  input  logic        rst_n,

  // write stream of the slot writer
  input  logic        wr_valid,
  input  logic [2:0]  wr_class,
  input  logic [3:0]  wr_sizes,
  input  logic [1:0]  wr_slot,
  input  logic        wr_slot_start,

  // read by candidate index, data one cycle later
  input  logic [1:0]  read_slot,
  input  logic [9:0]  read_index,
  output logic [3:0]  read_sizes
);

  localparam logic [2:0] CLASS_CSI2 = 3'd6;

  // size sets of the candidates of four slots, by slot number bits 1:0 and candidate index
  (* no_rw_check *) logic [3:0] memory [4096];

  logic [10:0] write_index;

  wire write = wr_valid && wr_class == CLASS_CSI2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) write_index <= '0;
    else if (wr_slot_start) write_index <= '0;
    else if (write && !write_index[10]) write_index <= write_index + 11'd1;
  end

  // an index of 1,024 or more only comes from a slot beyond the soft-bit limits, whose sets are dropped
  always_ff @(posedge clk) begin
    if (write && !write_index[10]) memory[{wr_slot, write_index[9:0]}] <= wr_sizes;
    read_sizes <= memory[{read_slot, read_index}];
  end

endmodule
