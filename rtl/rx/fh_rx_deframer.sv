module fh_rx_deframer
    import fh_rx_pkg::*;
#(
    parameter logic [1:0] CARRIER      = 2'd0,
    parameter int         SYNC_TIMEOUT = 1700
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic [31:0] word,
    input  logic        word_valid,
    input  logic        word_idle,
    input  logic        word_sync_first,
    input  logic        word_sync_second,
    input  logic        word_other,
    input  logic        word_not_second,
    input  logic [15:0] word_half,

    output logic        fifo_write,
    output logic [35:0] fifo_data,
    input  logic        fifo_full,

    output logic        lane_fault,
    output logic        frame_done
);

    // one-hot, so that every decision reads one state flop
    localparam logic [8:0] F_OFF = 9'h001;

    logic [8:0]  state;

    wire in_off       = state[0];
    wire in_wait_idle = state[1];
    wire in_hunt      = state[2];
    wire in_sync      = state[3];
    wire in_header_0  = state[4];
    wire in_header_1  = state[5];
    wire in_payload   = state[6];
    wire in_check     = state[7];
    wire in_verdict   = state[8];

    logic [9:0]  count;
    logic        count_last;
    logic        header_good;
    logic        overflowed;
    logic [31:0] crc;
    logic [31:0] crc_received;
    logic [10:0] watchdog;
    logic        flagged;
    logic [1:0]  streak;
    logic        in_frame;

    assign in_frame = in_header_0 || in_header_1 || in_payload || in_check || in_verdict;

    // crc, registered halves
    // The upper half of a word enters the crc one cycle after the word and
    // the lower half one cycle later, so the crc of a frame is complete one
    // cycle after its crc word has arrived. A step is written as the
    // register term and a data term. The word holds for two cycles, so the
    // data term of the upper half is registered in the word's first cycle
    // and that of the lower half in its second, each from a half word that
    // the deskew registers, and the register sees two levels of parity.
    function automatic logic [1023:0] crc_register_rows();
        logic [1023:0] rows;
        logic [31:0]   column;
        for (int j = 0; j < 32; j++) begin
            column = crc32_step16(32'h1 << j, 16'h0);
            for (int i = 0; i < 32; i++) rows[32*i + j] = column[i];
        end
        return rows;
    endfunction

    function automatic logic [511:0] crc_data_rows();
        logic [511:0] rows;
        logic [31:0]  column;
        for (int j = 0; j < 16; j++) begin
            column = crc32_step16(32'h0, 16'h1 << j);
            for (int i = 0; i < 32; i++) rows[16*i + j] = column[i];
        end
        return rows;
    endfunction

    localparam logic [1023:0] CRC_ROWS  = crc_register_rows();
    localparam logic [511:0]  DATA_ROWS = crc_data_rows();

    function automatic logic [31:0] crc_data_term(input logic [15:0] data);
        logic [31:0] term;
        for (int i = 0; i < 32; i++) term[i] = ^(DATA_ROWS[16*i +: 16] & data);
        return term;
    endfunction

    logic        crc_upper;
    logic        crc_step;
    (* keep *) logic [31:0] crc_held;
    logic        crc_preset;
    logic [31:0] crc_term;
    logic        low_pending;

    assign crc_upper = word_valid && (in_header_0 || in_header_1 || in_payload);

    always_comb begin
        for (int i = 0; i < 32; i++) crc_held[i] = ^(CRC_ROWS[32*i +: 32] & crc);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_term    <= '0;
            crc_step    <= 1'b0;
            crc_preset  <= 1'b0;
            low_pending <= 1'b0;
        end else begin
            low_pending <= crc_upper;
            crc_step    <= crc_upper || low_pending;
            crc_preset  <= word_valid && in_sync;
            crc_term    <= crc_data_term(word_half);
        end
    end

    // the preset comes from a flop a cycle after the sync word, before the
    // first header word reaches the register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)          crc <= '1;
        else if (crc_preset) crc <= '1;
        else if (crc_step)   crc <= crc_held ^ crc_term;
    end

    // frame state
    // The next state is written per one-hot bit, and the FIFO word is loaded
    // in every cycle with fields that only matter when it is written, so no
    // register waits on the whole priority of abort, disable and state.
    logic        sync_error;
    logic        sync_seen;
    logic        timeout;
    logic        frame_end;
    logic        crc_good;
    logic        abort;
    logic        halt;
    logic        frame_ok;
    logic        verdict_good;
    logic        word_state;
    logic        word_step;
    logic [3:0]  word_tag;
    (* keep *) logic [15:0] crc_match;
    (* keep *) logic [3:0]  crc_quad;
    (* keep *) logic        header_fields;
    (* keep *) logic        count_ok;

    for (genvar pair = 0; pair < 16; pair++) begin : g_match
        assign crc_match[pair] = crc_received[2*pair +: 2] == crc[2*pair +: 2];
    end

    for (genvar quad = 0; quad < 4; quad++) begin : g_quad
        assign crc_quad[quad] = &crc_match[4*quad +: 4];
    end

    assign crc_good      = &crc_quad;
    assign verdict_good  = crc_good && frame_ok;
    assign header_fields = word[31:28] == 4'd1 && word[25:24] == CARRIER && word[23:20] == 4'd0 && word[19:17] != 3'b111;
    assign count_ok      = word[31:16] == 16'(RE_COUNT);
    assign sync_seen  = word_valid && in_sync && word_sync_second;
    assign sync_error = (in_hunt && word_other) || (in_sync && word_not_second);
    assign frame_end  = in_verdict;
    assign halt       = !enable || lane_fault;
    assign abort      = !enable && in_frame;
    assign word_state = in_header_0 || in_header_1 || in_payload;
    assign word_step  = word_valid && word_state;

    always_comb begin
        word_tag = TAG_PAYLOAD;
        if (in_header_0) word_tag = TAG_HEADER_0;
        if (in_header_1) word_tag = TAG_HEADER_1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= F_OFF;
            count        <= '0;
            count_last   <= 1'b0;
            header_good  <= 1'b0;
            overflowed   <= 1'b0;
            frame_ok     <= 1'b0;
            fifo_write   <= 1'b0;
            fifo_data    <= '0;
            frame_done   <= 1'b0;
            crc_received <= '0;
        end else begin
            // next state
            state[0] <= halt;
            state[1] <= !halt && (in_off || (in_wait_idle && !(word_valid && word_idle)));
            state[2] <= !halt && (in_verdict || (in_wait_idle && word_valid && word_idle) ||
                                  (in_hunt && !(word_valid && word_sync_first)) ||
                                  (in_sync && word_valid && !word_sync_second));
            state[3] <= !halt && ((in_hunt && word_valid && word_sync_first) || (in_sync && !word_valid));
            state[4] <= !halt && ((in_sync && word_valid && word_sync_second) || (in_header_0 && !word_valid));
            state[5] <= !halt && (in_header_0 ? word_valid : in_header_1 && !word_valid);
            state[6] <= !halt && (in_header_1 ? word_valid : in_payload && !(word_valid && count_last));
            state[7] <= !halt && (in_payload ? word_valid && count_last : in_check && !word_valid);
            state[8] <= !halt && in_check && word_valid;

            // FIFO word
            fifo_write <= abort || (!halt && (in_verdict || word_step));
            frame_done <= !halt && in_verdict;
            fifo_data[31:0] <= word & {32{enable && word_state}};
            if (!enable)         fifo_data[35:32] <= TAG_ABORT;
            else if (in_verdict) fifo_data[35:32] <= verdict_good ? TAG_GOOD : TAG_BAD;
            else                 fifo_data[35:32] <= word_tag;

            // frame fields, read only at the verdict
            if (word_valid && in_check) crc_received <= word;
            if (word_valid && in_header_0) header_good <= header_fields;
            if (word_valid && in_header_1 && !count_ok) header_good <= 1'b0;
            if (word_valid && in_header_0)   overflowed <= 1'b0;
            else if (fifo_write && fifo_full) overflowed <= 1'b1;
            frame_ok <= header_good && !overflowed;

            // payload words
            count_last <= count == 10'(PAYLOAD_WORDS - 1);
            if (!in_payload)     count <= '0;
            else if (word_valid) count <= count + 1'b1;
        end
    end

    // lane fault, two symbols in a row without a sync word or with a bad crc
    // A symbol whose frame passes its crc clears the streak even when its
    // header is wrong, because the lanes delivered it intact. The timeout
    // flag is registered from the watchdog's next value. The watch runs one
    // cycle behind the words on registered copies of its events and of the
    // enable, so none of its decisions sits behind the state decode or the
    // crc compare, and the fault leaves one cycle later.
    logic seen_late;
    logic error_late;
    logic verdict_late;
    logic crc_good_late;
    logic enable_late;
    logic halt_late;
    logic missed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_late     <= 1'b0;
            error_late    <= 1'b0;
            verdict_late  <= 1'b0;
            crc_good_late <= 1'b0;
            enable_late   <= 1'b0;
        end else begin
            seen_late     <= sync_seen;
            error_late    <= sync_error;
            verdict_late  <= frame_end;
            crc_good_late <= crc_good;
            enable_late   <= enable;
        end
    end

    assign halt_late = !enable_late || lane_fault;
    assign missed    = !seen_late && ((error_late && !flagged) || timeout);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            watchdog   <= '0;
            timeout    <= 1'b0;
            flagged    <= 1'b0;
            streak     <= '0;
            lane_fault <= 1'b0;
        end else begin
            lane_fault <= 1'b0;
            timeout    <= !(halt_late || seen_late || missed) && watchdog == 11'(SYNC_TIMEOUT - 1);
            if (halt_late) begin
                watchdog <= '0;
                flagged  <= 1'b0;
                streak   <= '0;
            end else begin
                watchdog <= watchdog + 1'b1;
                if (seen_late) begin
                    watchdog <= '0;
                    flagged  <= 1'b0;
                end else if (missed) begin
                    watchdog <= '0;
                    flagged  <= error_late;
                    streak   <= streak + 1'b1;
                    if (streak == 2'd1) lane_fault <= 1'b1;
                end

                if (verdict_late) begin
                    if (crc_good_late) streak <= '0;
                    else begin
                        streak <= streak + 1'b1;
                        if (streak == 2'd1) lane_fault <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
