module mac_tx (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       fifo_empty,
  input  logic [8:0] fifo_rd_data,
  output logic       fifo_rd_en,

  output logic [7:0] tx_data,
  output logic       tx_en,
  output logic       tx_err,
  output logic       frame_sent
);

  import eth_crc_pkg::*;

  typedef enum logic [2:0] {S_IDLE, S_PREAMBLE, S_DATA, S_FCS, S_GAP} state_t;
  state_t state;

  logic [3:0]  count;
  logic [31:0] crc;

  // frames in the fifo are whole, so the data never runs dry once started
  assign fifo_rd_en = (state == S_DATA) && !fifo_empty;
  assign tx_err = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      count <= '0;
      crc <= '1;
      tx_data <= '0;
      tx_en <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= 1'b0;

      case (state)
        S_IDLE: begin
          tx_en <= 1'b0;
          tx_data <= '0;
          count <= '0;
          crc <= '1;
          if (!fifo_empty) state <= S_PREAMBLE;
        end

        S_PREAMBLE: begin
          tx_en <= 1'b1;
          count <= count + 4'd1;
          tx_data <= (count == 4'd7) ? 8'hD5 : 8'h55;
          if (count == 4'd7) state <= S_DATA;
        end

        // the fifo output is a register, so each byte enters the CRC as it is taken
        S_DATA: begin
          if (fifo_rd_data[8]) begin
            tx_data <= ~crc[7:0];
            count <= 4'd1;
            state <= S_FCS;
          end else begin
            tx_data <= fifo_rd_data[7:0];
            crc <= eth_crc_byte(crc, fifo_rd_data[7:0]);
          end
        end

        S_FCS: begin
          tx_data <= ~crc[8*count +: 8];
          count <= count + 4'd1;
          // frame_sent is high while the last byte is on tx_data, and the output cells take that
          // byte on the edge that ends the pulse. A reset before that edge clears both.
          if (count == 4'd3) begin
            count <= '0;
            frame_sent <= 1'b1;
            state <= S_GAP;
          end
        end

        S_GAP: begin
          tx_en <= 1'b0;
          tx_data <= '0;
          count <= count + 4'd1;
          if (count == 4'd12) state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule
