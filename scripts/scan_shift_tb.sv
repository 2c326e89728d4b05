// Scan shift testbench

module scan_shift_tb;

  // Scan width of the level, and the chains to shift
  parameter int WIDTH = 8;
  parameter int FIRST = 0;
  parameter int LAST = WIDTH - 1;
  localparam int EXTRA = 256;

  logic clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  `ifdef SCAN_TOP
  mie_top dut (
    .clk_core   (clk),
    .clk_fabric (clk),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
  `else
  mie_pc dut (
    .clk_core  (clk),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
  `endif

  // shift clock, 200 MHz
  always #2500 clk = ~clk;

  int lengths [WIDTH];
  bit polarity [WIDTH];
  int matched [WIDTH];
  int wrong [WIDTH];
  bit sent [WIDTH][$];
  int longest;
  int failures;

  initial begin
    // Read each chain's length in flops
    longest = 0;
    for (int chain = FIRST; chain <= LAST; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain]))
        $fatal(1, "scan: no length given for chain %0d", chain);
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      matched[chain] = 0;
      wrong[chain] = 0;
    end
    $display("scan: shifting chains %0d to %0d, the longest has %0d flops", FIRST, LAST, longest);

    // Shift random bits in and compare what leaves each chain
    // After rising edge n, the last flop of a chain of L flops holds the bit that entered at edge
    // n-L+1, inverted once for every inverting stage, so the polarity is taken from the first bit out.
    for (int edge_count = 0; edge_count <= longest + EXTRA; edge_count++) begin
      @(negedge clk);
      for (int chain = FIRST; chain <= LAST; chain++) begin
        if (edge_count >= lengths[chain] && edge_count > 0) begin
          automatic logic seen = scan_out[chain];
          automatic bit expected = sent[chain][edge_count - lengths[chain]];
          if (edge_count == lengths[chain])
            polarity[chain] = seen ^ expected;
          if (seen === (expected ^ polarity[chain]))
            matched[chain]++;
          else
            wrong[chain]++;
        end
        scan_in[chain] = 1'($urandom_range(0, 1));
        sent[chain].push_back(scan_in[chain]);
      end
      if (edge_count % 1000 == 0)
        $display("scan: %0d edges shifted", edge_count);
    end

    // Report each chain
    failures = 0;
    for (int chain = FIRST; chain <= LAST; chain++) begin
      if (wrong[chain] == 0 && matched[chain] > EXTRA / 2)
        $display("scan: chain %0d passed: %0d flops, %s, %0d bits out as shifted in", chain, lengths[chain],
                 polarity[chain] ? "inverting" : "not inverting", matched[chain]);
      else begin
        $display("scan: chain %0d FAILED: %0d flops, %0d bits right, %0d wrong", chain, lengths[chain],
                 matched[chain], wrong[chain]);
        failures++;
      end
    end
    if (failures > 0)
      $fatal(1, "scan: %0d chains failed", failures);
    $display("scan: every chain shifted");
    $finish;
  end

endmodule
