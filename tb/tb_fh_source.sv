`timescale 1ps/1ps

// One radio-unit clock domain: the forwarded clock of a carrier pair and the
// eight data lanes of its two carriers. Every lane carries one bit per clock
// edge, so data edges coincide with clock edges before the lane's own skew.
module tb_fh_source #(
    parameter int PAIR = 0
) (
    output logic       fh_clk,
    output logic [7:0] fh_data
);

    import tb_pkg::*;

    // settings
    real start_ps = 20.0e6;
    real drift_ppm = 5.0;
    real drift_period_us = 2000.0;
    int  skew_bits = 8;
    bit  sub_bit = 1'b1;
    int  sub_bit_steps = 4;
    real phase_ps = 0.0;
    int  seed = 1;

    // lane skew, whole bits and the remainder
    real lane_skew [8];
    int  whole [8];
    real fraction [8];

    // Lanes are grouped by their fraction of a bit. A group without one follows
    // its clock edge at once, and a delayed group wakes only when one of its
    // lanes changes, because every distinct time step costs a full evaluation.
    localparam int MAX_GROUPS = 8;

    int  group_count = 0;
    real group_fraction [MAX_GROUPS];
    bit  [7:0] group_lanes [MAX_GROUPS];

    initial begin
        real skew_ps;

        void'($value$plusargs("fh_start_ps=%f", start_ps));
        void'($value$plusargs("drift_ppm=%f", drift_ppm));
        void'($value$plusargs("drift_period_us=%f", drift_period_us));
        void'($value$plusargs("lane_skew_bits=%d", skew_bits));
        void'($value$plusargs("sub_bit=%d", sub_bit));
        void'($value$plusargs("sub_bit_steps=%d", sub_bit_steps));
        void'($value$plusargs("fh_phase_ps=%f", phase_ps));
        void'($value$plusargs("skew_seed=%d", seed));
        seed = seed * 7 + PAIR;

        // Lane 0 of a carrier has no skew and lane 1 the most. The fractions of a
        // bit lie on a grid of sub_bit_steps points, because every distinct edge
        // time costs a full evaluation pass in the simulator.
        for (int l = 0; l < 8; l++) begin
            case (l % 4)
                0: skew_ps = 0.0;
                1: skew_ps = skew_bits * FRONTHAUL_UNIT_PS;
                default: skew_ps = skew_bits * FRONTHAUL_UNIT_PS * ($urandom(seed + l) % 1000) / 1000.0;
            endcase
            if (!sub_bit)
                skew_ps = FRONTHAUL_UNIT_PS * $floor(skew_ps / FRONTHAUL_UNIT_PS + 0.5);
            else if (sub_bit_steps > 0)
                skew_ps = FRONTHAUL_UNIT_PS / sub_bit_steps * $floor(skew_ps * sub_bit_steps / FRONTHAUL_UNIT_PS + 0.5);
            lane_skew[l] = skew_ps + phase_ps;
            whole[l] = int'($floor(lane_skew[l] / FRONTHAUL_UNIT_PS));
            fraction[l] = lane_skew[l] - whole[l] * FRONTHAUL_UNIT_PS;
            if (fraction[l] <= 0.5)
                fraction[l] = 0.0;
        end
        for (int l = 0; l < 8; l++) begin
            int g;

            g = 0;
            while (g < group_count && group_fraction[g] != fraction[l])
                g++;
            if (g == group_count) begin
                group_fraction[g] = fraction[l];
                group_lanes[g] = 8'h00;
                group_count++;
            end
            group_lanes[g][l] = 1'b1;
        end
        $display("tb_top: pair %0d lane skew in ps %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f", PAIR,
                 lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3],
                 lane_skew[4], lane_skew[5], lane_skew[6], lane_skew[7]);
    end

    // frame schedule of one carrier, byte offsets within a slot
    function automatic int symbol_start(input int symbol);
        return symbol * LANE_BYTES_PER_SLOT / 14;
    endfunction

    int     files [2];
    frame_t current [2];
    bit     paused [2] = '{1'b0, 1'b0};

    initial begin
        #1;
        for (int i = 0; i < 2; i++) begin
            files[i] = $fopen($sformatf("%s/fh_c%0d.txt", vectors, 2 * PAIR + i), "r");
            if (files[i] == 0)
                fail($sformatf("no file %s/fh_c%0d.txt", vectors, 2 * PAIR + i));
        end
    end

    // frames before and after the case carry random REs and no descriptor is sent for them
    function automatic frame_t lead_frame(input int carrier, input int number, input int symbol);
        frame_t    frame;
        bit [31:0] crc;

        frame = {8'hf6, 8'hf6, 8'hf6, 8'hf6, 8'h28, 8'h28, 8'h28, 8'h28,
                 byte'(8'h10 | carrier), byte'(symbol), byte'(number >> 8), byte'(number),
                 8'h03, 8'h00, 8'h00, 8'h00};
        for (int i = 0; i < 2304; i++)
            frame.push_back(byte'($urandom));
        crc = frame_crc(frame, 8, frame.size() - 1);
        for (int i = 3; i >= 0; i--)
            frame.push_back(crc[8 * i +: 8]);
        return frame;
    endfunction

    function automatic frame_t next_frame(input int carrier, input int index, input int symbol);
        frame_t frame;
        int     slot;
        int     record_symbol;

        if (index < 0 || index >= slots)
            return lead_frame(carrier, wire_number(carrier, index), symbol);
        if (!read_record(files[carrier % 2], 1, slot, record_symbol, frame) ||
            slot != slot_number(index) || record_symbol != symbol) begin
            fail($sformatf("fronthaul vectors of carrier %0d out of step at slot %0d symbol %0d",
                           carrier, slot_number(index), symbol));
            return lead_frame(carrier, wire_number(carrier, index), symbol);
        end
        if (jumped(carrier, index))
            return renumbered(frame, wire_number(carrier, index));
        return frame;
    endfunction

    // lane-byte time of the next symbol start from lane-byte time j on
    function automatic longint next_symbol_byte(input longint j, input bit byte_start);
        longint position;
        int     offset;
        int     symbol;

        position = j - longint'(train_slots) * LANE_BYTES_PER_SLOT;
        if (position < 0)
            return j + 1;
        offset = int'(position % LANE_BYTES_PER_SLOT);
        symbol = offset * 14 / LANE_BYTES_PER_SLOT;
        if (symbol < 13 && offset >= symbol_start(symbol + 1))
            symbol++;
        if (byte_start && offset == symbol_start(symbol))
            return j;
        if (symbol == 13)
            return j + (LANE_BYTES_PER_SLOT - offset);
        return j + (symbol_start(symbol + 1) - offset);
    endfunction

    // lane bytes for lane-byte time j of carrier slot position
    int  cut_edges = 0;
    real unit_ps = FRONTHAUL_UNIT_PS;

    function automatic void fetch(input longint j, output byte unsigned lane_byte [8]);
        longint position;
        int     index;
        int     offset;
        int     symbol;

        for (int l = 0; l < 8; l++)
            lane_byte[l] = 8'h2d;
        position = j - longint'(train_slots) * LANE_BYTES_PER_SLOT;
        if (position < 0)
            return;
        index = int'(position / LANE_BYTES_PER_SLOT) - lead_slots;
        offset = int'(position % LANE_BYTES_PER_SLOT);
        symbol = offset * 14 / LANE_BYTES_PER_SLOT;
        if (symbol < 13 && offset >= symbol_start(symbol + 1))
            symbol++;
        offset = offset - symbol_start(symbol);

        // first bit of a symbol 0 frame on lane 0, and in symbol 12 the next one foretold
        if (offset == 0 && symbol == 0)
            for (int i = 0; i < 2; i++)
                sweep_slot_start(2 * PAIR + i, index, $realtime + lane_skew[4 * i]);
        if (offset == 0 && symbol == 12)
            for (int i = 0; i < 2; i++)
                sweep_foretold(2 * PAIR + i, index + 1, $realtime + lane_skew[4 * i] +
                               8.0 * (LANE_BYTES_PER_SLOT - symbol_start(12)) * unit_ps);

        // descriptors of the next slot go out in the first symbol of this one
        if (PAIR == 0 && symbol == 1 && offset == 0)
            release_host(index + 1);
        if (PAIR == 0 && offset == 0)
            fronthaul_position(index, symbol);

        // faults start at a frame boundary
        if (offset == 0) begin
            if (PAIR == clock_cut_pair && index == clock_cut_slot && symbol == clock_cut_symbol) begin
                cut_edges = int'(clock_cut_us * 1.0e6 / FRONTHAUL_UNIT_PS);
                $display("tb_top: forwarded clock %0d cut at %0t for %0.1f us", PAIR, $time, clock_cut_us);
            end
            for (int i = 0; i < 2; i++)
                if (2 * PAIR + i == lane_slip_carrier && index == lane_slip_slot && symbol == 0) begin
                    whole[4 * i] = whole[4 * i] + 1;
                    $display("tb_top: carrier %0d lane 0 slipped by one bit at %0t", lane_slip_carrier, $time);
                end
        end

        if (offset >= FRONTHAUL_LANE_BYTES)
            return;
        for (int i = 0; i < 2; i++) begin
            if (offset == 0) begin
                current[i] = next_frame(2 * PAIR + i, index, symbol);
                paused[i] = stalled(PAIR, index, symbol);
                if (paused[i])
                    $display("tb_top: carrier %0d slot %0d symbol %0d held back at %0t",
                             2 * PAIR + i, slot_number(index), symbol, $time);

                // Garbled frames have random bytes on lane 2 after the header. A run of
                // them may cross into the next slot.
                if (2 * PAIR + i == garble_carrier && index * 14 + symbol >= garble_slot * 14 + garble_symbol &&
                    index * 14 + symbol < garble_slot * 14 + garble_symbol + garble_symbols) begin
                    for (int b = 18; b < current[i].size(); b += 4)
                        current[i][b] = byte'($urandom);
                    $display("tb_top: carrier %0d slot %0d symbol %0d garbled at %0t",
                             2 * PAIR + i, slot_number(index), symbol, $time);
                end
                if (index < slots)
                    fronthaul_sent(2 * PAIR + i, current[i]);
            end
            for (int l = 0; l < 4; l++)
                if (!paused[i])
                    lane_byte[4 * i + l] = current[i][4 * offset + l];
            if (symbol == 13 && offset == FRONTHAUL_LANE_BYTES - 1 && index >= 0)
                slot_end_ps[2 * PAIR + i][slot_number(index)] = $realtime;
        end
    endfunction

    // clock and bit generator
    event       edge_done;
    logic [7:0] next_bit;
    logic [15:0] history [8];

    initial begin
        real         edge_ps;
        longint      count;
        longint      bit_base;
        longint      byte_jump;
        byte unsigned lane_byte [8];

        fh_clk = 1'b0;
        fh_data = 8'h00;
        for (int l = 0; l < 8; l++)
            history[l] = 16'h0;
        wait (slots > 0);
        if (case_drift_set && !$test$plusargs("drift_ppm="))
            drift_ppm = case_drift_ppm;
        edge_ps = start_ps + pair_delay_ps[PAIR];
        unit_ps = FRONTHAUL_UNIT_PS;
        count = 0;
        bit_base = 0;
        byte_jump = 0;
        forever begin
            if (count % 4096 == 0)
                unit_ps = FRONTHAUL_UNIT_PS / (1.0 + 1.0e-6 * (pair_ppm[PAIR] +
                          drift_ppm * $sin(6.283185307 * edge_ps / (drift_period_us * 1.0e6))));
            #(edge_ps - $realtime);

            if (cut_edges > 0) begin
                cut_edges--;
                fh_clk = 1'b0;
            end else begin
                fh_clk = ~fh_clk;
            end

            // An access after a pair reset starts the next symbol's frame on this
            // edge, cutting the frame in progress. Later frames keep their spacing.
            if (fh_restart[PAIR]) begin
                fh_restart[PAIR] = 1'b0;
                byte_jump = next_symbol_byte((count - bit_base) / 8 + byte_jump, (count - bit_base) % 8 == 0);
                bit_base = count;
                access_landed(DOMAIN_RX0 + PAIR, $realtime, 4.0 * unit_ps);
            end

            if ((count - bit_base) % 8 == 0)
                fetch((count - bit_base) / 8 + byte_jump, lane_byte);
            for (int l = 0; l < 8; l++) begin
                history[l] = {history[l][14:0], lane_byte[l][7 - (count - bit_base) % 8]};
                next_bit[l] = history[l][whole[l]];
            end
            for (int g = 0; g < group_count; g++)
                if (group_fraction[g] == 0.0)
                    fh_data = (fh_data & ~group_lanes[g]) | (next_bit & group_lanes[g]);
            -> edge_done;

            count++;
            edge_ps = edge_ps + unit_ps;
        end
    end

    for (genvar g = 0; g < MAX_GROUPS; g++) begin : g_group
        initial begin
            logic [7:0] value;

            #1;
            if (g < group_count && group_fraction[g] > 0.0)
                forever begin
                    @(edge_done);
                    value = next_bit;
                    if (((value ^ fh_data) & group_lanes[g]) != 8'h00) begin
                        #(group_fraction[g]);
                        fh_data = (fh_data & ~group_lanes[g]) | (value & group_lanes[g]);
                    end
                end
        end
    end

endmodule
