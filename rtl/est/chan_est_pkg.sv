package chan_est_pkg;

  // cycles from h_req to h_valid
  localparam int H_LATENCY = 18;

  localparam int GROUPS = 192;

  // Set bits of a DM-RS mask modulo 4, in XOR terms. Bit 1 of a count is the parity of the
  // number of pairs of set bits, which keeps the logic two LUT levels deep per nibble.
  function automatic logic pair_parity(input logic [3:0] bits);
    return (bits[0] & bits[1]) ^ (bits[0] & bits[2]) ^ (bits[0] & bits[3])
         ^ (bits[1] & bits[2]) ^ (bits[1] & bits[3]) ^ (bits[2] & bits[3]);
  endfunction

  function automatic logic [1:0] count_mod4(input logic [13:0] mask);
    logic [15:0] padded;
    logic [3:0]  ones;
    logic [3:0]  twos;
    padded = {2'b00, mask};
    for (int i = 0; i < 4; i++) begin
      ones[i] = ^padded[4*i +: 4];
      twos[i] = pair_parity(padded[4*i +: 4]);
    end
    return {^twos ^ pair_parity(ones), ^ones};
  endfunction

endpackage
