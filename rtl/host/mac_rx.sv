module mac_rx (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] rx_data,
  input  logic       rx_dv,
  input  logic       rx_err,

  // frame bytes without preamble and FCS, bit 8 marks the last byte
  output logic       fifo_wr_en,
  output logic [8:0] fifo_wr_data,
  output logic       fifo_commit,
  output logic       fifo_rollback,
  input  logic [11:0] fifo_free,

  output logic       frame_good,
  output logic       frame_bad
);

  import eth_crc_pkg::*;

  localparam int MAX_FRAME = 1522;

  typedef enum logic [2:0] {S_WAIT, S_PREAMBLE, S_DATA, S_CHECK, S_DROP} state_t;
  state_t state;

  logic [31:0] crc;
  logic [7:0]  delay [4];
  logic [2:0]  delay_count;
  logic [10:0] length;
  logic        length_full;
  logic        error_seen;

  // the frame is judged a cycle after its end, from compares that were registered
  // while the last byte went into the CRC
  logic crc_good;
  logic length_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_good <= 1'b0;
      length_good <= 1'b0;
    end else begin
      crc_good <= crc == ETH_CRC_RESIDUE;
      length_good <= length >= 11'd64;
    end
  end

  // bytes leave four behind, so the FCS never reaches the fifo
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_WAIT;
      crc <= '1;
      delay_count <= '0;
      length <= '0;
      length_full <= 1'b0;
      error_seen <= 1'b0;
      fifo_wr_en <= 1'b0;
      fifo_wr_data <= '0;
      fifo_commit <= 1'b0;
      fifo_rollback <= 1'b0;
      frame_good <= 1'b0;
      frame_bad <= 1'b0;
      for (int i = 0; i < 4; i++) delay[i] <= '0;
    end else begin
      fifo_wr_en <= 1'b0;
      fifo_commit <= 1'b0;
      fifo_rollback <= 1'b0;
      frame_good <= 1'b0;
      frame_bad <= 1'b0;

      case (state)
        S_WAIT: begin
          if (rx_dv && rx_data == 8'h55) state <= S_PREAMBLE;
        end

        S_PREAMBLE: begin
          crc <= '1;
          delay_count <= '0;
          length <= '0;
          length_full <= 1'b0;
          error_seen <= rx_err;
          if (!rx_dv) state <= S_WAIT;
          else if (rx_data == 8'hD5) begin
            state <= (fifo_free >= 12'(MAX_FRAME)) ? S_DATA : S_DROP;
            if (fifo_free < 12'(MAX_FRAME)) frame_bad <= 1'b1;
          end
          else if (rx_data != 8'h55) state <= S_DROP;
        end

        S_DATA: begin
          if (rx_dv) begin
            crc <= eth_crc_byte(crc, rx_data);
            delay[0] <= rx_data;
            for (int i = 1; i < 4; i++) delay[i] <= delay[i-1];
            if (delay_count != 3'd4) delay_count <= delay_count + 3'd1;
            else begin
              fifo_wr_en <= 1'b1;
              fifo_wr_data <= {1'b0, delay[3]};
            end
            if (rx_err) error_seen <= 1'b1;
            if (!length_full) begin
              length <= length + 11'd1;
              length_full <= length == 11'(MAX_FRAME - 1);
            end else begin
              fifo_rollback <= 1'b1;
              frame_bad <= 1'b1;
              state <= S_DROP;
            end
          end else state <= S_CHECK;
        end

        // end of frame: the byte before the FCS is already in the fifo
        S_CHECK: begin
          if (crc_good && !error_seen && length_good) begin
            fifo_wr_en <= 1'b1;
            fifo_wr_data <= 9'h100;
            fifo_commit <= 1'b1;
            frame_good <= 1'b1;
          end else begin
            fifo_rollback <= 1'b1;
            frame_bad <= 1'b1;
          end
          state <= S_WAIT;
        end

        S_DROP: begin
          if (!rx_dv) state <= S_WAIT;
        end

        default: state <= S_WAIT;
      endcase
    end
  end

endmodule
