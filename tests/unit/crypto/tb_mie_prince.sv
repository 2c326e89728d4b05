// PRINCE pipeline unit testbench

module tb_mie_prince;

  localparam int TAG_W = 16;
  localparam int LATENCY = mie_pkg::PRINCE_STAGES;
  localparam int MAX_VECTORS = 4096;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             test_en = 1'b0;
  logic             in_valid = 1'b0;
  logic [63:0]      in_block = '0;
  logic [127:0]     in_key = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic             out_valid;
  logic [63:0]      out_block;
  logic [TAG_W-1:0] out_tag;

  mie_prince #(.TAG_W(TAG_W)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (in_valid),
    .in_block  (in_block),
    .in_key    (in_key),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_block (out_block),
    .out_tag   (out_tag)
  );

  always #5 clk = ~clk;

  logic [63:0]  plain [MAX_VECTORS];
  logic [127:0] key [MAX_VECTORS];
  logic [63:0]  cipher [MAX_VECTORS];
  int           count;
  int           cycle = 0;
  int           errors = 0;
  int           checked = 0;
  int           sent_cycle [$];
  int           sent_index [$];
  bit           expect_none = 1'b0;
  bit           started = 1'b0;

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
      if ($fscanf(handle, "%h %h %h\n", plain[count], key[count], cipher[count]) == 3) begin
        count++;
      end else begin
        $fatal(1, "unparsed line %0d in %s", count + 1, path);
      end
    end
    $fclose(handle);
    if (count < 5) begin
      $fatal(1, "only %0d vectors in %s", count, path);
    end
    $display("read %0d vectors from %s", count, path);
  endtask

  // check every output against the oldest block sent
  always @(negedge clk) begin
    if (started && out_valid) begin
      if (expect_none || sent_index.size() == 0) begin
        $display("ERROR: unexpected output %016x tag %0d at cycle %0d", out_block, out_tag, cycle);
        errors++;
      end else begin
        int index;
        int issued;
        index = sent_index.pop_front();
        issued = sent_cycle.pop_front();
        if (out_tag != TAG_W'(index) || out_block !== cipher[index] || cycle - issued != LATENCY) begin
          $display("ERROR: vector %0d gave %016x tag %0d after %0d cycles, expected %016x tag %0d after %0d",
                   index, out_block, out_tag, cycle - issued, cipher[index], index, LATENCY);
          errors++;
        end
        checked++;
      end
    end
  end

  // send vectors from first to last, idle with the given chance in percent
  task automatic send(input int first, input int last, input int idle_percent);
    int index;
    index = first;
    while (index <= last) begin
      @(negedge clk);
      if ($urandom_range(99) < idle_percent) begin
        in_valid = 1'b0;
        in_block = {$urandom, $urandom};
        in_key = {$urandom, $urandom, $urandom, $urandom};
      end else begin
        in_valid = 1'b1;
        in_block = plain[index];
        in_key = key[index];
        in_tag = TAG_W'(index);
        sent_index.push_back(index);
        sent_cycle.push_back(cycle);
        index++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // pulse the reset for one cycle and expect nothing that was in flight
  task automatic reset_pulse();
    in_valid = 1'b0;
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    expect_none = 1'b1;
    sent_index.delete();
    sent_cycle.delete();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (LATENCY + 2) @(negedge clk);
    expect_none = 1'b0;
  endtask

  task automatic drain();
    repeat (LATENCY + 2) @(negedge clk);
    if (sent_index.size() != 0) begin
      $display("ERROR: %0d blocks never came out", sent_index.size());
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

    // hold reset and expect no output
    repeat (4) @(negedge clk);
    if (out_valid !== 1'b0) begin
      $display("ERROR: out_valid is %b in reset", out_valid);
      errors++;
    end
    rst_n = 1'b1;
    started = 1'b1;

    // stream back to back
    $display("back-to-back stream of %0d vectors", count / 2);
    send(0, count / 2 - 1, 0);
    drain();

    // stream with gaps
    $display("stream with gaps, vectors %0d to %0d", count / 2, count - 1);
    send(count / 2, count - 1, 40);
    drain();

    // repeat the published vectors with every clock gate open
    $display("published vectors with the test enable on");
    test_en = 1'b1;
    send(0, 4, 20);
    drain();
    test_en = 1'b0;

    // reset with a block in each stage in turn and expect none of them
    $display("reset with a block in flight in each stage");
    for (int stage = 1; stage < LATENCY; stage++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_block = plain[stage];
      in_key = key[stage];
      in_tag = TAG_W'(stage);
      @(negedge clk);
      in_valid = 1'b0;
      repeat (stage - 1) @(negedge clk);
      reset_pulse();
    end

    // send again after the reset
    $display("stream after the reset");
    send(0, 40, 10);
    drain();

    $display("checked %0d outputs, %0d errors", checked, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "FAIL mie_prince");
    end
    $display("PASS mie_prince");
    $finish;
  end

endmodule
