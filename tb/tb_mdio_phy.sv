`timescale 1ps/1ps

// read_delay_ns may be set anywhere in the 0 to 300 ns that the standard
// allows, and the mdio net needs a pull-up, as on the board
module tb_mdio_phy #(
    parameter logic [4:0] PHY_ADDRESS = 5'd1
) (
    input logic mdc,
    inout wire  mdio
);

    localparam realtime MIN_PERIOD = 400ns;
    localparam realtime MIN_HALF = 160ns;
    localparam realtime MIN_SETUP = 10ns;
    localparam realtime MIN_HOLD = 10ns;

    int          read_delay_ns = 100;
    bit          answer_turnaround = 1'b1;
    logic [15:0] registers [32];

    int frames_read;
    int frames_written;
    int frames_other;
    int malformed;
    int timing_errors;

    logic drive_enable = 1'b0;
    logic drive_value = 1'b1;

    assign mdio = drive_enable ? drive_value : 1'bz;

    initial begin
        for (int r = 0; r < 32; r++)
            registers[r] = {3'b101, PHY_ADDRESS, 3'b010, 5'(r)};
        void'($value$plusargs("mdio_read_delay_ns=%d", read_delay_ns));
        frames_read = 0;
        frames_written = 0;
        frames_other = 0;
        malformed = 0;
        timing_errors = 0;
    end

    // mdc and setup and hold
    realtime last_rise = 0;
    realtime last_fall = 0;
    realtime last_change = 0;
    bit  clocked = 1'b0;
    bit  master_bit = 1'b1;

    function automatic void timing_error(input string what);
        timing_errors++;
        $display("%t tb_mdio_phy %0d: %s", $time, PHY_ADDRESS, what);
    endfunction

    always @(posedge mdc) begin
        if (clocked && $realtime - last_rise < MIN_PERIOD)
            timing_error($sformatf("mdc period %0t", $realtime - last_rise));
        if (clocked && $realtime - last_fall < MIN_HALF)
            timing_error($sformatf("mdc low for %0t", $realtime - last_fall));
        if (master_bit && $realtime - last_change < MIN_SETUP)
            timing_error($sformatf("mdio setup %0t", $realtime - last_change));
        last_rise = $realtime;
        clocked = 1'b1;
    end

    // the master owns mdio again from the falling edge after the last read bit
    bit release_pending = 1'b0;

    always @(negedge mdc) begin
        if (clocked && $realtime - last_rise < MIN_HALF)
            timing_error($sformatf("mdc high for %0t", $realtime - last_rise));
        last_fall = $realtime;
        if (release_pending) begin
            release_pending = 1'b0;
            master_bit = 1'b1;
        end
    end

    always @(mdio) begin
        if (clocked && master_bit && !drive_enable && $realtime - last_rise < MIN_HOLD)
            timing_error($sformatf("mdio hold %0t", $realtime - last_rise));
        last_change = $realtime;
    end

    // frame
    typedef enum {HUNT, FIELDS, READ, WRITE, SKIP} state_t;

    state_t      state = HUNT;
    int          ones = 0;
    bit          resync = 1'b0;
    int          position;
    logic [31:0] fields;
    logic [15:0] write_shift;
    logic [4:0]  register_address;
    bit          reading = 1'b0;

    function automatic void frame_error(input string what);
        malformed++;
        $display("%t tb_mdio_phy %0d: malformed frame, %s", $time, PHY_ADDRESS, what);
        state = HUNT;
        ones = 0;
        resync = 1'b1;
    endfunction

    task automatic drive_later(input logic enable, input logic value);
        fork
            begin
                #(read_delay_ns * 1ns);
                drive_enable = enable;
                drive_value = value;
            end
        join_none
    endtask

    always @(posedge mdc) begin
        logic sample;

        sample = (mdio !== 1'b0);
        if (reading && position == 45 && state != HUNT) master_bit = 1'b0;
        case (state)
            HUNT: begin
                if (sample) begin
                    ones++;
                    if (ones >= 32) resync = 1'b0;
                end else if (ones >= 32) begin
                    state = FIELDS;
                    position = 32;
                    fields = '0;
                end else begin
                    if (!resync) frame_error($sformatf("%0d preamble bits", ones));
                    ones = 0;
                end
            end

            FIELDS: begin
                position++;
                fields = {fields[30:0], sample};
                if (position == 33 && !sample) frame_error("start field 00");
                if (position == 35 && fields[1:0] != 2'b10 && fields[1:0] != 2'b01)
                    frame_error($sformatf("operation %b", fields[1:0]));
                if (state == FIELDS && position == 45) begin
                    register_address = fields[4:0];
                    reading = fields[11:10] == 2'b10;
                    if (fields[9:5] != PHY_ADDRESS) begin
                        frames_other++;
                        state = SKIP;
                    end else if (fields[11:10] == 2'b10) begin
                        state = READ;
                    end else begin
                        state = WRITE;
                    end
                end
            end

            READ: begin
                position++;
                if (position == 46) begin
                    drive_later(answer_turnaround, 1'b0);
                end else if (position < 63) begin
                    drive_later(1'b1, registers[register_address][62 - position]);
                end else begin
                    drive_later(1'b0, 1'b1);
                    frames_read++;
                    release_pending = 1'b1;
                    state = HUNT;
                    ones = 0;
                end
            end

            WRITE: begin
                position++;
                if (position == 46 && !sample) frame_error("turnaround 0 on a write");
                else if (position == 47 && sample) frame_error("turnaround 1 on a write");
                else if (position > 47) begin
                    write_shift = {write_shift[14:0], sample};
                    if (position == 63) begin
                        registers[register_address] = write_shift;
                        frames_written++;
                        state = HUNT;
                        ones = 0;
                    end
                end
            end

            SKIP: begin
                position++;
                if (position == 63) begin
                    if (reading) release_pending = 1'b1;
                    state = HUNT;
                    ones = 0;
                end
            end

            default: state = HUNT;
        endcase
    end

endmodule
