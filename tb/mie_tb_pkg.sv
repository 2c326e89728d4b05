// Testbench reference functions

package mie_tb_pkg;

  // PRINCE S-box and its inverse
  localparam logic [3:0] PRINCE_SBOX [16] = '{
    4'hB, 4'hF, 4'h3, 4'h2, 4'hA, 4'hC, 4'h9, 4'h1,
    4'h6, 4'h7, 4'h8, 4'h0, 4'hE, 4'h5, 4'hD, 4'h4
  };
  localparam logic [3:0] PRINCE_SBOX_INV [16] = '{
    4'hB, 4'h7, 4'h3, 4'h2, 4'hF, 4'hD, 4'h8, 4'h9,
    4'hA, 4'h6, 4'h4, 4'h0, 4'h5, 4'hE, 4'hC, 4'h1
  };

  // PRINCE round constants
  localparam logic [63:0] PRINCE_RC [12] = '{
    64'h0000000000000000, 64'h13198a2e03707344, 64'ha4093822299f31d0,
    64'h082efa98ec4e6c89, 64'h452821e638d01377, 64'hbe5466cf34e90c6c,
    64'h7ef84f78fd955cb1, 64'h85840851f1ac43aa, 64'hc882d32f25323c54,
    64'h64a51195e0e3610d, 64'hd3b5a399ca0c2399, 64'hc0ac29b7c97c50dd
  };

  // ShiftRows source nibble, nibble 0 being the most significant
  localparam int PRINCE_SR [16] = '{0, 5, 10, 15, 4, 9, 14, 3, 8, 13, 2, 7, 12, 1, 6, 11};

  function automatic logic [3:0] nibble_get(input logic [63:0] state, input int index);
    return state[60-4*index +: 4];
  endfunction

  function automatic logic [63:0] prince_sub(input logic [63:0] state, input bit inverse);
    logic [63:0] result;
    for (int i = 0; i < 16; i++)
      result[4*i +: 4] = inverse ? PRINCE_SBOX_INV[state[4*i +: 4]] : PRINCE_SBOX[state[4*i +: 4]];
    return result;
  endfunction

  // M' layer: blocks M0, M1, M1, M0 from the most significant chunk down
  function automatic logic [63:0] prince_mprime(input logic [63:0] state);
    logic [63:0] result;
    int offset;
    logic [3:0] column [4];
    logic [3:0] row;
    result = '0;
    for (int chunk = 0; chunk < 4; chunk++) begin
      offset = (chunk == 1 || chunk == 2) ? 1 : 0;
      for (int c = 0; c < 4; c++)
        column[c] = nibble_get(state, 4*chunk + c);
      for (int r = 0; r < 4; r++) begin
        row = '0;
        for (int b = 0; b < 4; b++)
          for (int c = 0; c < 4; c++)
            if (((r + c + offset) % 4) != b)
              row[3-b] ^= column[c][3-b];
        result[60-4*(4*chunk + r) +: 4] = row;
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] prince_shift_rows(input logic [63:0] state, input bit inverse);
    logic [63:0] result;
    for (int i = 0; i < 16; i++)
      if (inverse)
        result[60-4*PRINCE_SR[i] +: 4] = nibble_get(state, i);
      else
        result[60-4*i +: 4] = nibble_get(state, PRINCE_SR[i]);
    return result;
  endfunction

  // PRINCE encryption with k0 whitening and the 12-round core
  function automatic logic [63:0] prince_encrypt(input logic [63:0] plain, input logic [63:0] k0,
                                                 input logic [63:0] k1);
    logic [63:0] state;
    logic [63:0] k0_prime;
    k0_prime = {k0[0], k0[63:1]} ^ {63'b0, k0[63]};
    state = plain ^ k0 ^ k1 ^ PRINCE_RC[0];
    for (int i = 1; i <= 5; i++) begin
      state = prince_sub(state, 1'b0);
      state = prince_shift_rows(prince_mprime(state), 1'b0);
      state ^= PRINCE_RC[i] ^ k1;
    end
    state = prince_sub(state, 1'b0);
    state = prince_mprime(state);
    state = prince_sub(state, 1'b1);
    for (int i = 6; i <= 10; i++) begin
      state ^= k1 ^ PRINCE_RC[i];
      state = prince_mprime(prince_shift_rows(state, 1'b1));
      state = prince_sub(state, 1'b1);
    end
    state ^= PRINCE_RC[11] ^ k1;
    return state ^ k0_prime;
  endfunction

  // GF(2^64) product, reduction x^64 + x^4 + x^3 + x + 1
  function automatic logic [63:0] gf_mul(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] product;
    logic [63:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 64; i++) begin
      if (b[i])
        product ^= shifted;
      shifted = shifted[63] ? ({shifted[62:0], 1'b0} ^ 64'h1B) : {shifted[62:0], 1'b0};
    end
    return product;
  endfunction

  // key powers H, H^2, H^3, H^4 from the low word up
  function automatic logic [255:0] key_powers(input logic [63:0] h);
    logic [63:0] h2;
    logic [63:0] h3;
    h2 = gf_mul(h, h);
    h3 = gf_mul(h2, h);
    return {gf_mul(h3, h), h3, h2, h};
  endfunction

  function automatic logic [63:0] sector_sum(input logic [255:0] data, input logic [255:0] hpow);
    logic [63:0] sum;
    sum = '0;
    for (int j = 0; j < 4; j++)
      sum ^= gf_mul(data[64*j +: 64], hpow[64*(3-j) +: 64]);
    return sum;
  endfunction

  // line hash T = S0 * H^4 xor S1
  function automatic logic [63:0] line_hash(input logic [511:0] data, input logic [255:0] hpow);
    return gf_mul(sector_sum(data[255:0], hpow), hpow[255:192]) ^ sector_sum(data[511:256], hpow);
  endfunction

  function automatic logic [63:0] line_pad(input logic [25:0] line, input logic [31:0] version,
                                           input logic [5:0] slot, input logic [127:0] cipher,
                                           input logic [1:0] pc_id);
    logic [127:0] key;
    key = cipher ^ {126'b0, pc_id};
    return prince_encrypt({line, version, slot}, key[127:64], key[63:0]);
  endfunction

  function automatic logic [55:0] line_mac(input logic [511:0] data, input logic [25:0] line,
                                           input logic [31:0] version, input logic [5:0] slot,
                                           input logic [255:0] hpow, input logic [127:0] cipher,
                                           input logic [1:0] pc_id);
    return line_hash(data, hpow)[55:0] ^ line_pad(line, version, slot, cipher, pc_id)[55:0];
  endfunction

  // side-band words of sector 0 and sector 1
  function automatic logic [63:0] pack_sband(input logic [55:0] mac, input logic [7:0] slot_field);
    return {slot_field, mac[55:32], mac[31:0]};
  endfunction

  // SECDED (39,32) check bits: Hamming positions 1..38 with parity at powers of two, then overall parity
  function automatic logic [6:0] secded_check(input logic [31:0] count);
    logic [38:1] code;
    logic [6:0] check;
    int data_index;
    code = '0;
    data_index = 0;
    for (int position = 1; position <= 38; position++)
      if ((position & (position - 1)) != 0) begin
        code[position] = count[data_index];
        data_index++;
      end
    check = '0;
    for (int p = 0; p < 6; p++)
      for (int position = 1; position <= 38; position++)
        if (((position >> p) & 1) != 0 && (position & (position - 1)) != 0)
          check[p] ^= code[position];
    check[6] = ^count ^ (^check[5:0]);
    return check;
  endfunction

  // deterministic stand-in for memory that was never written
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [287:0] undefined_sector(input logic [31:0] seed, input logic [1:0] pc_id,
                                                    input logic [26:0] addr);
    logic [319:0] bits;
    for (int i = 0; i < 5; i++)
      bits[64*i +: 64] = mix64({seed, 3'(i), pc_id, addr});
    return bits[287:0];
  endfunction

endpackage
