// Line hash unit testbench

module tb_mie_hash #(parameter int LANES = mie_pkg::HASH_LANES);

  localparam int TAG_W = 16;
  localparam int LATENCY = 4;
  localparam int PHASES = (4 + LANES - 1) / LANES;
  localparam int MAX_LINES = 2048;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             test_en = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic             in_last = 1'b0;
  logic [255:0]     in_data = '0;
  logic [255:0]     in_hpow = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic             out_valid;
  logic [63:0]      out_hash;
  logic [TAG_W-1:0] out_tag;

  mie_hash #(.TAG_W(TAG_W), .LANES(LANES)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_last   (in_last),
    .in_data   (in_data),
    .in_hpow   (in_hpow),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_hash  (out_hash),
    .out_tag   (out_tag)
  );

  always #5 clk = ~clk;

  logic [255:0] hpow [MAX_LINES];
  logic [255:0] sector0 [MAX_LINES];
  logic [255:0] sector1 [MAX_LINES];
  logic [63:0]  expected [MAX_LINES];
  int           count;
  int           cycle = 0;
  int           errors = 0;
  int           checked = 0;
  int           sent_cycle [$];
  int           sent_index [$];
  bit           expect_none = 1'b0;
  bit           started = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // read the lines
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
    while (!$feof(handle) && count < MAX_LINES) begin
      if ($fscanf(handle, "%h %h %h %h\n", hpow[count], sector0[count], sector1[count], expected[count]) == 4) begin
        count++;
      end else begin
        $fatal(1, "unparsed line %0d in %s", count + 1, path);
      end
    end
    $fclose(handle);
    if (count < 10) begin
      $fatal(1, "only %0d lines in %s", count, path);
    end
    $display("read %0d lines from %s, %0d lanes", count, path, LANES);
  endtask

  // check every hash against the oldest line sent
  always @(negedge clk) begin
    if (started && out_valid) begin
      if (expect_none || sent_index.size() == 0) begin
        $display("ERROR: unexpected hash %016x tag %0d at cycle %0d", out_hash, out_tag, cycle);
        errors++;
      end else begin
        int index;
        int accepted;
        index = sent_index.pop_front();
        accepted = sent_cycle.pop_front();
        if (out_tag != TAG_W'(index) || out_hash !== expected[index] || cycle - accepted != LATENCY) begin
          $display("ERROR: line %0d gave %016x tag %0d after %0d cycles, expected %016x tag %0d after %0d",
                   index, out_hash, out_tag, cycle - accepted, expected[index], index, LATENCY);
          errors++;
        end
        checked++;
      end
    end
  end

  // offer one sector and hold it until it is accepted
  task automatic offer(input int index, input bit last, input int idle_percent);
    while ($urandom_range(99) < idle_percent) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_data = {8{$urandom}};
      in_hpow = {8{$urandom}};
      in_last = 1'($urandom);
    end
    @(negedge clk);
    in_valid = 1'b1;
    in_last = last;
    in_hpow = hpow[index];
    in_data = last ? sector1[index] : sector0[index];
    in_tag = last ? TAG_W'(index) : ~TAG_W'(index);
    while (!in_ready) begin
      @(negedge clk);
    end
    if (last) begin
      sent_index.push_back(index);
      sent_cycle.push_back(cycle);
    end
  endtask

  // send lines from first to last and measure the rate
  task automatic send(input int first, input int last, input int idle_percent);
    int start;
    start = cycle;
    for (int index = first; index <= last; index++) begin
      offer(index, 1'b0, idle_percent);
      offer(index, 1'b1, idle_percent);
    end
    @(negedge clk);
    in_valid = 1'b0;
    if (idle_percent == 0) begin
      int cycles;
      int sectors;
      cycles = cycle - start - 1;
      sectors = 2 * (last - first + 1);
      $display("accepted %0d sectors in %0d cycles", sectors, cycles);
      if (cycles != sectors * PHASES) begin
        $display("ERROR: expected one sector every %0d cycles", PHASES);
        errors++;
      end
    end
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
    repeat (LATENCY + 4) @(negedge clk);
    expect_none = 1'b0;
  endtask

  task automatic drain();
    repeat (LATENCY + 4) @(negedge clk);
    if (sent_index.size() != 0) begin
      $display("ERROR: %0d lines never came out", sent_index.size());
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
    repeat (8) @(negedge clk);
    if (out_valid !== 1'b0) begin
      $display("ERROR: out_valid is %b in reset", out_valid);
      errors++;
    end
    rst_n = 1'b1;
    started = 1'b1;

    // stream back to back at full rate
    $display("back-to-back stream of %0d lines", count / 2);
    send(0, count / 2 - 1, 0);
    drain();

    // stream with gaps, also between the two sectors of a line
    $display("stream with gaps, lines %0d to %0d", count / 2, count - 1);
    send(count / 2, count - 1, 30);
    drain();

    // reset with a line in each stage in turn and expect none of them
    $display("reset with a line in flight in each stage");
    for (int stage = 0; stage < LATENCY - 1; stage++) begin
      offer(21 + stage, 1'b0, 0);
      offer(21 + stage, 1'b1, 0);
      @(negedge clk);
      in_valid = 1'b0;
      repeat (stage) @(negedge clk);
      reset_pulse();
    end

    // reset after a lone sector 0
    $display("reset after a lone sector 0");
    offer(23, 1'b0, 0);
    @(negedge clk);
    reset_pulse();

    // send again after the reset
    $display("stream after the reset");
    send(24, 60, 10);
    drain();

    $display("checked %0d hashes, %0d errors", checked, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "FAIL mie_hash with %0d lanes", LANES);
    end
    $display("PASS mie_hash with %0d lanes", LANES);
    $finish;
  end

endmodule
