// Counter check-bit encoder

module mie_top_secded_enc (
  input  logic [31:0] data,
  output logic [38:0] code
);

  // Data bit j sits at Hamming position POSITION[j]. Check bit i (0..5) is the
  // XOR of the data bits whose position has bit i set, and check bit 6 makes the
  // whole 39-bit word even, so the all-zero word is a valid code word.
  localparam int POSITION [32] = '{
     3,  5,  6,  7,  9, 10, 11, 12, 13, 14, 15, 17, 18, 19, 20, 21,
    22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 33, 34, 35, 36, 37, 38
  };

  logic [6:0] check;

  // form the check bits
  always_comb begin
    check = '0;
    for (int j = 0; j < 32; j++) begin
      for (int i = 0; i < 6; i++) begin
        if (POSITION[j][i])
          check[i] = check[i] ^ data[j];
      end
    end
    check[6] = ^{data, check[5:0]};
  end

  assign code = {check, data};

endmodule
