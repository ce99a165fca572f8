`timescale 1ps/1ps

package tb_pkg;

    typedef byte unsigned frame_t[$];

    localparam int CARRIERS = 4;
    localparam int LANE_BYTES_PER_SLOT = 9375;
    localparam int FRONTHAUL_LANE_BYTES = 581;
    localparam int DROP_SYMBOL = 15;
    localparam int DL_VERSION = 2;
    localparam real FRONTHAUL_UNIT_PS = 1.0e6 / 600.0;
    localparam real SLOT_PS = 125.0e6;
    localparam real REPORT_DEADLINE_PS = 250.0e6;
    localparam real DL_BREAK_PS = 5000.0;
    localparam real CORE_PERIOD_PS = 1.0e6 / 112.5;

    // run settings
    string vectors = "";
    int    slots = 0;
    int    first_slot = 0;
    int    train_slots = 1;
    int    lead_slots = 2;
    real   pair_ppm [2] = '{0.0, 0.0};
    real   pair_delay_ps [2] = '{0.0, 0.0};
    bit    case_drift_set = 1'b0;
    real   case_drift_ppm = 0.0;
    bit    loopback = 0;

    // faults and the slots in which a carrier may drop
    typedef struct {
        int  carrier;
        int  first;
        int  last;
        int  must_drop;
    } window_t;

    window_t windows[$];
    int      clock_cut_pair = -1;
    int      clock_cut_slot = 0;
    int      clock_cut_symbol = 0;
    real     clock_cut_us = 0.0;
    int      lane_slip_carrier = -1;
    int      lane_slip_slot = 0;
    int      garble_carrier = -1;
    int      garble_slot = 0;
    int      garble_symbol = 0;
    int      garble_symbols = 0;

    // index of the slot whose descriptors are due on the host link
    int host_due = -1_000_000;

    function automatic void release_host(input int index);
        host_due = index;
    endfunction

    // results
    int passed = 0;
    int failed = 0;
    int frames_seen = 0;

    function automatic void pass();
        passed++;
    endfunction

    // failures of the checks at the end of the run are always shown
    bit run_over = 1'b0;

    function automatic void fail(input string what);
        failed++;
        if (failed <= 50 || run_over)
            $display("tb_top: FAIL %s at %0t", what, $time);
        else if (failed == 51)
            $display("tb_top: further failures not shown");
    endfunction

    // port guards: cycles seen in reset and transfers taken there, by kind of port
    localparam int GUARD_FIFO = 0;
    localparam int GUARD_MAC = 1;
    localparam int GUARD_DESCRIPTOR = 2;
    localparam int GUARD_KINDS = 3;

    longint guard_cycles [GUARD_KINDS] = '{0, 0, 0};
    int     guard_failures [GUARD_KINDS] = '{0, 0, 0};

    function automatic void guard_fail(input int kind, input string what);
        guard_failures[kind]++;
        fail(what);
    endfunction

    // slot arithmetic on 16-bit slot numbers
    function automatic int slot_number(input int index);
        return (first_slot + index) & 16'hffff;
    endfunction

    function automatic int slot_index(input int number);
        return (number - first_slot) & 16'hffff;
    endfunction

    function automatic bit in_case(input int number);
        return slot_index(number) < slots;
    endfunction

    // A radio unit restart: from slot index jump_index on, the carriers set in
    // jump_carriers carry slot numbers moved by jump_delta on every link. Records
    // keep the case's own numbers, and frames are mapped at the pins.
    bit [CARRIERS-1:0] jump_carriers = '0;
    int                jump_index = 0;
    int                jump_delta = 0;

    function automatic bit jumped(input int carrier, input int index);
        return jump_carriers[carrier] && index >= jump_index;
    endfunction

    function automatic int wire_number(input int carrier, input int index);
        return (first_slot + index + (jumped(carrier, index) ? jump_delta : 0)) & 16'hffff;
    endfunction

    // the case's number of a slot number seen at the pins
    function automatic int case_number(input int carrier, input int number);
        int index;

        if (!jump_carriers[carrier])
            return number;
        index = (number - jump_delta - first_slot) & 16'hffff;
        if (index >= jump_index && index < slots + 16)
            return (number - jump_delta) & 16'hffff;
        return number;
    endfunction

    // frame CRC, CRC-32 without reflection or final inversion
    function automatic bit [31:0] frame_crc(input frame_t frame, input int first, input int last);
        bit [31:0] crc;

        crc = 32'hffffffff;
        for (int i = first; i <= last; i++) begin
            crc = crc ^ {frame[i], 24'h0};
            for (int b = 0; b < 8; b++)
                crc = crc[31] ? {crc[30:0], 1'b0} ^ 32'h04c11db7 : {crc[30:0], 1'b0};
        end
        return crc;
    endfunction

    // Ethernet FCS, reflected CRC-32
    function automatic bit [31:0] ethernet_crc(input frame_t frame, input int first, input int last);
        bit [31:0] crc;

        crc = 32'hffffffff;
        for (int i = first; i <= last; i++) begin
            crc = crc ^ {24'h0, frame[i]};
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
        end
        return ~crc;
    endfunction

    function automatic frame_t from_hex(input string text);
        frame_t bytes;
        int     value;

        for (int i = 0; i + 1 < text.len(); i += 2) begin
            value = 0;
            for (int j = 0; j < 2; j++) begin
                byte character;

                character = text[i + j];
                value = value * 16 + ((character >= "a") ? character - "a" + 10 :
                                      (character >= "A") ? character - "A" + 10 : character - "0");
            end
            bytes.push_back(byte'(value));
        end
        return bytes;
    endfunction

    function automatic string to_hex(input frame_t frame, input int limit = 64);
        string text;

        text = "";
        for (int i = 0; i < frame.size() && i < limit; i++)
            text = {text, $sformatf("%02x", frame[i])};
        return text;
    endfunction

    // one line of a vector file, "<slot> [<symbol>] <hex>"
    function automatic bit read_record(input int file, input bit with_symbol,
                                       output int slot, output int symbol, output frame_t frame);
        string line;
        string hex;
        int    fields;

        frame = {};
        symbol = 0;
        while (!$feof(file)) begin
            line = "";
            if ($fgets(line, file) == 0)
                return 1'b0;
            if (line.len() < 3)
                continue;
            if (with_symbol)
                fields = $sscanf(line, "%d %d %s", slot, symbol, hex);
            else
                fields = $sscanf(line, "%d %s", slot, hex);
            if (fields != (with_symbol ? 3 : 2)) begin
                fail($sformatf("unparsed vector line '%s'", line.substr(0, 40)));
                return 1'b0;
            end
            frame = from_hex(hex);
            return 1'b1;
        end
        return 1'b0;
    endfunction

    // decoder-link expectations, per carrier, keyed by slot * 16 + symbol
    frame_t expected_dl [CARRIERS][int];
    bit     seen_dl [CARRIERS][int];
    frame_t expected_report [CARRIERS][int];
    bit     seen_report [CARRIERS][int];
    real    slot_end_ps [CARRIERS][int];

    // a vector file, keyed by slot * 16 + symbol or by slot
    function automatic void read_frames(input string name, input bit with_symbol, output frame_t frames [int]);
        int     file;
        int     slot;
        int     symbol;
        frame_t frame;

        file = $fopen({vectors, "/", name}, "r");
        if (file == 0) begin
            fail($sformatf("no file %s/%s", vectors, name));
            return;
        end
        while (read_record(file, with_symbol, slot, symbol, frame))
            frames[with_symbol ? slot * 16 + symbol : slot] = frame;
        $fclose(file);
    endfunction

    function automatic void load_expected();
        int     file;
        int     slot;
        int     symbol;
        frame_t frame;

        for (int c = 0; c < CARRIERS; c++) begin
            read_frames($sformatf("dl_c%0d.txt", c), 1'b1, expected_dl[c]);
            read_frames($sformatf("uci_c%0d.txt", c), 1'b0, expected_report[c]);

            // part 2 reports in the order the carrier sends them, checked where the model wrote them
            file = $fopen($sformatf("%s/p2_c%0d.txt", vectors, c), "r");
            if (file == 0) begin
                if (part2_requests > 0)
                    fail($sformatf("the case has %0d part 2 requests and no file %s/p2_c%0d.txt", part2_requests,
                                   vectors, c));
                continue;
            end
            part2_checked = 1'b1;
            while (read_record(file, 0, slot, symbol, frame)) begin
                expected_part2[c].push_back(frame);
                expected_part2_slot[c].push_back(slot);
            end
            $fclose(file);
        end

        // events of refused part 2 requests, in request order for each carrier
        file = $fopen({vectors, "/events.txt"}, "r");
        if (file == 0) begin
            if (part2_requests > 0)
                fail($sformatf("the case has %0d part 2 requests and no file %s/events.txt", part2_requests, vectors));
        end else begin
            int carrier;

            events_checked = 1'b1;
            while (read_record(file, 0, carrier, symbol, frame))
                if (carrier < 0 || carrier >= CARRIERS)
                    fail($sformatf("events.txt names carrier %0d", carrier));
                else
                    expected_events[carrier].push_back(frame);
            $fclose(file);
        end

        if (corrupt("noise_word") || corrupt("drop_noise_word"))
            spoil_noise_word(corrupt("drop_noise_word"));
        if (sweep_planned)
            load_sweep();

        for (int c = 0; c < CARRIERS; c++) begin
            if (corrupt("part2") && expected_part2[c].size() > 0) begin
                int last;

                last = expected_part2[c][0].size() - 1;
                expected_part2[c][0][last] = expected_part2[c][0][last] ^ 8'h01;
                $display("tb_top: last byte of the first expected part 2 report of carrier %0d spoiled", c);
                break;
            end
            if (corrupt("event") && expected_events[c].size() > 0) begin
                expected_events[c][0][2] = expected_events[c][0][2] ^ 8'h01;
                $display("tb_top: reason of the first expected event of carrier %0d spoiled", c);
                break;
            end
        end
    endfunction

    // the last noise word byte of the first expected drop frame, or of the first other frame
    function automatic void spoil_noise_word(input bit drop);
        for (int c = 0; c < CARRIERS; c++)
            foreach (expected_dl[c][key])
                if ((key % 16 == DROP_SYMBOL) == drop) begin
                    expected_dl[c][key][19] = expected_dl[c][key][19] ^ 8'h01;
                    $display("tb_top: noise word of the expected frame of carrier %0d slot %0d symbol %0d spoiled", c,
                             key / 16, key % 16);
                    return;
                end
        fail("no expected frame to spoil");
    endfunction

    // +corrupt=<record> spoils one expected record, to see its check fail
    function automatic bit corrupt(input string what);
        string text;

        return $value$plusargs("corrupt=%s", text) && text == what;
    endfunction

    // part 2 reports and events
    int     part2_requests = 0;
    bit     part2_checked = 1'b0;
    bit     events_checked = 1'b0;
    frame_t expected_part2 [CARRIERS][$];
    int     expected_part2_slot [CARRIERS][$];
    frame_t expected_events [CARRIERS][$];
    int     part2_seen = 0;
    int     events_seen = 0;

    // the body starts with the expected bytes and the rest is padding
    function automatic bit body_matches(input frame_t got, input frame_t want);
        if (got.size() < want.size())
            return 1'b0;
        for (int i = 0; i < got.size(); i++)
            if (got[i] != ((i < want.size()) ? want[i] : 8'h00))
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic void part2_received(input int carrier, input frame_t body);
        part2_seen++;
        if (!part2_checked) begin
            fail($sformatf("carrier %0d part 2 report of slot %0d without expected reports", carrier, {body[0], body[1]}));
        end else if (carrier >= CARRIERS || expected_part2[carrier].size() == 0) begin
            fail($sformatf("carrier %0d sent an unexpected part 2 report: %s", carrier, to_hex(body, 16)));
        end else if (body_matches(body, expected_part2[carrier][0])) begin
            pass();
            void'(expected_part2[carrier].pop_front());
            void'(expected_part2_slot[carrier].pop_front());
        end else begin
            fail($sformatf("carrier %0d part 2 report differs from the model", carrier));
            $display("tb_top:   got  %s", to_hex(body));
            $display("tb_top:   want %s", to_hex(expected_part2[carrier][0]));
            void'(expected_part2[carrier].pop_front());
            void'(expected_part2_slot[carrier].pop_front());
        end
    endfunction

    // an event that the model expects is checked, others fail unless a reset allows them
    function automatic bit event_expected(input int carrier, input frame_t body);
        events_seen++;
        if (!events_checked || carrier >= CARRIERS || expected_events[carrier].size() == 0)
            return 1'b0;
        if (body_matches(body, expected_events[carrier][0])) begin
            pass();
        end else begin
            fail($sformatf("carrier %0d event differs from the model", carrier));
            $display("tb_top:   got  %s", to_hex(body, 16));
            $display("tb_top:   want %s", to_hex(expected_events[carrier][0]));
        end
        void'(expected_events[carrier].pop_front());
        return 1'b1;
    endfunction

    // trace capture of one carrier and point, from symbol 0 of a slot
    int        trace_carrier = -1;
    int        trace_point = 0;
    int        trace_slot = 0;
    int        trace_length = 0;
    bit [31:0] expected_trace[$];
    int        trace_words_seen = 0;
    int        trace_frames_seen = 0;
    bit        trace_last_seen = 1'b0;

    function automatic void load_trace();
        int        file;
        string     line;
        bit [31:0] word;

        file = $fopen({vectors, "/trace.txt"}, "r");
        if (file == 0) begin
            fail($sformatf("no file %s/trace.txt for the trace", vectors));
            return;
        end
        while ($fgets(line, file) > 0)
            if ($sscanf(line, "%h", word) == 1)
                expected_trace.push_back(word);
        $fclose(file);
        if (corrupt("trace") && expected_trace.size() > 100) begin
            expected_trace[100] = expected_trace[100] ^ 32'h1;
            $display("tb_top: expected trace word 100 spoiled");
        end
        if (expected_trace.size() != trace_length)
            fail($sformatf("trace.txt holds %0d words for a capture of %0d", expected_trace.size(), trace_length));
    endfunction

    // frames in order, each with up to 256 words, the last one flagged
    function automatic void trace_received(input int carrier, input frame_t frame, input frame_t body);
        int index;
        int total;
        int count;
        int wrong;

        trace_frames_seen++;
        if (trace_carrier < 0) begin
            fail($sformatf("trace frame of carrier %0d without a capture", carrier));
            return;
        end
        index = {body[2], body[3]};
        total = {body[4], body[5]};
        count = (total - index < 256) ? total - index : 256;
        if (carrier != trace_carrier || {body[0], body[1]} != 0 || total != trace_length || body[6] != trace_point ||
            index != trace_words_seen || body[7] != ((index + count == total) ? 8'h01 : 8'h00) || trace_last_seen) begin
            fail($sformatf("trace frame header %s of carrier %0d, expected capture 0 at word %0d of %0d, point %0d",
                           to_hex(body, 8), carrier, trace_words_seen, trace_length, trace_point));
            return;
        end
        if (body.size() < 8 + 4 * count) begin
            fail($sformatf("trace frame at word %0d carries %0d bytes for %0d words", index, body.size(), count));
            return;
        end
        for (int i = 8 + 4 * count; i < body.size(); i++)
            if (body[i] != 8'h00)
                fail($sformatf("trace frame at word %0d has %0d bytes after its words", index, body.size() - 8 - 4 * count));
        wrong = 0;
        for (int w = 0; w < count; w++) begin
            bit [31:0] word;

            word = {body[8 + 4 * w], body[9 + 4 * w], body[10 + 4 * w], body[11 + 4 * w]};
            if (index + w >= expected_trace.size() || word != expected_trace[index + w]) begin
                if (wrong < 4)
                    $display("tb_top: trace word %0d is %08x, the model gives %08x", index + w, word,
                             (index + w < expected_trace.size()) ? expected_trace[index + w] : 0);
                wrong++;
            end
        end
        if (wrong == 0)
            pass();
        else
            fail($sformatf("%0d of %0d trace words from word %0d differ from the model", wrong, count, index));
        trace_words_seen += count;
        trace_last_seen = body[7][0];
    endfunction

    function automatic void part2_final_checks();
        if (trace_carrier >= 0 && (trace_words_seen != trace_length || !trace_last_seen))
            fail($sformatf("%0d of %0d trace words received in %0d frames", trace_words_seen, trace_length,
                           trace_frames_seen));
        for (int c = 0; c < CARRIERS; c++) begin
            if (expected_part2[c].size() > 0)
                fail($sformatf("carrier %0d: %0d part 2 reports missing, the first of slot %0d", c,
                               expected_part2[c].size(), expected_part2_slot[c][0]));
            if (expected_events[c].size() > 0)
                fail($sformatf("carrier %0d: %0d events missing, the first %s", c, expected_events[c].size(),
                               to_hex(expected_events[c][0])));
        end
    endfunction

    // fronthaul frames as sent, for the loop-through stand-in
    frame_t sent_fh [CARRIERS][int];

    function automatic void fronthaul_sent(input int carrier, input frame_t frame);
        if (loopback)
            sent_fh[carrier][{frame[10], frame[11]} * 16 + frame[9]] = frame;
    endfunction

    // reset, link and stall scenarios, slot ranges by slot index
    localparam int ALLOW_RELOCK = 0;
    localparam int ALLOW_CORE = 1;
    localparam int ALLOW_HOST = 3;
    localparam int NO_SLOT = -1_000_000;
    localparam int TX_LOSS_LIMIT = 3;
    localparam int REASON_3_4 = 32'h18;

    int allow_kind[$];
    int allow_carrier[$];
    int allow_first[$];
    int allow_last[$];
    int allow_must[$];
    int allow_reasons[$];

    function automatic void add_allowance(input int kind, input int carrier, input int first, input int last,
                                          input int must, input int reasons);
        allow_kind.push_back(kind);
        allow_carrier.push_back(carrier);
        allow_first.push_back(first);
        allow_last.push_back(last);
        allow_must.push_back(must);
        allow_reasons.push_back(reasons);
    endfunction

    function automatic int signed_index(input int number);
        int index;

        index = slot_index(number);
        return (index >= 32768) ? index - 65536 : index;
    endfunction

    function automatic bit allowance(input int kind, input int carrier, input int number);
        int index;

        index = signed_index(number);
        foreach (allow_kind[i])
            if (allow_kind[i] == kind && allow_carrier[i] == carrier && index >= allow_first[i] && index <= allow_last[i])
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit drop_allowed(input int carrier, input int number);
        int index;

        index = signed_index(number);
        foreach (windows[i])
            if (windows[i].carrier == carrier &&
                slot_index(number) >= slot_index(windows[i].first) &&
                slot_index(number) <= slot_index(windows[i].last))
                return 1'b1;
        foreach (allow_kind[i])
            if (allow_carrier[i] == carrier && allow_reasons[i] != 0 && index >= allow_first[i] && index <= allow_last[i])
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit reason_allowed(input int carrier, input int number, input int reason);
        int index;

        index = signed_index(number);
        foreach (windows[i])
            if (windows[i].carrier == carrier &&
                slot_index(number) >= slot_index(windows[i].first) &&
                slot_index(number) <= slot_index(windows[i].last) && (reason == 3 || reason == 4))
                return 1'b1;
        foreach (allow_kind[i])
            if (allow_carrier[i] == carrier && index >= allow_first[i] && index <= allow_last[i] &&
                reason > 0 && reason < 16 && ((allow_reasons[i] >> reason) & 1) != 0)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit drop_required(input int carrier, input int number);
        foreach (windows[i])
            if (windows[i].carrier == carrier && windows[i].must_drop == number)
                return 1'b1;
        foreach (allow_kind[i])
            if (allow_carrier[i] == carrier && allow_must[i] != NO_SLOT && allow_must[i] == signed_index(number))
                return 1'b1;
        return 1'b0;
    endfunction

    // scenario events of the plan and the command line
    localparam int EVENT_CORE_RESET = 0;
    localparam int EVENT_RX0_RESET = 1;
    localparam int EVENT_RX1_RESET = 2;
    localparam int EVENT_TX_RESET = 3;
    localparam int EVENT_HOST_RESET = 4;
    localparam int EVENT_LINK_LOSS = 5;
    localparam int EVENT_CORE_PIN = 6;
    localparam int EVENT_CORE_PLL = 7;
    localparam int EVENT_RX0_ACCESS = 8;
    localparam int EVENT_RX1_ACCESS = 9;
    localparam int EVENT_TX_PLL = 10;
    localparam int EVENT_HOST_ACCESS = 11;
    localparam int EVENT_HOST_PLL = 12;

    int  event_kind[$];
    int  events_done = 0;
    int  event_slot[$];
    int  event_symbol[$];
    int  event_count[$];
    real event_duration_us[$];

    function automatic int event_code(input string name);
        case (name)
            "core": return EVENT_CORE_RESET;
            "rx0": return EVENT_RX0_RESET;
            "rx1": return EVENT_RX1_RESET;
            "tx": return EVENT_TX_RESET;
            "host": return EVENT_HOST_RESET;
            "link_loss": return EVENT_LINK_LOSS;
            "core_pin": return EVENT_CORE_PIN;
            "core_pll": return EVENT_CORE_PLL;
            "rx0_access": return EVENT_RX0_ACCESS;
            "rx1_access": return EVENT_RX1_ACCESS;
            "tx_pll": return EVENT_TX_PLL;
            "host_access": return EVENT_HOST_ACCESS;
            "host_pll": return EVENT_HOST_PLL;
            "trace": return EVENT_TRACE;
            "parser_cut": return EVENT_PARSER_CUT;
            "host_tx_cut": return EVENT_HOST_TX_CUT;
            "busy_tx": return EVENT_BUSY_TX;
            "report_in_fifo": return EVENT_REPORT_IN_FIFO;
            "long_descriptor": return EVENT_LONG_DESCRIPTOR;
            "no_buffer": return EVENT_NO_BUFFER;
            default: return -1;
        endcase
    endfunction

    // register writes of the plan, as events with an address and data
    localparam int EVENT_WRITE = 13;
    localparam int EVENT_TRACE = 14;
    localparam int EVENT_PARSER_CUT = 15;
    localparam int EVENT_HOST_TX_CUT = 16;
    localparam int EVENT_BUSY_TX = 17;
    localparam int EVENT_REPORT_IN_FIFO = 18;
    localparam int EVENT_LONG_DESCRIPTOR = 19;
    localparam int EVENT_NO_BUFFER = 20;

    int        event_address[$];
    bit [31:0] event_data[$];

    bit        event_in_flight[$];

    function automatic void add_write_event(input int slot, input int symbol, input int address, input bit [31:0] data,
                                            input bit in_flight);
        event_kind.push_back(EVENT_WRITE);
        event_slot.push_back(slot);
        event_symbol.push_back(symbol);
        event_count.push_back(event_address.size());
        event_duration_us.push_back(0.0);
        event_address.push_back(address);
        event_data.push_back(data);
        event_in_flight.push_back(in_flight);
    endfunction

    bit register_map_test = 1'b0;

    // MDIO at the pins: frames after their preamble, start bits first
    bit [31:0] mdio_frames[$];
    bit [31:0] mdio_word = 32'h0;
    int        mdio_bits = -1;
    int        mdio_ones = 0;
    real       mdc_last_rise_ps = -1.0;
    real       mdc_shortest_ps = 1.0e12;
    int        mdc_edges = 0;

    function automatic void add_event(input string name, input int slot, input int symbol, input int count,
                                      input real duration_us);
        int code;

        code = event_code(name);
        if (code < 0) begin
            fail($sformatf("unknown scenario '%s'", name));
            return;
        end
        event_kind.push_back(code);
        event_slot.push_back(slot);
        event_symbol.push_back(symbol);
        event_count.push_back(count);
        event_duration_us.push_back(duration_us);
    endfunction

    // fronthaul position of pair 0, set at every frame start
    int fh_index = NO_SLOT;
    int fh_symbol = 0;

    function automatic void fronthaul_position(input int index, input int symbol);
        fh_index = index;
        fh_symbol = symbol;
    endfunction

    // radio-unit stalls: pair, first slot index and symbol, symbols without a frame
    int stall_pair[$];
    int stall_slot[$];
    int stall_symbol[$];
    int stall_symbols[$];

    function automatic bit stalled(input int pair, input int index, input int symbol);
        int position;

        position = index * 14 + symbol;
        foreach (stall_pair[i])
            if ((stall_pair[i] < 0 || stall_pair[i] == pair) && position >= stall_slot[i] * 14 + stall_symbol[i] &&
                position < stall_slot[i] * 14 + stall_symbol[i] + stall_symbols[i])
                return 1'b1;
        return 1'b0;
    endfunction

    // a negative pair stalls both
    function automatic void add_stall(input int pair, input int slot, input int symbol, input int symbols);
        stall_pair.push_back(pair);
        stall_slot.push_back(slot);
        stall_symbol.push_back(symbol);
        stall_symbols.push_back(symbols);
        for (int c = 0; c < CARRIERS; c++)
            if (pair < 0 || c / 2 == pair)
                add_allowance(ALLOW_RELOCK, c, slot, slot + 10, slot, REASON_3_4);
    endfunction

    // Resets of one domain. An armed access is launched when the domain's own
    // synchronized reset is seen to rise, so that its first beat reaches the
    // port in the first cycle after the release.
    localparam int DOMAIN_CORE = 0;
    localparam int DOMAIN_RX0 = 1;
    localparam int DOMAIN_RX1 = 2;
    localparam int DOMAIN_TX = 3;
    localparam int DOMAIN_HOST_RX = 4;
    localparam int DOMAIN_HOST_TX = 5;
    localparam int DOMAINS = 6;

    bit  access_armed [DOMAINS];
    real release_ps [DOMAINS];
    int  releases_seen [DOMAINS];
    int  accesses_launched [DOMAINS];
    bit  pin_reset = 1'b0;
    bit  fh_restart [2] = '{1'b0, 1'b0};

    function automatic string domain_name(input int domain);
        case (domain)
            DOMAIN_CORE: return "core";
            DOMAIN_RX0: return "rx pair 0";
            DOMAIN_RX1: return "rx pair 1";
            DOMAIN_TX: return "tx";
            DOMAIN_HOST_RX: return "host_rx";
            default: return "host_tx";
        endcase
    endfunction

    // The first beat of an access must be taken by the port's first clock edge
    // after the release: later than the release and at most one period after it.
    function automatic void access_landed(input int domain, input real taken_ps, input real period_ps);
        real after;

        after = taken_ps - release_ps[domain];
        accesses_launched[domain]++;
        if (after > 0.0 && after <= period_ps + 1.0) begin
            pass();
            $display("tb_top: %s access taken %0.0f ps after the release, first cycle of %0.0f ps at %0t",
                     domain_name(domain), after, period_ps, $time);
        end else begin
            fail($sformatf("%s access taken %0.0f ps after the release, outside the first cycle of %0.0f ps",
                           domain_name(domain), after, period_ps));
        end
    endfunction

    // host frames queued ahead of the descriptors and the PHY's link state
    logic [8:0] urgent_bytes[$];
    bit         host_link_up = 1'b1;
    bit         host_reset_armed = 1'b0;
    bit         host_line_hold = 1'b0;
    bit         parser_cut_armed = 1'b0;
    real        link_blip_at = -1.0;
    bit         access_now = 1'b0;
    int         access_domain = 0;
    logic [8:0] access_bytes[$];
    real        host_cut_until = -1.0;
    real        event_frames_until = -1.0;
    int         host_frames_cut = 0;
    int         answers_expected = 0;
    int         answers_id = 0;
    int         answers_straddling = 0;

    function automatic void host_send(input frame_t frame);
        for (int i = 0; i < 7; i++)
            urgent_bytes.push_back(9'h155);
        urgent_bytes.push_back(9'h1d5);
        foreach (frame[i])
            urgent_bytes.push_back({1'b1, frame[i]});
        for (int i = 0; i < 12; i++)
            urgent_bytes.push_back(9'h0dd);
    endfunction

    function automatic frame_t with_fcs(input frame_t frame);
        frame_t    result;
        bit [31:0] fcs;

        result = frame;
        while (result.size() < 60)
            result.push_back(8'h00);
        fcs = ethernet_crc(result, 0, result.size() - 1);
        for (int i = 0; i < 4; i++)
            result.push_back(fcs[8 * i +: 8]);
        return result;
    endfunction

    // message to the image, the second header byte being the carrier or the entry count
    bit [47:0] image_mac = 48'h0200_0000_0001;

    function automatic frame_t host_message(input byte unsigned kind, input byte unsigned second);
        frame_t frame;

        frame = {};
        for (int i = 5; i >= 0; i--)
            frame.push_back(image_mac[8 * i +: 8]);
        frame = {frame, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h88, 8'hb5, kind, second, 8'h00, 8'h00};
        return frame;
    endfunction

    // register messages with up to four entries, for the register scenarios
    function automatic frame_t register_writes(input int address[$], input bit [31:0] value[$]);
        frame_t frame;

        frame = host_message(8'h02, 8'(address.size()));
        foreach (address[i]) begin
            frame.push_back(byte'(address[i] >> 8));
            frame.push_back(byte'(address[i]));
            frame.push_back(8'h00);
            frame.push_back(8'h00);
            for (int b = 3; b >= 0; b--)
                frame.push_back(value[i][8 * b +: 8]);
        end
        return with_fcs(frame);
    endfunction

    function automatic frame_t register_reads(input int address[$]);
        frame_t frame;

        frame = host_message(8'h03, 8'(address.size()));
        foreach (address[i]) begin
            frame.push_back(byte'(address[i] >> 8));
            frame.push_back(byte'(address[i]));
            frame.push_back(8'h00);
            frame.push_back(8'h00);
        end
        return with_fcs(frame);
    endfunction

    // the last register answer, for the scenario that waits for it
    int        register_answers_seen = 0;
    bit        register_test_running = 1'b0;
    int        answer_address[$];
    bit [31:0] answer_value[$];
    bit [47:0] answer_destination;

    function automatic frame_t register_write(input int address, input bit [31:0] value);
        frame_t frame;

        frame = host_message(8'h02, 8'd1);
        frame.push_back(byte'(address >> 8));
        frame.push_back(byte'(address));
        frame.push_back(8'h00);
        frame.push_back(8'h00);
        for (int i = 3; i >= 0; i--)
            frame.push_back(value[8 * i +: 8]);
        return with_fcs(frame);
    endfunction

    // a read frame longer than needed takes padding, which the parser never takes for an entry
    function automatic frame_t register_read(input int address, input int length);
        frame_t frame;

        frame = host_message(8'h03, 8'd1);
        frame.push_back(byte'(address >> 8));
        frame.push_back(byte'(address));
        frame.push_back(8'h00);
        frame.push_back(8'h00);
        while (frame.size() < length - 4)
            frame.push_back(8'h00);
        return with_fcs(frame);
    endfunction

    // descriptor frame grown with padding after its words, new FCS
    function automatic frame_t padded(input frame_t frame, input int length);
        frame_t body;

        for (int i = 0; i < frame.size() - 4; i++)
            body.push_back(frame[i]);
        while (body.size() < length - 4)
            body.push_back(8'h00);
        return with_fcs(body);
    endfunction

    // a descriptor that never reached the image drops its slot for reason 1
    function automatic void descriptor_lost(input frame_t frame);
        int carrier;
        int number;

        if (frame.size() < 22 || frame[14] != 8'h01)
            return;
        carrier = frame[15] & 3;
        number = {frame[20], frame[21]};
        if (!in_case(number))
            return;
        add_allowance(ALLOW_HOST, carrier, signed_index(number), signed_index(number), signed_index(number), 32'h2);
        $display("tb_top: descriptor of carrier %0d slot %0d not delivered at %0t", carrier, number, $time);
    endfunction

    // decoder-link clock breaks, cut frames and frame order
    real dl_break_until = -1.0;
    int  dl_cuts = 0;
    int  dl_frame_starts [CARRIERS] = '{0, 0, 0, 0};
    int  last_ordinal [CARRIERS] = '{NO_SLOT, NO_SLOT, NO_SLOT, NO_SLOT};

    // Each tx reset of a scenario as the tx domain saw it, with the last frame that every carrier
    // had received at its fall (entry hold * CARRIERS + carrier). The reader's hand-off of each
    // symbol to its framer and the time its frame was whole in the crossing FIFO come from the
    // hierarchy, so a netlist run has neither.
    real tx_down_ps[$];
    real tx_up_ps[$];
    int  tx_before[$];
    bit  framer_watched = 1'b0;
    real handoff_ps [CARRIERS][int];
    real whole_ps [CARRIERS][int];
    real received_ps [CARRIERS][int];

    function automatic int frame_ordinal(input int key);
        return signed_index(key / 16) * 16 + key % 16;
    endfunction

    function automatic void tx_held(input real down_ps);
        tx_down_ps.push_back(down_ps);
        tx_up_ps.push_back(-1.0);
        for (int c = 0; c < CARRIERS; c++)
            tx_before.push_back(last_ordinal[c]);
    endfunction

    // +corrupt=tx_release takes the release three symbol periods early, which is more than the gap
    // between two slots, to see the frames of symbols read in the reset counted missing
    function automatic void tx_released(input real up_ps);
        tx_up_ps[tx_up_ps.size() - 1] = up_ps - (corrupt("tx_release") ? 3.0 * SLOT_PS / 14.0 : 0.0);
    endfunction

    function automatic void symbol_handoff(input int carrier, input int key);
        handoff_ps[carrier][key] = $realtime;
    endfunction

    function automatic void frame_whole(input int carrier, input int key);
        whole_ps[carrier][key] = $realtime;
    endfunction

    // Frames that wait in the transmit FIFO leave after exactly one idle byte per lane. A frame
    // counts as waiting when it was whole in the crossing FIFO 200 ns before the frame ahead of it
    // had left the pins, which covers the crossing of its count into tx_sclk and the output cells.
    // Every such frame is judged, and each carrier's misses are shown once at the end.
    localparam real WAITING_MARGIN_PS = 200_000.0;

    int     waiting_wanted = 0;
    int     waiting_judged [CARRIERS] = '{0, 0, 0, 0};
    int     waiting_missed [CARRIERS] = '{0, 0, 0, 0};
    string  waiting_first_miss [CARRIERS];
    int     waiting_gaps [longint];

    function automatic void frame_spacing(input int carrier, input int key, input longint idle_bits,
                                          input real ahead_end_ps);
        real waited_ps;

        if (!whole_ps[carrier].exists(key))
            return;
        waited_ps = ahead_end_ps - whole_ps[carrier][key];
        if (waited_ps < WAITING_MARGIN_PS)
            return;
        waiting_judged[carrier]++;
        waiting_gaps[idle_bits] = waiting_gaps.exists(idle_bits) ? waiting_gaps[idle_bits] + 1 : 1;
        if (idle_bits == 8) begin
            pass();
        end else begin
            if (waiting_missed[carrier] == 0)
                waiting_first_miss[carrier] = $sformatf("slot %0d symbol %0d (%0.3f idle bytes after %0.3f us in the FIFO, at %0t)",
                                                        key / 16, key % 16, idle_bits / 8.0, waited_ps / 1.0e6, $time);
            waiting_missed[carrier]++;
        end
    endfunction

    // the widest start-to-start interval of two frames of consecutive symbols of one slot, in
    // symbol periods T, for the spacing that the interface states; measured, not checked
    localparam real LINK_BIT_PS = 1.0e6 / 600.0;
    localparam real SYMBOL_PERIOD_PS = 125.0e6 / 14.0;

    longint widest_bits = 0;
    int     widest_key = 0;

    function automatic void frame_interval(input int carrier, input int key, input int ahead_key, input longint bits);
        if (key % 16 == 0 || key % 16 == 15 || ahead_key != key - 1 || bits <= widest_bits)
            return;
        widest_bits = bits;
        widest_key = key;
    endfunction

    function automatic void interval_summary();
        if (widest_bits > 0)
            $display("tb_top: widest decoder-link frame interval %0.4f T (%0.1f core cycles), before slot %0d symbol %0d",
                     widest_bits * LINK_BIT_PS / SYMBOL_PERIOD_PS, widest_bits * LINK_BIT_PS * 112.5e-6,
                     widest_key / 16, widest_key % 16);
    endfunction

    function automatic void waiting_summary();
        string text;
        int    judged;

        text = "";
        judged = 0;
        foreach (waiting_gaps[bits])
            text = {text, $sformatf(" %0.3f: %0d,", bits / 8.0, waiting_gaps[bits])};
        for (int c = 0; c < CARRIERS; c++) begin
            judged += waiting_judged[c];
            if (waiting_missed[c] > 0)
                fail($sformatf("carrier %0d: %0d of %0d frames that waited in the transmit FIFO followed other than one idle byte a lane, first %s",
                               c, waiting_missed[c], waiting_judged[c], waiting_first_miss[c]));
        end
        $display("tb_top: %0d frames judged as waiting in the transmit FIFO, by idle bytes a lane before them:%s", judged,
                 (text.len() > 0) ? text.substr(0, text.len() - 2) : " none");
        if (waiting_wanted == 0)
            return;
        if (judged >= waiting_wanted)
            pass();
        else
            fail($sformatf("%0d frames judged as waiting in the transmit FIFO, the case needs %0d", judged, waiting_wanted));
    endfunction

    function automatic void dl_clock_break(input int carrier, input real gap_ps, input bit in_frame,
                                           input bit header_known, input int number, input int symbol);
        int ordinal;

        if (last_ordinal[carrier] == NO_SLOT)
            return;
        if ($realtime > dl_break_until) begin
            fail($sformatf("carrier %0d decoder-link clock stopped for %0.1f ns outside a reset", carrier, gap_ps / 1000.0));
            return;
        end
        if (!in_frame) begin
            $display("tb_top: carrier %0d decoder-link clock stopped for %0.1f ns at %0t", carrier, gap_ps / 1000.0, $time);
            return;
        end
        $display("tb_top: carrier %0d decoder-link clock stopped for %0.1f ns inside a frame at %0t", carrier,
                 gap_ps / 1000.0, $time);
        dl_cuts++;

        // a frame lost whole never comes back
        if (header_known) begin
            ordinal = signed_index(number) * 16 + symbol;
            if (ordinal > last_ordinal[carrier])
                last_ordinal[carrier] = ordinal;
        end
    endfunction

    function automatic bit drop_frame_ok(input int carrier, input frame_t frame);
        if (frame.size() != 24 || frame[8] != (8'(DL_VERSION << 4) | carrier) || frame[9] != DROP_SYMBOL)
            return 1'b0;
        for (int i = 12; i < 20; i++)
            if (i != 16 && frame[i] != 8'h00)
                return 1'b0;
        return (frame[16] & 8'h0f) == 8'h01;
    endfunction

    // UCI report order and gaps
    int last_report_index [CARRIERS] = '{NO_SLOT, NO_SLOT, NO_SLOT, NO_SLOT};

    function automatic bit same_report(input frame_t got, input frame_t want);
        if (got.size() < want.size() || want.size() < 6)
            return 1'b0;
        for (int i = 0; i < want.size(); i++)
            if (i == 2) begin
                if ((got[i] & 8'hfd) != (want[i] & 8'hfd))
                    return 1'b0;
            end else if (i != 4 && i != 5 && got[i] != want[i]) begin
                return 1'b0;
            end
        return 1'b1;
    endfunction

    // the gap flag and count tell how many reports were lost since the previous one
    function automatic void report_gap_check(input int carrier, input frame_t body);
        int index;
        int missing;
        int count;
        bit flag;

        index = signed_index({body[0], body[1]});
        missing = 0;
        for (int i = (last_report_index[carrier] == NO_SLOT) ? 0 : last_report_index[carrier] + 1; i < index; i++)
            if (expected_report[carrier].exists(slot_number(i)) && !seen_report[carrier].exists(slot_number(i)) &&
                !allowance(ALLOW_CORE, carrier, slot_number(i)))
                missing++;
        flag = (body[2] >> 1) & 1;
        count = {body[4], body[5]};
        if (index <= last_report_index[carrier]) begin
            fail($sformatf("carrier %0d report of slot %0d out of order", carrier, slot_number(index)));
        end else if (missing > 0 || (last_report_index[carrier] != NO_SLOT && (flag || count != 0))) begin
            if (flag == (missing > 0) && count == missing)
                pass();
            else
                fail($sformatf("carrier %0d report of slot %0d has gap flag %0d and count %0d after %0d lost reports",
                               carrier, slot_number(index), flag, count, missing));
        end
        if (index > last_report_index[carrier])
            last_report_index[carrier] = index;
    endfunction

    // decoder-link frame check
    int dl_ignored = 0;
    int dl_allowed_drops = 0;
    bit dl_differs [CARRIERS][int];
    int dl_equal = 0;
    int dl_default_used = 0;
    bit dl_noise_words [int];

    // the header fields, payload and CRC in which a frame differs from the model
    function automatic string frame_difference(input frame_t got, input frame_t want);
        string names [9] = '{"H0", "symbol", "slot", "N", "M", "H8", "noise word", "payload", "CRC"};
        int    first [9];
        int    last [9];
        string text;

        first = '{8, 9, 10, 12, 14, 16, 17, 20, want.size() - 4};
        last = '{8, 9, 11, 13, 15, 16, 19, want.size() - 5, want.size() - 1};
        text = (got.size() == want.size()) ? "" : $sformatf(" length %0d for %0d,", got.size(), want.size());
        foreach (names[f])
            for (int i = first[f]; i <= last[f]; i++)
                if (i >= got.size() || got[i] != want[i]) begin
                    text = {text, " ", names[f], ","};
                    break;
                end
        return text.substr(0, text.len() - 2);
    endfunction

    function automatic int noise_field(input frame_t frame);
        return {frame[17], frame[18], frame[19]};
    endfunction

    function automatic int frame_crc_field(input frame_t frame);
        return {frame[frame.size() - 4], frame[frame.size() - 3], frame[frame.size() - 2], frame[frame.size() - 1]};
    endfunction

    function automatic bit same(input frame_t got, input frame_t want, input int length);
        if (got.size() < length || want.size() < length)
            return 1'b0;
        for (int i = 0; i < length; i++)
            if (got[i] != want[i])
                return 1'b0;
        return 1'b1;
    endfunction

    // a frame with another slot number and its CRC made again, when the CRC was good
    function automatic frame_t renumbered(input frame_t frame, input int number);
        frame_t    result;
        bit [31:0] crc;

        result = frame;
        if (frame_crc(frame, 8, frame.size() - 5) !=
            {frame[frame.size() - 4], frame[frame.size() - 3], frame[frame.size() - 2], frame[frame.size() - 1]})
            return frame;
        result[10] = byte'(number >> 8);
        result[11] = byte'(number);
        crc = frame_crc(result, 8, result.size() - 5);
        for (int i = 0; i < 4; i++)
            result[result.size() - 4 + i] = crc[31 - 8 * i -: 8];
        return result;
    endfunction

    function automatic void dl_frame_received(input int carrier, input frame_t frame);
        int        slot;
        int        symbol;
        int        key;
        int        ordinal;
        bit [31:0] crc;

        frames_seen++;
        if (frame[9] == 0 || frame[9] == DROP_SYMBOL)
            dl_outcomes[carrier]++;
        if (jump_carriers[carrier] && case_number(carrier, {frame[10], frame[11]}) != {frame[10], frame[11]})
            frame = renumbered(frame, case_number(carrier, {frame[10], frame[11]}));
        slot = {frame[10], frame[11]};
        symbol = frame[9];
        key = slot * 16 + symbol;
        crc = frame_crc(frame, 8, frame.size() - 5);
        sweep_frame_seen(carrier, slot, symbol, frame);

        if (loopback) begin
            if (!sent_fh[carrier].exists(key)) begin
                dl_ignored++;
            end else if (same(frame, sent_fh[carrier][key], sent_fh[carrier][key].size())) begin
                pass();
                seen_dl[carrier][key] = 1'b1;
            end else begin
                fail($sformatf("carrier %0d looped frame of slot %0d symbol %0d differs", carrier, slot, symbol));
            end
            return;
        end

        if ((frame[8] & 8'h03) != carrier)
            fail($sformatf("carrier %0d lanes carry a frame of carrier %0d", carrier, frame[8] & 8'h03));
        if (crc != frame_crc_field(frame))
            fail($sformatf("carrier %0d frame of slot %0d symbol %0d has a bad CRC", carrier, slot, symbol));

        // slots in order and symbols in order, so a repeated, stale or replayed frame stands out
        received_ps[carrier][key] = $realtime;
        ordinal = signed_index(slot) * 16 + symbol;
        if (ordinal <= last_ordinal[carrier] && in_case(slot))
            fail($sformatf("carrier %0d frame of slot %0d symbol %0d out of order, stale or repeated", carrier, slot, symbol));
        if (ordinal > last_ordinal[carrier])
            last_ordinal[carrier] = ordinal;

        if (!sweep_held(carrier, slot, 1'b1, frame))
            dl_frame_expected(carrier, frame);
    endfunction

    // the frame against the model, once its slot's expected frames are known
    function automatic void dl_frame_expected(input int carrier, input frame_t frame);
        int slot;
        int symbol;
        int key;
        int reason;

        slot = {frame[10], frame[11]};
        symbol = frame[9];
        key = slot * 16 + symbol;
        if (seen_dl[carrier].exists(key)) begin
            fail($sformatf("carrier %0d slot %0d symbol %0d sent twice", carrier, slot, symbol));
        end else if (expected_dl[carrier].exists(key)) begin
            seen_dl[carrier][key] = 1'b1;
            if (frame.size() == expected_dl[carrier][key].size() &&
                same(frame, expected_dl[carrier][key], frame.size())) begin
                pass();
                dl_equal++;
                if (symbol != DROP_SYMBOL) begin
                    dl_default_used += (frame[16] >> 2) & 1;
                    dl_noise_words[noise_field(frame)] = 1'b1;
                end
            end else begin
                fail($sformatf("carrier %0d slot %0d symbol %0d differs from the model in%s", carrier, slot, symbol,
                               frame_difference(frame, expected_dl[carrier][key])));
                dl_differs[carrier][slot] = 1'b1;
                $display("tb_top:   got  %s, noise word %06x, CRC %08x", to_hex(frame), noise_field(frame),
                         frame_crc_field(frame));
                $display("tb_top:   want %s, noise word %06x, CRC %08x", to_hex(expected_dl[carrier][key]),
                         noise_field(expected_dl[carrier][key]), frame_crc_field(expected_dl[carrier][key]));
            end
        end else if (symbol == DROP_SYMBOL && in_case(slot) && drop_allowed(carrier, slot)) begin
            reason = frame[16] >> 4;
            seen_dl[carrier][key] = 1'b1;
            dl_allowed_drops++;
            if (!drop_frame_ok(carrier, frame))
                fail($sformatf("carrier %0d drop frame of slot %0d malformed: %s", carrier, slot, to_hex(frame)));
            else if (reason_allowed(carrier, slot, reason))
                pass();
            else
                fail($sformatf("carrier %0d slot %0d dropped for reason %0d in a fault window", carrier, slot, reason));
        end else if (!in_case(slot)) begin
            dl_ignored++;
        end else begin
            fail($sformatf("carrier %0d sent an unexpected frame, slot %0d symbol %0d", carrier, slot, symbol));
            $display("tb_top:   got  %s", to_hex(frame));
        end
    endfunction

    // gap counts of every report received, for REPORT_GAPS, and of the case's reports per carrier
    longint gap_sum = 0;
    int     gaps_carried [CARRIERS] = '{0, 0, 0, 0};
    int     events_lost_expected = 0;

    // UCI report check, body from the slot number on
    int reports_ignored = 0;
    int reports_received = 0;

    // report latency after the slot's last element, in 10 us bins
    real latency_worst = 0.0;
    real latency_sum = 0.0;
    int  latency_count = 0;
    int  latency_bins [30];

    function automatic void latency_summary();
        string text;

        if (latency_count == 0)
            return;
        $display("tb_top: report latency over %0d reports, worst %0.1f us, mean %0.1f us", latency_count,
                 latency_worst / 1.0e6, latency_sum / latency_count / 1.0e6);
        text = "";
        foreach (latency_bins[i])
            if (latency_bins[i] != 0)
                text = {text, $sformatf(" %0d-%0d us: %0d,", 10 * i, 10 * i + 10, latency_bins[i])};
        $display("tb_top: report latency bins%s", text);
    endfunction

    // reports of each carrier by the slot number on the wire, and their deadlines
    bit  reported [CARRIERS][int];
    int  reports_sent [CARRIERS] = '{0, 0, 0, 0};
    int  reports_repeated [CARRIERS] = '{0, 0, 0, 0};
    int  deadline_checked [CARRIERS] = '{0, 0, 0, 0};
    int  deadline_missed [CARRIERS] = '{0, 0, 0, 0};
    real carrier_latency_worst [CARRIERS] = '{0.0, 0.0, 0.0, 0.0};
    bit  report_good [CARRIERS][int];
    int  reports_discarded [CARRIERS] = '{0, 0, 0, 0};
    int  dl_outcomes [CARRIERS] = '{0, 0, 0, 0};

    function automatic void carrier_summary();
        for (int c = 0; c < CARRIERS; c++)
            $display("tb_top: carrier %0d sent %0d UCI reports, %0d with a number already reported, %0d of %0d late, worst %0.1f us",
                     c, reports_sent[c], reports_repeated[c], deadline_missed[c], deadline_checked[c],
                     carrier_latency_worst[c] / 1.0e6);
    endfunction

    // A slot number may come back only after a restart of the numbering, and
    // then only from the numbers in use before it.
    function automatic bit repeat_allowed(input int carrier, input int number);
        return jump_carriers[carrier] && signed_index(number) < jump_index;
    endfunction

    function automatic void report_received(input int carrier, input frame_t body);
        int  slot;

        if (carrier >= CARRIERS) begin
            fail($sformatf("UCI report names carrier %0d", carrier));
            return;
        end
        slot = {body[0], body[1]};
        reports_sent[carrier]++;
        reports_discarded[carrier] += {body[4], body[5]};
        if (reported[carrier].exists(slot)) begin
            reports_repeated[carrier]++;
            if (!repeat_allowed(carrier, slot)) begin
                fail($sformatf("carrier %0d reported slot number %0d twice", carrier, slot));
                return;
            end
        end
        reported[carrier][slot] = 1'b1;

        slot = case_number(carrier, slot);
        body[0] = byte'(slot >> 8);
        body[1] = byte'(slot);
        gap_sum += {body[4], body[5]};
        reports_received++;
        sweep_report_received(carrier, slot, body);
        if (!sweep_held(carrier, slot, 1'b0, body))
            report_expected(carrier, slot, body);
    endfunction

    function automatic void report_expected(input int carrier, input int slot, input frame_t body);
        real latency;

        if (seen_report[carrier].exists(slot)) begin
            fail($sformatf("carrier %0d report of slot %0d sent twice", carrier, slot));
            return;
        end
        if (expected_report[carrier].exists(slot)) begin
            gaps_carried[carrier] += {body[4], body[5]};
            report_gap_check(carrier, body);
            seen_report[carrier][slot] = 1'b1;
            if (same_report(body, expected_report[carrier][slot])) begin
                pass();
                report_good[carrier][slot] = 1'b1;
            end else if (drop_allowed(carrier, slot) && body[2][0] && reason_allowed(carrier, slot, body[2] >> 4))
                pass();
            else begin
                fail($sformatf("carrier %0d report of slot %0d differs from the model", carrier, slot));
                $display("tb_top:   got  %s", to_hex(body));
                $display("tb_top:   want %s", to_hex(expected_report[carrier][slot]));
            end
            if (slot_end_ps[carrier].exists(slot)) begin
                latency = $realtime - slot_end_ps[carrier][slot];
                latency_count++;
                latency_sum += latency;
                if (latency > latency_worst)
                    latency_worst = latency;
                latency_bins[latency >= 290.0e6 ? 29 : int'($floor(latency / 10.0e6))]++;
                deadline_checked[carrier]++;
                if (latency > carrier_latency_worst[carrier])
                    carrier_latency_worst[carrier] = latency;
                if (latency <= REPORT_DEADLINE_PS)
                    pass();
                else begin
                    deadline_missed[carrier]++;
                    fail($sformatf("carrier %0d report of slot %0d after %0.1f us", carrier, slot, latency / 1.0e6));
                end
            end
        end else if (!in_case(slot)) begin
            reports_ignored++;
        end else begin
            fail($sformatf("carrier %0d sent an unexpected report for slot %0d", carrier, slot));
        end
    endfunction

    // Reports taken into the transmit FIFO when the link fell, by carrier, slot and the gap
    // count each carried. REPORT_GAPS must then equal the gap counts received exactly.
    bit gaps_exact = 1'b0;
    int fifo_lost_carrier[$];
    int fifo_lost_slot[$];
    int fifo_lost_gap[$];

    // Every report that the model expects and that never arrived before the carrier's last
    // report must be counted in the gap counts of the reports received.
    function automatic void gap_accounting(input int last_index);
        for (int c = 0; c < CARRIERS; c++) begin
            int expected;
            int received;
            int missing;

            expected = 0;
            received = 0;
            missing = 0;
            for (int i = 0; i < last_index; i++) begin
                if (!expected_report[c].exists(slot_number(i)) || allowance(ALLOW_CORE, c, slot_number(i)))
                    continue;
                expected++;
                if (seen_report[c].exists(slot_number(i)))
                    received++;
                else if (i < last_report_index[c])
                    missing++;
            end
            $display("tb_top: carrier %0d: %0d reports expected, %0d received, %0d lost before the last one, %0d in gap counts",
                     c, expected, received, missing, gaps_carried[c]);
            if (missing == gaps_carried[c])
                pass();
            else
                fail($sformatf("carrier %0d lost %0d reports and its reports counted %0d", c, missing, gaps_carried[c]));
        end

        foreach (fifo_lost_carrier[i]) begin
            int c;
            int index;

            c = fifo_lost_carrier[i];
            index = signed_index(fifo_lost_slot[i]);
            if (seen_report[c].exists(fifo_lost_slot[i]))
                fail($sformatf("carrier %0d report of slot %0d arrived although the link fell at its commit", c,
                               fifo_lost_slot[i]));
            else if (last_report_index[c] == NO_SLOT || last_report_index[c] <= index)
                fail($sformatf("carrier %0d sent no report after the report of slot %0d lost in the transmit FIFO", c,
                               fifo_lost_slot[i]));
            else
                pass();
        end
    endfunction

    // descriptor intake: register reads between the descriptor frames of a release, a padded
    // frame ahead of descriptors that must find the receive FIFO too full, and the counters
    bit burst_reads = 1'b0;
    int rx_drop_index = NO_SLOT;
    int rx_drop_length = 0;
    int rx_drop_followers = 0;
    int host_frames_bad_expected = -1;
    bit descriptors_counted = 1'b0;
    int descriptors_sent [CARRIERS] = '{0, 0, 0, 0};
    int descriptors_rejected [CARRIERS] = '{0, 0, 0, 0};

    // descriptor frames of more than 32 run entries, sent in batches by the scenario
    int     long_batch[$];
    int     long_carrier[$];
    int     long_number[$];
    int     long_reason[$];
    int     long_entries[$];
    int     long_words[$];
    frame_t long_frame[$];

    function automatic void load_long_descriptors();
        int    file;
        string line;
        string hex;
        int    fields [6];

        file = $fopen({vectors, "/long_descriptors.txt"}, "r");
        if (file == 0) begin
            fail($sformatf("no file %s/long_descriptors.txt", vectors));
            return;
        end
        while ($fgets(line, file) > 0) begin
            if (line.len() < 3)
                continue;
            if ($sscanf(line, "%d %d %d %d %d %d %s", fields[0], fields[1], fields[2], fields[3], fields[4], fields[5],
                        hex) != 7) begin
                fail($sformatf("unparsed line '%s' of long_descriptors.txt", line.substr(0, 40)));
                continue;
            end
            long_batch.push_back(fields[0]);
            long_carrier.push_back(fields[1]);
            long_number.push_back(fields[2]);
            long_reason.push_back(fields[3]);
            long_entries.push_back(fields[4]);
            long_words.push_back(fields[5]);
            long_frame.push_back(from_hex(hex));
        end
        $fclose(file);
        if (long_frame.size() == 0)
            fail("long_descriptors.txt holds no descriptor");
    endfunction

    // Descriptor sweep. Each point is one descriptor frame whose last byte leaves the RGMII pins
    // a set time before the first bit of its slot's symbol 0 frame reaches lane 0: a replacement
    // for a slot whose earlier descriptor went out two slots ahead, or the only descriptor of a
    // new slot. Either verdict is allowed, so DESC_ACCEPTED decides which model output the slot
    // must then match, and the event and the slot's output must agree with it.
    localparam int SWEEP_REPLACEMENT = 0;
    localparam int SWEEP_NEW = 1;
    localparam int VERDICT_NONE = -1;
    localparam int VERDICT_ACCEPTED = 0;
    localparam int VERDICT_REJECTED = 1;

    bit     sweep_planned = 1'b0;
    real    sweep_span_ps = 0.0;
    int     sweep_carrier[$];
    int     sweep_index[$];
    int     sweep_kind[$];
    real    sweep_planned_ps[$];
    frame_t sweep_frames[$];
    real    sweep_target_ps[$];
    real    sweep_end_ps[$];
    real    sweep_start_ps[$];
    int     sweep_verdict[$];
    int     sweep_event_reason[$];
    int     sweep_primary_count[$];
    int     sweep_alternative_count[$];
    int     sweep_frames_seen[$];
    int     sweep_primary_frames[$];
    int     sweep_alternative_frames[$];
    int     sweep_drop_reason[$];
    bit     sweep_primary_report[$];
    bit     sweep_alternative_report[$];
    bit     sweep_report_seen[$];
    int     sweep_point [CARRIERS][int];
    int     sweep_due[$];
    int     sweep_frames_ended = 0;
    int     sweep_frames_missed = 0;
    int     sweep_rejected [CARRIERS] = '{0, 0, 0, 0};
    frame_t sweep_primary_dl [CARRIERS][int];
    frame_t sweep_primary_uci [CARRIERS][int];
    frame_t sweep_alternative_dl [CARRIERS][int];
    frame_t sweep_alternative_uci [CARRIERS][int];

    // points from sweep.txt, and the outputs for a rejected descriptor from the model
    function automatic void load_sweep();
        int     file;
        string  line;
        string  hex;
        int     carrier;
        int     index;
        int     kind;
        longint lead;
        int     number;

        file = $fopen({vectors, "/sweep.txt"}, "r");
        if (file == 0) begin
            fail($sformatf("no file %s/sweep.txt for the descriptor sweep", vectors));
            return;
        end
        while ($fgets(line, file) > 0) begin
            if (line.len() < 3)
                continue;
            if ($sscanf(line, "%d %d %d %d %s", carrier, index, kind, lead, hex) != 5 || carrier < 0 ||
                carrier >= CARRIERS || kind < SWEEP_REPLACEMENT || kind > SWEEP_NEW) begin
                fail($sformatf("unparsed sweep line '%s'", line.substr(0, 40)));
                continue;
            end
            sweep_point[carrier][index] = sweep_carrier.size();
            sweep_carrier.push_back(carrier);
            sweep_index.push_back(index);
            sweep_kind.push_back(kind);
            sweep_planned_ps.push_back(real'(lead));
            sweep_frames.push_back(from_hex(hex));
            sweep_target_ps.push_back(-1.0);
            sweep_end_ps.push_back(-1.0);
            sweep_start_ps.push_back(-1.0);
            sweep_verdict.push_back(VERDICT_NONE);
            sweep_event_reason.push_back(-1);
            sweep_primary_count.push_back(0);
            sweep_alternative_count.push_back(0);
            sweep_frames_seen.push_back(0);
            sweep_primary_frames.push_back(0);
            sweep_alternative_frames.push_back(0);
            sweep_drop_reason.push_back(-1);
            sweep_primary_report.push_back(1'b0);
            sweep_alternative_report.push_back(1'b0);
            sweep_report_seen.push_back(1'b0);
        end
        $fclose(file);
        if (sweep_carrier.size() == 0)
            fail("descriptor sweep without points");

        for (int c = 0; c < CARRIERS; c++) begin
            read_frames($sformatf("sweep_dl_c%0d.txt", c), 1'b1, sweep_alternative_dl[c]);
            read_frames($sformatf("sweep_uci_c%0d.txt", c), 1'b0, sweep_alternative_uci[c]);
        end

        // the outputs for an accepted descriptor are the usual ones, kept aside for the comparison
        foreach (sweep_carrier[p]) begin
            carrier = sweep_carrier[p];
            number = slot_number(sweep_index[p]);
            for (int s = 0; s < 16; s++) begin
                if (expected_dl[carrier].exists(number * 16 + s)) begin
                    sweep_primary_dl[carrier][number * 16 + s] = expected_dl[carrier][number * 16 + s];
                    sweep_primary_count[p]++;
                end
                if (sweep_alternative_dl[carrier].exists(number * 16 + s))
                    sweep_alternative_count[p]++;
            end
            if (expected_report[carrier].exists(number))
                sweep_primary_uci[carrier][number] = expected_report[carrier][number];
            if (sweep_primary_count[p] == 0 || sweep_alternative_count[p] == 0 ||
                !sweep_primary_uci[carrier].exists(number) || !sweep_alternative_uci[carrier].exists(number))
                fail($sformatf("sweep point of carrier %0d slot %0d lacks a model output", carrier, number));
        end
        $display("tb_top: descriptor sweep of %0d points over %0.0f ns, frames of %0d bytes", sweep_carrier.size(),
                 sweep_span_ps / 1000.0, sweep_frames[0].size());
    endfunction

    // The fronthaul source foretells the first bit of a slot in its symbol 12, which leaves time
    // to hold the host line free ahead of the frame.
    function automatic void sweep_foretold(input int carrier, input int index, input real start_ps);
        int p;
        int at;

        if (!sweep_planned || !sweep_point[carrier].exists(index) || index >= slots)
            return;
        p = sweep_point[carrier][index];
        sweep_target_ps[p] = start_ps - sweep_planned_ps[p];
        at = 0;
        while (at < sweep_due.size() && sweep_target_ps[sweep_due[at]] <= sweep_target_ps[p])
            at++;
        sweep_due.insert(at, p);
    endfunction

    function automatic void sweep_slot_start(input int carrier, input int index, input real start_ps);
        if (sweep_planned && sweep_point[carrier].exists(index))
            sweep_start_ps[sweep_point[carrier][index]] = start_ps;
    endfunction

    // the point of a carrier and slot number whose frame was sent, or -1
    function automatic int sweep_sent(input int carrier, input int number);
        int p;

        if (!sweep_planned || carrier < 0 || carrier >= CARRIERS || !sweep_point[carrier].exists(slot_index(number)))
            return -1;
        p = sweep_point[carrier][slot_index(number)];
        return (sweep_end_ps[p] >= 0.0) ? p : -1;
    endfunction

    // a reject event of a sweep descriptor, code 1 with its slot, taken once
    function automatic bit sweep_event(input int carrier, input frame_t body);
        int p;

        if (body.size() < 6 || body[0] != 8'h01)
            return 1'b0;
        p = sweep_sent(carrier, {body[4], body[5]});
        if (p < 0 || sweep_event_reason[p] >= 0)
            return 1'b0;
        sweep_event_reason[p] = body[2];
        return 1'b1;
    endfunction

    function automatic void sweep_decide(input int p, input bit accepted);
        sweep_verdict[p] = accepted ? VERDICT_ACCEPTED : VERDICT_REJECTED;
        if (!accepted)
            sweep_reject(sweep_carrier[p], slot_number(sweep_index[p]));
        sweep_release(p);
    endfunction

    // A rejected descriptor gives the slot the other model output: the earlier descriptor's for
    // a replacement, a drop with reason 1 for a new slot.
    function automatic void sweep_reject(input int carrier, input int number);
        sweep_rejected[carrier]++;
        for (int s = 0; s < 16; s++) begin
            if (expected_dl[carrier].exists(number * 16 + s))
                expected_dl[carrier].delete(number * 16 + s);
            if (sweep_alternative_dl[carrier].exists(number * 16 + s))
                expected_dl[carrier][number * 16 + s] = sweep_alternative_dl[carrier][number * 16 + s];
        end
        if (sweep_alternative_uci[carrier].exists(number))
            expected_report[carrier][number] = sweep_alternative_uci[carrier][number];
    endfunction

    // Frames and reports of a sweep slot that leave before its verdict is read (a drop with
    // reason 1 leaves at once when the reader is idle) wait for it.
    int     held_point[$];
    bit     held_frame[$];
    frame_t held_body[$];

    function automatic bit sweep_held(input int carrier, input int number, input bit frame, input frame_t body);
        int p;

        if (!sweep_planned || carrier >= CARRIERS || !sweep_point[carrier].exists(slot_index(number)))
            return 1'b0;
        p = sweep_point[carrier][slot_index(number)];
        if (sweep_verdict[p] != VERDICT_NONE)
            return 1'b0;
        held_point.push_back(p);
        held_frame.push_back(frame);
        held_body.push_back(body);
        return 1'b1;
    endfunction

    function automatic void sweep_release(input int p);
        for (int i = 0; i < held_point.size(); i++)
            if (held_point[i] == p) begin
                if (held_frame[i])
                    dl_frame_expected(sweep_carrier[p], held_body[i]);
                else
                    report_expected(sweep_carrier[p], {held_body[i][0], held_body[i][1]}, held_body[i]);
                held_point.delete(i);
                held_frame.delete(i);
                held_body.delete(i);
                i--;
            end
    endfunction

    function automatic void sweep_frame_seen(input int carrier, input int number, input int symbol, input frame_t frame);
        int p;
        int key;

        if (!sweep_planned || !sweep_point[carrier].exists(slot_index(number)))
            return;
        p = sweep_point[carrier][slot_index(number)];
        key = number * 16 + symbol;
        sweep_frames_seen[p]++;
        if (symbol == DROP_SYMBOL)
            sweep_drop_reason[p] = frame[16] >> 4;
        if (sweep_primary_dl[carrier].exists(key) && frame.size() == sweep_primary_dl[carrier][key].size() &&
            same(frame, sweep_primary_dl[carrier][key], frame.size()))
            sweep_primary_frames[p]++;
        if (sweep_alternative_dl[carrier].exists(key) && frame.size() == sweep_alternative_dl[carrier][key].size() &&
            same(frame, sweep_alternative_dl[carrier][key], frame.size()))
            sweep_alternative_frames[p]++;
    endfunction

    function automatic void sweep_report_received(input int carrier, input int number, input frame_t body);
        int p;

        if (!sweep_planned || carrier >= CARRIERS || !sweep_point[carrier].exists(slot_index(number)))
            return;
        p = sweep_point[carrier][slot_index(number)];
        sweep_report_seen[p] = 1'b1;
        sweep_primary_report[p] = same_report(body, sweep_primary_uci[carrier][number]);
        sweep_alternative_report[p] = same_report(body, sweep_alternative_uci[carrier][number]);
    endfunction

    function automatic real sweep_before(input int p);
        return (sweep_start_ps[p] >= 0.0 && sweep_end_ps[p] >= 0.0) ? sweep_start_ps[p] - sweep_end_ps[p] : -1.0;
    endfunction

    function automatic string sweep_place(input int p);
        string names [2] = '{"replacement", "new slot"};

        if (sweep_before(p) < 0.0)
            return $sformatf("%s of %0.1f ns not sent, carrier %0d slot %0d", names[sweep_kind[p]],
                             sweep_planned_ps[p] / 1000.0, sweep_carrier[p], slot_number(sweep_index[p]));
        return $sformatf("%s %0.1f ns before symbol 0, carrier %0d slot %0d", names[sweep_kind[p]],
                         sweep_before(p) / 1000.0, sweep_carrier[p], slot_number(sweep_index[p]));
    endfunction

    function automatic string sweep_output(input int p);
        if (sweep_frames_seen[p] == 0)
            return "no output";
        if (sweep_frames_seen[p] == sweep_primary_count[p] && sweep_primary_frames[p] == sweep_primary_count[p])
            return (sweep_kind[p] == SWEEP_REPLACEMENT) ? "written with the replacement" : "written with it";
        if (sweep_frames_seen[p] == sweep_alternative_count[p] && sweep_alternative_frames[p] == sweep_alternative_count[p])
            return (sweep_kind[p] == SWEEP_REPLACEMENT) ? "written with the earlier descriptor" : "dropped with reason 1";
        if (sweep_drop_reason[p] >= 0 && sweep_frames_seen[p] == 1)
            return $sformatf("dropped with reason %0d", sweep_drop_reason[p]);
        return $sformatf("%0d frames, %0d as the model gives for acceptance, %0d for a reject", sweep_frames_seen[p],
                         sweep_primary_frames[p], sweep_alternative_frames[p]);
    endfunction

    function automatic string sweep_outcome(input int p);
        string verdict;
        string report;

        case (sweep_verdict[p])
            VERDICT_ACCEPTED: verdict = "accepted";
            VERDICT_REJECTED: verdict = "rejected";
            default: verdict = "no verdict";
        endcase
        if (!sweep_report_seen[p])
            report = ", no report";
        else if (sweep_verdict[p] == VERDICT_ACCEPTED && !sweep_primary_report[p] ||
                 sweep_verdict[p] == VERDICT_REJECTED && !sweep_alternative_report[p])
            report = ", report differs";
        else
            report = "";
        return $sformatf("%s, %s, %s%s", verdict,
                         (sweep_event_reason[p] < 0) ? "no event" : $sformatf("event with reason %0d", sweep_event_reason[p]),
                         sweep_output(p), report);
    endfunction

    // accepted with no event and the slot's own output, or rejected with reason 9 and the other
    function automatic bit sweep_good(input int p);
        bit primary;
        bit alternative;

        primary = sweep_frames_seen[p] == sweep_primary_count[p] && sweep_primary_frames[p] == sweep_primary_count[p];
        alternative = sweep_frames_seen[p] == sweep_alternative_count[p] &&
                      sweep_alternative_frames[p] == sweep_alternative_count[p];
        if (sweep_verdict[p] == VERDICT_ACCEPTED)
            return sweep_event_reason[p] < 0 && primary && sweep_primary_report[p];
        if (sweep_verdict[p] == VERDICT_REJECTED)
            return sweep_event_reason[p] == 9 && alternative && sweep_alternative_report[p];
        return 1'b0;
    endfunction

    // one line a point in order of distance, the runs of equal outcomes, and the coverage
    function automatic void sweep_summary();
        string names [2] = '{"replacement", "new slot"};

        if (!sweep_planned)
            return;
        for (int kind = SWEEP_REPLACEMENT; kind <= SWEEP_NEW; kind++) begin
            int    order[$];
            real   gap;
            real   widest;
            string text;
            int    first;

            foreach (sweep_kind[p])
                if (sweep_kind[p] == kind) begin
                    int at;

                    at = 0;
                    while (at < order.size() && sweep_before(order[at]) >= sweep_before(p))
                        at++;
                    order.insert(at, p);
                end
            foreach (order[i]) begin
                int p;

                p = order[i];
                $display("tb_top: sweep %s: %s", sweep_place(p), sweep_outcome(p));
                if (sweep_good(p))
                    pass();
                else
                    fail($sformatf("sweep %s: %s", sweep_place(p), sweep_outcome(p)));
            end

            first = 0;
            for (int i = 1; i <= order.size(); i++)
                if (i == order.size() || sweep_outcome(order[i]) != sweep_outcome(order[first])) begin
                    $display("tb_top: sweep %s from %0.1f to %0.1f ns, %0d points: %s", names[kind],
                             sweep_before(order[first]) / 1000.0, sweep_before(order[i - 1]) / 1000.0, i - first,
                             sweep_outcome(order[first]));
                    first = i;
                end

            // every core cycle of the span reached
            widest = 0.0;
            for (int i = 1; i < order.size(); i++) begin
                gap = sweep_before(order[i - 1]) - sweep_before(order[i]);
                if (gap > widest)
                    widest = gap;
            end
            text = $sformatf("%0d points of %s descriptors", order.size(), names[kind]);
            if (order.size() > 0)
                text = {text, $sformatf(" from %0.1f to %0.1f ns before symbol 0, largest step %0.1f ns",
                                        sweep_before(order[order.size() - 1]) / 1000.0, sweep_before(order[0]) / 1000.0,
                                        widest / 1000.0)};
            $display("tb_top: sweep coverage, %s", text);
            if (order.size() > 1 && sweep_before(order[order.size() - 1]) >= 0.0 &&
                sweep_before(order[order.size() - 1]) <= CORE_PERIOD_PS &&
                sweep_before(order[0]) >= sweep_span_ps - CORE_PERIOD_PS && widest <= CORE_PERIOD_PS)
                pass();
            else
                fail($sformatf("sweep does not cover %0.0f ns a core cycle at a time: %s", sweep_span_ps / 1000.0, text));
        end
    endfunction

    // every expected frame and report seen once, or the slot dropped where allowed
    function automatic void final_checks(input int last_index);
        int number;
        int missing;

        run_over = 1'b1;
        latency_summary();

        for (int c = 0; c < CARRIERS; c++) begin
            missing = 0;
            for (int i = 0; i < last_index; i++) begin
                number = slot_number(i);
                if (seen_dl[c].exists(number * 16 + DROP_SYMBOL) && drop_allowed(c, number)) begin
                    for (int symbol = 0; symbol < 14; symbol++)
                        if (seen_dl[c].exists(number * 16 + symbol)) begin
                            fail($sformatf("carrier %0d slot %0d sent frames and a drop frame", c, number));
                            break;
                        end
                    continue;
                end
                if (drop_required(c, number))
                    fail($sformatf("carrier %0d slot %0d was not dropped", c, number));
                for (int symbol = 0; symbol < 16; symbol++)
                    if (expected_dl[c].exists(number * 16 + symbol) && !seen_dl[c].exists(number * 16 + symbol) &&
                        !allowance(ALLOW_CORE, c, number) && !tx_loss_allowed(c, number * 16 + symbol))
                        missing++;
                if (expected_report[c].exists(number) && !seen_report[c].exists(number) && !drop_allowed(c, number) &&
                    !allowance(ALLOW_HOST, c, number))
                    fail($sformatf("carrier %0d report of slot %0d missing", c, number));
            end
            if (missing > 0)
                fail($sformatf("carrier %0d: %0d expected frames missing", c, missing));
        end
        scenario_checks(last_index);
        part2_final_checks();
        sweep_summary();
        if (gaps_exact)
            gap_accounting(last_index);
        carrier_summary();
        waiting_summary();
        interval_summary();
        jump_checks(last_index);
    endfunction


    // every expected frame of the slot seen, a drop frame only where the model has one
    function automatic bit slot_whole(input int carrier, input int number);
        if (seen_dl[carrier].exists(number * 16 + DROP_SYMBOL) && !expected_dl[carrier].exists(number * 16 + DROP_SYMBOL))
            return 1'b0;
        for (int symbol = 0; symbol < 16; symbol++)
            if (expected_dl[carrier].exists(number * 16 + symbol) && !seen_dl[carrier].exists(number * 16 + symbol))
                return 1'b0;
        return 1'b1;
    endfunction

    // whole, bit-exact and reported as the model reports it
    function automatic bit slot_good(input int carrier, input int number);
        return slot_whole(carrier, number) && !dl_differs[carrier].exists(number) && report_good[carrier].exists(number);
    endfunction

    // A carrier whose numbering jumps is good again within the relock budget, from
    // then on to the end of the case, and gives at most one UCI report and one
    // decoder-link slot for each slot of the run and two more. Reports discarded in
    // the image count as well, because the report queue hides a flood from the host
    // link by discarding. The other carriers stay bit-exact in every slot.
    localparam int RELOCK_SLOTS = 10;

    real frames_start_ps = 0.0;

    function automatic void jump_checks(input int last_index);
        int run_slots;
        int limit;
        int good_from;
        int good;

        if (jump_carriers == '0)
            return;
        run_slots = int'($ceil(($realtime - frames_start_ps) / SLOT_PS));
        // +corrupt=report_limit halves the allowance, to see the flood checks fail
        limit = corrupt("report_limit") ? run_slots / 2 : run_slots + 2;
        for (int c = 0; c < CARRIERS; c++) begin
            if (jump_carriers[c]) begin
                good_from = -1;
                for (int i = last_index - 1; i >= jump_index && slot_good(c, slot_number(i)); i--)
                    good_from = i;
                if (good_from < 0) begin
                    fail($sformatf("carrier %0d not good again by the end of the case after its jump", c));
                end else begin
                    $display("tb_top: carrier %0d good from slot %0d on, %0d slots after the jump at slot %0d", c,
                             slot_number(good_from), good_from - jump_index, slot_number(jump_index));
                    if (good_from - jump_index <= RELOCK_SLOTS)
                        pass();
                    else
                        fail($sformatf("carrier %0d good again %0d slots after its jump", c, good_from - jump_index));
                end
                $display("tb_top: carrier %0d sent %0d UCI reports and discarded %0d, sent %0d decoder-link slots, in a run of %0d slots, at most %0d allowed",
                         c, reports_sent[c], reports_discarded[c], dl_outcomes[c], run_slots, limit);
                if (reports_sent[c] <= limit)
                    pass();
                else
                    fail($sformatf("carrier %0d flooded the host link with %0d UCI reports in %0d slots", c,
                                   reports_sent[c], run_slots));
                if (reports_sent[c] + reports_discarded[c] <= limit)
                    pass();
                else
                    fail($sformatf("carrier %0d made %0d UCI reports in %0d slots, %0d of them discarded", c,
                                   reports_sent[c] + reports_discarded[c], run_slots, reports_discarded[c]));
                if (dl_outcomes[c] <= limit)
                    pass();
                else
                    fail($sformatf("carrier %0d flooded the decoder link with %0d slots in %0d", c, dl_outcomes[c],
                                   run_slots));
            end else begin
                good = 0;
                for (int i = 0; i < last_index; i++)
                    good += slot_good(c, slot_number(i));
                $display("tb_top: carrier %0d bit-exact in %0d of %0d slots beside the jump", c, good, last_index);
                if (good == last_index && deadline_checked[c] >= last_index && deadline_missed[c] == 0)
                    pass();
                else
                    fail($sformatf("carrier %0d bit-exact in %0d of %0d slots, %0d of %0d reports late", c, good,
                                   last_index, deadline_missed[c], deadline_checked[c]));
            end
        end
    endfunction

    // A carrier that has sent a whole slot after a fault must send every later one whole.
    function automatic void resume_check(input int carrier, input int first, input int last, input int last_index);
        bit resumed;

        if (last >= last_index - 1) begin
            fail($sformatf("carrier %0d fault window ends at slot %0d, too late to see it resume", carrier, slot_number(last)));
            return;
        end
        resumed = 1'b0;
        for (int i = first; i <= last; i++)
            if (slot_whole(carrier, slot_number(i))) begin
                if (!resumed && i > first)
                    $display("tb_top: carrier %0d whole again from slot %0d, %0d slots after the fault slot %0d",
                             carrier, slot_number(i), i - first, slot_number(first));
                resumed = resumed || i > first;
            end else if (resumed) begin
                fail($sformatf("carrier %0d slot %0d lost after the carrier had resumed", carrier, slot_number(i)));
                return;
            end
        if (slot_whole(carrier, slot_number(last + 1)))
            pass();
        else
            fail($sformatf("carrier %0d did not resume by slot %0d", carrier, slot_number(last + 1)));
    endfunction

    // A tx reset may cost a carrier the frames from the first one it had not received when the
    // reset fell up to the first one received after the release. Where the hierarchy shows the
    // hand-offs, each of those frames must also have been handed to the framer before the
    // release, so that no frame of a symbol read after it goes missing. The framer sees the
    // release a few core cycles after the tx domain, which the 100 ns margin covers.
    localparam real HANDOFF_MARGIN_PS = 100_000.0;

    function automatic int tx_after(input int hold, input int carrier);
        int first;

        first = NO_SLOT;
        if (tx_up_ps[hold] < 0.0)
            return tx_before[hold * CARRIERS + carrier];
        foreach (received_ps[carrier][key])
            if (received_ps[carrier][key] > tx_up_ps[hold] && (first == NO_SLOT || frame_ordinal(key) < first))
                first = frame_ordinal(key);
        return (first == NO_SLOT) ? tx_before[hold * CARRIERS + carrier] : first;
    endfunction

    function automatic bit tx_hold_allows(input int hold, input int carrier, input int key);
        int ordinal;

        ordinal = frame_ordinal(key);
        if (ordinal <= tx_before[hold * CARRIERS + carrier] || ordinal >= tx_after(hold, carrier))
            return 1'b0;
        return !framer_watched ||
               (handoff_ps[carrier].exists(key) && handoff_ps[carrier][key] <= tx_up_ps[hold] + HANDOFF_MARGIN_PS);
    endfunction

    function automatic bit tx_loss_allowed(input int carrier, input int key);
        foreach (tx_down_ps[i])
            if (tx_hold_allows(i, carrier, key))
                return 1'b1;
        return 1'b0;
    endfunction

    // expected decoder-link frames of a carrier missing for one tx reset, or for any
    function automatic int tx_frames_lost(input int carrier, input int hold = -1);
        int lost;

        lost = 0;
        foreach (expected_dl[carrier][key])
            if (!seen_dl[carrier].exists(key) &&
                ((hold < 0) ? tx_loss_allowed(carrier, key) : tx_hold_allows(hold, carrier, key)))
                lost++;
        return lost;
    endfunction

    function automatic int handoffs_between(input int carrier, input real first_ps, input real last_ps);
        int count;

        count = 0;
        foreach (handoff_ps[carrier][key])
            if (handoff_ps[carrier][key] >= first_ps && handoff_ps[carrier][key] <= last_ps)
                count++;
        return count;
    endfunction

    // A reader takes at least 788 cycles a symbol (768 reads, the last answer and the decision),
    // and the frames in the crossing FIFO and on the lanes when the reset falls add three, which
    // bounds the frames that a reset may cost. While the tx domain is held, every reader goes on
    // at its own pace, one symbol a T but for the gaps between slots.
    localparam int  READ_CYCLES_MIN = 788;
    localparam real SYMBOL_PS = SLOT_PS / 14.0;

    function automatic void tx_hold_checks(input int hold);
        real   held_ps;
        int    limit;
        int    wanted;
        int    lost;
        int    handed;
        string text;

        if (tx_up_ps[hold] < 0.0) begin
            fail($sformatf("tx reset from %0t never released", tx_down_ps[hold]));
            return;
        end
        held_ps = tx_up_ps[hold] - tx_down_ps[hold];

        // +corrupt=tx_loss_limit leaves out the frames handed over in the reset, to see the limit fail
        limit = TX_LOSS_LIMIT + (corrupt("tx_loss_limit") ? 0 : int'($floor(held_ps / (READ_CYCLES_MIN * CORE_PERIOD_PS))));
        wanted = int'($floor(held_ps / SYMBOL_PS)) - 3;
        text = "";
        for (int c = 0; c < CARRIERS; c++) begin
            lost = tx_frames_lost(c, hold);
            if (lost <= limit)
                pass();
            else
                fail($sformatf("carrier %0d lost %0d frames to a tx reset held %0.1f us, at most %0d allowed", c, lost,
                               held_ps / 1.0e6, limit));
            text = {text, $sformatf(" carrier %0d lost %0d frames", c, lost)};
            if (!framer_watched) begin
                text = {text, ","};
                continue;
            end
            handed = handoffs_between(c, tx_down_ps[hold], tx_up_ps[hold]);
            text = {text, $sformatf(" and handed %0d symbols to its framer,", handed)};
            if (wanted <= 0)
                continue;
            if (handed >= wanted)
                pass();
            else
                fail($sformatf("carrier %0d reader handed %0d symbols to its framer while the tx domain was held %0.1f us, at least %0d expected",
                               c, handed, held_ps / 1.0e6, wanted));
        end
        $display("tb_top: tx reset held %0.2f us from %0t,%s at most %0d frames lost each", held_ps / 1.0e6,
                 tx_down_ps[hold], text, limit);
    endfunction

    function automatic void scenario_checks(input int last_index);
        foreach (windows[i])
            if (windows[i].last != windows[i].first)
                resume_check(windows[i].carrier, signed_index(windows[i].first), signed_index(windows[i].last), last_index);
        foreach (allow_kind[i]) begin
            if (allow_kind[i] == ALLOW_RELOCK || allow_kind[i] == ALLOW_CORE)
                resume_check(allow_carrier[i], allow_first[i], allow_last[i], last_index);
        end
        foreach (tx_down_ps[i])
            tx_hold_checks(i);
        if (events_done < event_kind.size())
            fail($sformatf("%0d of %0d scenario events completed", events_done, event_kind.size()));
        if (answers_id < answers_expected)
            fail($sformatf("%0d of %0d register reads after a reset answered", answers_id, answers_expected));
        if (answers_straddling > 0)
            fail($sformatf("%0d frames cut by a reset were answered", answers_straddling));
    endfunction

    // plan written from case.json by tb/case_plan.py
    function automatic void load_plan(input string path);
        int    file;
        string line;
        string key;
        int    a;
        int    b;
        int    c;
        int    d;
        real   r;

        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("no plan file %s", path));
            return;
        end
        while (!$feof(file)) begin
            line = "";
            if ($fgets(line, file) == 0)
                break;
            if (line.len() < 2)
                continue;
            void'($sscanf(line, "%s", key));
            case (key)
                "slots": void'($sscanf(line, "%s %d", key, slots));
                "first_slot": void'($sscanf(line, "%s %d", key, first_slot));
                "ppm": begin
                    void'($sscanf(line, "%s %d %f", key, a, r));
                    pair_ppm[a] = r;
                end
                "clock_cut": begin
                    void'($sscanf(line, "%s %d %d %d %f", key, clock_cut_pair, clock_cut_slot,
                                  clock_cut_symbol, clock_cut_us));
                end
                "lane_slip": void'($sscanf(line, "%s %d %d", key, lane_slip_carrier, lane_slip_slot));
                "garble": void'($sscanf(line, "%s %d %d %d %d", key, garble_carrier, garble_slot, garble_symbol,
                                         garble_symbols));
                "stall": begin
                    void'($sscanf(line, "%s %d %d %d %d", key, a, b, c, d));
                    add_stall(a, b, c, d);
                end
                "event": begin
                    string name;

                    void'($sscanf(line, "%s %s %d %d %d %f", key, name, a, b, c, r));
                    add_event(name, a, b, c, r);
                end
                "write": begin
                    bit [31:0] data;

                    if ($sscanf(line, "%s %d %d %h %h %d", key, a, b, c, data, d) != 6)
                        fail($sformatf("unparsed plan line '%s'", line));
                    add_write_event(a, b, c, data, d != 0);
                end
                "registers": register_map_test = 1'b1;
                "slot_jump": begin
                    void'($sscanf(line, "%s %d %d %d", key, a, jump_index, jump_delta));
                    jump_carriers = CARRIERS'(a);
                    for (int k = 0; k < CARRIERS; k++)
                        if (jump_carriers[k])
                            add_allowance(ALLOW_RELOCK, k, jump_index - 1, jump_index + 10, NO_SLOT, 32'h3a);
                end
                "trace": begin
                    void'($sscanf(line, "%s %d %d %d %d %d %d", key, trace_carrier, trace_point, trace_slot,
                                  trace_length, a, b));
                    add_event("trace", a, b, 0, 0.0);
                    load_trace();
                end
                "part2": void'($sscanf(line, "%s %d", key, part2_requests));
                "gaps_exact": gaps_exact = 1'b1;
                "waiting_frames": void'($sscanf(line, "%s %d", key, waiting_wanted));
                "burst_reads": burst_reads = 1'b1;
                "descriptors_counted": descriptors_counted = 1'b1;
                "long_descriptors": load_long_descriptors();
                "host_frames_bad": void'($sscanf(line, "%s %d", key, host_frames_bad_expected));
                "rx_drop": void'($sscanf(line, "%s %d %d %d", key, rx_drop_index, rx_drop_length, rx_drop_followers));
                "sweep": begin
                    void'($sscanf(line, "%s %f", key, sweep_span_ps));
                    sweep_planned = 1'b1;
                end
                "drift": begin
                    void'($sscanf(line, "%s %f", key, case_drift_ppm));
                    case_drift_set = 1'b1;
                end
                "pair_delay": begin
                    if ($sscanf(line, "%s %d %f", key, a, r) != 3 || a < 0 || a > 1)
                        fail($sformatf("unparsed plan line '%s'", line));
                    else
                        pair_delay_ps[a] = r * 1.0e6;
                end
                "window": begin
                    void'($sscanf(line, "%s %d %d %d %d", key, a, b, c, d));
                    windows.push_back('{carrier: a, first: b, last: c, must_drop: d});
                end
                default: fail($sformatf("unknown plan line '%s'", line));
            endcase
        end
        $fclose(file);
    endfunction

endpackage
