`timescale 1ps/1ps

module tb_async_fifo;

    localparam int WR_PERIOD = 6667;
    localparam int RD_PERIOD = 8889;

    logic        wr_clk = 1'b0;
    logic        rd_clk = 1'b0;
    logic        wr_rst_n = 1'b0;
    logic        rd_rst_n = 1'b0;
    logic        wr_en = 1'b0;
    logic [35:0] wr_data;
    logic        wr_full;
    logic        wr_overflow;
    logic [9:0]  wr_level;
    logic        wr_stop = 1'b0;
    logic        wr_held;
    logic        rd_stop = 1'b0;
    logic        rd_held;
    logic        rd_en = 1'b0;
    logic [35:0] rd_data;
    logic        rd_valid;
    logic        rd_empty;
    logic [9:0]  rd_level;

    always #(WR_PERIOD / 2) wr_clk = ~wr_clk;
    always #(RD_PERIOD / 2) rd_clk = ~rd_clk;

    async_fifo #(.WIDTH(36), .ADDR_WIDTH(9)) dut (.*);

    int  errors = 0;
    bit  write_burst = 0;
    bit  read_stall = 0;
    bit  break_expected = 0;

    initial break_expected = $test$plusargs("break_expected");

    task automatic fail(input string what);
        errors++;
        $display("tb_async_fifo: FAIL %s at %0t ps", what, $time);
    endtask

    // writer: epoch in the top bits, sequence below, restarted by every reset
    logic [3:0]  write_epoch = '0;
    logic [31:0] write_sequence = '0;
    logic        write_running = 1'b0;
    int          first_cycle_writes = 0;
    int          overflows = 0;

    always @(posedge wr_clk) begin
        if (!dut.wr_run_n) begin
            if (write_running) begin
                $display("tb_async_fifo: write side in reset at %0t ps", $time);
                write_epoch <= write_epoch + 1'b1;
                write_sequence <= '0;
            end
            write_running <= 1'b0;
            wr_en <= 1'b1;
        end else begin
            if (!write_running && wr_en && !wr_full) first_cycle_writes++;
            write_running <= 1'b1;
            if (wr_en && !wr_full) write_sequence <= write_sequence + 1'b1;
            if (wr_overflow) overflows++;
            wr_en <= write_burst || ($urandom % 4 != 0);
        end
        if (!dut.wr_run_n && !wr_full) fail("write side reports not full in reset");
    end

    assign wr_data = {write_epoch, write_sequence};

    // reader: each entry follows the last one or opens a newer epoch at 0
    logic [35:0] last_read;
    bit          have_last = 0;
    int          reads = 0;
    int          max_level = 0;

    always @(posedge rd_clk) begin
        rd_en <= !read_stall && ($urandom % 3 != 0);
        if (rd_valid) begin
            logic [35:0] want_next;
            logic [35:0] got;
            got = rd_data;
            if (break_expected && reads == 100) got ^= 36'h1;
            want_next = {last_read[35:32], last_read[31:0] + 32'd1};
            if (have_last && got != want_next &&
                !(got[35:32] != last_read[35:32] && got[31:0] == 32'd0))
                fail($sformatf("read %h after %h", got, last_read));
            if (!have_last && got[31:0] != 32'd0) fail($sformatf("first read %h is not a sequence start", got));
            last_read = got;
            have_last = 1;
            reads++;
        end
        if (!dut.rd_run_n && !rd_empty) fail("read side reports data in reset");
        if (int'(rd_level) > max_level) max_level = int'(rd_level);
    end

    // sequence
    initial begin
        #(100_000);
        wr_rst_n = 1'b1;
        rd_rst_n = 1'b1;
        #(20_000_000);

        // fill to full, then drain
        read_stall = 1;
        write_burst = 1;
        #(10_000_000);
        if (!wr_full) fail("not full after a stalled reader");
        if (overflows == 0) fail("no overflow flagged for writes into a full FIFO");
        read_stall = 0;
        write_burst = 0;
        #(20_000_000);

        // write side reset alone, mid-traffic
        #(1_234);
        wr_rst_n = 1'b0;
        #(200_000);
        wr_rst_n = 1'b1;
        #(20_000_000);

        // read side reset alone, mid-traffic with a full FIFO
        read_stall = 1;
        #(8_000_000);
        #(777);
        rd_rst_n = 1'b0;
        read_stall = 0;
        #(200_000);
        rd_rst_n = 1'b1;
        #(20_000_000);

        if (max_level > 512) fail($sformatf("level %0d above the depth", max_level));
        if (first_cycle_writes < 3) fail($sformatf("only %0d writes in the first cycle after a reset", first_cycle_writes));
        if (reads < 5000) fail($sformatf("only %0d reads", reads));
        $display("tb_async_fifo: %0d reads, %0d epochs, %0d first-cycle writes, peak level %0d",
                 reads, write_epoch + 1, first_cycle_writes, max_level);
        if (errors != 0) begin
            $display("tb_async_fifo: FAIL with %0d errors", errors);
            $fatal(1);
        end
        $display("tb_async_fifo: PASS");
        $finish;
    end

endmodule
