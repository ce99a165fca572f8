`timescale 1ps/1ps

module tb_mdio;

    localparam int DIVIDE = 24;
    localparam int FRAME_CYCLES = 130 * DIVIDE;
    localparam int RECOVERY_CYCLES = 64 * DIVIDE;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic        write = 1'b0;
    logic [4:0]  phy_address = '0;
    logic [4:0]  reg_address = '0;
    logic [15:0] write_data = '0;
    logic        busy;
    logic [15:0] read_data;
    logic        read_error;
    logic        mdc;
    logic        mdio_out;
    logic        mdio_oe;
    wire         mdio;

    always #4444 clk = !clk;

    mdio_master #(.DIVIDE(DIVIDE)) dut (
        .clk, .rst_n, .start, .write, .phy_address, .reg_address, .write_data,
        .busy, .read_data, .read_error,
        .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio));

    // board net
    pullup (mdio);
    assign mdio = mdio_oe ? mdio_out : 1'bz;

    tb_mdio_phy #(.PHY_ADDRESS(5'd1)) phy_near (.mdc, .mdio);
    tb_mdio_phy #(.PHY_ADDRESS(5'd19)) phy_far (.mdc, .mdio);

    int passed = 0;
    int failed = 0;

    function automatic void check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("%t FAIL %s", $time, what);
        end
    endfunction

    // bus and clock monitors
    int  contention = 0;
    int  idle_errors = 0;
    int  mdc_high = 0;
    int  mdc_low = 0;
    int  mdc_bad_half = 0;
    int  mdc_halves = 0;

    always @(posedge clk) begin
        if (mdio_oe && (phy_near.drive_enable || phy_far.drive_enable)) contention++;
        if (!busy && (mdc || mdio_oe)) idle_errors++;
        if (!busy) mdc_low = 0;
        if (mdc) begin
            mdc_high++;
            if (mdc_low != 0 && mdc_low != DIVIDE) mdc_bad_half++;
            mdc_low = 0;
        end else begin
            if (mdc_high != 0) begin
                mdc_halves++;
                if (mdc_high != DIVIDE) mdc_bad_half++;
            end
            mdc_high = 0;
            if (busy) mdc_low++;
        end
    end

    // one transaction from a start pulse to the fall of busy
    task automatic transfer(input bit is_write, input logic [4:0] phy, input logic [4:0] register_index,
                            input logic [15:0] data, output int cycles);
        @(negedge clk);
        start = 1'b1;
        write = is_write;
        phy_address = phy;
        reg_address = register_index;
        write_data = data;
        @(negedge clk);
        start = 1'b0;
        write = 1'b0;
        phy_address = '0;
        reg_address = '0;
        write_data = '0;
        cycles = 0;
        while (busy) begin
            @(negedge clk);
            cycles++;
        end
    endtask

    task automatic mdio_write(input logic [4:0] phy, input logic [4:0] register_index, input logic [15:0] data,
                              input int expect_cycles);
        int cycles;
        transfer(1'b1, phy, register_index, data, cycles);
        check(cycles == expect_cycles, $sformatf("write lasted %0d cycles, not %0d", cycles, expect_cycles));
    endtask

    task automatic mdio_read(input logic [4:0] phy, input logic [4:0] register_index, input logic [15:0] expect_data,
                             input bit expect_error, input int expect_cycles);
        int cycles;
        transfer(1'b0, phy, register_index, 16'h0, cycles);
        check(cycles == expect_cycles, $sformatf("read lasted %0d cycles, not %0d", cycles, expect_cycles));
        check(read_data == expect_data, $sformatf("phy %0d register %0d read 0x%04h, not 0x%04h",
                                             phy, register_index, read_data, expect_data));
        check(read_error == expect_error, $sformatf("phy %0d register %0d read_error %0b", phy, register_index, read_error));
    endtask

    task automatic reset_for(input int cycles_low);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (cycles_low) @(negedge clk);
        rst_n = 1'b1;
    endtask

    initial begin
        string       fault;
        logic [15:0] shadow_near [32];
        logic [15:0] shadow_far [32];
        int          cycles;
        int          writes_before;
        int          delays [5];

        delays = '{0, 1, 150, 299, 300};
        if ($value$plusargs("fault=%s", fault)) begin
            $display("fault injected: %s", fault);
            if (fault == "turnaround") phy_near.answer_turnaround = 1'b0;
            else if (fault == "late") phy_near.read_delay_ns = 420;
            else $fatal(1, "unknown fault %s", fault);
        end
        repeat (5) @(negedge clk);
        for (int r = 0; r < 32; r++) begin
            shadow_near[r] = phy_near.registers[r];
            shadow_far[r] = phy_far.registers[r];
        end
        check(mdc == 1'b0 && mdio_oe == 1'b0 && busy == 1'b0, "pins idle in reset");

        // access in the first cycle after reset, with the recovery clocks
        rst_n = 1'b1;
        mdio_write(5'd1, 5'd4, 16'h1234, FRAME_CYCLES + RECOVERY_CYCLES);
        shadow_near[4] = 16'h1234;
        check(phy_near.registers[4] == 16'h1234, "first write after reset");
        mdio_read(5'd1, 5'd4, 16'h1234, 1'b0, FRAME_CYCLES);
        mdio_read(5'd1, 5'd2, shadow_near[2], 1'b0, FRAME_CYCLES);
        mdio_read(5'd19, 5'd31, shadow_far[31], 1'b0, FRAME_CYCLES);

        // read delay across the standard's range
        foreach (delays[i]) begin
            int delay_ns;
            delay_ns = delays[i];
            phy_near.read_delay_ns = delay_ns;
            phy_far.read_delay_ns = delay_ns;
            mdio_write(5'd1, 5'd9, 16'(16'hA5C3 ^ delay_ns), FRAME_CYCLES);
            shadow_near[9] = 16'(16'hA5C3 ^ delay_ns);
            mdio_read(5'd1, 5'd9, shadow_near[9], 1'b0, FRAME_CYCLES);
            mdio_write(5'd19, 5'd0, 16'(16'h0F0F + delay_ns), FRAME_CYCLES);
            shadow_far[0] = 16'(16'h0F0F + delay_ns);
            mdio_read(5'd19, 5'd0, shadow_far[0], 1'b0, FRAME_CYCLES);
        end
        if (fault == "late") phy_near.read_delay_ns = 420;

        // random traffic on both phys
        for (int n = 0; n < 40; n++) begin
            logic [4:0]  phy;
            logic [4:0]  register_index;
            logic [15:0] data;
            phy = ($urandom_range(1) == 0) ? 5'd1 : 5'd19;
            register_index = 5'($urandom_range(31));
            data = 16'($urandom);
            if (fault != "late") begin
                phy_near.read_delay_ns = $urandom_range(300);
                phy_far.read_delay_ns = $urandom_range(300);
            end
            if ($urandom_range(1) == 0) begin
                mdio_write(phy, register_index, data, FRAME_CYCLES);
                if (phy == 5'd1) shadow_near[register_index] = data;
                else shadow_far[register_index] = data;
            end else begin
                mdio_read(phy, register_index, (phy == 5'd1) ? shadow_near[register_index] : shadow_far[register_index],
                          1'b0, FRAME_CYCLES);
            end
        end
        for (int r = 0; r < 32; r++) begin
            check(phy_near.registers[r] == shadow_near[r], $sformatf("phy 1 register %0d after traffic", r));
            check(phy_far.registers[r] == shadow_far[r], $sformatf("phy 19 register %0d after traffic", r));
        end

        // nobody at the address
        mdio_read(5'd7, 5'd1, 16'hFFFF, 1'b1, FRAME_CYCLES);
        writes_before = phy_near.frames_written + phy_far.frames_written;
        mdio_write(5'd7, 5'd1, 16'h0000, FRAME_CYCLES);
        check(phy_near.frames_written + phy_far.frames_written == writes_before, "write to an absent phy taken");
        mdio_read(5'd1, 5'd1, shadow_near[1], 1'b0, FRAME_CYCLES);

        // a start while busy is ignored, one in the first idle cycle is not
        phy_near.read_delay_ns = 50;
        writes_before = phy_near.frames_written;
        fork
            transfer(1'b0, 5'd1, 5'd4, 16'h0, cycles);
            begin
                repeat (3) @(negedge clk);
                start = 1'b1; write = 1'b1; phy_address = 5'd1; reg_address = 5'd4; write_data = 16'hDEAD;
                @(negedge clk);
                start = 1'b0; write = 1'b0; phy_address = '0; reg_address = '0; write_data = '0;
                repeat (FRAME_CYCLES - 3) @(negedge clk);
                check(busy, "still busy in the last cycle of the frame");
                start = 1'b1; write = 1'b1; phy_address = 5'd1; reg_address = 5'd4; write_data = 16'hBEEF;
                @(negedge clk);
                start = 1'b0; write = 1'b0; phy_address = '0; reg_address = '0; write_data = '0;
            end
        join
        check(cycles == FRAME_CYCLES, $sformatf("read with starts while busy lasted %0d cycles", cycles));
        check(read_data == shadow_near[4] && !read_error, "read with starts while busy");
        check(phy_near.frames_written == writes_before && phy_near.registers[4] == shadow_near[4],
              "start while busy changed a register");
        transfer(1'b0, 5'd1, 5'd1, 16'h0, cycles);
        check(cycles == FRAME_CYCLES && read_data == shadow_near[1], "read after starts while busy");

        // back to back, start in the first cycle that busy is low
        @(negedge clk);
        start = 1'b1; write = 1'b1; phy_address = 5'd19; reg_address = 5'd12; write_data = 16'h5555;
        @(negedge clk);
        start = 1'b0;
        while (busy) @(negedge clk);
        start = 1'b1; write = 1'b0; phy_address = 5'd19; reg_address = 5'd12;
        @(negedge clk);
        start = 1'b0;
        check(busy, "start in the first idle cycle taken");
        while (busy) @(negedge clk);
        check(read_data == 16'h5555 && !read_error, "back-to-back write and read");
        shadow_far[12] = 16'h5555;

        // reset in the data bits of a write, then an access in the first cycle after it
        fork
            transfer(1'b1, 5'd1, 5'd5, 16'h0000, cycles);
            begin
                repeat (54 * 2 * DIVIDE + 11) @(negedge clk);
                rst_n = 1'b0;
            end
        join
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        // the recovery clocks finish the cut write with ones, D15 to D10 were in
        mdio_read(5'd1, 5'd5, 16'h03FF, 1'b0, FRAME_CYCLES + RECOVERY_CYCLES);
        check(phy_near.registers[5] == 16'h03FF, $sformatf("cut write left 0x%04h", phy_near.registers[5]));
        shadow_near[5] = 16'h03FF;

        // reset while the phy drives read data
        phy_near.read_delay_ns = 300;
        fork
            transfer(1'b0, 5'd1, 5'd9, 16'h0, cycles);
            begin
                repeat (50 * 2 * DIVIDE + 11) @(negedge clk);
                rst_n = 1'b0;
            end
        join
        @(negedge clk);
        rst_n = 1'b1;
        check(phy_near.drive_enable && !mdio_oe, "phy still drives after the cut read");
        mdio_write(5'd1, 5'd9, 16'h7E57, FRAME_CYCLES + RECOVERY_CYCLES);
        shadow_near[9] = 16'h7E57;
        mdio_read(5'd1, 5'd9, 16'h7E57, 1'b0, FRAME_CYCLES);
        phy_near.read_delay_ns = 0;
        mdio_read(5'd19, 5'd12, shadow_far[12], 1'b0, FRAME_CYCLES);

        // whole run
        check(contention == 0, $sformatf("%0d cycles of bus contention", contention));
        check(idle_errors == 0, $sformatf("%0d cycles with mdc or mdio driven while idle", idle_errors));
        check(mdc_bad_half == 0 && mdc_halves > 1000, $sformatf("%0d mdc halves off %0d cycles", mdc_bad_half, DIVIDE));
        check(phy_near.malformed == 0 && phy_far.malformed == 0,
              $sformatf("malformed frames %0d and %0d", phy_near.malformed, phy_far.malformed));
        check(phy_near.timing_errors == 0 && phy_far.timing_errors == 0,
              $sformatf("timing errors %0d and %0d", phy_near.timing_errors, phy_far.timing_errors));
        check(phy_far.frames_read > 10 && phy_near.frames_read > 10, "both phys answered");

        $display("tb_mdio: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #50ms;
        $display("tb_mdio: time-out");
        $display("tb_mdio: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
