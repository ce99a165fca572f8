module async_fifo #(
    parameter int WIDTH      = 36,
    parameter int ADDR_WIDTH = 9,
    parameter bit READ_LAST  = 1'b1,
    parameter bit WR_FAR_SYNC = 1'b0,
    parameter bit RD_FAR_SYNC = 1'b0
) (
    input  logic                  wr_clk,
    input  logic                  wr_rst_n,
    input  logic                  wr_stop,
    output logic                  wr_held,
    input  logic                  wr_en,
    input  logic [WIDTH-1:0]      wr_data,
    output logic                  wr_full,
    output logic                  wr_overflow,
    output logic [ADDR_WIDTH:0]   wr_level,

    input  logic                  rd_clk,
    input  logic                  rd_rst_n,
    input  logic                  rd_stop,
    output logic                  rd_held,
    input  logic                  rd_en,
    output logic [WIDTH-1:0]      rd_data,
    output logic                  rd_valid,
    output logic                  rd_empty,
    output logic [ADDR_WIDTH:0]   rd_level
);

    localparam int DEPTH = 1 << ADDR_WIDTH;

    // side resets
    // A reset on either side clears both pointers. With READ_LAST set the read
    // side leaves reset only after the write side runs, otherwise the write
    // side waits for the read side, so the far end of a domain reset leaves last.
    logic wr_run_n;
    // its one clocked use is the simulation check of its read copy
    /* verilator lint_off SYNCASYNCNET */
    logic rd_run_n;
    /* verilator lint_on SYNCASYNCNET */
    logic wr_release_n;
    logic rd_release_n;

    logic wr_far_n;
    logic rd_far_n;

    assign wr_far_n = rd_rst_n & (READ_LAST | rd_run_n);
    assign rd_far_n = wr_rst_n & (!READ_LAST | wr_run_n);
    assign wr_release_n = wr_rst_n & (WR_FAR_SYNC | wr_far_n);
    assign rd_release_n = rd_rst_n & (RD_FAR_SYNC | rd_far_n);

    reset_sync u_wr_reset (.clk(wr_clk), .async_rst_n(wr_release_n), .sync_rst_n(wr_run_n));
    reset_sync u_rd_reset (.clk(rd_clk), .async_rst_n(rd_release_n), .sync_rst_n(rd_run_n));

    // A side that takes the far reset synchronously keeps only its own reset asynchronous. It is
    // held on its own clock edges while the far reset, seen through two flip-flops, or its stop
    // request lasts, so that the logic it feeds never sees it change between edges. A side that is
    // read must get its stop request within a cycle of the far reset, before the far pointer's
    // jump to zero can pass the pointer synchronizer. The synchronizers themselves are not held,
    // since they settle while the side is held.
    // the far side's own reset flop is synchronized, which is low whenever the far condition is
    logic wr_far_running;
    logic rd_far_running;

    if (WR_FAR_SYNC) begin : g_wr_far
        sync_bits u_far (.clk(wr_clk), .rst_n(wr_run_n), .d(READ_LAST ? rd_rst_n : rd_run_n), .q(wr_far_running));
    end else begin : g_wr_near
        assign wr_far_running = 1'b1;
    end

    if (RD_FAR_SYNC) begin : g_rd_far
        sync_bits u_far (.clk(rd_clk), .rst_n(rd_run_n), .d(READ_LAST ? wr_run_n : wr_rst_n), .q(rd_far_running));
    end else begin : g_rd_near
        assign rd_far_running = 1'b1;
    end

    assign wr_held = !wr_far_running || wr_stop;
    assign rd_held = !rd_far_running || rd_stop;

    function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] value);
        return value ^ (value >> 1);
    endfunction

    // every bit is its own parity, so no bit waits for the one above it
    function automatic logic [ADDR_WIDTH:0] from_gray(input logic [ADDR_WIDTH:0] gray);
        logic [ADDR_WIDTH:0] value;
        for (int i = 0; i <= ADDR_WIDTH; i++) value[i] = ^(gray >> i);
        return value;
    endfunction

    logic [WIDTH-1:0] memory [DEPTH];

    // Each pointer compare is kept as one flag per pair of bits, so that a
    // full or empty flag is two levels of logic after those flags.
    localparam int PAIRS = (ADDR_WIDTH + 2) / 2;

    function automatic logic [PAIRS-1:0] pairs_equal(input logic [ADDR_WIDTH:0] a, input logic [ADDR_WIDTH:0] b);
        logic [2*PAIRS-1:0] wide_a;
        logic [2*PAIRS-1:0] wide_b;
        logic [PAIRS-1:0]   result;
        wide_a = (2 * PAIRS)'(a);
        wide_b = (2 * PAIRS)'(b);
        for (int i = 0; i < PAIRS; i++) result[i] = wide_a[2*i +: 2] == wide_b[2*i +: 2];
        return result;
    endfunction

    logic [ADDR_WIDTH:0] wr_gray;
    logic [ADDR_WIDTH:0] rd_gray;

    // write side
    // The full flag is registered. It compares the pointer after this cycle's
    // write with the read pointer synchronized one cycle earlier, so it is
    // exact or late to clear by one cycle, never late to set.
    logic [ADDR_WIDTH:0] wr_pointer;
    logic [ADDR_WIDTH:0] wr_pointer_next;
    logic [ADDR_WIDTH:0] wr_gray_next;
    (* keep *) logic [PAIRS-1:0] wr_full_now;
    (* keep *) logic [PAIRS-1:0] wr_full_after;
    logic [ADDR_WIDTH:0] wr_rd_gray;
    logic [ADDR_WIDTH:0] wr_rd_gray_full;
    logic [ADDR_WIDTH:0] wr_rd_pointer;
    logic                wr_full_flag;
    logic                wr_accept;

    assign wr_accept = wr_en && wr_run_n && !wr_held && !wr_full_flag;

    always_ff @(posedge wr_clk) begin
        if (wr_accept) memory[wr_pointer[ADDR_WIDTH-1:0]] <= wr_data;
    end

    always_ff @(posedge wr_clk or negedge wr_run_n) begin
        if (!wr_run_n) begin
            wr_pointer      <= '0;
            wr_pointer_next <= (ADDR_WIDTH + 1)'(1);
            wr_gray         <= '0;
            wr_gray_next    <= to_gray((ADDR_WIDTH + 1)'(1));
        end else if (wr_held) begin
            wr_pointer      <= '0;
            wr_pointer_next <= (ADDR_WIDTH + 1)'(1);
            wr_gray         <= '0;
            wr_gray_next    <= to_gray((ADDR_WIDTH + 1)'(1));
        end else if (wr_accept) begin
            wr_pointer      <= wr_pointer_next;
            wr_pointer_next <= wr_pointer_next + 1'b1;
            wr_gray         <= wr_gray_next;
            wr_gray_next    <= to_gray(wr_pointer_next + 1'b1);
        end
    end

    sync_bits #(.WIDTH(ADDR_WIDTH + 1)) u_rd_to_wr (
        .clk(wr_clk), .rst_n(wr_run_n), .d(rd_gray), .q(wr_rd_gray));

    // full when the pointers differ in their top two Gray bits only
    assign wr_rd_gray_full = {~wr_rd_gray[ADDR_WIDTH:ADDR_WIDTH-1], wr_rd_gray[ADDR_WIDTH-2:0]};
    assign wr_full_now     = pairs_equal(wr_gray, wr_rd_gray_full);
    assign wr_full_after   = pairs_equal(wr_gray_next, wr_rd_gray_full);

    always_ff @(posedge wr_clk or negedge wr_run_n) begin
        if (!wr_run_n) begin
            wr_full_flag  <= 1'b0;
            wr_rd_pointer <= '0;
        end else if (wr_held) begin
            wr_full_flag  <= 1'b0;
            wr_rd_pointer <= '0;
        end else begin
            wr_full_flag  <= wr_accept ? &wr_full_after : &wr_full_now;
            wr_rd_pointer <= from_gray(wr_rd_gray);
        end
    end

    assign wr_full     = !wr_run_n || wr_held || wr_full_flag;
    assign wr_level    = wr_pointer - wr_rd_pointer;
    assign wr_overflow = wr_run_n && !wr_held && wr_en && wr_full_flag;

    // read side
    // The empty flag is registered in the same way.
    logic [ADDR_WIDTH:0] rd_pointer;
    logic [ADDR_WIDTH:0] rd_pointer_next;
    logic [ADDR_WIDTH:0] rd_gray_next;
    (* keep *) logic [PAIRS-1:0] rd_empty_now;
    (* keep *) logic [PAIRS-1:0] rd_empty_after;
    logic [ADDR_WIDTH:0] rd_wr_gray;
    logic [ADDR_WIDTH:0] rd_wr_pointer;
    logic                rd_empty_flag;
    logic                rd_accept;

    // The read logic takes a copy of rd_run_n that rises a cycle after it, so that the
    // synchronizer drives reset pins only and no logic waits for its route, wherever the placer
    // puts it. In the cycle after the release the empty flag is still set, so reads and the empty
    // output are those of rd_run_n itself (asserted below).
    logic rd_open;

    always_ff @(posedge rd_clk or negedge rd_run_n) begin
        if (!rd_run_n) rd_open <= 1'b0;
        else rd_open <= !rd_held;
    end

    assign rd_accept = rd_en && rd_open && !rd_held && !rd_empty_flag;

    always_ff @(posedge rd_clk) begin
        if (rd_accept) rd_data <= memory[rd_pointer[ADDR_WIDTH-1:0]];
    end

    always_ff @(posedge rd_clk or negedge rd_run_n) begin
        if (!rd_run_n) begin
            rd_pointer      <= '0;
            rd_pointer_next <= (ADDR_WIDTH + 1)'(1);
            rd_gray         <= '0;
            rd_gray_next    <= to_gray((ADDR_WIDTH + 1)'(1));
            rd_valid        <= 1'b0;
        end else if (rd_held) begin
            rd_pointer      <= '0;
            rd_pointer_next <= (ADDR_WIDTH + 1)'(1);
            rd_gray         <= '0;
            rd_gray_next    <= to_gray((ADDR_WIDTH + 1)'(1));
            rd_valid        <= 1'b0;
        end else begin
            rd_valid <= rd_accept;
            if (rd_accept) begin
                rd_pointer      <= rd_pointer_next;
                rd_pointer_next <= rd_pointer_next + 1'b1;
                rd_gray         <= rd_gray_next;
                rd_gray_next    <= to_gray(rd_pointer_next + 1'b1);
            end
        end
    end

    sync_bits #(.WIDTH(ADDR_WIDTH + 1)) u_wr_to_rd (
        .clk(rd_clk), .rst_n(rd_run_n), .d(wr_gray), .q(rd_wr_gray));

    assign rd_empty_now   = pairs_equal(rd_gray, rd_wr_gray);
    assign rd_empty_after = pairs_equal(rd_gray_next, rd_wr_gray);

    always_ff @(posedge rd_clk or negedge rd_run_n) begin
        if (!rd_run_n) begin
            rd_empty_flag <= 1'b1;
            rd_wr_pointer <= '0;
        end else if (rd_held) begin
            rd_empty_flag <= 1'b1;
            rd_wr_pointer <= '0;
        end else begin
            rd_empty_flag <= rd_accept ? &rd_empty_after : &rd_empty_now;
            rd_wr_pointer <= from_gray(rd_wr_gray);
        end
    end

    assign rd_empty = !rd_open || rd_held || rd_empty_flag;
    assign rd_level = rd_wr_pointer - rd_pointer;

`ifndef SYNTHESIS
    // checked between edges, where a reset that falls with an edge has settled
    always @(negedge rd_clk) begin
        assert (rd_open == rd_run_n || rd_empty_flag)
            else $error("async_fifo: read copy of the reset differs while the FIFO can be read");
    end
`endif

endmodule
