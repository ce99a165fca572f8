`timescale 1ps/1ps

module tb_dl_framer;

    localparam int CARRIER = 2;
    localparam int SUBCARRIERS = 768;

    logic        clk = 1'b0;
    logic        tx_sclk = 1'b0;
    // the framer's reset and the checks below, which wait for its release
    /* verilator lint_off SYNCASYNCNET */
    logic        rst_n = 1'b0;
    /* verilator lint_on SYNCASYNCNET */
    logic        tx_rst_n = 1'b0;

    always #4444 clk = !clk;
    always #3333 tx_sclk = !tx_sclk;

    logic        eq_valid = 1'b0;
    logic [23:0] eq_re = '0;
    logic [2:0]  eq_class = '0;
    logic [3:0]  eq_symbol = '0;
    logic [15:0] eq_slot = '0;
    logic        eq_symbol_start = 1'b0;
    logic [23:0] eq_noise = '0;
    logic        eq_noise_default = 1'b0;
    logic [9:0]  eq_count_n = '0;
    logic [9:0]  eq_count_m = '0;
    logic        eq_symbol_end = 1'b0;
    logic        eq_drop = 1'b0;
    logic [3:0]  eq_reason = '0;
    logic        dl_ready;
    logic [15:0] lane_d;
    logic        frame_dropped;
    logic        fifo_overflow;

    dl_framer #(.CARRIER(CARRIER)) dut (
        .clk, .rst_n,
        .eq_valid, .eq_re, .eq_class, .eq_symbol, .eq_slot, .eq_symbol_start, .eq_noise, .eq_noise_default,
        .eq_count_n, .eq_count_m, .eq_symbol_end, .eq_drop, .eq_reason, .dl_ready,
        .tx_sclk, .tx_rst_n, .lane_d,
        .frame_dropped, .fifo_overflow);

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

    // expected frames
    string expected [$];

    initial begin
        string path;
        string line;
        int    file;

        if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
        file = $fopen({path, "/frames.txt"}, "r");
        if (file == 0) $fatal(1, "cannot open %s/frames.txt", path);
        while ($fgets(line, file) > 0) expected.push_back(line.substr(0, line.len() - 2));
        $fclose(file);
    end

    // lanes to words: lane l carries byte l of each word, four bits a cycle
    // with the first on bit 4l, high nibble first in the phase the serializer
    // shows
    logic [31:0] word_shift;
    int          received = 0;
    bit          in_frame = 1'b0;
    int          frame_bytes;
    string       frame_hex;
    int          words_seen;

    function automatic int frame_length(input logic [31:0] counts);
        int res;
        int candidates;
        res = counts[31:16];
        candidates = counts[15:0];
        return 20 + 4 * ((3 * res + 3) / 4) + ((candidates > 0) ? 4 * (((res + 7) / 8 + 3) / 4) : 0) + 4;
    endfunction

    task automatic take_word(input logic [31:0] word);
        if (!in_frame) begin
            if (word == 32'h2828_2828 && word_shift == 32'hF6F6_F6F6) begin
                in_frame = 1'b1;
                frame_hex = "f6f6f6f628282828";
                frame_bytes = 0;
                words_seen = 0;
            end else if (word != 32'h2D2D_2D2D && word != 32'hF6F6_F6F6) begin
                check(1'b0, $sformatf("word 0x%08h between frames", word));
            end
        end else begin
            frame_hex = {frame_hex, $sformatf("%08h", word)};
            words_seen++;
            if (words_seen == 2) frame_bytes = frame_length(word);
            if (words_seen >= 3 && 8 + 4 * words_seen == frame_bytes) begin
                in_frame = 1'b0;
                if (received < expected.size()) begin
                    // the version, the flags with the noise word, and the CRC each on their own, then
                    // the whole frame
                    check(frame_hex.substr(16, 17) == expected[received].substr(16, 17),
                          $sformatf("frame %0d version and carrier %s", received, frame_hex.substr(16, 17)));
                    check(frame_hex.substr(32, 39) == expected[received].substr(32, 39),
                          $sformatf("frame %0d H8 and noise word %s, expected %s", received,
                                    frame_hex.substr(32, 39), expected[received].substr(32, 39)));
                    check(frame_hex.substr(frame_hex.len() - 8, frame_hex.len() - 1)
                          == expected[received].substr(expected[received].len() - 8, expected[received].len() - 1),
                          $sformatf("frame %0d CRC", received));
                    check(frame_hex == expected[received], $sformatf("frame %0d differs from the model", received));
                end else
                    check(1'b0, $sformatf("frame %0d not expected", received));
                received++;
            end
        end
        word_shift = word;
    endtask

    logic [15:0] high_nibbles;

    always @(posedge tx_sclk) begin
        if (tx_rst_n) begin
            if (!dut.u_lanes.phase) begin
                high_nibbles = lane_d;
            end else begin
                logic [31:0] word;
                for (int lane = 0; lane < 4; lane++)
                    for (int b = 0; b < 4; b++) begin
                        word[31 - 8 * lane - b] = high_nibbles[4 * lane + b];
                        word[27 - 8 * lane - b] = lane_d[4 * lane + b];
                    end
                take_word(word);
            end
        end
    end

    // equalized stream
    initial begin
        string path;
        string kind;
        int    file;
        int    slot;
        int    symbol;
        int    count_n;
        int    count_m;
        int    reason;
        int    noise;
        int    noise_default;
        int    classes [SUBCARRIERS];
        int    values [SUBCARRIERS];
        int    sent;

        sent = 0;
        void'($value$plusargs("vectors=%s", path));
        file = $fopen({path, "/stimulus.txt"}, "r");
        if (file == 0) $fatal(1, "cannot open %s/stimulus.txt", path);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        tx_rst_n = 1'b1;
        repeat (10) @(negedge clk);

        while ($fscanf(file, "%s", kind) == 1) begin
            if (kind == "D") begin
                void'($fscanf(file, "%h %h", slot, reason));
            end else begin
                void'($fscanf(file, "%h %h %d %d %h %d", slot, symbol, count_n, count_m, noise, noise_default));
                for (int k = 0; k < SUBCARRIERS; k++)
                    void'($fscanf(file, "%d %h", classes[k], values[k]));
            end

            // a start or a drop is offered only while the framer is ready
            while (!dl_ready) @(negedge clk);
            eq_slot = 16'(slot);
            // the noise word and its flag are valid with the start only, so a drop and the cycles
            // around a start see other values
            eq_noise = 24'($urandom);
            eq_noise_default = 1'b1;
            if (kind == "D") begin
                eq_drop = 1'b1;
                eq_reason = 4'(reason);
                @(negedge clk);
                eq_drop = 1'b0;
            end else begin
                eq_noise = 24'(noise);
                eq_noise_default = (noise_default != 0);
                eq_symbol = 4'(symbol);
                eq_count_n = 10'(count_n);
                eq_count_m = 10'(count_m);
                eq_symbol_start = 1'b1;
                @(negedge clk);
                eq_symbol_start = 1'b0;
                eq_noise = 24'($urandom);
                eq_noise_default = 1'($urandom);
                repeat ($urandom_range(1, 6)) @(negedge clk);
                for (int k = 0; k < SUBCARRIERS; k++) begin
                    if ($urandom_range(15) == 0) repeat ($urandom_range(1, 3)) @(negedge clk);
                    eq_valid = 1'b1;
                    eq_class = 3'(classes[k]);
                    eq_re = 24'(values[k]);
                    @(negedge clk);
                    eq_valid = 1'b0;
                    eq_class = '0;
                    eq_re = '0;
                end
                eq_symbol_end = 1'b1;
                @(negedge clk);
                eq_symbol_end = 1'b0;
            end
            sent++;
            if ($urandom_range(3) == 0) repeat ($urandom_range(1, 400)) @(negedge clk);
        end
        $fclose(file);

        fork
            wait (received == sent);
            repeat (200000) @(negedge clk);
        join_any
        check(received == sent, $sformatf("%0d of %0d frames received", received, sent));
        check(sent == expected.size(), $sformatf("%0d frames sent, %0d expected", sent, expected.size()));
        $display("tb_dl_framer: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (fifo_overflow) check(1'b0, "fifo overflow");
            if (frame_dropped) check(1'b0, "frame dropped");
        end
    end

endmodule
