module pulse_sync #(
    parameter int STAGES = 2,
    parameter bit DST_FAR_SYNC = 1'b0
) (
    input  logic src_clk,
    input  logic src_rst_n,
    input  logic src_pulse,
    output logic src_busy,

    input  logic dst_clk,
    input  logic dst_rst_n,
    input  logic dst_stop,
    output logic dst_pulse
);

    // either reset clears both sides, unless the destination takes the source reset synchronously
    logic src_rst_n_local;
    logic dst_rst_n_local;
    logic src_from_dst_rst_n;
    logic dst_from_src_rst_n;

    reset_sync #(.STAGES(STAGES)) u_src_reset (
        .clk(src_clk), .async_rst_n(src_rst_n & dst_rst_n), .sync_rst_n(src_from_dst_rst_n));
    reset_sync #(.STAGES(STAGES)) u_dst_reset (
        .clk(dst_clk), .async_rst_n(dst_rst_n & (DST_FAR_SYNC | src_rst_n)), .sync_rst_n(dst_from_src_rst_n));

    assign src_rst_n_local = src_from_dst_rst_n;
    assign dst_rst_n_local = dst_from_src_rst_n;

    // source toggle
    logic src_toggle;
    logic src_ack;

    always_ff @(posedge src_clk or negedge src_rst_n_local) begin
        if (!src_rst_n_local)             src_toggle <= 1'b0;
        else if (src_pulse && !src_busy)  src_toggle <= ~src_toggle;
    end

    // destination edge
    logic dst_toggle;
    logic dst_seen;

    sync_bits #(.WIDTH(1), .STAGES(STAGES)) u_to_dst (
        .clk(dst_clk), .rst_n(dst_rst_n_local), .d(src_toggle), .q(dst_toggle));

    always_ff @(posedge dst_clk or negedge dst_rst_n_local) begin
        if (!dst_rst_n_local) dst_seen <= 1'b0;
        else                  dst_seen <= dst_toggle;
    end

    // A destination that takes the source reset synchronously keeps only its own reset
    // asynchronous and gives no pulse while the source reset, seen through the synchronizer, or
    // its stop request lasts. The stop request must come within a cycle of the source reset, so
    // that the toggle's return to 0 is masked as well. dst_seen follows the toggle throughout, so
    // no pulse is left over.
    logic dst_quiet;

    if (DST_FAR_SYNC) begin : g_far
        logic src_running;

        sync_bits #(.WIDTH(1), .STAGES(STAGES)) u_far (
            .clk(dst_clk), .rst_n(dst_rst_n_local), .d(src_rst_n), .q(src_running));

        assign dst_quiet = !src_running || dst_stop;
    end else begin : g_near
        assign dst_quiet = dst_stop;
    end

    assign dst_pulse = !dst_quiet && (dst_toggle ^ dst_seen);

    // acknowledge
    sync_bits #(.WIDTH(1), .STAGES(STAGES)) u_to_src (
        .clk(src_clk), .rst_n(src_rst_n_local), .d(dst_seen), .q(src_ack));

    assign src_busy = (src_toggle ^ src_ack) | ~src_rst_n_local;

endmodule
