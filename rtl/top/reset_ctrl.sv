module reset_ctrl (
  input  logic reset_n,
  input  logic core_clk,
  input  logic core_locked,
  input  logic tx_locked,
  input  logic host_locked,

  // register requests, core clock pulses
  input  logic soft_core_reset,
  input  logic soft_tx_reset,
  input  logic soft_host_reset,
  input  logic host_link_down,

  output logic core_rst_n,

  // transmit edge clock start
  input  logic tx_sclk,
  output logic tx_eclk_stop,
  output logic tx_div_reset,
  output logic tx_rst_n,

  input  logic host_rx_clk,
  output logic host_rx_rst_n,
  input  logic host_tx_clk,
  output logic host_tx_rst_n,
  output logic host_stop
);

  // power-on and soft core reset
  logic pin_rst_n;
  logic [4:0] soft_count;

  reset_sync u_pin (.clk(core_clk), .async_rst_n(reset_n & core_locked), .sync_rst_n(pin_rst_n));

  // the stretcher sits outside the core reset, so a soft reset cannot cut itself short
  always_ff @(posedge core_clk or negedge pin_rst_n) begin
    if (!pin_rst_n) soft_count <= '0;
    else if (soft_core_reset) soft_count <= 5'd31;
    else if (soft_count != 5'd0) soft_count <= soft_count - 5'd1;
  end

  reset_sync u_core (.clk(core_clk), .async_rst_n(pin_rst_n && soft_count == 5'd0), .sync_rst_n(core_rst_n));

  // domain requests held for 32 core cycles
  logic [4:0] tx_hold;
  logic [4:0] host_hold;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_hold <= 5'd31;
      host_hold <= 5'd31;
    end else begin
      if (soft_tx_reset) tx_hold <= 5'd31;
      else if (tx_hold != 5'd0) tx_hold <= tx_hold - 5'd1;
      if (soft_host_reset || host_link_down) host_hold <= 5'd31;
      else if (host_hold != 5'd0) host_hold <= host_hold - 5'd1;
    end
  end

  logic tx_request_n;
  logic host_request_n;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_request_n <= 1'b0;
      host_request_n <= 1'b0;
    end else begin
      tx_request_n <= (tx_hold == 5'd0);
      host_request_n <= (host_hold == 5'd0);
    end
  end

  // transmit edge clock: divider reset with the edge clock stopped, then the serializers
  logic [3:0] tx_step;
  logic       tx_seq_rst_n;

  reset_sync u_tx_seq (.clk(core_clk), .async_rst_n(tx_locked & tx_request_n), .sync_rst_n(tx_seq_rst_n));

  always_ff @(posedge core_clk or negedge tx_seq_rst_n) begin
    if (!tx_seq_rst_n) begin
      tx_step <= '0;
      tx_eclk_stop <= 1'b0;
      tx_div_reset <= 1'b1;
    end else if (tx_step != 4'd15) begin
      tx_step <= tx_step + 4'd1;
      tx_eclk_stop <= (tx_step >= 4'd4 && tx_step < 4'd10);
      tx_div_reset <= (tx_step < 4'd7);
    end
  end

  reset_sync u_tx (.clk(tx_sclk), .async_rst_n(tx_seq_rst_n && tx_step == 4'd15), .sync_rst_n(tx_rst_n));

  // host link domains, with the request that stops the core ends of their FIFOs first
  assign host_stop = !host_request_n;

  reset_sync u_host_rx (.clk(host_rx_clk), .async_rst_n(host_request_n), .sync_rst_n(host_rx_rst_n));
  reset_sync u_host_tx (.clk(host_tx_clk), .async_rst_n(host_request_n & host_locked), .sync_rst_n(host_tx_rst_n));

endmodule
