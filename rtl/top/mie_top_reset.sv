// Reset synchronizers and core reset tree

module mie_top_reset (
  input  logic       clk_core,
  input  logic       clk_fabric,
  input  logic       rst_core_n,
  input  logic       rst_fabric_n,
  output logic [3:0] pc_rst_n,
  output logic [3:0] bank_rst_n,
  output logic [3:0] side_rst_n,
  output logic       core_rst_n,
  output logic       fabric_rst_n
);

  // Minimum reset lengths. Hold rst_core_n low for at least 8 clk_core cycles
  // and 3 clk_fabric cycles, whichever is longer. The top's core flops leave
  // reset 4 clk_core cycles after rst_core_n rises (2 in the synchronizer, 2 in
  // the tree) and the partitions' flops 6 cycles after, and the fabric side
  // needs the 3 fabric cycles to see the core reset through its synchronizer.
  // Hold rst_fabric_n low for at least 4 clk_fabric cycles. The fabric logic
  // leaves reset 3 cycles after release, holds ahb_hreadyout at 0 until then,
  // but for the ERROR that it gives a transfer taken then, and starts no core
  // access and takes no register write for 8 more.
  //
  // A core reset alone clears the partitions, the banks, rebase control, the
  // core registers and the key fan-out, discards cached counters and keys, and
  // runs the 256-cycle tag walk with fe_req_ready at 0. Core-register
  // accesses end with ERROR until the core leaves reset, and the staged key
  // words are kept.
  // A fabric reset alone clears the AHB-Lite slave, KEY_SLOT and the staged key
  // words, and drops its request. The core side finishes the access it has
  // begun, a key load included, and then idles, and core traffic goes on.

  // core domain
  logic core_sync_n;
  logic core_trunk_n;

  mie_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_sync_n)
  );

  // Plain flops, one level for the trunk and one a destination, so that every
  // branch can be placed beside its load. Synthesis must keep them apart. The
  // side copies reset the top's logic above each partition.
  always_ff @(posedge clk_core) begin
    core_trunk_n <= core_sync_n;
  end

  always_ff @(posedge clk_core) begin
    pc_rst_n <= {4{core_trunk_n}};
    bank_rst_n <= {4{core_trunk_n}};
    side_rst_n <= {4{core_trunk_n}};
    core_rst_n <= core_trunk_n;
  end

  // fabric domain
  logic fabric_sync_n;

  mie_reset_sync u_fabric_sync (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .rst_out_n (fabric_sync_n)
  );

  always_ff @(posedge clk_fabric) begin
    fabric_rst_n <= fabric_sync_n;
  end

endmodule
