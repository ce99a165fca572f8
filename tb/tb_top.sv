`timescale 1ps/1ps

module tb_top;

    import tb_pkg::*;
    import "DPI-C" function int tb_assertion_errors();
    import "DPI-C" function void tb_set_result(input int failures);

    // run settings and plan
    real ref_ppm = 0.0;
    int  tail_slots = 4;
    int  slot_limit = 0;
    real end_ps;
    string plan;

    initial begin
        int pair;
        int carrier;
        int slot;
        int symbol;
        real duration;
        string text;

        if (!$value$plusargs("vectors=%s", vectors))
            fail("no +vectors=<case folder>");
        if (!$value$plusargs("plan=%s", plan))
            plan = {vectors, "/plan.txt"};
        loopback = $test$plusargs("loopback");
        void'($value$plusargs("ref_ppm=%f", ref_ppm));
        void'($value$plusargs("train_slots=%d", train_slots));
        void'($value$plusargs("lead_slots=%d", lead_slots));
        void'($value$plusargs("tail_slots=%d", tail_slots));
        load_plan(plan);

        // faults added on the command line, with the model's relock window
        if ($value$plusargs("clock_cut=%s", text)) begin
            void'($sscanf(text, "%d,%d,%d,%f", pair, slot, symbol, duration));
            clock_cut_pair = pair;
            clock_cut_slot = slot;
            clock_cut_symbol = symbol;
            clock_cut_us = duration;
            for (int c = 2 * pair; c < 2 * pair + 2; c++)
                windows.push_back('{carrier: c, first: slot_number(slot),
                                    last: slot_number(int'($ceil((slot * 125.0 + symbol * 125.0 / 14 + duration) / 125.0)) + 10),
                                    must_drop: slot_number(slot)});
        end
        if ($value$plusargs("lane_slip=%s", text)) begin
            void'($sscanf(text, "%d,%d", carrier, slot));
            lane_slip_carrier = carrier;
            lane_slip_slot = slot;
            windows.push_back('{carrier: carrier, first: slot_number(slot), last: slot_number(slot + 10),
                                must_drop: slot_number(slot)});
        end

        if ($value$plusargs("garble=%s", text)) begin
            int count;

            void'($sscanf(text, "%d,%d,%d,%d", carrier, slot, symbol, count));
            garble_carrier = carrier;
            garble_slot = slot;
            garble_symbol = symbol;
            garble_symbols = count;
            windows.push_back('{carrier: carrier, first: slot_number(slot),
                                last: slot_number(slot + ((count > 1) ? 10 : 0)), must_drop: slot_number(slot)});
        end

        if ($value$plusargs("slots=%d", slot_limit) && slot_limit < slots)
            slots = slot_limit;
        if (slots <= 0)
            fail("plan has no slots");
        if (!loopback)
            load_expected();
        text = loopback ? ", loop-through" : "";
        $display("tb_top: case %s, %0d slots from %0d, pairs at %0.1f and %0.1f ppm%s", vectors, slots,
                 first_slot, pair_ppm[0], pair_ppm[1], text);
    end

    // board oscillator and reset
    logic ref_clk = 1'b0;
    logic reset_n;

    initial begin
        real half_ps;

        #1;
        half_ps = 20_000.0 / (1.0 + 1.0e-6 * ref_ppm);
        forever begin
            #(half_ps);
            ref_clk = ~ref_clk;
        end
    end

    logic power_on = 1'b0;

    initial begin
        #(1_000_000);
        power_on = 1'b1;
    end

    assign reset_n = power_on && !pin_reset;

    // device
    wire        phy_reset_n;
    wire  [3:0] led;
    wire  [1:0] fh_clk;
    wire [15:0] fh_data;
    wire  [1:0] dl_clk;
    wire [15:0] dl_data;
    wire        rgmii_rxc;
    wire        rgmii_rx_ctl;
    wire  [3:0] rgmii_rxd;
    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire  [3:0] rgmii_txd;
    wire        mdc;
    wire        mdio;

    pullup (mdio);

    pusch_top dut (
        .ref_clk, .reset_n, .phy_reset_n, .phy_int_n(1'b1), .led,
        .fh_clk, .fh_data, .dl_clk, .dl_data,
        .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
        .mdc, .mdio
    );

    // radio unit, decoder card and PHY
    for (genvar p = 0; p < 2; p++) begin : g_pair
        tb_fh_source #(.PAIR(p)) source (.fh_clk(fh_clk[p]), .fh_data(fh_data[8 * p +: 8]));
    end

    for (genvar c = 0; c < 4; c++) begin : g_carrier
        tb_dl_sink #(.CARRIER(c)) sink (.dl_clk(dl_clk[c / 2]), .dl_data(dl_data[4 * c +: 4]));
    end

    tb_rgmii_phy phy (
        .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
        .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd)
    );

    tb_mdio_phy mdio_phy (.mdc, .mdio);

    tb_scenario scenario ();

    // MDIO frames and MDC periods at the pins
    always @(posedge mdc) begin
        logic sample;

        sample = (mdio !== 1'b0);
        if (mdc_last_rise_ps >= 0.0 && $realtime - mdc_last_rise_ps < 1.0e6) begin
            if ($realtime - mdc_last_rise_ps < mdc_shortest_ps)
                mdc_shortest_ps = $realtime - mdc_last_rise_ps;
        end
        mdc_last_rise_ps = $realtime;
        mdc_edges++;
        if (mdio_bits < 0) begin
            if (sample) begin
                mdio_ones++;
            end else begin
                if (mdio_ones >= 32) begin
                    mdio_bits = 1;
                    mdio_word = 32'h0;
                end
                mdio_ones = 0;
            end
        end else begin
            mdio_word = {mdio_word[30:0], sample};
            mdio_bits++;
            if (mdio_bits == 32) begin
                mdio_frames.push_back(mdio_word);
                mdio_bits = -1;
            end
        end
    end

    // The slot ring's descriptor intake holds desc_ready low while its carrier is
    // in reset, and no descriptor word is handed over on the way to it.
`ifndef NETLIST
    for (genvar c = 0; c < 4; c++) begin : g_descriptor_guard
        always @(posedge dut.core_clk)
            if (!dut.g_carrier[c].carrier_rst_n) begin
                guard_cycles[GUARD_DESCRIPTOR]++;
                if (dut.g_carrier[c].ring_desc_ready)
                    guard_fail(GUARD_DESCRIPTOR, $sformatf("carrier %0d ring desc_ready high in reset", c));
                if (dut.desc_valid[c] && dut.desc_ready[c])
                    guard_fail(GUARD_DESCRIPTOR, $sformatf("carrier %0d descriptor word taken in reset", c));
            end
    end
