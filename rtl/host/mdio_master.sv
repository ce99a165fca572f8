module mdio_master #(
  parameter int DIVIDE = 24
) (
  input  logic        clk, rst_n,
  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  reg_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,
  output logic        read_error,
  output logic        mdc,
  output logic        mdio_out, mdio_oe,
  input  logic        mdio_in
);

  localparam int FRAME_BITS = 64;
  localparam int TURNAROUND_FIRST = 46;
  localparam int TURNAROUND_LAST = 47;
  localparam int COUNT_WIDTH = $clog2(DIVIDE);

  // pin synchronizer
  logic mdio_sync;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_mdio_sync (
    .clk, .rst_n, .d(mdio_in), .q(mdio_sync));

  // mdc halves
  logic [COUNT_WIDTH-1:0] half_count;
  logic                   high_half;
  logic [6:0]             bit_index;
  logic [62:0]            frame;
  logic                   write_frame;
  logic                   turnaround_bit;
  logic [15:0]            read_shift;
  logic                   recovered;
  logic [5:0]             recovery_left;

  // compares of the counters, each kept in a register that moves with its counter
  logic half_end;
  logic recovery_done;
  logic at_turnaround;
  logic past_turnaround;
  logic at_frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      mdc <= 1'b0;
      mdio_out <= 1'b1;
      mdio_oe <= 1'b0;
      half_count <= '0;
      high_half <= 1'b0;
      bit_index <= '0;
      frame <= '0;
      write_frame <= 1'b0;
      turnaround_bit <= 1'b1;
      read_shift <= '0;
      recovered <= 1'b0;
      recovery_left <= '0;
      half_end <= 1'b0;
      recovery_done <= 1'b1;
      at_turnaround <= 1'b0;
      past_turnaround <= 1'b0;
      at_frame_end <= 1'b0;
      read_data <= '0;
      read_error <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        half_count <= '0;
        half_end <= 1'b0;
        high_half <= 1'b0;
        bit_index <= '0;
        at_turnaround <= 1'b0;
        past_turnaround <= 1'b0;
        at_frame_end <= 1'b0;
        write_frame <= write;
        frame <= {31'h7FFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy_address, reg_address,
                  write ? 2'b10 : 2'b11, write ? write_data : 16'hFFFF};
        mdio_out <= 1'b1;

        // a reset can leave the phy inside a frame, which it only leaves
        // on mdc edges, so the first frame after reset is preceded by 32
        // clocks with mdio released to run that frame out
        recovered <= 1'b1;
        recovery_left <= recovered ? 6'd0 : 6'd32;
        recovery_done <= recovered;
        mdio_oe <= recovered;
      end
    end else begin
      half_count <= half_end ? '0 : half_count + 1'b1;
      half_end <= !half_end && half_count == COUNT_WIDTH'(DIVIDE - 2);

      if (half_end) begin
        high_half <= !high_half;

        // rising edge, the pin value is two cycles older than mdc
        if (!high_half) begin
          if (!at_frame_end) mdc <= 1'b1;
          if (recovery_done && at_turnaround) turnaround_bit <= mdio_sync;
          if (recovery_done && past_turnaround && !at_frame_end) read_shift <= {read_shift[14:0], mdio_sync};
        end

        // falling edge, next bit
        if (high_half) begin
          mdc <= 1'b0;
          if (!recovery_done) begin
            recovery_left <= recovery_left - 6'd1;
            recovery_done <= recovery_left == 6'd1;
            mdio_oe <= recovery_left == 6'd1;
          end else if (at_frame_end) begin
            busy <= 1'b0;
            if (!write_frame) begin
              read_data <= read_shift;
              read_error <= turnaround_bit;
            end
          end else begin
            bit_index <= bit_index + 7'd1;
            at_turnaround <= bit_index == 7'(TURNAROUND_LAST - 1);
            past_turnaround <= bit_index >= 7'(TURNAROUND_LAST);
            at_frame_end <= bit_index == 7'(FRAME_BITS - 1);
            frame <= {frame[61:0], 1'b1};
            mdio_out <= frame[62];
            mdio_oe <= bit_index + 7'd1 < (write_frame ? 7'(FRAME_BITS) : 7'(TURNAROUND_FIRST));
          end
        end
      end
    end
  end

endmodule
