`timescale 1ps/1ps

module tb_fh_rx;

    import fh_rx_pkg::*;

    localparam int FRAME_BYTES   = 2324;
    localparam int LANE_BYTES    = FRAME_BYTES / 4;
    localparam int SLOTS         = 8;
    localparam int FRAMES        = SLOTS * 14;
    localparam int FIRST_SLOT    = 'h1234;
    localparam int ECLK_PERIOD   = 3334;
    localparam int CORE_PERIOD   = 8889;
    localparam int BYTE_PS       = 4 * ECLK_PERIOD;
    localparam longint SLOT_PS   = 125_000_000;
    localparam longint BUDGET_PS = 10 * SLOT_PS;

    // stimulus files
    string      vectors = "build/rx/vectors";
    logic [7:0]  frame_bytes_0 [FRAMES * FRAME_BYTES];
    logic [7:0]  frame_bytes_1 [FRAMES * FRAME_BYTES];
    logic [23:0] expected_res_0 [FRAMES * 768];
    logic [23:0] expected_res_1 [FRAMES * 768];

    function automatic logic [7:0] frame_byte(input int carrier, input int index);
        return carrier == 0 ? frame_bytes_0[index] : frame_bytes_1[index];
    endfunction

    function automatic logic [23:0] expected_re(input int carrier, input int index);
        return carrier == 0 ? expected_res_0[index] : expected_res_1[index];
    endfunction

    initial begin
        void'($value$plusargs("vectors=%s", vectors));
        $readmemh({vectors, "/frames_c0.hex"}, frame_bytes_0);
        $readmemh({vectors, "/frames_c1.hex"}, frame_bytes_1);
        $readmemh({vectors, "/res_c0.hex"}, expected_res_0);
        $readmemh({vectors, "/res_c1.hex"}, expected_res_1);
        if (frame_bytes_0[0] !== 8'hF6 || frame_bytes_1[FRAME_BYTES] !== 8'hF6) begin
            $display("tb_fh_rx: FAIL stimulus files missing under %s", vectors);
            $fatal(1);
        end
    end

    // clocks
    logic radio_clk = 1'b0;
    logic clock_on = 1'b1;
    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;

    always #(ECLK_PERIOD / 2) radio_clk = ~radio_clk;
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    wire fh_clk = radio_clk & clock_on;

    // radio unit lanes
    // Bits leave on both edges of the forwarded clock, most significant bit
    // first, with 669 or 670 lane bytes a symbol (669.6 on average).
    int         symbol [2] = '{0, 0};
    int         position [2] = '{0, 100};
    int         bit_index = 0;
    int         period [2] = '{670, 670};
    int         period_step [2] = '{0, 0};
    int         corrupt_symbol = -1;
    int         corrupt_byte = 0;
    logic [7:0] raw_lane = '0;
    logic [7:0] slip_lane = '0;
    logic [7:0] last_bit = '0;
    logic [7:0] serial = '0;

    function automatic logic [7:0] lane_byte(input int carrier, input int lane);
        int index;
        logic [7:0] value;
        if (position[carrier] >= LANE_BYTES) return IDLE_BYTE;
        index = 4 * position[carrier] + lane;
        value = frame_byte(carrier, (symbol[carrier] % FRAMES) * FRAME_BYTES + index);
        if (carrier == 0 && symbol[0] == corrupt_symbol && index == corrupt_byte) value ^= 8'h10;
        return value;
    endfunction

    always @(radio_clk) begin
        if (clock_on) begin
            for (int lane = 0; lane < 8; lane++) begin
                logic [7:0] value;
                logic       next_bit;
                value = lane_byte(lane / 4, lane % 4);
                next_bit = value[7 - bit_index];
                last_bit[lane] = raw_lane[lane];
                raw_lane[lane] = next_bit;
                serial[lane] <= slip_lane[lane] ? last_bit[lane] : next_bit;
            end
            if (bit_index == 7) begin
                bit_index = 0;
                for (int carrier = 0; carrier < 2; carrier++) begin
                    position[carrier]++;
                    if (position[carrier] == period[carrier]) begin
                        position[carrier] = 0;
                        symbol[carrier]++;
                        period_step[carrier] = (period_step[carrier] + 1) % 5;
                        period[carrier] = period_step[carrier][0] ? 669 : 670;
                    end
                end
            end else begin
                bit_index++;
            end
        end
    end

    // trace skew, sub-bit on every lane and one whole byte on lanes 3 and 6
    int   skew_ps [8] = '{0, 410, 830, BYTE_PS, 600, 0, BYTE_PS - 500, 200};
    logic [7:0] fh_data;

    // Each lane keeps a queue of pending edges, because an intra-assignment
    // delay longer than a bit does not act as a transport delay in Verilator.
    for (genvar lane = 0; lane < 8; lane++) begin : g_skew
        logic   pending_value [$];
        longint pending_due [$];
        event   pushed;

        initial fh_data[lane] = 1'b0;

        always @(serial[lane]) begin
            pending_value.push_back(serial[lane]);
            pending_due.push_back($time + skew_ps[lane]);
            ->pushed;
        end

        initial forever begin
            if (pending_due.size() == 0) begin
                @(pushed);
            end else begin
                if (pending_due[0] > $time) #(pending_due[0] - $time);
                fh_data[lane] = pending_value.pop_front();
                void'(pending_due.pop_front());
            end
        end
    end

    // design
    logic            eclk_stop;
    logic            div_reset;
    logic            lane_reset;
    logic [7:0]      align_wd;
    logic [7:0]      delay_loadn;
    logic [7:0]      delay_move;
    logic [7:0]      delay_direction;
    logic            rx_sclk;
    logic [7:0]      delay_cflag;
    logic [7:0][3:0] lane_q;
    logic            rx_rst_n;
    logic            pair_hold;
    logic            pair_alive;
    logic            reset_request = 1'b0;

    fh_rx_io u_io (
        .fh_clk         (fh_clk),
        .fh_data        (fh_data),
        .eclk_stop      (eclk_stop),
        .div_reset      (div_reset),
        .lane_reset     (lane_reset),
        .align_wd       (align_wd),
        .delay_loadn    (delay_loadn),
        .delay_move     (delay_move),
        .delay_direction(delay_direction),
        .sclk           (rx_sclk),
        .delay_cflag    (delay_cflag),
        .lane_q         (lane_q)
    );

    fh_rx_pair u_pair (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .reset_request(reset_request),
        .rx_sclk      (rx_sclk),
        .eclk_stop    (eclk_stop),
        .div_reset    (div_reset),
        .lane_reset   (lane_reset),
        .rx_rst_n     (rx_rst_n),
        .pair_hold    (pair_hold),
        .clock_alive  (pair_alive)
    );

    logic [1:0]        re_valid;
    logic [1:0][23:0]  re_data;
    logic [1:0]        re_first;
    logic [1:0][15:0]  re_slot;
    logic [1:0][3:0]   re_symbol;
    logic [1:0]        frame_end;
    logic [1:0]        frame_good;
    logic [1:0]        frame_abort;
    logic [1:0]        carrier_locked;
    logic [1:0]        clock_alive;
    logic [1:0][31:0]  frames_good;
    logic [1:0][31:0]  frames_bad;
    logic [1:0][31:0]  frames_aborted;
    logic [1:0][31:0]  lane_faults;
    logic [1:0][31:0]  relocks;
    logic [1:0][31:0]  fifo_overflows;
    logic [1:0][3:0]   lane_status;
    logic [1:0]        fifo_overflow;

    for (genvar carrier = 0; carrier < 2; carrier++) begin : g_carrier
        fh_rx_lanes #(.CARRIER(2'(carrier))) u_lanes (
            .rx_sclk         (rx_sclk),
            .rx_rst_n        (rx_rst_n),
            .lane_q          (lane_q[4 * carrier +: 4]),
            .delay_cflag     (delay_cflag[4 * carrier +: 4]),
            .align_wd        (align_wd[4 * carrier +: 4]),
            .delay_loadn     (delay_loadn[4 * carrier +: 4]),
            .delay_move      (delay_move[4 * carrier +: 4]),
            .delay_direction (delay_direction[4 * carrier +: 4]),
            .core_clk        (core_clk),
            .core_rst_n      (core_rst_n),
            .pair_hold       (pair_hold),
            .pair_clock_alive(pair_alive),
            .re_valid        (re_valid[carrier]),
            .re_data         (re_data[carrier]),
            .re_first        (re_first[carrier]),
            .re_slot         (re_slot[carrier]),
            .re_symbol       (re_symbol[carrier]),
            .frame_end       (frame_end[carrier]),
            .frame_good      (frame_good[carrier]),
            .frame_abort     (frame_abort[carrier]),
            .carrier_locked  (carrier_locked[carrier]),
            .clock_alive     (clock_alive[carrier]),
            .frames_good     (frames_good[carrier]),
            .frames_bad      (frames_bad[carrier]),
            .frames_aborted  (frames_aborted[carrier]),
            .lane_faults     (lane_faults[carrier]),
            .relocks         (relocks[carrier]),
            .fifo_overflows  (fifo_overflows[carrier]),
            .lane_status     (lane_status[carrier]),
            .fifo_overflow   (fifo_overflow[carrier])
        );
    end

    // scoreboard
    // A frame that ends good must match the model RE for RE. Bad frames are
    // counted and must be explained by an injected fault.
    int  errors = 0;
    int  checked [2] = '{0, 0};
    int  checked_total [2] = '{0, 0};
    int  bad_seen [2] = '{0, 0};
    int  re_index [2];
    int  frame_base [2];
    int  mismatches [2];
    bit  break_expected = 0;
    bit  expect_bad [2] = '{0, 0};

    initial break_expected = $test$plusargs("break_expected");

    task automatic fail(input string what);
        errors++;
        $display("tb_fh_rx: FAIL %s at %0t ps", what, $time);
    endtask

    for (genvar carrier = 0; carrier < 2; carrier++) begin : g_score
        always @(posedge core_clk) begin
            if (re_valid[carrier]) begin
                logic [23:0] want;
                if (re_first[carrier]) begin
                    int slot_offset;
                    slot_offset = int'(re_slot[carrier] - 16'(FIRST_SLOT));
                    frame_base[carrier] = (slot_offset * 14 + int'(re_symbol[carrier])) * 768;
                    re_index[carrier] = 0;
                    mismatches[carrier] = 0;
                    if (slot_offset < 0 || slot_offset >= SLOTS || re_symbol[carrier] > 13)
                        fail($sformatf("carrier %0d frame header slot %h symbol %0d outside the stimulus",
                                       carrier, re_slot[carrier], re_symbol[carrier]));
                end
                want = expected_re(carrier, frame_base[carrier] + (re_index[carrier] % 768));
                if (break_expected && checked[carrier] == 3 && re_index[carrier] == 5) want ^= 24'h1;
                if (re_data[carrier] !== want) mismatches[carrier]++;
                re_index[carrier]++;
            end
            if (frame_end[carrier]) begin
                if (frame_good[carrier]) begin
                    checked[carrier]++;
                    checked_total[carrier]++;
                    if (mismatches[carrier] != 0 || re_index[carrier] != 768)
                        fail($sformatf("carrier %0d good frame slot %h symbol %0d with %0d mismatching REs of %0d",
                                       carrier, re_slot[carrier], re_symbol[carrier], mismatches[carrier],
                                       re_index[carrier]));
                end else begin
                    bad_seen[carrier]++;
                    if (!expect_bad[carrier])
                        fail($sformatf("carrier %0d unexpected bad frame slot %h symbol %0d",
                                       carrier, re_slot[carrier], re_symbol[carrier]));
                end
            end
            if (fifo_overflow[carrier]) fail($sformatf("carrier %0d crossing FIFO overflow", carrier));
            if ((pair_hold || !core_rst_n) && re_valid[carrier])
                fail($sformatf("carrier %0d RE while the pair is held or the core is in reset", carrier));
        end
    end

    // progress trace with +trace
    bit trace = 0;

    initial trace = $test$plusargs("trace");

    always @(g_carrier[0].u_lanes.u_train.state or u_pair.state or rx_rst_n or
             g_carrier[0].u_lanes.carrier_state or g_carrier[0].u_lanes.deskew_done)
        if (trace)
            $display("tb_fh_rx: %0t pair %0d rx_rst_n %b carrier0 %0d train %0d cursor %0d home %0d deskew %b",
                     $time, u_pair.state, rx_rst_n, g_carrier[0].u_lanes.carrier_state,
                     g_carrier[0].u_lanes.u_train.state, g_carrier[0].u_lanes.u_train.cursor,
                     g_carrier[0].u_lanes.u_train.home, g_carrier[0].u_lanes.deskew_done);

    always @(posedge rx_sclk)
        if (trace && g_carrier[0].u_lanes.u_deskew.state == 1 && g_carrier[0].u_lanes.u_deskew.strobe &&
            (|g_carrier[0].u_lanes.u_deskew.marker_now || g_carrier[0].u_lanes.u_deskew.failed))
            $display("tb_fh_rx: %0t deskew marker %b found %b count %0d failed %b",
                     $time, g_carrier[0].u_lanes.u_deskew.marker_now, g_carrier[0].u_lanes.u_deskew.found,
                     g_carrier[0].u_lanes.u_deskew.count, g_carrier[0].u_lanes.u_deskew.failed);

    for (genvar lane = 0; lane < 4; lane++) begin : g_trace
        always @(posedge rx_sclk)
            if (trace && g_carrier[0].u_lanes.u_train.state == 15'h0400)
                $display("tb_fh_rx: %0t lane %0d eye open %b centre %0d", $time, lane,
                         g_carrier[0].u_lanes.eye_open[lane], g_carrier[0].u_lanes.centre[lane]);
    end

    // helpers
    task automatic wait_locked(input int carrier, input string what, input longint since, output longint took);
        while (!carrier_locked[carrier]) begin
            @(posedge core_clk);
            if ($time - since > BUDGET_PS) begin
                fail($sformatf("carrier %0d not locked within 10 slots after %s", carrier, what));
                took = -1;
                return;
            end
        end
        took = $time - since;
        $display("tb_fh_rx: carrier %0d locked %0.3f slots (%0.1f us) after %s", carrier,
                 real'(took) / SLOT_PS, real'(took) / 1.0e6, what);
    endtask

    task automatic run_slots(input real slots);
        #(longint'(slots * SLOT_PS));
    endtask

    task automatic expect_equal(input longint got, input longint want, input string what);
        if (got != want) fail($sformatf("%s is %0d, expected %0d", what, got, want));
    endtask

    // sequence
    longint took;
    longint took_0;
    longint took_1;
    longint event_at;
    int     good_before;
    int     faults_before [2];
    int     relocks_before [2];
    int     bad_before [2];
    bit     partner_dropped;

    always @(posedge core_clk)
        if (expect_bad[0] && !expect_bad[1] && !carrier_locked[1]) partner_dropped = 1;

    initial begin
        partner_dropped = 0;
        #(100_000);
        @(posedge core_clk);
        core_rst_n = 1'b1;

        // start-up
        event_at = $time;
        fork
            wait_locked(0, "core reset", event_at, took_0);
            wait_locked(1, "core reset", event_at, took_1);
        join
        run_slots(1.0);
        expect_equal(frames_bad[0] + frames_bad[1], 0, "bad frames after start-up");
        if (checked[0] < 10 || checked[1] < 10) fail("too few frames checked after start-up");

        // one corrupted payload byte: a bad crc, no lane fault
        faults_before[0] = lane_faults[0];
        expect_bad[0] = 1;
        corrupt_byte = 16 + 3 * 100;
        corrupt_symbol = symbol[0] + 2;
        run_slots(0.5);
        expect_bad[0] = 0;
        expect_equal(bad_seen[0], 1, "bad frames seen after one corrupted byte");
        expect_equal(frames_bad[0], 1, "FRAMES_BAD after one corrupted byte");
        expect_equal(lane_faults[0], faults_before[0], "LANE_FAULTS after one corrupted byte");
        run_slots(0.2);

        // lane slip on carrier 0: lane fault and relock, carrier 1 untouched
        faults_before = '{lane_faults[0], lane_faults[1]};
        relocks_before = '{relocks[0], relocks[1]};
        bad_before = '{bad_seen[0], bad_seen[1]};
        expect_bad[0] = 1;
        slip_lane[2] = 1'b1;
        event_at = $time;
        $display("tb_fh_rx: lane 2 of carrier 0 slips one bit at %0t ps", $time);
        wait (!carrier_locked[0]);
        $display("tb_fh_rx: carrier 0 unlocked %0.1f us after the slip", real'($time - event_at) / 1.0e6);
        wait_locked(0, "the lane slip", event_at, took);
        expect_bad[0] = 0;
        run_slots(0.5);
        expect_equal(lane_faults[0] - faults_before[0], 1, "carrier 0 lane faults after the slip");
        expect_equal(relocks[0] - relocks_before[0], 1, "carrier 0 relocks after the slip");
        expect_equal(lane_faults[1], faults_before[1], "carrier 1 lane faults after the slip");
        expect_equal(relocks[1], relocks_before[1], "carrier 1 relocks after the slip");
        expect_equal(bad_seen[1], bad_before[1], "carrier 1 bad frames after the slip");
        if (partner_dropped) fail("carrier 1 lost lock during the lane fault of carrier 0");

        // forwarded clock stopped mid-frame for 20 us, then restarted
        relocks_before = '{relocks[0], relocks[1]};
        wait (position[0] == 300);
        @(negedge radio_clk);
        clock_on = 1'b0;
        $display("tb_fh_rx: forwarded clock stopped at %0t ps", $time);
        #(20_000_000);
        if (pair_alive || carrier_locked != 2'b00) fail("clock loss not seen within 20 us");
        @(negedge radio_clk);
        clock_on = 1'b1;
        $display("tb_fh_rx: forwarded clock restarted at %0t ps", $time);
        event_at = $time;
        expect_bad = '{1, 1};
        fork
            wait_locked(0, "the clock restart", event_at, took_0);
            wait_locked(1, "the clock restart", event_at, took_1);
        join
        expect_bad = '{0, 0};
        run_slots(0.5);
        expect_equal(relocks[0] - relocks_before[0], 1, "carrier 0 relocks after the clock restart");
        expect_equal(relocks[1] - relocks_before[1], 1, "carrier 1 relocks after the clock restart");

        // host reset of the pair in mid-traffic
        relocks_before = '{relocks[0], relocks[1]};
        @(posedge core_clk);
        reset_request <= 1'b1;
        event_at = $time;
        $display("tb_fh_rx: pair reset request at %0t ps", $time);
        @(posedge core_clk);
        reset_request <= 1'b0;
        expect_bad = '{1, 1};
        wait (carrier_locked == 2'b00);
        fork
            wait_locked(0, "the pair reset", event_at, took_0);
            wait_locked(1, "the pair reset", event_at, took_1);
        join
        expect_bad = '{0, 0};
        run_slots(0.5);
        expect_equal(relocks[0] - relocks_before[0], 1, "carrier 0 relocks after the pair reset");
        expect_equal(relocks[1] - relocks_before[1], 1, "carrier 1 relocks after the pair reset");
        expect_equal(fifo_overflows[0] + fifo_overflows[1], 0, "FIFO_OVERFLOWS");

        // core reset in mid-frame
        wait (position[0] == 200);
        @(posedge core_clk);
        #(CORE_PERIOD / 3);
        core_rst_n = 1'b0;
        $display("tb_fh_rx: core reset at %0t ps", $time);
        expect_bad = '{1, 1};
        @(posedge core_clk);
        checked = '{0, 0};
        bad_seen = '{0, 0};
        #(1_000_000);
        @(posedge core_clk);
        core_rst_n <= 1'b1;
        event_at = $time;
        fork
            wait_locked(0, "the core reset in mid-frame", event_at, took_0);
            wait_locked(1, "the core reset in mid-frame", event_at, took_1);
        join
        expect_bad = '{0, 0};
        run_slots(0.5);
        repeat (20) @(posedge core_clk);
        for (int carrier = 0; carrier < 2; carrier++) begin
            expect_equal(frames_good[carrier], checked[carrier], $sformatf("carrier %0d FRAMES_GOOD", carrier));
            expect_equal(frames_bad[carrier], bad_seen[carrier], $sformatf("carrier %0d FRAMES_BAD", carrier));
        end

        $display("tb_fh_rx: frames checked bit-exact %0d and %0d in all, %0d and %0d since the last core reset",
                 checked_total[0], checked_total[1], checked[0], checked[1]);
        if (errors != 0) begin
            $display("tb_fh_rx: FAIL with %0d errors", errors);
            $fatal(1);
        end
        $display("tb_fh_rx: PASS");
        $finish;
    end

    initial begin
        #(64'd40 * SLOT_PS);
        $display("tb_fh_rx: FAIL time-out");
        $fatal(1);
    end

endmodule
