// verilator lint_off DECLFILENAME
// the pin-plan top carries the name of the image top level, so the file name differs
module pusch_top (
    input  logic        ref_clk,
    input  logic        reset_n,
    output logic        phy_reset_n,
    input  logic        phy_int_n,
    output logic [3:0]  led,
    input  logic [1:0]  fh_clk,
    input  logic [15:0] fh_data,
    output logic [1:0]  dl_clk,
    output logic [15:0] dl_data,
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,
    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    output logic        mdc,
    inout  wire         mdio
);

    logic core_clk, core_locked;
    logic tx_eclk_raw, tx_locked;
    logic host_tx_clk, host_tx90_clk, host_locked;

    // clocks
    clock_gen clocks (
        .ref_clk      (ref_clk),
        .core_clk     (core_clk),
        .core_locked  (core_locked),
        .tx_eclk_raw  (tx_eclk_raw),
        .tx_locked    (tx_locked),
        .host_tx_clk  (host_tx_clk),
        .host_tx90_clk(host_tx90_clk),
        .host_locked  (host_locked)
    );

    // core reset and edge clock start-up
    logic core_reset;
    logic [5:0] startup_count;
    logic eclk_stop, div_reset, lanes_held;

    pinplan_reset_sync core_reset_sync (
        .clk    (core_clk),
        .arst_n (reset_n & core_locked),
        .reset  (core_reset)
    );

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            startup_count <= '0;
            eclk_stop     <= 1'b1;
            div_reset     <= 1'b1;
            lanes_held    <= 1'b1;
        end else begin
            if (!(&startup_count)) startup_count <= startup_count + 1'b1;
            div_reset  <= startup_count < 6'd16;
            eclk_stop  <= startup_count < 6'd32;
            lanes_held <= startup_count < 6'd48;
        end
    end

    // fronthaul receive pairs
    logic [1:0]            rx_sclk;
    logic [1:0]            rx_error;
    logic [1:0][7:0][3:0]  rx_q;
    logic [1:0][7:0]       rx_cflag;

    for (genvar pair = 0; pair < 2; pair++) begin : g_rx
        logic       rx_reset;
        logic [7:0] lane_error;
        logic [7:0] align_wd, delay_loadn, delay_move, delay_direction;
        logic       sticky;

        fh_rx_io #(
            .EDGE_CLOCK_1(pair == 1)
        ) rx_io (
            .fh_clk         (fh_clk[pair]),
            .fh_data        (fh_data[8*pair +: 8]),
            .eclk_stop      (eclk_stop),
            .div_reset      (div_reset),
            .lane_reset     (rx_reset),
            .align_wd       (align_wd),
            .delay_loadn    (delay_loadn),
            .delay_move     (delay_move),
            .delay_direction(delay_direction),
            .sclk           (rx_sclk[pair]),
            .delay_cflag    (rx_cflag[pair]),
            .lane_q         (rx_q[pair])
        );

        pinplan_reset_sync rx_reset_sync (
            .clk    (rx_sclk[pair]),
            .arst_n (!lanes_held),
            .reset  (rx_reset)
        );

        for (genvar lane = 0; lane < 8; lane++) begin : g_lane
            logic [3:0] hunt_count;

            pinplan_prbs_checker lane_checker (
                .clk   (rx_sclk[pair]),
                .reset (rx_reset),
                .word  (rx_q[pair][lane]),
                .error (lane_error[lane])
            );

            // slip a bit on every error and step the delay every sixteen slips
            always_ff @(posedge rx_sclk[pair]) begin
                if (rx_reset) begin
                    hunt_count             <= '0;
                    align_wd[lane]         <= 1'b0;
                    delay_loadn[lane]      <= 1'b0;
                    delay_move[lane]       <= 1'b0;
                    delay_direction[lane]  <= 1'b0;
                end else begin
                    delay_loadn[lane] <= 1'b1;
                    align_wd[lane]    <= lane_error[lane] && !align_wd[lane];
                    if (lane_error[lane]) hunt_count <= hunt_count + 1'b1;
                    delay_move[lane] <= lane_error[lane] && (&hunt_count);
                    if (rx_cflag[pair][lane]) delay_direction[lane] <= !delay_direction[lane];
                end
            end
        end

        always_ff @(posedge rx_sclk[pair]) begin
            if (rx_reset) sticky <= 1'b0;
            else if (|lane_error) sticky <= 1'b1;
        end

        pinplan_bit_sync error_sync (
            .clk (core_clk),
            .in  (sticky),
            .out (rx_error[pair])
        );
    end

    // decoder link transmit
    logic tx_sclk, tx_reset;
    logic [15:0][3:0] tx_d;
    logic [1:0][3:0]  tx_clk_d;

    dl_tx_io tx_io (
        .tx_eclk_raw(tx_eclk_raw),
        .eclk_stop  (eclk_stop),
        .div_reset  (div_reset),
        .oddr_reset (tx_reset),
        .sclk       (tx_sclk),
        .lane_d     (tx_d),
        .clk_d      (tx_clk_d),
        .dl_data    (dl_data),
        .dl_clk     (dl_clk)
    );

    pinplan_reset_sync tx_reset_sync (
        .clk    (tx_sclk),
        .arst_n (!lanes_held && tx_locked),
        .reset  (tx_reset)
    );

    for (genvar lane = 0; lane < 16; lane++) begin : g_tx
        pinplan_prbs_generator #(
            .SEED(7'(lane + 1))
        ) generator (
            .clk   (tx_sclk),
            .reset (tx_reset),
            .word  (tx_d[lane])
        );
    end

    assign tx_clk_d = {2{4'b0101}};

    // host port
    logic       host_rx_clk, host_rx_reset, host_tx_reset;
    logic [7:0] rx_data, tx_data;
    logic       rx_dv, rx_err, tx_en;
    logic [7:0] rx_sum;
    logic       rx_flag, host_rx_error;
    logic [10:0] tx_count;
    logic       mdc_out, mdio_out, mdio_oe, mdio_in;

    // the pin-plan design routes RXC in 1.998 ns against the image's 2.321 ns, so it needs
    // fewer taps than the image's default
    rgmii_io #(.RX_DELAY_TAPS(116)) host_io (
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .host_rx_clk  (host_rx_clk),
        .rx_data      (rx_data),
        .rx_dv        (rx_dv),
        .rx_err       (rx_err),
        .host_tx_clk  (host_tx_clk),
        .host_tx90_clk(host_tx90_clk),
        .tx_data      (tx_data),
        .tx_en        (tx_en),
        .tx_err       (1'b0),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .mdc_out      (mdc_out),
        .mdio_out     (mdio_out),
        .mdio_oe      (mdio_oe),
        .mdio_in      (mdio_in),
        .mdc          (mdc),
        .mdio         (mdio)
    );

    pinplan_reset_sync host_rx_reset_sync (
        .clk    (host_rx_clk),
        .arst_n (!core_reset),
        .reset  (host_rx_reset)
    );

    always_ff @(posedge host_rx_clk) begin
        if (host_rx_reset) begin
            rx_sum  <= '0;
            rx_flag <= 1'b0;
        end else if (rx_dv) begin
            rx_sum  <= {rx_sum[6:0], rx_sum[7]} ^ rx_data;
            rx_flag <= rx_flag | rx_err | (rx_sum == 8'hA5);
        end
    end

    pinplan_bit_sync host_rx_error_sync (
        .clk (core_clk),
        .in  (rx_flag),
        .out (host_rx_error)
    );

    pinplan_reset_sync host_tx_reset_sync (
        .clk    (host_tx_clk),
        .arst_n (!core_reset && host_locked),
        .reset  (host_tx_reset)
    );

    always_ff @(posedge host_tx_clk) begin
        if (host_tx_reset) tx_count <= '0;
        else tx_count <= tx_count + 1'b1;
    end

    assign tx_data = tx_count[7:0] ^ {tx_count[10:8], 5'b0};
    assign tx_en   = tx_count[10];

    // management, status and leds
    logic [24:0] heartbeat;
    logic        phy_int, mdio_sample;

    pinplan_bit_sync phy_int_sync (
        .clk (core_clk),
        .in  (!phy_int_n),
        .out (phy_int)
    );

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            heartbeat   <= '0;
            mdio_sample <= 1'b0;
            phy_reset_n <= 1'b0;
        end else begin
            heartbeat   <= heartbeat + 1'b1;
            phy_reset_n <= 1'b1;
            if (heartbeat[5:0] == 6'd31) mdio_sample <= mdio_in;
        end
    end

    assign mdc_out  = heartbeat[5];
    assign mdio_out = heartbeat[6] ^ mdio_sample;
    assign mdio_oe  = heartbeat[12];

    assign led = {host_rx_error | phy_int, rx_error[1], rx_error[0], heartbeat[24]};

endmodule

module pinplan_reset_sync (
    input  logic clk,
    input  logic arst_n,
    output logic reset
);
    logic [1:0] stages;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) stages <= 2'b11;
        else stages <= {stages[0], 1'b0};
    end

    assign reset = stages[1];
endmodule

module pinplan_bit_sync (
    input  logic clk,
    input  logic in,
    output logic out
);
    logic [1:0] stages;

    always_ff @(posedge clk) stages <= {stages[0], in};

    assign out = stages[1];
endmodule

module pinplan_prbs_generator #(
    parameter logic [6:0] SEED = 7'h7F
) (
    input  logic       clk,
    input  logic       reset,
    output logic [3:0] word
);
    logic [6:0] state;
    logic [6:0] next_state;
    logic [3:0] next_word;

    // x^7 + x^6 + 1, four bits per cycle, bit 0 first
    always_comb begin
        next_state = state;
        for (int i = 0; i < 4; i++) begin
            next_word[i] = next_state[6] ^ next_state[5];
            next_state   = {next_state[5:0], next_word[i]};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= SEED;
            word  <= '0;
        end else begin
            state <= next_state;
            word  <= next_word;
        end
    end
endmodule

module pinplan_prbs_checker (
    input  logic       clk,
    input  logic       reset,
    input  logic [3:0] word,
    output logic       error
);
    logic [6:0] history;
    logic [6:0] next_history;
    logic       mismatch;

    // self-synchronizing, so it locks after seven error-free bits
    always_comb begin
        next_history = history;
        mismatch     = 1'b0;
        for (int i = 0; i < 4; i++) begin
            mismatch     = mismatch | (word[i] ^ next_history[6] ^ next_history[5]);
            next_history = {next_history[5:0], word[i]};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            history <= '0;
            error   <= 1'b0;
        end else begin
            history <= next_history;
            error   <= mismatch;
        end
    end
endmodule
