`timescale 1ps/1ps

// Each event starts at a fronthaul slot and symbol of pair 0. Its register write
// then travels over RGMII like any host frame, so it lands about a microsecond later.
module tb_scenario;

    import tb_pkg::*;

    real tx_reset_delay_us = 3.0;

    // "name,a,b,..." from the command line
    function automatic string head(input string text);
        for (int i = 0; i < text.len(); i++)
            if (text[i] == ",")
                return text.substr(0, i - 1);
        return text;
    endfunction

    function automatic string tail(input string text);
        for (int i = 0; i < text.len(); i++)
            if (text[i] == ",")
                return text.substr(i + 1, text.len() - 1);
        return "";
    endfunction

    initial begin
        string text;
        int    a;
        int    b;
        int    c;
        int    d;
        real   r;

        void'($value$plusargs("tx_reset_delay_us=%f", tx_reset_delay_us));
        wait (slots > 0);
        if ($value$plusargs("reset=%s", text)) begin
            void'($sscanf(tail(text), "%d,%d", a, b));
            add_event(head(text), a, b, 0, 0.0);
        end
        if ($value$plusargs("link_loss=%s", text)) begin
            void'($sscanf(text, "%d,%d,%f", a, b, r));
            add_event("link_loss", a, b, 0, r);
        end
        if ($value$plusargs("stall=%s", text)) begin
            void'($sscanf(text, "%d,%d,%d,%d", a, b, c, d));
            add_stall(a, b, c, d);
        end

        // events run one after the other, in plan order
        for (int i = 0; i < event_kind.size(); i++) begin
            run_event(i);
            events_done++;
        end
    end

    task automatic run_event(input int e);
        int slot;
        int symbol;

        slot = event_slot[e];
        symbol = event_symbol[e];
        wait (fh_index > slot || (fh_index == slot && fh_symbol >= symbol));
        case (event_kind[e])
            EVENT_CORE_RESET: core_reset(slot, symbol, "control", 0.0);
            EVENT_CORE_PIN: core_reset(slot, symbol, "pin", event_duration_us[e]);
            EVENT_CORE_PLL: core_reset(slot, symbol, "pll", event_duration_us[e]);
            EVENT_RX0_RESET: rx_reset(0, slot, symbol);
            EVENT_RX1_RESET: rx_reset(1, slot, symbol);
            EVENT_RX0_ACCESS: arm(DOMAIN_RX0);
            EVENT_RX1_ACCESS: arm(DOMAIN_RX1);
            EVENT_TX_RESET: tx_reset(slot, symbol, 1'b0, event_duration_us[e]);
            EVENT_TX_PLL: tx_reset(slot, symbol, 1'b1, event_duration_us[e]);
            EVENT_HOST_RESET: host_reset(slot, symbol);
            EVENT_HOST_ACCESS: host_access_reset(slot, symbol);
            EVENT_HOST_PLL: host_pll(slot, symbol, event_duration_us[e]);
            EVENT_LINK_LOSS: link_loss(slot, symbol, event_duration_us[e]);
            EVENT_TRACE: trace_capture();
            EVENT_PARSER_CUT: parser_cut(slot, symbol);
            EVENT_HOST_TX_CUT: host_tx_cut(slot, symbol, event_duration_us[e]);
            EVENT_BUSY_TX: busy_tx(slot, symbol);
            EVENT_REPORT_IN_FIFO: report_in_fifo(slot, symbol, event_count[e], event_duration_us[e]);
            EVENT_LONG_DESCRIPTOR: long_descriptors(slot, event_count[e]);
            EVENT_NO_BUFFER: no_buffer(slot, symbol);
            EVENT_WRITE: begin
                $display("tb_top: register %03x written with %08x in slot %0d symbol %0d at %0t",
                         event_address[event_count[e]], event_data[event_count[e]], slot_number(slot), symbol, $time);
                if (event_in_flight[event_count[e]])
                    write_in_flight(slot, event_address[event_count[e]], event_data[event_count[e]]);
                else
                    host_send(register_write(event_address[event_count[e]], event_data[event_count[e]]));
            end
            default: fail($sformatf("scenario %0d has no task", event_kind[e]));
        endcase
    endtask

    // A register sampled once a slot, written while every carrier's decoder link carries the slot
    // before the write's own. That slot was sampled before the write was sent, and with its frame
    // of symbol 10 not yet whole after the write landed its reader is still two symbols or more from
    // the next slot's sampling.
    function automatic string link_position(input int carrier);
        return $sformatf("slot %0d symbol %0d", slot_number(last_ordinal[carrier] >>> 4), last_ordinal[carrier] & 15);
    endfunction

    task automatic write_in_flight(input int slot, input int address, input bit [31:0] data);
        int    sent [CARRIERS];
        string where;

        foreach (sent[c])
            sent[c] = last_ordinal[c];
        host_send(register_write(address, data));
        wait (urgent_bytes.size() == 0);
        #(2.0e6);
        where = "";
        for (int c = 0; c < CARRIERS; c++) begin
            where = {where, $sformatf(" carrier %0d %s,", c, link_position(c))};
            if (sent[c] >>> 4 == slot - 1 && last_ordinal[c] >>> 4 == slot - 1 && (last_ordinal[c] & 15) < 10)
                pass();
            else
                fail($sformatf("register %03x written in slot %0d outside the read of slot %0d on carrier %0d, whose link went from slot %0d symbol %0d to %s",
                               address, slot_number(slot), slot_number(slot - 1), c, slot_number(sent[c] >>> 4),
                               sent[c] & 15, link_position(c)));
        end
        $display("tb_top: register %03x landed while the decoder links carried%s at %0t", address,
                 where.substr(0, where.len() - 2), $time);
    endtask

    localparam bit [31:0] ALL = 32'hffff_ffff;

    // register map at the top level, before the fronthaul carries slots
    initial begin
        #(11.0e6);
        if (register_map_test)
            register_map();
    end

    // reads of up to four registers in one frame, waiting for the answer
    task automatic read_registers(input int address[$], output bit [31:0] value[$], output bit answered,
                                  input int polls = 500);
        int seen;

        seen = register_answers_seen;
        host_send(register_reads(address));
        for (int t = 0; t < polls && register_answers_seen == seen; t++)
            #(100_000);
        answered = register_answers_seen != seen;
        value = answer_value;
        if (answered) begin
            bit agree;

            agree = answer_address.size() == address.size();
            foreach (address[i])
                agree = agree && i < answer_address.size() && answer_address[i] == address[i];
            if (!agree)
                fail($sformatf("register answer names other addresses than its read of %03x", address[0]));
        end
    endtask

    // every address of the list read and checked under its mask
    task automatic check_registers(input string what, input int address[$], input bit [31:0] mask[$],
                                   input bit [31:0] want[$]);
        for (int first = 0; first < address.size(); first += 4) begin
            int        group[$];
            bit [31:0] value[$];
            bit        answered;

            for (int i = first; i < first + 4 && i < address.size(); i++)
                group.push_back(address[i]);
            read_registers(group, value, answered);
            if (!answered) begin
                fail($sformatf("%s: no answer to the read of %p", what, group));
                continue;
            end
            foreach (group[i])
                if (i >= value.size())
                    fail($sformatf("%s: %03x missing from the answer", what, group[i]));
                else if ((value[i] & mask[first + i]) == (want[first + i] & mask[first + i]))
                    pass();
                else
                    fail($sformatf("%s: %03x reads %08x, expected %08x under mask %08x", what, group[i], value[i],
                                   want[first + i], mask[first + i]));
        end
    endtask

    // Register map of the specification: reset values, what each writable
    // register keeps, read-only and unmapped addresses that ignore writes, and
    // the MAC addresses taking effect with the next frame.
    task automatic register_map();
        int        address[$];
        bit [31:0] mask[$];
        bit [31:0] want[$];
        bit [31:0] ones[$];
        bit [31:0] value[$];
        bit        answered;
        int        ignored_before;

        $display("tb_top: register map test at %0t", $time);
        register_test_running = 1'b1;
        host_line_hold = 1'b1;

        // reset values; STATUS shows the three PLLs locked, the host link up and
        // no PHY interrupt, and the counters are 0 before any frame
        address = {'h000, 'h004, 'h008, 'h00c, 'h010, 'h014, 'h018, 'h01c, 'h020, 'h024, 'h028, 'h02c, 'h030,
                   'h034, 'h038, 'h03c, 'h040, 'h044, 'h048, 'h0fc, 'h200, 'hfffc};
        mask = {ALL, ALL, ALL, 32'hffff_f0cf, ALL, ALL, ALL, ALL, ALL, ALL, ALL, ALL, ALL,
                ALL, ALL, ALL, 32'he000_0000, ALL, ALL, ALL, ALL, ALL};
        want = {32'h5053_4348, 32'h0001_0001, 0, 32'h0000_1007, 32'h20, 32'h1, 32'h0200, ALL, 32'hffff, 0, 0, 0, 0,
                32'h1000, 0, 0, 0, 0, 32'h0800_0760, 0, 0, 0};
        if (corrupt("register"))
            want[4] = 32'h21;
        for (int c = 0; c < CARRIERS; c++)
            for (int offset = 0; offset < 64; offset += 4) begin
                address.push_back('h100 + 64 * c + offset);
                mask.push_back((offset == 'h28) ? 32'hffff_fff0 : ALL);
                want.push_back(0);
            end
        check_registers("reset value", address, mask, want);

        // address bits 1 and 0 are ignored in the carrier blocks
        check_registers("carrier block byte address", {'h103, 'h16d, 'h1b2, 'h1fe}, {ALL, ALL, 32'hffff_fff0, ALL},
                        {0, 0, 0, 0});

        // all ones written everywhere but CONTROL, MDIO_COMMAND and the trace enable
        address = {'h000, 'h004, 'h00c, 'h010, 'h014, 'h018, 'h01c, 'h020, 'h024, 'h028, 'h02c, 'h030, 'h034,
                   'h038, 'h040, 'h044, 'h048, 'h104, 'h1bc, 'h200};
        ones = {};
        foreach (address[i])
            ones.push_back((address[i] == 'h024) ? 32'hffff_fffe : ALL);
        for (int first = 0; first < address.size(); first += 4) begin
            int        group[$];
            bit [31:0] data[$];

            for (int i = first; i < first + 4 && i < address.size(); i++) begin
                group.push_back(address[i]);
                data.push_back(ones[i]);
            end
            host_send(register_writes(group, data));

            // the image answers the broadcast address as well as its own
            if (address[first] == 'h014)
                image_mac = 48'hffff_ffff_ffff;
        end
        mask = {ALL, ALL, 32'hffff_f0cf, ALL, ALL, ALL, ALL, ALL, ALL, ALL, ALL, ALL, ALL,
                ALL, 32'he000_0000, ALL, ALL, ALL, ALL, ALL};
        want = {32'h5053_4348, 32'h0001_0001, 32'h0000_1007, 32'hff, ALL, 32'hffff, ALL, 32'hffff, 32'hffff_1330, 0,
                0, 0, 32'h1fff, 0, 0, 0, 32'h8fff_0fff, 0, 0, 0};
        check_registers("written with ones", address, mask, want);

        // the image keeps the new MAC address and ignores frames to the old one
        ignored_before = -1;
        read_registers({'h030}, value, answered);
        if (answered)
            ignored_before = value[0];
        image_mac = 48'h0200_0000_0001;
        read_registers({'h000}, value, answered);
        if (answered)
            fail("a frame to the old MAC address was answered after MAC_ADDRESS changed");
        else
            pass();
        image_mac = 48'hffff_ffff_ffff;
        read_registers({'h030}, value, answered);
        if (answered && ignored_before >= 0 && value[0] == ignored_before + 1)
            pass();
        else
            fail($sformatf("HOST_FRAMES_IGNORED %0d after %0d, one frame to the old address expected",
                           answered ? value[0] : -1, ignored_before));
        if (answered && answer_destination == 48'hffff_ffff_ffff)
            pass();
        else
            fail($sformatf("register answer sent to %012x, not to HOST_MAC", answer_destination));

        // reset values back, and the answers go to the new host address
        host_send(register_writes({'h010, 'h014, 'h018, 'h024}, {32'h20, 32'h1, 32'h0200, 0}));
        image_mac = 48'h0200_0000_0001;
        host_send(register_writes({'h01c, 'h020, 'h034, 'h048}, {32'h0c0d_0e0f, 32'h0a0b, 32'h1000, 32'h0800_0760}));
        read_registers({'h01c, 'h020}, value, answered);
        if (answered && answer_destination == 48'h0a0b_0c0d_0e0f)
            pass();
        else
            fail($sformatf("register answer sent to %012x after HOST_MAC was written", answer_destination));
        host_send(register_writes({'h01c, 'h020}, {ALL, 32'hffff}));
        check_registers("restored", {'h010, 'h014, 'h018, 'h01c, 'h020, 'h024, 'h034, 'h048},
                        {ALL, ALL, ALL, ALL, ALL, ALL, ALL, ALL},
                        {32'h20, 32'h1, 32'h0200, ALL, 32'hffff, 0, 32'h1000, 32'h0800_0760});

        mdio_test();
        host_line_hold = 1'b0;
        register_test_running = 1'b0;
        $display("tb_top: register map test done at %0t", $time);
    endtask

    // A capture armed through TRACE_LENGTH and TRACE_CONTROL, and TRACE_STATUS
    // read until it is done, so that some reads fall inside the capture.
    task automatic trace_capture();
        bit [31:0] value[$];
        bit        answered;
        int        during;
        int        state;

        $display("tb_top: trace of carrier %0d point %0d from slot %0d, %0d words, armed at %0t", trace_carrier,
                 trace_point, slot_number(trace_slot), trace_length, $time);
        host_send(register_writes({'h034, 'h024}, {32'(trace_length), 32'h1 | (trace_carrier << 4) |
                                   (trace_point << 8) | (1 << 12) | (slot_number(trace_slot) << 16)}));
        during = 0;
        state = 0;
        for (int t = 0; t < 2000 && state != 4; t++) begin
            read_registers({'h038, 'h024}, value, answered);
            if (!answered || value.size() < 2) begin
                fail("no answer to a read of TRACE_STATUS");
                break;
            end
            if (value[0][2:0] < state && !(state == 4))
                fail($sformatf("TRACE_STATUS went from state %0d back to %0d", state, value[0][2:0]));
            state = value[0][2:0];
            if (state == 2 && value[0][28:16] > 0 && value[0][28:16] < trace_length)
                during++;
            if (value[1] != (32'h1 | (trace_carrier << 4) | (trace_point << 8) | (1 << 12) |
                             (slot_number(trace_slot) << 16)))
                fail($sformatf("TRACE_CONTROL reads %08x during the capture", value[1]));
            #(5.0e6);
        end
        if (state == 4 && value[0][28:16] == trace_length)
            pass();
        else
            fail($sformatf("TRACE_STATUS %08x at the end of the capture", value[0]));
        if (during > 0)
            pass();
        else
            fail("no register read answered while the capture was running");
        $display("tb_top: %0d register reads answered during the capture, done at %0t", during, $time);
    endtask

    // Loss counters at the end of a run. REPORT_GAPS adds the gap counts of the
    // reports sent, which equal those received unless a host frame was cut on the
    // wire, EVENTS_LOST counts the events the scenarios made the image drop, and
    // DL_FRAMES_LOST counts the decoder-link frames lost to tx resets, less those
    // already in the crossing FIFO or on the lanes (two frames and the one sent, at
    // each reset).
    task automatic loss_counters();
        bit [31:0] value[$];
        bit        answered;
        int        lost [CARRIERS];

        register_test_running = 1'b1;
        read_registers({'h028, 'h044}, value, answered);
        if (!answered || value.size() < 2) begin
            fail("no answer to the read of REPORT_GAPS and EVENTS_LOST");
        end else begin
            if (value[0] == gap_sum || (!gaps_exact && host_frames_cut > 0 && value[0] >= gap_sum))
                pass();
            else
                fail($sformatf("REPORT_GAPS %0d, the reports received carried %0d, %0d host frames cut", value[0],
                               gap_sum, host_frames_cut));
            if (value[1] == events_lost_expected)
                pass();
            else
                fail($sformatf("EVENTS_LOST %0d, expected %0d", value[1], events_lost_expected));
            $display("tb_top: REPORT_GAPS %0d against %0d carried, EVENTS_LOST %0d", value[0], gap_sum, value[1]);
        end

        for (int c = 0; c < CARRIERS; c++)
            lost[c] = tx_frames_lost(c);
        read_registers({'h134, 'h174, 'h1b4, 'h1f4}, value, answered);
        if (!answered || value.size() < 4) begin
            fail("no answer to the read of DL_FRAMES_LOST");
        end else begin
            for (int c = 0; c < CARRIERS; c++)
                if (value[c] <= lost[c] && lost[c] - value[c] <= TX_LOSS_LIMIT * tx_down_ps.size())
                    pass();
                else
                    fail($sformatf("carrier %0d DL_FRAMES_LOST %0d for %0d frames lost to tx resets", c, value[c],
                                   lost[c]));
            $display("tb_top: DL_FRAMES_LOST %0d %0d %0d %0d for %0d %0d %0d %0d frames lost", value[0], value[1],
                     value[2], value[3], lost[0], lost[1], lost[2], lost[3]);
        end

        if (host_frames_bad_expected >= 0) begin
            read_registers({'h02c}, value, answered);
            if (!answered || value.size() < 1) begin
                fail("no answer to the read of HOST_FRAMES_BAD");
            end else begin
                expect_value("HOST_FRAMES_BAD", value[0], host_frames_bad_expected);
                $display("tb_top: HOST_FRAMES_BAD %0d, expected %0d, %0d register reads sent inside bursts", value[0],
                         host_frames_bad_expected, tb_top.phy.burst_reads_sent);
            end
        end
        if (sweep_planned)
            for (int c = 0; c < CARRIERS; c++) begin
                read_registers({'h11c + 64 * c, 'h120 + 64 * c, 'h124 + 64 * c}, value, answered);
                if (!answered || value.size() < 3) begin
                    fail($sformatf("no answer to the read of carrier %0d DESC_ACCEPTED", c));
                    continue;
                end
                expect_value($sformatf("carrier %0d DESC_ACCEPTED", c), value[0], descriptors_sent[c] - sweep_rejected[c]);
                expect_value($sformatf("carrier %0d DESC_REJECTED", c), value[1], sweep_rejected[c]);
                expect_value($sformatf("carrier %0d DESC_STALE", c), value[2], 0);
                $display("tb_top: carrier %0d DESC_ACCEPTED %0d DESC_REJECTED %0d DESC_STALE %0d for %0d descriptors delivered, %0d sweep descriptors rejected",
                         c, value[0], value[1], value[2], descriptors_sent[c], sweep_rejected[c]);
            end
        if (descriptors_counted)
            for (int c = 0; c < CARRIERS; c++) begin
                read_registers({'h11c + 64 * c, 'h120 + 64 * c}, value, answered);
                if (!answered || value.size() < 2) begin
                    fail($sformatf("no answer to the read of carrier %0d DESC_ACCEPTED", c));
                    continue;
                end
                expect_value($sformatf("carrier %0d DESC_ACCEPTED", c), value[0], descriptors_sent[c]);
                // +corrupt=rejected expects one reject more on carrier 0, to see the count fail
                expect_value($sformatf("carrier %0d DESC_REJECTED", c), value[1],
                             descriptors_rejected[c] + (corrupt("rejected") && c == 0));
                $display("tb_top: carrier %0d DESC_ACCEPTED %0d DESC_REJECTED %0d for %0d descriptors delivered and %0d to be rejected",
                         c, value[0], value[1], descriptors_sent[c], descriptors_rejected[c]);
            end
        register_test_running = 1'b0;
    endtask

    // host_rx reset by a fall of the link status while the parser reads a long
    // descriptor frame. The frame is lost whole, the register read on the first
    // host_rx edge after the release is answered, and no register changed.
    task automatic parser_cut(input int slot, input int symbol);
        bit [31:0] value[$];
        bit        answered;

        $display("tb_top: parser cut armed in slot %0d symbol %0d at %0t", slot_number(slot), symbol, $time);
        for (int c = 0; c < CARRIERS; c++)
            add_allowance(ALLOW_HOST, c, slot - 1, slot + 1, NO_SLOT, 0);
        host_cut_until = $realtime + 150.0e6;
        answers_expected++;
        arm_host(DOMAIN_HOST_RX, register_read(16'h0000, 64));
        parser_cut_armed = 1'b1;
        wait (!parser_cut_armed);
        wait (link_blip_at >= 0.0);
        #(200_000);
        host_link_up = 1'b1;
        while (access_armed[DOMAIN_HOST_RX] || access_now || access_bytes.size() > 0)
            #(100_000);
        #(5.0e6);
        register_test_running = 1'b1;
        read_registers({'h010, 'h014, 'h01c, 'h024}, value, answered);
        register_test_running = 1'b0;
        if (answered && value.size() == 4 && value[0] == 32'h20 && value[1] == 32'h1 && value[2] == 32'hffff_ffff &&
            value[3] == 0)
            pass();
        else
            fail("registers changed by a frame cut in the parser");
    endtask

    // host_tx reset by a host PLL unlock while a UCI report that carries a gap
    // count is written into the transmit FIFO. The report is sent again whole,
    // and its gap count is added to REPORT_GAPS once (checked at the end).
    task automatic host_tx_cut(input int slot, input int symbol, input real duration_us);

        $display("tb_top: host_tx cut armed in slot %0d symbol %0d at %0t", slot_number(slot), symbol, $time);
        wait_report_write(1'b1);
        $display("tb_top: host PLL unlock while a report with a gap count is written at %0t", $time);
        for (int c = 0; c < CARRIERS; c++)
            add_allowance(ALLOW_HOST, c, slot - 1, slot + 1, NO_SLOT, 0);
        host_cut_until = $realtime + 30.0e6;
        arm(DOMAIN_HOST_TX);
        pll_unlock(2, duration_us);
    endtask

    // until a UCI report is being written into the transmit FIFO, from its
    // message type byte; bit 8 of a FIFO byte marks the last of a frame
    task automatic wait_report_write(input bit with_gap);
        int index;
        bit report;
        bit gap;

        index = 0;
        report = 1'b0;
        gap = 1'b0;
`ifdef NETLIST
        // the synthesized netlist keeps no host-port hierarchy to watch
        $fatal(1, "wait_report_write needs the RTL");
