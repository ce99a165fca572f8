module uci_buffer (
  input  logic              clk,

  input  logic [1:0]        write_en,
  input  logic [1:0][3:0]   write_lanes,
  input  logic [1:0][8:0]   write_address,
  input  logic [1:0][35:0]  write_data,

  input  logic [8:0]        read_address,
  output logic [1:0][35:0]  read_data
);

  // The EBR output is registered once here, next to the memory, because its clock to output is
  // about half a cycle. Read data therefore comes two cycles after its address.
  logic [1:0][35:0] memory_data;

  // bank 0 holds the even four-byte groups of both slot buffers and bank 1 the odd ones,
  // so that the eight soft bits of one RE always land in two different EBRs
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    (* no_rw_check *) logic [35:0] memory [512];

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_en[bank] && write_lanes[bank][lane])
          memory[write_address[bank]][9 * lane +: 9] <= write_data[bank][9 * lane +: 9];
      end
      memory_data[bank] <= memory[read_address];
    end
  end

  always_ff @(posedge clk) read_data <= memory_data;

endmodule
