// Partition smoke bench
`timescale 1ns / 1ps

module tb_mie_pc;
  import mie_pkg::*;

  localparam int BASE_COUNT = 'h100;
  localparam int SLOT = 1;
  localparam int META_BASE = 64;
  localparam int CASES = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // drive the DUT a little after each rising edge
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  // run options
  int dram_latency = 24;
  int stall_percent = 0;
  int seed = 1;
  int errors = 0;

  // ports
  logic                    fe_req_valid = 0;
  logic                    fe_req_ready;
  logic                    fe_req_write = 0;
  logic                    fe_req_line = 0;
  logic [ADDR_W-1:0]       fe_req_addr = '0;
  logic [SLOT_W-1:0]       fe_req_slot = '0;
  logic [SECTOR_W-1:0]     fe_req_wdata = '0;
  logic [MASK_W-1:0]       fe_req_mask = '0;
  logic                    fe_rsp_valid;
  logic                    fe_rsp_ready = 1;
  logic [SECTOR_W-1:0]     fe_rsp_rdata;
  logic                    fe_rsp_poison;
  logic                    dram_req_valid;
  logic                    dram_req_ready = 1;
  logic                    dram_req_write;
  logic [ADDR_W-1:0]       dram_req_addr;
  logic [SECTOR_W-1:0]     dram_req_wdata;
  logic [SBAND_W-1:0]      dram_req_sband;
  logic                    dram_rsp_valid;
  logic                    dram_rsp_ready;
  logic [SECTOR_W-1:0]     dram_rsp_rdata;
  logic [SBAND_W-1:0]      dram_rsp_sband;
  logic                    ctr_req_valid;
  logic                    ctr_req_ready = 1;
  logic [PAGE_W-1:0]       ctr_req_page;
  logic [ENTRY_W-1:0]      ctr_req_entry;
  logic                    ctr_rsp_valid = 0;
  logic [PAGE_W-1:0]       ctr_rsp_page = '0;
  logic [ENTRY_W-1:0]      ctr_rsp_entry = '0;
  logic [CTR_W-1:0]        ctr_rsp_count = '0;
  logic                    meta_req_valid = 0;
  logic                    meta_req_ready;
  logic                    meta_req_write = 0;
  logic [META_INDEX_W-1:0] meta_req_index = '0;
  logic [CTR_CODE_W-1:0]   meta_req_data = '0;
  logic                    meta_rsp_valid;
  logic [CTR_CODE_W-1:0]   meta_rsp_data;
  logic                    rebase_req_valid;
  logic                    rebase_req_ready = 0;
  logic [PAGE_W-1:0]       rebase_req_page;
  logic                    rebase_cmd_valid = 0;
  logic [PAGE_W-1:0]       rebase_cmd_page = '0;
  logic [CTR_W-1:0]        rebase_cmd_old = '0;
  logic [CTR_W-1:0]        rebase_cmd_new = '0;
  logic                    rebase_done;
  logic                    rebase_end_valid = 0;
  logic [PAGE_W-1:0]       rebase_end_page = '0;
  logic [CTR_W-1:0]        rebase_end_count = '0;
  logic                    rebase_end_refused = 0;
  logic                    key_valid = 0;
  logic                    key_ready;
  logic [SLOT_W-1:0]       key_slot = '0;
  logic [HPOW_W-1:0]       key_hpow = '0;
  logic [CKEY_W-1:0]       key_cipher = '0;
  logic                    cfg_enable = 0;
  logic [PAGE_W-1:0]       cfg_meta_base = PAGE_W'(META_BASE);
  logic                    cfg_init_start = 0;
  logic                    stat_ready;
  logic                    stat_init_done;
  logic                    stat_meta_refused;
  logic                    stat_poison_stored;
  logic [PC_CHAINS-1:0]    scan_out;

  mie_pc dut (
    .clk_core           (clk),
    .rst_core_n         (rst_n),
    .pc_id              (2'd2),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out),
    .fe_req_valid       (fe_req_valid),
    .fe_req_ready       (fe_req_ready),
    .fe_req_write       (fe_req_write),
    .fe_req_line        (fe_req_line),
    .fe_req_addr        (fe_req_addr),
    .fe_req_slot        (fe_req_slot),
    .fe_req_wdata       (fe_req_wdata),
    .fe_req_mask        (fe_req_mask),
    .fe_rsp_valid       (fe_rsp_valid),
    .fe_rsp_ready       (fe_rsp_ready),
    .fe_rsp_rdata       (fe_rsp_rdata),
    .fe_rsp_poison      (fe_rsp_poison),
    .dram_req_valid     (dram_req_valid),
    .dram_req_ready     (dram_req_ready),
    .dram_req_write     (dram_req_write),
    .dram_req_addr      (dram_req_addr),
    .dram_req_wdata     (dram_req_wdata),
    .dram_req_sband     (dram_req_sband),
    .dram_rsp_valid     (dram_rsp_valid),
    .dram_rsp_ready     (dram_rsp_ready),
    .dram_rsp_rdata     (dram_rsp_rdata),
    .dram_rsp_sband     (dram_rsp_sband),
    .ctr_req_valid      (ctr_req_valid),
    .ctr_req_ready      (ctr_req_ready),
    .ctr_req_page       (ctr_req_page),
    .ctr_req_entry      (ctr_req_entry),
    .ctr_rsp_valid      (ctr_rsp_valid),
    .ctr_rsp_page       (ctr_rsp_page),
    .ctr_rsp_entry      (ctr_rsp_entry),
    .ctr_rsp_count      (ctr_rsp_count),
    .meta_req_valid     (meta_req_valid),
    .meta_req_ready     (meta_req_ready),
    .meta_req_write     (meta_req_write),
    .meta_req_index     (meta_req_index),
    .meta_req_data      (meta_req_data),
    .meta_rsp_valid     (meta_rsp_valid),
    .meta_rsp_data      (meta_rsp_data),
    .rebase_req_valid   (rebase_req_valid),
    .rebase_req_ready   (rebase_req_ready),
    .rebase_req_page    (rebase_req_page),
    .rebase_cmd_valid   (rebase_cmd_valid),
    .rebase_cmd_page    (rebase_cmd_page),
    .rebase_cmd_old     (rebase_cmd_old),
    .rebase_cmd_new     (rebase_cmd_new),
    .rebase_done        (rebase_done),
    .rebase_end_valid   (rebase_end_valid),
    .rebase_end_page    (rebase_end_page),
    .rebase_end_count   (rebase_end_count),
    .rebase_end_refused (rebase_end_refused),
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
    .stat_poison_stored (stat_poison_stored)
  );

  // sample the DUT between edges, so that every process acts on the values
  // that the next rising edge will see
  logic s_fe_req_ready;
  logic s_fe_rsp;
  logic [SECTOR_W-1:0] s_fe_rsp_rdata;
  logic s_fe_rsp_poison;
  logic s_dram_req;
  logic s_dram_req_write;
  logic [ADDR_W-1:0] s_dram_req_addr;
  logic [SECTOR_W-1:0] s_dram_req_wdata;
  logic [SBAND_W-1:0] s_dram_req_sband;
  logic s_dram_rsp;
  logic s_ctr_req;
  logic [PAGE_W-1:0] s_ctr_req_page;
  logic [ENTRY_W-1:0] s_ctr_req_entry;
  logic s_meta_req_ready;
  logic s_meta_rsp_valid;
  logic [CTR_CODE_W-1:0] s_meta_rsp_data;
  logic s_rebase_req_valid;
  logic [PAGE_W-1:0] s_rebase_req_page;
  logic s_rebase_done;
  logic s_key_ready;
  logic s_stat_ready;
  logic s_stat_init_done;
  logic s_stat_meta_refused;
  logic s_stat_poison_stored;

  always @(negedge clk) begin
    s_fe_req_ready = fe_req_ready;
    s_fe_rsp = fe_rsp_valid && fe_rsp_ready;
    s_fe_rsp_rdata = fe_rsp_rdata;
    s_fe_rsp_poison = fe_rsp_poison;
    s_dram_req = dram_req_valid && dram_req_ready;
    s_dram_req_write = dram_req_write;
    s_dram_req_addr = dram_req_addr;
    s_dram_req_wdata = dram_req_wdata;
    s_dram_req_sband = dram_req_sband;
    s_dram_rsp = dram_rsp_valid && dram_rsp_ready;
    s_ctr_req = ctr_req_valid && ctr_req_ready;
    s_ctr_req_page = ctr_req_page;
    s_ctr_req_entry = ctr_req_entry;
    s_meta_req_ready = meta_req_ready;
    s_meta_rsp_valid = meta_rsp_valid;
    s_meta_rsp_data = meta_rsp_data;
    s_rebase_req_valid = rebase_req_valid;
    s_rebase_req_page = rebase_req_page;
    s_rebase_done = rebase_done;
    s_key_ready = key_ready;
    s_stat_ready = stat_ready;
    s_stat_init_done = stat_init_done;
    s_stat_meta_refused = stat_meta_refused;
    s_stat_poison_stored = stat_poison_stored;
  end

  // vectors from the reference model
  logic [255:0] vectors [0:2 + 6 * CASES - 1];

  function automatic logic [LINE_W-1:0] case_line(input int index);
    return vectors[2 + 6 * index][LINE_W-1:0];
  endfunction

  function automatic logic [SECTOR_W-1:0] case_data(input int index, input int sector);
    return vectors[2 + 6 * index + 2 + sector];
  endfunction

  function automatic logic [SBAND_W-1:0] case_band(input int index, input int sector);
    return vectors[2 + 6 * index + 4 + sector][SBAND_W-1:0];
  endfunction

  // DRAM model: sector store and in-order returns
  typedef struct {
    logic [SECTOR_W-1:0] data;
    logic [SBAND_W-1:0]  sband;
    int                  due;
  } dram_return_t;

  logic [SECTOR_W-1:0] dram_data [int];
  logic [SBAND_W-1:0]  dram_sband [int];
  dram_return_t        dram_returns [$];
  int                  dram_writes = 0;
  int                  dram_reads = 0;
  int                  walk_writes = 0;

  always @(posedge clk) begin
    #0.1;
    if (s_dram_req) begin
      if (s_dram_req_write) begin
        dram_data[int'(s_dram_req_addr)] = s_dram_req_wdata;
        dram_sband[int'(s_dram_req_addr)] = s_dram_req_sband;
        dram_writes++;
        if (int'(s_dram_req_addr) >= META_BASE * 32 && s_dram_req_wdata == '0) begin
          walk_writes++;
        end
      end else begin
        dram_return_t item;
        item.data = dram_data.exists(int'(s_dram_req_addr)) ? dram_data[int'(s_dram_req_addr)] : {8{32'hDEAD_BEEF}};
        item.sband = dram_sband.exists(int'(s_dram_req_addr)) ? dram_sband[int'(s_dram_req_addr)] : 32'hDEAD_BEEF;
        item.due = cycle + dram_latency;
        dram_returns.push_back(item);
        dram_reads++;
      end
    end
    if (s_dram_rsp) begin
      void'(dram_returns.pop_front());
    end
    dram_req_ready <= ($urandom % 100) >= stall_percent;
  end

  always_comb begin
    dram_rsp_valid = dram_returns.size() != 0 && dram_returns[0].due <= cycle;
    dram_rsp_rdata = dram_returns.size() != 0 ? dram_returns[0].data : '0;
    dram_rsp_sband = dram_returns.size() != 0 ? dram_returns[0].sband : '0;
  end

  // top side: counter lookups
  typedef struct {
    logic [PAGE_W-1:0]  page;
    logic [ENTRY_W-1:0] entry;
    int                 due;
  } lookup_t;

  int unsigned counters [int];
  lookup_t     lookups [$];
  int          reply_delay = 6;
  int          lookup_count = 0;

  function automatic int unsigned counter_of(input int page);
    return counters.exists(page) ? counters[page] : BASE_COUNT;
  endfunction

  always @(posedge clk) begin
    #0.1;
    ctr_rsp_valid <= 1'b0;
    if (s_ctr_req) begin
      lookup_t item;
      item.page = s_ctr_req_page;
      item.entry = s_ctr_req_entry;
      item.due = cycle + reply_delay;
      lookups.push_back(item);
      lookup_count++;
    end
    if (lookups.size() != 0 && lookups[0].due <= cycle) begin
      ctr_rsp_valid <= 1'b1;
      ctr_rsp_page <= lookups[0].page;
      ctr_rsp_entry <= lookups[0].entry;
      ctr_rsp_count <= counter_of(int'(lookups[0].page));
      void'(lookups.pop_front());
    end
  end

  // top side: rebase control
  int rebases = 0;
  int refusals = 0;
  int rebase_requests = 0;
  bit rebase_busy = 0;

  task automatic serve_rebase(input int page);
    int unsigned old_count;
    rebase_busy = 1;
    old_count = counter_of(page);
    if (old_count >= 32'hFFFF_FFF0) begin
      $display("[%0d] rebase of page %0h refused at %0h", cycle, page, old_count);
      rebase_end_valid <= 1'b1;
      rebase_end_page <= PAGE_W'(page);
      rebase_end_count <= old_count;
      rebase_end_refused <= 1'b1;
      tick();
      rebase_end_valid <= 1'b0;
      refusals++;
    end else begin
      $display("[%0d] rebase of page %0h from %0h", cycle, page, old_count);
      rebase_cmd_valid <= 1'b1;
      rebase_cmd_page <= PAGE_W'(page);
      rebase_cmd_old <= old_count;
      rebase_cmd_new <= old_count + 16;
      tick();
      rebase_cmd_valid <= 1'b0;
      while (!s_rebase_done) tick();
      counters[page] = old_count + 16;
      repeat (2) tick();
      rebase_end_valid <= 1'b1;
      rebase_end_page <= PAGE_W'(page);
      rebase_end_count <= old_count + 16;
      rebase_end_refused <= 1'b0;
      tick();
      rebase_end_valid <= 1'b0;
      rebases++;
    end
    rebase_busy = 0;
  endtask

  initial begin
    forever begin
      tick();
      if (s_rebase_req_valid && !rebase_busy) begin
        int page;
        page = int'(s_rebase_req_page);
        rebase_req_ready <= 1'b1;
        tick();
        rebase_req_ready <= 1'b0;
        rebase_requests++;
        repeat (3) tick();
        serve_rebase(page);
      end
    end
  end

  // accepted transfers, for the rate phase
  int accepted = 0;
  int accept_cycle [int];

  always @(posedge clk) begin
    if (fe_req_valid && s_fe_req_ready) begin
      accept_cycle[accepted] = cycle;
      accepted++;
    end
  end

  task automatic rate_start();
    accepted = 0;
    accept_cycle.delete();
  endtask

  // report the second half of the stream, after the tracker has filled and
  // the first returns have come back, leaving out its last eighth
  task automatic rate_report(input string what);
    int first;
    int last;
    real per_sector;
    first = accepted / 2;
    last = accepted - accepted / 8;
    per_sector = real'(accept_cycle[last] - accept_cycle[first]) / real'(last - first);
    $display("[%0d] rate %s: transfers %0d to %0d in %0d cycles, %0.3f cycles a sector", cycle, what, first, last,
             accept_cycle[last] - accept_cycle[first], per_sector);
  endtask

  // status pulses
  int meta_refused = 0;
  int poison_stored = 0;

  always @(posedge clk) begin
    if (s_stat_meta_refused) meta_refused++;
    if (s_stat_poison_stored) poison_stored++;
  end

  // returns against the expected queue
  typedef struct {
    logic [SECTOR_W-1:0] data;
    logic                poison;
    string               what;
  } expect_t;

  expect_t expected [$];
  int      returns = 0;

  always @(posedge clk) begin
    #0.1;
    if (s_fe_rsp) begin
      if (expected.size() == 0) begin
        $error("[%0d] unexpected return", cycle);
        errors++;
      end else begin
        expect_t want;
        want = expected.pop_front();
        if (s_fe_rsp_poison !== want.poison || (!want.poison && s_fe_rsp_rdata !== want.data)
            || (want.poison && s_fe_rsp_rdata !== '0)) begin
          $error("[%0d] %s: got poison %0b data %h, expected poison %0b data %h",
                 cycle, want.what, s_fe_rsp_poison, s_fe_rsp_rdata, want.poison, want.data);
          errors++;
        end
      end
      returns++;
    end
    fe_rsp_ready <= ($urandom % 100) >= stall_percent;
  end

  // front-end transfers
  task automatic send(input logic write, input logic line_flag, input logic [ADDR_W-1:0] addr,
                      input logic [SLOT_W-1:0] slot, input logic [SECTOR_W-1:0] data,
                      input logic [MASK_W-1:0] mask);
    fe_req_valid <= 1'b1;
    fe_req_write <= write;
    fe_req_line <= line_flag;
    fe_req_addr <= addr;
    fe_req_slot <= slot;
    fe_req_wdata <= data;
    fe_req_mask <= mask;
    tick();
    while (!s_fe_req_ready) tick();
    fe_req_valid <= 1'b0;
  endtask

  task automatic write_line(input logic [LINE_W-1:0] line, input logic [SLOT_W-1:0] slot,
                            input logic [SECTOR_W-1:0] data0, input logic [SECTOR_W-1:0] data1);
    send(1'b1, 1'b1, {line, 1'b0}, slot, data0, '1);
    send(1'b1, 1'b1, {line, 1'b1}, slot, data1, '1);
  endtask

  task automatic read_line(input logic [LINE_W-1:0] line, input logic [SLOT_W-1:0] slot,
                           input logic [SECTOR_W-1:0] data0, input logic [SECTOR_W-1:0] data1,
                           input logic poison, input string what);
    expected.push_back('{data0, poison, what});
    expected.push_back('{data1, poison, what});
    send(1'b0, 1'b1, {line, 1'b0}, slot, '0, '0);
    send(1'b0, 1'b1, {line, 1'b1}, slot, '0, '0);
  endtask

  task automatic read_sector(input logic [ADDR_W-1:0] addr, input logic [SLOT_W-1:0] slot,
                             input logic [SECTOR_W-1:0] data, input logic poison, input string what);
    expected.push_back('{data, poison, what});
    send(1'b0, 1'b0, addr, slot, '0, '0);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || dram_returns.size() != 0 || !dut.u_tracker.idle) && waited < limit) begin
      tick();
      waited++;
    end
    repeat (40) tick();
    if (expected.size() != 0) begin
      $error("[%0d] %0d returns missing", cycle, expected.size());
      errors++;
      expected.delete();
    end
  endtask

  function automatic logic [SECTOR_W-1:0] pattern(input int line, input int sector, input int round);
    logic [SECTOR_W-1:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = 32'(line * 32'h9E37_79B1) ^ 32'(sector << 28) ^ 32'(word * 32'h0100_0193) ^ 32'(round);
    end
    return value;
  endfunction

  function automatic logic [SECTOR_W-1:0] merge(input logic [SECTOR_W-1:0] old_data,
                                                input logic [SECTOR_W-1:0] new_data,
                                                input logic [MASK_W-1:0] mask);
    logic [SECTOR_W-1:0] value;
    for (int k = 0; k < MASK_W; k++) begin
      value[8 * k +: 8] = mask[k] ? new_data[8 * k +: 8] : old_data[8 * k +: 8];
    end
    return value;
  endfunction

  task automatic check_band(input int index);
    int addr;
    addr = int'({case_line(index), 1'b0});
    for (int sector = 0; sector < 2; sector++) begin
      if (!dram_sband.exists(addr + sector) || dram_sband[addr + sector] !== case_band(index, sector)) begin
        $error("[%0d] case %0d sector %0d: stored side-band %h, reference model %h", cycle, index, sector,
               dram_sband.exists(addr + sector) ? dram_sband[addr + sector] : 32'hX, case_band(index, sector));
        errors++;
      end
    end
    $display("[%0d] case %0d: side-band checked against the reference model", cycle, index);
  endtask

  // watchdog
  initial begin
    #400000;
    $error("watchdog: the run did not finish");
    $display("PC SMOKE FAIL");
    $finish;
  end

  // test sequence
  initial begin
    string path;
    logic [SECTOR_W-1:0] data0;
    logic [SECTOR_W-1:0] data1;
    void'($value$plusargs("latency=%d", dram_latency));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("vectors=%s", path)) path = "build/pc_rtl/pc_vectors.hex";
    void'($urandom(seed));
    $readmemh(path, vectors);
    $display("smoke bench: DRAM latency %0d, stall %0d%%, seed %0d", dram_latency, stall_percent, seed);

    // reset for the specified 8 cycles, then the tag clear
    repeat (8) tick();
    rst_n <= 1'b1;
    while (!s_stat_ready) tick();
    $display("[%0d] tag-clear walk done", cycle);
    if (s_fe_req_ready) begin
      $error("front end ready before the initialization walk");
      errors++;
    end

    // initialization walk
    cfg_init_start <= 1'b1;
    tick();
    cfg_init_start <= 1'b0;
    while (!s_stat_init_done) tick();
    // The last writes may still wait in the DRAM request queue.
    for (int settle = 0; settle < 64 && walk_writes < META_BASE + META_BASE / 4; settle++) tick();
    repeat (10) tick();
    if (walk_writes != META_BASE + META_BASE / 4) begin
      $error("initialization walk wrote %0d sectors, expected %0d", walk_writes, META_BASE + META_BASE / 4);
      errors++;
    end
    $display("[%0d] initialization walk done, %0d sectors", cycle, walk_writes);
    cfg_enable <= 1'b1;

    // key load
    key_valid <= 1'b1;
    key_slot <= SLOT_W'(SLOT);
    key_hpow <= vectors[0];
    key_cipher <= vectors[1][CKEY_W-1:0];
    tick();
    while (!s_key_ready) tick();
    key_valid <= 1'b0;
    $display("[%0d] key of slot %0d loaded", cycle, SLOT);

    // full-line write with a MAC from the reference model, then read back
    write_line(case_line(0), SLOT_W'(SLOT), case_data(0, 0), case_data(0, 1));
    read_line(case_line(0), SLOT_W'(SLOT), case_data(0, 0), case_data(0, 1), 1'b0, "read after full-line write");
    drain(2000);
    check_band(0);
    if (lookup_count == 0) begin
      $error("no counter lookup for a new page");
      errors++;
    end
    $display("[%0d] full-line write and read back: %0d errors so far, %0d counter lookups", cycle, errors, lookup_count);

    // single-sector masked write and a masked line write: read-modify-writes
    begin
      logic [SECTOR_W-1:0] new0;
      logic [SECTOR_W-1:0] new1;
      logic [SECTOR_W-1:0] now0;
      logic [SECTOR_W-1:0] now1;
      new1 = pattern(1, 1, 77);
      send(1'b1, 1'b0, {case_line(0), 1'b1}, SLOT_W'(SLOT), new1, 32'h0000_FF0F);
      now0 = case_data(0, 0);
      now1 = merge(case_data(0, 1), new1, 32'h0000_FF0F);
      read_line(case_line(0), SLOT_W'(SLOT), now0, now1, 1'b0, "read after single-sector write");
      new0 = pattern(1, 0, 78);
      new1 = pattern(1, 1, 78);
      send(1'b1, 1'b1, {case_line(0), 1'b0}, SLOT_W'(SLOT), new0, 32'hF0F0_0001);
      send(1'b1, 1'b1, {case_line(0), 1'b1}, SLOT_W'(SLOT), new1, 32'hFFFF_FFFE);
      now0 = merge(now0, new0, 32'hF0F0_0001);
      now1 = merge(now1, new1, 32'hFFFF_FFFE);
      read_sector({case_line(0), 1'b1}, SLOT_W'(SLOT), now1, 1'b0, "sector 1 after masked line write");
      read_sector({case_line(0), 1'b0}, SLOT_W'(SLOT), now0, 1'b0, "sector 0 after masked line write");
      drain(4000);
      $display("[%0d] read-modify-writes: %0d errors so far", cycle, errors);
    end

    // back-to-back line writes and reads within one page and across two
    for (int line = 'h200; line < 'h218; line++) begin
      data0 = pattern(line, 0, 5);
      data1 = pattern(line, 1, 5);
      write_line(LINE_W'(line), SLOT_W'(SLOT), data0, data1);
    end
    for (int line = 'h200; line < 'h218; line++) begin
      data0 = pattern(line, 0, 5);
      data1 = pattern(line, 1, 5);
      read_line(LINE_W'(line), SLOT_W'(SLOT), data0, data1, 1'b0, "stream read");
    end
    drain(8000);
    $display("[%0d] back-to-back stream: %0d errors so far", cycle, errors);

    // the same line written and read in consecutive commands
    for (int round = 0; round < 4; round++) begin
      data0 = pattern('h300, 0, round);
      data1 = pattern('h300, 1, round);
      write_line(LINE_W'('h300), SLOT_W'(SLOT), data0, data1);
      read_line(LINE_W'('h300), SLOT_W'(SLOT), data0, data1, 1'b0, "same-line read");
    end
    drain(4000);
    $display("[%0d] same-line ordering: %0d errors so far", cycle, errors);

    // a line of page 0x23 written once, then a line of it past delta 15
    data0 = pattern('h230, 0, 9);
    data1 = pattern('h230, 1, 9);
    write_line(LINE_W'('h230), SLOT_W'(SLOT), data0, data1);
    for (int round = 0; round < 15; round++) begin
      data0 = pattern('h233, 0, round);
      data1 = pattern('h233, 1, round);
      write_line(case_line(2), SLOT_W'(SLOT), data0, data1);
    end
    write_line(case_line(2), SLOT_W'(SLOT), case_data(2, 0), case_data(2, 1));
    read_line(case_line(2), SLOT_W'(SLOT), case_data(2, 0), case_data(2, 1), 1'b0, "read after rebase");
    data0 = pattern('h230, 0, 9);
    data1 = pattern('h230, 1, 9);
    read_line(LINE_W'('h230), SLOT_W'(SLOT), data0, data1, 1'b0, "re-signed line");
    drain(20000);
    check_band(2);
    if (rebases != 1) begin
      $error("expected one rebase, saw %0d", rebases);
      errors++;
    end
    $display("[%0d] delta overflow and rebase: %0d errors so far", cycle, errors);

    // poison: unloaded slot, metadata region, dropped write there
    write_line(case_line(1), SLOT_W'(SLOT), case_data(1, 0), case_data(1, 1));
    read_line(case_line(1), SLOT_W'(5), '0, '0, 1'b1, "read on an unloaded slot");
    send(1'b1, 1'b0, {PAGE_W'(META_BASE + 1), 5'd0}, SLOT_W'(SLOT), '1, '1);
    read_sector({PAGE_W'(META_BASE + 1), 5'd0}, SLOT_W'(SLOT), '0, 1'b1, "read in the metadata region");
    drain(4000);
    check_band(1);
    if (meta_refused != 2) begin
      $error("stat_meta_refused pulsed %0d times, expected 2", meta_refused);
      errors++;
    end

    // a write on an unloaded slot is stored poisoned
    data0 = pattern('h310, 0, 1);
    data1 = pattern('h310, 1, 1);
    write_line(LINE_W'('h310), SLOT_W'(9), data0, data1);
    read_line(LINE_W'('h310), SLOT_W'(SLOT), '0, '0, 1'b1, "line stored on an unloaded slot");
    drain(4000);
    if (poison_stored != 1) begin
      $error("stat_poison_stored pulsed %0d times, expected 1", poison_stored);
      errors++;
    end

    // counter backing store
    meta_req_valid <= 1'b1;
    meta_req_write <= 1'b1;
    meta_req_index <= 20'd3;
    meta_req_data <= 39'h12_3456_789A;
    tick();
    while (!s_meta_req_ready) tick();
    meta_req_write <= 1'b0;
    tick();
    while (!s_meta_req_ready) tick();
    meta_req_valid <= 1'b0;
    while (!s_meta_rsp_valid) tick();
    if (s_meta_rsp_data !== 39'h12_3456_789A) begin
      $error("counter sector read back %h", s_meta_rsp_data);
      errors++;
    end
    if (!dram_data.exists(META_BASE * 32 + META_BASE + 3)) begin
      $error("counter sector not at its address");
      errors++;
    end

    // a rebase that another partition asked for, with reads and writes of its page in flight
    begin
      int errors_before;
      errors_before = errors;
      for (int line = 'h250; line < 'h258; line++) begin
        data0 = pattern(line, 0, 20);
        data1 = pattern(line, 1, 20);
        write_line(LINE_W'(line), SLOT_W'(SLOT), data0, data1);
      end
      drain(4000);
      fork
        begin
          for (int line = 'h250; line < 'h258; line++) begin
            data0 = pattern(line, 0, 20);
            data1 = pattern(line, 1, 20);
            read_line(LINE_W'(line), SLOT_W'(SLOT), data0, data1, 1'b0, "read across a commanded rebase");
            data0 = pattern(line, 0, 21);
            data1 = pattern(line, 1, 21);
            write_line(LINE_W'(line), SLOT_W'(SLOT), data0, data1);
          end
        end
        begin
          repeat (6) tick();
          serve_rebase('h25);
        end
      join
      for (int line = 'h250; line < 'h258; line++) begin
        data0 = pattern(line, 0, 21);
        data1 = pattern(line, 1, 21);
        read_line(LINE_W'(line), SLOT_W'(SLOT), data0, data1, 1'b0, "read after a commanded rebase");
      end
      drain(20000);
      $display("[%0d] rebase commanded by another partition: %0d new errors", cycle, errors - errors_before);
    end

    // the command arriving in each cycle of a stream of new requests to its page
    begin
      int errors_before;
      errors_before = errors;
      for (int offset = 0; offset < 12; offset++) begin
        int page;
        page = 'h28 + offset;
        fork
          begin
            for (int line = 0; line < 4; line++) begin
              data0 = pattern(page * 16 + line, 0, offset);
              data1 = pattern(page * 16 + line, 1, offset);
              write_line(LINE_W'(page * 16 + line), SLOT_W'(SLOT), data0, data1);
            end
          end
          begin
            repeat (offset) tick();
            serve_rebase(page);
          end
        join
        for (int line = 0; line < 4; line++) begin
          data0 = pattern(page * 16 + line, 0, offset);
          data1 = pattern(page * 16 + line, 1, offset);
          read_line(LINE_W'(page * 16 + line), SLOT_W'(SLOT), data0, data1, 1'b0, "read after a command in the stream");
          write_line(LINE_W'(page * 16 + line + 8), SLOT_W'(SLOT), data0, data1);
          read_line(LINE_W'(page * 16 + line + 8), SLOT_W'(SLOT), data0, data1, 1'b0, "new line after a command in the stream");
        end
        drain(20000);
      end
      $display("[%0d] command at each offset in a stream: %0d new errors", cycle, errors - errors_before);
    end

    // a counter reply still in flight when the command arrives
    begin
      int errors_before;
      errors_before = errors;
      reply_delay = 40;
      data0 = pattern('h260, 0, 30);
      data1 = pattern('h260, 1, 30);
      write_line(LINE_W'('h260), SLOT_W'(SLOT), data0, data1);
      repeat (12) tick();
      serve_rebase('h26);
      reply_delay = 6;
      read_line(LINE_W'('h260), SLOT_W'(SLOT), data0, data1, 1'b0, "write whose lookup met the command");
      drain(4000);
      if (!dram_sband.exists(int'({LINE_W'('h260), 1'b1}))) begin
        $error("line 0x260 never written");
        errors++;
      end
      $display("[%0d] counter reply in flight at the command: %0d new errors", cycle, errors - errors_before);
    end

    // a refused rebase: the parked write is stored poisoned, later lines stay normal
    begin
      int errors_before;
      int stored_before;
      errors_before = errors;
      stored_before = poison_stored;
      counters['h27] = 32'hFFFF_FFF8;
      for (int round = 0; round < 16; round++) begin
        data0 = pattern('h272, 0, round);
        data1 = pattern('h272, 1, round);
        write_line(LINE_W'('h272), SLOT_W'(SLOT), data0, data1);
      end
      read_line(LINE_W'('h272), SLOT_W'(SLOT), '0, '0, 1'b1, "line stored after a refused rebase");
      data0 = pattern('h273, 0, 1);
      data1 = pattern('h273, 1, 1);
      write_line(LINE_W'('h273), SLOT_W'(SLOT), data0, data1);
      read_line(LINE_W'('h273), SLOT_W'(SLOT), data0, data1, 1'b0, "other line of a refused page");
      drain(8000);
      if (refusals != 1 || poison_stored != stored_before + 1) begin
        $error("refused rebase: %0d refusals, %0d lines stored poisoned", refusals, poison_stored - stored_before);
        errors++;
      end
      $display("[%0d] refused rebase: %0d new errors", cycle, errors - errors_before);
    end

    // a key load of the slot in use, offered in mid-traffic
    begin
      int errors_before;
      int load_cycle;
      errors_before = errors;
      fork
        begin
          for (int line = 'h280; line < 'h290; line++) begin
            data0 = pattern(line, 0, 40);
            data1 = pattern(line, 1, 40);
            write_line(LINE_W'(line), SLOT_W'(SLOT), data0, data1);
            read_line(LINE_W'(line), SLOT_W'(SLOT), data0, data1, 1'b0, "read around a key load");
          end
        end
        begin
          repeat (10) tick();
          key_valid <= 1'b1;
          key_slot <= SLOT_W'(SLOT);
          key_hpow <= vectors[0];
          key_cipher <= vectors[1][CKEY_W-1:0];
          tick();
          while (!s_key_ready) tick();
          key_valid <= 1'b0;
          load_cycle = cycle;
        end
      join
      drain(8000);
      $display("[%0d] key load in mid-traffic taken at %0d: %0d new errors", cycle, load_cycle, errors - errors_before);
    end

    // sustained full-line writes, reads, and both mixed, within the cached pages
    for (int line = 'h300; line < 'h400; line++) begin
      data0 = pattern(line, 0, 10);
      data1 = pattern(line, 1, 10);
      write_line(LINE_W'(line), SLOT_W'(SLOT), data0, data1);
    end
    drain(8000);
    rate_start();
    for (int line = 'h300; line < 'h400; line++) begin
      data0 = pattern(line, 0, 11);
      data1 = pattern(line, 1, 11);
      write_line(LINE_W'(line), SLOT_W'(SLOT), data0, data1);
    end
    rate_report("full-line writes");
    drain(8000);
    rate_start();
    for (int line = 'h300; line < 'h400; line++) begin
      data0 = pattern(line, 0, 11);
      data1 = pattern(line, 1, 11);
      read_line(LINE_W'(line), SLOT_W'(SLOT), data0, data1, 1'b0, "rate read");
    end
    rate_report("line reads");
    drain(8000);
    rate_start();
    for (int line = 'h300; line < 'h400; line += 2) begin
      data0 = pattern(line, 0, 11);
      data1 = pattern(line, 1, 11);
      read_line(LINE_W'(line), SLOT_W'(SLOT), data0, data1, 1'b0, "rate mixed read");
      data0 = pattern(line + 1, 0, 12);
      data1 = pattern(line + 1, 1, 12);
      write_line(LINE_W'(line + 1), SLOT_W'(SLOT), data0, data1);
    end
    rate_report("reads and writes");
    drain(8000);
    $display("[%0d] rate phase: %0d errors so far", cycle, errors);

    repeat (50) tick();
    $display("summary: %0d returns, %0d DRAM reads, %0d DRAM writes, %0d lookups, %0d rebases",
             returns, dram_reads, dram_writes, lookup_count, rebases);
    if (errors == 0) begin
      $display("PC SMOKE PASS");
    end else begin
      $display("PC SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
