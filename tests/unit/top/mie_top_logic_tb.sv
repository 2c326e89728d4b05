// Directed smoke bench of the top units

`timescale 1ps/1ps

module mie_top_logic_tb;
  import mie_pkg::*;

  // clocks, asynchronous to each other
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  always #355 clk_core = !clk_core;

  initial begin
    #237;
    forever #714 clk_fabric = !clk_fabric;
  end

  // design ports
  logic [3:0]                   pc_rst_n;
  logic                         ahb_hsel = 1'b0;
  logic [11:0]                  ahb_haddr = '0;
  logic [1:0]                   ahb_htrans = 2'd0;
  logic                         ahb_hwrite = 1'b0;
  logic [2:0]                   ahb_hsize = 3'd2;
  logic [31:0]                  ahb_hwdata = '0;
  logic                         ahb_hready;
  logic                         ahb_hreadyout;
  logic                         ahb_hresp;
  logic [31:0]                  ahb_hrdata;
  logic [3:0]                   ctr_req_valid = '0;
  logic [3:0]                   ctr_req_ready;
  logic [3:0][PAGE_W-1:0]       ctr_req_page = '0;
  logic [3:0][ENTRY_W-1:0]      ctr_req_entry = '0;
  logic [3:0]                   ctr_rsp_valid;
  logic [3:0][PAGE_W-1:0]       ctr_rsp_page;
  logic [3:0][ENTRY_W-1:0]      ctr_rsp_entry;
  logic [3:0][CTR_W-1:0]        ctr_rsp_count;
  logic [3:0]                   meta_req_valid;
  logic [3:0]                   meta_req_ready = '0;
  logic [3:0]                   meta_req_write;
  logic [3:0][META_INDEX_W-1:0] meta_req_index;
  logic [3:0][CTR_CODE_W-1:0]   meta_req_data;
  logic [3:0]                   meta_rsp_valid = '0;
  logic [3:0][CTR_CODE_W-1:0]   meta_rsp_data = '0;
  logic [3:0]                   rebase_req_valid = '0;
  logic [3:0]                   rebase_req_ready;
  logic [3:0][PAGE_W-1:0]       rebase_req_page = '0;
  logic [3:0]                   rebase_cmd_valid;
  logic [3:0][PAGE_W-1:0]       rebase_cmd_page;
  logic [3:0][CTR_W-1:0]        rebase_cmd_old;
  logic [3:0][CTR_W-1:0]        rebase_cmd_new;
  logic [3:0]                   rebase_done = '0;
  logic [3:0]                   rebase_end_valid;
  logic [3:0][PAGE_W-1:0]       rebase_end_page;
  logic [3:0][CTR_W-1:0]        rebase_end_count;
  logic [3:0]                   rebase_end_refused;
  logic [3:0]                   key_valid;
  logic [3:0]                   key_ready = '0;
  logic [3:0][SLOT_W-1:0]       key_slot;
  logic [3:0][HPOW_W-1:0]       key_hpow;
  logic [3:0][CKEY_W-1:0]       key_cipher;
  logic [3:0]                   cfg_enable;
  logic [3:0][PAGE_W-1:0]       cfg_meta_base;
  logic [3:0]                   cfg_init_start;
  logic [3:0]                   stat_ready = 4'hF;
  logic [3:0]                   stat_init_done = 4'hF;
  logic [3:0]                   stat_meta_refused = '0;
  logic [3:0]                   stat_poison_stored = '0;

  assign ahb_hready = ahb_hreadyout;

  mie_top_logic dut (.*);

  // bookkeeping
  int errors = 0;
  int seed = 1;
  int cycle = 0;
  string test_name;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      $display("  ok   %s", what);
    end else begin
      $display("  FAIL %s (cycle %0d)", what, cycle);
      errors++;
    end
  endtask

  // reference check-bit encoder, written from the code's definition
  function automatic logic [38:0] encode(input logic [31:0] data);
    logic [6:0] check_bits;
    int position;
    check_bits = '0;
    position = 2;
    for (int j = 0; j < 32; j++) begin
      position++;
      while ((position & (position - 1)) == 0)
        position++;
      for (int i = 0; i < 6; i++) begin
        if (position[i])
          check_bits[i] ^= data[j];
      end
    end
    check_bits[6] = ^{data, check_bits[5:0]};
    return {check_bits, data};
  endfunction

  // backing store behind each bank
  logic [38:0] meta_mem [4][bit [19:0]];
  int          meta_reads [4];
  int          meta_writes [4];
  int          meta_latency = 12;
  bit          meta_rsp_pending [4];
  int          meta_rsp_delay [4];
  logic [38:0] meta_rsp_word [4];

  always @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      meta_rsp_valid[b] <= 1'b0;
      if (meta_rsp_pending[b]) begin
        if (meta_rsp_delay[b] == 0) begin
          meta_rsp_valid[b] <= 1'b1;
          meta_rsp_data[b] <= meta_rsp_word[b];
          meta_rsp_pending[b] = 1'b0;
        end else begin
          meta_rsp_delay[b]--;
        end
      end
      if (meta_req_valid[b] && meta_req_ready[b]) begin
        if (meta_req_write[b]) begin
          meta_mem[b][meta_req_index[b]] = meta_req_data[b];
          meta_writes[b]++;
        end else begin
          meta_rsp_word[b] = meta_mem[b].exists(meta_req_index[b]) ? meta_mem[b][meta_req_index[b]] : 39'd0;
          meta_rsp_delay[b] = meta_latency;
          meta_rsp_pending[b] = 1'b1;
          meta_reads[b]++;
        end
      end
      meta_req_ready[b] <= pc_rst_n[b] && ($urandom_range(3) != 0);
    end
  end

  // replies seen at each partition
  logic [CTR_W-1:0] reply_count [4][32];
  int               reply_cycle [4][32];
  bit               reply_seen [4][32];
  int               end_cycle [4];
  logic [CTR_W-1:0] end_count [4];
  logic [PAGE_W-1:0] end_page [4];
  bit               end_refused [4];
  int               end_seen [4];

  always @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (ctr_rsp_valid[k]) begin
        reply_count[k][ctr_rsp_entry[k]] = ctr_rsp_count[k];
        reply_cycle[k][ctr_rsp_entry[k]] = cycle;
        reply_seen[k][ctr_rsp_entry[k]] = 1'b1;
      end
      if (rebase_end_valid[k]) begin
        end_cycle[k] = cycle;
        end_count[k] = rebase_end_count[k];
        end_page[k] = rebase_end_page[k];
        end_refused[k] = rebase_end_refused[k];
        end_seen[k]++;
      end
    end
  end

  // partitions answer a rebase command after their own delays
  // One process drives every done bit, so that no two processes write bits of
  // one vector in the same step.
  int  done_delay [4] = '{5, 9, 14, 7};
  int  done_timer [4] = '{0, 0, 0, 0};
  int  cmd_seen = 0;
  int  cmd_cycle;
  logic [CTR_W-1:0] cmd_old_seen;
  logic [CTR_W-1:0] cmd_new_seen;

  always @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      rebase_done[k] <= done_timer[k] == 1;
      if (done_timer[k] > 0)
        done_timer[k]--;
    end
    if (rebase_cmd_valid != 4'h0) begin
      if (rebase_cmd_valid != 4'hF || rebase_cmd_page != {4{rebase_cmd_page[0]}} || rebase_cmd_old != {4{rebase_cmd_old[0]}}
          || rebase_cmd_new != {4{rebase_cmd_new[0]}}) begin
        $display("  FAIL the partitions' copies of the command differ");
        errors++;
      end
      cmd_seen++;
      cmd_cycle = cycle;
      cmd_old_seen = rebase_cmd_old[0];
      cmd_new_seen = rebase_cmd_new[0];
      for (int k = 0; k < 4; k++)
        done_timer[k] = done_delay[k];
    end
  end

  int accept_cycle [4];

  // drive one counter lookup from partition k
  // Every driver first aligns to a core edge, so that a call made at a fabric
  // edge falling on the same instant cannot race the design's sampling.
  task automatic lookup(input int k, input logic [PAGE_W-1:0] page, input logic [ENTRY_W-1:0] entry);
    @(posedge clk_core);
    reply_seen[k][entry] = 1'b0;
    ctr_req_valid[k] <= 1'b1;
    ctr_req_page[k] <= page;
    ctr_req_entry[k] <= entry;
    @(posedge clk_core);
    while (!ctr_req_ready[k])
      @(posedge clk_core);
    accept_cycle[k] = cycle;
    ctr_req_valid[k] <= 1'b0;
  endtask

  task automatic wait_reply(input int k, input logic [ENTRY_W-1:0] entry, input int limit);
    int waited = 0;
    while (!reply_seen[k][entry] && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  // one AHB-Lite transfer
  task automatic ahb(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                     output logic [31:0] rdata, output bit error);
    int waited = 0;
    @(negedge clk_fabric);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'd2;
    ahb_haddr <= addr;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    @(posedge clk_fabric);
    while (!ahb_hready)
      @(posedge clk_fabric);
    @(negedge clk_fabric);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
    ahb_hwdata <= wdata;
    @(posedge clk_fabric);
    while (!ahb_hready && waited < 20000) begin
      @(posedge clk_fabric);
      waited++;
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (waited >= 20000) begin
      $display("  FAIL AHB transfer to 0x%03x hung", addr);
      errors++;
    end
  endtask

  // a write and a read in back-to-back transfers, the read's address phase in
  // the write's data phase
  task automatic ahb_write_read(input logic [11:0] write_addr, input logic [31:0] wdata, input logic [11:0] read_addr,
                                output logic [31:0] rdata, output bit error);
    int waited = 0;
    @(negedge clk_fabric);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'd2;
    ahb_haddr <= write_addr;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    @(posedge clk_fabric);
    while (!ahb_hready)
      @(posedge clk_fabric);
    @(negedge clk_fabric);
    ahb_haddr <= read_addr;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= wdata;
    @(posedge clk_fabric);
    while (!ahb_hready)
      @(posedge clk_fabric);
    error = ahb_hresp;
    @(negedge clk_fabric);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
    @(posedge clk_fabric);
    while (!ahb_hready && waited < 20000) begin
      @(posedge clk_fabric);
      waited++;
    end
    rdata = ahb_hrdata;
    error = error || ahb_hresp;
    if (waited >= 20000) begin
      $display("  FAIL AHB transfer to 0x%03x hung", read_addr);
      errors++;
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    ahb(1'b1, addr, wdata, 3'd2, unused, error);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata, output bit error);
    ahb(1'b0, addr, 32'd0, 3'd2, rdata, error);
  endtask

  task automatic wait_ready;
    int waited = 0;
    while (!(&ctr_req_ready) && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    check(&ctr_req_ready, $sformatf("lookups ready %0d cycles after reset", waited));
  endtask

  // page of bank b, set s and tag t
  function automatic logic [PAGE_W-1:0] page_of_set(input int b, input int s, input int t);
    return PAGE_W'((t << 10) | (s << 2) | b);
  endfunction

  // test: register map and key load
  task automatic test_registers;
    logic [31:0] data;
    bit error;
    $display("registers and key load");
    ahb_read(12'h000, data, error);
    check(data == 32'h4D49_4501 && !error, $sformatf("ID reads 0x%08x", data));
    ahb_write(12'h00C, 32'h0012_3450, error);
    ahb_read(12'h00C, data, error);
    check(data == 32'h0012_3450 && !error, $sformatf("META_BASE reads 0x%08x", data));
    check(cfg_meta_base == {4{22'h12_3450}}, "cfg_meta_base of every partition follows META_BASE");
    ahb_write(12'h004, 32'h1, error);
    ahb_read(12'h004, data, error);
    check(data == 32'h1 && cfg_enable == 4'hF, "CTRL.ENABLE set and driven");
    fork
      ahb_write(12'h004, 32'h2, error);
      begin
        while (cfg_init_start == 4'h0)
          @(posedge clk_core);
        @(posedge clk_core);
        check(cfg_init_start == 4'h0 && cfg_enable == 4'h0, "CTRL.INIT gives a one-cycle pulse to every partition");
      end
    join
    ahb_write(12'h004, 32'h0, error);
    ahb_read(12'h080, data, error);
    check(error, "unmapped offset 0x080 gives ERROR");
    ahb(1'b0, 12'h000, 32'd0, 3'd1, data, error);
    check(error, "halfword read gives ERROR");
    ahb_read(12'h008, data, error);
    check(!error && data[0] && data[1] && !data[3], $sformatf("STATUS reads 0x%08x", data));

    // stage a slot and load it, with partitions taking it at different times
    ahb_write(12'h020, 32'd37, error);
    for (int i = 0; i < 8; i++)
      ahb_write(12'h040 + 12'(4 * i), 32'hA000_0000 + 32'(i), error);
    for (int i = 0; i < 4; i++)
      ahb_write(12'h060 + 12'(4 * i), 32'hC000_0000 + 32'(i), error);
    ahb_read(12'h044, data, error);
    check(data == 32'hA000_0001, "KEY_HPOW1 reads back");

    // read a fabric register in the transfer right behind its write
    ahb_write_read(12'h048, 32'h5A5A_0002, 12'h048, data, error);
    check(data == 32'h5A5A_0002 && !error, $sformatf("KEY_HPOW2 read right behind its write gives 0x%08x", data));
    ahb_write_read(12'h020, 32'hFFFF_FFE5, 12'h020, data, error);
    check(data == 32'h25 && !error, $sformatf("KEY_SLOT read right behind its write gives 0x%08x", data));
    ahb_write_read(12'h048, 32'hA000_0002, 12'h044, data, error);
    check(data == 32'hA000_0001 && !error, $sformatf("KEY_HPOW1 read right behind a write of KEY_HPOW2 gives 0x%08x", data));
    fork
      ahb_write(12'h024, 32'd1, error);
      begin
        for (int k = 0; k < 4; k++) begin
          while (!key_valid[k])
            @(posedge clk_core);
          repeat (3 * k + 1) @(posedge clk_core);
          check(key_slot[k] == 6'd37 && key_hpow[k][63:32] == 32'hA000_0001 && key_cipher[k][127:96] == 32'hC000_0003,
                $sformatf("partition %0d sees slot 37 and its words", k));
          key_ready[k] <= 1'b1;
          @(posedge clk_core);
          key_ready[k] <= 1'b0;
          @(posedge clk_core);
          check(!key_valid[k], $sformatf("partition %0d key_valid drops once taken", k));
        end
      end
    join
    check(!error && key_valid == 4'h0, "KEY_LOAD completes after all four take it");
  endtask

  // test: miss with fill, hit latency, merged lookups, dirty eviction
  task automatic test_lookups;
    logic [PAGE_W-1:0] page;
    int start;
    $display("lookups, fills and evictions");
    page = page_of_set(1, 5, 3);
    meta_mem[1][page >> 2] = encode(32'h0000_1230);
    start = meta_reads[1];
    lookup(0, page, 5'd3);
    wait_reply(0, 5'd3, 200);
    check(reply_seen[0][3] && reply_count[0][3] == 32'h1230, $sformatf("miss filled through partition 1, count 0x%08x", reply_count[0][3]));
    check(meta_reads[1] == start + 1, "one backing-store read");
    repeat (5) @(posedge clk_core);
    start = cycle;
    lookup(0, page, 5'd4);
    wait_reply(0, 5'd4, 50);
    check(reply_seen[0][4] && reply_count[0][4] == 32'h1230, "hit returns the cached counter");
    check(reply_cycle[0][4] - accept_cycle[0] + 1 <= 7, $sformatf("hit took %0d cycles", reply_cycle[0][4] - accept_cycle[0] + 1));

    // four partitions ask for one page in the same cycle
    @(posedge clk_core);
    for (int k = 0; k < 4; k++) begin
      ctr_req_valid[k] <= 1'b1;
      ctr_req_page[k] <= page;
      ctr_req_entry[k] <= 5'd9;
      reply_seen[k][9] = 1'b0;
    end
    @(posedge clk_core);
    ctr_req_valid <= '0;
    start = cycle;
    repeat (12) @(posedge clk_core);
    for (int k = 0; k < 4; k++)
      check(reply_seen[k][9] && reply_count[k][9] == 32'h1230 && reply_cycle[k][9] == reply_cycle[0][9],
            $sformatf("merged lookup of partition %0d answered at cycle +%0d", k, reply_cycle[k][9] - start + 1));

    // a corrected single-bit error
    page = page_of_set(2, 7, 1);
    meta_mem[2][page >> 2] = encode(32'h0000_0042) ^ 39'h0000_0100;
    lookup(3, page, 5'd1);
    wait_reply(3, 5'd1, 200);
    check(reply_count[3][1] == 32'h42, "single-bit error in the backing store corrected");
  endtask

  // run a rebase of page from partition k and wait for its end
  task automatic rebase(input int k, input logic [PAGE_W-1:0] page);
    @(posedge clk_core);
    rebase_req_valid[k] <= 1'b1;
    rebase_req_page[k] <= page;
    @(posedge clk_core);
    while (!rebase_req_ready[k])
      @(posedge clk_core);
    rebase_req_valid[k] <= 1'b0;
  endtask

  task automatic wait_end(input int ends_before, input int limit);
    int waited = 0;
    while (end_seen[0] == ends_before && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (4) @(posedge clk_core);
  endtask

  // test: normal and refused rebase, held lookup, dirty write-back
  task automatic test_rebase;
    logic [PAGE_W-1:0] page;
    logic [31:0] data;
    bit error;
    int ends_before;
    int writes;
    $display("rebase");
    page = page_of_set(3, 9, 2);
    meta_mem[3][page >> 2] = encode(32'h0000_0500);
    ends_before = end_seen[0];
    rebase(2, page);
    while (cmd_seen == 0)
      @(posedge clk_core);
    check(cmd_old_seen == 32'h500 && cmd_new_seen == 32'h510, "command carries C and C+16");

    // a lookup of the locked page is held until the end
    lookup(1, page, 5'd7);
    wait_end(ends_before, 400);
    check(end_seen[0] == ends_before + 1, "end message sent");
    for (int k = 0; k < 4; k++)
      check(end_count[k] == 32'h510 && !end_refused[k] && end_page[k] == page,
            $sformatf("partition %0d gets end with C+16", k));
    wait_reply(1, 5'd7, 100);
    check(reply_seen[1][7] && reply_count[1][7] == 32'h510 && reply_cycle[1][7] > end_cycle[1],
          "held lookup answered after the end with C+16");
    ahb_read(12'h01C, data, error);
    check(data == 32'd1, $sformatf("REBASES reads %0d", data));

    // evict the dirty counter through eight other pages of its set
    writes = meta_writes[3];
    for (int t = 10; t < 18; t++) begin
      lookup(0, page_of_set(3, 9, t), 5'(t));
      wait_reply(0, 5'(t), 200);
    end
    check(meta_writes[3] == writes + 1 && meta_mem[3][page >> 2] == encode(32'h510), "dirty counter written back once");
    lookup(2, page, 5'd2);
    wait_reply(2, 5'd2, 200);
    check(reply_count[2][2] == 32'h510, "written-back counter read again");

    // refused from a counter near the limit
    page = page_of_set(0, 11, 4);
    meta_mem[0][page >> 2] = encode(32'hFFFF_FFF4);
    ends_before = end_seen[0];
    cmd_seen = 0;
    rebase(3, page);
    wait_end(ends_before, 400);
    check(cmd_seen == 0, "no command for a refused rebase");
    for (int k = 0; k < 4; k++)
      check(end_refused[k] && end_count[k] == 32'hFFFF_FFF4, $sformatf("partition %0d gets a refused end with C", k));
    ahb_read(12'h008, data, error);
    check(data[3], "STATUS.REBASE_REFUSED set");
    ahb_read(12'h010, data, error);
    check(data == 32'(page), $sformatf("REFUSED_PAGE reads 0x%06x", data));
    ahb_write(12'h008, 32'h8, error);
    ahb_read(12'h008, data, error);
    check(!data[3], "REBASE_REFUSED cleared by writing one");
    ahb_read(12'h01C, data, error);
    check(data == 32'd1, "REBASES not counted for a refused rebase");
  endtask

  // test: core reset alone, during a held key load and during lookups
  task automatic test_reset_core;
    logic [31:0] data;
    bit error;
    $display("core reset alone");
    fork
      ahb_write(12'h024, 32'd1, error);
      begin
        repeat (20) @(posedge clk_core);
        lookup(0, page_of_set(1, 1, 1), 5'd1);
        rst_core_n <= 1'b0;
        repeat (8) @(posedge clk_core);
        rst_core_n <= 1'b1;
      end
    join
    check(error, "key load cut by a core reset ends with ERROR");
    check(key_valid == 4'h0, "key_valid low after the core reset");
    ahb_read(12'h004, data, error);
    check(error || data == 32'h0, "access during the tag walk does not hang");
    wait_ready;
    ahb_read(12'h00C, data, error);
    check(!error && data == 32'h0, "META_BASE reset to zero");
    ahb_read(12'h000, data, error);
    check(!error && data == 32'h4D49_4501, "fabric side unaffected");
    lookup(2, page_of_set(2, 3, 3), 5'd3);
    wait_reply(2, 5'd3, 200);
    check(reply_seen[2][3], "lookup after the core reset answered");

    // an access while the core is held in reset
    rst_core_n <= 1'b0;
    repeat (20) @(posedge clk_core);
    ahb_read(12'h014, data, error);
    check(error, "core register in core reset gives ERROR");
    ahb_read(12'h000, data, error);
    check(!error, "fabric register in core reset answers");
    rst_core_n <= 1'b1;
    wait_ready;
  endtask

  // test: fabric reset alone, during a key load
  task automatic test_reset_fabric;
    logic [31:0] data;
    bit error;
    $display("fabric reset alone");
    // the held transfer is abandoned by the reset, and a read issued in the
    // first cycle after the release waits for the slave to leave reset
    fork
      begin
        ahb_write(12'h024, 32'd1, error);
        check(0, "KEY_LOAD held across a fabric reset completed");
      end
      begin
        repeat (10) @(posedge clk_fabric);
        rst_fabric_n <= 1'b0;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'd0;
        repeat (4) @(posedge clk_fabric);
        rst_fabric_n <= 1'b1;
      end
    join_any
    disable fork;
    ahb_read(12'h000, data, error);
    check(!error && data == 32'h4D49_4501, $sformatf("read in the first cycle after the release answers 0x%08x", data));
    ahb_read(12'h020, data, error);
    check(!error && data == 32'h0, "KEY_SLOT cleared by the fabric reset");
    ahb_read(12'h05C, data, error);
    check(!error && data == 32'h0, "KEY_HPOW7 cleared by the fabric reset");
    check(key_valid == 4'hF, "key load still offered after the fabric reset");
    ahb_read(12'h008, data, error);
    check(!error && data[2], $sformatf("STATUS.KEY_BUSY while the load finishes (0x%08x, error %0d)", data, error));
    key_ready <= 4'hF;
    repeat (4) @(posedge clk_core);
    key_ready <= 4'h0;
    ahb_read(12'h008, data, error);
    check(!error && !data[2], "core side idle once the load is taken");
    ahb_write(12'h00C, 32'h40, error);
    ahb_read(12'h00C, data, error);
    check(!error && data == 32'h40, $sformatf("core register access after the fabric reset (0x%08x, error %0d)", data, error));
  endtask


  // test: random lookups from all partitions with rebases among them
  logic [CTR_W-1:0]  expect_count [logic [PAGE_W-1:0]];
  logic [PAGE_W-1:0] stress_pages [48];
  bit                stress_busy [4][32];
  logic [PAGE_W-1:0] stress_page_of [4][32];
  bit                stress_on = 1'b0;
  int                stress_replies = 0;
  int                stress_issued = 0;
  int                stress_late = 0;
  bit                active = 1'b0;
  logic [PAGE_W-1:0] active_page;
  logic [CTR_W-1:0]  active_old;
  logic [CTR_W-1:0]  active_new;
  bit [3:0]          active_ended;

  // check every reply against the counter the page must have at that partition
  always @(posedge clk_core) begin
    if (stress_on) begin
      if (rebase_cmd_valid[0]) begin
        if (!expect_count.exists(rebase_cmd_page[0]) || rebase_cmd_old[0] != expect_count[rebase_cmd_page[0]]) begin
          $display("  FAIL command for page 0x%06x carries 0x%08x", rebase_cmd_page[0], rebase_cmd_old[0]);
          errors++;
        end
        active = 1'b1;
        active_page = rebase_cmd_page[0];
        active_old = rebase_cmd_old[0];
        active_new = rebase_cmd_new[0];
        active_ended = '0;
      end
      for (int k = 0; k < 4; k++) begin
        if (ctr_rsp_valid[k]) begin
          automatic logic [CTR_W-1:0] wanted;
          if (!stress_busy[k][ctr_rsp_entry[k]] || stress_page_of[k][ctr_rsp_entry[k]] != ctr_rsp_page[k]) begin
            $display("  FAIL partition %0d got a reply for entry %0d that it did not ask for", k, ctr_rsp_entry[k]);
            errors++;
          end
          if (active && ctr_rsp_page[k] == active_page)
            wanted = active_ended[k] ? active_new : active_old;
          else
            wanted = expect_count[ctr_rsp_page[k]];
          if (active && ctr_rsp_page[k] == active_page && active_ended[k])
            stress_late++;
          if (ctr_rsp_count[k] != wanted) begin
            $display("  FAIL partition %0d page 0x%06x got 0x%08x, wanted 0x%08x (cycle %0d)", k, ctr_rsp_page[k],
                     ctr_rsp_count[k], wanted, cycle);
            errors++;
          end
          stress_busy[k][ctr_rsp_entry[k]] = 1'b0;
          stress_replies++;
        end
        if (rebase_end_valid[k] && active && rebase_end_page[k] == active_page) begin
          active_ended[k] = 1'b1;
          if (active_ended == 4'hF) begin
            expect_count[active_page] = active_new;
            active = 1'b0;
          end
        end
      end
    end
  end

  // one partition's stream of lookups, back to back where credits allow
  task automatic stress_stream(input int k, input int count);
    int entry;
    for (int n = 0; n < count; n++) begin
      @(posedge clk_core);
      entry = $urandom_range(31);
      while (stress_busy[k][entry])
        entry = (entry + 1) % 32;
      stress_busy[k][entry] = 1'b1;
      stress_page_of[k][entry] = stress_pages[$urandom_range(47)];
      ctr_req_valid[k] <= 1'b1;
      ctr_req_page[k] <= stress_page_of[k][entry];
      ctr_req_entry[k] <= 5'(entry);
      @(posedge clk_core);
      while (!ctr_req_ready[k])
        @(posedge clk_core);
      stress_issued++;
      ctr_req_valid[k] <= 1'b0;
      if ($urandom_range(3) == 0)
        repeat ($urandom_range(6)) @(posedge clk_core);
    end
  endtask

  task automatic test_stress;
    int waited;
    $display("random lookups with rebases");
    // twelve tags in one set of each bank, so that the set overflows
    for (int i = 0; i < 48; i++) begin
      stress_pages[i] = page_of_set(i % 4, 3, 20 + i / 4);
      expect_count[stress_pages[i]] = 32'h100 * i + $urandom_range(255);
      meta_mem[i % 4][stress_pages[i] >> 2] = encode(expect_count[stress_pages[i]]);
    end
    meta_latency = 5;
    for (int k = 0; k < 4; k++)
      for (int e = 0; e < 32; e++)
        stress_busy[k][e] = 1'b0;
    stress_on = 1'b1;
    fork
      stress_stream(0, 300);
      stress_stream(1, 300);
      stress_stream(2, 300);
      stress_stream(3, 300);
      begin
        for (int r = 0; r < 6; r++) begin
          repeat ($urandom_range(150, 60)) @(posedge clk_core);
          for (int k = 0; k < 4; k++)
            done_delay[k] = $urandom_range(30, 2);
          rebase(r % 4, stress_pages[$urandom_range(47)]);
        end
      end
    join
    waited = 0;
    while ((stress_replies < stress_issued || active) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    check(stress_replies == stress_issued, $sformatf("%0d lookups, %0d replies", stress_issued, stress_replies));
    check(!active, "last rebase ended at every partition");
    $display("  note %0d replies came after their page's rebase ended, %0d dirty write-backs", stress_late,
             meta_writes[0] + meta_writes[1] + meta_writes[2] + meta_writes[3]);
    stress_on = 1'b0;
  endtask


  // test: each reset at every offset into a core-register transfer
  task automatic test_reset_sweep;
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit first_error;
    $display("resets at every offset into a transfer");
    for (int offset = 0; offset < 24; offset++) begin
      fork
        ahb_read(12'h014, data, error);
        begin
          repeat (offset) @(posedge clk_core);
          rst_core_n <= 1'b0;
          repeat (8) @(posedge clk_core);
          rst_core_n <= 1'b1;
        end
      join
      // an access in the first cycle after the release ends, one way or the other
      ahb_read(12'h00C, data, first_error);
      wait_ready;
      ahb_read(12'h00C, data, error);
      check(!error && data == 32'h0, $sformatf("core reset at offset %0d: first access error %0d, then META_BASE reads 0x%08x",
                                               offset, first_error, data));
    end
    for (int offset = 0; offset < 12; offset++) begin
      ahb_read(12'h00C, data, error);
      value = data + 32'h40;
      fork
        begin
          ahb_write(12'h00C, value, error);
        end
        begin
          repeat (offset) @(posedge clk_fabric);
          rst_fabric_n <= 1'b0;
          repeat (4) @(posedge clk_fabric);
          rst_fabric_n <= 1'b1;
        end
      join
      ahb_read(12'h00C, data, first_error);
      check(!first_error && (data == value || data == value - 32'h40),
            $sformatf("fabric reset at offset %0d: META_BASE reads 0x%08x, written or not", offset, data));
      ahb_write(12'h00C, 32'h80, error);
      ahb_read(12'h00C, data, error);
      check(!error && data == 32'h80, $sformatf("fabric reset at offset %0d: core side idle afterwards", offset));
    end
  endtask

  // run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "all";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int b = 0; b < 4; b++) begin
      meta_rsp_pending[b] = 1'b0;
      meta_reads[b] = 0;
      meta_writes[b] = 0;
    end
    for (int k = 0; k < 4; k++)
      end_seen[k] = 0;
    repeat (10) @(posedge clk_fabric);
    rst_core_n <= 1'b1;
    rst_fabric_n <= 1'b1;
    wait_ready;
    check(!$isunknown({pc_rst_n, ahb_hreadyout, ahb_hresp, ctr_req_ready, ctr_rsp_valid, meta_req_valid,
                       rebase_req_ready, rebase_cmd_valid, rebase_end_valid, key_valid, cfg_enable, cfg_meta_base,
                       cfg_init_start}), "no control output unknown after reset");
    if (test_name == "all" || test_name == "registers")
      test_registers;
    if (test_name == "all" || test_name == "lookups")
      test_lookups;
    if (test_name == "all" || test_name == "rebase")
      test_rebase;
    if (test_name == "all" || test_name == "stress")
      test_stress;
    if (test_name == "all" || test_name == "reset_core")
      test_reset_core;
    if (test_name == "all" || test_name == "reset_fabric")
      test_reset_fabric;
    if (test_name == "all" || test_name == "reset_sweep")
      test_reset_sweep;
    repeat (20) @(posedge clk_core);
    if (errors == 0)
      $display("TEST PASS %s", test_name);
    else
      $display("TEST FAIL %s: %0d checks failed", test_name, errors);
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