`endif

    // Each symbol that a reader hands to its framer, a drop frame as symbol 15, and the cycle in
    // which its last word enters the crossing FIFO. A frame that the builder drops writes no last
    // word, and the next hand-off replaces it.
`ifndef NETLIST
    initial framer_watched = 1'b1;

    for (genvar c = 0; c < 4; c++) begin : g_framer_watch
        int building = -1;

        always @(negedge dut.core_clk) begin
            if (dut.g_carrier[c].u_framer.u_fifo.wr_en && dut.g_carrier[c].u_framer.u_fifo.wr_data[32] &&
                building >= 0) begin
                frame_whole(c, building);
                building = -1;
            end
            if (dut.g_carrier[c].u_framer.eq_symbol_start || dut.g_carrier[c].u_framer.eq_drop) begin
                building = case_number(c, dut.g_carrier[c].u_framer.eq_slot) * 16 +
                           (dut.g_carrier[c].u_framer.eq_drop ? DROP_SYMBOL : dut.g_carrier[c].u_framer.eq_symbol);
                symbol_handoff(c, building);
            end
        end
    end
`endif

    // receive FIFO fill at each frame start, against the 526 bytes that the specification allows
    int rx_fill_worst = 0;

`ifndef NETLIST
    always @(negedge dut.u_host_port.host_rx_clk)
        if (dut.u_host_port.u_mac_rx.state == 1 && dut.u_host_port.rx_dv && dut.u_host_port.rx_data == 8'hd5 &&
            2048 - int'(dut.u_host_port.rx_fifo_free) > rx_fill_worst)
            rx_fill_worst = 2048 - int'(dut.u_host_port.rx_fifo_free);
`endif

    // led[1] shows every carrier locked
    always @(led[1])
        $display("tb_top: all carriers %s at %0.1f us", led[1] ? "locked" : "not locked", $realtime / 1.0e6);

    // progress and end of run
    initial begin
        real start_ps;

        // after the sources have opened their files
        #10;
        if (slots > 0) begin
            start_ps = g_pair[0].source.start_ps;
            frames_start_ps = start_ps + train_slots * SLOT_PS;
            end_ps = start_ps + (train_slots + lead_slots + slots + tail_slots) * SLOT_PS;
            while ($realtime < end_ps) begin
                #(SLOT_PS);
                $display("tb_top: %0.0f us, %0d frames, %0d passed, %0d failed", $realtime / 1.0e6,
                         frames_seen, passed, failed);
                $fflush;
            end

            // overflow counters read over the host link
            if (!loopback) begin
                phy.read_overflow_counters();
                #(20_000_000);
                scenario.loss_counters();
                if (phy.register_answers == 0)
                    fail("no answer to the register read");
            end
        end
        finish_run();
    end

    bit finished = 0;

    task automatic finish_run();
        int assertion_errors;

        if (loopback) begin
            foreach (sent_fh[c])
                foreach (sent_fh[c][key])
                    if (!seen_dl[c].exists(key) && !drop_allowed(c, key / 16))
                        fail($sformatf("carrier %0d looped frame of slot %0d symbol %0d missing", c, key / 16, key % 16));
            if (phy.looped.size() != phy.frames_sent)
                fail($sformatf("%0d of %0d host frames looped back", phy.looped.size(), phy.frames_sent));
            else
                pass();
        end else begin
            final_checks(slots);
        end
        if (frames_seen == 0)
            fail("no decoder-link frame seen");
        $display("tb_top: port guards, %0d fifo, %0d mac and %0d descriptor port cycles in reset, %0d transfers taken",
                 guard_cycles[GUARD_FIFO], guard_cycles[GUARD_MAC], guard_cycles[GUARD_DESCRIPTOR],
                 guard_failures[GUARD_FIFO] + guard_failures[GUARD_MAC] + guard_failures[GUARD_DESCRIPTOR]);
        assertion_errors = tb_assertion_errors();
        if (assertion_errors > 0)
            $display("tb_top: FAIL %0d assertion failures in the design", assertion_errors);
        $display("tb_top: %0d frames, %0d ignored, %0d allowed drops, %0d reports ignored, %0d host frames sent",
                 frames_seen, dl_ignored, dl_allowed_drops, reports_ignored, phy.frames_sent);
        $display("tb_top: %0d decoder-link frames equal to the model from the sync word to the CRC, %0d with NOISE_DEFAULT used, %0d distinct noise words",
                 dl_equal, dl_default_used, dl_noise_words.num());
        $display("tb_top: receive FIFO held at most %0d bytes at a frame start", rx_fill_worst);
        finished = 1;
        tb_set_result(failed + assertion_errors);
        $display("tb_top: %0d passed, %0d failed", passed, failed + assertion_errors);
    endtask

    // a run stopped early with +stop_us, to time the testbench, fails
    initial begin
        real stop_us;

        if ($value$plusargs("stop_us=%f", stop_us)) begin
            #(stop_us * 1.0e6);
            $finish;
        end
    end

    // the harness ends the run once the result is set
    final
        if (!finished) begin
            $display("tb_top: ended before the end of the run");
            tb_set_result(failed + 1);
            $display("tb_top: %0d passed, %0d failed", passed, failed + 1);
        end

endmodule

// No port takes a transfer while the logic behind it is in reset. Each check
// counts the port cycles it saw in reset, so that a run shows it was exercised.
// A side that takes the far reset synchronously is in reset while it is held,
// and it must be held within four of its own cycles of the far reset.
module tb_fifo_guard (
    input logic wr_clk,
    input logic wr_rst_n,
    input logic wr_far_sync,
    input logic wr_held,
    input logic wr_en,
    input logic wr_full,
    input logic rd_clk,
    input logic rd_rst_n,
    input logic rd_far_sync,
    input logic rd_held,
    input logic rd_en,
    input logic rd_empty
);

    import tb_pkg::*;

    int wr_far_cycles = 0;
    int rd_far_cycles = 0;

    always @(posedge wr_clk) begin
        wr_far_cycles <= rd_rst_n ? 0 : wr_far_cycles + 1;
        if (wr_far_sync && wr_rst_n && wr_far_cycles >= 4 && !wr_held)
            guard_fail(GUARD_FIFO, $sformatf("%m write side not held four cycles into the read reset"));
        if (!wr_rst_n || (wr_far_sync ? wr_held : !rd_rst_n)) begin
            guard_cycles[GUARD_FIFO]++;
            if (wr_en && !wr_full)
                guard_fail(GUARD_FIFO, $sformatf("%m write accepted in reset"));
        end
    end

    always @(posedge rd_clk) begin
        rd_far_cycles <= wr_rst_n ? 0 : rd_far_cycles + 1;
        if (rd_far_sync && rd_rst_n && rd_far_cycles >= 4 && !rd_held)
            guard_fail(GUARD_FIFO, $sformatf("%m read side not held four cycles into the write reset"));
        if (!rd_rst_n || (rd_far_sync ? rd_held : !wr_rst_n)) begin
            guard_cycles[GUARD_FIFO]++;
            if (rd_en && !rd_empty)
                guard_fail(GUARD_FIFO, $sformatf("%m read accepted in reset"));
        end
    end

endmodule

module tb_frame_fifo_guard (
    input logic wr_clk,
    input logic wr_rst_n,
    input logic wr_far_sync,
    input logic wr_en,
    input logic wr_resetting,
    input logic rd_clk,
    input logic rd_rst_n,
    input logic rd_far_sync,
    input logic rd_en,
    input logic rd_empty,
    input logic rd_resetting
);

    import tb_pkg::*;

    int wr_far_cycles = 0;
    int rd_far_cycles = 0;

    // the frame fifo drops writes while its write side is in reset, so only the
    // read side has a handshake to check
    always @(posedge wr_clk) begin
        wr_far_cycles <= rd_rst_n ? 0 : wr_far_cycles + 1;
        if (wr_far_sync && wr_rst_n && wr_far_cycles >= 4 && !wr_resetting)
            guard_fail(GUARD_FIFO, $sformatf("%m write side not held four cycles into the read reset"));
        if (!wr_rst_n || (wr_far_sync ? wr_resetting : !rd_rst_n)) begin
            guard_cycles[GUARD_FIFO]++;
            if (wr_en && !wr_resetting)
                guard_fail(GUARD_FIFO, $sformatf("%m write taken in reset"));
        end
    end

    always @(posedge rd_clk) begin
        rd_far_cycles <= wr_rst_n ? 0 : rd_far_cycles + 1;
        if (rd_far_sync && rd_rst_n && rd_far_cycles >= 4 && !rd_resetting)
            guard_fail(GUARD_FIFO, $sformatf("%m read side not held four cycles into the write reset"));
        if (!rd_rst_n || (rd_far_sync ? rd_resetting : !wr_rst_n)) begin
            guard_cycles[GUARD_FIFO]++;
            if (rd_en && !rd_empty)
                guard_fail(GUARD_FIFO, $sformatf("%m read accepted in reset"));
        end
    end

endmodule

module tb_mac_guard (
    input logic clk,
    input logic rst_n,
    input logic taken
);

    import tb_pkg::*;

    always @(posedge clk)
        if (!rst_n) begin
            guard_cycles[GUARD_MAC]++;
            if (taken)
                guard_fail(GUARD_MAC, $sformatf("%m moved a byte in reset"));
        end

endmodule

`ifndef NETLIST
bind async_fifo tb_fifo_guard guard (
    .wr_clk, .wr_rst_n, .wr_far_sync(WR_FAR_SYNC), .wr_held, .wr_en, .wr_full,
    .rd_clk, .rd_rst_n, .rd_far_sync(RD_FAR_SYNC), .rd_held, .rd_en, .rd_empty);
bind frame_fifo tb_frame_fifo_guard guard (
    .wr_clk, .wr_rst_n, .wr_far_sync(WR_FAR_SYNC), .wr_en, .wr_resetting,
    .rd_clk, .rd_rst_n, .rd_far_sync(RD_FAR_SYNC), .rd_en, .rd_empty, .rd_resetting);
bind mac_rx tb_mac_guard guard (.clk, .rst_n, .taken(fifo_wr_en));
bind mac_tx tb_mac_guard guard (.clk, .rst_n, .taken(tx_en || fifo_rd_en));
`endif
