// GF(2^64) multiplier unit testbench

module tb_mie_gf64_mul;

  localparam int LATENCY = 2;
  localparam int MAX_VECTORS = 4096;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [63:0] in_a = '0;
  logic [63:0] in_b = '0;
  logic        product_valid;
  logic        out_valid;
  logic [63:0] out_product;

  mie_gf64_mul dut (
    .clk           (clk),
    .test_en       (1'b0),
    .in_valid      (in_valid),
    .product_valid (product_valid),
    .in_a          (in_a),
    .in_b          (in_b),
    .out_product   (out_product)
  );

  // keep the valid bits that the caller owns
  always @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid <= product_valid;
    end
  end

  always #5 clk = ~clk;

  logic [63:0] operand_a [MAX_VECTORS];
  logic [63:0] operand_b [MAX_VECTORS];
  logic [63:0] expected [MAX_VECTORS];
  int          count;
  int          cycle = 0;
  int          errors = 0;
  int          checked = 0;
  int          sent_cycle [$];
  int          sent_index [$];
  bit          started = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // read the vectors
  task automatic load_vectors();
    string path;
    int    handle;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while (!$feof(handle) && count < MAX_VECTORS) begin
      if ($fscanf(handle, "%h %h %h\n", operand_a[count], operand_b[count], expected[count]) == 3) begin
        count++;
      end else begin
        $fatal(1, "unparsed line %0d in %s", count + 1, path);
      end
    end
    $fclose(handle);
    if (count < 10) begin
      $fatal(1, "only %0d vectors in %s", count, path);
    end
    $display("read %0d products from %s", count, path);
  endtask

  // check every product against the oldest pair sent
  always @(negedge clk) begin
    if (started && out_valid) begin
      if (sent_index.size() == 0) begin
        $display("ERROR: unexpected product %016x at cycle %0d", out_product, cycle);
        errors++;
      end else begin
        int index;
        int issued;
        index = sent_index.pop_front();
        issued = sent_cycle.pop_front();
        if (out_product !== expected[index] || cycle - issued != LATENCY) begin
          $display("ERROR: %016x * %016x gave %016x after %0d cycles, expected %016x after %0d",
                   operand_a[index], operand_b[index], out_product, cycle - issued, expected[index], LATENCY);
          errors++;
        end
        checked++;
      end
    end
  end

  // send pairs from first to last, idle with the given chance in percent
  task automatic send(input int first, input int last, input int idle_percent);
    int index;
    index = first;
    while (index <= last) begin
      @(negedge clk);
      if ($urandom_range(99) < idle_percent) begin
        in_valid = 1'b0;
        in_a = {$urandom, $urandom};
        in_b = {$urandom, $urandom};
      end else begin
        in_valid = 1'b1;
        in_a = operand_a[index];
        in_b = operand_b[index];
        sent_index.push_back(index);
        sent_cycle.push_back(cycle);
        index++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
    if (sent_index.size() != 0) begin
      $display("ERROR: %0d products never came out", sent_index.size());
      errors++;
      sent_index.delete();
      sent_cycle.delete();
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    load_vectors();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    started = 1'b1;

    // stream back to back, then with gaps
    $display("back-to-back stream of %0d products", count);
    send(0, count - 1, 0);
    $display("stream with gaps");
    send(0, count - 1, 40);

    $display("checked %0d products, %0d errors", checked, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "FAIL mie_gf64_mul");
    end
    $display("PASS mie_gf64_mul");
    $finish;
  end

endmodule
