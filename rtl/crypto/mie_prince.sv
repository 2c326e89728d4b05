// PRINCE encryption pipeline

module mie_prince #(parameter int TAG_W = 1) (
  input  logic clk, input logic rst_n, input logic test_en,
  input  logic in_valid, input logic [63:0] in_block, input logic [127:0] in_key,
  input  logic [TAG_W-1:0] in_tag,
  output logic out_valid, output logic [63:0] out_block, output logic [TAG_W-1:0] out_tag);

  import mie_pkg::*;

  localparam int STAGES = PRINCE_STAGES;

  // Nibble i of the state is bits 63-4i to 60-4i, so nibble 0 is the most significant.
  localparam logic [63:0] SHIFT_ROWS = 64'h05AF_49E3_8D27_C16B;
  localparam logic [63:0] SHIFT_ROWS_INV = 64'h0DA7_41EB_852F_C963;

  localparam logic [11:0][63:0] ROUND_CONSTANTS = {
    64'hC0AC_29B7_C97C_50DD,
    64'hD3B5_A399_CA0C_2399,
    64'h64A5_1195_E0E3_610D,
    64'hC882_D32F_2532_3C54,
    64'h8584_0851_F1AC_43AA,
    64'h7EF8_4F78_FD95_5CB1,
    64'hBE54_66CF_34E9_0C6C,
    64'h4528_21E6_38D0_1377,
    64'h082E_FA98_EC4E_6C89,
    64'hA409_3822_299F_31D0,
    64'h1319_8A2E_0370_7344,
    64'h0000_0000_0000_0000
  };

  function automatic logic [3:0] sbox(input logic [3:0] x);
    case (x)
      4'h0: return 4'hB;
      4'h1: return 4'hF;
      4'h2: return 4'h3;
      4'h3: return 4'h2;
      4'h4: return 4'hA;
      4'h5: return 4'hC;
      4'h6: return 4'h9;
      4'h7: return 4'h1;
      4'h8: return 4'h6;
      4'h9: return 4'h7;
      4'hA: return 4'h8;
      4'hB: return 4'h0;
      4'hC: return 4'hE;
      4'hD: return 4'h5;
      4'hE: return 4'hD;
      default: return 4'h4;
    endcase
  endfunction

  function automatic logic [3:0] sbox_inv(input logic [3:0] x);
    case (x)
      4'h0: return 4'hB;
      4'h1: return 4'h7;
      4'h2: return 4'h3;
      4'h3: return 4'h2;
      4'h4: return 4'hF;
      4'h5: return 4'hD;
      4'h6: return 4'h8;
      4'h7: return 4'h9;
      4'h8: return 4'hA;
      4'h9: return 4'h6;
      4'hA: return 4'h4;
      4'hB: return 4'h0;
      4'hC: return 4'h5;
      4'hD: return 4'hE;
      4'hE: return 4'hC;
      default: return 4'h1;
    endcase
  endfunction

  function automatic logic [63:0] substitute(input logic [63:0] state);
    logic [63:0] result;
    for (int i = 0; i < 16; i++) begin
      result[4*i +: 4] = sbox(state[4*i +: 4]);
    end
    return result;
  endfunction

  function automatic logic [63:0] substitute_inv(input logic [63:0] state);
    logic [63:0] result;
    for (int i = 0; i < 16; i++) begin
      result[4*i +: 4] = sbox_inv(state[4*i +: 4]);
    end
    return result;
  endfunction

  function automatic logic [63:0] permute(input logic [63:0] state, input logic [63:0] order);
    logic [63:0] result;
    for (int i = 0; i < 16; i++) begin
      result[60-4*i +: 4] = state[60-4*order[60-4*i +: 4] +: 4];
    end
    return result;
  endfunction

  // Output bit r of nibble n (r = 0 is the nibble's msb) is the XOR of bit r of
  // the other three nibbles, leaving out nibble (r - n - first) mod 4.
  function automatic logic [15:0] mhat(input logic [15:0] word, input int first);
    logic [15:0] result;
    for (int n = 0; n < 4; n++) begin
      for (int r = 0; r < 4; r++) begin
        logic sum;
        sum = 1'b0;
        for (int column = 0; column < 4; column++) begin
          if (((n + column + first) % 4) != r) begin
            sum = sum ^ word[15 - 4*column - r];
          end
        end
        result[15 - 4*n - r] = sum;
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] mprime(input logic [63:0] state);
    return {mhat(state[63:48], 0), mhat(state[47:32], 1), mhat(state[31:16], 1), mhat(state[15:0], 0)};
  endfunction

  function automatic logic [63:0] forward_round(input logic [63:0] state, input logic [63:0] key, input int index);
    logic [63:0] result;
    result = substitute(state);
    result = permute(mprime(result), SHIFT_ROWS);
    return result ^ ROUND_CONSTANTS[index] ^ key;
  endfunction

  function automatic logic [63:0] backward_round(input logic [63:0] state, input logic [63:0] key, input int index);
    logic [63:0] result;
    result = state ^ ROUND_CONSTANTS[index] ^ key;
    result = mprime(permute(result, SHIFT_ROWS_INV));
    return substitute_inv(result);
  endfunction

  function automatic logic [63:0] middle(input logic [63:0] state);
    return substitute_inv(mprime(substitute(state)));
  endfunction

  // Split the twelve rounds so that stages 1 and 7 carry one round and the
  // whitening, and each stage between carries two S-box layers.
  function automatic logic [63:0] stage_logic(input int stage, input logic [63:0] state, input logic [63:0] k1, input logic [63:0] k0_out);
    case (stage)
      0: return forward_round(state ^ k1 ^ ROUND_CONSTANTS[0], k1, 1);
      1: return forward_round(forward_round(state, k1, 2), k1, 3);
      2: return forward_round(forward_round(state, k1, 4), k1, 5);
      3: return middle(state);
      4: return backward_round(backward_round(state, k1, 6), k1, 7);
      5: return backward_round(backward_round(state, k1, 8), k1, 9);
      default: return backward_round(state, k1, 10) ^ ROUND_CONSTANTS[11] ^ k1 ^ k0_out;
    endcase
  endfunction

  logic [63:0]      state [STAGES+1];
  logic [63:0]      k1 [STAGES];
  logic [63:0]      k0_out [STAGES];
  logic [TAG_W-1:0] tag [STAGES+1];
  logic [STAGES:0]  valid;

  // whiten the input with k0 and derive the output whitening key
  assign state[0] = in_block ^ in_key[127:64];
  assign k1[0] = in_key[63:0];
  assign k0_out[0] = {in_key[64], in_key[127:65]} ^ {63'b0, in_key[127]};
  assign tag[0] = in_tag;
  assign valid[0] = in_valid;

  // run two rounds a stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic             stage_clk;
    logic [63:0]      state_q;
    logic [TAG_W-1:0] tag_q;
    logic             valid_q;

    mie_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[stage]),
      .test_enable (test_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      state_q <= stage_logic(stage, state[stage], k1[stage], k0_out[stage]);
      tag_q <= tag[stage];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid[stage];
      end
    end

    assign state[stage+1] = state_q;
    assign tag[stage+1] = tag_q;
    assign valid[stage+1] = valid_q;

    // carry the keys to the last stage
    if (stage < STAGES - 1) begin : g_key
      logic [63:0] k1_q;
      logic [63:0] k0_out_q;

      always_ff @(posedge stage_clk) begin
        k1_q <= k1[stage];
        k0_out_q <= k0_out[stage];
      end

      assign k1[stage+1] = k1_q;
      assign k0_out[stage+1] = k0_out_q;
    end
  end

  assign out_valid = valid[STAGES];
  assign out_block = state[STAGES];
  assign out_tag = tag[STAGES];

`ifndef SYNTHESIS
  // check the round schedule against the package
  initial begin
    assert (STAGES == 7)
      else $error("mie_prince: the round schedule is written for 7 stages, not %0d", STAGES);
  end
`endif

endmodule
