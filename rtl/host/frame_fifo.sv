module frame_fifo #(
  parameter int ADDR_WIDTH = 11,
  parameter bit OUTPUT_REGISTER = 1'b0
) (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       wr_en,
  input  logic [8:0] wr_data,
  input  logic       wr_commit,
  input  logic       wr_rollback,
  output logic [ADDR_WIDTH:0] wr_free,
  output logic       wr_resetting,

  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       rd_en,
  output logic [8:0] rd_data,
  output logic       rd_empty,
  output logic       rd_resetting
);

  // frames become visible to the reader only when committed, so a frame with
  // a bad FCS or cut by a reset is never read
  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic wr_run_n;
  logic rd_run_n;

  reset_sync u_wr_reset (.clk(wr_clk), .async_rst_n(wr_rst_n & rd_rst_n), .sync_rst_n(wr_run_n));
  reset_sync u_rd_reset (.clk(rd_clk), .async_rst_n(wr_rst_n & rd_rst_n), .sync_rst_n(rd_run_n));

  function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_WIDTH:0] from_gray(input logic [ADDR_WIDTH:0] gray);
    logic [ADDR_WIDTH:0] value;
    value[ADDR_WIDTH] = gray[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic [8:0] memory [DEPTH];
  logic [ADDR_WIDTH:0] rd_pointer;
  logic [ADDR_WIDTH:0] rd_gray;

  // write side
  logic [ADDR_WIDTH:0] wr_pointer;
  logic [ADDR_WIDTH:0] wr_committed;
  logic [ADDR_WIDTH:0] wr_committed_gray;
  logic [ADDR_WIDTH:0] wr_rd_gray;
  logic [ADDR_WIDTH:0] wr_rd_pointer;
  logic [ADDR_WIDTH:0] wr_level;
  logic                wr_full;
  logic                wr_accept;

  // the read pointer is decoded into a register, so full is a cycle late and
  // is raised two entries early
  assign wr_resetting = !wr_run_n;
  assign wr_level = wr_pointer - wr_rd_pointer;
  assign wr_accept = wr_en && wr_run_n && !wr_full;

  always_ff @(posedge wr_clk or negedge wr_run_n) begin
    if (!wr_run_n) begin
      wr_rd_pointer <= '0;
      wr_full <= 1'b1;
      wr_free <= '0;
    end else begin
      wr_rd_pointer <= from_gray(wr_rd_gray);
      wr_full <= (wr_level >= (ADDR_WIDTH+1)'(DEPTH - 2));
      wr_free <= (ADDR_WIDTH+1)'(DEPTH) - wr_level;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_accept) memory[wr_pointer[ADDR_WIDTH-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or negedge wr_run_n) begin
    if (!wr_run_n) begin
      wr_pointer <= '0;
      wr_committed <= '0;
      wr_committed_gray <= '0;
    end else if (wr_rollback) begin
      wr_pointer <= wr_committed;
    end else begin
      if (wr_accept) wr_pointer <= wr_pointer + 1'b1;
      if (wr_commit) begin
        wr_committed <= wr_pointer + {{ADDR_WIDTH{1'b0}}, wr_accept};
        wr_committed_gray <= to_gray(wr_pointer + {{ADDR_WIDTH{1'b0}}, wr_accept});
      end
    end
  end

  sync_bits #(.WIDTH(ADDR_WIDTH + 1)) u_rd_to_wr (.clk(wr_clk), .rst_n(wr_run_n), .d(rd_gray), .q(wr_rd_gray));

  // read side, the first word falls through after one cycle. The written
  // pointer is decoded into a register and compared once more into one,
  // so available is a cycle late and only ever errs towards empty.
  logic [ADDR_WIDTH:0] rd_wr_gray;
  logic [ADDR_WIDTH:0] rd_wr_pointer;
  logic [ADDR_WIDTH:0] rd_pointer_plus;
  logic                rd_available;
  logic [8:0]          memory_data;
  logic                rd_step;

  sync_bits #(.WIDTH(ADDR_WIDTH + 1)) u_wr_to_rd (.clk(rd_clk), .rst_n(rd_run_n), .d(wr_committed_gray), .q(rd_wr_gray));

  always_ff @(posedge rd_clk or negedge rd_run_n) begin
    if (!rd_run_n) begin
      rd_wr_pointer <= '0;
      rd_available <= 1'b0;
    end else begin
      rd_wr_pointer <= from_gray(rd_wr_gray);
      rd_available <= rd_step ? (rd_wr_pointer != rd_pointer_plus) : (rd_wr_pointer != rd_pointer);
    end
  end

  assign rd_resetting = !rd_run_n;

  always_ff @(posedge rd_clk) begin
    memory_data <= memory[rd_step ? rd_pointer_plus[ADDR_WIDTH-1:0] : rd_pointer[ADDR_WIDTH-1:0]];
  end

  always_ff @(posedge rd_clk or negedge rd_run_n) begin
    if (!rd_run_n) begin
      rd_pointer <= '0;
      rd_pointer_plus <= (ADDR_WIDTH+1)'(1);
      rd_gray <= '0;
    end else if (rd_step) begin
      rd_pointer <= rd_pointer_plus;
      rd_pointer_plus <= rd_pointer_plus + 1'b1;
      rd_gray <= to_gray(rd_pointer_plus);
    end
  end

  // The output register takes the memory word whenever it is empty or read, so the memory's
  // clock to output ends in a register and the reader still gets a word every cycle.
  if (OUTPUT_REGISTER) begin : g_output
    logic       output_valid;
    logic [8:0] output_data;

    assign rd_step = rd_available && (!output_valid || rd_en);

    always_ff @(posedge rd_clk or negedge rd_run_n) begin
      if (!rd_run_n) output_valid <= 1'b0;
      else if (rd_step) output_valid <= 1'b1;
      else if (rd_en) output_valid <= 1'b0;
    end

    always_ff @(posedge rd_clk) begin
      if (rd_step) output_data <= memory_data;
    end

    assign rd_empty = !output_valid;
    assign rd_data = output_data;
  end else begin : g_direct
    assign rd_step = rd_en && rd_available;
    assign rd_empty = !rd_available;
    assign rd_data = memory_data;
  end

endmodule
