module frame_fifo #(
  parameter int ADDR_WIDTH = 11,
  parameter bit OUTPUT_REGISTER = 1'b0,
  parameter bit WR_FAR_SYNC = 1'b0,
  parameter bit RD_FAR_SYNC = 1'b0
) (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       wr_stop,
  input  logic       wr_en,
  input  logic [8:0] wr_data,
  input  logic       wr_commit,
  input  logic       wr_rollback,
  output logic [ADDR_WIDTH:0] wr_free,
  output logic       wr_resetting,

  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       rd_stop,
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

  reset_sync u_wr_reset (.clk(wr_clk), .async_rst_n(wr_rst_n & (WR_FAR_SYNC | rd_rst_n)), .sync_rst_n(wr_run_n));
  reset_sync u_rd_reset (.clk(rd_clk), .async_rst_n(rd_rst_n & (RD_FAR_SYNC | wr_rst_n)), .sync_rst_n(rd_run_n));

  // A side that takes the far reset synchronously keeps only its own reset asynchronous. It is
  // held on its own clock edges while the far reset, seen through two flip-flops, or its stop
  // request lasts, so that the logic it feeds never sees it change between edges. A side that is
  // read must get its stop request within a cycle of the far reset, before the far pointer's
  // jump to zero can pass the pointer synchronizer. The synchronizers themselves are not held,
  // since they settle while the side is held.
  logic wr_far_running;
  logic rd_far_running;

  if (WR_FAR_SYNC) begin : g_wr_far
    sync_bits u_far (.clk(wr_clk), .rst_n(wr_run_n), .d(rd_rst_n), .q(wr_far_running));
  end else begin : g_wr_near
    assign wr_far_running = 1'b1;
  end

  if (RD_FAR_SYNC) begin : g_rd_far
    sync_bits u_far (.clk(rd_clk), .rst_n(rd_run_n), .d(wr_rst_n), .q(rd_far_running));
  end else begin : g_rd_near
    assign rd_far_running = 1'b1;
  end

  wire wr_held = !wr_far_running || wr_stop;
  wire rd_held = !rd_far_running || rd_stop;

  function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] value);
    return value ^ (value >> 1);
  endfunction

  // A synchronized pointer is decoded in two registered steps of one LUT each, so that no
  // synthesis can turn the decode into a chain through all its bits. The first step takes each
  // bit's XOR with the bits above it in its group of four, the second adds the groups above.
  function automatic logic [ADDR_WIDTH:0] gray_groups(input logic [ADDR_WIDTH:0] gray);
    logic [ADDR_WIDTH:0] partial;
    for (int i = 0; i <= ADDR_WIDTH; i++) begin
      partial[i] = 1'b0;
      for (int j = i; j <= ADDR_WIDTH && j < i / 4 * 4 + 4; j++) partial[i] ^= gray[j];
    end
    return partial;
  endfunction

  function automatic logic [ADDR_WIDTH:0] groups_to_binary(input logic [ADDR_WIDTH:0] partial);
    logic [ADDR_WIDTH:0] value;
    for (int i = 0; i <= ADDR_WIDTH; i++) begin
      value[i] = partial[i];
      for (int j = i / 4 * 4 + 4; j <= ADDR_WIDTH; j += 4) value[i] ^= partial[j];
    end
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
  logic [ADDR_WIDTH:0] wr_rd_groups;
  logic [ADDR_WIDTH:0] wr_rd_pointer;
  logic [ADDR_WIDTH:0] wr_level;
  logic                wr_full;
  logic                wr_accept;

  // the read pointer is decoded through two registers, so full is a cycle late and
  // is raised two entries early; the older read pointer only errs towards full

  // the status outputs leave registers, because the units mapped apart from this one cannot
  // fold an inverter into their own logic; resetting ends a cycle after the reset is released
  always_ff @(posedge wr_clk or negedge wr_run_n) begin
    if (!wr_run_n) wr_resetting <= 1'b1;
    else wr_resetting <= wr_held;
  end
  assign wr_level = wr_pointer - wr_rd_pointer;
  assign wr_accept = wr_en && wr_run_n && !wr_held && !wr_full;

  always_ff @(posedge wr_clk or negedge wr_run_n) begin
    if (!wr_run_n) begin
      wr_rd_groups <= '0;
      wr_rd_pointer <= '0;
      wr_full <= 1'b1;
      wr_free <= '0;
    end else if (wr_held) begin
      wr_rd_groups <= '0;
      wr_rd_pointer <= '0;
      wr_full <= 1'b1;
      wr_free <= '0;
    end else begin
      wr_rd_groups <= gray_groups(wr_rd_gray);
      wr_rd_pointer <= groups_to_binary(wr_rd_groups);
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
    end else if (wr_held) begin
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
  // pointer is decoded through two registers and compared once more into one,
  // so available is late and only ever errs towards empty.
  logic [ADDR_WIDTH:0] rd_wr_gray;
  logic [ADDR_WIDTH:0] rd_wr_groups;
  logic [ADDR_WIDTH:0] rd_wr_pointer;
  logic [ADDR_WIDTH:0] rd_pointer_plus;
  logic                rd_available;
  logic [8:0]          memory_data;
  logic                rd_step;

  sync_bits #(.WIDTH(ADDR_WIDTH + 1)) u_wr_to_rd (.clk(rd_clk), .rst_n(rd_run_n), .d(wr_committed_gray), .q(rd_wr_gray));

  // the read enable comes from another unit's logic, so the compares are kept apart from it and
  // only the last LUT before the register sees it
  (* keep *) wire rd_more = rd_wr_pointer != rd_pointer;
  (* keep *) wire rd_more_after = rd_wr_pointer != rd_pointer_plus;

  always_ff @(posedge rd_clk or negedge rd_run_n) begin
    if (!rd_run_n) begin
      rd_wr_groups <= '0;
      rd_wr_pointer <= '0;
      rd_available <= 1'b0;
    end else if (rd_held) begin
      rd_wr_groups <= '0;
      rd_wr_pointer <= '0;
      rd_available <= 1'b0;
    end else begin
      rd_wr_groups <= gray_groups(rd_wr_gray);
      rd_wr_pointer <= groups_to_binary(rd_wr_groups);
      rd_available <= rd_step ? rd_more_after : rd_more;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_run_n) begin
    if (!rd_run_n) rd_resetting <= 1'b1;
    else rd_resetting <= rd_held;
  end

  always_ff @(posedge rd_clk) begin
    memory_data <= memory[rd_step ? rd_pointer_plus[ADDR_WIDTH-1:0] : rd_pointer[ADDR_WIDTH-1:0]];
  end

  always_ff @(posedge rd_clk or negedge rd_run_n) begin
    if (!rd_run_n) begin
      rd_pointer <= '0;
      rd_pointer_plus <= (ADDR_WIDTH+1)'(1);
      rd_gray <= '0;
    end else if (rd_held) begin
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
    logic       output_empty;
    logic [8:0] output_data;

    assign rd_step = rd_available && !rd_held && (!output_valid || rd_en);

    always_ff @(posedge rd_clk or negedge rd_run_n) begin
      if (!rd_run_n) begin
        output_valid <= 1'b0;
        output_empty <= 1'b1;
      end else if (rd_held) begin
        output_valid <= 1'b0;
        output_empty <= 1'b1;
      end else if (rd_step) begin
        output_valid <= 1'b1;
        output_empty <= 1'b0;
      end else if (rd_en) begin
        output_valid <= 1'b0;
        output_empty <= 1'b1;
      end
    end

    // cleared with the side, so that no register of the side runs on while it is reset
    always_ff @(posedge rd_clk or negedge rd_run_n) begin
      if (!rd_run_n) output_data <= '0;
      else if (rd_step) output_data <= memory_data;
    end

    assign rd_empty = output_empty;
    assign rd_data = output_data;
  end else begin : g_direct
    logic rd_none;

    always_ff @(posedge rd_clk or negedge rd_run_n) begin
      if (!rd_run_n) rd_none <= 1'b1;
      else if (rd_held) rd_none <= 1'b1;
      else rd_none <= rd_step ? !rd_more_after : !rd_more;
    end

    assign rd_step = rd_en && rd_available && !rd_held;
    assign rd_empty = rd_none;
    assign rd_data = memory_data;
  end

endmodule
