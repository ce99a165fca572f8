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

    output logic        fifo_write,
    output logic [35:0] fifo_data,
    input  logic        fifo_full,

    output logic        lane_fault,
    output logic        frame_done
);

    // one-hot, so that every decision reads one state flop
    typedef enum logic [8:0] {
        F_OFF       = 9'h001,
        F_WAIT_IDLE = 9'h002,
        F_HUNT      = 9'h004,
        F_SYNC      = 9'h008,
        F_HEADER_0  = 9'h010,
        F_HEADER_1  = 9'h020,
        F_PAYLOAD   = 9'h040,
        F_CHECK     = 9'h080,
        F_VERDICT   = 9'h100
    } state_t;

    state_t      state;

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
    // register term and a data term, and the data term of each half is
    // registered with the word, so the register sees two levels of parity.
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
    (* keep *) logic [31:0] upper_term;
    (* keep *) logic [31:0] lower_term;
    (* keep *) logic [31:0] crc_held;
    logic        crc_preset;
    logic [31:0] crc_term;
    logic [31:0] crc_low_term;
    logic        low_pending;

    assign crc_upper  = word_valid && (in_header_0 || in_header_1 || in_payload);
    assign upper_term = crc_data_term(word[31:16]);
    assign lower_term = crc_data_term(word[15:0]);

    always_comb begin
        for (int i = 0; i < 32; i++) crc_held[i] = ^(CRC_ROWS[32*i +: 32] & crc);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_term     <= '0;
            crc_low_term <= '0;
            crc_step     <= 1'b0;
            crc_preset   <= 1'b0;
            low_pending  <= 1'b0;
        end else begin
            low_pending <= crc_upper;
            crc_step    <= crc_upper || low_pending;
            crc_preset  <= word_valid && in_sync;
            if (crc_upper) begin
                crc_term     <= upper_term;
                crc_low_term <= lower_term;
            end else if (low_pending) begin
                crc_term <= crc_low_term;
            end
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
    // The crc compare is kept as one flag per two bits, so that the verdict
    // is two levels after those flags.
    logic        sync_error;
    logic        sync_seen;
    logic        timeout;
    logic        frame_end;
    logic        crc_good;
    logic        abort;
    (* keep *) logic [15:0] crc_match;
    (* keep *) logic        header_fields;
    (* keep *) logic        count_ok;

    for (genvar pair = 0; pair < 16; pair++) begin : g_match
        assign crc_match[pair] = crc_received[2*pair +: 2] == crc[2*pair +: 2];
    end

    assign crc_good      = &crc_match;
    assign header_fields = word[31:28] == 4'd1 && word[25:24] == CARRIER && word[23:16] < 8'd14;
    assign count_ok      = word[31:16] == 16'(RE_COUNT);
    assign sync_seen  = word_valid && in_sync && word_sync_second;
    assign sync_error = word_valid && ((in_hunt && !word_idle && !word_sync_first) || (in_sync && !word_sync_second));
    assign frame_end  = in_verdict;
    assign abort      = !enable && in_frame;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= F_OFF;
            count        <= '0;
            count_last   <= 1'b0;
            header_good  <= 1'b0;
            overflowed   <= 1'b0;
            fifo_write   <= 1'b0;
            fifo_data    <= '0;
            frame_done   <= 1'b0;
            crc_received <= '0;
        end else begin
            fifo_write <= 1'b0;
            frame_done <= 1'b0;
            count_last <= count == 10'(PAYLOAD_WORDS - 1);
            if (fifo_write && fifo_full) overflowed <= 1'b1;

            if (abort) begin
                fifo_write <= 1'b1;
                fifo_data  <= {TAG_ABORT, 32'h0};
                state      <= F_OFF;
            end else if (!enable || lane_fault) begin
                state <= F_OFF;
            end else if (in_off) begin
                state <= F_WAIT_IDLE;
            end else if (in_verdict) begin
                fifo_write <= 1'b1;
                fifo_data  <= {(crc_good && header_good && !overflowed) ? TAG_GOOD : TAG_BAD, 32'h0};
                frame_done <= 1'b1;
                state      <= F_HUNT;
            end else if (word_valid) begin
                unique case (1'b1)
                    in_wait_idle: if (word_idle) state <= F_HUNT;
                    in_hunt:      if (word_sync_first) state <= F_SYNC;
                    in_sync:      if (word_sync_second) state <= F_HEADER_0;
                                  else state <= F_HUNT;
                    in_header_0: begin
                        fifo_write  <= 1'b1;
                        fifo_data   <= {TAG_HEADER_0, word};
                        overflowed  <= 1'b0;
                        header_good <= header_fields;
                        state       <= F_HEADER_1;
                    end
                    in_header_1: begin
                        fifo_write <= 1'b1;
                        fifo_data  <= {TAG_HEADER_1, word};
                        if (!count_ok) header_good <= 1'b0;
                        count      <= '0;
                        state      <= F_PAYLOAD;
                    end
                    in_payload: begin
                        fifo_write <= 1'b1;
                        fifo_data  <= {TAG_PAYLOAD, word};
                        count      <= count + 1'b1;
                        if (count_last) state <= F_CHECK;
                    end
                    in_check: begin
                        crc_received <= word;
                        state        <= F_VERDICT;
                    end
                    default: ;
                endcase
            end
        end
    end

    // lane fault, two symbols in a row without a sync word or with a bad crc
    // A symbol whose frame passes its crc clears the streak even when its
    // header is wrong, because the lanes delivered it intact. The timeout
    // flag is registered from the watchdog's next value.
    logic watch_clear;

    assign watch_clear = !enable || lane_fault || sync_seen || (sync_error && !flagged) || timeout;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            watchdog   <= '0;
            timeout    <= 1'b0;
            flagged    <= 1'b0;
            streak     <= '0;
            lane_fault <= 1'b0;
        end else begin
            lane_fault <= 1'b0;
            timeout    <= !watch_clear && watchdog == 11'(SYNC_TIMEOUT - 1);
            if (!enable || lane_fault) begin
                watchdog <= '0;
                flagged  <= 1'b0;
                streak   <= '0;
            end else begin
                watchdog <= watchdog + 1'b1;
                if (sync_seen) begin
                    watchdog <= '0;
                    flagged  <= 1'b0;
                end else if ((sync_error && !flagged) || timeout) begin
                    watchdog <= '0;
                    flagged  <= sync_error;
                    streak   <= streak + 1'b1;
                    if (streak == 2'd1) lane_fault <= 1'b1;
                end

                if (frame_end) begin
                    if (crc_good) streak <= '0;
                    else begin
                        streak <= streak + 1'b1;
                        if (streak == 2'd1) lane_fault <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
