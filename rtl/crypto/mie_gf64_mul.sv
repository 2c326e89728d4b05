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

  // split both operands twice for two levels of Karatsuba
  logic [2:0][31:0]  half_a;
  logic [2:0][31:0]  half_b;
  logic [8:0][15:0]  part_a;
  logic [8:0][15:0]  part_b;
  logic [8:0][30:0]  part_product;
  logic [2:0][62:0]  half_product;
  logic [62:0]       half_middle;

  assign half_a[0] = in_a[31:0];
  assign half_a[1] = in_a[63:32];
  assign half_a[2] = in_a[31:0] ^ in_a[63:32];
  assign half_b[0] = in_b[31:0];
  assign half_b[1] = in_b[63:32];
  assign half_b[2] = in_b[31:0] ^ in_b[63:32];

  for (genvar h = 0; h < 3; h++) begin : g_half
    logic [30:0] middle;

    assign part_a[3*h] = half_a[h][15:0];
    assign part_a[3*h+1] = half_a[h][31:16];
    assign part_a[3*h+2] = half_a[h][15:0] ^ half_a[h][31:16];
    assign part_b[3*h] = half_b[h][15:0];
    assign part_b[3*h+1] = half_b[h][31:16];
    assign part_b[3*h+2] = half_b[h][15:0] ^ half_b[h][31:16];

    // join three 16-bit products into one 32-bit product
    assign middle = part_product[3*h+2] ^ part_product[3*h] ^ part_product[3*h+1];
    assign half_product[h] = {part_product[3*h+1], 32'b0} ^ {16'b0, middle, 16'b0} ^ {32'b0, part_product[3*h]};
  end

  // multiply the nine 16-bit parts, one XOR tree per bit
  for (genvar p = 0; p < 9; p++) begin : g_part
    for (genvar k = 0; k < 31; k++) begin : g_column
      localparam int LOW = k < 16 ? 0 : k - 15;
      localparam int HIGH = k < 16 ? k : 15;

      logic [HIGH-LOW:0] terms;

      for (genvar i = LOW; i <= HIGH; i++) begin : g_term
        assign terms[i-LOW] = part_a[p][k-i] & part_b[p][i];
      end

      assign part_product[p][k] = ^terms;
    end
  end

  // join three 32-bit products into the full product
  assign half_middle = half_product[2] ^ half_product[0] ^ half_product[1];
  assign product_d = {half_product[1], 64'b0} ^ {32'b0, half_middle, 32'b0} ^ {64'b0, half_product[0]};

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
