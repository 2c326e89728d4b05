// Reset synchronizers and core reset tree

module mie_top_reset (
  input  logic       clk_core,
  input  logic       clk_fabric,
  input  logic       rst_core_n,
  input  logic       rst_fabric_n,
  output logic [3:0] pc_rst_n,
  output logic [3:0] bank_rst_n,
  output logic       core_rst_n,
  output logic       fabric_rst_n
);

  // Minimum reset lengths. Hold rst_core_n low for at least 8 clk_core cycles
  // and at least 3 clk_fabric cycles. The core reset leaves the synchronizer
  // 2 cycles after its release and passes two tree levels, so every core flop
  // leaves reset 4 clk_core cycles after rst_core_n rises. The fabric side sees
  // the core reset through a two-flop synchronizer, which needs the 3 fabric
  // cycles. The tag-clear walk then runs 256 cycles with every port not ready.
  // Hold rst_fabric_n low for at least 4 clk_fabric cycles; the fabric logic
  // leaves reset 3 cycles after its release and waits 8 more before it starts
  // a core access. Neither reset needs the other domain to be in reset.

  // core domain
  logic core_sync_n;
  logic core_trunk_n;

  mie_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_sync_n)
  );

  // Plain flops, one level for the trunk and one a destination, so that every
  // branch can be placed beside its load. Synthesis must keep them apart.
  always_ff @(posedge clk_core) begin
    core_trunk_n <= core_sync_n;
  end

  always_ff @(posedge clk_core) begin
    pc_rst_n <= {4{core_trunk_n}};
    bank_rst_n <= {4{core_trunk_n}};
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
