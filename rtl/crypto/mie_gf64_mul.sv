// GF(2^64) multiplier

module mie_gf64_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic        out_valid,
  output logic [63:0] out_product
);

  logic [126:0] product_d;
  logic [126:0] product_q;
  logic         product_valid_q;
  logic [66:0]  folded;
  logic [2:0]   overflow;
  logic [63:0]  reduced;
  logic         product_clk;
  logic         reduced_clk;

  // form the carry-less product, one XOR tree per bit
  for (genvar k = 0; k < 127; k++) begin : g_column
    localparam int LOW = k < 64 ? 0 : k - 63;
    localparam int HIGH = k < 64 ? k : 63;

    logic [HIGH-LOW:0] terms;

    for (genvar i = LOW; i <= HIGH; i++) begin : g_term
      assign terms[i-LOW] = in_a[k-i] & in_b[i];
    end

    assign product_d[k] = ^terms;
  end

  // register the product
  mie_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q <= product_d;
  end

  // reduce by x^64 = x^4 + x^3 + x + 1, twice for the top three bits
  assign folded = {4'b0, product_q[126:64]} ^ {3'b0, product_q[126:64], 1'b0} ^ {1'b0, product_q[126:64], 3'b0} ^ {product_q[126:64], 4'b0};
  assign overflow = folded[66:64];
  assign reduced = product_q[63:0] ^ folded[63:0] ^ {61'b0, overflow} ^ {60'b0, overflow, 1'b0} ^ {58'b0, overflow, 3'b0} ^ {57'b0, overflow, 4'b0};

  mie_clock_gate u_reduced_gate (
    .clk         (clk),
    .enable      (product_valid_q),
    .test_enable (test_en),
    .gated_clk   (reduced_clk)
  );

  always_ff @(posedge reduced_clk) begin
    out_product <= reduced;
  end

  // track valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid_q <= in_valid;
      out_valid <= product_valid_q;
    end
  end

endmodule
