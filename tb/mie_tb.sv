// Integrity engine testbench

module mie_tb;

  import mie_pkg::*;
  import mie_tb_pkg::*;

  // clocks and limits
  localparam real    FABRIC_PERIOD_NS = 1.428;
  localparam real    FABRIC_OFFSET_NS = 0.317;
  localparam real    WATCHDOG_NS = 120000.0;
  localparam int     POWER_UP_FABRIC_CYCLES = 16;

  // Minimum reset lengths of the reset tree: the core reset for 8 core and 3 fabric cycles, the
  // fabric reset for 4 fabric cycles. Resets in the runs are held for exactly these.
  localparam int     RESET_CORE_MIN_CYCLES = 8;
  localparam int     RESET_CORE_MIN_FABRIC_CYCLES = 3;
  localparam real    FABRIC_RESET_NS = 4 * 1.428;

  // Outputs are judged from this many cycles after a core reset is asserted, when the reset tree
  // has reached every flop.
  localparam int     RESET_SEEN_CYCLES = 8;

  // A drain ends after this many cycles with no DRAM request, front-end transfer or return, which is
  // longer than a write's MAC pipeline behind a counter and a delta fill.
  localparam int     QUIET_CYCLES = 160;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_META_BASE = 12'h00C;
  localparam logic [11:0] REG_REFUSED_PAGE = 12'h010;
  localparam logic [11:0] REG_META_REFUSED = 12'h014;
  localparam logic [11:0] REG_POISON_STORED = 12'h018;
  localparam logic [11:0] REG_REBASES = 12'h01C;
  localparam logic [11:0] REG_KEY_SLOT = 12'h020;
  localparam logic [11:0] REG_KEY_LOAD = 12'h024;
  localparam logic [11:0] REG_KEY_HPOW = 12'h040;
  localparam logic [11:0] REG_KEY_CIPHER = 12'h060;
  localparam logic [31:0] ID_VALUE = 32'h4D49_4501;

  // status bits
  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_INIT_DONE = 1;
  localparam int STATUS_KEY_BUSY = 2;
  localparam int STATUS_REFUSED = 3;

  typedef struct {
    logic                write;
    logic                line;
    logic [ADDR_W-1:0]   addr;
    logic [SLOT_W-1:0]   slot;
    logic [SECTOR_W-1:0] wdata;
    logic [MASK_W-1:0]   mask;
  } xfer_t;

  typedef struct {
    logic [511:0] data;
    bit           clean;
    bit           uncertain;
    logic [5:0]   slot;
    int           key_id;
  } shadow_t;

  typedef struct {
    logic [ADDR_W-1:0]   addr;
    logic [SECTOR_W-1:0] data;
    bit                  poison;
    bit                  either;
    longint              cycle;
  } expect_t;

  typedef struct {
    bit                  valid;
    logic                write;
    logic [LINE_W-1:0]   line;
    logic [SLOT_W-1:0]   slot;
    logic [SECTOR_W-1:0] wdata;
    logic [MASK_W-1:0]   mask;
  } half_t;

  // clocks, resets and test pins
  logic        clk_core;
  logic        clk_fabric;
  logic        rst_core_n;
  logic        rst_fabric_n;
  logic        scan_en;
  logic        test_mode;
  logic [33:0] scan_in;
  logic [33:0] scan_out;

  // AHB-Lite
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // front ends
  logic                fe_req_valid [4];
  logic                fe_req_ready [4];
  logic                fe_req_write [4];
  logic                fe_req_line [4];
  logic [ADDR_W-1:0]   fe_req_addr [4];
  logic [SLOT_W-1:0]   fe_req_slot [4];
  logic [SECTOR_W-1:0] fe_req_wdata [4];
  logic [MASK_W-1:0]   fe_req_mask [4];
  logic                fe_rsp_valid [4];
  logic                fe_rsp_ready [4];
  logic [SECTOR_W-1:0] fe_rsp_rdata [4];
  logic                fe_rsp_poison [4];

  // DRAM schedulers
  logic                dram_req_valid [4];
  logic                dram_req_ready [4];
  logic                dram_req_write [4];
  logic [ADDR_W-1:0]   dram_req_addr [4];
  logic [SECTOR_W-1:0] dram_req_wdata [4];
  logic [SBAND_W-1:0]  dram_req_sband [4];
  logic                dram_rsp_valid [4];
  logic                dram_rsp_ready [4];
  logic [SECTOR_W-1:0] dram_rsp_rdata [4];
  logic [SBAND_W-1:0]  dram_rsp_sband [4];

  mie_top dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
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
    .fe0_req_valid     (fe_req_valid[0]),
    .fe0_req_ready     (fe_req_ready[0]),
    .fe0_req_write     (fe_req_write[0]),
    .fe0_req_line      (fe_req_line[0]),
    .fe0_req_addr      (fe_req_addr[0]),
    .fe0_req_slot      (fe_req_slot[0]),
    .fe0_req_wdata     (fe_req_wdata[0]),
    .fe0_req_mask      (fe_req_mask[0]),
    .fe0_rsp_valid     (fe_rsp_valid[0]),
    .fe0_rsp_ready     (fe_rsp_ready[0]),
    .fe0_rsp_rdata     (fe_rsp_rdata[0]),
    .fe0_rsp_poison    (fe_rsp_poison[0]),
    .dram0_req_valid   (dram_req_valid[0]),
    .dram0_req_ready   (dram_req_ready[0]),
    .dram0_req_write   (dram_req_write[0]),
    .dram0_req_addr    (dram_req_addr[0]),
    .dram0_req_wdata   (dram_req_wdata[0]),
    .dram0_req_sband   (dram_req_sband[0]),
    .dram0_rsp_valid   (dram_rsp_valid[0]),
    .dram0_rsp_ready   (dram_rsp_ready[0]),
    .dram0_rsp_rdata   (dram_rsp_rdata[0]),
    .dram0_rsp_sband   (dram_rsp_sband[0]),
    .fe1_req_valid     (fe_req_valid[1]),
    .fe1_req_ready     (fe_req_ready[1]),
    .fe1_req_write     (fe_req_write[1]),
    .fe1_req_line      (fe_req_line[1]),
    .fe1_req_addr      (fe_req_addr[1]),
    .fe1_req_slot      (fe_req_slot[1]),
    .fe1_req_wdata     (fe_req_wdata[1]),
    .fe1_req_mask      (fe_req_mask[1]),
    .fe1_rsp_valid     (fe_rsp_valid[1]),
    .fe1_rsp_ready     (fe_rsp_ready[1]),
    .fe1_rsp_rdata     (fe_rsp_rdata[1]),
    .fe1_rsp_poison    (fe_rsp_poison[1]),
    .dram1_req_valid   (dram_req_valid[1]),
    .dram1_req_ready   (dram_req_ready[1]),
    .dram1_req_write   (dram_req_write[1]),
    .dram1_req_addr    (dram_req_addr[1]),
    .dram1_req_wdata   (dram_req_wdata[1]),
    .dram1_req_sband   (dram_req_sband[1]),
    .dram1_rsp_valid   (dram_rsp_valid[1]),
    .dram1_rsp_ready   (dram_rsp_ready[1]),
    .dram1_rsp_rdata   (dram_rsp_rdata[1]),
    .dram1_rsp_sband   (dram_rsp_sband[1]),
    .fe2_req_valid     (fe_req_valid[2]),
    .fe2_req_ready     (fe_req_ready[2]),
    .fe2_req_write     (fe_req_write[2]),
    .fe2_req_line      (fe_req_line[2]),
    .fe2_req_addr      (fe_req_addr[2]),
    .fe2_req_slot      (fe_req_slot[2]),
    .fe2_req_wdata     (fe_req_wdata[2]),
    .fe2_req_mask      (fe_req_mask[2]),
    .fe2_rsp_valid     (fe_rsp_valid[2]),
    .fe2_rsp_ready     (fe_rsp_ready[2]),
    .fe2_rsp_rdata     (fe_rsp_rdata[2]),
    .fe2_rsp_poison    (fe_rsp_poison[2]),
    .dram2_req_valid   (dram_req_valid[2]),
    .dram2_req_ready   (dram_req_ready[2]),
    .dram2_req_write   (dram_req_write[2]),
    .dram2_req_addr    (dram_req_addr[2]),
    .dram2_req_wdata   (dram_req_wdata[2]),
    .dram2_req_sband   (dram_req_sband[2]),
    .dram2_rsp_valid   (dram_rsp_valid[2]),
    .dram2_rsp_ready   (dram_rsp_ready[2]),
    .dram2_rsp_rdata   (dram_rsp_rdata[2]),
    .dram2_rsp_sband   (dram_rsp_sband[2]),
    .fe3_req_valid     (fe_req_valid[3]),
    .fe3_req_ready     (fe_req_ready[3]),
    .fe3_req_write     (fe_req_write[3]),
    .fe3_req_line      (fe_req_line[3]),
    .fe3_req_addr      (fe_req_addr[3]),
    .fe3_req_slot      (fe_req_slot[3]),
    .fe3_req_wdata     (fe_req_wdata[3]),
    .fe3_req_mask      (fe_req_mask[3]),
    .fe3_rsp_valid     (fe_rsp_valid[3]),
    .fe3_rsp_ready     (fe_rsp_ready[3]),
    .fe3_rsp_rdata     (fe_rsp_rdata[3]),
    .fe3_rsp_poison    (fe_rsp_poison[3]),
    .dram3_req_valid   (dram_req_valid[3]),
    .dram3_req_ready   (dram_req_ready[3]),
    .dram3_req_write   (dram_req_write[3]),
    .dram3_req_addr    (dram_req_addr[3]),
    .dram3_req_wdata   (dram_req_wdata[3]),
    .dram3_req_sband   (dram_req_sband[3]),
    .dram3_rsp_valid   (dram_rsp_valid[3]),
    .dram3_rsp_ready   (dram_rsp_ready[3]),
    .dram3_rsp_rdata   (dram_rsp_rdata[3]),
    .dram3_rsp_sband   (dram_rsp_sband[3])
  );

  // The bus's ready. With the slave alone on the bus it is the slave's own. With other slaves it is
  // the slave's own only in the slave's data phases, and otherwise 1, the ready of an idle bus or of
  // another slave, so that the bus can complete an address phase to the slave while it is in reset.
  bit   ahb_other_slaves;
  logic ahb_data_phase;

  initial begin
    ahb_other_slaves = 1'b0;
    ahb_data_phase = 1'b0;
  end

  always @(posedge clk_fabric) begin
    if (ahb_hready)
      ahb_data_phase <= ahb_hsel && ahb_htrans[1];
  end

  assign ahb_hready = (ahb_other_slaves && !ahb_data_phase) ? 1'b1 : ahb_hreadyout;

  mie_tb_ahb u_ahb (
    .clk       (clk_fabric),
    .rst_n     (rst_fabric_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  mie_tb_dram #(.PC_ID(2'd0)) u_dram0 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .req_valid (dram_req_valid[0]),
    .req_ready (dram_req_ready[0]),
    .req_write (dram_req_write[0]),
    .req_addr  (dram_req_addr[0]),
    .req_wdata (dram_req_wdata[0]),
    .req_sband (dram_req_sband[0]),
    .rsp_valid (dram_rsp_valid[0]),
    .rsp_ready (dram_rsp_ready[0]),
    .rsp_rdata (dram_rsp_rdata[0]),
    .rsp_sband (dram_rsp_sband[0])
  );

  mie_tb_dram #(.PC_ID(2'd1)) u_dram1 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .req_valid (dram_req_valid[1]),
    .req_ready (dram_req_ready[1]),
    .req_write (dram_req_write[1]),
    .req_addr  (dram_req_addr[1]),
    .req_wdata (dram_req_wdata[1]),
    .req_sband (dram_req_sband[1]),
    .rsp_valid (dram_rsp_valid[1]),
    .rsp_ready (dram_rsp_ready[1]),
    .rsp_rdata (dram_rsp_rdata[1]),
    .rsp_sband (dram_rsp_sband[1])
  );

  mie_tb_dram #(.PC_ID(2'd2)) u_dram2 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .req_valid (dram_req_valid[2]),
    .req_ready (dram_req_ready[2]),
    .req_write (dram_req_write[2]),
    .req_addr  (dram_req_addr[2]),
    .req_wdata (dram_req_wdata[2]),
    .req_sband (dram_req_sband[2]),
    .rsp_valid (dram_rsp_valid[2]),
    .rsp_ready (dram_rsp_ready[2]),
    .rsp_rdata (dram_rsp_rdata[2]),
    .rsp_sband (dram_rsp_sband[2])
  );

  mie_tb_dram #(.PC_ID(2'd3)) u_dram3 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .req_valid (dram_req_valid[3]),
    .req_ready (dram_req_ready[3]),
    .req_write (dram_req_write[3]),
    .req_addr  (dram_req_addr[3]),
    .req_wdata (dram_req_wdata[3]),
    .req_sband (dram_req_sband[3]),
    .rsp_valid (dram_rsp_valid[3]),
    .rsp_ready (dram_rsp_ready[3]),
    .rsp_rdata (dram_rsp_rdata[3]),
    .rsp_sband (dram_rsp_sband[3])
  );

  // Traffic loops take their counts from these variables, because the simulator unrolls loops with
  // constant bounds and the bench then takes many minutes to compile.
  int          pc_count;
  int          page_lines;
  int          delta_span;
  int          delta_ways;
  int          counter_ways;
  int          scale;
  int          key_words;

  // bench state
  string       test_name;
  real         core_period_ns;
  real         core_reset_ns;
  longint      core_cycle;
  int          errors;
  int          max_errors;
  int          repeats;
  bit          finishing;
  bit          failed_checks [string];
  int          meta_base;
  bit          discard;
  bit          ready_allowed;
  longint      reset_cycle;
  int          quiet_cycles;

  // front-end queues, expected returns and the line image of every pseudo-channel
  xfer_t       fe_queue [4][$];
  bit          fe_in_line [4];
  int          fe_gap_pct [4];
  int          fe_split_pct [4];
  int          rsp_ready_pct [4];
  expect_t     expect_q [4][$];
  half_t       half_line [4];
  shadow_t     shadow [logic [27:0]];
  int          delta_model [logic [27:0]];
  longint      counter_model [logic [PAGE_W-1:0]];
  longint      accept_count [4];
  longint      return_count [4];

  // key material and slot state
  logic [63:0]  key_h [$];
  logic [127:0] key_c [$];
  int           slot_key [64];
  int           slot_prev_key [64];
  bit           slot_loading [64];

  // status expected from the register file
  int          meta_refused_min;
  int          meta_refused_max;
  int          poison_min;
  int          poison_max;
  int          rebases_model;
  int          rebases_model_mark;
  logic [31:0] rebases_read_mark;
  bit          refused_expected;
  logic [PAGE_W-1:0] refused_page_expected;

  // DRAM-side record of written lines and their versions
  logic [287:0] half_image [logic [28:0]];
  bit           half_fresh [logic [28:0]];
  longint       last_version [logic [27:0]];
  bit           used_version [logic [59:0]];
  longint       page_max_version [logic [PAGE_W-1:0]];
  longint       page_base [logic [PAGE_W-1:0]];
  longint       lines_checked;
  longint       lines_poisoned;
  longint       meta_writes;

  // a page under rebase and the key load that must wait for its agents
  bit                rebase_watch;
  logic [PAGE_W-1:0] rebase_watch_page;
  longint            rebase_first_request [4];
  longint            rebase_last_request [4];
  longint            key_load_end_cycle;
  bit                stall_watch;
  longint            stall_run [4];
  longint            stall_longest [4];

  // throughput window
  longint      window_first;
  longint      window_last;
  longint      window_first_cycle [4];
  longint      window_last_cycle [4];

  // stability of outputs held by back-pressure
  logic                prev_rsp_valid [4];
  logic                prev_rsp_ready [4];
  logic [SECTOR_W-1:0] prev_rsp_rdata [4];
  logic                prev_rsp_poison [4];
  logic                prev_dram_valid [4];
  logic                prev_dram_ready [4];
  logic [315:0]        prev_dram_word [4];

  // report a mismatch; stop after a few
  function automatic void fail(input string message);
    if (finishing)
      return;
    errors++;
    $display("BENCH ERROR [%s] core cycle %0d: %s", test_name, core_cycle, message);
    if (errors >= max_errors) begin
      finishing = 1'b1;
      $error("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  // a check repeated in every round reports once and does not end the run
  function automatic void fail_once(input string check, input string message);
    if (failed_checks.exists(check)) begin
      repeats++;
      return;
    end
    failed_checks[check] = 1'b1;
    errors++;
    $display("BENCH ERROR [%s] core cycle %0d: %s (reported once)", test_name, core_cycle, message);
  endfunction

  function automatic logic [27:0] line_key(input int pc, input logic [LINE_W-1:0] line);
    return {2'(pc), line};
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [255:0] random_sector();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [31:0] random_mask();
    logic [31:0] value;
    value = $urandom;
    if (value == '1)
      value[$urandom_range(31)] = 1'b0;
    return value;
  endfunction

  function automatic longint region_end();
    return longint'(meta_base) * 32 + meta_base + meta_base / 4;
  endfunction

  // clocks at the requested period, fabric asynchronous with an odd offset
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.709;
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_reset_ns = RESET_CORE_MIN_CYCLES * core_period_ns;
    if (core_reset_ns < RESET_CORE_MIN_FABRIC_CYCLES * FABRIC_PERIOD_NS)
      core_reset_ns = RESET_CORE_MIN_FABRIC_CYCLES * FABRIC_PERIOD_NS;
    clk_core = 1'b0;
    forever begin
      #(core_period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    clk_fabric = 1'b0;
    #(FABRIC_OFFSET_NS);
    forever begin
      #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
    end
  end

  // hung run
  initial begin
    #(WATCHDOG_NS);
    $error("BENCH FAIL: watchdog at %0t in %s", $time, test_name);
    $finish;
  end

  // drive requests from each queue, with random gaps before commands and between sectors of a line
  for (genvar k = 0; k < 4; k++) begin : g_front_end
    always @(posedge clk_core) begin
      xfer_t head;
      bit    present;
      if (fe_req_valid[k] && fe_req_ready[k]) begin
        if (fe_queue[k].size() > 0) begin
          head = fe_queue[k].pop_front();
          fe_in_line[k] = head.line && !head.addr[0];
        end else begin
          fe_in_line[k] = 1'b0;
        end
        present = fe_queue[k].size() > 0 &&
                  (fe_in_line[k] ? $urandom_range(99) >= fe_split_pct[k] : $urandom_range(99) >= fe_gap_pct[k]);
      end else if (fe_req_valid[k]) begin
        present = fe_queue[k].size() > 0;
      end else begin
        present = fe_queue[k].size() > 0 &&
                  (fe_in_line[k] ? $urandom_range(99) >= fe_split_pct[k] : $urandom_range(99) >= fe_gap_pct[k]);
      end
      fe_req_valid[k] <= present;
      if (present) begin
        head = fe_queue[k][0];
        fe_req_write[k] <= head.write;
        fe_req_line[k] <= head.line;
        fe_req_addr[k] <= head.addr;
        fe_req_slot[k] <= head.slot;
        fe_req_wdata[k] <= head.wdata;
        fe_req_mask[k] <= head.mask;
      end
      fe_rsp_ready[k] <= ($urandom_range(99) < rsp_ready_pct[k]);
    end
  end

  // version model: a write past delta 15 rebases the page, or is refused near the top
  function automatic bit delta_step(input int pc, input logic [LINE_W-1:0] line);
    logic [PAGE_W-1:0] page;
    longint            count;
    logic [27:0]       key;
    page = line[LINE_W-1:4];
    key = line_key(pc, line);
    count = counter_model.exists(page) ? counter_model[page] : 0;
    if (!delta_model.exists(key))
      delta_model[key] = 0;
    if (delta_model[key] < 15) begin
      delta_model[key]++;
      return 1'b0;
    end
    if (count >= longint'(CTR_REBASE_LIMIT)) begin
      refused_expected = 1'b1;
      refused_page_expected = page;
      return 1'b1;
    end
    counter_model[page] = count + 16;
    rebases_model++;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 16; i++)
        delta_model.delete(line_key(p, {page, 4'(i)}));
    delta_model[key] = 1;
    return 1'b0;
  endfunction

  // store a write in the line image
  function automatic void apply_write(input int pc, input logic [LINE_W-1:0] line, input logic [5:0] slot,
                                      input logic [511:0] data, input logic [63:0] mask, input bit full);
    shadow_t     entry;
    shadow_t     old;
    logic [27:0] key;
    bit          refused;
    bit          old_passes;
    key = line_key(pc, line);
    refused = delta_step(pc, line);
    entry.data = data;
    entry.clean = 1'b0;
    entry.uncertain = slot_loading[slot];
    entry.slot = slot;
    entry.key_id = slot_key[slot];
    if (refused) begin
      poison_min++;
      poison_max++;
    end else if (slot_key[slot] < 0) begin
      poison_min++;
      poison_max++;
    end else if (full) begin
      entry.clean = 1'b1;
    end else begin
      old_passes = 1'b0;
      if (shadow.exists(key)) begin
        old = shadow[key];
        old_passes = old.clean && old.slot == slot && old.key_id == slot_key[slot];
        entry.uncertain |= old.uncertain;
        for (int b = 0; b < 64; b++)
          if (!mask[b])
            entry.data[8*b +: 8] = old.data[8*b +: 8];
      end
      if (old_passes) begin
        entry.clean = 1'b1;
      end else begin
        poison_min++;
        poison_max++;
      end
    end
    shadow[key] = entry;
  endfunction

  // expected return of one accepted read
  function automatic void expect_read(input int pc, input logic [ADDR_W-1:0] addr, input logic [5:0] slot,
                                      input bit meta);
    expect_t     item;
    shadow_t     entry;
    logic [27:0] key;
    key = line_key(pc, addr[ADDR_W-1:1]);
    item.addr = addr;
    item.data = '0;
    item.poison = 1'b1;
    item.either = 1'b0;
    item.cycle = core_cycle;
    if (!meta && shadow.exists(key)) begin
      entry = shadow[key];
      item.data = entry.data[256*addr[0] +: 256];
      item.poison = !(entry.clean && entry.slot == slot && slot_key[slot] >= 0 && entry.key_id == slot_key[slot]);
      item.either = entry.uncertain || slot_loading[slot];
    end
    expect_q[pc].push_back(item);
  endfunction

  // accepted front-end transfer
  function automatic void accept(input int pc, input logic write, input logic line, input logic [ADDR_W-1:0] addr,
                                 input logic [5:0] slot, input logic [255:0] wdata, input logic [31:0] mask);
    bit          meta;
    logic [63:0] full_mask;
    meta = addr[ADDR_W-1:5] >= meta_base;
    accept_count[pc]++;
    if (accept_count[pc] == window_first)
      window_first_cycle[pc] = core_cycle;
    if (accept_count[pc] == window_last)
      window_last_cycle[pc] = core_cycle;

    // sector 0 of a line waits for its sector 1
    if (line && !addr[0]) begin
      if (half_line[pc].valid)
        fail($sformatf("pc%0d: sector 0 of line %h accepted while sector 1 of %h was due", pc, addr[ADDR_W-1:1],
                       half_line[pc].line));
      half_line[pc] = '{valid: 1'b1, write: write, line: addr[ADDR_W-1:1], slot: slot, wdata: wdata, mask: mask};
      if (meta) begin
        meta_refused_min += 2;
        meta_refused_max += 2;
      end
      if (!write)
        expect_read(pc, addr, slot, meta);
      return;
    end

    if (line && half_line[pc].valid && half_line[pc].line == addr[ADDR_W-1:1] && half_line[pc].write == write) begin
      half_line[pc].valid = 1'b0;
      if (!write) begin
        expect_read(pc, addr, slot, meta);
      end else if (!meta) begin
        full_mask = {mask, half_line[pc].mask};
        apply_write(pc, addr[ADDR_W-1:1], slot, {wdata, half_line[pc].wdata}, full_mask, full_mask == '1);
      end
      return;
    end

    // single sector
    half_line[pc].valid = 1'b0;
    if (meta) begin
      meta_refused_min++;
      meta_refused_max++;
    end
    if (!write)
      expect_read(pc, addr, slot, meta);
    else if (!meta)
      apply_write(pc, addr[ADDR_W-1:1], slot, addr[0] ? {wdata, 256'b0} : {256'b0, wdata},
                  addr[0] ? {mask, 32'b0} : {32'b0, mask}, 1'b0);
  endfunction

  // front-end return against the oldest expected one
  function automatic void respond(input int pc, input logic [255:0] rdata, input logic poison);
    expect_t item;
    bit      good;
    if (expect_q[pc].size() == 0) begin
      fail($sformatf("pc%0d: return with no read outstanding (poison %0d)", pc, poison));
      return;
    end
    item = expect_q[pc].pop_front();
    return_count[pc]++;
    if (poison)
      good = (item.poison || item.either) && rdata == '0;
    else
      good = (!item.poison || item.either) && rdata == item.data;
    if (!good)
      fail($sformatf("pc%0d: read of sector %h accepted at cycle %0d: expected poison %0d%s data %h, got poison %0d data %h%s",
                     pc, item.addr, item.cycle, item.poison, item.either ? " (or either)" : "",
                     item.poison ? 256'b0 : item.data, poison, rdata, data_owner(rdata)));
  endfunction

  // name the line image that holds a returned sector, to tell a stale or misrouted return
  function automatic string data_owner(input logic [255:0] rdata);
    logic [27:0] key;
    if (rdata == '0 || !shadow.first(key))
      return "";
    do
      for (int sector = 0; sector < 2; sector++)
        if (shadow[key].data[256*sector +: 256] == rdata)
          return $sformatf(" (the image of pc%0d sector %h)", key[27:26], {key[25:0], 1'(sector)});
    while (shadow.next(key));
    return " (in no line image)";
  endfunction

  // find the version under which a written line's MAC was made
  function automatic void check_line_write(input int pc, input logic [LINE_W-1:0] line);
    logic [287:0]      sector0;
    logic [287:0]      sector1;
    logic [511:0]      data;
    logic [55:0]       mac;
    logic [7:0]        slot_field;
    logic [5:0]        slot;
    logic [63:0]       hash;
    logic [PAGE_W-1:0] page;
    logic [27:0]       key;
    longint            low;
    longint            high;
    longint            found;
    longint            peak;
    int                ids [2];
    sector0 = half_image[{2'(pc), line, 1'b0}];
    sector1 = half_image[{2'(pc), line, 1'b1}];
    data = {sector1[255:0], sector0[255:0]};
    mac = {sector1[279:256], sector0[287:256]};
    slot_field = sector1[287:280];
    page = line[LINE_W-1:4];
    key = line_key(pc, line);
    lines_checked++;
    if (slot_field == SLOT_POISON) begin
      lines_poisoned++;
      return;
    end
    if (slot_field >= 8'd64) begin
      fail($sformatf("pc%0d: line %h written with slot field %h", pc, line, slot_field));
      return;
    end
    slot = slot_field[5:0];
    ids[0] = slot_key[slot];
    ids[1] = slot_prev_key[slot];
    if (ids[0] < 0 && ids[1] < 0) begin
      fail($sformatf("pc%0d: line %h written under slot %0d, which is not loaded", pc, line, slot));
      return;
    end

    // search upward from the line's last version, else from the page's
    if (last_version.exists(key)) begin
      low = last_version[key] + 1;
    end else begin
      low = page_base.exists(page) ? page_base[page] : 0;
      if (page_max_version.exists(page) && (page_max_version[page] & ~longint'(15)) - 16 > low)
        low = (page_max_version[page] & ~longint'(15)) - 16;
    end
    peak = page_max_version.exists(page) ? page_max_version[page] : low;
    high = ((peak > low ? peak : low) | 15) + 48;
    if (high > 64'hFFFF_FFFF)
      high = 64'hFFFF_FFFF;
    found = -1;
    for (int i = 0; i < 2 && found < 0; i++) begin
      if (ids[i] < 0)
        continue;
      hash = line_hash(data, key_powers(key_h[ids[i]]));
      for (longint v = low; v <= high && found < 0; v++)
        if ((hash[55:0] ^ line_pad(line, 32'(v), slot, key_c[ids[i]], 2'(pc))[55:0]) == mac)
          found = v;
      // name a reused version if that is what the MAC shows
      if (found < 0 && last_version.exists(key))
        for (longint v = last_version[key]; v >= 0 && v > last_version[key] - 48 && found < 0; v--)
          if ((hash[55:0] ^ line_pad(line, 32'(v), slot, key_c[ids[i]], 2'(pc))[55:0]) == mac) begin
            fail($sformatf("pc%0d: line %h written again under version %h, at or below its last %h",
                           pc, line, v, last_version[key]));
            return;
          end
    end
    if (found < 0) begin
      fail($sformatf("pc%0d: MAC %h of line %h (slot %0d) matches no version in %h..%h", pc, mac, line, slot,
                     low, high));
      return;
    end
    if (used_version.exists({2'(pc), line, 32'(found)}))
      fail($sformatf("pc%0d: version %h used twice for line %h", pc, found, line));
    used_version[{2'(pc), line, 32'(found)}] = 1'b1;
    last_version[key] = found;
    if (!page_max_version.exists(page) || page_max_version[page] < found)
      page_max_version[page] = found;
  endfunction

  // DRAM request seen at the port
  function automatic void dram_request(input int pc, input logic write, input logic [ADDR_W-1:0] addr,
                                       input logic [255:0] wdata, input logic [31:0] sband);
    logic [28:0] key;
    logic [28:0] other;
    longint      offset;
    if (longint'(addr) >= region_end()) begin
      fail($sformatf("pc%0d: DRAM %s at %h, beyond the metadata region", pc, write ? "write" : "read", addr));
      return;
    end
    if (rebase_watch && addr[ADDR_W-1:5] == rebase_watch_page && !(pc == 0 && addr[4:1] == 4'hF))
      rebase_request(pc, write, addr);
    if (!write)
      return;
    if (addr[ADDR_W-1:5] >= meta_base) begin
      meta_writes++;
      offset = longint'(addr) - longint'(meta_base) * 32;
      if (offset < meta_base) begin
        if (wdata[255:64] != '0 || sband != '0)
          fail($sformatf("pc%0d: delta sector %h written with nonzero spare bits", pc, addr));
      end else if (wdata[255:39] != '0 || sband != '0) begin
        fail($sformatf("pc%0d: counter sector %h written with nonzero spare bits", pc, addr));
      end else if (wdata[38:32] != secded_check(wdata[31:0])) begin
        fail($sformatf("pc%0d: counter sector %h written as %h, whose check bits are wrong", pc, addr, wdata[38:0]));
      end
      return;
    end
    key = {2'(pc), addr};
    other = {2'(pc), addr[ADDR_W-1:1], ~addr[0]};
    half_image[key] = {sband, wdata};
    if (half_fresh.exists(other)) begin
      half_fresh.delete(other);
      check_line_write(pc, addr[ADDR_W-1:1]);
    end else if (half_fresh.exists(key)) begin
      fail($sformatf("pc%0d: sector %h written twice without the other sector of its line", pc, addr));
    end else begin
      half_fresh[key] = 1'b1;
    end
  endfunction

  // Only the rebase agents reach the watched page until its read-back, apart from the parked write of
  // line 15 in partition 0. A partition takes a key load only while its agent is idle, and KEY_LOAD
  // ends after all four have taken it, so an agent that was already working well before the end must
  // have finished by then. The margin covers the path from the take to the end of the AHB transfer.
  localparam int KEY_LOAD_END_CYCLES = 64;

  function automatic void rebase_request(input int pc, input logic write, input logic [ADDR_W-1:0] addr);
    rebase_last_request[pc] = core_cycle;
    if (rebase_first_request[pc] < 0) begin
      rebase_first_request[pc] = core_cycle;
      return;
    end
    if (key_load_end_cycle > rebase_first_request[pc] + KEY_LOAD_END_CYCLES && core_cycle > key_load_end_cycle)
      fail($sformatf("pc%0d: rebase %0s of sector %h %0d cycles after KEY_LOAD ended, though the agent began at cycle %0d, before the load",
                     pc, write ? "write" : "read", addr, core_cycle - key_load_end_cycle, rebase_first_request[pc]));
  endfunction

  task automatic watch_rebase(input logic [PAGE_W-1:0] page);
    rebase_watch_page = page;
    for (int k = 0; k < 4; k++) begin
      rebase_first_request[k] = -1;
      rebase_last_request[k] = -1;
    end
    key_load_end_cycle = -1;
    for (int k = 0; k < 4; k++) begin
      stall_run[k] = 0;
      stall_longest[k] = 0;
    end
    rebase_watch = 1'b1;
  endtask

  // watch every port on the core clock
  always @(posedge clk_core) begin
    bit busy;
    core_cycle <= core_cycle + 1;
    busy = 1'b0;
    for (int k = 0; k < pc_count; k++) begin
      if (!discard) begin
        if (fe_req_valid[k] && fe_req_ready[k])
          accept(k, fe_req_write[k], fe_req_line[k], fe_req_addr[k], fe_req_slot[k], fe_req_wdata[k],
                 fe_req_mask[k]);
        if (fe_rsp_valid[k] && fe_rsp_ready[k])
          respond(k, fe_rsp_rdata[k], fe_rsp_poison[k]);
        if (dram_req_valid[k] && dram_req_ready[k])
          dram_request(k, dram_req_write[k], dram_req_addr[k], dram_req_wdata[k], dram_req_sband[k]);

        // sector 1 of a line command is taken whenever it is offered
        if (half_line[k].valid && fe_req_valid[k] && !fe_req_ready[k] && fe_req_line[k] && fe_req_addr[k][0])
          fail($sformatf("pc%0d: sector 1 of line %h held after its sector 0 was taken", k, half_line[k].line));

        // held outputs stay as they were
        if (prev_rsp_valid[k] && !prev_rsp_ready[k] &&
            (!fe_rsp_valid[k] || fe_rsp_rdata[k] != prev_rsp_rdata[k] || fe_rsp_poison[k] != prev_rsp_poison[k]))
          fail($sformatf("pc%0d: front-end return changed while held", k));
        if (prev_dram_valid[k] && !prev_dram_ready[k] &&
            (!dram_req_valid[k] ||
             {dram_req_write[k], dram_req_addr[k], dram_req_wdata[k], dram_req_sband[k]} != prev_dram_word[k]))
          fail($sformatf("pc%0d: DRAM request changed while held", k));
      end

      // longest wait of an offered transfer once the agent has begun on the watched page
      if (stall_watch && rebase_first_request[k] >= 0) begin
        stall_run[k] = (fe_req_valid[k] === 1'b1 && fe_req_ready[k] !== 1'b1) ? stall_run[k] + 1 : 0;
        if (stall_run[k] > stall_longest[k])
          stall_longest[k] = stall_run[k];
      end

      // no port is ready behind a reset, nor before the engine is enabled
      if (!ready_allowed && core_cycle >= reset_cycle + RESET_SEEN_CYCLES && fe_req_ready[k] === 1'b1)
        fail($sformatf("pc%0d: fe_req_ready high before enable, or in reset", k));
      if (core_cycle >= reset_cycle + RESET_SEEN_CYCLES &&
          $isunknown({fe_req_ready[k], fe_rsp_valid[k], dram_req_valid[k], dram_rsp_ready[k]}))
        fail($sformatf("pc%0d: unknown control output", k));

      prev_rsp_valid[k] <= fe_rsp_valid[k];
      prev_rsp_ready[k] <= fe_rsp_ready[k];
      prev_rsp_rdata[k] <= fe_rsp_rdata[k];
      prev_rsp_poison[k] <= fe_rsp_poison[k];
      prev_dram_valid[k] <= dram_req_valid[k];
      prev_dram_ready[k] <= dram_req_ready[k];
      prev_dram_word[k] <= {dram_req_write[k], dram_req_addr[k], dram_req_wdata[k], dram_req_sband[k]};
      busy |= dram_req_valid[k] === 1'b1 || fe_rsp_valid[k] === 1'b1 ||
              (fe_req_valid[k] === 1'b1 && fe_req_ready[k] === 1'b1);
    end
    quiet_cycles <= busy ? 0 : quiet_cycles + 1;
  end

  // stop the run at once
  function automatic void fatal(input string message);
    if (finishing)
      return;
    fail(message);
    finishing = 1'b1;
    $error("BENCH FAIL: %s", message);
    $finish;
  endfunction

  // DRAM models by pseudo-channel
  function automatic logic [287:0] dram_peek(input int pc, input logic [ADDR_W-1:0] addr);
    case (pc)
      0: return u_dram0.peek(addr);
      1: return u_dram1.peek(addr);
      2: return u_dram2.peek(addr);
      default: return u_dram3.peek(addr);
    endcase
  endfunction

  task automatic dram_poke(input int pc, input logic [ADDR_W-1:0] addr, input logic [287:0] word);
    case (pc)
      0: u_dram0.poke(addr, word);
      1: u_dram1.poke(addr, word);
      2: u_dram2.poke(addr, word);
      default: u_dram3.poke(addr, word);
    endcase
  endtask

  task automatic dram_configure(input int latency, input int jitter, input int ready_pct, input int gap_pct);
    u_dram0.configure(latency, jitter, ready_pct, gap_pct);
    u_dram1.configure(latency, jitter, ready_pct, gap_pct);
    u_dram2.configure(latency, jitter, ready_pct, gap_pct);
    u_dram3.configure(latency, jitter, ready_pct, gap_pct);
  endtask

  task automatic dram_seed(input logic [31:0] seed);
    u_dram0.set_seed(seed);
    u_dram1.set_seed(seed);
    u_dram2.set_seed(seed);
    u_dram3.set_seed(seed);
  endtask

  function automatic int dram_pending();
    return u_dram0.outstanding() + u_dram1.outstanding() + u_dram2.outstanding() + u_dram3.outstanding();
  endfunction

  // register access through the AHB-Lite master
  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int status);
    u_ahb.access(write, addr, wdata, 3'd2, rdata, error, status);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    int          status;
    reg_access(1'b1, addr, data, rdata, error, status);
    if (status == 2)
      fatal($sformatf("AHB write of %h to %h timed out", data, addr));
    else if (status == 1)
      fail($sformatf("AHB write to %h cut by a reset", addr));
    else if (error)
      fail($sformatf("AHB write of %h to %h answered ERROR", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    int   status;
    reg_access(1'b0, addr, 32'h0, data, error, status);
    if (status == 2)
      fatal($sformatf("AHB read of %h timed out", addr));
    else if (status == 1)
      fail($sformatf("AHB read of %h cut by a reset", addr));
    else if (error)
      fail($sformatf("AHB read of %h answered ERROR", addr));
  endtask

  // poll STATUS; ERROR is the answer while the core is still in reset, so it is retried
  task automatic wait_status(input int position, input longint budget, input string what);
    logic [31:0] value;
    logic        error;
    int          status;
    longint      start;
    start = core_cycle;
    value = '0;
    while (!value[position] && core_cycle - start < budget) begin
      reg_access(1'b0, REG_STATUS, 32'h0, value, error, status);
      if (status == 2)
        fatal("AHB read of STATUS timed out");
      if (status != 0 || error)
        value = '0;
    end
    if (!value[position])
      fatal($sformatf("STATUS.%s still clear after %0d core cycles", what, budget));
  endtask

  // forget everything that a core reset discards
  task automatic clear_model();
    shadow.delete();
    delta_model.delete();
    counter_model.delete();
    half_image.delete();
    half_fresh.delete();
    last_version.delete();
    used_version.delete();
    page_max_version.delete();
    page_base.delete();
    for (int k = 0; k < 4; k++) begin
      fe_queue[k].delete();
      expect_q[k].delete();
      half_line[k].valid = 1'b0;
      accept_count[k] = 0;
    end
    for (int s = 0; s < 64; s++) begin
      slot_key[s] = -1;
      slot_prev_key[s] = -1;
      slot_loading[s] = 1'b0;
    end
    meta_refused_min = 0;
    meta_refused_max = 0;
    poison_min = 0;
    poison_max = 0;
    rebases_model = 0;
    refused_expected = 1'b0;
    refused_page_expected = '0;
  endtask

  // configure the metadata region and run the initialization walk
  task automatic bring_up(input int base);
    logic [31:0] value;
    $display("BENCH [%s] bring-up, metadata base %h", test_name, base);
    meta_base = base;
    wait_status(STATUS_CORE_READY, 4000, "CORE_READY");
    reg_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %h", value));
    reg_write(REG_META_BASE, 32'(base));
    reg_read(REG_META_BASE, value);
    if (value[21:0] != 22'(base))
      fail($sformatf("META_BASE reads %h after writing %h", value, base));
    reg_write(REG_CTRL, 32'h2);
    reg_read(REG_CTRL, value);
    if (value[1])
      fail("CTRL.INIT reads 1");
    wait_status(STATUS_INIT_DONE, 8 * region_end() + 4000, "INIT_DONE");
    check_walk();
  endtask

  // every delta and counter sector of the region reads zero after the walk
  task automatic check_walk();
    int wrong;
    for (int k = 0; k < 4; k++) begin
      wrong = 0;
      for (longint addr = longint'(meta_base) * 32; addr < region_end(); addr++)
        if (dram_peek(k, ADDR_W'(addr)) != '0)
          wrong++;
      if (wrong > 0)
        fail($sformatf("pc%0d: %0d metadata sectors not zero after the initialization walk", k, wrong));
    end
    $display("BENCH [%s] initialization walk checked, %0d sectors a pseudo-channel", test_name,
             region_end() - longint'(meta_base) * 32);
  endtask

  task automatic enable();
    @(negedge clk_core);
    ready_allowed = 1'b1;
    reg_write(REG_CTRL, 32'h1);
  endtask

  function automatic int new_key();
    logic [63:0] h;
    h = {$urandom, $urandom};
    if (h == '0)
      h = 64'h1;
    key_h.push_back(h);
    key_c.push_back({$urandom, $urandom, $urandom, $urandom});
    return key_h.size() - 1;
  endfunction

  // KEY_SLOT, then the hash-power and cipher words
  function automatic logic [11:0] key_register(input int index);
    if (index == 0)
      return REG_KEY_SLOT;
    if (index <= 8)
      return REG_KEY_HPOW + 12'(4 * (index - 1));
    return REG_KEY_CIPHER + 12'(4 * (index - 9));
  endfunction

  // stage a slot's key words in the fabric registers
  task automatic stage_key(input int slot, input int id);
    logic [383:0] words;
    words = {key_c[id], key_powers(key_h[id])};
    for (int i = 1; i <= key_words; i++)
      reg_write(key_register(i), words[32*(i-1) +: 32]);
    reg_write(REG_KEY_SLOT, 32'(slot));
  endtask

  // Read back every staged key word. A write to one word must leave the others as they were.
  task automatic check_staged_key(input int slot, input int id, input string what);
    logic [383:0] words;
    logic [31:0]  value;
    words = {key_c[id], key_powers(key_h[id])};
    for (int i = 0; i <= key_words; i++) begin
      reg_read(key_register(i), value);
      if (i == 0 && value != 32'(slot))
        fail($sformatf("KEY_SLOT reads %h %s, written %h", value, what, slot));
      else if (i > 0 && value != words[32*(i-1) +: 32])
        fail($sformatf("key register %h reads %h %s, written %h", key_register(i), value, what,
                       words[32*(i-1) +: 32]));
    end
    $display("BENCH [%s] staged key words of slot %0d read back %s", test_name, slot, what);
  endtask

  // stage a slot's key words and load them into every partition
  task automatic load_key(input int slot, input int id);
    stage_key(slot, id);
    @(negedge clk_core);
    if (id != slot_key[slot]) begin
      slot_prev_key[slot] = slot_key[slot];
      slot_loading[slot] = 1'b1;
    end
    $display("BENCH [%s] key load of slot %0d starts at core cycle %0d", test_name, slot, core_cycle);
    reg_write(REG_KEY_LOAD, 32'h1);
    @(negedge clk_core);
    key_load_end_cycle = core_cycle;
    $display("BENCH [%s] key load of slot %0d ends at core cycle %0d", test_name, slot, core_cycle);
    slot_key[slot] = id;
    slot_loading[slot] = 1'b0;
  endtask

  // queue commands; call at a falling core edge
  task automatic push(input int pc, input logic write, input logic line, input logic [ADDR_W-1:0] addr,
                      input logic [5:0] slot, input logic [255:0] wdata, input logic [31:0] mask);
    fe_queue[pc].push_back('{write: write, line: line, addr: addr, slot: slot, wdata: wdata, mask: mask});
  endtask

  task automatic write_line(input int pc, input logic [LINE_W-1:0] line, input logic [5:0] slot,
                            input logic [511:0] data);
    push(pc, 1'b1, 1'b1, {line, 1'b0}, slot, data[255:0], '1);
    push(pc, 1'b1, 1'b1, {line, 1'b1}, slot, data[511:256], '1);
  endtask

  task automatic masked_line(input int pc, input logic [LINE_W-1:0] line, input logic [5:0] slot,
                             input logic [511:0] data, input logic [31:0] mask0, input logic [31:0] mask1);
    push(pc, 1'b1, 1'b1, {line, 1'b0}, slot, data[255:0], mask0);
    push(pc, 1'b1, 1'b1, {line, 1'b1}, slot, data[511:256], mask1);
  endtask

  task automatic read_line(input int pc, input logic [LINE_W-1:0] line, input logic [5:0] slot);
    push(pc, 1'b0, 1'b1, {line, 1'b0}, slot, '0, '0);
    push(pc, 1'b0, 1'b1, {line, 1'b1}, slot, '0, '0);
  endtask

  task automatic write_sector(input int pc, input logic [ADDR_W-1:0] addr, input logic [5:0] slot,
                              input logic [255:0] data, input logic [31:0] mask);
    push(pc, 1'b1, 1'b0, addr, slot, data, mask);
  endtask

  task automatic read_sector(input int pc, input logic [ADDR_W-1:0] addr, input logic [5:0] slot);
    push(pc, 1'b0, 1'b0, addr, slot, '0, '0);
  endtask

  function automatic int queued();
    int total;
    total = 0;
    for (int k = 0; k < 4; k++)
      total += fe_queue[k].size() + expect_q[k].size();
    return total;
  endfunction

  // wait until every command is taken, every read returned and the DRAM ports are quiet
  task automatic drain(input longint budget, input string what);
    longint start;
    start = core_cycle;
    @(negedge clk_core);
    while ((queued() > 0 || dram_pending() > 0 || quiet_cycles < QUIET_CYCLES) && core_cycle - start < budget)
      @(negedge clk_core);
    if (queued() > 0 || quiet_cycles < QUIET_CYCLES) begin
      for (int k = 0; k < pc_count; k++)
        $display("BENCH [%s] pc%0d: %0d transfers queued%s, %0d returns outstanding%s, fe_req_ready %0d", test_name, k,
                 fe_queue[k].size(),
                 fe_queue[k].size() > 0 ? $sformatf(" (next %s of sector %h)", fe_queue[k][0].write ? "write" : "read",
                                                     fe_queue[k][0].addr) : "",
                 expect_q[k].size(),
                 expect_q[k].size() > 0 ? $sformatf(" (oldest sector %h, accepted at cycle %0d)", expect_q[k][0].addr,
                                                     expect_q[k][0].cycle) : "",
                 fe_req_ready[k]);
      fatal($sformatf("%s did not drain in %0d cycles: %0d commands and returns outstanding, %0d DRAM returns due",
                      what, budget, queued(), dram_pending()));
    end
    $display("BENCH [%s] %s drained at core cycle %0d", test_name, what, core_cycle);
  endtask

  task automatic traffic(input int latency, input int jitter, input int dram_ready_pct, input int dram_gap_pct,
                         input int fe_gap, input int rsp_pct);
    dram_configure(latency, jitter, dram_ready_pct, dram_gap_pct);
    for (int k = 0; k < 4; k++) begin
      fe_gap_pct[k] = fe_gap;
      rsp_ready_pct[k] = rsp_pct;
    end
  endtask

  // status counters against the model
  task automatic check_counts(input bit rebases_exact);
    logic [31:0] value;
    reg_read(REG_META_REFUSED, value);
    if (value < 32'(meta_refused_min) || value > 32'(meta_refused_max))
      fail($sformatf("META_REFUSED reads %0d, expected %0d..%0d", value, meta_refused_min, meta_refused_max));
    reg_read(REG_POISON_STORED, value);
    if (value < 32'(poison_min) || value > 32'(poison_max))
      fail($sformatf("POISON_STORED reads %0d, expected %0d..%0d", value, poison_min, poison_max));
    reg_read(REG_REBASES, value);
    if (rebases_exact ? value != 32'(rebases_model) : (rebases_model == 0) != (value == 0))
      fail($sformatf("REBASES reads %0d, the model has %0d", value, rebases_model));
    reg_read(REG_STATUS, value);
    if (value[STATUS_KEY_BUSY])
      fail("STATUS.KEY_BUSY reads 1 with no key load pending");
    if (value[STATUS_REFUSED] != refused_expected)
      fail($sformatf("STATUS.REBASE_REFUSED reads %0d, expected %0d", value[STATUS_REFUSED], refused_expected));
    if (refused_expected) begin
      reg_read(REG_REFUSED_PAGE, value);
      if (value[21:0] != refused_page_expected)
        fail($sformatf("REFUSED_PAGE reads %h, expected %h", value[21:0], refused_page_expected));
    end
    $display("BENCH [%s] status counters checked: refused %0d..%0d, poisoned %0d..%0d, rebases %0d",
             test_name, meta_refused_min, meta_refused_max, poison_min, poison_max, rebases_model);
  endtask

  // power-up: both resets from time zero
  task automatic power_up();
    discard = 1'b1;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (POWER_UP_FABRIC_CYCLES) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    clear_model();
    discard = 1'b0;
  endtask

  // sustained full-line traffic that hits, all four streams in step (DR-12, DR-4)
  task automatic test_workload();
    int         lines;
    int         passes;
    logic [5:0] slot;
    real        worst;
    real        rate;
    slot = 6'd5;
    lines = 16 * page_lines;
    passes = 2 + 2 * scale;
    bring_up(64);
    load_key(slot, new_key());
    enable();
    traffic(24, 0, 100, 0, 0, 100);
    @(negedge clk_core);
    for (int k = 0; k < pc_count; k++)
      accept_count[k] = 0;
    window_first = 2 * lines + 64;
    window_last = passes * 2 * lines - 16;
    for (int pass = 0; pass < passes; pass++)
      for (int l = 0; l < lines; l++)
        for (int k = 0; k < pc_count; k++)
          if (pass % 2 == 0)
            write_line(k, LINE_W'(l), slot, random_line());
          else
            read_line(k, LINE_W'(l), slot);
    drain(40000, "workload");
    worst = 0.0;
    for (int k = 0; k < pc_count; k++) begin
      rate = real'(window_last_cycle[k] - window_first_cycle[k]) / real'(window_last - window_first);
      $display("BENCH [%s] pc%0d: %0d sectors in %0d cycles over the steady window", test_name, k,
               window_last - window_first, window_last_cycle[k] - window_first_cycle[k]);
      if (rate > worst)
        worst = rate;
    end
    $display("FIGURE cycles_per_sector %0.4f", worst);
    $display("FIGURE hash_lanes %0d", HASH_LANES);
    if (worst * HASH_LANES > 4.0)
      $display("BENCH [%s] note: the sector rate misses its goal (%0.3f x %0d lanes)", test_name, worst, HASH_LANES);
    check_counts(1'b1);
  endtask

  // same-line and same-page order, back-to-back line writes and read-modify-writes (DR-4, DR-10)
  task automatic test_order();
    logic [5:0]        slots [4];
    logic [5:0]        slot;
    logic [LINE_W-1:0] line;
    int                pick;
    slots = '{6'd0, 6'd5, 6'd33, 6'd63};
    bring_up(64);
    preload_scattered(8, 16);
    for (int i = 0; i < pc_count; i++)
      load_key(slots[i], new_key());
    enable();
    traffic(20, 8, 100, 0, 10, 100);
    @(negedge clk_core);
    for (int k = 0; k < pc_count; k++) begin
      slot = slots[k];

      // one line written, read and merged back to back
      line = {22'(8 + k), 4'd3};
      write_line(k, line, slot, random_line());
      read_line(k, line, slot);
      write_line(k, line, slot, random_line());
      read_line(k, line, slot);
      masked_line(k, line, slot, random_line(), random_mask(), random_mask());
      read_line(k, line, slot);
      write_sector(k, {line, 1'b1}, slot, random_sector(), random_mask());
      read_sector(k, {line, 1'b1}, slot);
      read_sector(k, {line, 1'b0}, slot);
      write_sector(k, {line, 1'b0}, slot, random_sector(), '1);
      read_line(k, line, slot);

      // DR-4 and DR-10: a stream of full lines through one page, twice, read back
      for (int i = 0; i < page_lines; i++)
        write_line(k, {22'd20, 4'(i)}, slot, random_line());
      for (int i = 0; i < page_lines; i++)
        read_line(k, {22'd20, 4'(i)}, slot);
      for (int i = 0; i < page_lines; i++)
        write_line(k, {22'd20, 4'(15 - i)}, slot, random_line());
      for (int i = 0; i < page_lines; i++)
        read_line(k, {22'd20, 4'(i)}, slot);

      // same page, reads between writes, some of lines not yet written
      for (int i = 0; i < page_lines; i++) begin
        write_line(k, {22'd21, 4'(i)}, slot, random_line());
        read_line(k, {22'd21, 4'((i + 9) % 16)}, slot);
        read_sector(k, {22'd21, 4'(i), 1'(i % 2)}, slot);
      end

      // single-sector and masked writes on written lines
      for (int i = 0; i < page_lines; i++)
        write_line(k, {22'd22, 4'(i)}, slot, random_line());
      for (int j = 0; j < 40 * scale; j++) begin
        pick = $urandom_range(15);
        write_sector(k, {22'd22, 4'(pick), 1'($urandom_range(1))}, slot, random_sector(),
                     (j % 5 == 0) ? '1 : random_mask());
        if (j % 3 == 0)
          read_line(k, {22'd22, 4'(pick)}, slot);
      end
      for (int i = 0; i < page_lines / 2; i++)
        masked_line(k, {22'd22, 4'(i)}, slot, random_line(), random_mask(), (i % 2 == 0) ? '1 : random_mask());
      for (int i = 0; i < page_lines; i++)
        read_line(k, {22'd22, 4'(i)}, slot);
    end
    drain(40000, "ordering traffic");
    check_counts(1'b0);
  endtask

  // wait a number of core cycles
  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // counter sector of page p in pseudo-channel p[1:0], preloaded after the walk
  task automatic preload_counter(input logic [PAGE_W-1:0] page, input logic [31:0] count);
    logic [ADDR_W-1:0] addr;
    if (count[3:0] != 4'd0)
      fatal($sformatf("counter preload %h of page %h is not a multiple of 16", count, page));
    addr = ADDR_W'(longint'(meta_base) * 32 + meta_base + (page >> 2));
    dram_poke(int'(page[1:0]), addr, {249'b0, secded_check(count), count});
    counter_model[page] = count;
    page_base[page] = count;
  endtask

  // Preload counters with scattered bits, so that every bit of a counter reply is exercised on its way
  // through the banks and the crossbar's queues. They stay far below the rebase limit.
  task automatic preload_scattered(input int first_page, input int pages);
    logic [31:0] count;
    for (int p = first_page; p < first_page + pages; p++) begin
      count = $urandom & 32'hFFFF_FFF0;
      if (count[31:16] == 16'hFFFF)
        count[16] = 1'b0;
      preload_counter(22'(p), count);
    end
  endtask

  // delta overflow and rebase under traffic, and refused rebases
  task automatic test_rebase();
    bring_up(64);
    load_key(1, new_key());
    load_key(2, new_key());
    preload_counter(22'd4, 32'hFFFF_FFE0);
    preload_counter(22'd8, 32'hFFFF_FFF0);
    enable();
    traffic(24, 4, 100, 0, 0, 100);
    @(negedge clk_core);

    // DR-2: pseudo-channel 0 overflows a line while all four stream through its page
    for (int round = 0; round < 2 * scale; round++)
      for (int i = 0; i < page_lines; i++)
        for (int k = 0; k < pc_count; k++)
          write_line(k, {22'd30, 4'(i)}, 6'd1, random_line());
    drain(20000, "page 30 set-up");
    for (int n = 0; n < delta_span + 4; n++) begin
      write_line(0, {22'd30, 4'd0}, 6'd1, random_line());
      for (int k = 1; k < pc_count; k++) begin
        write_line(k, {22'd30, 4'(n % 16)}, 6'd1, random_line());
        read_line(k, {22'd30, 4'((n + 5) % 16)}, 6'd1);
      end
      read_line(0, {22'd30, 4'(n % 16)}, 6'd1);
    end
    drain(20000, "overflow under traffic");

    // overflows in four pages at once, then two partitions on one page
    for (int n = 0; n < delta_span + 1; n++)
      for (int k = 0; k < pc_count; k++)
        write_line(k, {22'(32 + k), 4'd5}, 6'd2, random_line());
    for (int n = 0; n < delta_span; n++) begin
      write_line(0, {22'd36, 4'd3}, 6'd1, random_line());
      write_line(1, {22'd36, 4'd7}, 6'd1, random_line());
      read_line(2, {22'd36, 4'd3}, 6'd1);
    end
    drain(20000, "concurrent overflows");
    for (int k = 0; k < pc_count; k++)
      for (int i = 0; i < page_lines; i++) begin
        read_line(k, {22'd30, 4'(i)}, 6'd1);
        read_line(k, {22'(32 + k), 4'(i)}, 6'd2);
      end
    drain(20000, "read-back after rebases");

    // DR-7: a rebase that reaches the limit, then refused rebases with the sticky status
    // One partition alone overflows each page here, so REBASES must step by exactly the model's count.
    rebases_mark();
    for (int n = 0; n < 2 * delta_span; n++) begin
      write_line(3, {22'd4, 4'd0}, 6'd2, random_line());
      read_line(3, {22'd4, 4'd0}, 6'd2);
    end
    drain(20000, "page 4 up to its limit");
    rebases_step("page 4 up to its limit");
    for (int n = 0; n < delta_span + 1; n++) begin
      write_line(1, {22'd8, 4'd2}, 6'd2, random_line());
      read_line(1, {22'd8, 4'd2}, 6'd2);
    end
    write_line(1, {22'd8, 4'd3}, 6'd2, random_line());
    read_line(1, {22'd8, 4'd3}, 6'd2);
    drain(20000, "refused rebases");
    rebases_step("refused rebases");

    // Refused ends of page 4 while the other partitions look up counters. Each write of its line at
    // delta 15 is refused again, and the reads go over 24 pages of scattered counters, more than a
    // page-counter buffer holds, so that lookups wait at every end. Gaps between the commands move
    // the ends against the stream, so that they meet every entry of the tracker.
    preload_scattered(40, 24);
    for (int p = 40; p < 64; p++)
      for (int k = 0; k < 3; k++)
        write_line(k, {22'(p), 4'(p % 16)}, 6'd2, random_line());
    drain(20000, "lines under scattered counters");
    traffic(24, 4, 100, 0, 15, 100);
    @(negedge clk_core);
    for (int n = 0; n < 64; n++)
      write_line(3, {22'd4, 4'd0}, 6'd2, random_line());
    for (int n = 0; n < 960; n++)
      for (int k = 0; k < 3; k++)
        read_sector(k, {22'(40 + (7 * n + 5 * k) % 24), 4'((40 + (7 * n + 5 * k) % 24) % 16), 1'(n % 2)}, 6'd2);
    drain(20000, "lookups across refused ends");
    traffic(24, 4, 100, 0, 0, 100);
    rebases_step("refused ends under lookups");
    check_counts(1'b0);
    check_refused_clear();
  endtask

  // A transfer offered to a partition that holds nothing of a page under rebase waits at most the
  // tracker's window, 32 entries of an 8-cycle line, since the rebase holds only its own page.
  localparam int OTHER_PAGE_STALL_CYCLES = 256;

  // Reads and merges on other pages while a page is rebased. Every partition streams them over 32
  // pages of scattered counters, more than its page-counter buffer holds, so that lookups are in
  // flight when the command and the end arrive, and their pads and hashes meet the agents' own.
  task automatic other_pages_in_rebase(input int round);
    logic [PAGE_W-1:0] page;
    logic [LINE_W-1:0] line;
    int                requester;
    int                pick;
    page = 22'(100 + round);
    requester = round % pc_count;

    // every line of the page written, and one of the requester's at delta 15
    for (int k = 0; k < pc_count; k++)
      for (int i = (k == requester) ? 1 : 0; i < page_lines; i++)
        write_line(k, {page, 4'(i)}, 6'd1, random_line());
    delta_to_limit(requester, {page, 4'd0});
    drain(20000, $sformatf("page %0d before its rebase", page));

    // overflow the page, with the other pages' traffic right behind, and in every other round
    // with the DRAM requests held back, so that the agents' writes wait
    if (round % 2 == 1)
      traffic(24, 4, 30, 0, 0, 100);
    watch_rebase(page);
    stall_watch = 1'b1;
    write_line(requester, {page, 4'd0}, 6'd1, random_line());
    for (int n = 0; n < 160; n++)
      for (int k = 0; k < pc_count; k++) begin
        pick = (7 * n + 3 * k + 11 * round) % 32;
        line = {22'(64 + pick), 4'(pick % 16)};
        case (n % 4)
          0, 1:    read_sector(k, {line, 1'(n / 4 % 2)}, 6'd1);
          2:       read_line(k, line, 6'd1);
          default: begin
            pick = (5 * (n / 4) + 3 * k + 7 * round) % 32;
            write_sector(k, {22'(64 + pick), 4'(pick % 16), 1'(n / 4 % 2)}, 6'd1, random_sector(), random_mask());
          end
        endcase
      end
    drain(30000, $sformatf("other pages while page %0d is rebased", page));
    rebase_watch = 1'b0;
    stall_watch = 1'b0;
    traffic(24, 4, 100, 0, 0, 100);

    // the partitions that hold nothing of the page kept taking transfers
    for (int k = 0; k < pc_count; k++) begin
      $display("BENCH [%s] pc%0d: agent on page %0d from cycle %0d to %0d, longest wait of an offered transfer %0d cycles",
               test_name, k, page, rebase_first_request[k], rebase_last_request[k], stall_longest[k]);
      if (rebase_first_request[k] < 0)
        fail($sformatf("pc%0d: no DRAM request of page %0d during its rebase", k, page));
      else if (k != requester && stall_longest[k] >= OTHER_PAGE_STALL_CYCLES)
        fail($sformatf("pc%0d: a transfer for another page waited %0d cycles while page %0d was rebased", k,
                       stall_longest[k], page));
    end

    // the rebased page reads back
    for (int k = 0; k < pc_count; k++)
      for (int i = 0; i < page_lines; i++)
        read_line(k, {page, 4'(i)}, 6'd1);
    drain(20000, $sformatf("page %0d read back after its rebase", page));
  endtask

  // DR-3: lookups in flight when a rebase command arrives
  task automatic test_rebase_race();
    logic [LINE_W-1:0] line;
    bring_up(128);
    load_key(1, new_key());
    enable();
    traffic(24, 4, 100, 0, 0, 100);
    @(negedge clk_core);

    // first lookups of pseudo-channels 1 to 3 at a page, swept around the command
    for (int offset = 0; offset < 20 * scale; offset++) begin
      line = {22'(40 + offset), 4'd0};
      for (int n = 0; n < delta_span - 1; n++)
        write_line(0, line, 6'd1, random_line());
      drain(20000, "delta at 15");
      write_line(0, line, 6'd1, random_line());
      idle_cycles(offset);
      for (int k = 1; k < pc_count; k++) begin
        write_line(k, {22'(40 + offset), 4'(k)}, 6'd1, random_line());
        read_line(k, {22'(40 + offset), 4'(k)}, 6'd1);
      end
      read_line(0, line, 6'd1);
      drain(20000, $sformatf("lookup %0d cycles after the overflow", offset));
    end

    // lookups and traffic of other pages across the command and the end
    preload_scattered(64, 32);
    for (int j = 0; j < 32; j++)
      for (int k = 0; k < pc_count; k++)
        write_line(k, {22'(64 + j), 4'(j % 16)}, 6'd1, random_line());
    drain(20000, "lines of the other pages");
    for (int round = 0; round < 6 * scale; round++)
      other_pages_in_rebase(round);

    check_counts(1'b0);
  endtask

  // REBASES against the model over one phase of a run
  task automatic rebases_mark();
    reg_read(REG_REBASES, rebases_read_mark);
    rebases_model_mark = rebases_model;
  endtask

  task automatic rebases_step(input string what);
    logic [31:0] value;
    reg_read(REG_REBASES, value);
    if (value - rebases_read_mark != 32'(rebases_model - rebases_model_mark))
      fail($sformatf("REBASES went from %0d to %0d over %s, the model counts %0d completed rebases", rebases_read_mark,
                     value, what, rebases_model - rebases_model_mark));
    else
      $display("BENCH [%s] REBASES stepped by %0d over %s", test_name, value - rebases_read_mark, what);
    rebases_read_mark = value;
    rebases_model_mark = rebases_model;
  endtask

  // STATUS.REBASE_REFUSED is cleared by writing one
  task automatic check_refused_clear();
    logic [31:0] value;
    reg_write(REG_STATUS, 32'h8);
    reg_read(REG_STATUS, value);
    if (value[STATUS_REFUSED])
      fail("STATUS.REBASE_REFUSED stays set after writing one to it");
    refused_expected = 1'b0;
  endtask

  // one line in each of the four other pages of the delta set of page 16 + k
  task automatic evict_delta_rows();
    for (int way = 1; way <= delta_ways; way++)
      for (int k = 0; k < pc_count; k++) begin
        write_line(k, {22'(16 + k + 256 * way), 4'(way)}, 6'd7, random_line());
        read_line(k, {22'(16 + k + 256 * way), 4'(way)}, 6'd7);
      end
  endtask

  // the delta sector of an evicted page holds the deltas of its lines
  task automatic check_delta_rows();
    logic [63:0] row;
    logic [63:0] stored;
    logic [27:0] key;
    for (int k = 0; k < pc_count; k++) begin
      row = '0;
      for (int i = 0; i < page_lines; i++) begin
        key = line_key(k, {22'(16 + k), 4'(i)});
        row[4*i +: 4] = delta_model.exists(key) ? 4'(delta_model[key]) : 4'd0;
      end
      stored = dram_peek(k, ADDR_W'(longint'(meta_base) * 32 + 16 + k))[63:0];
      if (stored != row)
        fail($sformatf("pc%0d: delta sector of evicted page %0d holds %h, expected %h", k, 16 + k, stored, row));
    end
  endtask

  // counter and delta misses, crossed fills, dirty evictions of both caches
  task automatic test_miss();
    logic [PAGE_W-1:0] crossed [4];
    logic [PAGE_W-1:0] page;
    logic [38:0]       word;
    bring_up(16448);
    load_key(7, new_key());
    enable();
    traffic(28, 6, 100, 0, 0, 100);
    @(negedge clk_core);

    // DR-5: every partition's first lookups go to another partition's bank
    crossed = '{22'd1, 22'd4, 22'd3, 22'd2};
    for (int k = 0; k < pc_count; k++) begin
      write_line(k, {crossed[k], 4'd0}, 6'd7, random_line());
      read_line(k, {crossed[k] + 22'd4, 4'd1}, 6'd7);
    end
    for (int k = 0; k < pc_count; k++)
      read_line(k, {crossed[k], 4'd0}, 6'd7);
    drain(20000, "crossed fills");

    // a page written and evicted by four pages of its delta set, whose sector must then hold its deltas
    for (int k = 0; k < pc_count; k++)
      for (int i = 0; i < page_lines; i++)
        write_line(k, {22'(16 + k), 4'(i)}, 6'd7, random_line());
    evict_delta_rows();
    drain(30000, "delta evictions");
    check_delta_rows();

    // then read, evicted clean, read and written, evicted dirty, and read back
    for (int k = 0; k < pc_count; k++)
      for (int i = 0; i < page_lines; i++)
        read_line(k, {22'(16 + k), 4'(i)}, 6'd7);
    evict_delta_rows();
    for (int k = 0; k < pc_count; k++)
      for (int i = 0; i < page_lines; i++) begin
        read_line(k, {22'(16 + k), 4'(i)}, 6'd7);
        write_line(k, {22'(16 + k), 4'(i)}, 6'd7, random_line());
      end
    evict_delta_rows();
    drain(30000, "second delta evictions");
    check_delta_rows();
    for (int k = 0; k < pc_count; k++)
      for (int i = 0; i < page_lines; i++)
        read_line(k, {22'(16 + k), 4'(i)}, 6'd7);
    drain(20000, "delta read-back");

    // a rebased counter evicted by sixteen pages of its bank set, written back and fetched again
    for (int n = 0; n < delta_span; n++)
      write_line(0, {22'd5, 4'd9}, 6'd7, random_line());
    for (int k = 1; k < pc_count; k++)
      write_line(k, {22'd5, 4'd9}, 6'd7, random_line());
    drain(20000, "rebase of page 5");
    for (int way = 1; way <= 2 * counter_ways; way++)
      for (int k = 0; k < pc_count; k++)
        write_line(k, {22'(5 + 1024 * way), 4'(k)}, 6'd7, random_line());
    drain(30000, "counter evictions");
    word = dram_peek(1, ADDR_W'(longint'(meta_base) * 32 + meta_base + 1))[38:0];
    if (word != {secded_check(32'(counter_model[22'd5])), 32'(counter_model[22'd5])})
      fail($sformatf("counter sector of page 5 holds %h after its eviction, expected counter %h",
                     word, counter_model[22'd5]));
    for (int k = 0; k < pc_count; k++) begin
      read_line(k, {22'd5, 4'd9}, 6'd7);
      write_line(k, {22'd5, 4'd9}, 6'd7, random_line());
      read_line(k, {22'd5, 4'd9}, 6'd7);
    end
    drain(20000, "counter read-back");

    // random lines over conflicting sets
    for (int n = 0; n < 160 * scale; n++)
      for (int k = 0; k < pc_count; k++) begin
        page = 22'(2 + 256 * $urandom_range(6) + 4 * $urandom_range(1));
        if ($urandom_range(1) == 0)
          write_line(k, {page, 4'($urandom_range(15))}, 6'd7, random_line());
        else
          read_line(k, {page, 4'($urandom_range(15))}, 6'd7);
      end
    drain(40000, "random conflicts");
    check_counts(1'b0);
  endtask

  // mark a line of the image as failing its check
  function automatic void spoil(input int pc, input logic [LINE_W-1:0] line);
    logic [27:0] key;
    key = line_key(pc, line);
    if (shadow.exists(key))
      shadow[key].clean = 1'b0;
  endfunction

  task automatic dram_swap_line(input int first, input int second, input logic [LINE_W-1:0] line);
    logic [287:0] word;
    for (int sector = 0; sector < 2; sector++) begin
      word = dram_peek(first, {line, 1'(sector)});
      dram_poke(first, {line, 1'(sector)}, dram_peek(second, {line, 1'(sector)}));
      dram_poke(second, {line, 1'(sector)}, word);
    end
    spoil(first, line);
    spoil(second, line);
  endtask

  task automatic dram_flip(input int pc, input logic [ADDR_W-1:0] addr, input int position);
    logic [287:0] word;
    word = dram_peek(pc, addr);
    word[position] = ~word[position];
    dram_poke(pc, addr, word);
    spoil(pc, addr[ADDR_W-1:1]);
  endtask

  // swapped lines, bit flips, wrong and unloaded slots, bad slot fields and the metadata region
  task automatic test_poison();
    logic [LINE_W-1:0] line;
    logic [287:0]      image [2];
    logic [287:0]      word;
    logic [ADDR_W-1:0] region_sector;
    bring_up(64);
    load_key(1, new_key());
    load_key(2, new_key());
    enable();
    traffic(22, 6, 100, 0, 5, 100);
    @(negedge clk_core);

    // DR-1: one line, one page counter, one slot and delta in two pseudo-channels, swapped in DRAM
    for (int k = 0; k < pc_count; k++) begin
      write_line(k, {22'd12, 4'd3}, 6'd1, random_line());
      write_line(k, {22'd12, 4'd4}, 6'd1, random_line());
    end
    drain(20000, "lines to swap");
    dram_swap_line(0, 1, {22'd12, 4'd3});
    dram_swap_line(2, 3, {22'd12, 4'd3});
    dram_swap_line(1, 2, {22'd12, 4'd4});
    @(negedge clk_core);
    for (int k = 0; k < pc_count; k++) begin
      read_line(k, {22'd12, 4'd3}, 6'd1);
      read_line(k, {22'd12, 4'd4}, 6'd1);
    end
    drain(20000, "swapped lines");

    // bit flips in data, MAC and slot field, each read back poisoned
    for (int k = 0; k < pc_count; k++)
      for (int i = 0; i < page_lines / 2; i++)
        write_line(k, {22'd13, 4'(i)}, 6'd2, random_line());
    drain(20000, "lines to corrupt");
    for (int k = 0; k < pc_count; k++) begin
      dram_flip(k, {22'd13, 4'd0, 1'b0}, $urandom_range(255));
      dram_flip(k, {22'd13, 4'd1, 1'b1}, $urandom_range(255));
      dram_flip(k, {22'd13, 4'd2, 1'b0}, 256 + $urandom_range(31));
      dram_flip(k, {22'd13, 4'd3, 1'b1}, 256 + $urandom_range(23));
      dram_flip(k, {22'd13, 4'd4, 1'b1}, 280 + $urandom_range(5));
    end
    @(negedge clk_core);
    for (int k = 0; k < pc_count; k++)
      for (int i = 0; i < page_lines / 2; i++)
        read_line(k, {22'd13, 4'(i)}, 6'd2);
    drain(20000, "flipped bits");

    // DR-6: a masked write over a corrupted line keeps it poisoned
    for (int k = 0; k < pc_count; k++) begin
      masked_line(k, {22'd13, 4'd0}, 6'd2, random_line(), random_mask(), random_mask());
      write_sector(k, {22'd13, 4'd1, 1'b0}, 6'd2, random_sector(), '1);
      read_line(k, {22'd13, 4'd0}, 6'd2);
      read_line(k, {22'd13, 4'd1}, 6'd2);
    end
    drain(20000, "merges over corrupted lines");

    // DR-6: a rebase over a corrupted line leaves it unwritten and poisoned
    write_line(2, {22'd14, 4'd5}, 6'd2, random_line());
    drain(20000, "line to corrupt before a rebase");
    dram_flip(2, {22'd14, 4'd5, 1'b1}, 256 + $urandom_range(23));
    image[0] = dram_peek(2, {22'd14, 4'd5, 1'b0});
    image[1] = dram_peek(2, {22'd14, 4'd5, 1'b1});
    @(negedge clk_core);
    for (int n = 0; n < delta_span + 1; n++)
      write_line(2, {22'd14, 4'd6}, 6'd2, random_line());
    drain(20000, "rebase over a corrupted line");
    if (dram_peek(2, {22'd14, 4'd5, 1'b0}) != image[0] || dram_peek(2, {22'd14, 4'd5, 1'b1}) != image[1])
      fail("the rebase wrote back a line that fails its check");
    read_line(2, {22'd14, 4'd5}, 6'd2);
    read_line(2, {22'd14, 4'd6}, 6'd2);
    drain(20000, "read after the rebase");

    // wrong slot, unloaded slot, and a write on an unloaded slot
    for (int k = 0; k < pc_count; k++) begin
      write_line(k, {22'd15, 4'd0}, 6'd1, random_line());
      read_line(k, {22'd15, 4'd0}, 6'd2);
      read_sector(k, {22'd15, 4'd0, 1'b1}, 6'd9);
      read_line(k, {22'd15, 4'd0}, 6'd1);
      write_line(k, {22'd15, 4'd1}, 6'd9, random_line());
      write_sector(k, {22'd15, 4'd2, 1'b0}, 6'd9, random_sector(), random_mask());
      read_line(k, {22'd15, 4'd1}, 6'd9);
    end
    drain(20000, "slot checks");
    load_key(9, new_key());
    @(negedge clk_core);
    for (int k = 0; k < pc_count; k++) begin
      read_line(k, {22'd15, 4'd1}, 6'd9);
      write_sector(k, {22'd15, 4'd1, 1'b1}, 6'd9, random_sector(), random_mask());
      read_line(k, {22'd15, 4'd1}, 6'd9);
      write_line(k, {22'd15, 4'd2}, 6'd9, random_line());
      read_line(k, {22'd15, 4'd2}, 6'd9);
    end
    drain(20000, "slot loaded late");

    // slot fields of 64 and above with the MAC left as it was
    for (int k = 0; k < pc_count; k++)
      write_line(k, {22'd15, 4'd3}, 6'd1, random_line());
    drain(20000, "lines for bad slot fields");
    for (int k = 0; k < pc_count; k++) begin
      word = dram_peek(k, {22'd15, 4'd3, 1'b1});
      word[287:280] = (k % 2 == 0) ? 8'h41 : 8'hC1;
      dram_poke(k, {22'd15, 4'd3, 1'b1}, word);
      spoil(k, {22'd15, 4'd3});
    end
    @(negedge clk_core);
    for (int k = 0; k < pc_count; k++)
      read_line(k, {22'd15, 4'd3}, 6'd1);
    drain(20000, "bad slot fields");

    // the metadata region: reads poisoned, writes dropped, each transfer counted
    region_sector = ADDR_W'(longint'(meta_base) * 32 + 3);
    word = dram_peek(0, region_sector);
    for (int k = 0; k < pc_count; k++) begin
      read_sector(k, region_sector, 6'd1);
      write_sector(k, region_sector, 6'd1, random_sector(), '1);
      write_line(k, {22'(meta_base), 4'd2}, 6'd1, random_line());
      read_line(k, {22'h3F_FFFF, 4'hF}, 6'd1);
      write_line(k, {22'h20_0000, 4'd0}, 6'd1, random_line());
      read_line(k, {22'd12, 4'd4}, 6'd1);
    end
    drain(20000, "metadata-region requests");
    if (dram_peek(0, region_sector) != word)
      fail("a front-end write into the metadata region reached DRAM");
    check_counts(1'b0);
  endtask

  // key loads while traffic uses the same slot (DR-9)
  task automatic test_keys();
    int          first;
    int          second;
    logic [31:0] value;
    bring_up(64);
    first = new_key();
    load_key(3, first);
    check_staged_key(3, first, "after the load");
    load_key(4, new_key());
    enable();
    traffic(26, 6, 100, 0, 0, 100);
    @(negedge clk_core);
    for (int k = 0; k < pc_count; k++)
      for (int i = 0; i < 4 * page_lines; i++)
        write_line(k, LINE_W'(i), (i % 8 == 0) ? 6'd4 : 6'd3, random_line());
    drain(20000, "key set-up");

    // the same key loaded again under reads and writes of its slot
    @(negedge clk_core);
    for (int n = 0; n < 3 * scale; n++)
      for (int k = 0; k < pc_count; k++)
        for (int i = 0; i < 4 * page_lines; i++)
          if ((i + n) % 3 == 0)
            write_line(k, LINE_W'(i), (i % 8 == 0) ? 6'd4 : 6'd3, random_line());
          else
            read_line(k, LINE_W'(i), (i % 8 == 0) ? 6'd4 : 6'd3);
    idle_cycles(60);
    load_key(3, first);
    load_key(4, slot_key[4]);
    drain(30000, "same-key reload");

    // DR-9: new keys for slot 3 while its reads are between pad and hash
    @(negedge clk_core);
    for (int n = 0; n < 4 * scale; n++)
      for (int k = 0; k < pc_count; k++)
        for (int i = 0; i < 4 * page_lines; i++)
          read_line(k, LINE_W'(i), (i % 8 == 0) ? 6'd4 : 6'd3);
    idle_cycles(40);
    second = new_key();
    load_key(3, second);
    drain(30000, "new key under reads");

    // lines of slot 3 written under the new key, with a load of slot 4 under the traffic
    @(negedge clk_core);
    for (int k = 0; k < pc_count; k++)
      for (int i = 0; i < 4 * page_lines; i++) begin
        if (i % 8 != 0)
          write_line(k, LINE_W'(i), 6'd3, random_line());
        read_line(k, LINE_W'(i), (i % 8 == 0) ? 6'd4 : 6'd3);
      end
    idle_cycles(30);
    load_key(4, new_key());
    drain(30000, "writes under the new key");
    for (int k = 0; k < pc_count; k++)
      for (int i = 0; i < 4 * page_lines; i++)
        read_line(k, LINE_W'(i), (i % 8 == 0) ? 6'd4 : 6'd3);
    drain(20000, "read-back under the new keys");

    // fabric key registers read back, and an unmapped offset and a byte access give ERROR
    reg_read(REG_KEY_SLOT, value);
    if (value != 32'd4)
      fail($sformatf("KEY_SLOT reads %h", value));
    reg_read(REG_KEY_HPOW + 12'd4, value);
    if (value != key_powers(key_h[slot_key[4]])[63:32])
      fail($sformatf("KEY_HPOW1 reads %h", value));
    reg_read(REG_KEY_CIPHER + 12'd12, value);
    if (value != key_c[slot_key[4]][127:96])
      fail($sformatf("KEY_CIPHER3 reads %h", value));
    check_error_responses();

    // Repeated loads of an idle slot while reads of slot 3 stream through the hash. A load takes a
    // cycle of the key-power macro, in which the hash must neither pick nor select a line. Each burst
    // of reads fits in the tracker, so that the loads wait for no request at ingress, and the gaps
    // between the loads vary, so that they fall on every cycle of the hash's line step.
    load_key(5, new_key());
    for (int burst = 0; burst < 8; burst++) begin
      @(negedge clk_core);
      for (int k = 0; k < pc_count; k++)
        for (int i = 0; i < 28; i++)
          read_line(k, LINE_W'(8 * (i / 7) + 1 + (i + burst) % 7), 6'd3);
      idle_cycles(60);
      for (int n = 0; n < 8; n++) begin
        idle_cycles((3 * n + burst) % 11);
        reg_write(REG_KEY_LOAD, 32'h1);
      end
      wait_returns(10000, $sformatf("reads under loads of another slot, burst %0d", burst));
    end
    drain(30000, "reads under repeated loads of another slot");
    check_counts(1'b0);
  endtask

  // an unmapped offset and a sub-word access are answered ERROR
  task automatic check_error_responses();
    logic [31:0] value;
    logic        error;
    int          status;
    reg_access(1'b0, 12'h0F0, 32'h0, value, error, status);
    if (status != 0 || !error)
      fail($sformatf("unmapped read gives status %0d error %0d", status, error));
    u_ahb.access(1'b1, REG_KEY_SLOT, 32'h3, 3'd0, value, error, status);
    if (status != 0 || !error)
      fail($sformatf("byte write gives status %0d error %0d", status, error));
    u_ahb.access(1'b0, REG_STATUS, 32'h0, 3'd1, value, error, status);
    if (status != 0 || !error)
      fail($sformatf("halfword read of a core register gives status %0d error %0d", status, error));
  endtask

  // random mix of every command kind over a few pages; slot follows the line
  task automatic random_traffic(input int commands, input int pages, input int first_page, input bit wrong_slots);
    logic [LINE_W-1:0] line;
    logic [5:0]        slot;
    int                kind;
    for (int n = 0; n < commands; n++)
      for (int k = 0; k < pc_count; k++) begin
        line = {22'(first_page + $urandom_range(pages - 1)), 4'($urandom_range(15))};
        slot = 6'(line[1:0]);
        if (wrong_slots && $urandom_range(19) == 0)
          slot = slot ^ 6'd1;
        kind = $urandom_range(9);
        case (kind)
          0, 1:    write_line(k, line, slot, random_line());
          2, 3, 4: read_line(k, line, slot);
          5:       read_sector(k, {line, 1'($urandom_range(1))}, slot);
          6, 7:    write_sector(k, {line, 1'($urandom_range(1))}, slot, random_sector(),
                                ($urandom_range(3) == 0) ? '1 : random_mask());
          default: masked_line(k, line, slot, random_line(), random_mask(),
                               ($urandom_range(1) == 0) ? '1 : random_mask());
        endcase
      end
  endtask

  task automatic write_pages(input int pages, input int first_page);
    for (int p = first_page; p < first_page + pages; p++)
      for (int i = 0; i < page_lines; i++)
        for (int k = 0; k < pc_count; k++)
          write_line(k, {22'(p), 4'(i)}, 6'(i % 4), random_line());
  endtask

  // wait until every queued command is taken and every read returned
  task automatic wait_returns(input longint budget, input string what);
    longint start;
    start = core_cycle;
    @(negedge clk_core);
    while (queued() > 0 && core_cycle - start < budget)
      @(negedge clk_core);
    if (queued() > 0)
      fatal($sformatf("%s left %0d commands and returns outstanding after %0d cycles", what, queued(), budget));
    $display("BENCH [%s] %s returned at core cycle %0d", test_name, what, core_cycle);
  endtask

  // back-pressure on every ready and gaps in the DRAM returns
  task automatic test_stress();
    bring_up(64);
    preload_scattered(0, 64);
    for (int s = 0; s < pc_count; s++)
      load_key(s, new_key());
    enable();
    traffic(20, 12, 60, 30, 20, 50);
    for (int k = 0; k < pc_count; k++)
      fe_split_pct[k] = 30;
    @(negedge clk_core);
    write_pages(8, 0);
    drain(40000, "set-up under back-pressure");
    random_traffic(150, 8, 0, 1'b1);
    for (int n = 0; n < delta_span + 2; n++)
      write_line(0, {22'd3, 4'd1}, 6'd1, random_line());
    drain(60000, "mixed traffic under back-pressure");

    // returns nearly stopped, so the tracker and the return path fill
    for (int k = 0; k < pc_count; k++)
      fe_split_pct[k] = 0;
    traffic(36, 4, 90, 10, 0, 8);
    random_traffic(100, 8, 0, 1'b0);
    drain(60000, "slow returns");

    // DRAM requests nearly stopped
    traffic(24, 8, 10, 50, 0, 100);
    random_traffic(60, 8, 0, 1'b0);
    drain(60000, "slow DRAM");

    // Counter replies that meet at a port. A bank grants waiting lookups round-robin, one a cycle, so
    // when all four partitions look up pages of one bank together, the last one waits three cycles.
    // Each burst first sets the two banks' pointers two ports apart: partition 0 alone reads a page
    // of the first bank and partition 2 alone one of the second. Then all four read single sectors in
    // the two banks by turns, each on its own page, which its counter buffers do not hold. A reply
    // that waited then meets the other bank's reply at its port, and one of the two is held back in
    // the port's queue. The lines were written under the scattered counters, so a counter bit lost
    // in a queue fails the read's check.
    traffic(20, 0, 100, 0, 0, 100);
    for (int pass = 0; pass < 4; pass++) begin
      for (int m = 0; m < 6; m++)
        for (int k = 0; k < pc_count; k++)
          for (int i = 0; i < 2; i++) begin
            write_line(k, {22'(4 * m + pass), 4'(i)}, 6'd1, random_line());
            write_line(k, {22'(4 * m + (pass + 1) % 4), 4'(i)}, 6'd1, random_line());
          end
      drain(20000, $sformatf("lines in banks %0d and %0d", pass, (pass + 1) % 4));
      for (int burst = 0; burst < 8; burst++) begin
        read_sector(0, {22'(20 + pass), 4'd0, 1'b0}, 6'd1);
        read_sector(2, {22'(20 + (pass + 1) % 4), 4'd0, 1'b0}, 6'd1);
        wait_returns(10000, $sformatf("pointers of banks %0d and %0d set", pass, (pass + 1) % 4));
        for (int turn = 0; turn < 8; turn++)
          for (int k = 0; k < pc_count; k++)
            read_sector(k, {22'(4 * ((4 * burst + turn / 2 + k) % 5) + (pass + turn % 2) % 4), 4'(turn / 2 % 2),
                            1'(burst % 2)}, 6'd1);
        wait_returns(10000, $sformatf("burst %0d over banks %0d and %0d", burst, pass, (pass + 1) % 4));
      end
    end
    drain(20000, "replies of two banks at each port");

    // line writes in bursts over all 64 pages from all four partitions
    for (int round = 0; round < 6; round++) begin
      for (int n = 0; n < 16; n++)
        for (int k = 0; k < pc_count; k++)
          write_line(k, {22'($urandom_range(63)), 4'($urandom_range(15))}, 6'(n % 4), random_line());
      drain(20000, $sformatf("burst %0d of line writes over many pages", round));
    end
    check_counts(1'b0);
  endtask

  // assert one or both resets at a random point, hold each for its minimum length, release
  task automatic pulse_reset(input bit core, input bit fabric);
    #($urandom_range(700) * 0.001);
    if (core) begin
      rst_core_n = 1'b0;
      discard = 1'b1;
      ready_allowed = 1'b0;
      reset_cycle = core_cycle;
      for (int k = 0; k < pc_count; k++)
        fe_queue[k].delete();
    end
    if (fabric)
      rst_fabric_n = 1'b0;
    $display("BENCH [%s] %s%s reset asserted at %0t", test_name, core ? "core" : "", fabric ? " fabric" : "", $time);
    fork
      if (fabric) begin
        #(FABRIC_RESET_NS);
        @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
      end
      if (core) begin
        #(core_reset_ns);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    if (core) begin
      @(negedge clk_core);
      clear_model();
      discard = 1'b0;

      // an access in the first cycle after the release: held until the engine is enabled again
      read_line(0, {22'd1, 4'd1}, 6'd1);
    end
  endtask

  // after a core reset the core registers read zero and the fabric ones keep their values
  task automatic check_after_core_reset(input logic [31:0] key_slot);
    logic [31:0] value;
    logic        error;
    int          status;

    // the first access may still see the core in reset, and must then be ERROR
    u_ahb.access_now(1'b0, REG_META_BASE, 32'h0, 3'd2, value, error, status);
    if (status != 0)
      fail_once("core_core_register_read_right_after_the_core_reset_ended_with_status", $sformatf("core-register read right after the core reset ended with status %0d", status));
    else if (!error && value != 32'h0)
      fail_once("core_meta_base_reads", $sformatf("META_BASE reads %h right after a core reset", value));
    wait_status(STATUS_CORE_READY, 4000, "CORE_READY");
    reg_read(REG_STATUS, value);
    if (value[3:1] != 3'b0)
      fail_once("core_status_reads", $sformatf("STATUS reads %h after a core reset", value));
    for (int i = 0; i < 7; i++) begin
      if (i == 1)
        continue;
      reg_read(REG_CTRL + 12'(4 * i), value);
      if (value != 32'h0)
        fail_once("core_core_register", $sformatf("core register %h reads %h after a core reset", REG_CTRL + 12'(4 * i), value));
    end
    reg_read(REG_KEY_SLOT, value);
    if (value != key_slot)
      fail_once("core_key_slot_reads", $sformatf("KEY_SLOT reads %h after the reset, expected %h", value, key_slot));
  endtask

  task automatic start_engine(input int base);
    bring_up(base);
    for (int s = 0; s < pc_count; s++)
      load_key(s, new_key());
    enable();
  endtask

  // DR-8: the core reset alone in mid-traffic, from random points and in each cycle of a transfer
  task automatic test_reset_core();
    logic [31:0] value;
    logic        error;
    int          status;
    start_engine(64);
    traffic(22, 8, 90, 10, 10, 90);
    @(negedge clk_core);
    write_pages(4, 0);
    drain(30000, "set-up");
    for (int round = 0; round < 10 * scale; round++) begin
      random_traffic(40, 4, 0, 1'b0);
      idle_cycles(40 + $urandom_range(200));
      fork
        begin
          reg_access(1'b0, REG_REBASES, 32'h0, value, error, status);
          if (status != 0)
            fail($sformatf("a core-register read across the core reset ended with status %0d", status));
        end
        begin
          @(posedge clk_fabric);
          while (!u_ahb.busy())
            @(posedge clk_fabric);
          repeat (round % 10) @(posedge clk_fabric);
          pulse_reset(1'b1, 1'b0);
        end
      join
      check_after_core_reset(32'd3);
      start_engine(64);
      @(negedge clk_core);
      for (int k = 0; k < pc_count; k++)
        for (int i = 0; i < page_lines; i++)
          read_line(k, {22'd0, 4'(i)}, 6'(i % 4));
      write_pages(4, 0);
      random_traffic(40, 4, 0, 1'b0);
      drain(30000, $sformatf("traffic after core reset %0d", round));
    end
    check_counts(1'b0);
  endtask

  // fabric-register state after a fabric reset, with the core untouched
  task automatic check_after_fabric_reset(input int base);
    logic [31:0] value;
    logic        error;
    int          status;
    // a core register first, while an acknowledge of the cut access may still be on its way
    u_ahb.access_now(1'b0, REG_META_BASE, 32'h0, 3'd2, value, error, status);
    if (status != 0 || error || value != 32'(base))
      fail_once("fabric_meta_base_first", $sformatf("META_BASE right after a fabric reset: status %0d error %0d value %h", status, error, value));
    u_ahb.access_now(1'b0, REG_ID, 32'h0, 3'd2, value, error, status);
    if (status != 0 || error || value != ID_VALUE)
      fail_once("fabric_id_right_after_a_fabric_reset_status", $sformatf("ID right after a fabric reset: status %0d error %0d value %h", status, error, value));
    reg_read(REG_KEY_SLOT, value);
    if (value != 32'h0)
      fail_once("fabric_key_slot_reads", $sformatf("KEY_SLOT reads %h after a fabric reset", value));
    reg_read(REG_KEY_HPOW, value);
    if (value != 32'h0)
      fail_once("fabric_key_hpow_reads", $sformatf("KEY_HPOW0 reads %h after a fabric reset", value));
    reg_read(REG_META_BASE, value);
    if (value != 32'(base))
      fail_once("fabric_meta_base_reads", $sformatf("META_BASE reads %h after a fabric reset alone", value));
    reg_read(REG_CTRL, value);
    if (value != 32'h1)
      fail_once("fabric_ctrl_reads", $sformatf("CTRL reads %h after a fabric reset alone", value));
  endtask

  // the fabric reset alone in each cycle of a core-register transfer, under traffic
  task automatic test_reset_fabric();
    logic [31:0] value;
    logic        error;
    int          status;
    start_engine(64);
    traffic(22, 8, 90, 10, 10, 90);
    @(negedge clk_core);
    write_pages(4, 0);
    drain(30000, "set-up");
    random_traffic(200, 4, 0, 1'b0);
    for (int offset = 0; offset < 12 * scale; offset++) begin
      fork
        reg_access(offset % 2 == 0, (offset % 2 == 0) ? REG_STATUS : REG_REBASES, 32'h0, value, error, status);
        begin
          @(posedge clk_fabric);
          while (!u_ahb.busy())
            @(posedge clk_fabric);
          repeat (offset) @(posedge clk_fabric);
          pulse_reset(1'b0, 1'b1);
        end
      join
      check_after_fabric_reset(64);
    end
    drain(60000, "traffic across fabric resets");

    // keys load again through the reset slave
    load_key(2, new_key());
    @(negedge clk_core);
    for (int k = 0; k < pc_count; k++)
      for (int i = 2; i < page_lines; i += 4) begin
        write_line(k, {22'd1, 4'(i)}, 6'd2, random_line());
        read_line(k, {22'd1, 4'(i)}, 6'd2);
      end
    drain(30000, "traffic after fabric resets");
    check_counts(1'b0);
  endtask

  // both resets together from random points and in each cycle of a transfer
  task automatic test_reset_both();
    logic [31:0] value;
    logic        error;
    int          status;
    start_engine(64);
    traffic(22, 8, 90, 10, 10, 90);
    for (int offset = 0; offset < 10 * scale; offset++) begin
      @(negedge clk_core);
      write_pages(1, offset % 4);
      random_traffic(20, 4, 0, 1'b0);
      idle_cycles($urandom_range(150));
      fork
        reg_access(1'b0, (offset % 2 == 0) ? REG_STATUS : REG_REBASES, 32'h0, value, error, status);
        begin
          @(posedge clk_fabric);
          while (!u_ahb.busy())
            @(posedge clk_fabric);
          repeat (offset) @(posedge clk_fabric);
          pulse_reset(1'b1, 1'b1);
        end
      join

      // the first access after both resets
      u_ahb.access_now(1'b0, REG_ID, 32'h0, 3'd2, value, error, status);
      if (status != 0 || error || value != ID_VALUE)
        fail($sformatf("ID right after both resets: status %0d error %0d value %h", status, error, value));
      check_after_core_reset(32'd0);
      start_engine(64);
    end
    @(negedge clk_core);
    write_pages(2, 0);
    random_traffic(40, 2, 0, 1'b0);
    drain(30000, "traffic after both resets");
    check_counts(1'b0);
  endtask

  // bring lines of the given partitions to delta 15 on slot 1
  task automatic delta_to_limit(input int pc, input logic [LINE_W-1:0] line);
    for (int n = 0; n < delta_span - 1; n++)
      write_line(pc, line, 6'd1, random_line());
  endtask

  // M1: two partitions overflow one page while the top is busy, and the first writes on at once
  task automatic overflow_race(input int round, input int offset);
    logic [PAGE_W-1:0] busy_page;
    logic [PAGE_W-1:0] other_page;
    logic [PAGE_W-1:0] page;
    logic [PAGE_W-1:0] next_page;
    busy_page = 22'(100 + 4 * round);
    other_page = 22'(101 + 4 * round);
    page = 22'(102 + 4 * round);
    next_page = 22'(103 + 4 * round);

    // set up every overflow one write short
    delta_to_limit(2, {busy_page, 4'd0});
    delta_to_limit(3, {other_page, 4'd0});
    delta_to_limit(1, {page, 4'd2});
    delta_to_limit(0, {page, 4'd1});
    delta_to_limit(0, {next_page, 4'd1});
    drain(20000, $sformatf("overflow race %0d set-up", round));

    // occupy the top, then overflow one page from two partitions, the first one offset cycles late
    write_line(2, {busy_page, 4'd0}, 6'd1, random_line());
    idle_cycles(round % 3 == 0 ? 0 : 8);
    write_line(3, {other_page, 4'd0}, 6'd1, random_line());
    write_line(1, {page, 4'd2}, 6'd1, random_line());
    idle_cycles(offset);
    write_line(0, {page, 4'd1}, 6'd1, random_line());

    // park again behind it, on another page and then on the same line
    write_line(0, {next_page, 4'd1}, 6'd1, random_line());
    for (int n = 0; n < delta_span; n++) begin
      write_line(0, {page, 4'd1}, 6'd1, random_line());
      if (n % 4 == 0)
        read_line(1, {page, 4'd2}, 6'd1);
    end
    write_line(1, {page, 4'd2}, 6'd1, random_line());
    drain(30000, $sformatf("overflow race %0d, first partition %0d cycles late", round, offset));

    // every line of the four pages reads back
    for (int k = 0; k < pc_count; k++)
      for (int i = 0; i < 3; i++) begin
        read_line(k, {busy_page, 4'(i)}, 6'd1);
        read_line(k, {page, 4'(i)}, 6'd1);
        read_line(k, {next_page, 4'(i)}, 6'd1);
      end
    drain(20000, $sformatf("overflow race %0d read-back", round));
  endtask

  // The load must wait until the agents are idle, so every line that they rewrite carries one key.
  // One partition has fifteen lines to rewrite and the others two, so a partition that took the load
  // early would still be reading and writing lines of the page after KEY_LOAD has ended.
  task automatic key_load_in_rebase(input logic [PAGE_W-1:0] page, input int offset, input int slowest, input bit cut);
    logic [31:0] value;
    logic        error;
    int          status;
    int          length;
    int          id;
    longint      start;
    for (int k = 0; k < pc_count; k++)
      for (int i = 0; i < ((k == slowest) ? page_lines - 1 : 2); i++)
        write_line(k, {page, 4'(i)}, 6'd2, random_line());
    delta_to_limit(0, {page, 4'd15});
    drain(20000, $sformatf("page %0d before its rebase", page));
    watch_rebase(page);
    write_line(0, {page, 4'd15}, 6'd1, random_line());
    idle_cycles(offset);
    if (cut) begin

      // Cut the load by a fabric reset 20 fabric cycles in, long after the core has begun it. The
      // partitions take it only once the rebase ends, well after the staged words clear, and must
      // still take the words staged for it.
      id = new_key();
      stage_key(2, id);
      @(negedge clk_core);
      slot_prev_key[2] = slot_key[2];
      slot_loading[2] = 1'b1;
      $display("BENCH [%s] key load of slot 2 cut by a fabric reset, starts at core cycle %0d", test_name, core_cycle);
      key_load_at(20, 0.35, length);
      start = core_cycle;
      value = 32'h4;
      while (value[STATUS_KEY_BUSY] && core_cycle - start < 20000) begin
        reg_access(1'b0, REG_STATUS, 32'h0, value, error, status);
        if (status != 0 || error)
          value = 32'h4;
      end
      if (value[STATUS_KEY_BUSY])
        fatal("STATUS.KEY_BUSY still set 20000 cycles after a KEY_LOAD cut by the fabric reset");
      @(negedge clk_core);
      key_load_end_cycle = core_cycle;
      $display("BENCH [%s] cut key load of slot 2 taken by core cycle %0d", test_name, core_cycle);
      slot_key[2] = id;
      slot_loading[2] = 1'b0;
    end else begin
      load_key(2, new_key());
    end
    drain(20000, $sformatf("key load %0d cycles into the rebase of page %0d", offset, page));
    rebase_watch = 1'b0;
    for (int k = 0; k < pc_count; k++)
      $display("BENCH [%s] pc%0d: DRAM requests of page %0d from cycle %0d to %0d, KEY_LOAD ended at %0d", test_name, k,
               page, rebase_first_request[k], rebase_last_request[k], key_load_end_cycle);

    // lines written and read under the key of a cut load
    if (cut)
      for (int k = 0; k < pc_count; k++) begin
        write_line(k, {page, 4'd14}, 6'd2, random_line());
        read_line(k, {page, 4'd14}, 6'd2);
      end
    for (int k = 0; k < pc_count; k++)
      for (int i = 0; i < page_lines; i += 5)
        read_line(k, {page, 4'(i)}, (i == 15) ? 6'd1 : 6'd2);
    drain(20000, $sformatf("page %0d read back under the new key", page));
  endtask

  // P1: one line read back to back while the tracker is full, so a retiring entry is taken again
  task automatic same_line_full_tracker(input logic [LINE_W-1:0] line, input bit with_writes);
    for (int k = 0; k < pc_count; k++)
      write_line(k, line, 6'd1, random_line());
    drain(20000, "same-line set-up");
    @(negedge clk_core);
    for (int n = 0; n < 3 * ENTRIES; n++)
      for (int k = 0; k < pc_count; k++)
        case ((n + k) % 4)
          0:       read_sector(k, {line, 1'b0}, 6'd1);
          1:       read_sector(k, {line, 1'b1}, 6'd1);
          2:       read_line(k, line, 6'd1);
          default: if (with_writes && n % 8 == 3)
                     write_sector(k, {line, 1'(n % 2)}, 6'd1, random_sector(), random_mask());
                   else
                     read_sector(k, {line, 1'(n % 2)}, 6'd1);
        endcase
  endtask

  // the protocol models' findings M1 and P1, with split line commands around rebase commands
  task automatic test_findings();
    bring_up(512);
    load_key(1, new_key());
    preload_counter(22'd102, 32'h0000_4D20);
    preload_counter(22'd106, 32'hFFFF_FF00);
    enable();
    traffic(24, 4, 100, 0, 0, 100);
    for (int k = 0; k < pc_count; k++)
      fe_split_pct[k] = 40;
    @(negedge clk_core);
    for (int round = 0; round < 8 * scale; round++)
      overflow_race(round, 24 * round);

    // a key load of the slot of a page's lines offered while the page is rebased by a write of another
    // slot, with that slot loaded beforehand so that the first round's lines are not stored poisoned
    load_key(2, new_key());
    for (int round = 0; round < 6; round++)
      key_load_in_rebase(22'(136 + round), 30 * round, round % pc_count, 1'b0);

    // the same with the load cut by a fabric reset
    key_load_in_rebase(22'd142, 60, 2, 1'b1);

    // returns held back, then DRAM requests held back
    for (int k = 0; k < pc_count; k++)
      fe_split_pct[k] = 0;
    traffic(24, 0, 100, 0, 0, 15);
    same_line_full_tracker({22'd200, 4'd3}, 1'b0);
    drain(40000, "same-line reads behind held returns");
    traffic(30, 0, 25, 0, 0, 100);
    same_line_full_tracker({22'd201, 4'd7}, 1'b1);
    drain(40000, "same-line reads behind held DRAM requests");
    traffic(12, 20, 100, 30, 0, 40);
    same_line_full_tracker({22'd202, 4'd0}, 1'b1);
    drain(40000, "same-line reads and merges, jittered returns");

    // Counter sectors with one bit flipped are corrected, in each bit of each bank, and with two
    // bits flipped they are taken as the rebase limit. Only the reply of a bank's fill carries the
    // word as read, and each port checks it, so every partition reads a page of its own with two
    // flipped bits, one a data bit, in each bank.
    for (int position = 0; position < 39; position++)
      for (int bank = 0; bank < 4; bank++)
        counter_error(22'(256 + 4 * position + bank),
                      ((position % 2 == 1) ? 32'hAAAA_AAA0 : 32'h5555_5550) ^ (32'(position) << 4) ^ (32'(bank) << 12),
                      position, 1);
    counter_error(22'd149, 32'h0000_0060, $urandom_range(38), 2);
    for (int k = 0; k < pc_count; k++)
      for (int bank = 0; bank < 4; bank++)
        counter_error(double_page(k, bank), 32'h0000_1000 + 32'(16 * (4 * k + bank)), $urandom_range(31), 2);
    @(negedge clk_core);
    for (int position = 0; position < 39; position++)
      for (int bank = 0; bank < 4; bank++)
        write_line((bank + position) % 4, {22'(256 + 4 * position + bank), 4'(position % 16)}, 6'd1, random_line());
    for (int k = 0; k < pc_count; k++) begin
      write_line(k, {22'd149, 4'(k)}, 6'd1, random_line());
      for (int bank = 0; bank < 4; bank++)
        write_line(k, {double_page(k, bank), 4'd0}, 6'd1, random_line());
    end
    drain(20000, "counters read with bit errors");
    for (int position = 0; position < 39; position++)
      for (int bank = 0; bank < 4; bank++)
        read_line((bank + position) % 4, {22'(256 + 4 * position + bank), 4'(position % 16)}, 6'd1);
    for (int k = 0; k < pc_count; k++) begin
      read_line(k, {22'd149, 4'(k)}, 6'd1);
      for (int bank = 0; bank < 4; bank++)
        read_line(k, {double_page(k, bank), 4'd0}, 6'd1);
    end
    for (int n = 0; n < delta_span; n++)
      write_line(2, {22'd149, 4'd2}, 6'd1, random_line());
    read_line(2, {22'd149, 4'd2}, 6'd1);
    drain(20000, "overflow of a page whose counter could not be corrected");
    check_counts(1'b0);
  endtask

  // page whose counter has two flipped bits, read by partition k alone, in bank b
  function automatic logic [PAGE_W-1:0] double_page(input int k, input int bank);
    return 22'(160 + 4 * k + bank);
  endfunction

  // counter sector with bit errors, read by its bank at the first lookup of the page
  task automatic counter_error(input logic [PAGE_W-1:0] page, input logic [31:0] count, input int first,
                               input int flips);
    logic [ADDR_W-1:0] addr;
    logic [38:0]       code;
    int                second;
    addr = ADDR_W'(longint'(meta_base) * 32 + meta_base + (page >> 2));
    code = {secded_check(count), count};
    code[first] = ~code[first];
    second = (first + 1 + $urandom_range(37)) % 39;
    if (flips > 1)
      code[second] = ~code[second];
    dram_poke(int'(page[1:0]), addr, {249'b0, code});
    counter_model[page] = (flips > 1) ? longint'(CTR_REBASE_LIMIT) : longint'(count);
    page_base[page] = counter_model[page];
    $display("BENCH [%s] counter sector of page %0d holds %h, %0d bit%s from counter %h", test_name, page, code,
             flips, flips > 1 ? "s" : "", count);
  endtask

  // Bounds while port 3 takes no returns. An uncontended line write and read finish in about 100
  // cycles at a DRAM latency of 24, and a rebase of a full page in about 900.
  localparam int HELD_LOOKUP_CYCLES = 600;
  localparam int HELD_REBASE_CYCLES = 3000;

  // both sectors of a line as written, in a partition's DRAM
  function automatic bit line_stored(input int pc, input logic [LINE_W-1:0] line, input logic [511:0] data);
    return dram_peek(pc, {line, 1'b0})[255:0] == data[255:0] && dram_peek(pc, {line, 1'b1})[255:0] == data[511:256];
  endfunction

  // wait for a partition's commands and returns, and for its line write in DRAM
  task automatic wait_port(input int pc, input logic [LINE_W-1:0] line, input logic [511:0] data,
                           input longint budget, input string what);
    longint start;
    start = core_cycle;
    @(negedge clk_core);
    while ((fe_queue[pc].size() > 0 || expect_q[pc].size() > 0 || !line_stored(pc, line, data)) &&
           core_cycle - start < budget)
      @(negedge clk_core);
    if (fe_queue[pc].size() > 0 || expect_q[pc].size() > 0 || !line_stored(pc, line, data))
      fail($sformatf("pc%0d: %s not done in %0d cycles: %0d transfers queued, %0d returns outstanding, line %h %s in DRAM",
                     pc, what, budget, fe_queue[pc].size(), expect_q[pc].size(), line,
                     line_stored(pc, line, data) ? "written" : "not written"));
    else
      $display("BENCH [%s] pc%0d: %s done in %0d cycles", test_name, pc, what, core_cycle - start);
  endtask

  // Lookups of bank 3 behind a front end that takes no returns, per *Denovo-MIE interface*, section
  // DRAM port (metadata returns go straight to their owner)
  task automatic held_lookup();
    logic [LINE_W-1:0] line;
    logic [511:0]      data;
    bring_up(256);
    load_key(0, new_key());
    enable();
    traffic(24, 0, 100, 0, 0, 100);
    @(negedge clk_core);

    // counters of pages 67 to 127 held by bank 3
    for (int n = 0; n < page_lines; n++)
      write_line(3, {22'(67 + 4 * n), 4'd1}, 6'd0, random_line());
    drain(20000, "lines of pages 67 to 127");

    // port 3 holds its returns, with counter misses of its bank behind them
    rsp_ready_pct[3] = 0;
    @(negedge clk_core);
    for (int n = 0; n < 4 * page_lines; n++)
      read_line(3, {22'(3 + 4 * $urandom_range(15)), 4'($urandom_range(15))}, 6'd0);
    idle_cycles(2000);
    $display("BENCH [%s] pc3: %0d sector reads accepted, %0d waiting, fe3_rsp_ready held at 0", test_name,
             expect_q[3].size(), fe_queue[3].size());

    // port 0 on a page whose counter bank 3 holds
    line = {22'd67, 4'd1};
    data = random_line();
    write_line(0, line, 6'd0, data);
    read_line(0, line, 6'd0);
    wait_port(0, line, data, HELD_LOOKUP_CYCLES, "write and read of page 67 while port 3 holds its returns");

    // every return of port 3, in order
    rsp_ready_pct[3] = 100;
    drain(20000, "returns of port 3 released");
    check_counts(1'b0);
  endtask

  // A rebase of a page that a stalled front end has reads of, per *Denovo-MIE interface*, section
  // Counter and delta misses (no partition waits on another's line returns)
  task automatic held_rebase();
    logic [LINE_W-1:0] line;
    logic [511:0]      data;
    bring_up(64);
    load_key(0, new_key());
    enable();
    traffic(24, 0, 100, 0, 0, 100);
    @(negedge clk_core);

    // line 1 of page 0 at delta 15 in partition 0, and page 0 written by port 3
    line = {22'd0, 4'd1};
    for (int n = 0; n < delta_span - 1; n++)
      write_line(0, line, 6'd0, random_line());
    for (int i = 0; i < page_lines; i++)
      write_line(3, {22'd0, 4'(i)}, 6'd0, random_line());
    drain(20000, "page 0 at delta 15");
    rebases_mark();

    // port 3 holds its returns of page 0
    rsp_ready_pct[3] = 0;
    @(negedge clk_core);
    for (int n = 0; n < 3 * page_lines; n++)
      read_line(3, {22'd0, 4'($urandom_range(15))}, 6'd0);
    idle_cycles(1500);
    $display("BENCH [%s] pc3: %0d sector reads accepted, %0d waiting, fe3_rsp_ready held at 0", test_name,
             expect_q[3].size(), fe_queue[3].size());

    // the sixteenth write parks and asks for the rebase, with a read of page 1 behind it
    data = random_line();
    write_line(0, line, 6'd0, data);
    read_line(0, {22'd1, 4'd1}, 6'd0);
    wait_port(0, line, data, HELD_REBASE_CYCLES, "rebase of page 0 and read of page 1 while port 3 holds its returns");
    rebases_step("the rebase of page 0 with port 3 held");

    // every return of port 3, in order
    rsp_ready_pct[3] = 100;
    drain(20000, "returns of port 3 released");
    check_counts(1'b0);
  endtask

  // A front end may hold fe_rsp_ready low for any time, and no other port waits on it, per
  // *Denovo-MIE interface*, sections Counter and delta misses and DRAM port
  task automatic test_held_returns();
    held_lookup();

    // both resets, for the second metadata base
    ready_allowed = 1'b0;
    reset_cycle = core_cycle;
    power_up();
    held_rebase();
  endtask

  // Sub-cycle points of the reset in the cycles around the rise of the request
  localparam int  CUT_OFFSETS = 4;
  localparam real CUT_OFFSET_NS [CUT_OFFSETS] = '{0.05, 0.45, 0.85, 1.25};
  localparam real CUT_SWEEP_NS = 0.35;

  real         address_time;

  // time of the last address phase that the slave took
  always @(posedge clk_fabric)
    if (ahb_hsel && ahb_htrans[1] && ahb_hready)
      address_time = $realtime;

  // Start a KEY_LOAD one fabric cycle from now, and unless cycle is negative, assert the fabric
  // reset that many cycles and offset_ns after its address phase began. Returns its length.
  task automatic key_load_at(input int cycle, input real offset_ns, output int fabric_cycles);
    logic [31:0] value;
    logic        error;
    int          status;
    real         start;
    @(posedge clk_fabric);
    start = $realtime;
    fork
      reg_access(1'b1, REG_KEY_LOAD, 32'h1, value, error, status);
      if (cycle >= 0) begin
        #(FABRIC_PERIOD_NS * (cycle + 1) + offset_ns);
        rst_fabric_n = 1'b0;
        #(FABRIC_RESET_NS);
        @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
      end
    join

    // The slave takes the address phase at the second edge, unless the reset came first.
    if (cycle != 0 && (address_time - start < FABRIC_PERIOD_NS * 1.5 || address_time - start > FABRIC_PERIOD_NS * 2.5))
      fatal($sformatf("KEY_LOAD address phase taken %0.3f ns after the start, not at the second edge",
                      address_time - start));
    fabric_cycles = int'(($realtime - start) / FABRIC_PERIOD_NS);
    if (cycle < 0 && (status != 0 || error))
      fail($sformatf("KEY_LOAD ended with status %0d error %0d", status, error));
  endtask

  // Move the rising core edges to lag_ns after the fabric edge at which the next key_load_at
  // starts, below one core period. The clock generator reads core_period_ns at each falling edge,
  // so one stretched cycle sets the phase, and it ends a core period before that edge.
  task automatic align_core(input real lag_ns);
    real period;
    real first;
    period = core_period_ns;
    @(posedge clk_core);
    first = FABRIC_OFFSET_NS + FABRIC_PERIOD_NS / 2.0;
    first += FABRIC_PERIOD_NS * $ceil(($realtime + period - lag_ns + 1.0 - first) / FABRIC_PERIOD_NS);
    core_period_ns = first + lag_ns - period - $realtime;
    @(posedge clk_core);
    core_period_ns = period;

    // return one fabric edge before the start
    while ($realtime < first - FABRIC_PERIOD_NS - 0.01)
      @(posedge clk_fabric);
  endtask

  // A KEY_LOAD cut by the fabric reset, after which software loads the cut slot again, per
  // *Denovo-MIE interface*, section Resets. Slots 0 and 4 must keep their keys. A lag of zero or
  // more aligns the core clock first.
  task automatic cut_round(input int round, input int cycle, input real offset_ns, input real lag_ns);
    logic [31:0] value;
    logic        error;
    int          status;
    int          length;
    int          id;
    longint      start;
    stage_key(5, new_key());
    slot_prev_key[5] = slot_key[5];
    slot_loading[5] = 1'b1;
    $display("BENCH [%s] round %0d: fabric reset %0d fabric cycles and %0.2f ns into the KEY_LOAD of slot 5",
             test_name, round, cycle, offset_ns);
    if (lag_ns >= 0.0)
      align_core(lag_ns);
    key_load_at(cycle, offset_ns, length);
    slot_key[5] = -1;
    slot_loading[5] = 1'b0;

    // in odd rounds, stage the slot again at once, inside the slave's wait after its reset
    if (round % 2 == 1) begin
      id = new_key();
      stage_key(5, id);
      check_staged_key(5, id, "after they were written in the wait after the fabric reset");
      start = core_cycle;
      value = 32'h4;
      while (value[STATUS_KEY_BUSY] && core_cycle - start < 4000) begin
        reg_access(1'b0, REG_STATUS, 32'h0, value, error, status);
        if (status != 0 || error)
          value = 32'h4;
      end
      slot_prev_key[5] = slot_key[5];
      slot_loading[5] = 1'b1;
      key_load_at(-1, 0.0, length);
      slot_key[5] = id;
      slot_loading[5] = 1'b0;
    end else begin

      // fabric registers clear, and the cut load ends
      repeat (11) @(posedge clk_fabric);
      start = core_cycle;
      value = 32'h4;
      while (value[STATUS_KEY_BUSY] && core_cycle - start < 4000) begin
        reg_access(1'b0, REG_STATUS, 32'h0, value, error, status);
        if (status != 0 || error)
          value = 32'h4;
      end
      if (value[STATUS_KEY_BUSY])
        fatal("STATUS.KEY_BUSY still set 4000 cycles after a KEY_LOAD cut by the fabric reset");
      for (int i = 0; i <= key_words; i++) begin
        reg_read(key_register(i), value);
        if (value != 32'h0)
          fail($sformatf("key register %h reads %h after the fabric reset", key_register(i), value));
      end

      // load the cut slot again
      load_key(5, new_key());
    end

    // new lines under slots 0, 4 and 5, and lines of slots 0 and 4 from before the cut
    @(negedge clk_core);
    for (int k = 0; k < pc_count; k++) begin
      write_line(k, {22'd8, 4'(round % 16)}, 6'd0, random_line());
      write_line(k, {22'd9, 4'(round % 16)}, 6'd4, random_line());
      write_line(k, {22'd10, 4'(round % 16)}, 6'd5, random_line());
      read_line(k, {22'd2, 4'(round % 4)}, 6'd0);
      read_line(k, {22'd3, 4'(round % 4)}, 6'd4);
      read_line(k, {22'd8, 4'(round % 16)}, 6'd0);
      read_line(k, {22'd9, 4'(round % 16)}, 6'd4);
      read_line(k, {22'd10, 4'(round % 16)}, 6'd5);
      if (round > 0) begin
        read_line(k, {22'd8, 4'((round - 1) % 16)}, 6'd0);
        read_line(k, {22'd9, 4'((round - 1) % 16)}, 6'd4);
      end
    end
    drain(20000, $sformatf("slots 0, 4 and 5 after cut %0d", round));
  endtask

  // A fabric reset in each cycle of a KEY_LOAD changes no slot but the one being loaded, per
  // *Denovo-MIE interface*, section Resets (rst_fabric_n alone)
  task automatic test_key_load_cut();
    int  length;
    int  id;
    int  next_round;
    real rated_ns;
    int  cut_cycles [$];
    real cut_offsets [$];
    bring_up(64);
    load_key(0, new_key());
    load_key(4, new_key());
    id = new_key();
    stage_key(5, id);
    slot_prev_key[5] = slot_key[5];
    slot_loading[5] = 1'b1;
    key_load_at(-1, 0.0, length);
    slot_key[5] = id;
    slot_loading[5] = 1'b0;
    $display("BENCH [%s] a KEY_LOAD lasts %0d fabric cycles", test_name, length);
    enable();
    traffic(24, 0, 100, 0, 0, 100);

    // lines of slots 0 and 4 in every port
    @(negedge clk_core);
    for (int k = 0; k < pc_count; k++)
      for (int i = 0; i < 4; i++) begin
        write_line(k, {22'd2, 4'(i)}, 6'd0, random_line());
        write_line(k, {22'd3, 4'(i)}, 6'd4, random_line());
      end
    drain(20000, "lines of slots 0 and 4");

    // a cut in every cycle of the transfer, then more points where the request rises
    for (int cycle = 0; cycle <= length; cycle++) begin
      cut_cycles.push_back(cycle);
      cut_offsets.push_back(CUT_SWEEP_NS);
    end
    for (int cycle = 1; cycle <= 2; cycle++)
      for (int i = 0; i < CUT_OFFSETS; i++) begin
        cut_cycles.push_back(cycle);
        cut_offsets.push_back(CUT_OFFSET_NS[i]);
      end
    for (int round = 0; round < cut_cycles.size(); round++)
      cut_round(round, cut_cycles[round], cut_offsets[round], -1.0);

    // The same points where the request rises, with the core clock at the slowest the interface
    // allows, a third of the fabric clock's rate, and its edge just before the cut request falls.
    // The core then lands a cut load closest to the end of the slave's wait, after which the
    // staged words clear.
    rated_ns = core_period_ns;
    @(negedge clk_core);
    core_period_ns = 3.0 * FABRIC_PERIOD_NS;
    $display("BENCH [%s] core period %0.3f ns from core cycle %0d", test_name, core_period_ns, core_cycle);
    next_round = cut_cycles.size();
    for (int cycle = 1; cycle <= 2; cycle++)
      for (int i = 0; i < CUT_OFFSETS; i++) begin
        cut_round(next_round, cycle, CUT_OFFSET_NS[i], cycle * FABRIC_PERIOD_NS - 0.05);
        next_round++;
      end
    @(negedge clk_core);
    core_period_ns = rated_ns;
    $display("BENCH [%s] core period %0.3f ns again from core cycle %0d", test_name, core_period_ns, core_cycle);
    check_counts(1'b0);
  endtask

  // The first transfer after a fabric reset, per *Denovo-MIE interface*, sections Resets
  // (rst_fabric_n alone) and Minimum lengths, and Registers. Other slaves share the bus, so its
  // ready is 1 while this slave is in reset and an address phase to it can complete then. A
  // transfer whose address phase ends while the slave is in reset, up to the third fabric edge
  // after rst_fabric_n rises, at which the slave leaves reset, must end with ERROR and have no
  // effect. One from the fourth edge on must be carried out. Each kind of transfer
  // is presented so that its address phase ends at each fabric edge from two before the release to
  // twelve after it, past the end of the 8-cycle wait, and is checked by its effect.
  localparam int FIRST_EDGE_FIRST = -2;
  localparam int FIRST_EDGE_LAST = 12;
  localparam int SLAVE_OUT_EDGE = 4;
  localparam int FIRST_KINDS = 5;

  int zero_key_id;

  // fabric reset at this falling edge for 4 fabric cycles, and one transfer whose address phase
  // ends at fabric edge edge_index after the release (edge 1 is the first rising edge after it)
  task automatic reset_then_transfer(input int edge_index, input logic write, input logic [11:0] addr,
                                     input logic [31:0] wdata, output logic [31:0] rdata, output logic error,
                                     output int status);
    @(negedge clk_fabric);
    fork
      begin
        rst_fabric_n = 1'b0;
        repeat (4) @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
      end
      begin
        repeat (edge_index + 2) @(negedge clk_fabric);
        u_ahb.access_now(write, addr, wdata, 3'd2, rdata, error, status);
      end
    join

    // the checks that follow start once the slave is out of reset
    repeat (SLAVE_OUT_EDGE) @(negedge clk_fabric);
  endtask

  // lines under slot 0 (and slot 5) in every port, new ones and one from before
  task automatic first_transfer_lines(input int round, input bit slot5);
    @(negedge clk_core);
    for (int k = 0; k < pc_count; k++) begin
      write_line(k, {22'd12, 4'(round % 16)}, 6'd0, random_line());
      if (slot5)
        write_line(k, {22'd13, 4'(round % 16)}, 6'd5, random_line());
      read_line(k, {22'd2, 4'(round % 4)}, 6'd0);
      read_line(k, {22'd12, 4'(round % 16)}, 6'd0);
      if (slot5)
        read_line(k, {22'd13, 4'(round % 16)}, 6'd5);
    end
    drain(20000, $sformatf("lines after first transfer round %0d", round));
  endtask

  task automatic wait_key_idle(input string what);
    logic [31:0] value;
    logic        error;
    int          status;
    longint      start;
    start = core_cycle;
    value = 32'h4;
    while (value[STATUS_KEY_BUSY] && core_cycle - start < 4000) begin
      reg_access(1'b0, REG_STATUS, 32'h0, value, error, status);
      if (status != 0 || error)
        value = 32'h4;
    end
    if (value[STATUS_KEY_BUSY])
      fatal($sformatf("STATUS.KEY_BUSY still set 4000 cycles after %s", what));
  endtask

  task automatic first_transfer_round(input int round, input int kind, input int edge_index);
    logic [31:0]  value;
    logic         error;
    int           status;
    bit           expect_error;
    int           id;
    logic [383:0] words;
    string        what;
    logic         write;
    logic [11:0]  addr;
    logic [31:0]  wdata;
    expect_error = edge_index < SLAVE_OUT_EDGE;
    case (kind)
      0: begin what = "KEY_SLOT write"; write = 1'b1; addr = REG_KEY_SLOT; wdata = 32'd5; end
      1: begin what = "ID read"; write = 1'b0; addr = REG_ID; wdata = 32'h0; end
      2: begin what = "META_BASE read"; write = 1'b0; addr = REG_META_BASE; wdata = 32'h0; end
      3: begin what = "CTRL write"; write = 1'b1; addr = REG_CTRL; wdata = 32'h0; end
      default: begin what = "KEY_LOAD"; write = 1'b1; addr = REG_KEY_LOAD; wdata = 32'h1; end
    endcase
    if (kind == 4) begin
      slot_prev_key[0] = slot_key[0];
      slot_loading[0] = 1'b1;
    end
    reset_then_transfer(edge_index, write, addr, wdata, value, error, status);
    $display("BENCH [%s] round %0d: %s with its address phase at fabric edge %0d after the fabric reset: status %0d error %0d",
             test_name, round, what, edge_index, status, error);
    if (status != 0)
      fail($sformatf("%s at edge %0d after a fabric reset ended with status %0d", what, edge_index, status));
    else if (error != expect_error)
      fail($sformatf("%s at edge %0d after a fabric reset ended with %s, expected %s", what, edge_index,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    case (kind)
      0: begin
        // KEY_SLOT holds 5 only if the write was carried out; software repeats a write that ended ERROR
        reg_read(REG_KEY_SLOT, value);
        if (value != (error ? 32'd0 : 32'd5))
          fail($sformatf("KEY_SLOT reads %h after a write of 5 that ended %s at edge %0d", value,
                         error ? "ERROR" : "OKAY", edge_index));
        if (error)
          reg_write(REG_KEY_SLOT, 32'd5);

        // the words, then KEY_LOAD, which must load slot 5 and leave slot 0 as it was
        id = new_key();
        words = {key_c[id], key_powers(key_h[id])};
        for (int i = 1; i <= key_words; i++)
          reg_write(key_register(i), words[32*(i-1) +: 32]);
        @(negedge clk_core);
        slot_prev_key[5] = slot_key[5];
        slot_loading[5] = 1'b1;
        reg_write(REG_KEY_LOAD, 32'h1);
        wait_key_idle("the KEY_LOAD of slot 5");
        slot_key[5] = id;
        slot_loading[5] = 1'b0;
        first_transfer_lines(round, 1'b1);
      end
      1: begin
        if (!error && value != ID_VALUE)
          fail($sformatf("ID reads %h at edge %0d after a fabric reset", value, edge_index));
      end
      2: begin
        if (!error && value != 32'(meta_base))
          fail($sformatf("META_BASE reads %h at edge %0d after a fabric reset", value, edge_index));
      end
      3: begin
        reg_read(REG_CTRL, value);
        if (value != (error ? 32'h1 : 32'h0))
          fail($sformatf("CTRL reads %h after a write of 0 that ended %s at edge %0d", value,
                         error ? "ERROR" : "OKAY", edge_index));
        enable();
      end
      default: begin
        // After the reset KEY_SLOT and the words are 0, so a KEY_LOAD carried out loads slot 0
        // with all-zero keys, and one that ended ERROR loads nothing.
        wait_key_idle("a KEY_LOAD after a fabric reset");
        if (!error)
          slot_key[0] = zero_key_id;
        slot_loading[0] = 1'b0;
        first_transfer_lines(round, 1'b0);
        if (!error)
          load_key(0, new_key());
      end
    endcase
  endtask

  task automatic test_first_transfer();
    int round;
    bring_up(64);
    load_key(0, new_key());
    load_key(5, new_key());
    enable();
    traffic(24, 0, 100, 0, 0, 100);
    key_h.push_back(64'h0);
    key_c.push_back(128'h0);
    zero_key_id = key_h.size() - 1;
    @(negedge clk_core);
    for (int k = 0; k < pc_count; k++)
      for (int i = 0; i < 4; i++)
        write_line(k, {22'd2, 4'(i)}, 6'd0, random_line());
    drain(20000, "lines of slot 0");
    ahb_other_slaves = 1'b1;
    u_ahb.through_reset = 1'b1;
    round = 0;
    for (int kind = 0; kind < FIRST_KINDS; kind++)
      for (int edge_index = FIRST_EDGE_FIRST; edge_index <= FIRST_EDGE_LAST; edge_index++) begin
        first_transfer_round(round, kind, edge_index);
        round++;
      end
    u_ahb.through_reset = 1'b0;
    ahb_other_slaves = 1'b0;
    check_counts(1'b0);
  endtask

  // PRINCE test vector and two field identities, before anything runs
  task automatic self_test();
    logic [63:0] cipher;
    cipher = prince_encrypt(64'h0123456789abcdef, 64'h0, 64'hfedcba9876543210);
    if (cipher != 64'hae25ad3ca8fa9ccf)
      fatal($sformatf("PRINCE reference gives %h for the published vector", cipher));
    if (gf_mul(64'h8000_0000_0000_0000, 64'h2) != 64'h1B)
      fatal("GF(2^64) reference does not reduce x^64");
    if (gf_mul(64'h0123_4567_89ab_cdef, 64'h1) != 64'h0123_4567_89ab_cdef)
      fatal("GF(2^64) reference does not keep a product with one");
    $display("BENCH reference functions checked against the PRINCE test vector");
  endtask

  initial begin
    int seed;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    pc_count = 4;
    page_lines = 16;
    delta_span = 16;
    delta_ways = 4;
    counter_ways = 8;
    scale = 1;
    key_words = 12;
    void'($value$plusargs("scale=%d", scale));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    core_cycle = 0;
    errors = 0;
    max_errors = 10;
    repeats = 0;
    void'($value$plusargs("max_errors=%d", max_errors));
    finishing = 1'b0;
    meta_base = 64;
    discard = 1'b1;
    ready_allowed = 1'b0;
    reset_cycle = 0;
    quiet_cycles = 0;
    lines_checked = 0;
    lines_poisoned = 0;
    meta_writes = 0;
    window_first = -1;
    window_last = -1;
    rebase_watch = 1'b0;
    stall_watch = 1'b0;
    key_load_end_cycle = -1;
    address_time = 0.0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    for (int k = 0; k < 4; k++) begin
      fe_req_valid[k] = 1'b0;
      fe_req_write[k] = 1'b0;
      fe_req_line[k] = 1'b0;
      fe_req_addr[k] = '0;
      fe_req_slot[k] = '0;
      fe_req_wdata[k] = '0;
      fe_req_mask[k] = '0;
      fe_rsp_ready[k] = 1'b1;
      fe_in_line[k] = 1'b0;
      fe_gap_pct[k] = 0;
      fe_split_pct[k] = 0;
      rsp_ready_pct[k] = 100;
      return_count[k] = 0;
      window_first_cycle[k] = 0;
      window_last_cycle[k] = 0;
      prev_rsp_valid[k] = 1'b0;
      prev_rsp_ready[k] = 1'b0;
      prev_rsp_rdata[k] = '0;
      prev_rsp_poison[k] = 1'b0;
      prev_dram_valid[k] = 1'b0;
      prev_dram_ready[k] = 1'b0;
      prev_dram_word[k] = '0;
    end
    clear_model();
    dram_seed($urandom);
    self_test();
    $display("BENCH test %s, core period %0.3f ns, fabric period %0.3f ns, %0d hash lanes", test_name,
             core_period_ns, FABRIC_PERIOD_NS, HASH_LANES);
    power_up();
    case (test_name)
      "workload":     test_workload();
      "order":        test_order();
      "rebase":       test_rebase();
      "rebase_race":  test_rebase_race();
      "miss":         test_miss();
      "poison":       test_poison();
      "keys":         test_keys();
      "stress":       test_stress();
      "reset_core":   test_reset_core();
      "reset_fabric": begin
        test_reset_fabric();
        ready_allowed = 1'b0;
        reset_cycle = core_cycle;
        power_up();
        test_key_load_cut();
        ready_allowed = 1'b0;
        reset_cycle = core_cycle;
        power_up();
        test_first_transfer();
      end
      "reset_both":   test_reset_both();
      "findings": begin
        test_findings();
        ready_allowed = 1'b0;
        reset_cycle = core_cycle;
        power_up();
        test_held_returns();
      end
      "held_returns": test_held_returns();
      "key_load_cut": test_key_load_cut();
      "first_transfer": test_first_transfer();
      default:    fatal($sformatf("unknown test %s", test_name));
    endcase
    $display("BENCH [%s] %0d returns checked, %0d line writes checked in DRAM, %0d stored poisoned, %0d metadata writes",
             test_name, return_count[0] + return_count[1] + return_count[2] + return_count[3], lines_checked,
             lines_poisoned, meta_writes);
    if (u_ahb.protocol_errors != 0)
      fail($sformatf("%0d AHB protocol errors (ERROR responses without their first cycle, or no ready and OKAY while idle)", u_ahb.protocol_errors));
    if (errors > 0) begin
      $error("BENCH FAIL: %0d errors in %s, and %0d repeats of them", errors, test_name, repeats);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
