`timescale 1ps/1ps

// Gigabit PHY seen from its RGMII side. Received frames are sent with
// preamble and SFD, in-band status (link up, 1000 Mb/s, full duplex) fills the
// gaps, and frames from the image are collected from the transmit pins.
module tb_rgmii_phy (
    output logic       rxc,
    output logic       rx_ctl,
    output logic [3:0] rxd,
    input  logic       txc,
    input  logic       tx_ctl,
    input  logic [3:0] txd
);

    import tb_pkg::*;

    // The PHY delays RXC by about 2 ns inside, and the RXC route to the capture
    // cells adds 3.271 ns in the routed image (2.321 ns to the global buffer,
    // 1.0 ns of global network, less 0.050 ns of data route) that the
    // simulation does not have. Both are put on the RXC pin, so the data pins
    // keep PHY timing.
    real ppm = 30.0;
    real clock_delay_ps = 2000.0 + 3271.0;
    real start_ps = 10.0e6;

    initial begin
        void'($value$plusargs("phy_ppm=%f", ppm));
        void'($value$plusargs("rgmii_rxc_delay_ps=%f", clock_delay_ps));
    end

    // host frames, each sent in the slot before its own
    typedef struct {
        int     slot;
        frame_t frame;
    } host_frame_t;

    host_frame_t host_frames[$];
    int          frames_sent = 0;
    int          burst_reads_sent = 0;

    initial begin
        int          file;
        host_frame_t entry;
        int          symbol;

        wait (slots > 0);
        file = $fopen({vectors, "/host.txt"}, "r");
        if (file == 0)
            fail($sformatf("no file %s/host.txt", vectors));
        else begin
            while (read_record(file, 0, entry.slot, symbol, entry.frame))
                host_frames.push_back(entry);
            $fclose(file);
        end
    end

    // byte stream to the pins, bit 8 marks data, and the in-band link status between frames
    logic [8:0] line_bytes[$];
    int         idle_count = 12;
    bit         link_state = 1'b1;
    bit         sending_urgent = 1'b0;
    bit         sending_access = 1'b0;

    // marks the point in the byte stream where the link status falls
    localparam logic [8:0] LINK_BLIP = 9'h0ee;

    initial begin
        int released;
        int followers;
        bit descriptor;

        released = host_due;
        followers = 0;
        forever begin
            wait (host_due != released);
            released = host_due;
            while (host_frames.size() > 0 && slot_index(host_frames[0].slot) <= released &&
                   slot_index(host_frames[0].slot) < slots) begin

                // no frame crosses a dead link
                if (!link_state) begin
                    descriptor_lost(host_frames[0].frame);
                    void'(host_frames.pop_front());
                    continue;
                end

                // A host reset written just ahead of a long descriptor frame lands while
                // that frame is received, and the receive side leaves reset inside it.
                if (host_reset_armed) begin
                    frame_t stretched;

                    stretched = padded(host_frames[0].frame, 400);
                    push_frame(register_write(16'h0008, 32'h10));
                    push_frame(stretched);
                    descriptor_lost(stretched);
                    host_reset_armed = 1'b0;
                    $display("tb_top: host reset written ahead of a descriptor of slot %0d at %0t",
                             host_frames[0].slot, $time);
                    void'(host_frames.pop_front());
                    frames_sent++;
                    continue;
                end

                // A long descriptor frame followed at once by a fall of the link status, so
                // that host_rx is reset while the parser reads the frame.
                if (parser_cut_armed && host_frames[0].frame[14] == 8'h01) begin
                    frame_t stretched;

                    stretched = padded(host_frames[0].frame, 400);
                    for (int i = 0; i < 7; i++)
                        line_bytes.push_back(9'h155);
                    line_bytes.push_back(9'h1d5);
                    foreach (stretched[i])
                        line_bytes.push_back({1'b1, stretched[i]});
                    line_bytes.push_back(LINK_BLIP);
                    for (int i = 0; i < 11; i++)
                        line_bytes.push_back(9'h0dd);
                    descriptor_lost(stretched);
                    parser_cut_armed = 1'b0;
                    $display("tb_top: link status falls after a descriptor of slot %0d at %0t", host_frames[0].slot,
                             $time);
                    void'(host_frames.pop_front());
                    frames_sent++;
                    continue;
                end

                // descriptors follow a radio unit restart in their slot numbers
                if (host_frames[0].frame[14] == 8'h01 && host_frames[0].frame.size() > 22 &&
                    jumped(host_frames[0].frame[15] & 3, slot_index({host_frames[0].frame[20], host_frames[0].frame[21]}))) begin
                    frame_t moved;
                    int     number;

                    number = wire_number(host_frames[0].frame[15] & 3,
                                         slot_index({host_frames[0].frame[20], host_frames[0].frame[21]}));
                    moved = host_frames[0].frame;
                    moved[20] = byte'(number >> 8);
                    moved[21] = byte'(number);
                    host_frames[0].frame = padded(moved, moved.size());
                end

                // A padded descriptor leaves more in the receive FIFO than a frame may find at its
                // start, so the descriptor frames right behind it are dropped whole.
                if (host_frames[0].frame[14] == 8'h01 && followers > 0) begin
                    push_frame(host_frames[0].frame);
                    descriptor_lost(host_frames[0].frame);
                    followers--;
                    void'(host_frames.pop_front());
                    frames_sent++;
                    continue;
                end
                if (host_frames[0].frame[14] == 8'h01 && slot_index(host_frames[0].slot) == rx_drop_index) begin
                    host_frames[0].frame = padded(host_frames[0].frame, rx_drop_length);
                    followers = rx_drop_followers;
                    rx_drop_index = NO_SLOT;
                    $display("tb_top: descriptor of carrier %0d slot %0d padded to %0d bytes, %0d frames follow at %0t",
                             host_frames[0].frame[15] & 3, host_frames[0].slot, rx_drop_length, followers, $time);
                end

                descriptor = host_frames[0].frame[14] == 8'h01;
                if (descriptor)
                    descriptors_sent[host_frames[0].frame[15] & 3]++;
                push_frame(host_frames[0].frame);
                void'(host_frames.pop_front());
                frames_sent++;

                // a register read between two descriptor frames of one release
                if (burst_reads && descriptor && host_frames.size() > 0 && host_frames[0].frame[14] == 8'h01 &&
                    slot_index(host_frames[0].slot) <= released) begin
                    push_frame(register_reads({'h02c, 'h11c, 'h15c, 'h19c}));
                    burst_reads_sent++;
                end
            end
        end
    end

    function automatic void push_frame(input frame_t frame);
        for (int i = 0; i < 7; i++)
            line_bytes.push_back(9'h155);
        line_bytes.push_back(9'h1d5);
        foreach (frame[i])
            line_bytes.push_back({1'b1, frame[i]});
        for (int i = 0; i < 12; i++)
            line_bytes.push_back(9'h0dd);
    endfunction

    // frames not yet on the wire when the link drops are lost, descriptors among them
    function automatic void flush_line();
        frame_t frame;

        foreach (line_bytes[i]) begin
            if (line_bytes[i] == 9'h1d5)
                frame = {};
            else if (line_bytes[i][8] && line_bytes[i] != 9'h155)
                frame.push_back(line_bytes[i][7:0]);
            if (!line_bytes[i][8] && frame.size() > 0) begin
                descriptor_lost(frame);
                frame = {};
            end
        end
        line_bytes = {};
        urgent_bytes = {};
    endfunction

    // A sweep frame starts on the byte edge after which its last byte ends closest to its target
    // without passing it, with the gap after it, and no other frame may start unless it ends with
    // its gap before then.
    logic [8:0] timed_bytes[$];
    int         timed_point = -1;

    function automatic real timed_lead(input int p, input real byte_ps);
        return (8 + sweep_frames[p].size()) * byte_ps;
    endfunction

    function automatic void timed_start(input real edge_ps, input real byte_ps);
        int p;

        while (timed_point < 0 && sweep_due.size() > 0) begin
            p = sweep_due[0];
            if (edge_ps + timed_lead(p, byte_ps) <= sweep_target_ps[p] - byte_ps)
                return;
            void'(sweep_due.pop_front());
            if (edge_ps + timed_lead(p, byte_ps) <= sweep_target_ps[p] && idle_count >= 12 && link_state &&
                !sending_access) begin
                timed_bytes = {};
                for (int i = 0; i < 7; i++)
                    timed_bytes.push_back(9'h155);
                timed_bytes.push_back(9'h1d5);
                foreach (sweep_frames[p][i])
                    timed_bytes.push_back({1'b1, sweep_frames[p][i]});
                for (int i = 0; i < 12; i++)
                    timed_bytes.push_back(9'h0dd);
                timed_point = p;
                descriptors_sent[sweep_carrier[p]]++;
                frames_sent++;
            end else begin
                sweep_frames_missed++;
                fail($sformatf("sweep descriptor of carrier %0d slot %0d could not start on time, the line was busy",
                               sweep_carrier[p], slot_number(sweep_index[p])));
            end
        end
    endfunction

    // room for the next urgent or line frame, with its gap, before the next sweep frame
    function automatic bit timed_room(input bit urgent, input real edge_ps, input real byte_ps);
        int length;
        int p;

        if (sweep_due.size() == 0)
            return 1'b1;
        length = 0;
        if (urgent)
            while (length < urgent_bytes.size() && urgent_bytes[length][8])
                length++;
        else
            while (length < line_bytes.size() && line_bytes[length][8])
                length++;
        if (length == 0)
            return 1'b1;
        p = sweep_due[0];
        return edge_ps + (length + 13) * byte_ps <= sweep_target_ps[p] - timed_lead(p, byte_ps);
    endfunction

    // register read of the FIFO overflow counters of all carriers
    int register_answers = 0;

    task automatic read_overflow_counters();
        frame_t    frame;
        bit [31:0] fcs;

        // a register message carries its entry count in place of the carrier
        frame = {8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02,
                 8'h88, 8'hb5, 8'h03, 8'(CARRIERS), 8'h00, 8'h00};
        for (int c = 0; c < CARRIERS; c++) begin
            frame.push_back(8'h01);
            frame.push_back(byte'(8'h2c + 64 * c));
            frame.push_back(8'h00);
            frame.push_back(8'h00);
        end
        while (frame.size() < 60)
            frame.push_back(8'h00);
        fcs = ethernet_crc(frame, 0, frame.size() - 1);
        for (int i = 0; i < 4; i++)
            frame.push_back(fcs[8 * i +: 8]);
        for (int i = 0; i < 7; i++)
            line_bytes.push_back(9'h155);
        line_bytes.push_back(9'h1d5);
        foreach (frame[i])
            line_bytes.push_back({1'b1, frame[i]});
        for (int i = 0; i < 12; i++)
            line_bytes.push_back(9'h0dd);
    endtask

    function automatic void register_answer(input frame_t frame);
        int        entries;
        int        address;
        bit [31:0] value;

        register_answers++;
        answer_address = {};
        answer_value = {};
        answer_destination = {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]};

        // Without a valid entry count, an all-zero entry after the first is taken for padding.
        entries = frame[15];
        if (entries < 1 || entries > 4) begin
            fail($sformatf("register answer with an entry count of %0d", entries));
            entries = 4;
        end
        for (int i = 18; i + 8 <= frame.size() - 4 && i < 18 + 8 * entries; i += 8) begin
            address = {frame[i], frame[i + 1]};
            value = {frame[i + 4], frame[i + 5], frame[i + 6], frame[i + 7]};
            if (i > 18 && address == 0 && value == 0)
                break;
            answer_address.push_back(address);
            answer_value.push_back(value);
            if (register_test_running)
                continue;
            if (address == 16'h0000) begin
                answers_id++;
                if (value == 32'h50534348)
                    pass();
                else
                    fail($sformatf("ID reads %08x after a reset", value));
            end
            if (address == 16'h0004)
                answers_straddling++;
            if (address >= 16'h12c && address < 16'h12c + 64 * CARRIERS && (address - 16'h12c) % 64 == 0) begin
                if (value == 0)
                    pass();
                else
                    fail($sformatf("carrier %0d crossing FIFO overflowed %0d times", (address - 16'h12c) / 64, value));
            end
        end
        register_answers_seen++;
    endfunction

    // receive pins, one nibble every half period
    initial begin
        real        edge_ps;
        real        half_ps;
        logic [8:0] current;
        longint     count;

        rxd = 4'hd;
        rx_ctl = 1'b0;
        half_ps = 4000.0 / (1.0 + 1.0e-6 * ppm);
        edge_ps = start_ps;
        count = 0;
        current = 9'h0dd;
        forever begin
            #(edge_ps - $realtime);
            if (count % 2 == 0) begin
                // link changes and frames sent ahead take effect between frames
                if (idle_count >= 12 && link_state != host_link_up) begin
                    link_state = host_link_up;
                    if (!link_state)
                        flush_line();
                    $display("tb_top: host link %s at %0t", link_state ? "up" : "down", $time);
                end

                // an access after a reset starts on the first edge after the release
                if (access_now) begin
                    access_now = 1'b0;
                    if (current[8])
                        fail($sformatf("host line busy when the %s access was due", domain_name(access_domain)));
                    sending_access = 1'b1;
                    access_landed(access_domain, $realtime + ((access_domain == DOMAIN_HOST_RX) ? clock_delay_ps : 0.0),
                                  (access_domain == DOMAIN_HOST_RX) ? 2.0 * half_ps : CORE_PERIOD_PS);
                end
                if (sending_access && access_bytes.size() == 0)
                    sending_access = 1'b0;

                if (idle_count >= 12)
                    sending_urgent = urgent_bytes.size() > 0;
                timed_start(edge_ps, 2.0 * half_ps);
                if (sending_access)
                    current = access_bytes.pop_front();
                else if (!link_state)
                    current = 9'h0cc;
                else if (timed_point >= 0) begin
                    current = timed_bytes.pop_front();
                    if (!current[8] && sweep_end_ps[timed_point] < 0.0) begin
                        sweep_end_ps[timed_point] = edge_ps;
                        sweep_frames_ended++;
                    end
                    if (timed_bytes.size() == 0)
                        timed_point = -1;
                end else if (idle_count >= 12 && !timed_room(sending_urgent, edge_ps, 2.0 * half_ps))
                    current = 9'h0dd;
                else if (sending_urgent)
                    current = (urgent_bytes.size() > 0) ? urgent_bytes.pop_front() : 9'h0dd;
                else if (host_line_hold && idle_count >= 12)
                    current = 9'h0dd;
                else
                    current = (line_bytes.size() > 0) ? line_bytes.pop_front() : 9'h0dd;
                if (current == LINK_BLIP) begin
                    current = 9'h0dd;
                    host_link_up = 1'b0;
                    link_blip_at = $realtime;
                end
                idle_count = current[8] ? 0 : idle_count + 1;
                rxd = current[3:0];
            end else begin
                rxd = current[7:4];
            end
            rx_ctl = current[8];
            count++;
            edge_ps = edge_ps + half_ps;
        end
    end

    initial begin
        real    edge_ps;
        real    half_ps;
        longint count;

        rxc = 1'b0;
        half_ps = 4000.0 / (1.0 + 1.0e-6 * ppm);
        edge_ps = start_ps + clock_delay_ps;
        count = 0;
        forever begin
            #(edge_ps - $realtime);
            rxc = (count % 2 == 0);
            count++;
            edge_ps = edge_ps + half_ps;
        end
    end

    // transmit pins, sampled on both TXC edges, which sit a quarter period after the data
    frame_t      tx_frame;
    logic [3:0]  low_nibble;
    logic        enable;
    int          frames_received = 0;
    int          frames_bad = 0;
    frame_t      looped[$];

    bit          whole_link;
    bit          frame_cut_allowed;

    initial begin
        enable = 1'b0;
        forever begin
            @(posedge txc);
            low_nibble = txd;
            enable = tx_ctl;
            @(negedge txc);
            if (enable) begin
                if (tx_frame.size() == 0) begin
                    whole_link = link_state;
                    frame_cut_allowed = 1'b0;
                end
                whole_link = whole_link && link_state;
                frame_cut_allowed = frame_cut_allowed || $realtime <= host_cut_until;
                tx_frame.push_back({txd, low_nibble});
            end else if (tx_frame.size() > 0) begin
                if ((!whole_link || !link_state) && gaps_exact && whole_frame(tx_frame)) begin
                    $display("tb_top: host frame of %0d bytes left whole as the link fell at %0t", tx_frame.size(), $time);
                    host_frame_received(tx_frame, 1'b0);
                end else if (!whole_link || !link_state) begin
                    $display("tb_top: host frame of %0d bytes lost on the dead link at %0t", tx_frame.size(), $time);
                    host_frames_cut++;
                end else begin
                    host_frame_received(tx_frame, frame_cut_allowed);
                end
                tx_frame = {};
            end
        end
    end

    // A frame that the image sent to its end carries its FCS, and one cut by a reset does not.
    // Where the gap counts must add up exactly, such a frame counts as received although the
    // PHY's link had already fallen.
    function automatic bit whole_frame(input frame_t raw);
        int last;

        last = raw.size() - 1;
        if (raw.size() < 8 + 64)
            return 1'b0;
        for (int i = 0; i < 7; i++)
            if (raw[i] != 8'h55)
                return 1'b0;
        return raw[7] == 8'hd5 && ethernet_crc(raw, 8, last - 4) == {raw[last], raw[last - 1], raw[last - 2], raw[last - 3]};
    endfunction

    function automatic void host_frame_received(input frame_t raw, input bit cut_allowed);
        frame_t    frame;
        bit [31:0] fcs;
        int        start;

        frames_received++;
        start = 0;
        while (start < raw.size() && raw[start] == 8'h55)
            start++;
        if (cut_allowed && (start != 7 || start >= raw.size() || raw[start] != 8'hd5 || raw.size() - start - 1 < 64 ||
                            ethernet_crc(raw, start + 1, raw.size() - 5) !=
                            {raw[raw.size() - 1], raw[raw.size() - 2], raw[raw.size() - 3], raw[raw.size() - 4]})) begin
            $display("tb_top: host frame of %0d bytes cut by a host reset at %0t", raw.size(), $time);
            host_frames_cut++;
            return;
        end
        if (start != 7 || start >= raw.size() || raw[start] != 8'hd5 || raw.size() - start - 1 < 64) begin
            fail($sformatf("host frame with a bad preamble or length %0d: %s", raw.size(), to_hex(raw, 16)));
            frames_bad++;
            return;
        end
        for (int i = start + 1; i < raw.size(); i++)
            frame.push_back(raw[i]);
        fcs = ethernet_crc(frame, 0, frame.size() - 5);
        if (fcs != {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3], frame[frame.size() - 4]}) begin
            fail("host frame with a bad FCS");
            frames_bad++;
            return;
        end

        if (loopback) begin
            looped.push_back(frame);
            return;
        end
        if ({frame[12], frame[13]} != 16'h88b5) begin
            fail($sformatf("host frame with EtherType %02x%02x", frame[12], frame[13]));
            return;
        end
        case (frame[14])
            8'h10: begin
                frame_t body;

                for (int i = 18; i < frame.size() - 4; i++)
                    body.push_back(frame[i]);
                report_received(frame[15], body);
            end
            8'h83:
                register_answer(frame);
            8'h12, 8'h30, 8'h20: begin
                frame_t body;

                for (int i = 18; i < frame.size() - 4; i++)
                    body.push_back(frame[i]);
                if (frame[14] == 8'h12)
                    part2_received(frame[15], body);
                else if (frame[14] == 8'h20)
                    trace_received(frame[15], frame, body);
                else if (!event_expected(frame[19], body) && !sweep_event(frame[19], body))
                    unexpected_event(frame);
            end
            default:
                $display("tb_top: host frame of type %02x at %0t", frame[14], $time);
        endcase
    endfunction

    function automatic void unexpected_event(input frame_t frame);
        if ($realtime <= event_frames_until || jump_carriers[frame[19] & 3])
            $display("tb_top: event frame from the image during a reset, code %0d carrier %0d reason %0d",
                     frame[18], frame[19], frame[20]);
        else
            fail($sformatf("event frame from the image, code %0d carrier %0d reason %0d", frame[18], frame[19],
                           frame[20]));
    endfunction

endmodule
