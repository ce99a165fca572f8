module host_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,

  input  logic [2:0]  pll_locked,
  input  logic        phy_interrupt,
  input  logic [1:0]  clock_alive,
  input  logic [3:0]  carrier_locked,
  input  logic        host_link_up,
  input  logic [31:0] report_gaps,
  input  logic [31:0] host_frames_bad,
  input  logic [31:0] host_frames_ignored,
  input  logic [31:0] events_lost,
  input  logic [31:0] carrier_read [4],
  input  logic [2:0]  trace_state,
  input  logic [12:0] trace_words,
  input  logic        mdio_busy,
  input  logic        mdio_read_error,
  input  logic [15:0] mdio_read_data,

  output logic        soft_core_reset,
  output logic [1:0]  soft_rx_reset,
  output logic        soft_tx_reset,
  output logic        soft_host_reset,
  output logic [7:0]  uci_scale,
  output logic [11:0] noise_floor,
  output logic [11:0] noise_default,
  output logic        noise_enable,
  output logic [47:0] mac_address,
  output logic [47:0] host_mac_address,
  output logic [31:0] trace_control,
  output logic [12:0] trace_length,
  output logic        trace_arm,
  output logic        mdio_start,
  output logic        mdio_write,
  output logic [4:0]  mdio_phy_address,
  output logic [4:0]  mdio_reg_address,
  output logic [15:0] mdio_write_data
);

  localparam logic [31:0] ID = 32'h5053_4348;
  localparam logic [31:0] VERSION = 32'h0001_0001;

  // a transaction runs from the accepted write until the master is idle again
  logic mdio_ignored;
  wire  mdio_running = mdio_busy || mdio_start;

  // A write entry's address is parsed four bytes ahead of its data, so the address is decoded in
  // two registered steps before the strobe and the write itself only gates an enable.
  logic       address_low_page;
  logic [5:0] address_word;
  logic write_control;
  logic write_uci_scale;
  logic write_mac_low;
  logic write_mac_high;
  logic write_host_low;
  logic write_host_high;
  logic write_trace_control;
  logic write_trace_length;
  logic write_mdio_command;
  logic write_noise_control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_low_page <= 1'b1;
      address_word <= '0;
      write_control <= 1'b0;
      write_uci_scale <= 1'b0;
      write_mac_low <= 1'b0;
      write_mac_high <= 1'b0;
      write_host_low <= 1'b0;
      write_host_high <= 1'b0;
      write_trace_control <= 1'b0;
      write_trace_length <= 1'b0;
      write_mdio_command <= 1'b0;
      write_noise_control <= 1'b0;
    end else begin
      address_low_page <= reg_address[15:8] == 8'h00 && reg_address[1:0] == 2'b00;
      address_word <= reg_address[7:2];
      write_control <= address_low_page && address_word == 6'h02;
      write_uci_scale <= address_low_page && address_word == 6'h04;
      write_mac_low <= address_low_page && address_word == 6'h05;
      write_mac_high <= address_low_page && address_word == 6'h06;
      write_host_low <= address_low_page && address_word == 6'h07;
      write_host_high <= address_low_page && address_word == 6'h08;
      write_trace_control <= address_low_page && address_word == 6'h09;
      write_trace_length <= address_low_page && address_word == 6'h0D;
      write_mdio_command <= address_low_page && address_word == 6'h0F;
      write_noise_control <= address_low_page && address_word == 6'h12;
    end
  end

  // writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_core_reset <= 1'b0;
      soft_rx_reset <= '0;
      soft_tx_reset <= 1'b0;
      soft_host_reset <= 1'b0;
      uci_scale <= 8'd32;
      noise_floor <= 12'h760;
      noise_default <= 12'h800;
      noise_enable <= 1'b0;
      mac_address <= 48'h0200_0000_0001;
      host_mac_address <= 48'hFFFF_FFFF_FFFF;
      trace_control <= '0;
      trace_length <= 13'h1000;
      trace_arm <= 1'b0;
      mdio_start <= 1'b0;
      mdio_write <= 1'b0;
      mdio_phy_address <= '0;
      mdio_reg_address <= '0;
      mdio_write_data <= '0;
      mdio_ignored <= 1'b0;
    end else begin
      soft_core_reset <= 1'b0;
      soft_rx_reset <= '0;
      soft_tx_reset <= 1'b0;
      soft_host_reset <= 1'b0;
      trace_arm <= 1'b0;
      mdio_start <= 1'b0;
      if (mdio_start) mdio_ignored <= 1'b0;
      if (reg_write && write_control) begin
        soft_core_reset <= reg_write_data[0];
        soft_rx_reset <= reg_write_data[2:1];
        soft_tx_reset <= reg_write_data[3];
        soft_host_reset <= reg_write_data[4];
      end
      if (reg_write && write_uci_scale) uci_scale <= reg_write_data[7:0];
      if (reg_write && write_noise_control) begin
        noise_floor <= reg_write_data[11:0];
        noise_default <= reg_write_data[27:16];
        noise_enable <= reg_write_data[31];
      end
      if (reg_write && write_mac_low) mac_address[31:0] <= reg_write_data;
      if (reg_write && write_mac_high) mac_address[47:32] <= reg_write_data[15:0];
      if (reg_write && write_host_low) host_mac_address[31:0] <= reg_write_data;
      if (reg_write && write_host_high) host_mac_address[47:32] <= reg_write_data[15:0];
      if (reg_write && write_trace_control) begin
        trace_control <= reg_write_data & 32'hFFFF_1331;
        trace_arm <= reg_write_data[0] && !trace_control[0];
      end
      if (reg_write && write_trace_length) trace_length <= reg_write_data[12:0];
      if (reg_write && write_mdio_command) begin
        if (mdio_running) mdio_ignored <= 1'b1;
        else begin
          mdio_start <= 1'b1;
          mdio_write <= reg_write_data[26];
          mdio_phy_address <= reg_write_data[25:21];
          mdio_reg_address <= reg_write_data[20:16];
          mdio_write_data <= reg_write_data[15:0];
        end
      end
    end
  end

  // Reads take three cycles. The carriers register their own counter for the address first and the
  // word enters a register here, so no counter route crosses the die into a wide mux.
  logic        read_carrier;
  logic [1:0]  read_carrier_index;
  logic        read_pending;
  logic        read_select;
  logic        select_carrier;
  logic [1:0]  select_index;
  logic [31:0] select_global;
  logic [31:0] carrier_read_q [4];
  logic        read_late;
  logic        late_carrier;
  logic [1:0]  late_index;
  logic [31:0] late_global;

  // the first cycle takes one word of each group of four and decodes the address in parts, the
  // second selects the group
  logic [31:0] global_word [20];
  logic [31:0] group_word [5];
  logic        read_low_page;
  logic        read_word_known;
  logic [2:0]  read_group;

  always_comb begin
    for (int i = 0; i < 20; i++) global_word[i] = '0;
    global_word[0] = ID;
    global_word[1] = VERSION;
    global_word[3] = {18'h0, phy_interrupt, host_link_up, carrier_locked, 2'b00, clock_alive, 1'b0, pll_locked};
    global_word[4] = {24'h0, uci_scale};
    global_word[5] = mac_address[31:0];
    global_word[6] = {16'h0, mac_address[47:32]};
    global_word[7] = host_mac_address[31:0];
    global_word[8] = {16'h0, host_mac_address[47:32]};
    global_word[9] = trace_control;
    global_word[10] = report_gaps;
    global_word[11] = host_frames_bad;
    global_word[12] = host_frames_ignored;
    global_word[13] = {19'h0, trace_length};
    global_word[14] = {3'h0, trace_words, 13'h0, trace_state};
    global_word[16] = {mdio_running, mdio_read_error, mdio_ignored, 13'h0, mdio_read_data};
    global_word[17] = events_lost;
    global_word[18] = {noise_enable, 3'h0, noise_default, 4'h0, noise_floor};
  end

  always_ff @(posedge clk) carrier_read_q <= carrier_read;

  always_ff @(posedge clk) begin
    if (reg_read)
      for (int g = 0; g < 5; g++) group_word[g] <= global_word[4 * g + 32'(reg_address[3:2])];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_carrier <= 1'b0;
      read_carrier_index <= '0;
      read_pending <= 1'b0;
      read_select <= 1'b0;
      select_carrier <= 1'b0;
      select_index <= '0;
      select_global <= '0;
      read_low_page <= 1'b0;
      read_word_known <= 1'b0;
      read_group <= '0;
      read_late <= 1'b0;
      late_carrier <= 1'b0;
      late_index <= '0;
      late_global <= '0;
      reg_read_data <= '0;
    end else begin
      read_pending <= reg_read;
      read_select <= read_pending;
      if (reg_read) begin
        read_carrier <= reg_address[15:8] == 8'h01;
        read_carrier_index <= reg_address[7:6];
        read_low_page <= reg_address[15:7] == 9'h0;
        read_word_known <= reg_address[1:0] == 2'b00 && reg_address[6:2] < 5'd19;
        read_group <= reg_address[6:4];
      end
      if (read_pending) begin
        select_carrier <= read_carrier;
        select_index <= read_carrier_index;
        select_global <= (read_low_page && read_word_known) ? group_word[read_group] : 32'h0;
      end
      read_late <= read_select;
      if (read_select) begin
        late_carrier <= select_carrier;
        late_index <= select_index;
        late_global <= select_global;
      end
      if (read_late) reg_read_data <= late_carrier ? carrier_read_q[late_index] : late_global;
    end
  end

`ifndef SYNTHESIS
  logic        armed;
  logic [15:0] address_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) armed <= 1'b0;
    else armed <= 1'b1;
  end

  logic [15:0] address_older;

  always_ff @(posedge clk) begin
    address_before <= reg_address;
    address_older <= address_before;
    if (armed) assert (!(reg_write && (reg_address != address_before || reg_address != address_older)))
      else $error("host_regs: write to 0x%04x whose address was not held two cycles before", reg_address);
  end
`endif

endmodule
