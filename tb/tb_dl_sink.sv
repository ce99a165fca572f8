`timescale 1ps/1ps

// Decoder-link receiver of one carrier. Each lane takes one bit at every edge
// of the pair's forwarded clock and finds its own frame start on an idle byte
// and the first two sync bytes, so lane skew needs no training. One idle byte
// is all that separates frames sent back to back.
module tb_dl_sink #(
    parameter int CARRIER = 0
) (
    input logic       dl_clk,
    input logic [3:0] dl_data
);

    import tb_pkg::*;

    // The clock is edge-aligned and the models have no output delay, so the bit
    // launched with an edge is read in that edge's own time step. A delay (in ps)
    // samples later instead, at the cost of a time step per edge.
    real sample_ps = 0.0;

    initial void'($value$plusargs("dl_sample_ps=%f", sample_ps));

    logic [31:0] history [4];
    bit          in_frame [4];
    int          bit_count [4];
    byte unsigned lane_bytes [4][$];
    int          lane_limit;
    int          overlong;

    // frame starts on lane 0 in clock edges, one bit each, for the idle bytes between frames
    longint edges = 0;
    longint start_edge = 0;
    bit     ahead_known = 1'b0;
    longint ahead_start_edge = 0;
    int     ahead_bytes = 0;
    int     ahead_key = 0;
    real    ahead_end_ps = 0.0;

    initial begin
        for (int l = 0; l < 4; l++) begin
            history[l] = 32'h0;
            in_frame[l] = 1'b0;
            bit_count[l] = 0;
        end
        lane_limit = 0;
        overlong = 0;
    end

    function automatic int frame_length(input frame_t header);
        int res;
        int candidates;

        if (loopback)
            return 4 * FRONTHAUL_LANE_BYTES;
        res = {header[12], header[13]};
        candidates = {header[14], header[15]};
        return 20 + 4 * ((3 * res + 3) / 4) + ((candidates > 0) ? 4 * (((res + 7) / 8 + 3) / 4) : 0) + 4;
    endfunction

    function automatic void restart();
        for (int l = 0; l < 4; l++) begin
            in_frame[l] = 1'b0;
            lane_bytes[l] = {};
        end
        lane_limit = 0;
    endfunction

    function automatic void assemble();
        frame_t frame;
        int     fewest;
        int     most;

        fewest = lane_bytes[0].size();
        most = fewest;
        for (int l = 1; l < 4; l++) begin
            if (lane_bytes[l].size() < fewest)
                fewest = lane_bytes[l].size();
            if (lane_bytes[l].size() > most)
                most = lane_bytes[l].size();
        end
        for (int l = 0; l < 4; l++)
            if (!in_frame[l])
                fewest = 0;

        if (lane_limit == 0 && fewest >= 5) begin
            for (int b = 0; b < 20; b++)
                frame.push_back(lane_bytes[b % 4][b / 4]);
            lane_limit = frame_length(frame) / 4;
            frame = {};
        end

        if (lane_limit > 0 && fewest >= lane_limit) begin
            for (int b = 0; b < 4 * lane_limit; b++)
                frame.push_back(lane_bytes[b % 4][b / 4]);
            if (ahead_known) begin
                frame_spacing(CARRIER, case_number(CARRIER, {frame[10], frame[11]}) * 16 + frame[9],
                              start_edge - ahead_start_edge - 8 * ahead_bytes, ahead_end_ps);
                frame_interval(CARRIER, case_number(CARRIER, {frame[10], frame[11]}) * 16 + frame[9], ahead_key,
                               start_edge - ahead_start_edge);
            end
            ahead_key = case_number(CARRIER, {frame[10], frame[11]}) * 16 + frame[9];
            ahead_known = 1'b1;
            ahead_start_edge = start_edge;
            ahead_bytes = lane_limit;
            ahead_end_ps = $realtime;
            restart();
            dl_frame_received(CARRIER, frame);
        end else if (most > 700) begin
            overlong++;
            fail($sformatf("carrier %0d frame without an end, header %s", CARRIER, to_hex(frame_header(), 20)));
            restart();
            ahead_known = 1'b0;
        end
    endfunction

    function automatic frame_t frame_header();
        frame_t header;

        for (int b = 0; b < 20 && lane_bytes[b % 4].size() > b / 4; b++)
            header.push_back(lane_bytes[b % 4][b / 4]);
        return header;
    endfunction

    // A pause of the forwarded clock ends the frame on the lanes, which is then lost
    // whole. Only a reset may stop the clock.
    real last_edge_ps = -1.0;

    function automatic void clock_edge();
        frame_t header;
        bit     started;

        if (last_edge_ps >= 0.0 && $realtime - last_edge_ps > DL_BREAK_PS) begin
            started = 1'b0;
            for (int l = 0; l < 4; l++)
                started = started | in_frame[l];
            header = frame_header();
            dl_clock_break(CARRIER, $realtime - last_edge_ps, started, header.size() >= 12,
                           (header.size() >= 12) ? {header[10], header[11]} : 0, (header.size() >= 12) ? header[9] : 0);
            restart();
            ahead_known = 1'b0;
        end
        last_edge_ps = $realtime;
        edges++;
    endfunction

    always begin
        logic [3:0] sample;

        @(dl_clk);
        clock_edge();
        if (sample_ps > 0.0)
            #(sample_ps);
        sample = dl_data;
        for (int l = 0; l < 4; l++) begin
            history[l] = {history[l][30:0], sample[l]};
            if (!in_frame[l]) begin
                if (history[l][23:0] == 24'h2df628) begin
                    in_frame[l] = 1'b1;
                    bit_count[l] = 0;
                    lane_bytes[l] = {8'hf6, 8'h28};
                    if (l == 0) begin
                        dl_frame_starts[CARRIER]++;
                        start_edge = edges;
                    end
                    assemble();
                end
            end else begin
                bit_count[l]++;
                if (bit_count[l] == 8) begin
                    bit_count[l] = 0;
                    lane_bytes[l].push_back(history[l][7:0]);
                    assemble();
                end
            end
        end
    end

endmodule
