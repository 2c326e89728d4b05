// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  // Reset length, the minimum of both resets together, and the idle cycles watched after it
  parameter int RESET_CYCLES = 8;
  parameter int IDLE_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  // core clock 1.41 GHz, fabric clock 700 MHz
  always #0.355 clk_core = ~clk_core;
  always #0.714 clk_fabric = ~clk_fabric;

  // Control signals of one partition, seen at its pins
  localparam int PC_WATCHED = 18;
  `define WATCH_PC(base, path) \
    assign watched[(base) + 0] = path.ctr_req_valid; \
    assign watched[(base) + 1] = path.ctr_req_ready; \
    assign watched[(base) + 2] = path.ctr_rsp_valid; \
    assign watched[(base) + 3] = path.meta_req_valid; \
    assign watched[(base) + 4] = path.meta_req_ready; \
    assign watched[(base) + 5] = path.meta_rsp_valid; \
    assign watched[(base) + 6] = path.rebase_req_valid; \
    assign watched[(base) + 7] = path.rebase_req_ready; \
    assign watched[(base) + 8] = path.rebase_cmd_valid; \
    assign watched[(base) + 9] = path.rebase_done; \
    assign watched[(base) + 10] = path.rebase_end_valid; \
    assign watched[(base) + 11] = path.key_valid; \
    assign watched[(base) + 12] = path.key_ready; \
    assign watched[(base) + 13] = path.stat_ready; \
    assign watched[(base) + 14] = path.stat_init_done; \
    assign watched[(base) + 15] = path.stat_meta_refused; \
    assign watched[(base) + 16] = path.stat_poison_stored; \
    assign watched[(base) + 17] = path.cfg_init_start;
  localparam string PC_NAMES [PC_WATCHED] = '{"ctr_req_valid", "ctr_req_ready", "ctr_rsp_valid", "meta_req_valid",
    "meta_req_ready", "meta_rsp_valid", "rebase_req_valid", "rebase_req_ready", "rebase_cmd_valid", "rebase_done",
    "rebase_end_valid", "key_valid", "key_ready", "stat_ready", "stat_init_done", "stat_meta_refused",
    "stat_poison_stored", "cfg_init_start"};

`ifdef FOUR_STATE_TOP

  // Top with idle front ends, DRAM schedulers and AHB-Lite master
  localparam int PORTS = 4;
  localparam int PORT_WATCHED = 4;
  localparam int COUNT = 2 + PORTS * (PORT_WATCHED + PC_WATCHED);
  wire [COUNT-1:0] watched;
  string names [COUNT];

  wire [PORTS-1:0] fe_req_ready;
  wire [PORTS-1:0] fe_rsp_valid;
  wire [PORTS-1:0] dram_req_valid;
  wire [PORTS-1:0] dram_rsp_ready;
  wire ahb_hreadyout;
  wire ahb_hresp;

  mie_top dut (
    .clk_core        (clk_core),
    .clk_fabric      (clk_fabric),
    .rst_core_n      (rst_core_n),
    .rst_fabric_n    (rst_fabric_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (34'd0),
    .scan_out        (),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (),
    `define IDLE_PORT(k) \
    .fe``k``_req_valid   (1'b0), \
    .fe``k``_req_ready   (fe_req_ready[k]), \
    .fe``k``_req_write   (1'b0), \
    .fe``k``_req_line    (1'b0), \
    .fe``k``_req_addr    ('0), \
    .fe``k``_req_slot    ('0), \
    .fe``k``_req_wdata   ('0), \
    .fe``k``_req_mask    ('0), \
    .fe``k``_rsp_valid   (fe_rsp_valid[k]), \
    .fe``k``_rsp_ready   (1'b1), \
    .fe``k``_rsp_rdata   (), \
    .fe``k``_rsp_poison  (), \
    .dram``k``_req_valid (dram_req_valid[k]), \
    .dram``k``_req_ready (1'b1), \
    .dram``k``_req_write (), \
    .dram``k``_req_addr  (), \
    .dram``k``_req_wdata (), \
    .dram``k``_req_sband (), \
    .dram``k``_rsp_valid (1'b0), \
    .dram``k``_rsp_ready (dram_rsp_ready[k]), \
    .dram``k``_rsp_rdata ('0), \
    .dram``k``_rsp_sband ('0)
    `IDLE_PORT(0),
    `IDLE_PORT(1),
    `IDLE_PORT(2),
    `IDLE_PORT(3)
  );

  // watch the AHB-Lite slave, the ports and every partition's messages
  assign watched[0] = ahb_hreadyout;
  assign watched[1] = ahb_hresp;
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign watched[2 + PORT_WATCHED * port + 0] = fe_req_ready[port];
    assign watched[2 + PORT_WATCHED * port + 1] = fe_rsp_valid[port];
    assign watched[2 + PORT_WATCHED * port + 2] = dram_req_valid[port];
    assign watched[2 + PORT_WATCHED * port + 3] = dram_rsp_ready[port];
  end
  localparam int PC_BASE = 2 + PORTS * PORT_WATCHED;
  localparam int STAT_READY = PC_BASE + 13;
  `WATCH_PC(PC_BASE + 0 * PC_WATCHED, dut.u_pc0)
  `WATCH_PC(PC_BASE + 1 * PC_WATCHED, dut.u_pc1)
  `WATCH_PC(PC_BASE + 2 * PC_WATCHED, dut.u_pc2)
  `WATCH_PC(PC_BASE + 3 * PC_WATCHED, dut.u_pc3)

  initial begin
    names[0] = "ahb_hreadyout";
    names[1] = "ahb_hresp";
    for (int port = 0; port < PORTS; port++) begin
      names[2 + PORT_WATCHED * port + 0] = $sformatf("fe%0d_req_ready", port);
      names[2 + PORT_WATCHED * port + 1] = $sformatf("fe%0d_rsp_valid", port);
      names[2 + PORT_WATCHED * port + 2] = $sformatf("dram%0d_req_valid", port);
      names[2 + PORT_WATCHED * port + 3] = $sformatf("dram%0d_rsp_ready", port);
      for (int index = 0; index < PC_WATCHED; index++)
        names[PC_BASE + PC_WATCHED * port + index] = $sformatf("u_pc%0d.%s", port, PC_NAMES[index]);
    end
  end

`else

  // Partition with idle neighbours
  localparam int COUNT = 4 + PC_WATCHED;
  localparam int STAT_READY = 4 + 13;
  wire [COUNT-1:0] watched;
  string names [COUNT];

  wire fe_req_ready;
  wire fe_rsp_valid;
  wire dram_req_valid;
  wire dram_rsp_ready;
  wire ctr_req_valid;
  wire meta_req_ready;
  wire meta_rsp_valid;
  wire rebase_req_valid;
  wire rebase_done;
  wire key_ready;
  wire stat_ready;
  wire stat_init_done;
  wire stat_meta_refused;
  wire stat_poison_stored;

  mie_pc dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .pc_id              (2'd0),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           (),
    .fe_req_valid       (1'b0),
    .fe_req_ready       (fe_req_ready),
    .fe_req_write       (1'b0),
    .fe_req_line        (1'b0),
    .fe_req_addr        ('0),
    .fe_req_slot        ('0),
    .fe_req_wdata       ('0),
    .fe_req_mask        ('0),
    .fe_rsp_valid       (fe_rsp_valid),
    .fe_rsp_ready       (1'b1),
    .fe_rsp_rdata       (),
    .fe_rsp_poison      (),
    .dram_req_valid     (dram_req_valid),
    .dram_req_ready     (1'b1),
    .dram_req_write     (),
    .dram_req_addr      (),
    .dram_req_wdata     (),
    .dram_req_sband     (),
    .dram_rsp_valid     (1'b0),
    .dram_rsp_ready     (dram_rsp_ready),
    .dram_rsp_rdata     ('0),
    .dram_rsp_sband     ('0),
    .ctr_req_valid      (ctr_req_valid),
    .ctr_req_ready      (1'b1),
    .ctr_req_page       (),
    .ctr_req_entry      (),
    .ctr_rsp_valid      (1'b0),
    .ctr_rsp_page       ('0),
    .ctr_rsp_entry      ('0),
    .ctr_rsp_count      ('0),
    .meta_req_valid     (1'b0),
    .meta_req_ready     (meta_req_ready),
    .meta_req_write     (1'b0),
    .meta_req_index     ('0),
    .meta_req_data      ('0),
    .meta_rsp_valid     (meta_rsp_valid),
    .meta_rsp_data      (),
    .rebase_req_valid   (rebase_req_valid),
    .rebase_req_ready   (1'b1),
    .rebase_req_page    (),
    .rebase_cmd_valid   (1'b0),
    .rebase_cmd_page    ('0),
    .rebase_cmd_old     ('0),
    .rebase_cmd_new     ('0),
    .rebase_done        (rebase_done),
    .rebase_end_valid   (1'b0),
    .rebase_end_page    ('0),
    .rebase_end_count   ('0),
    .rebase_end_refused (1'b0),
    .key_valid          (1'b0),
    .key_ready          (key_ready),
    .key_slot           ('0),
    .key_hpow           ('0),
    .key_cipher         ('0),
    .cfg_enable         (1'b0),
    .cfg_meta_base      ('0),
    .cfg_init_start     (1'b0),
    .stat_ready         (stat_ready),
    .stat_init_done     (stat_init_done),
    .stat_meta_refused  (stat_meta_refused),
    .stat_poison_stored (stat_poison_stored)
  );

  // watch the front end, the DRAM port and the messages to the top
  assign watched[0] = fe_req_ready;
  assign watched[1] = fe_rsp_valid;
  assign watched[2] = dram_req_valid;
  assign watched[3] = dram_rsp_ready;
  `WATCH_PC(4, dut)

  initial begin
    names[0] = "fe_req_ready";
    names[1] = "fe_rsp_valid";
    names[2] = "dram_req_valid";
    names[3] = "dram_rsp_ready";
    for (int index = 0; index < PC_WATCHED; index++)
      names[4 + index] = PC_NAMES[index];
  end

`endif

  // Sample every watched signal on both clocks' falling edges
  int first_unknown [COUNT];
  int unknown_samples [COUNT];
  int core_cycle = 0;
  bit watching = 1'b0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  task automatic sample();
    for (int index = 0; index < COUNT; index++)
      if ($isunknown(watched[index])) begin
        if (unknown_samples[index] == 0)
          first_unknown[index] = core_cycle;
        unknown_samples[index]++;
      end
  endtask

  always @(negedge clk_core)
    if (watching)
      sample();

  always @(negedge clk_fabric)
    if (watching)
      sample();

  initial begin
    int known_in_reset;
    int failures;

    for (int index = 0; index < COUNT; index++) begin
      first_unknown[index] = -1;
      unknown_samples[index] = 0;
    end
    $display("four_state: %0d control signals watched, reset held for %0d core cycles", COUNT, RESET_CYCLES);

    // Hold both resets from the all-unknown start
    known_in_reset = -1;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (known_in_reset < 0 && !$isunknown(watched))
        known_in_reset = cycle;
    end
    if (known_in_reset >= 0)
      $display("four_state: every watched signal known from core cycle %0d of the reset", known_in_reset);
    else
      $display("four_state: some watched signals are still unknown at the end of the reset");

    // Release both resets and watch the idle cycles
    @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    watching = 1'b1;
    $display("four_state: resets released at %0t", $realtime);
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (cycle % 100 == 0)
        $display("four_state: %0d idle cycles after reset", cycle);
    end
    watching = 1'b0;

    // Report each signal that was ever unknown
    failures = 0;
    for (int index = 0; index < COUNT; index++)
      if (unknown_samples[index] > 0) begin
        $display("four_state: %s unknown in %0d samples, first at core cycle %0d", names[index],
                 unknown_samples[index], first_unknown[index]);
        failures++;
      end
    $display("four_state: the first partition's stat_ready is %b after the idle cycles", watched[STAT_READY]);
    if (failures > 0)
      $fatal(1, "four_state: %0d of %0d control signals unknown after reset", failures, COUNT);
    $display("four_state: all %0d control signals known for %0d cycles after reset", COUNT, IDLE_CYCLES);
    $finish;
  end

endmodule
