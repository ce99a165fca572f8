package fh_rx_pkg;

    localparam logic [7:0]  IDLE_BYTE   = 8'h2D;
    localparam logic [7:0]  SYNC_FIRST  = 8'hF6;
    localparam logic [7:0]  SYNC_SECOND = 8'h28;
    localparam logic [31:0] CRC_POLY    = 32'h04C1_1DB7;
    localparam int          RE_COUNT    = 768;
    localparam int          PAYLOAD_WORDS = 576;

    // crossing FIFO tags
    localparam logic [3:0] TAG_HEADER_0 = 4'h1;
    localparam logic [3:0] TAG_HEADER_1 = 4'h2;
    localparam logic [3:0] TAG_PAYLOAD  = 4'h3;
    localparam logic [3:0] TAG_GOOD     = 4'h4;
    localparam logic [3:0] TAG_BAD      = 4'h5;
    localparam logic [3:0] TAG_ABORT    = 4'h6;

    // crc over 16 bits, most significant bit first
    function automatic logic [31:0] crc32_step16(input logic [31:0] crc, input logic [15:0] data);
        logic [31:0] value;
        logic        feedback;
        value = crc;
        for (int i = 15; i >= 0; i--) begin
            feedback = value[31] ^ data[i];
            value = {value[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
        end
        return value;
    endfunction

    function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
        return (value << amount) | (value >> (8 - amount));
    endfunction

    // index of the idle rotation that a window shows, valid with the flag
    // The eight rotations of the idle byte differ, so at most one matches
    // and the index is an OR of the matches rather than a priority chain.
    function automatic logic [3:0] idle_rotation(input logic [7:0] window);
        logic [3:0] result;
        logic       match;
        result = 4'b0000;
        for (int r = 0; r < 8; r++) begin
            match = window == rotate_left(IDLE_BYTE, r);
            result |= {match, match ? 3'(r) : 3'd0};
        end
        return result;
    endfunction

endpackage
