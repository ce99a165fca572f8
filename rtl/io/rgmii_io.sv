module rgmii_io #(
    parameter int RX_DELAY_TAPS = 127
) (
    input  logic       rgmii_rxc,
    input  logic       rgmii_rx_ctl,
    input  logic [3:0] rgmii_rxd,
    output logic       host_rx_clk,
    output logic [7:0] rx_data,
    output logic       rx_dv,
    output logic       rx_err,

    input  logic       host_tx_clk,
    input  logic       host_tx90_clk,
    input  logic [7:0] tx_data,
    input  logic       tx_en,
    input  logic       tx_err,
    output logic       rgmii_txc,
    output logic       rgmii_tx_ctl,
    output logic [3:0] rgmii_txd,

    input  logic       mdc_out,
    input  logic       mdio_out,
    input  logic       mdio_oe,
    output logic       mdio_in,
    output logic       mdc,
    inout  wire        mdio
);

    logic [4:0] rx_pad;
    logic [4:0] rx_rise;
    logic [4:0] rx_fall;

    // receive
    assign host_rx_clk = rgmii_rxc;
    assign rx_pad = {rgmii_rx_ctl, rgmii_rxd};

    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_rx
        logic delayed;

        DELAYG #(
            .DEL_MODE ("USER_DEFINED"),
            .DEL_VALUE(RX_DELAY_TAPS)
        ) delay (
            .A(rx_pad[bit_index]),
            .Z(delayed)
        );

        IDDRX1F capture (
            .D   (delayed),
            .SCLK(host_rx_clk),
            .RST (1'b0),
            .Q0  (rx_rise[bit_index]),
            .Q1  (rx_fall[bit_index])
        );
    end

    assign rx_data = {rx_fall[3:0], rx_rise[3:0]};
    assign rx_dv   = rx_rise[4];
    assign rx_err  = rx_rise[4] ^ rx_fall[4];

    // transmit
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_tx
        ODDRX1F launch (
            .SCLK(host_tx_clk),
            .RST (1'b0),
            .D0  (tx_data[bit_index]),
            .D1  (tx_data[bit_index+4]),
            .Q   (rgmii_txd[bit_index])
        );
    end

    ODDRX1F ctl_launch (
        .SCLK(host_tx_clk),
        .RST (1'b0),
        .D0  (tx_en),
        .D1  (tx_en ^ tx_err),
        .Q   (rgmii_tx_ctl)
    );

    // TXC comes from the 90 degree clock, so its edges sit mid-way between data edges and the
    // PHY must have its transmit clock delay switched off.
    ODDRX1F txc_launch (
        .SCLK(host_tx90_clk),
        .RST (1'b0),
        .D0  (1'b1),
        .D1  (1'b0),
        .Q   (rgmii_txc)
    );

    // management
    assign mdc = mdc_out;

    // inferred so that synthesis places its own tristate buffer
    assign mdio = mdio_oe ? mdio_out : 1'bz;
    assign mdio_in = mdio;

endmodule
