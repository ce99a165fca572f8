module dl_lane_tx (
  input  logic        sclk,
  input  logic        rst_n,

  input  logic        frame_ready,
  output logic        frame_taken,
  output logic        rd_en,
  input  logic [32:0] rd_data,
  input  logic        rd_empty,

  output logic [15:0] lane_d
);

  localparam logic [7:0] IDLE_BYTE = 8'h2D;
  localparam logic [7:0] SYNC_FIRST = 8'hF6;
  localparam logic [7:0] SYNC_SECOND = 8'h28;

  typedef enum logic [1:0] {S_IDLE, S_SYNC1, S_SYNC2, S_DATA} state_t;
  state_t state;

  logic        phase;
  logic [31:0] byte_word;
  logic        last_word;
  logic [32:0] fetched;
  logic [32:0] staged;

  // one byte a lane every two cycles, most significant bit first on D0
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        lane_d[4*lane + bit_index] = byte_word[31 - 8*lane - bit_index - (phase ? 4 : 0)];
      end
    end
  end

  // The FIFO word passes a register beside the RAM and one beside the lanes,
  // because the RAM row is far from the pins, so each word is requested two
  // cycles before it is needed and the end flag in the first register decides
  // the request. The request flags are set a cycle early from the state and
  // the staged end flag, so only that end flag is left in front of the FIFO.
  logic request_first;
  logic request_next;

  assign rd_en = request_first || (request_next && !fetched[32]);

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      phase <= 1'b0;
      byte_word <= {4{IDLE_BYTE}};
      last_word <= 1'b0;
      fetched <= '0;
      staged <= '0;
      frame_taken <= 1'b0;
      request_first <= 1'b0;
      request_next <= 1'b0;
    end else begin
      phase <= ~phase;
      fetched <= rd_data;
      staged <= fetched;
      request_first <= phase && state == S_IDLE && frame_ready;
      request_next <= phase && (state == S_SYNC1
                                || ((state == S_SYNC2 || (state == S_DATA && !last_word)) && !staged[32]));
      frame_taken <= 1'b0;
      if (phase) begin
        case (state)
          S_IDLE: begin
            if (frame_ready) begin
              byte_word <= {4{SYNC_FIRST}};
              state <= S_SYNC1;
            end else begin
              byte_word <= {4{IDLE_BYTE}};
            end
          end
          S_SYNC1: begin
            byte_word <= {4{SYNC_SECOND}};
            state <= S_SYNC2;
          end
          S_SYNC2, S_DATA: begin
            if (state == S_DATA && last_word) begin
              byte_word <= {4{IDLE_BYTE}};
              last_word <= 1'b0;
              state <= S_IDLE;
            end else begin
              byte_word <= staged[31:0];
              last_word <= staged[32];
              // taken with its last word, so that frame_ready is fresh at the first idle decision
              frame_taken <= staged[32];
              state <= S_DATA;
            end
          end
          default: state <= S_IDLE;
        endcase
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge sclk) begin
    if (rd_en && rd_empty) $error("dl_lane_tx: fifo empty inside a frame");
  end
`endif

endmodule
