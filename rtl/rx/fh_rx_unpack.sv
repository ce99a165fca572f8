module fh_rx_unpack
    import fh_rx_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    // crossing FIFO read side
    output logic        fifo_read,
    input  logic [35:0] fifo_data,
    input  logic        fifo_valid,
    input  logic        fifo_empty,

    // RE stream
    output logic        re_valid,
    output logic [23:0] re_data,
    output logic        re_first,
    output logic [15:0] re_slot,
    output logic [3:0]  re_symbol,
    output logic        frame_end,
    output logic        frame_good,
    output logic        frame_abort
);

    // two-entry skid buffer in front of the unpacker
    logic [35:0] head;
    logic [35:0] spare;
    logic        head_valid;
    logic        spare_valid;
    logic [3:0]  head_tag;
    logic        pop;
    logic        second_re;
    logic        in_frame;

    // A read is taken while at most one entry stays held after this cycle,
    // counting the word in flight. The head carries a flag for the header
    // tag, decoded as it is loaded, so that the pop which frees the head is
    // one LUT after the flops and enters the read in the last LUT. The flag
    // is kept as two flops, one loaded from the FIFO and one from the spare,
    // so that the RAM output sees a single LUT before its flop. The deframer
    // writes tags 1 to 6 only, so the header tag is the one whose upper three
    // bits are clear, and the decode leaves a LUT input for the load select.
    logic header_direct;
    logic header_moved;
    logic head_leaves;
    logic room_now;
    logic room_after_pop;
    logic fifo_header;
    logic spare_header;
    (* keep *) logic load_head;
    (* keep *) logic load_spare;

    assign head_tag       = head[35:32];
    assign fifo_header    = fifo_data[35:33] == TAG_HEADER_0[3:1];
    assign spare_header   = spare[35:33] == TAG_HEADER_0[3:1];
    assign head_leaves    = !second_re && !((header_direct || header_moved) && in_frame);
    assign room_now       = !head_valid || (!spare_valid && !fifo_valid);
    assign room_after_pop = !(spare_valid && fifo_valid);
    assign pop            = head_valid && !flush && head_leaves;
    assign fifo_read      = !fifo_empty && !flush && (room_now || (room_after_pop && head_leaves));
    assign load_head      = fifo_valid && (!head_valid || (pop && !spare_valid));
    assign load_spare     = fifo_valid && !(!head_valid || (pop && !spare_valid));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head          <= '0;
            spare         <= '0;
            header_direct <= 1'b0;
            header_moved  <= 1'b0;
            head_valid    <= 1'b0;
            spare_valid   <= 1'b0;
        end else if (flush) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (pop) begin
                head          <= spare;
                header_direct <= 1'b0;
                header_moved  <= spare_header;
                head_valid    <= spare_valid;
                spare_valid   <= 1'b0;
            end
            if (load_head) begin
                head          <= fifo_data;
                header_direct <= fifo_header;
                header_moved  <= 1'b0;
                head_valid    <= 1'b1;
            end
            if (load_spare) begin
                spare       <= fifo_data;
                spare_valid <= 1'b1;
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!flush && fifo_valid)
            assert (!(head_valid && spare_valid && !pop)) else $error("fh_rx_unpack: FIFO entry with no room");
`endif

    // three payload words give four REs, the third word gives two
    // The strobes are masked while flushed, so nothing leaves in the first
    // cycle of a pair reset.
    logic        re_valid_q;
    logic        frame_end_q;
    logic [1:0]  word_phase;
    logic [23:0] rest;
    logic        first_pending;
    logic [9:0]  re_count;
    logic        take_payload;
    logic        header_start;
    logic        truncated;
    logic        finish;

    always_comb begin
        take_payload = 1'b0;
        header_start = 1'b0;
        truncated    = 1'b0;
        finish       = 1'b0;
        if (head_valid && !flush && !second_re) begin
            case (head_tag)
                TAG_HEADER_0: begin
                    truncated    = in_frame;
                    header_start = !in_frame;
                end
                TAG_PAYLOAD: take_payload = in_frame;
                TAG_GOOD, TAG_BAD, TAG_ABORT: finish = in_frame;
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_phase    <= '0;
            second_re     <= 1'b0;
            rest          <= '0;
            in_frame      <= 1'b0;
            first_pending <= 1'b0;
            re_count      <= '0;
            re_valid_q    <= 1'b0;
            re_data       <= '0;
            re_first      <= 1'b0;
            re_slot       <= '0;
            re_symbol     <= '0;
            frame_end_q   <= 1'b0;
            frame_good    <= 1'b0;
            frame_abort   <= 1'b0;
        end else begin
            re_valid_q  <= 1'b0;
            re_first    <= 1'b0;
            frame_end_q <= 1'b0;
            frame_good  <= 1'b0;
            frame_abort <= 1'b0;

            // the tag decodes already exclude a flush and a second RE, and
            // exclude each other, so each step is written on its own
            if (flush || truncated) begin
                frame_abort <= in_frame;
                in_frame    <= 1'b0;
                second_re   <= 1'b0;
            end

            if (second_re && !flush) begin
                re_valid_q <= 1'b1;
                re_data   <= rest;
                re_count  <= re_count + 1'b1;
                second_re <= 1'b0;
            end

            if (take_payload) begin
                re_valid_q    <= 1'b1;
                re_first      <= first_pending;
                first_pending <= 1'b0;
                re_count      <= re_count + 1'b1;
                word_phase    <= (word_phase == 2'd2) ? 2'd0 : word_phase + 1'b1;
                case (word_phase)
                    2'd0: begin
                        re_data    <= head[31:8];
                        rest[23:16] <= head[7:0];
                    end
                    2'd1: begin
                        re_data    <= {rest[23:16], head[31:16]};
                        rest[23:8] <= head[15:0];
                    end
                    default: begin
                        re_data   <= {rest[23:8], head[31:24]};
                        rest      <= head[23:0];
                        second_re <= 1'b1;
                    end
                endcase
            end

            if (header_start) begin
                in_frame      <= 1'b1;
                first_pending <= 1'b1;
                word_phase    <= '0;
                re_count      <= '0;
                re_slot       <= head[15:0];
                re_symbol     <= head[19:16];
            end

            if (finish) begin
                in_frame    <= 1'b0;
                frame_end_q <= head_tag != TAG_ABORT;
                frame_good  <= head_tag == TAG_GOOD && re_count == 10'(RE_COUNT);
                frame_abort <= head_tag == TAG_ABORT;
            end
        end
    end

    assign re_valid  = re_valid_q && !flush;
    assign frame_end = frame_end_q && !flush;

endmodule
