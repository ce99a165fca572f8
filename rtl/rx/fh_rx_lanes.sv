module fh_rx_lanes #(
    parameter logic [1:0] CARRIER       = 2'd0,
    parameter int         COUNTER_WIDTH = 32,
    parameter int         SYNC_TIMEOUT  = 1700
) (
    // rx_sclk side
    input  logic                     rx_sclk,
    input  logic                     rx_rst_n,
    input  logic [3:0][3:0]          lane_q,
    input  logic [3:0]               delay_cflag,
    output logic [3:0]               align_wd,
    output logic [3:0]               delay_loadn,
    output logic [3:0]               delay_move,
    output logic [3:0]               delay_direction,

    // core side
    input  logic                     core_clk,
    input  logic                     core_rst_n,
    input  logic                     pair_hold,
    input  logic                     pair_clock_alive,

    // RE stream
    output logic                     re_valid,
    output logic [23:0]              re_data,
    output logic                     re_first,
    output logic [15:0]              re_slot,
    output logic [3:0]               re_symbol,
    output logic                     frame_end,
    output logic                     frame_good,
    output logic                     frame_abort,
    output logic                     carrier_locked,
    output logic                     clock_alive,

    // register map
    output logic [COUNTER_WIDTH-1:0] frames_good,
    output logic [COUNTER_WIDTH-1:0] frames_bad,
    output logic [COUNTER_WIDTH-1:0] frames_aborted,
    output logic [COUNTER_WIDTH-1:0] lane_faults,
    output logic [COUNTER_WIDTH-1:0] relocks,
    output logic [COUNTER_WIDTH-1:0] fifo_overflows,
    output logic [3:0]               lane_status,
    output logic                     fifo_overflow
);

    // local copies of the pair reset
    // The pair's reset reaches both carriers of the pair from one flop, so
    // each block takes its own copy through two flops beside it, and the
    // far net ends in a few flops instead of every reset pin of the carrier.
    // rx_rst_n is released on rx_sclk, so every copy leaves reset in the same
    // cycle, two cycles after it.
    logic [3:0] lane_rst_n;
    logic       eye_rst_n;
    logic       train_rst_n;
    logic       deskew_rst_n;
    logic       deframe_rst_n;
    logic       local_rst_n;

    reset_sync u_eye_reset     (.clk(rx_sclk), .async_rst_n(rx_rst_n), .sync_rst_n(eye_rst_n));
    reset_sync u_train_reset   (.clk(rx_sclk), .async_rst_n(rx_rst_n), .sync_rst_n(train_rst_n));
    reset_sync u_deskew_reset  (.clk(rx_sclk), .async_rst_n(rx_rst_n), .sync_rst_n(deskew_rst_n));
    reset_sync u_deframe_reset (.clk(rx_sclk), .async_rst_n(rx_rst_n), .sync_rst_n(deframe_rst_n));
    reset_sync u_local_reset   (.clk(rx_sclk), .async_rst_n(rx_rst_n), .sync_rst_n(local_rst_n));

    // common byte phase of the four lanes
    // Each lane and the deskew read their own kept copy, so that no flop
    // drives all five, and the copies toggle together from the same reset
    // cycle.
    logic [3:0] lane_phase;
    logic       deskew_phase;

    for (genvar lane = 0; lane < 4; lane++) begin : g_phase
        reset_sync u_reset (.clk(rx_sclk), .async_rst_n(rx_rst_n), .sync_rst_n(lane_rst_n[lane]));

        logic copy;

        (* keep *) always_ff @(posedge rx_sclk or negedge lane_rst_n[lane]) begin
            if (!lane_rst_n[lane]) copy <= 1'b0;
            else                   copy <= ~copy;
        end

        assign lane_phase[lane] = copy;
    end

    (* keep *) always_ff @(posedge rx_sclk or negedge deskew_rst_n) begin
        if (!deskew_rst_n) deskew_phase <= 1'b0;
        else               deskew_phase <= ~deskew_phase;
    end

    // lane trainers
    logic [3:0]      gap_start;
    logic [3:0]      clean;
    logic [3:0]      point_pass;
    logic [3:0][1:0] point_key;
    logic            tracker_busy;
    logic [3:0][6:0] centre;
    logic [3:0]      eye_open;
    logic [3:0]      aligned;
    logic [3:0]      align_failed;
    logic [3:0][7:0] byte_data;
    logic [3:0]      byte_valid;
    logic            sweep_clear;
    logic            wait_arm;
    logic            point_start;
    logic            point_check;
    logic            point_commit;
    logic [6:0]      cursor;
    logic            align_enable;
    logic            train_start;
    logic            trained;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        fh_rx_lane_trainer u_trainer (
            .clk         (rx_sclk),
            .rst_n       (lane_rst_n[lane]),
            .q           (lane_q[lane]),
            .phase       (lane_phase[lane]),
            .sweep_clear (sweep_clear),
            .wait_arm    (wait_arm),
            .gap_start   (gap_start[lane]),
            .clean       (clean[lane]),
            .point_start (point_start),
            .point_check (point_check),
            .point_pass  (point_pass[lane]),
            .point_key   (point_key[lane]),
            .align_enable(align_enable),
            .align_wd    (align_wd[lane]),
            .aligned     (aligned[lane]),
            .align_failed(align_failed[lane]),
            .byte_data   (byte_data[lane]),
            .byte_valid  (byte_valid[lane])
        );
    end

    fh_rx_eye_tracker u_eye (
        .clk         (rx_sclk),
        .rst_n       (eye_rst_n),
        .sweep_clear (sweep_clear),
        .point_commit(point_commit),
        .cursor      (cursor),
        .point_pass  (point_pass),
        .point_key   (point_key),
        .busy        (tracker_busy),
        .centre      (centre),
        .eye_open    (eye_open)
    );

    fh_rx_train_control u_train (
        .clk            (rx_sclk),
        .rst_n          (train_rst_n),
        .start          (train_start),
        .trained        (trained),
        .gap_start      (gap_start),
        .clean          (clean),
        .point_pass     (point_pass),
        .centre         (centre),
        .eye_open       (eye_open),
        .tracker_busy   (tracker_busy),
        .aligned        (aligned),
        .align_failed   (align_failed),
        .sweep_clear    (sweep_clear),
        .wait_arm       (wait_arm),
        .point_start    (point_start),
        .point_check    (point_check),
        .point_commit   (point_commit),
        .cursor         (cursor),
        .align_enable   (align_enable),
        .delay_cflag    (delay_cflag),
        .delay_loadn    (delay_loadn),
        .delay_move     (delay_move),
        .delay_direction(delay_direction)
    );

    // deskew and deframer
    logic        deskew_start;
    logic        deskew_done;
    logic        deskew_failed;
    logic [31:0] word;
    logic        word_valid;
    logic        word_idle;
    logic        word_sync_first;
    logic        word_sync_second;
    logic        word_other;
    logic        word_not_second;
    logic [15:0] word_half;
    logic        deframe_enable;
    logic        fifo_write;
    logic [35:0] fifo_write_data;
    logic        fifo_full;
    logic        fifo_write_overflow;
    logic        lane_fault;
    logic        frame_done;

    fh_rx_deskew u_deskew (
        .clk       (rx_sclk),
        .rst_n     (deskew_rst_n),
        .phase     (deskew_phase),
        .byte_data (byte_data),
        .byte_valid(byte_valid),
        .start     (deskew_start),
        .done      (deskew_done),
        .failed    (deskew_failed),
        .word      (word),
        .word_valid(word_valid),
        .word_idle       (word_idle),
        .word_sync_first (word_sync_first),
        .word_sync_second(word_sync_second),
        .word_other      (word_other),
        .word_not_second (word_not_second),
        .word_half       (word_half)
    );

    fh_rx_deframer #(.CARRIER(CARRIER), .SYNC_TIMEOUT(SYNC_TIMEOUT)) u_deframer (
        .clk       (rx_sclk),
        .rst_n     (deframe_rst_n),
        .enable    (deframe_enable),
        .word      (word),
        .word_valid(word_valid),
        .word_idle       (word_idle),
        .word_sync_first (word_sync_first),
        .word_sync_second(word_sync_second),
        .word_other      (word_other),
        .word_not_second (word_not_second),
        .word_half       (word_half),
        .fifo_write(fifo_write),
        .fifo_data (fifo_write_data),
        .fifo_full (fifo_full),
        .lane_fault(lane_fault),
        .frame_done(frame_done)
    );

    // carrier sequence: train, deskew, run
    typedef enum logic [1:0] {C_START, C_TRAIN, C_DESKEW, C_RUN} carrier_state_t;

    carrier_state_t carrier_state;
    logic [1:0]     deskew_tries;
    logic           lanes_ready;

    always_ff @(posedge rx_sclk or negedge local_rst_n) begin
        if (!local_rst_n) begin
            carrier_state  <= C_START;
            deskew_tries   <= '0;
            train_start    <= 1'b0;
            deskew_start   <= 1'b0;
            deframe_enable <= 1'b0;
            lanes_ready    <= 1'b0;
        end else begin
            train_start  <= 1'b0;
            deskew_start <= 1'b0;
            case (carrier_state)
                C_START: begin
                    train_start   <= 1'b1;
                    carrier_state <= C_TRAIN;
                end
                C_TRAIN: begin
                    if (trained && !train_start) begin
                        deskew_start  <= 1'b1;
                        deskew_tries  <= '0;
                        carrier_state <= C_DESKEW;
                    end
                end
                C_DESKEW: begin
                    if (deskew_done) begin
                        deframe_enable <= 1'b1;
                        lanes_ready    <= 1'b1;
                        carrier_state  <= C_RUN;
                    end else if (deskew_failed) begin
                        deskew_tries <= deskew_tries + 1'b1;
                        if (deskew_tries == 2'd3) carrier_state <= C_START;
                    end
                end
                C_RUN: begin
                    if (lane_fault) begin
                        deframe_enable <= 1'b0;
                        lanes_ready    <= 1'b0;
                        carrier_state  <= C_START;
                    end
                end
                default: carrier_state <= C_START;
            endcase
        end
    end

    // crossing FIFO, read side released after the write side
    logic [35:0] fifo_read_data;
    logic        fifo_read;
    logic        fifo_read_valid;
    logic        fifo_empty;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(36), .ADDR_WIDTH(9), .READ_LAST(1'b1), .RD_FAR_SYNC(1'b1)) u_fifo (
        .wr_clk     (rx_sclk),
        .wr_rst_n   (local_rst_n),
        .wr_stop    (1'b0),
        .wr_held    (),
        .wr_en      (fifo_write),
        .wr_data    (fifo_write_data),
        .wr_full    (fifo_full),
        .wr_overflow(fifo_write_overflow),
        .wr_level   (),
        .rd_clk     (core_clk),
        .rd_rst_n   (core_rst_n),
        .rd_stop    (pair_hold),
        .rd_held    (),
        .rd_en      (fifo_read),
        .rd_data    (fifo_read_data),
        .rd_valid   (fifo_read_valid),
        .rd_empty   (fifo_empty),
        .rd_level   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // unpacker
    fh_rx_unpack u_unpack (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .flush      (pair_hold),
        .fifo_read  (fifo_read),
        .fifo_data  (fifo_read_data),
        .fifo_valid (fifo_read_valid),
        .fifo_empty (fifo_empty),
        .re_valid   (re_valid),
        .re_data    (re_data),
        .re_first   (re_first),
        .re_slot    (re_slot),
        .re_symbol  (re_symbol),
        .frame_end  (frame_end),
        .frame_good (frame_good),
        .frame_abort(frame_abort)
    );

    // status into core
    logic       lanes_ready_core;
    logic [3:0] aligned_core;
    logic       lane_fault_core;
    logic       overflow_core;
    logic       overflow_event;
    logic       overflow_seen;

    // Lane faults are at least a symbol apart and overflows are counted once
    // a frame, so neither handshake is busy when its next event comes.
    /* verilator lint_off UNUSEDSIGNAL */
    logic       fault_busy;
    logic       overflow_busy;
    /* verilator lint_on UNUSEDSIGNAL */

    // the lane status leaves a flop, so the synchronizer's first stage sees routing only
    logic [3:0] aligned_status;

    always_ff @(posedge rx_sclk or negedge local_rst_n) begin
        if (!local_rst_n) aligned_status <= '0;
        else              aligned_status <= aligned & {4{trained}};
    end

    sync_bits #(.WIDTH(5)) u_status_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    ({lanes_ready, aligned_status}),
        .q    ({lanes_ready_core, aligned_core})
    );

    // overflow counted once a frame
    always_ff @(posedge rx_sclk or negedge local_rst_n) begin
        if (!local_rst_n)             overflow_seen <= 1'b0;
        else if (frame_done)          overflow_seen <= 1'b0;
        else if (fifo_write_overflow) overflow_seen <= 1'b1;
    end

    assign overflow_event = fifo_write_overflow && !overflow_seen;

    pulse_sync #(.DST_FAR_SYNC(1'b1)) u_fault_sync (
        .src_clk  (rx_sclk),
        .src_rst_n(local_rst_n),
        .src_pulse(lane_fault),
        .src_busy (fault_busy),
        .dst_clk  (core_clk),
        .dst_rst_n(core_rst_n),
        .dst_stop (pair_hold),
        .dst_pulse(lane_fault_core)
    );

    pulse_sync #(.DST_FAR_SYNC(1'b1)) u_overflow_sync (
        .src_clk  (rx_sclk),
        .src_rst_n(local_rst_n),
        .src_pulse(overflow_event),
        .src_busy (overflow_busy),
        .dst_clk  (core_clk),
        .dst_rst_n(core_rst_n),
        .dst_stop (pair_hold),
        .dst_pulse(overflow_core)
    );

    assign fifo_overflow = overflow_core;
    assign clock_alive   = pair_clock_alive;
    assign lane_status   = aligned_core;

    // lock
    logic locked_prev;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            carrier_locked <= 1'b0;
            locked_prev    <= 1'b0;
        end else begin
            if (pair_hold || !lanes_ready_core || !pair_clock_alive) carrier_locked <= 1'b0;
            else if (frame_end && frame_good)                         carrier_locked <= 1'b1;
            locked_prev <= carrier_locked;
        end
    end

    // register counters behind one incrementer
    // The incrementer visits the six counters in turn, one each cycle, and a
    // pending event is counted when its turn comes, so a count shows an
    // event at most eight cycles after it. Events of one kind are hundreds
    // of cycles apart, so none is lost, and a count is written back in the
    // cycle after its read, long before its next turn. The incrementer reads a copy of the counts in
    // LUT RAM instead of a six-way mux of the count registers. That copy is
    // not cleared by reset, so a count not written since reset reads as 0
    // through its flag. The turn is a plain count, and each half of the LUT
    // RAM has its own kept copy of it, so the read address pins see a flop.
    localparam int HALF = COUNTER_WIDTH / 2;

    logic [5:0]                     events;
    logic [5:0]                     pending;
    logic [2:0]                     turn;
    logic                           read_zero;
    logic [2:0]                     update_select;
    logic                           update;
    logic [COUNTER_WIDTH-1:0]       update_value;
    logic [5:0][COUNTER_WIDTH-1:0] counts;
    logic [5:0]                     written;
    logic [COUNTER_WIDTH-1:0]       count_next;

    assign events = {overflow_core, carrier_locked && !locked_prev, lane_fault_core, frame_abort,
                     frame_end && !frame_good, frame_end && frame_good};

    assign count_next = update_value + 1'b1;

    function automatic logic [2:0] turn_after(input logic [2:0] value);
        return value == 3'd5 ? 3'd0 : value + 1'b1;
    endfunction

    for (genvar half = 0; half < 2; half++) begin : g_copy
        logic [HALF-1:0] memory [8];
        logic [2:0]      read_turn;
        logic [HALF-1:0] value;

        (* keep *) always_ff @(posedge core_clk or negedge core_rst_n) begin
            if (!core_rst_n) read_turn <= '0;
            else             read_turn <= turn_after(read_turn);
        end

        always_ff @(posedge core_clk) begin
            if (update) memory[update_select] <= count_next[HALF*half +: HALF];
            if (read_zero) value <= '0;
            else           value <= memory[read_turn];
        end
    end

    assign update_value = {g_copy[1].value, g_copy[0].value};

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            turn          <= '0;
            pending       <= '0;
            read_zero     <= 1'b1;
            update        <= 1'b0;
            update_select <= '0;
            counts        <= '0;
            written       <= '0;
        end else begin
            turn          <= turn_after(turn);
            pending       <= (pending & ~(6'd1 << turn)) | events;
            read_zero     <= !written[turn_after(turn)];
            update        <= pending[turn];
            update_select <= turn;
            if (update) begin
                counts[update_select]  <= count_next;
                written[update_select] <= 1'b1;
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge core_clk or negedge core_rst_n)
        if (core_rst_n) begin
            assert (g_copy[0].read_turn == turn && g_copy[1].read_turn == turn)
                else $error("fh_rx_lanes: counter turn copies differ");
            if (update) assert (turn != update_select) else $error("fh_rx_lanes: counter %0d read before its write", turn);
        end
`endif

    assign frames_good    = counts[0];
    assign frames_bad     = counts[1];
    assign frames_aborted = counts[2];
    assign lane_faults    = counts[3];
    assign relocks        = counts[4];
    assign fifo_overflows = counts[5];

endmodule
