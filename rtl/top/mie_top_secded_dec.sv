// Counter check and correction

module mie_top_secded_dec (
  input  logic [38:0] code,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // same positions as the encoder
  localparam int POSITION [32] = '{
     3,  5,  6,  7,  9, 10, 11, 12, 13, 14, 15, 17, 18, 19, 20, 21,
    22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 33, 34, 35, 36, 37, 38
  };

  logic [5:0] syndrome;
  logic       parity;

  // recompute the check bits against the stored ones
  always_comb begin
    syndrome = code[37:32];
    for (int j = 0; j < 32; j++) begin
      for (int i = 0; i < 6; i++) begin
        if (POSITION[j][i])
          syndrome[i] = syndrome[i] ^ code[j];
      end
    end
  end

  assign parity = ^code;

  // flip the data bit that the syndrome names
  always_comb begin
    for (int j = 0; j < 32; j++)
      data[j] = code[j] ^ (parity && syndrome == 6'(POSITION[j]));
  end

  // odd parity is one flipped bit, even parity with a syndrome is two
  assign corrected = parity && syndrome <= 6'd38;
  assign uncorrectable = (!parity && syndrome != 6'd0) || (parity && syndrome > 6'd38);

endmodule