`else
        forever begin
            @(negedge dut.core_clk);
            if (dut.u_host_port.tx_wr_en) begin
                if (index == 14)
                    report = dut.u_host_port.tx_wr_data[7:0] == 8'h10;
                if (index == 22 || index == 23)
                    gap = gap || dut.u_host_port.tx_wr_data[7:0] != 8'h00;
                if (report && ((!with_gap && index == 14) || (gap && index == 23)))
                    break;
                index = dut.u_host_port.tx_wr_data[8] ? 0 : index + 1;
            end
        end
`endif
    endtask

    // In-band link fall while a UCI report is in the transmit FIFO, leaving it or waiting behind a
    // frame on the wire. The report is lost, and its carrier's next report must count it.
    task automatic report_in_fifo(input int slot, input int symbol, input int mode, input real duration_us);
        int    carrier;
        int    number;
        int    gap;
        string where;

        $display("tb_top: link fall at a report commit armed in slot %0d symbol %0d, mode %0d, at %0t",
                 slot_number(slot), symbol, mode, $time);
        wait_report_commit(mode, carrier, number, gap);
        fifo_lost_carrier.push_back(carrier);
        fifo_lost_slot.push_back(number);
        fifo_lost_gap.push_back(gap);
        where = tb_top.rgmii_tx_ctl ? "waits behind a frame on the wire" : "is leaving";
        $display("tb_top: host link falls while carrier %0d report of slot %0d (gap count %0d) %s at %0t", carrier,
                 number, gap, where, $time);
        for (int c = 0; c < CARRIERS; c++)
            add_allowance(ALLOW_HOST, c, signed_index(number) - 1,
                          fh_index + int'($ceil(duration_us * 1.0e6 / SLOT_PS)) + 1, NO_SLOT, 0);
        host_cut_until = $realtime + 30.0e6;
        link_down_for(duration_us);
    endtask

    // The next UCI report committed to the transmit FIFO, with a gap count for mode bit 0, behind
    // a frame on the wire for bit 1 and with the wire idle for bit 2, while the PHY's receive line
    // is idle so that the link state can fall at once. The PHY sends nothing new while a report
    // is written.
    task automatic wait_report_commit(input int mode, output int carrier, output int number, output int gap);
        frame_t written;
        bit     aligned;

        aligned = 1'b0;
`ifdef NETLIST
        $fatal(1, "wait_report_commit needs the RTL");
`else
        forever begin
            @(negedge dut.core_clk);
            if (dut.u_host_port.tx_rollback || dut.u_host_port.tx_resetting) begin
                written = {};
                aligned = 1'b1;
            end else if (dut.u_host_port.tx_wr_en && !dut.u_host_port.tx_wr_data[8] && aligned) begin
                written.push_back(dut.u_host_port.tx_wr_data[7:0]);
            end
            host_line_hold = written.size() > 14 && written[14] == 8'h10;
            if (!dut.u_host_port.tx_commit)
                continue;
            if (aligned && written.size() >= 24 && written[14] == 8'h10) begin
                carrier = written[15];
                number = {written[18], written[19]};
                gap = {written[22], written[23]};
                if ((!mode[0] || gap > 0) && (!mode[1] || tb_top.rgmii_tx_ctl) && (!mode[2] || !tb_top.rgmii_tx_ctl) &&
                    tb_top.phy.idle_count >= 12 &&
                    !tb_top.phy.sending_urgent && !tb_top.phy.sending_access) begin
                    host_line_hold = 1'b0;
                    break;
                end
            end
            written = {};
            aligned = 1'b1;
            host_line_hold = 1'b0;
        end
`endif
    endtask

    // Frames that meet a register answer waiting behind UCI reports: a second
    // read is skipped and counted, while a register write and two descriptors
    // are taken. The second reject finds the first event waiting and is lost.
    task automatic busy_tx(input int slot, input int symbol);
        bit [31:0] value[$];
        bit        answered;
        bit [31:0] ignored;
        bit [31:0] rejected;
        int        number;

        register_test_running = 1'b1;
        read_registers({'h030, 'h120}, value, answered);
        register_test_running = 1'b0;
        ignored = answered ? value[0] : 0;
        rejected = answered ? value[1] : 0;
        wait_report_write(1'b0);
        number = slot_number(slot + 3);
        $display("tb_top: frames behind a waiting register answer from %0t", $time);
        answers_expected++;
        host_send(register_read(16'h0000, 64));
        host_send(register_read(16'h0004, 64));
        host_send(register_write(16'h0034, 32'h123));
        host_send(bad_descriptor(0, number));
        host_send(bad_descriptor(0, number));
        events_checked = 1'b1;
        expected_events[0].push_back({8'h01, 8'h00, 8'h08, 8'h00, 8'(number >> 8), 8'(number)});
        events_lost_expected++;
        #(60.0e6);
        register_test_running = 1'b1;
        read_registers({'h030, 'h120, 'h034}, value, answered);
        register_test_running = 1'b0;
        if (!answered || value.size() < 3)
            fail("no answer to the reads after the waiting register answer");
        else begin
            expect_value("HOST_FRAMES_IGNORED after a read behind a waiting answer", value[0] - ignored, 1);
            expect_value("DESC_REJECTED of carrier 0 after two bad descriptors", value[1] - rejected, 2);
            expect_value("TRACE_LENGTH written behind a waiting answer", value[2], 'h123);
        end
        host_send(register_write(16'h0034, 32'h1000));
    endtask

    // up to 100 us for the expected events, and the number still expected
    task automatic wait_events(output int waiting);
        waiting = 1;
        for (int t = 0; t < 100 && waiting > 0; t++) begin
            waiting = 0;
            for (int c = 0; c < CARRIERS; c++)
                waiting += expected_events[c].size();
            #(1.0e6);
        end
    endtask

    // Descriptors of more than 32 run entries, each for the next slot of its carrier, whose own
    // descriptor was accepted in this slot's symbol 1. Each must be rejected with its event and leave
    // that slot good. A carrier holds one event, so the batch waits for its events before the next.
    task automatic long_descriptors(input int slot, input int batch);
        int waiting;

        if (fh_index != slot)
            fail($sformatf("long descriptors of batch %0d sent in slot %0d instead of %0d", batch,
                           slot_number(fh_index), slot_number(slot)));
        events_checked = 1'b1;
        foreach (long_frame[i])
            if (long_batch[i] == batch) begin
                $display("tb_top: carrier %0d descriptor of slot %0d with E = %0d in %0d words sent at %0t",
                         long_carrier[i], long_number[i], long_entries[i], long_words[i], $time);
                expected_events[long_carrier[i]].push_back({8'h01, 8'(long_carrier[i]), 8'(long_reason[i]), 8'h00,
                                                            8'(long_number[i] >> 8), 8'(long_number[i])});
                descriptors_rejected[long_carrier[i]]++;
                host_send(long_frame[i]);
                #(10.0e6);
            end
        wait_events(waiting);
    endtask

    // Descriptors that fill the buffers of every carrier while the slot before this one is read,
    // this one is written and the next one holds its accepted descriptor. A copy of the descriptor
    // of the slot after next takes the fourth buffer, the descriptor of the slot after that is for
    // a new slot and finds one free buffer, so it is rejected with reason 11 and its event, and a
    // second copy of the first replaces it in the fifth buffer. The copies are the frames that
    // the host sends later for those slots, so the slots' outputs stay the model's.
    task automatic no_buffer(input int slot, input int symbol);
        frame_t ahead [CARRIERS];
        frame_t beyond [CARRIERS];
        int     number;
        int     waiting;

        if (fh_index != slot || fh_symbol != symbol)
            fail($sformatf("buffer test in slot %0d symbol %0d instead of slot %0d symbol %0d",
                           slot_number(fh_index), fh_symbol, slot_number(slot), symbol));
        for (int c = 0; c < CARRIERS; c++) begin
            ahead[c] = {};
            beyond[c] = {};
            foreach (tb_top.phy.host_frames[i]) begin
                frame_t frame;

                frame = tb_top.phy.host_frames[i].frame;
                if (frame.size() < 22 || frame[14] != 8'h01 || (frame[15] & 3) != c)
                    continue;
                number = {frame[20], frame[21]};
                if (number == slot_number(slot + 2))
                    ahead[c] = frame;
                else if (number == slot_number(slot + 3))
                    beyond[c] = frame;
            end
            if (ahead[c].size() == 0 || beyond[c].size() == 0) begin
                fail($sformatf("carrier %0d has no descriptor frames of slots %0d and %0d for the buffer test", c,
                               slot_number(slot + 2), slot_number(slot + 3)));
                return;
            end
        end

        events_checked = 1'b1;
        number = slot_number(slot + 3);
        $display("tb_top: descriptors of slots %0d, %0d and %0d again sent to every carrier at %0t",
                 slot_number(slot + 2), number, slot_number(slot + 2), $time);
        for (int c = 0; c < CARRIERS; c++) begin
            host_send(ahead[c]);
            descriptors_sent[c]++;
            host_send(beyond[c]);
            expected_events[c].push_back({8'h01, 8'(c), 8'd11, 8'h00, 8'(number >> 8), 8'(number)});
            descriptors_rejected[c]++;
            host_send(ahead[c]);
            descriptors_sent[c]++;
        end
        wait_events(waiting);
        $display("tb_top: %0d events of the buffer test still expected at slot %0d symbol %0d, %0t", waiting,
                 slot_number(fh_index), fh_symbol, $time);
        if (fh_index != slot)
            fail($sformatf("the events of the buffer test came after slot %0d", slot_number(slot)));
    endtask

    // DESC_ACCEPTED of the four carriers once the sweep frames of a slot have had their verdicts,
    // read while pair 0 is still in symbol 0, before the next descriptors go out in symbol 1. It
    // is one more than before for an accepted sweep descriptor and unchanged for a rejected one.
    localparam real SWEEP_VERDICT_PS = 2.5e6;
    localparam int SWEEP_ANSWER_POLLS = 2000;

    initial begin
        #10;
        if (sweep_planned)
            sweep_counters();
    end

    task automatic sweep_counters();
        int        indices[$];
        int        ended;
        int        sent [CARRIERS];
        bit [31:0] value[$];
        bit        answered;
        string     text;

        foreach (sweep_index[p])
            if (sweep_index[p] < slots && (indices.size() == 0 || indices[indices.size() - 1] != sweep_index[p]))
                indices.push_back(sweep_index[p]);
        ended = 0;
        foreach (indices[i]) begin
            foreach (sweep_index[p])
                ended += sweep_index[p] == indices[i];
            wait (sweep_frames_ended + sweep_frames_missed >= ended);
            #(SWEEP_VERDICT_PS);
            if (fh_index != indices[i] || fh_symbol != 0)
                fail($sformatf("DESC_ACCEPTED for the sweep of slot %0d read in slot %0d symbol %0d of pair 0",
                               slot_number(indices[i]), slot_number(fh_index), fh_symbol));
            foreach (sent[c])
                sent[c] = descriptors_sent[c];
            read_registers({'h11c, 'h15c, 'h19c, 'h1dc}, value, answered, SWEEP_ANSWER_POLLS);
            if (!answered || value.size() < CARRIERS) begin
                fail($sformatf("no answer to the read of DESC_ACCEPTED for the sweep of slot %0d",
                               slot_number(indices[i])));
                continue;
            end
            text = "";
            foreach (sweep_index[p])
                if (sweep_index[p] == indices[i] && sweep_end_ps[p] >= 0.0) begin
                    int c;
                    int earlier;

                    c = sweep_carrier[p];
                    earlier = sent[c] - 1 - sweep_rejected[c];
                    if (value[c] == earlier + 1)
                        sweep_decide(p, 1'b1);
                    else if (value[c] == earlier)
                        sweep_decide(p, 1'b0);
                    else
                        fail($sformatf("carrier %0d DESC_ACCEPTED %0d after the sweep descriptor of slot %0d, %0d or %0d expected",
                                       c, value[c], slot_number(indices[i]), earlier, earlier + 1));
                    text = {text, $sformatf(" carrier %0d %s,", c, (sweep_verdict[p] == VERDICT_ACCEPTED) ? "accepted" :
                                            (sweep_verdict[p] == VERDICT_REJECTED) ? "rejected" : "unknown")};
                end
            $display("tb_top: sweep slot %0d:%s at %0t", slot_number(indices[i]), text.substr(0, text.len() - 2), $time);
        end
    endtask

    // a descriptor for carrier 0 whose W0 names carrier 1, rejected with reason 8
    function automatic frame_t bad_descriptor(input int carrier, input int number);
        frame_t    frame;
        bit [31:0] words [7];

        words = '{32'h4000_0000 | number, 32'h0e00_1000, 0, 0, 0, 0, 0};
        frame = host_message(8'h01, 8'(carrier));
        foreach (words[i])
            for (int b = 3; b >= 0; b--)
                frame.push_back(words[i][8 * b +: 8]);
        return with_fcs(frame);
    endfunction

    // MDIO_COMMAND and MDIO_STATUS with the PHY model on mdc and mdio
    function automatic bit [31:0] mdio_command(input bit write, input int phy, input int register, input int data);
        return {5'h0, write, 5'(phy), 5'(register), 16'(data)};
    endfunction

    task automatic mdio_status(output bit [31:0] status);
        bit [31:0] value[$];
        bit        answered;

        read_registers({'h040}, value, answered);
        status = answered ? value[0] : 32'hdead_dead;
        if (!answered)
            fail("no answer to the read of MDIO_STATUS");
    endtask

    task automatic mdio_wait(output bit [31:0] status);
        status = 32'h8000_0000;
        for (int t = 0; t < 40 && status[31]; t++)
            mdio_status(status);
        if (status[31])
            fail("MDIO_STATUS busy after 40 reads");
    endtask

    task automatic mdio_test();
        bit [31:0] status;
        int        written;
        int        read;
        int        other;

        written = tb_top.mdio_phy.frames_written;
        read = tb_top.mdio_phy.frames_read;
        other = tb_top.mdio_phy.frames_other;
        mdio_frames = {};

        // a write, and a read started while it runs, which is ignored
        host_send(register_writes({'h03c}, {mdio_command(1'b1, 1, 4, 'ha5c3)}));
        mdio_status(status);
        expect_bits("MDIO_STATUS after a write command", status, 32'h8000_0000, 32'h8000_0000);
        host_send(register_writes({'h03c}, {mdio_command(1'b0, 1, 2, 0)}));
        mdio_status(status);
        expect_bits("MDIO_STATUS after a command while busy", status, 32'ha000_0000, 32'ha000_0000);
        mdio_wait(status);
        expect_bits("MDIO_STATUS after the write", status, 32'he000_0000, 32'h2000_0000);
        expect_value("PHY register 4 after the write", tb_top.mdio_phy.registers[4], 'ha5c3);

        // reads of the written register and of an identifier register, the ignored flag cleared
        host_send(register_writes({'h03c}, {mdio_command(1'b0, 1, 4, 0)}));
        mdio_status(status);
        expect_bits("MDIO_STATUS when the next command starts", status, 32'ha000_0000, 32'h8000_0000);
        mdio_wait(status);
        expect_bits("MDIO_STATUS after reading register 4", status, 32'he000_ffff, 32'h0000_a5c3);
        host_send(register_writes({'h03c}, {mdio_command(1'b0, 1, 2, 0)}));
        mdio_wait(status);
        expect_bits("MDIO_STATUS after reading register 2", status, 32'he000_ffff,
                    {16'h0, 3'b101, 5'd1, 3'b010, 5'd2});

        // nobody answers at address 7, so the turnaround stays high
        host_send(register_writes({'h03c}, {mdio_command(1'b0, 7, 2, 0)}));
        mdio_wait(status);
        expect_bits("MDIO_STATUS after reading an absent PHY", status, 32'h4000_0000, 32'h4000_0000);

        expect_value("frames written to the PHY", tb_top.mdio_phy.frames_written - written, 1);
        expect_value("frames read from the PHY", tb_top.mdio_phy.frames_read - read, 2);
        expect_value("frames to another PHY address", tb_top.mdio_phy.frames_other - other, 1);
        expect_value("MDIO frames with a timing error", tb_top.mdio_phy.timing_errors, 0);
        expect_value("malformed MDIO frames", tb_top.mdio_phy.malformed, 0);
        expect_value("MDIO frames on the pins", mdio_frames.size(), 4);
        if (mdio_frames.size() > 0)
            expect_value("first MDIO frame on the pins", mdio_frames[0], {2'b01, 2'b01, 5'd1, 5'd4, 2'b10, 16'ha5c3});
        if (mdc_shortest_ps < 400_000.0 || mdc_edges == 0)
            fail($sformatf("MDC period %0.1f ns over %0d edges, the PHY allows 400 ns", mdc_shortest_ps / 1000.0, mdc_edges));
        else
            pass();
        $display("tb_top: MDC shortest period %0.1f ns over %0d rising edges", mdc_shortest_ps / 1000.0, mdc_edges);
        #(2.0e6);
        if (tb_top.mdc)
            fail("MDC high with no transaction");
    endtask

    function automatic void expect_bits(input string what, input bit [31:0] value, input bit [31:0] mask,
                                        input bit [31:0] want);
        if ((value & mask) == want)
            pass();
        else
            fail($sformatf("%s reads %08x, expected %08x under mask %08x", what, value, want, mask));
    endfunction

    function automatic void expect_value(input string what, input longint value, input longint want);
        if (value == want)
            pass();
        else
            fail($sformatf("%s: %0h, expected %0h", what, value, want));
    endfunction

    // the fall and the release of the tx domain in a tx reset scenario
    bit tx_watch = 1'b0;
    bit tx_holding = 1'b0;

    always @(negedge dut.tx_rst_n)
        if (tx_watch) begin
            tx_watch = 1'b0;
            tx_holding = 1'b1;
            tx_held($realtime);
        end

    // releases of each domain's synchronized reset
    function automatic void released(input int domain);
        release_ps[domain] = $realtime;
        releases_seen[domain]++;
        if (domain == DOMAIN_TX && tx_holding) begin
            tx_holding = 1'b0;
            tx_released($realtime);
        end
        if (!access_armed[domain])
            return;

        // +corrupt=access moves the release a cycle early, so the access misses its first cycle
        if (corrupt("access"))
            release_ps[domain] = $realtime - ((domain == DOMAIN_RX0 || domain == DOMAIN_RX1) ? 6667.0 : 8889.0);
        access_armed[domain] = 1'b0;
        case (domain)
            DOMAIN_CORE, DOMAIN_HOST_RX: begin
                access_domain = domain;
                access_now = 1'b1;
            end
            DOMAIN_RX0, DOMAIN_RX1: fh_restart[domain - DOMAIN_RX0] = 1'b1;
            default: watch_first_cycle(domain);
        endcase
    endfunction

    always @(posedge dut.host_core_rst_n) released(DOMAIN_CORE);
    always @(posedge dut.pair_rx_rst_n[0]) released(DOMAIN_RX0);
    always @(posedge dut.pair_rx_rst_n[1]) released(DOMAIN_RX1);
    always @(posedge dut.tx_rst_n) released(DOMAIN_TX);
    always @(posedge dut.host_rx_rst_n) released(DOMAIN_HOST_RX);
    always @(posedge dut.host_tx_rst_n) released(DOMAIN_HOST_TX);

    // The image drives the decoder link and the RGMII transmit pins itself, so
    // the first cycle after their release is checked to carry no frame: no
    // decoder-link clock break and TX_EN low.
    bit first_cycle_due [DOMAINS];

    function automatic void watch_first_cycle(input int domain);
        first_cycle_due[domain] = 1'b1;
    endfunction

    always @(posedge dut.host_tx_clk)
        if (first_cycle_due[DOMAIN_HOST_TX]) begin
            first_cycle_due[DOMAIN_HOST_TX] = 1'b0;
            access_landed(DOMAIN_HOST_TX, $realtime, 8000.0);
            if (tb_top.rgmii_tx_ctl)
                fail("host_tx sends a frame in the first cycle after its release");
        end

    always @(posedge dut.tx_sclk)
        if (first_cycle_due[DOMAIN_TX]) begin
            first_cycle_due[DOMAIN_TX] = 1'b0;
            access_landed(DOMAIN_TX, $realtime, 1.0e6 / 150.0);
        end

    task automatic arm(input int domain);
        access_armed[domain] = 1'b1;
        $display("tb_top: %s access armed at %0t", domain_name(domain), $time);
    endtask

    // an access frame goes out on the first host_rx edge after the release
    task automatic arm_host(input int domain, input frame_t frame);
        access_bytes = {};
        for (int i = 0; i < 7; i++)
            access_bytes.push_back(9'h155);
        access_bytes.push_back(9'h1d5);
        foreach (frame[i])
            access_bytes.push_back({1'b1, frame[i]});
        for (int i = 0; i < 12; i++)
            access_bytes.push_back(9'h0dd);
        arm(domain);
    endtask

    // PLL unlock, the model's lock output held low
    task automatic pll_unlock(input int which, input real duration_us);
`ifdef NETLIST
        $fatal(1, "pll_unlock needs the RTL");
`else
        case (which)
            0: force dut.u_clock_gen.core_pll.locked = 1'b0;
            1: force dut.u_clock_gen.tx_pll.locked = 1'b0;
            default: force dut.u_clock_gen.host_pll.locked = 1'b0;
        endcase
        #(duration_us * 1.0e6);
        case (which)
            0: release dut.u_clock_gen.core_pll.locked;
            1: release dut.u_clock_gen.tx_pll.locked;
            default: release dut.u_clock_gen.host_pll.locked;
        endcase
`endif
    endtask

    // A core reset from the register, the pin or the PLL. The access at the core
    // release is a register read that reaches the pins while host_rx is still held,
    // so it must go unanswered, and a read sent later must be answered.
    task automatic core_reset(input int slot, input int symbol, input string source, input real duration_us);
        $display("tb_top: core reset by %s in slot %0d symbol %0d at %0t", source, slot_number(slot), symbol, $time);
        for (int c = 0; c < CARRIERS; c++)
            add_allowance(ALLOW_CORE, c, slot - 1, slot + 10, NO_SLOT, 32'h1a);
        dl_break_until = $realtime + 30.0e6 + duration_us * 1.0e6;
        host_cut_until = $realtime + 30.0e6 + duration_us * 1.0e6;
        event_frames_until = $realtime + 11 * SLOT_PS;
        host_line_hold = 1'b1;
        arm_host(DOMAIN_CORE, register_read(16'h0004, 64));
        case (source)
            "pin": begin
                pin_reset = 1'b1;
                #(duration_us * 1.0e6);
                pin_reset = 1'b0;
            end
            "pll": pll_unlock(0, duration_us);
            default: host_send(register_write(16'h0008, 32'h1));
        endcase
        while (access_armed[DOMAIN_CORE] || access_now || access_bytes.size() > 0)
            #(100_000);
        host_line_hold = 1'b0;
        #(10.0e6);
        answers_expected++;
        host_send(register_read(16'h0000, 64));
    endtask

    task automatic rx_reset(input int pair, input int slot, input int symbol);
        $display("tb_top: rx pair %0d reset in slot %0d symbol %0d at %0t", pair, slot_number(slot), symbol, $time);
        for (int c = 2 * pair; c < 2 * pair + 2; c++)
            add_allowance(ALLOW_RELOCK, c, slot, slot + 10, slot, REASON_3_4);
        arm(DOMAIN_RX0 + pair);
        host_send(register_write(16'h0008, 32'h2 << pair));
    endtask

    // Timed from a frame start on carrier 0, so the reset lands in the middle of a
    // decoder-link frame on the pins and of the one being built behind it. A control
    // reset with a duration is held by writes of CONTROL sent again and again.
    task automatic tx_reset(input int slot, input int symbol, input bit by_pll, input real duration_us);
        int starts;
        int cuts;
        int releases;

        starts = dl_frame_starts[0];
        wait (dl_frame_starts[0] != starts);
        #(tx_reset_delay_us * 1.0e6);
        $display("tb_top: tx reset by %s in slot %0d symbol %0d for %0.1f us at %0t", by_pll ? "PLL unlock" : "control",
                 slot_number(slot), symbol, duration_us, $time);
        cuts = dl_cuts;
        releases = releases_seen[DOMAIN_TX];
        dl_break_until = $realtime + 20.0e6 + duration_us * 1.0e6;
        tx_watch = 1'b1;
        arm(DOMAIN_TX);
        if (by_pll)
            pll_unlock(1, duration_us);
        else if (duration_us > 0.0)
            hold_tx(duration_us);
        else
            host_send(register_write(16'h0008, 32'h8));
        wait (releases_seen[DOMAIN_TX] != releases);
        #(20.0e6);
        if (dl_cuts == cuts)
            fail($sformatf("tx reset in slot %0d cut no decoder-link frame", slot_number(slot)));
        else
            pass();
        if (releases_seen[DOMAIN_TX] == releases + 1)
            pass();
        else
            fail($sformatf("tx domain released %0d times in a tx reset of %0.1f us", releases_seen[DOMAIN_TX] - releases,
                           duration_us));
    endtask

    // Frames of 20 CONTROL writes, kept queued so that the PHY sends them back to back. Each write
    // renews the 32-cycle request before the release sequence can end.
    task automatic hold_tx(input real duration_us);
        int        address[$];
        bit [31:0] value[$];
        frame_t    frame;
        real       until_ps;
        int        sent;

        for (int i = 0; i < 20; i++) begin
            address.push_back('h008);
            value.push_back(32'h8);
        end
        frame = register_writes(address, value);
        until_ps = $realtime + duration_us * 1.0e6;
        sent = 0;
        while ($realtime < until_ps) begin
            if (urgent_bytes.size() < 2 * frame.size()) begin
                host_send(frame);
                sent++;
            end
            #(100_000);
        end
        $display("tb_top: %0d frames of 20 CONTROL writes sent for the tx reset, the last at %0t", sent, $time);
    endtask

    // The PHY writes the reset ahead of the next descriptor frame, which it stretches.
    task automatic host_reset(input int slot, input int symbol);
        $display("tb_top: host reset armed in slot %0d symbol %0d at %0t", slot_number(slot), symbol, $time);
        host_reset_armed = 1'b1;
        wait (!host_reset_armed);
        for (int c = 0; c < CARRIERS; c++)
            add_allowance(ALLOW_HOST, c, slot - 2, slot, NO_SLOT, 0);
        host_cut_until = $realtime + 30.0e6;
        #(10.0e6);
        answers_expected++;
        host_send(register_read(16'h0000, 64));
    endtask

    // CONTROL bit 4 in mid-traffic, and a register read on the first host_rx edge
    // after the release, which must be answered.
    task automatic host_access_reset(input int slot, input int symbol);
        $display("tb_top: host reset in slot %0d symbol %0d at %0t", slot_number(slot), symbol, $time);
        for (int c = 0; c < CARRIERS; c++)
            add_allowance(ALLOW_HOST, c, slot - 2, slot + 1, NO_SLOT, 0);
        host_cut_until = $realtime + 30.0e6;
        host_line_hold = 1'b1;
        answers_expected++;
        arm_host(DOMAIN_HOST_RX, register_read(16'h0000, 64));
        arm(DOMAIN_HOST_TX);
        host_send(register_write(16'h0008, 32'h10));
        while (access_armed[DOMAIN_HOST_RX] || access_now || access_bytes.size() > 0)
            #(100_000);
        host_line_hold = 1'b0;
    endtask

    // host PLL unlock resets host_tx alone
    task automatic host_pll(input int slot, input int symbol, input real duration_us);
        $display("tb_top: host PLL unlock in slot %0d symbol %0d for %0.1f us at %0t", slot_number(slot), symbol,
                 duration_us, $time);
        for (int c = 0; c < CARRIERS; c++)
            add_allowance(ALLOW_HOST, c, slot - 2, slot + 1 + int'($ceil(duration_us * 1.0e6 / SLOT_PS)), NO_SLOT, 0);
        host_cut_until = $realtime + 30.0e6 + duration_us * 1.0e6;
        arm(DOMAIN_HOST_TX);
        pll_unlock(2, duration_us);
        #(10.0e6);
        answers_expected++;
        host_send(register_read(16'h0000, 64));
    endtask

    // In-band status down, no frame either way, then up again and a register read.
    task automatic link_loss(input int slot, input int symbol, input real duration_us);
        $display("tb_top: host link lost in slot %0d symbol %0d for %0.1f us at %0t", slot_number(slot), symbol,
                 duration_us, $time);
        for (int c = 0; c < CARRIERS; c++)
            add_allowance(ALLOW_HOST, c, slot - 1, slot + int'($ceil(duration_us * 1.0e6 / SLOT_PS)) + 1, NO_SLOT, 0);
        link_down_for(duration_us);
    endtask

    task automatic link_down_for(input real duration_us);
        host_link_up = 1'b0;
        #(duration_us * 1.0e6);
        host_link_up = 1'b1;
        #(2.0e6);
        answers_expected++;
        host_send(register_read(16'h0000, 64));
    endtask

endmodule
