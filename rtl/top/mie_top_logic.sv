// Top-level logic above the partitions

module mie_top_logic
  import mie_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             clk_fabric,
  input  logic                             rst_core_n,
  input  logic                             rst_fabric_n,
  output logic [3:0]                       pc_rst_n,

  // AHB-Lite key and configuration port
  input  logic                             ahb_hsel,
  input  logic [11:0]                      ahb_haddr,
  input  logic [1:0]                       ahb_htrans,
  input  logic                             ahb_hwrite,
  input  logic [2:0]                       ahb_hsize,
  input  logic [31:0]                      ahb_hwdata,
  input  logic                             ahb_hready,
  output logic                             ahb_hreadyout,
  output logic                             ahb_hresp,
  output logic [31:0]                      ahb_hrdata,

  // counter lookup, one a partition
  input  logic [3:0]                       ctr_req_valid,
  output logic [3:0]                       ctr_req_ready,
  input  logic [3:0][PAGE_W-1:0]           ctr_req_page,
  input  logic [3:0][ENTRY_W-1:0]          ctr_req_entry,
  output logic [3:0]                       ctr_rsp_valid,
  output logic [3:0][PAGE_W-1:0]           ctr_rsp_page,
  output logic [3:0][ENTRY_W-1:0]          ctr_rsp_entry,
  output logic [3:0][CTR_W-1:0]            ctr_rsp_count,

  // counter backing store, bank b through partition b
  output logic [3:0]                       meta_req_valid,
  input  logic [3:0]                       meta_req_ready,
  output logic [3:0]                       meta_req_write,
  output logic [3:0][META_INDEX_W-1:0]     meta_req_index,
  output logic [3:0][CTR_CODE_W-1:0]       meta_req_data,
  input  logic [3:0]                       meta_rsp_valid,
  input  logic [3:0][CTR_CODE_W-1:0]       meta_rsp_data,

  // rebase
  input  logic [3:0]                       rebase_req_valid,
  output logic [3:0]                       rebase_req_ready,
  input  logic [3:0][PAGE_W-1:0]           rebase_req_page,
  output logic [3:0]                       rebase_cmd_valid,
  output logic [3:0][PAGE_W-1:0]           rebase_cmd_page,
  output logic [3:0][CTR_W-1:0]            rebase_cmd_old,
  output logic [3:0][CTR_W-1:0]            rebase_cmd_new,
  input  logic [3:0]                       rebase_done,
  output logic [3:0]                       rebase_end_valid,
  output logic [3:0][PAGE_W-1:0]           rebase_end_page,
  output logic [3:0][CTR_W-1:0]            rebase_end_count,
  output logic [3:0]                       rebase_end_refused,

  // key load
  output logic [3:0]                       key_valid,
  input  logic [3:0]                       key_ready,
  output logic [3:0][SLOT_W-1:0]           key_slot,
  output logic [3:0][HPOW_W-1:0]           key_hpow,
  output logic [3:0][CKEY_W-1:0]           key_cipher,

  // configuration and status
  output logic [3:0]                       cfg_enable,
  output logic [3:0][PAGE_W-1:0]           cfg_meta_base,
  output logic [3:0]                       cfg_init_start,
  input  logic [3:0]                       stat_ready,
  input  logic [3:0]                       stat_init_done,
  input  logic [3:0]                       stat_meta_refused,
  input  logic [3:0]                       stat_poison_stored
);

  localparam int CREDITS = 2;

  // resets
  logic [3:0] bank_rst_n;
  logic [3:0] side_rst_n;
  logic       core_rst_n;
  logic       fabric_rst_n;

  mie_top_reset u_reset (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .pc_rst_n     (pc_rst_n),
    .bank_rst_n   (bank_rst_n),
    .side_rst_n   (side_rst_n),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n)
  );

  // crossbar wires
  logic [3:0][3:0]                 xbar_req_valid;
  logic [3:0][PAGE_W-1:0]          xbar_req_page;
  logic [3:0][ENTRY_W-1:0]         xbar_req_entry;
  logic [3:0][3:0]                 bank_in_valid;

  logic [3:0][3:0]                 bank_rsp_valid;
  logic [3:0]                      bank_rsp_end;
  logic [3:0][PAGE_W-1:0]          bank_rsp_page;
  logic [3:0][CTR_CODE_W-1:0]      bank_rsp_code;
  logic [3:0][3:0][ENTRY_W-1:0]    bank_rsp_entry;
  logic [3:0]                      bank_rsp_refused;
  logic [3:0][3:0][1:0]            relay_in_valid;
  logic [3:0][3:0][1:0][ENTRY_W-1:0] relay_in_entry;
  logic [3:0][3:0][1:0]            relay_out_valid;
  logic [3:0][3:0]                 relay_out_end;
  logic [3:0][3:0][PAGE_W-1:0]     relay_out_page;
  logic [3:0][3:0][CTR_CODE_W-1:0] relay_out_code;
  logic [3:0][3:0][1:0][ENTRY_W-1:0] relay_out_entry;
  logic [3:0][3:0]                 relay_out_refused;
  logic [3:0][3:0]                 port_rsp_valid;
  logic [3:0][3:0]                 port_rsp_end;
  logic [3:0][3:0][PAGE_W-1:0]     port_rsp_page;
  logic [3:0][3:0][CTR_CODE_W-1:0] port_rsp_code;
  logic [3:0][3:0][ENTRY_W-1:0]    port_rsp_entry;
  logic [3:0][3:0]                 port_rsp_refused;

  logic [3:0]                      op_valid;
  logic [1:0]                      op_kind;
  logic [PAGE_W-1:0]               op_page;
  logic [CTR_W-1:0]                op_count;
  logic [3:0]                      op_read_valid;
  logic [3:0][CTR_CODE_W-1:0]      op_read_code;
  logic [3:0]                      op_end_valid;
  logic [3:0]                      walk_done;
  logic                            walk_done_all;
  logic [3:0]                      walk_done_side;
  logic [3:0]                      bank_busy;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n)
      walk_done_all <= 1'b0;
    else
      walk_done_all <= &walk_done;
  end

  // copy the walk flag beside each partition
  // Its port and its rebase ready see the flag a cycle later, which only holds
  // the partition a cycle longer after a reset.
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (!side_rst_n[k])
        walk_done_side[k] <= 1'b0;
      else
        walk_done_side[k] <= walk_done_all;
    end
  end

  // transpose between bank-major and partition-major order
  // The replies of each half of the die pass the reply registers that ports 1
  // and 2 hold, for partitions 0 and 1 and for partitions 2 and 3.
  localparam int RELAY_PORT [2] = '{1, 2};

  always_comb begin
    relay_in_valid = '0;
    relay_in_entry = '0;
    for (int b = 0; b < 4; b++) begin
      for (int side = 0; side < 2; side++) begin
        for (int j = 0; j < 2; j++) begin
          relay_in_valid[RELAY_PORT[side]][b][j] = bank_rsp_valid[b][2 * side + j];
          relay_in_entry[RELAY_PORT[side]][b][j] = bank_rsp_entry[b][2 * side + j];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        bank_in_valid[b][k] = xbar_req_valid[k][b];
        port_rsp_valid[k][b] = relay_out_valid[RELAY_PORT[k / 2]][b][k % 2];
        port_rsp_end[k][b] = relay_out_end[RELAY_PORT[k / 2]][b];
        port_rsp_page[k][b] = relay_out_page[RELAY_PORT[k / 2]][b];
        port_rsp_code[k][b] = relay_out_code[RELAY_PORT[k / 2]][b];
        port_rsp_entry[k][b] = relay_out_entry[RELAY_PORT[k / 2]][b][k % 2];
        port_rsp_refused[k][b] = relay_out_refused[RELAY_PORT[k / 2]][b];
      end
    end
  end

  // crossbar stages above the partitions
  for (genvar k = 0; k < 4; k++) begin : g_port
    mie_top_port #(
      .CREDITS (CREDITS),
      .RELAY   (k == 1 || k == 2)
    ) u_port (
      .clk_core           (clk_core),
      .rst_n              (side_rst_n[k]),
      .walk_done          (walk_done_side[k]),
      .ctr_req_valid      (ctr_req_valid[k]),
      .ctr_req_ready      (ctr_req_ready[k]),
      .ctr_req_page       (ctr_req_page[k]),
      .ctr_req_entry      (ctr_req_entry[k]),
      .bank_req_valid     (xbar_req_valid[k]),
      .bank_req_page      (xbar_req_page[k]),
      .bank_req_entry     (xbar_req_entry[k]),
      .bank_rsp_valid     (port_rsp_valid[k]),
      .bank_rsp_end       (port_rsp_end[k]),
      .bank_rsp_page      (port_rsp_page[k]),
      .bank_rsp_code      (port_rsp_code[k]),
      .bank_rsp_entry     (port_rsp_entry[k]),
      .bank_rsp_refused   (port_rsp_refused[k]),
      .relay_in_valid     (relay_in_valid[k]),
      .relay_in_end       (bank_rsp_end),
      .relay_in_page      (bank_rsp_page),
      .relay_in_code      (bank_rsp_code),
      .relay_in_entry     (relay_in_entry[k]),
      .relay_in_refused   (bank_rsp_refused),
      .relay_out_valid    (relay_out_valid[k]),
      .relay_out_end      (relay_out_end[k]),
      .relay_out_page     (relay_out_page[k]),
      .relay_out_code     (relay_out_code[k]),
      .relay_out_entry    (relay_out_entry[k]),
      .relay_out_refused  (relay_out_refused[k]),
      .ctr_rsp_valid      (ctr_rsp_valid[k]),
      .ctr_rsp_page       (ctr_rsp_page[k]),
      .ctr_rsp_entry      (ctr_rsp_entry[k]),
      .ctr_rsp_count      (ctr_rsp_count[k]),
      .rebase_end_valid   (rebase_end_valid[k]),
      .rebase_end_page    (rebase_end_page[k]),
      .rebase_end_count   (rebase_end_count[k]),
      .rebase_end_refused (rebase_end_refused[k])
    );
  end

  // counter banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    mie_top_bank #(
      .QUEUE_DEPTH (CREDITS)
    ) u_bank (
      .clk_core       (clk_core),
      .rst_n          (bank_rst_n[b]),
      .req_valid      (bank_in_valid[b]),
      .req_page       (xbar_req_page),
      .req_entry      (xbar_req_entry),
      .rsp_valid      (bank_rsp_valid[b]),
      .rsp_end        (bank_rsp_end[b]),
      .rsp_page       (bank_rsp_page[b]),
      .rsp_code       (bank_rsp_code[b]),
      .rsp_entry      (bank_rsp_entry[b]),
      .rsp_refused    (bank_rsp_refused[b]),
      .op_valid       (op_valid[b]),
      .op_kind        (op_kind),
      .op_page        (op_page),
      .op_count       (op_count),
      .op_read_valid  (op_read_valid[b]),
      .op_read_code   (op_read_code[b]),
      .op_end_valid   (op_end_valid[b]),
      .meta_req_valid (meta_req_valid[b]),
      .meta_req_ready (meta_req_ready[b]),
      .meta_req_write (meta_req_write[b]),
      .meta_req_index (meta_req_index[b]),
      .meta_req_data  (meta_req_data[b]),
      .meta_rsp_valid (meta_rsp_valid[b]),
      .meta_rsp_data  (meta_rsp_data[b]),
      .walk_done      (walk_done[b]),
      .busy           (bank_busy[b])
    );
  end

  // rebase control
  logic              refused_pulse;
  logic [PAGE_W-1:0] refused_page;
  logic              completed_pulse;
  logic              rebase_busy;

  mie_top_rebase u_rebase (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .side_rst_n      (side_rst_n),
    .side_walk_done  (walk_done_side),
    .req_valid       (rebase_req_valid),
    .req_ready       (rebase_req_ready),
    .req_page        (rebase_req_page),
    .cmd_valid       (rebase_cmd_valid),
    .cmd_page        (rebase_cmd_page),
    .cmd_old         (rebase_cmd_old),
    .cmd_new         (rebase_cmd_new),
    .done            (rebase_done),
    .op_valid        (op_valid),
    .op_kind         (op_kind),
    .op_page         (op_page),
    .op_count        (op_count),
    .op_read_valid   (op_read_valid),
    .op_read_code    (op_read_code),
    .op_end_valid    (op_end_valid),
    .end_valid       (rebase_end_valid),
    .end_page        (rebase_end_page),
    .refused_pulse   (refused_pulse),
    .refused_page    (refused_page),
    .completed_pulse (completed_pulse),
    .busy            (rebase_busy)
  );

  // register crossing between the fabric and core clocks
  logic              xfer_req;
  logic              xfer_write;
  logic [3:0]        xfer_index;
  logic [31:0]       xfer_wdata;
  logic              xfer_ack;
  logic              xfer_error;
  logic [31:0]       xfer_rdata;
  logic              core_alive;
  logic [SLOT_W-1:0] stage_slot;
  logic [HPOW_W-1:0] stage_hpow;
  logic [CKEY_W-1:0] stage_cipher;

  mie_top_ahb u_ahb (
    .clk_fabric    (clk_fabric),
    .rst_n         (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .xfer_req      (xfer_req),
    .xfer_write    (xfer_write),
    .xfer_index    (xfer_index),
    .xfer_wdata    (xfer_wdata),
    .xfer_ack      (xfer_ack),
    .xfer_error    (xfer_error),
    .xfer_rdata    (xfer_rdata),
    .core_alive    (core_alive),
    .stage_slot    (stage_slot),
    .stage_hpow    (stage_hpow),
    .stage_cipher  (stage_cipher)
  );

  mie_top_regs u_regs (
    .clk_core           (clk_core),
    .rst_n              (core_rst_n),
    .side_rst_n         (side_rst_n),
    .xfer_req           (xfer_req),
    .xfer_write         (xfer_write),
    .xfer_index         (xfer_index),
    .xfer_wdata         (xfer_wdata),
    .xfer_ack           (xfer_ack),
    .xfer_error         (xfer_error),
    .xfer_rdata         (xfer_rdata),
    .core_alive         (core_alive),
    .stage_slot         (stage_slot),
    .stage_hpow         (stage_hpow),
    .stage_cipher       (stage_cipher),
    .key_valid          (key_valid),
    .key_ready          (key_ready),
    .key_slot           (key_slot),
    .key_hpow           (key_hpow),
    .key_cipher         (key_cipher),
    .cfg_enable         (cfg_enable),
    .cfg_meta_base      (cfg_meta_base),
    .cfg_init_start     (cfg_init_start),
    .stat_ready         (stat_ready),
    .stat_init_done     (stat_init_done),
    .stat_meta_refused  (stat_meta_refused),
    .stat_poison_stored (stat_poison_stored),
    .walk_done          (walk_done_all),
    .refused_pulse      (refused_pulse),
    .refused_page       (refused_page),
    .completed_pulse    (completed_pulse)
  );

  // Counter-hit latency check. Each lookup is timed from its accepted request
  // at the partition's pins to its reply there, counting both end cycles, which
  // is the number of clock edges from the partition's request register to its
  // input register. A lookup is a hit when its bank's sequencer stayed idle and
  // no rebase ran while it was outstanding. A hit is uncontended when its bank
  // saw lookups of its page alone and its partition had no other lookup
  // outstanding. An uncontended hit must take at most 7. Nothing is timed
  // before the first reset.
  localparam int HIT_LIMIT = 7;

  int unsigned now;
  int unsigned issued [4][32];
  logic [1:0]  issued_bank [4][32];
  bit          missed [4][32];
  bit          disturbed [4][32];
  bit          waiting [4][32];
  int          bank_outstanding [4];
  logic [PAGE_W-1:0] bank_page [4];
  bit          bank_mixed [4];
  int          port_outstanding [4];
  int unsigned cycles;

  bit          reset_seen;
  int          reset_cycles;

  initial begin
    reset_seen = 1'b0;
    reset_cycles = 0;
  end

  // Start once the reset has read low for four cycles in a row, since the reset
  // tree's plain flops can start at any value.
  always @(posedge clk_core) begin
    reset_cycles = core_rst_n ? 0 : reset_cycles + 1;
    if (!core_rst_n) begin
      if (reset_cycles >= 4)
        reset_seen = 1'b1;
      now = 0;
      for (int k = 0; k < 4; k++) begin
        bank_outstanding[k] = 0;
        bank_mixed[k] = 1'b0;
        port_outstanding[k] = 0;
        for (int e = 0; e < 32; e++)
          waiting[k][e] = 1'b0;
      end
    end else if (reset_seen) begin
      now = now + 1;

      // close the lookups answered in this cycle
      for (int k = 0; k < 4; k++) begin
        if (ctr_rsp_valid[k] && waiting[k][ctr_rsp_entry[k]]) begin
          cycles = now - issued[k][ctr_rsp_entry[k]] + 1;
          assert (missed[k][ctr_rsp_entry[k]] || disturbed[k][ctr_rsp_entry[k]] || cycles <= HIT_LIMIT)
            $display("CTR_LATENCY pc=%0d bank=%0d entry=%0d page=0x%06x cycles=%0d hit=%0d uncontended=%0d",
                     k, issued_bank[k][ctr_rsp_entry[k]], ctr_rsp_entry[k], ctr_rsp_page[k], cycles,
                     !missed[k][ctr_rsp_entry[k]], !missed[k][ctr_rsp_entry[k]] && !disturbed[k][ctr_rsp_entry[k]]);
          else
            $error("CTR_LATENCY pc=%0d bank=%0d entry=%0d page=0x%06x cycles=%0d hit=1 uncontended=1",
                   k, issued_bank[k][ctr_rsp_entry[k]], ctr_rsp_entry[k], ctr_rsp_page[k], cycles);
          waiting[k][ctr_rsp_entry[k]] = 1'b0;
          bank_outstanding[issued_bank[k][ctr_rsp_entry[k]]] -= 1;
          if (bank_outstanding[issued_bank[k][ctr_rsp_entry[k]]] == 0)
            bank_mixed[issued_bank[k][ctr_rsp_entry[k]]] = 1'b0;
          port_outstanding[k] -= 1;
        end
      end

      // open the lookups accepted in this cycle
      for (int k = 0; k < 4; k++) begin
        if (ctr_req_valid[k] && ctr_req_ready[k]) begin
          issued[k][ctr_req_entry[k]] = now;
          issued_bank[k][ctr_req_entry[k]] = ctr_req_page[k][1:0];
          missed[k][ctr_req_entry[k]] = 1'b0;
          disturbed[k][ctr_req_entry[k]] = 1'b0;
          waiting[k][ctr_req_entry[k]] = 1'b1;
          if (bank_outstanding[ctr_req_page[k][1:0]] == 0)
            bank_page[ctr_req_page[k][1:0]] = ctr_req_page[k];
          else if (bank_page[ctr_req_page[k][1:0]] != ctr_req_page[k])
            bank_mixed[ctr_req_page[k][1:0]] = 1'b1;
          bank_outstanding[ctr_req_page[k][1:0]] += 1;
          port_outstanding[k] += 1;
        end
      end

      // mark lookups that meet a miss, a rebase or other traffic
      for (int k = 0; k < 4; k++) begin
        for (int e = 0; e < 32; e++) begin
          if (waiting[k][e] && (bank_busy[issued_bank[k][e]] || rebase_busy))
            missed[k][e] = 1'b1;
          if (waiting[k][e] && (port_outstanding[k] > 1 || bank_mixed[issued_bank[k][e]]))
            disturbed[k][e] = 1'b1;
        end
      end
    end
  end

endmodule
