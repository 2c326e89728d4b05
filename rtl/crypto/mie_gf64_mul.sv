// GF(2^64) multiplier

module mie_gf64_mul (
  input  logic        clk,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic        product_valid,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [63:0] out_product
);

  logic [2:0][31:0] half_a;
  logic [2:0][31:0] half_b;
  logic [8:0][15:0] part_a;
  logic [8:0][15:0] part_b;
  logic [8:0][30:0] part_product;
  logic [8:0][30:0] part_product_q;
  logic [2:0][62:0] half_product;
  logic [62:0]      half_middle;
  logic [126:0]     product;
  logic [66:0]      folded;
  logic [2:0]       overflow;
  logic [63:0]      reduced;
  logic             part_clk;
  logic             reduced_clk;

  // split both operands twice for two levels of Karatsuba
  assign half_a[0] = in_a[31:0];
  assign half_a[1] = in_a[63:32];
  assign half_a[2] = in_a[31:0] ^ in_a[63:32];
  assign half_b[0] = in_b[31:0];
  assign half_b[1] = in_b[63:32];
  assign half_b[2] = in_b[31:0] ^ in_b[63:32];

  for (genvar h = 0; h < 3; h++) begin : g_split
    assign part_a[3*h] = half_a[h][15:0];
    assign part_a[3*h+1] = half_a[h][31:16];
    assign part_a[3*h+2] = half_a[h][15:0] ^ half_a[h][31:16];
    assign part_b[3*h] = half_b[h][15:0];
    assign part_b[3*h+1] = half_b[h][31:16];
    assign part_b[3*h+2] = half_b[h][15:0] ^ half_b[h][31:16];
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

  // register the part products
  // The joins go after the register, so that the operand muxes of the
  // lanes and the fold's sum fit in the first stage.
  mie_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_product_q <= part_product;
  end

  // join three 16-bit products into each 32-bit product
  for (genvar h = 0; h < 3; h++) begin : g_join
    logic [30:0] middle;

    assign middle = part_product_q[3*h+2] ^ part_product_q[3*h] ^ part_product_q[3*h+1];
    assign half_product[h] = {part_product_q[3*h+1], 32'b0} ^ {16'b0, middle, 16'b0} ^ {32'b0, part_product_q[3*h]};
  end

  // join three 32-bit products into the full product
  assign half_middle = half_product[2] ^ half_product[0] ^ half_product[1];
  assign product = {half_product[1], 64'b0} ^ {32'b0, half_middle, 32'b0} ^ {64'b0, half_product[0]};

  // reduce by x^64 = x^4 + x^3 + x + 1, twice for the top three bits
  assign folded = {4'b0, product[126:64]} ^ {3'b0, product[126:64], 1'b0} ^ {1'b0, product[126:64], 3'b0} ^ {product[126:64], 4'b0};
  assign overflow = folded[66:64];
  assign reduced = product[63:0] ^ folded[63:0] ^ {61'b0, overflow} ^ {60'b0, overflow, 1'b0} ^ {58'b0, overflow, 3'b0} ^ {57'b0, overflow, 4'b0};

  // The caller keeps the valid bits (product_valid is in_valid one cycle
  // later), so that lanes that run in step share one set of them.
  mie_clock_gate u_reduced_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_en),
    .gated_clk   (reduced_clk)
  );

  always_ff @(posedge reduced_clk) begin
    out_product <= reduced;
  end

endmodule
