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
    localparam logic [14:0] S_IDLE = 15'h0001;

    logic [14:0] state;

    wire in_idle         = state[0];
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
    wire in_done         = state[14];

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
    // The count limits are compared one count early, so each flag is the
    // compare of this cycle's count. The gap flag joins them with the lane
    // flags of the cycle before, and the wait state reads one flop for it.
    logic [11:0] wait_time;
    logic        waiting;
    logic        at_limit;
    logic        at_align_limit;
    logic        gap_ready;
    logic        wait_timeout;
    logic        align_timeout;
    logic        failed_any;
    logic        aligned_all;
    logic        cflag_any;
    wire         long_wait = (in_wait_gap || in_align) && !start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_time      <= '0;
            waiting        <= 1'b0;
            at_limit       <= 1'b0;
            at_align_limit <= 1'b0;
            gap_ready      <= 1'b0;
            wait_timeout   <= 1'b0;
            align_timeout  <= 1'b0;
            aligned_all    <= 1'b0;
            failed_any     <= 1'b0;
            cflag_any      <= 1'b0;
        end else begin
            wait_time      <= long_wait ? wait_time + 1'b1 : 12'd0;
            waiting        <= long_wait;
            at_limit       <= long_wait && wait_time == 12'(WAIT_TIMEOUT - 2);
            at_align_limit <= long_wait && wait_time == 12'hFFD;
            gap_ready      <= long_wait && waiting && (|gap_start || (at_limit && |clean));
            wait_timeout   <= long_wait && at_limit;
            align_timeout  <= long_wait && at_align_limit;
            aligned_all    <= &aligned;
            failed_any     <= |align_failed;
            cflag_any      <= |delay_cflag;
        end
    end

    // the direction compare is written as two-bit groups, so that synthesis
    // does not share one subtraction between it and the equality flags below
    function automatic logic below(input logic [6:0] a, input logic [6:0] b);
        logic [7:0] x;
        logic [7:0] y;
        logic [3:0] less;
        logic [3:1] same;
        x = {1'b0, a};
        y = {1'b0, b};
        for (int k = 0; k < 4; k++)
            less[k] = (!x[2*k+1] && y[2*k+1]) || (x[2*k+1] == y[2*k+1] && !x[2*k] && y[2*k]);
        for (int k = 1; k < 4; k++)
            same[k] = x[2*k +: 2] == y[2*k +: 2];
        return less[3] || (same[3] && less[2]) || (same[3] && same[2] && less[1]) ||
               (same[3] && same[2] && same[1] && less[0]);
    endfunction

    // decisions on stable registers, a cycle old when used
    logic       home_movable;
    logic [6:0] home_next;
    logic       cursor_last;
    logic       point_fits;
    logic       at_target;
    logic       arrive;
    logic       move_down;
    logic [6:0] target_up;
    logic [6:0] target_down;
    (* keep *) logic [3:0] target_pairs;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            home_movable <= 1'b0;
            home_next   <= '0;
            cursor_last <= 1'b0;
            target_up   <= '0;
            target_down <= '0;
            move_down   <= 1'b0;
            arrive      <= 1'b0;
            at_target   <= 1'b0;
        end else begin
            home_movable <= cursor == home && home < 7'(LAST_TAP - HOME_STEP);
            home_next   <= home + 7'(HOME_STEP);
            cursor_last <= 32'(cursor) + TAP_STEP > LAST_TAP;
            target_up   <= target + 1'b1;
            target_down <= target - 1'b1;
            move_down   <= below(target, position);
            arrive      <= position == (move_down ? target_up : target_down);
            at_target   <= (in_move || in_centre_move) && move_high ? arrive : &target_pairs;
        end
    end

    wire [7:0] position_wide = {1'b0, position};
    wire [7:0] target_wide   = {1'b0, target};

    for (genvar pair = 0; pair < 4; pair++) begin : g_target
        assign target_pairs[pair] = position_wide[2*pair +: 2] == target_wide[2*pair +: 2];
    end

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

    assign gap_found    = in_wait_gap && gap_ready;
    assign wait_expired = in_wait_gap && wait_timeout;
    assign sweep_end    = cursor_last || cflag_any;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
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

            if (start) begin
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
                        align_enable    <= 1'b0;
                        window_open     <= 1'b0;
                        sweep_clear     <= 1'b1;
                    end

                    // step all lanes together, one tap each two cycles
                    in_move: begin
                        if (move_high) begin
                            delay_move <= '0;
                            move_high  <= 1'b0;
                        end else if (!at_target) begin
                            delay_move      <= '1;
                            delay_direction <= {4{move_down}};
                            move_high       <= 1'b1;
                        end
                    end

                    in_settle_home: if (settle_home_done) wait_arm <= 1'b1;

                    // the gap after a frame, seen on any lane at the home tap
                    in_wait_gap: begin
                        if (gap_found) window_open <= 1'b1;
                    end

                    // test the next point if the window still holds it
                    in_next_point: begin
                        if (next_point_done && !point_fits) window_open <= 1'b0;
                    end

                    in_settle_point: begin
                        if (settle_point_done) point_start <= 1'b1;
                    end

                    in_run_point: begin
                        point_check <= 1'b1;
                    end

                    in_commit: begin
                        point_commit <= 1'b1;
                        if (sweep_end) window_open <= 1'b0;
                    end

                    // each lane climbs from tap 0 to its own centre
                    in_centre_load: begin
                        delay_loadn     <= '0;
                        delay_direction <= '0;
                    end

                    in_centre_move: begin
                        if (move_high) begin
                            delay_move <= '0;
                            move_high  <= 1'b0;
                        end else if (!at_target) begin
                            for (int lane = 0; lane < 4; lane++)
                                delay_move[lane] <= position < centre[lane];
                            move_high <= 1'b1;
                        end else begin
                            align_enable <= 1'b1;
                        end
                    end

                    in_align: if (aligned_all) trained <= 1'b1;

                    default: ;
                endcase
            end
        end
    end

    // next state, one flop at a time
    // Every term is a state flop and a flag that is itself a flop or one
    // LUT after flops, so no state bit waits on another bit's decision.
    wire move_done   = !move_high && at_target;
    wire expire_move = in_wait_gap && !gap_ready && wait_timeout && home_movable;
    wire window_end  = next_point_done && !point_fits;
    wire sweep_ready = in_sweep_done && !tracker_busy && !point_commit;
    wire align_lost  = !aligned_all && (failed_any || align_timeout);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
        end else begin
            state[0]  <= !start && in_idle;
            state[1]  <= start || (in_load && !load_done) || (wait_expired && !gap_ready && !home_movable) ||
                         (sweep_ready && !(&eye_open)) || (in_align && align_lost);
            state[2]  <= !start && (load_done || expire_move || next_point_done);
            state[3]  <= !start && (in_move_start || (in_move && !move_done));
            state[4]  <= !start && ((in_move && move_done && !after_point) || (in_settle_home && !settle_home_done));
            state[5]  <= !start && (settle_home_done || (in_wait_gap && !gap_ready && !wait_timeout));
            state[6]  <= !start && (gap_found || (in_next_point && !next_point_done) || (in_commit && !sweep_end));
            state[7]  <= !start && ((in_move && move_done && after_point) || (in_settle_point && !settle_point_done));
            state[8]  <= !start && (settle_point_done || (in_run_point && !run_point_done));
            state[9]  <= !start && run_point_done;
            state[10] <= !start && ((in_commit && sweep_end) || (in_sweep_done && (tracker_busy || point_commit)));
            state[11] <= !start && ((sweep_ready && &eye_open) || (in_centre_load && !centre_load_done));
            state[12] <= !start && (centre_load_done || (in_centre_move && !move_done));
            state[13] <= !start && ((in_centre_move && move_done) || (in_align && !aligned_all && !align_lost));
            state[14] <= !start && ((in_align && aligned_all) || in_done);
        end
    end

    // sweep registers
    // Each is written from its own few state flops and flags. A start is
    // left out because the load state that follows rewrites all of them
    // before any is read, and the window flag is cleared at every gap before
    // the last good tap is used.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)                                   window_time <= '0;
        else if (gap_found)                           window_time <= '0;
        else if (window_open && window_time != 8'hFF) window_time <= window_time + 1'b1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position    <= '0;
            target      <= '0;
            home        <= '0;
            cursor      <= '0;
            last_good   <= '0;
            window_good <= 1'b0;
            after_point <= 1'b0;
        end else begin
            if (in_load || in_centre_load)                   position <= '0;
            else if ((in_move || in_centre_move) && move_high) position <= move_down ? position - 1'b1 : position + 1'b1;

            if (in_load)            target <= '0;
            else if (expire_move)   target <= home_next;
            else if (in_next_point) target <= !window_end ? cursor : window_good ? last_good : home;
            else if (in_centre_load) target <= 7'(LAST_TAP);

            if (in_load)                          home <= '0;
            else if (expire_move)                 home <= home_next;
            else if (window_end && window_good)   home <= last_good;

            if (in_load)                   cursor <= '0;
            else if (expire_move)          cursor <= home_next;
            else if (in_commit && !sweep_end) cursor <= cursor + 7'(TAP_STEP);

            if (in_commit && |point_pass) last_good <= cursor;

            if (gap_found)                     window_good <= 1'b0;
            else if (in_commit && |point_pass) window_good <= 1'b1;

            if (in_load || expire_move) after_point <= 1'b0;
            else if (next_point_done)   after_point <= point_fits;
        end
    end

endmodule
