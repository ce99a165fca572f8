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

    // parity groups of each row
    // A row holds at most ten register bits, eleven inputs with its data
    // term. Groups of four are kept as nets of their own, and the second
    // level takes up to three of them or single inputs with the preset, so
    // that synthesis cannot fold the rows into one deeper tree. Mask GROUPS
    // of a row holds the inputs that go to the second level directly.
    localparam int GROUPS = 3;

    function automatic logic [32*(GROUPS+1)*33-1:0] crc_group_masks();
        logic [32*(GROUPS+1)*33-1:0] masks;
        int items [33];
        int total;
        int groups;
        masks = '0;
        for (int i = 0; i < 32; i++) begin
            total = 0;
            for (int j = 0; j < 33; j++)
                if (j == 32 || CRC_ROWS[32*i + j]) begin
                    items[total] = j;
                    total++;
                end
            groups = (total - 1) / 3;
            for (int n = 0; n < total; n++)
                masks[33 * ((GROUPS + 1) * i + (n < 4 * groups ? n / 4 : GROUPS)) + items[n]] = 1'b1;
        end
        return masks;
    endfunction

    localparam logic [32*(GROUPS+1)*33-1:0] CRC_GROUP_MASKS = crc_group_masks();

    logic        crc_upper;
    logic        crc_step;
    logic        crc_preset;
    logic [31:0] crc_term;
    (* keep *) logic [31:0][GROUPS-1:0] crc_group;
    (* keep *) logic [31:0] crc_next;
    logic        low_pending;
    logic [31:0] crc_rows_low;
    logic [31:0] crc_rows_high;

    assign crc_upper = word_valid && (in_header_0 || in_header_1 || in_payload);

    // the value loaded on a step or a preset
    for (genvar row = 0; row < 32; row++) begin : g_row
        localparam logic [(GROUPS+1)*33-1:0] MASKS = CRC_GROUP_MASKS[33 * (GROUPS + 1) * row +: 33 * (GROUPS + 1)];

        logic [32:0] inputs;

        assign inputs = {crc_term[row], row < 16 ? crc_rows_low : crc_rows_high};

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            assign crc_group[row][group] = ^(MASKS[33 * group +: 33] & inputs);
        end

        assign crc_next[row] = crc_preset || ^{crc_group[row], MASKS[33 * GROUPS +: 33] & inputs};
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
    // The register is held twice and both copies are kept, each feeding half
    // of the rows, so that no flop drives the whole matrix.
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)                      crc_rows_low <= '1;
        else if (crc_preset || crc_step) crc_rows_low <= crc_next;
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)                      crc_rows_high <= '1;
        else if (crc_preset || crc_step) crc_rows_high <= crc_next;
    end

    // crc check, a cycle early
    // The crc word arrives in the cycle in which the last step is loaded, so
    // each of its bits is compared with the value being loaded and
    // registered, and the verdict reads only the registered bits. A bit's
    // compare is its row's second parity level with the word bit in place of
    // the preset, which is low in that cycle, so the compare is no deeper
    // than the register's own load. Words alternate with idle cycles, so
    // that step is always taken in the crc word's cycle, which the
    // simulation checks below.
    // The compare reads copies of the first parity level. With the shared
    // groups, synthesis took the parity of two groups as one LUT for both
    // the load and the compare, which put a third LUT into the register's
    // own loop.
    (* keep *) logic [31:0][GROUPS-1:0] check_group;
    (* keep *) logic [31:0] crc_bit_ok;
    (* keep *) logic [7:0]  crc_quad;
    (* keep *) logic [1:0]  crc_half;

    for (genvar row = 0; row < 32; row++) begin : g_check
        localparam logic [(GROUPS+1)*33-1:0] MASKS = CRC_GROUP_MASKS[33 * (GROUPS + 1) * row +: 33 * (GROUPS + 1)];

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            assign check_group[row][group] = ^(MASKS[33 * group +: 33] & g_row[row].inputs);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) crc_bit_ok <= '0;
        else
            for (int row = 0; row < 32; row++)
                crc_bit_ok[row] <= !(^{check_group[row], CRC_GROUP_MASKS[33 * ((GROUPS + 1) * row + GROUPS) +: 33]
                                       & {crc_term[row], row < 16 ? crc_rows_low : crc_rows_high}, word[row]});
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) assert (check_group == crc_group) else $error("crc compare groups differ from the load");
`endif

    for (genvar quad = 0; quad < 8; quad++) begin : g_quad
        assign crc_quad[quad] = &crc_bit_ok[4*quad +: 4];
    end

    assign crc_half = {&crc_quad[7:4], &crc_quad[3:0]};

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
    logic        word_state;
    logic        word_step;
    logic [3:1]  word_tag;
    logic [8:0]  state_next;
    logic        verdict_ok;
    logic        tag_low_fixed;
    (* keep *) logic        header_fields;
    (* keep *) logic        count_ok;

    assign crc_good      = &crc_half;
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
        word_tag = TAG_PAYLOAD[3:1];
        if (in_header_0) word_tag = TAG_HEADER_0[3:1];
        if (in_header_1) word_tag = TAG_HEADER_1[3:1];
    end

    // next state
    always_comb begin
        state_next[0] = halt;
        state_next[1] = !halt && (in_off || (in_wait_idle && !(word_valid && word_idle)));
        state_next[2] = !halt && (in_verdict || (in_wait_idle && word_valid && word_idle) ||
                                  (in_hunt && !(word_valid && word_sync_first)) ||
                                  (in_sync && word_valid && !word_sync_second));
        state_next[3] = !halt && ((in_hunt && word_valid && word_sync_first) || (in_sync && !word_valid));
        state_next[4] = !halt && ((in_sync && word_valid && word_sync_second) || (in_header_0 && !word_valid));
        state_next[5] = !halt && (in_header_0 ? word_valid : in_header_1 && !word_valid);
        state_next[6] = !halt && (in_header_1 ? word_valid : in_payload && !(word_valid && count_last));
        state_next[7] = !halt && (in_payload ? word_valid && count_last : in_check && !word_valid);
        state_next[8] = !halt && in_check && word_valid;
    end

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
            verdict_ok    <= 1'b0;
            tag_low_fixed <= 1'b0;
        end else begin
            state <= state_next;

            // FIFO word
            fifo_write <= abort || (!halt && (in_verdict || word_step));
            frame_done <= !halt && in_verdict;
            fifo_data[31:0] <= word & {32{enable && word_state}};
            // the good and bad tags differ in bit 0 alone, which waits only on the crc
            if (!enable)         fifo_data[35:33] <= TAG_ABORT[3:1];
            else if (in_verdict) fifo_data[35:33] <= TAG_GOOD[3:1];
            else                 fifo_data[35:33] <= word_tag;
            fifo_data[32] <= enable && (tag_low_fixed || (verdict_ok && !crc_good));

            // frame fields, read only at the verdict
            if (word_valid && in_header_0) header_good <= header_fields;
            if (word_valid && in_header_1 && !count_ok) header_good <= 1'b0;
            if (word_valid && in_header_0)   overflowed <= 1'b0;
            else if (fifo_write && fifo_full) overflowed <= 1'b1;
            // the frame's part of the verdict, a cycle ahead
            verdict_ok    <= state_next[8] && header_good && !overflowed;
            tag_low_fixed <= state_next[8] ? !(header_good && !overflowed) : !state_next[5];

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

`ifndef SYNTHESIS
    // the tag as the direct compare of the crc and the priority of abort,
    // verdict and state give it
    logic [31:0] crc_received;
    logic        frame_ok;
    logic [3:0]  tag_expected;
    logic        tag_checked;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_received <= '0;
            frame_ok     <= 1'b0;
            tag_expected <= '0;
            tag_checked  <= 1'b0;
        end else begin
            if (word_valid && in_check) begin
                crc_received <= word;
                assert (crc_step && !crc_preset) else $error("fh_rx_deframer: crc word without the last step");
            end
            frame_ok     <= header_good && !overflowed;
            tag_checked  <= 1'b1;
            tag_expected <= !enable ? TAG_ABORT :
                            in_verdict ? ((crc_rows_low == crc_received && frame_ok) ? TAG_GOOD : TAG_BAD) :
                            in_header_0 ? TAG_HEADER_0 : in_header_1 ? TAG_HEADER_1 : TAG_PAYLOAD;
            if (tag_checked)
                assert (fifo_data[35:32] == tag_expected) else $error("fh_rx_deframer: tag differs from the direct crc check");
        end
    end
`endif

endmodule
