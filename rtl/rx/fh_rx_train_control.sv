module fh_rx_train_control #(
    parameter int TAPS         = 128,
    parameter int TAP_STEP     = 2,
    parameter int HOME_STEP    = 8,
    parameter int WINDOW       = 152,
    parameter int SETTLE       = 8,
    parameter int RUN          = 6,
    parameter int WAIT_TIMEOUT = 2048
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            start,
    output logic            trained,

    // lane trainers
    input  logic [3:0]      gap_start,
    input  logic [3:0]      clean,
    input  logic [3:0]      point_pass,
    input  logic [3:0][6:0] centre,
    input  logic [3:0]      eye_open,
    input  logic            tracker_busy,
    input  logic [3:0]      aligned,
    input  logic [3:0]      align_failed,
    output logic            sweep_clear,
    output logic            wait_arm,
    output logic            point_start,
    output logic            point_check,
    output logic            point_commit,
    output logic [6:0]      cursor,
    output logic            align_enable,

    // delay lines
    input  logic [3:0]      delay_cflag,
    output logic [3:0]      delay_loadn,
    output logic [3:0]      delay_move,
    output logic [3:0]      delay_direction
);

    localparam int LAST_TAP = TAPS - 1;
    localparam int LOAD_TIME = 3;
    localparam int POINT_TIME = 3;
    localparam int AGE = SETTLE > LOAD_TIME ? SETTLE : LOAD_TIME;

    // one-hot, so that every transition reads one state flop and registered flags
    typedef enum logic [14:0] {
        S_IDLE         = 15'h0001,
        S_LOAD         = 15'h0002,
        S_MOVE_START   = 15'h0004,
        S_MOVE         = 15'h0008,
        S_SETTLE_HOME  = 15'h0010,
        S_WAIT_GAP     = 15'h0020,
        S_NEXT_POINT   = 15'h0040,
        S_SETTLE_POINT = 15'h0080,
        S_RUN_POINT    = 15'h0100,
        S_COMMIT       = 15'h0200,
        S_SWEEP_DONE   = 15'h0400,
        S_CENTRE_LOAD  = 15'h0800,
        S_CENTRE_MOVE  = 15'h1000,
        S_ALIGN        = 15'h2000,
        S_DONE         = 15'h4000
    } state_t;

    // the idle and done flops are never read, both states only wait
    /* verilator lint_off UNUSEDSIGNAL */
    state_t state;
    /* verilator lint_on UNUSEDSIGNAL */

    wire in_load         = state[1];
    wire in_move_start   = state[2];
    wire in_move         = state[3];
    wire in_settle_home  = state[4];
    wire in_wait_gap     = state[5];
    wire in_next_point   = state[6];
    wire in_settle_point = state[7];
    wire in_run_point    = state[8];
    wire in_commit       = state[9];
    wire in_sweep_done   = state[10];
    wire in_centre_load  = state[11];
    wire in_centre_move  = state[12];
    wire in_align        = state[13];

    logic        after_point;
    logic [6:0]  position;
    logic [6:0]  target;
    logic [6:0]  home;
    logic [6:0]  last_good;
    logic        window_good;
    logic [7:0]  window_time;
    logic        window_open;
    logic        move_high;

    // time in the short timed states
    // A state's own flop and its copy from the cycle before show that it was
    // not entered in this cycle, and age[k] is set exactly k cycles after the
    // last entry into any timed state, so state, copy and age[k] together
    // mean that the state has lasted k cycles.
    logic [5:0]     timed;
    logic [5:0]     timed_before;
    logic           entered;
    logic [AGE:1]   age;

    assign timed   = {in_load, in_settle_home, in_next_point, in_settle_point, in_run_point, in_centre_load};
    assign entered = |(timed & ~timed_before);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timed_before <= '0;
            age          <= '0;
        end else begin
            timed_before <= start ? 6'b0 : timed;
            age          <= {age[AGE-1:1] & {(AGE - 1){!entered}}, entered};
        end
    end

    // The decisions below are kept as nets of their own, so that synthesis
    // does not fold them into one deep cone with the state.
    (* keep *) logic load_done;
    (* keep *) logic settle_home_done;
    (* keep *) logic next_point_done;
    (* keep *) logic settle_point_done;
    (* keep *) logic run_point_done;
    (* keep *) logic centre_load_done;

    assign load_done         = in_load && timed_before[5] && age[LOAD_TIME];
    assign settle_home_done  = in_settle_home && timed_before[4] && age[SETTLE];
    assign next_point_done   = in_next_point && timed_before[3] && age[POINT_TIME];
    assign settle_point_done = in_settle_point && timed_before[2] && age[SETTLE - 1];
    assign run_point_done    = in_run_point && timed_before[1] && age[RUN - 1];
    assign centre_load_done  = in_centre_load && timed_before[0] && age[LOAD_TIME];

    // time in the gap wait and in the alignment, with its flags a cycle ahead
    logic [11:0] wait_time;
    logic        waited;
    logic        wait_timeout;
    logic        align_timeout;
    wire         long_wait = (in_wait_gap || in_align) && !start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_time     <= '0;
            waited        <= 1'b0;
            wait_timeout  <= 1'b0;
            align_timeout <= 1'b0;
        end else begin
            wait_time     <= long_wait ? wait_time + 1'b1 : 12'd0;
            waited        <= long_wait && wait_time != 12'd0;
            wait_timeout  <= long_wait && wait_time == 12'(WAIT_TIMEOUT - 1);
            align_timeout <= long_wait && wait_time == 12'hFFE;
        end
    end

    // lane flags gathered in a flop, a cycle late
    logic gap_any;
    logic clean_any;
    logic aligned_all;
    logic failed_any;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_any     <= 1'b0;
            clean_any   <= 1'b0;
            aligned_all <= 1'b0;
            failed_any  <= 1'b0;
        end else begin
            gap_any     <= |gap_start;
            clean_any   <= |clean;
            aligned_all <= &aligned;
            failed_any  <= |align_failed;
        end
    end

    // decisions on stable registers, a cycle old when used
    logic       cursor_home;
    logic       home_low;
    logic [6:0] home_next;
    logic       cursor_last;
    logic       point_fits;
    logic       at_target;
    logic       arrive;
    logic       move_down;
    logic [6:0] target_up;
    logic [6:0] target_down;
    (* keep *) logic target_match;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cursor_home <= 1'b0;
            home_low    <= 1'b0;
            home_next   <= '0;
            cursor_last <= 1'b0;
            target_up   <= '0;
            target_down <= '0;
            move_down   <= 1'b0;
            arrive      <= 1'b0;
            at_target   <= 1'b0;
        end else begin
            cursor_home <= cursor == home;
            home_low    <= home < 7'(LAST_TAP - HOME_STEP);
            home_next   <= home + 7'(HOME_STEP);
            cursor_last <= 32'(cursor) + TAP_STEP > LAST_TAP;
            target_up   <= target + 1'b1;
            target_down <= target - 1'b1;
            move_down   <= target < position;
            arrive      <= position == (move_down ? target_up : target_down);
            at_target   <= (in_move || in_centre_move) && move_high ? arrive : target_match;
        end
    end

    assign target_match = position == target;

    // window budget, registered in three steps
    // A point costs its moves, the settling time, the run and the cycles of
    // bookkeeping around it. The sum is three cycles old when it is used, so
    // the constant carries those cycles too.
    logic [6:0] distance;
    logic [9:0] point_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance   <= '0;
            point_end  <= '0;
            point_fits <= 1'b0;
        end else begin
            distance   <= cursor - position;
            point_end  <= 10'(window_time) + 10'({distance, 1'b0}) + 10'(SETTLE + RUN + 10);
            point_fits <= point_end <= 10'(WINDOW);
        end
    end

    (* keep *) logic gap_found;
    (* keep *) logic wait_expired;
    (* keep *) logic sweep_end;

    assign gap_found    = in_wait_gap && waited && (gap_any || (wait_timeout && clean_any));
    assign wait_expired = in_wait_gap && wait_timeout;
    assign sweep_end    = cursor_last || |delay_cflag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= S_IDLE;
            after_point     <= 1'b0;
            position        <= '0;
            target          <= '0;
            home            <= '0;
            cursor          <= '0;
            last_good       <= '0;
            window_good     <= 1'b0;
            window_time     <= '0;
            window_open     <= 1'b0;
            move_high       <= 1'b0;
            trained         <= 1'b0;
            sweep_clear     <= 1'b0;
            wait_arm        <= 1'b0;
            point_start     <= 1'b0;
            point_check     <= 1'b0;
            point_commit    <= 1'b0;
            align_enable    <= 1'b0;
            delay_loadn     <= '0;
            delay_move      <= '0;
            delay_direction <= '0;
        end else begin
            sweep_clear    <= 1'b0;
            wait_arm       <= 1'b0;
            point_start    <= 1'b0;
            point_check    <= 1'b0;
            point_commit   <= 1'b0;
            delay_loadn    <= '1;
            if (window_open && window_time != 8'hFF) window_time <= window_time + 1'b1;

            if (start) begin
                state        <= S_LOAD;
                trained      <= 1'b0;
                align_enable <= 1'b0;
                delay_move   <= '0;
                move_high    <= 1'b0;
                window_open  <= 1'b0;
            end else begin
                unique case (1'b1)
                    // every delay line back to tap 0
                    in_load: begin
                        delay_loadn     <= '0;
                        delay_move      <= '0;
                        delay_direction <= '0;
                        move_high       <= 1'b0;
                        position        <= '0;
                        home            <= '0;
                        cursor          <= '0;
                        target          <= '0;
                        align_enable    <= 1'b0;
                        window_open     <= 1'b0;
                        sweep_clear     <= 1'b1;
                        if (load_done) begin
                            after_point <= 1'b0;
                            state       <= S_MOVE_START;
                        end
                    end

                    // the target compares settle for a cycle
                    in_move_start: state <= S_MOVE;

                    // step all lanes together, one tap each two cycles
                    in_move: begin
                        if (move_high) begin
                            delay_move <= '0;
                            move_high  <= 1'b0;
                            position   <= move_down ? position - 1'b1 : position + 1'b1;
                        end else if (!at_target) begin
                            delay_move      <= '1;
                            delay_direction <= {4{move_down}};
                            move_high       <= 1'b1;
                        end else begin
                            if (after_point) state <= S_SETTLE_POINT;
                            else             state <= S_SETTLE_HOME;
                        end
                    end

                    in_settle_home: begin
                        if (settle_home_done) begin
                            wait_arm <= 1'b1;
                            state    <= S_WAIT_GAP;
                        end
                    end

                    // the gap after a frame, seen on any lane at the home tap
                    in_wait_gap: begin
                        if (gap_found) begin
                            window_open <= 1'b1;
                            window_time <= '0;
                            window_good <= 1'b0;
                            state       <= S_NEXT_POINT;
                        end else if (wait_expired) begin
                            if (cursor_home && home_low) begin
                                home        <= home_next;
                                cursor      <= home_next;
                                target      <= home_next;
                                after_point <= 1'b0;
                                state       <= S_MOVE_START;
                            end else begin
                                state <= S_LOAD;
                            end
                        end
                    end

                    // test the next point if the window still holds it
                    in_next_point: begin
                        target <= cursor;
                        if (next_point_done) begin
                            if (point_fits) begin
                                after_point <= 1'b1;
                                state       <= S_MOVE_START;
                            end else begin
                                window_open <= 1'b0;
                                if (window_good) home <= last_good;
                                target      <= window_good ? last_good : home;
                                after_point <= 1'b0;
                                state       <= S_MOVE_START;
                            end
                        end
                    end

                    in_settle_point: begin
                        if (settle_point_done) begin
                            point_start <= 1'b1;
                            state       <= S_RUN_POINT;
                        end
                    end

                    in_run_point: begin
                        point_check <= 1'b1;
                        if (run_point_done) state <= S_COMMIT;
                    end

                    in_commit: begin
                        point_commit <= 1'b1;
                        if (|point_pass) begin
                            last_good   <= cursor;
                            window_good <= 1'b1;
                        end
                        if (sweep_end) begin
                            window_open <= 1'b0;
                            state       <= S_SWEEP_DONE;
                        end else begin
                            cursor <= cursor + 7'(TAP_STEP);
                            state  <= S_NEXT_POINT;
                        end
                    end

                    // the tracker takes the last point before the eye is read
                    in_sweep_done: begin
                        if (tracker_busy || point_commit) state <= S_SWEEP_DONE;
                        else if (&eye_open)               state <= S_CENTRE_LOAD;
                        else                              state <= S_LOAD;
                    end

                    // each lane climbs from tap 0 to its own centre
                    in_centre_load: begin
                        delay_loadn     <= '0;
                        delay_direction <= '0;
                        position        <= '0;
                        target          <= 7'(LAST_TAP);
                        if (centre_load_done) state <= S_CENTRE_MOVE;
                    end

                    in_centre_move: begin
                        if (move_high) begin
                            delay_move <= '0;
                            move_high  <= 1'b0;
                            position   <= position + 1'b1;
                        end else if (!at_target) begin
                            for (int lane = 0; lane < 4; lane++)
                                delay_move[lane] <= position < centre[lane];
                            move_high <= 1'b1;
                        end else begin
                            align_enable <= 1'b1;
                            state        <= S_ALIGN;
                        end
                    end

                    in_align: begin
                        if (aligned_all) begin
                            trained <= 1'b1;
                            state   <= S_DONE;
                        end else if (failed_any || align_timeout) begin
                            state <= S_LOAD;
                        end
                    end

                    default: ;
                endcase
            end
        end
    end

endmodule
