module fh_rx_lane_trainer
    import fh_rx_pkg::*;
#(
    parameter int HOME_RUN   = 16,
    parameter int ALIGN_RUN  = 6
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] q,
    input  logic       phase,

    // eye sweep
    input  logic       sweep_clear,
    input  logic       wait_arm,
    output logic       gap_start,
    output logic       clean,
    input  logic       point_start,
    input  logic       point_check,
    output logic       point_pass,
    output logic [1:0] point_key,

    // bit and byte alignment
    input  logic       align_enable,
    output logic       align_wd,
    output logic       aligned,
    output logic       align_failed,

    // recovered bytes
    output logic [7:0] byte_data,
    output logic       byte_valid
);

    // idle check
    // A window passes when it is a rotation of the idle byte and equals the
    // window two cycles earlier, so one rotation holds for the whole run.
    // The upper nibbles of the eight rotations differ, so the nibble before
    // names the rotation and the lower nibble that must follow, both
    // registered, and the verdict is a nibble compare after the flops.
    logic [3:0] nibble;
    logic [3:0] nibble_prev;
    logic [3:0] nibble_prev2;
    logic [7:0] window_q;
    logic       window_idle;
    logic       phase_q;
    logic       ok;
    logic [1:0] key;
    logic       upper_any;
    logic       upper_zero;
    logic [3:0] lower_expected;
    logic [1:0] rotation;
    logic       hit;
    logic       nibble_same;
    logic       nibble_same_prev;

    function automatic logic [3:0] upper_nibble(input int r);
        return 4'(rotate_left(IDLE_BYTE, r) >> 4);
    endfunction

    function automatic logic [3:0] lower_nibble(input int r);
        return 4'(rotate_left(IDLE_BYTE, r));
    endfunction

    assign hit         = upper_any && nibble == lower_expected;
    assign nibble_same = nibble == nibble_prev2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nibble           <= '0;
            nibble_prev      <= '0;
            nibble_prev2     <= '0;
            upper_any        <= 1'b0;
            upper_zero       <= 1'b0;
            lower_expected   <= '0;
            rotation         <= '0;
            nibble_same_prev <= 1'b1;
            window_q         <= '0;
            window_idle      <= 1'b0;
            phase_q          <= 1'b0;
            ok               <= 1'b0;
            key              <= '0;
        end else begin
            nibble       <= {q[0], q[1], q[2], q[3]};
            nibble_prev  <= nibble;
            nibble_prev2 <= nibble_prev;

            upper_any      <= 1'b0;
            lower_expected <= '0;
            rotation       <= '0;
            for (int r = 0; r < 8; r++)
                if (nibble == upper_nibble(r)) begin
                    upper_any      <= 1'b1;
                    lower_expected <= lower_nibble(r);
                    rotation       <= 2'(r);
                end
            upper_zero <= nibble == upper_nibble(0);

            nibble_same_prev <= nibble_same;
            window_q         <= {nibble_prev, nibble};
            window_idle      <= upper_zero && nibble == lower_nibble(0);
            phase_q          <= phase;
            ok               <= hit && nibble_same && nibble_same_prev;
            key              <= hit ? rotation : 2'd0;
        end
    end

    // good run and gap start
    localparam int RUN_BITS = $clog2(HOME_RUN + 1);

    logic [RUN_BITS-1:0] run;
    logic                seen_bad;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run       <= '0;
            seen_bad  <= 1'b0;
            clean     <= 1'b0;
            gap_start <= 1'b0;
        end else begin
            gap_start <= 1'b0;
            if (!ok) begin
                run <= '0;
            end else if (run != RUN_BITS'(HOME_RUN)) begin
                run <= run + 1'b1;
                if (run == RUN_BITS'(HOME_RUN - 1) && seen_bad) gap_start <= 1'b1;
            end

            if (wait_arm) begin
                seen_bad <= 1'b0;
                clean    <= 1'b1;
            end else if (!ok) begin
                seen_bad <= 1'b1;
                clean    <= 1'b0;
            end
        end
    end

    // point result
    logic point_bad;

    assign point_pass = !point_bad;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_bad <= 1'b0;
            point_key <= '0;
        end else if (sweep_clear || point_start) begin
            point_bad <= 1'b0;
        end else if (point_check) begin
            if (!ok) point_bad <= 1'b1;
            point_key <= key;
        end
    end

    // alignment
    // Each ALIGNWD pulse slips the deserializer word by one bit, and the two
    // nibble pairings give the other half, so four pulses cover all eight
    // rotations. The direction of the slip does not matter for the search.
    typedef enum logic [1:0] {A_WAIT, A_TEST, A_SETTLE, A_DONE} align_state_t;

    align_state_t align_state;
    logic [3:0]   align_timer;
    logic [2:0]   pulses;
    logic         byte_phase;

    // each compare is registered from the values that lead to it, so the
    // state reads one flop for it
    logic         run_ready;
    logic         run_long;

    // the run reaches the alignment length one cycle later, written without a carry chain
    always_comb begin
        run_long = 1'b0;
        for (int value = ALIGN_RUN - 1; value <= HOME_RUN; value++)
            if (run == RUN_BITS'(value)) run_long = 1'b1;
    end
    logic         test_second;
    logic         settle_end;
    logic         pulses_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_ready   <= 1'b0;
            test_second <= 1'b0;
            settle_end  <= 1'b0;
            pulses_done <= 1'b0;
        end else begin
            run_ready   <= ok && run_long;
            test_second <= align_state == A_TEST && align_timer == 4'd0;
            settle_end  <= align_state == A_SETTLE && align_timer == 4'd11;
            pulses_done <= pulses == 3'd4;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            align_state  <= A_WAIT;
            align_timer  <= '0;
            pulses       <= '0;
            byte_phase   <= 1'b0;
            align_wd     <= 1'b0;
            aligned      <= 1'b0;
            align_failed <= 1'b0;
        end else if (!align_enable) begin
            align_state  <= A_WAIT;
            align_timer  <= '0;
            pulses       <= '0;
            align_wd     <= 1'b0;
            aligned      <= 1'b0;
            align_failed <= 1'b0;
        end else begin
            align_wd <= 1'b0;
            case (align_state)
                A_WAIT: begin
                    align_timer <= '0;
                    if (ok && run_ready) align_state <= A_TEST;
                end
                A_TEST: begin
                    align_timer <= align_timer + 1'b1;
                    if (!ok) begin
                        align_state <= A_WAIT;
                    end else if (window_idle) begin
                        byte_phase  <= phase_q;
                        aligned     <= 1'b1;
                        align_state <= A_DONE;
                    end else if (test_second) begin
                        if (pulses_done) begin
                            align_failed <= 1'b1;
                            align_state  <= A_DONE;
                        end else begin
                            align_wd    <= 1'b1;
                            pulses      <= pulses + 1'b1;
                            align_timer <= '0;
                            align_state <= A_SETTLE;
                        end
                    end
                end
                A_SETTLE: begin
                    align_timer <= align_timer + 1'b1;
                    if (settle_end) align_state <= A_WAIT;
                end
                default: ;
            endcase
        end
    end

    assign byte_data  = window_q;
    assign byte_valid = aligned && (phase_q == byte_phase);

endmodule
