module reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic async_rst_n,
    output logic sync_rst_n
);

    (* async_reg = "true" *) logic [STAGES-1:0] chain;

    // kept, so that synthesis does not merge the synchronizers of different
    // units into one flop whose reset net then spans the die
    (* keep *) always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) chain <= '0;
        else              chain <= {chain[STAGES-2:0], 1'b1};
    end

    assign sync_rst_n = chain[STAGES-1];

endmodule
