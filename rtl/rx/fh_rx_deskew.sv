module fh_rx_deskew
    import fh_rx_pkg::*;
#(
    parameter int MAX_SKEW     = 2,
    parameter int HUNT_TIMEOUT = 4095
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            phase,
    input  logic [3:0][7:0] byte_data,
    input  logic [3:0]      byte_valid,
    input  logic            start,
    output logic            done,
    output logic            failed,
    output logic [31:0]     word,
    output logic            word_valid,
    output logic            word_idle,
    output logic            word_sync_first,
    output logic            word_sync_second,
    output logic            word_other,
    output logic            word_not_second,
    output logic [15:0]     word_half
);

    // every lane is sampled on the same strobe
    // Each byte carries its idle and sync flags from the lane onwards, so
    // neither the markers nor the deframer compare bytes again.
    logic            strobe;
    logic [3:0][7:0] held;
    logic [3:0][7:0] stage0;
    logic [3:0][7:0] stage1;
    logic [3:0][7:0] stage2;
    logic [3:0]      held_idle;
    logic [3:0]      held_first;
    logic [3:0]      held_second;
    logic [3:0]      idle0;
    logic [3:0]      idle1;
    logic [3:0]      idle2;
    logic [3:0]      first0;
    logic [3:0]      first1;
    logic [3:0]      first2;
    logic [3:0]      second0;
    logic [3:0]      second1;
    logic [3:0]      second2;

    assign strobe = !phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held        <= '0;
            held_idle   <= '0;
            held_first  <= '0;
            held_second <= '0;
            stage0      <= '0;
            stage1      <= '0;
            stage2      <= '0;
            idle0       <= '0;
            idle1       <= '0;
            idle2       <= '0;
            first0      <= '0;
            first1      <= '0;
            first2      <= '0;
            second0     <= '0;
            second1     <= '0;
            second2     <= '0;
        end else begin
            for (int lane = 0; lane < 4; lane++)
                if (byte_valid[lane]) begin
                    held[lane]        <= byte_data[lane];
                    held_idle[lane]   <= byte_data[lane] == IDLE_BYTE;
                    held_first[lane]  <= byte_data[lane] == SYNC_FIRST;
                    held_second[lane] <= byte_data[lane] == SYNC_SECOND;
                end
            if (strobe) begin
                stage0  <= held;
                stage1  <= stage0;
                stage2  <= stage1;
                idle0   <= held_idle;
                idle1   <= idle0;
                idle2   <= idle1;
                first0  <= held_first;
                first1  <= first0;
                first2  <= first1;
                second0 <= held_second;
                second1 <= second0;
                second2 <= second1;
            end
        end
    end

    // frame start on each lane: idle, then both sync bytes
    // The stages hold for two cycles, so the markers and the decision flags
    // formed from them in the cycle before a strobe still belong to them on
    // the strobe, and the strobe only applies those flags. The phase toggles
    // every cycle from the same reset, so the step flag takes the strobe of
    // the next cycle from it and the hunt's enables never see the phase.
    typedef enum logic [1:0] {D_IDLE, D_HUNT, D_RUN} state_t;

    state_t          state;
    logic [3:0]      found;
    logic [3:0][1:0] since;
    logic [3:0][1:0] delay;
    logic            counting;
    logic [1:0]      count;
    logic            count_full;
    logic [11:0]     timer;
    logic            timeout;

    logic [3:0]      marker_now;
    logic            cleared;
    logic [3:0]      found_before;
    logic [3:0]      found_next;
    logic            all_found;
    logic            hunt_go;

    assign marker_now   = idle2 & first1 & second0;
    assign cleared      = start || (state == D_HUNT && timeout);
    assign found_before = cleared ? 4'b0 : found;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found_next <= '0;
            all_found  <= 1'b0;
            hunt_go    <= 1'b0;
        end else begin
            found_next <= found_before | marker_now;
            all_found  <= &(found_before | marker_now);
            hunt_go    <= phase && ((counting && !cleared) || |marker_now);
        end
    end

    // strobes since each lane's marker, then each lane delayed by its own count
    // The last lane to show its marker has the latest offset, so the delay of
    // a lane is the number of strobes since its marker.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= D_IDLE;
            found      <= '0;
            since      <= '0;
            delay      <= '0;
            counting   <= 1'b0;
            count      <= '0;
            count_full <= 1'b0;
            timer      <= '0;
            timeout    <= 1'b0;
            done       <= 1'b0;
            failed     <= 1'b0;
        end else begin
            failed     <= 1'b0;
            count_full <= {1'b0, count} + 3'd1 >= 3'(MAX_SKEW);
            timeout    <= state == D_HUNT && !start && !timeout && timer == 12'(HUNT_TIMEOUT - 1);
            if (start) begin
                state    <= D_HUNT;
                found    <= '0;
                counting <= 1'b0;
                timer    <= '0;
                done     <= 1'b0;
            end else if (state == D_HUNT) begin
                timer <= timer + 1'b1;
                if (timeout) begin
                    failed   <= 1'b1;
                    found    <= '0;
                    counting <= 1'b0;
                    timer    <= '0;
                end else if (hunt_go) begin
                    if (all_found) begin
                        for (int lane = 0; lane < 4; lane++) delay[lane] <= found[lane] ? since[lane] : 2'd0;
                        done  <= 1'b1;
                        state <= D_RUN;
                    end else if (counting && count_full) begin
                        failed   <= 1'b1;
                        found    <= '0;
                        counting <= 1'b0;
                    end else begin
                        for (int lane = 0; lane < 4; lane++)
                            if (found_next[lane]) since[lane] <= found[lane] ? since[lane] + 1'b1 : 2'd1;
                        found    <= found_next;
                        counting <= 1'b1;
                        count    <= counting ? count + 1'b1 : 2'd0;
                    end
                end
            end
        end
    end

    // aligned word, lane 0 in the top byte, with its flags
    // The stages and the delays hold from one strobe to the next, so each
    // lane's flags are selected and registered in the cycle before the
    // strobe. The valid word that is neither idle nor the first sync byte,
    // and the one that is not the second sync byte, are flagged with the
    // word, so the deframer's sync error is one level after its flops. The
    // half word holds the upper half of a word in its first cycle and the
    // lower half in its second, ready for the deframer's crc. The bytes are
    // selected in the cycle before the strobe in the same way, so the delays
    // reach the word through a register of their own.
    logic [3:0] word_idle_lanes;
    logic [3:0] word_first_lanes;
    logic [3:0] word_second_lanes;
    logic [3:0][7:0] lane_pick;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_idle_lanes   <= '0;
            word_first_lanes  <= '0;
            word_second_lanes <= '0;
            lane_pick         <= '0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                lane_pick[lane]         <= (delay[lane] == 2'd0) ? stage0[lane] :
                                           (delay[lane] == 2'd1) ? stage1[lane] : stage2[lane];
                word_idle_lanes[lane]   <= (delay[lane] == 2'd0) ? idle0[lane] :
                                           (delay[lane] == 2'd1) ? idle1[lane] : idle2[lane];
                word_first_lanes[lane]  <= (delay[lane] == 2'd0) ? first0[lane] :
                                           (delay[lane] == 2'd1) ? first1[lane] : first2[lane];
                word_second_lanes[lane] <= (delay[lane] == 2'd0) ? second0[lane] :
                                           (delay[lane] == 2'd1) ? second1[lane] : second2[lane];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word             <= '0;
            word_idle        <= 1'b0;
            word_sync_first  <= 1'b0;
            word_sync_second <= 1'b0;
            word_other       <= 1'b0;
            word_not_second  <= 1'b0;
            word_half        <= '0;
            word_valid       <= 1'b0;
        end else begin
            word_half <= word[15:0];
            word_valid      <= strobe && state == D_RUN;
            word_other      <= strobe && state == D_RUN && !(&word_idle_lanes) && !(&word_first_lanes);
            word_not_second <= strobe && state == D_RUN && !(&word_second_lanes);
            if (strobe) begin
                for (int lane = 0; lane < 4; lane++) word[31 - 8 * lane -: 8] <= lane_pick[lane];
                word_half <= {lane_pick[0], lane_pick[1]};
                word_idle        <= &word_idle_lanes;
                word_sync_first  <= &word_first_lanes;
                word_sync_second <= &word_second_lanes;
            end
        end
    end

`ifndef SYNTHESIS
    // the flags formed a cycle ahead equal what the strobe would see
    logic hunt_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) hunt_step <= 1'b0;
        else        hunt_step <= (counting && !cleared) || |marker_now;
    end

    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            assert (hunt_go == (strobe && hunt_step)) else $error("fh_rx_deskew: hunt step out of phase");
            for (int lane = 0; lane < 4; lane++)
                assert (!strobe || lane_pick[lane] == ((delay[lane] == 2'd0) ? stage0[lane] :
                                                       (delay[lane] == 2'd1) ? stage1[lane] : stage2[lane]))
                    else $error("fh_rx_deskew: lane %0d byte taken from a stale stage", lane);
        end
    end
`endif

endmodule
