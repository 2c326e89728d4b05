// Pseudo-channel partition

module mie_pc
  import mie_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic [1:0]              pc_id,

  // test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [PC_CHAINS-1:0]    scan_in,
  output logic [PC_CHAINS-1:0]    scan_out,

  // front-end requests
  input  logic                    fe_req_valid,
  output logic                    fe_req_ready,
  input  logic                    fe_req_write,
  input  logic                    fe_req_line,
  input  logic [ADDR_W-1:0]       fe_req_addr,
  input  logic [SLOT_W-1:0]       fe_req_slot,
  input  logic [SECTOR_W-1:0]     fe_req_wdata,
  input  logic [MASK_W-1:0]       fe_req_mask,

  // front-end read returns
  output logic                    fe_rsp_valid,
  input  logic                    fe_rsp_ready,
  output logic [SECTOR_W-1:0]     fe_rsp_rdata,
  output logic                    fe_rsp_poison,

  // DRAM requests
  output logic                    dram_req_valid,
  input  logic                    dram_req_ready,
  output logic                    dram_req_write,
  output logic [ADDR_W-1:0]       dram_req_addr,
  output logic [SECTOR_W-1:0]     dram_req_wdata,
  output logic [SBAND_W-1:0]      dram_req_sband,

  // DRAM read returns
  input  logic                    dram_rsp_valid,
  output logic                    dram_rsp_ready,
  input  logic [SECTOR_W-1:0]     dram_rsp_rdata,
  input  logic [SBAND_W-1:0]      dram_rsp_sband,

  // counter lookup
  output logic                    ctr_req_valid,
  input  logic                    ctr_req_ready,
  output logic [PAGE_W-1:0]       ctr_req_page,
  output logic [ENTRY_W-1:0]      ctr_req_entry,
  input  logic                    ctr_rsp_valid,
  input  logic [PAGE_W-1:0]       ctr_rsp_page,
  input  logic [ENTRY_W-1:0]      ctr_rsp_entry,
  input  logic [CTR_W-1:0]        ctr_rsp_count,

  // counter backing store for the top's bank of this number
  input  logic                    meta_req_valid,
  output logic                    meta_req_ready,
  input  logic                    meta_req_write,
  input  logic [META_INDEX_W-1:0] meta_req_index,
  input  logic [CTR_CODE_W-1:0]   meta_req_data,
  output logic                    meta_rsp_valid,
  output logic [CTR_CODE_W-1:0]   meta_rsp_data,

  // rebase
  output logic                    rebase_req_valid,
  input  logic                    rebase_req_ready,
  output logic [PAGE_W-1:0]       rebase_req_page,
  input  logic                    rebase_cmd_valid,
  input  logic [PAGE_W-1:0]       rebase_cmd_page,
  input  logic [CTR_W-1:0]        rebase_cmd_old,
  input  logic [CTR_W-1:0]        rebase_cmd_new,
  output logic                    rebase_done,
  input  logic                    rebase_end_valid,
  input  logic [PAGE_W-1:0]       rebase_end_page,
  input  logic [CTR_W-1:0]        rebase_end_count,
  input  logic                    rebase_end_refused,

  // key load
  input  logic                    key_valid,
  output logic                    key_ready,
  input  logic [SLOT_W-1:0]       key_slot,
  input  logic [HPOW_W-1:0]       key_hpow,
  input  logic [CKEY_W-1:0]       key_cipher,

  // configuration and status
  input  logic                    cfg_enable,
  input  logic [PAGE_W-1:0]       cfg_meta_base,
  input  logic                    cfg_init_start,
  output logic                    stat_ready,
  output logic                    stat_init_done,
  output logic                    stat_meta_refused,
  output logic                    stat_poison_stored
);

  // hash tag kinds
  localparam logic [2:0] HASH_WRITE = 3'd0;
  localparam logic [2:0] HASH_MERGED = 3'd3;
  localparam logic [2:0] HASH_AGENT = 3'd4;

  // pad tag kinds
  localparam logic [1:0] PAD_ENTRY = 2'd0;
  localparam logic [1:0] PAD_AGENT_OLD = 2'd1;
  localparam logic [1:0] PAD_AGENT_NEW = 2'd2;

  logic test_en;

  assign test_en = scan_en;

  // scan chains are stitched in layout
  assign scan_out = '0;

  // register the reset at the pin, then once for each unit
  // Every copy is two flops from the pin, so that all flops of the partition
  // leave reset in the same cycle while each copy drives only its own unit.
  logic rst_pin_n;
  logic rst_n;
  logic rst_ingress_n;
  logic rst_keys_n;
  logic rst_tracker_n;
  logic rst_delta_n;
  logic rst_queue_n;
  logic rst_meta_n;
  logic rst_agent_n;
  logic rst_padfeed_n;
  logic rst_egress_n;
  logic rst_return_n;
  logic rst_hashfeed_n;

  always_ff @(posedge clk_core) begin
    rst_pin_n <= rst_core_n;
  end

  always_ff @(posedge clk_core) begin
    rst_n <= rst_pin_n;
    rst_ingress_n <= rst_pin_n;
    rst_keys_n <= rst_pin_n;
    rst_tracker_n <= rst_pin_n;
    rst_delta_n <= rst_pin_n;
    rst_queue_n <= rst_pin_n;
    rst_meta_n <= rst_pin_n;
    rst_agent_n <= rst_pin_n;
    rst_padfeed_n <= rst_pin_n;
    rst_egress_n <= rst_pin_n;
    rst_return_n <= rst_pin_n;
    rst_hashfeed_n <= rst_pin_n;
  end

  // register the configuration and the top's messages at the boundary
  logic [PAGE_W-1:0] meta_base;
  logic [ADDR_W-1:0] delta_base;
  logic [ADDR_W-1:0] counter_base;
  logic              cmd_valid_in;
  logic [PAGE_W-1:0] cmd_page_in;
  logic [CTR_W-1:0]  cmd_old_in;
  logic [CTR_W-1:0]  cmd_new_in;
  logic              end_valid_in;
  logic [PAGE_W-1:0] end_page_in;
  logic [CTR_W-1:0]  end_count_in;
  logic              end_refused_in;
  logic              reply_valid_in;
  logic [PAGE_W-1:0] reply_page_in;
  logic [ENTRY_W-1:0] reply_entry_in;
  logic [CTR_W-1:0]  reply_count_in;
  logic              enable_in;
  logic              init_start_in;

  always_ff @(posedge clk_core) begin
    meta_base <= cfg_meta_base;
    delta_base <= {meta_base, 5'b0};
    counter_base <= {meta_base, 5'b0} + ADDR_W'(meta_base);
  end

  // register the enable and the start pulse together
  // The start is then still honoured only while the enable is low.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      enable_in <= 1'b0;
      init_start_in <= 1'b0;
    end else begin
      enable_in <= cfg_enable;
      init_start_in <= cfg_init_start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cmd_valid_in <= 1'b0;
      end_valid_in <= 1'b0;
      reply_valid_in <= 1'b0;
    end else begin
      cmd_valid_in <= rebase_cmd_valid;
      end_valid_in <= rebase_end_valid;
      reply_valid_in <= ctr_rsp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    cmd_page_in <= rebase_cmd_page;
    cmd_old_in <= rebase_cmd_old;
    cmd_new_in <= rebase_cmd_new;
    end_page_in <= rebase_end_page;
    end_count_in <= rebase_end_count;
    end_refused_in <= rebase_end_refused;
    reply_page_in <= ctr_rsp_page;
    reply_entry_in <= ctr_rsp_entry;
    reply_count_in <= ctr_rsp_count;
  end

  // copy the rebase messages beside the tracker and the agent
  // The registers at the pins then drive only these copies, which take the
  // wire across the partition in a cycle of their own. A counter reply also
  // acts two cycles after its pins, because the tracker checks it against
  // its entry a cycle before it acts, so a reply never acts after a command
  // or an end that reached the pins after it.
  logic               tracker_cmd_valid;
  logic [PAGE_W-1:0]  tracker_cmd_page;
  logic               tracker_end_valid;
  logic [PAGE_W-1:0]  tracker_end_page;
  logic [CTR_W-1:0]   tracker_end_count;
  logic               tracker_end_refused;
  logic               agent_cmd_valid;
  logic [PAGE_W-1:0]  agent_cmd_page;
  logic [CTR_W-1:0]   agent_cmd_old;
  logic [CTR_W-1:0]   agent_cmd_new;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tracker_cmd_valid <= 1'b0;
      tracker_end_valid <= 1'b0;
      agent_cmd_valid <= 1'b0;
    end else begin
      tracker_cmd_valid <= cmd_valid_in;
      tracker_end_valid <= end_valid_in;
      agent_cmd_valid <= cmd_valid_in;
    end
  end

  always_ff @(posedge clk_core) begin
    tracker_cmd_page <= cmd_page_in;
    tracker_end_page <= end_page_in;
    tracker_end_count <= end_count_in;
    tracker_end_refused <= end_refused_in;
    agent_cmd_page <= cmd_page_in;
    agent_cmd_old <= cmd_old_in;
    agent_cmd_new <= cmd_new_in;
  end

  // readiness
  logic              walk_done;
  logic              walk_done_port;
  logic              accept_enable;
  logic              load_offered;
  logic [SLOT_W-1:0] load_slot;


  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= walk_done && enable_in && stat_init_done;
    end
  end

  // ingress
  logic                   meta_refused;
  logic                   ingress_busy;
  logic                   cmd_valid;
  logic                   cmd_take;
  logic                   cmd_write;
  logic [LINE_W-1:0]      cmd_line;
  logic [SLOT_W-1:0]      cmd_slot;
  logic [1:0]             cmd_sectors;
  logic                   cmd_full;
  logic                   cmd_meta;
  logic [1:0][MASK_W-1:0] cmd_mask;
  logic                   record_push;
  logic [1:0]             record_kind;
  logic [ENTRY_W-1:0]     record_entry;
  logic [SLOT_W-1:0]      record_slot;
  logic [1:0]             record_sectors;
  logic                   record_space;
  logic                   ingress_stage_valid;
  logic                   ingress_stage_ready;
  logic [5:0]             ingress_stage_row;
  logic [SECTOR_W-1:0]    ingress_stage_data;
  logic                   stage_done;
  logic [ENTRY_W-1:0]     stage_done_entry;
  logic                   ingress_hash_avail;
  logic [SLOT_W-1:0]      ingress_hash_slot;
  logic [ENTRY_W-1:0]     ingress_hash_entry;
  logic                   ingress_hash_select;
  logic                   ingress_hash_take;
  logic [SECTOR_W-1:0]    ingress_hash_data;
  logic                   queue_push;
  logic [SECTOR_W-1:0]    queue_push_data;
  logic [ENTRY_W-1:0]     queue_push_entry;
  logic [5:0]             queue_free;

  mie_pc_ingress u_ingress (
    .clk               (clk_core),
    .rst_n             (rst_ingress_n),
    .test_en            (test_en),
    .accept_enable     (accept_enable),
    .load_offered      (load_offered),
    .meta_base         (meta_base),
    .fe_req_valid      (fe_req_valid),
    .fe_req_ready      (fe_req_ready),
    .fe_req_write      (fe_req_write),
    .fe_req_line       (fe_req_line),
    .fe_req_addr       (fe_req_addr),
    .fe_req_slot       (fe_req_slot),
    .fe_req_wdata      (fe_req_wdata),
    .fe_req_mask       (fe_req_mask),
    .stat_meta_refused (meta_refused),
    .busy              (ingress_busy),
    .cmd_valid         (cmd_valid),
    .cmd_take          (cmd_take),
    .cmd_write         (cmd_write),
    .cmd_line          (cmd_line),
    .cmd_slot          (cmd_slot),
    .cmd_sectors       (cmd_sectors),
    .cmd_full          (cmd_full),
    .cmd_meta          (cmd_meta),
    .cmd_mask          (cmd_mask),
    .record_push       (record_push),
    .record_kind       (record_kind),
    .record_entry      (record_entry),
    .record_slot       (record_slot),
    .record_sectors    (record_sectors),
    .record_space      (record_space),
    .stage_valid       (ingress_stage_valid),
    .stage_ready       (ingress_stage_ready),
    .stage_row         (ingress_stage_row),
    .stage_data        (ingress_stage_data),
    .stage_done        (stage_done),
    .stage_done_entry  (stage_done_entry),
    .hash_avail        (ingress_hash_avail),
    .hash_slot         (ingress_hash_slot),
    .hash_entry        (ingress_hash_entry),
    .hash_select       (ingress_hash_select),
    .hash_take         (ingress_hash_take),
    .hash_data         (ingress_hash_data),
    .queue_push        (queue_push),
    .queue_data        (queue_push_data),
    .queue_entry       (queue_push_entry),
    .queue_free        (queue_free)
  );

  // key store
  logic              slot_in_use;
  logic              agent_busy;
  logic              agent_busy_next;
  logic              keys_busy;
  logic [SLOTS-1:0]  loaded;
  logic              hpow_read;
  logic [SLOT_W-1:0] hpow_slot;
  logic [HPOW_W-1:0] hpow_rdata;
  logic              cipher_read;
  logic [SLOT_W-1:0] cipher_slot;
  logic [CKEY_W-1:0] cipher_rdata;

  mie_pc_keys u_keys (
    .clk          (clk_core),
    .rst_n        (rst_keys_n),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .key_slot     (key_slot),
    .key_hpow     (key_hpow),
    .key_cipher   (key_cipher),
    .slot_in_use  (slot_in_use),
    .agent_busy   (agent_busy),
    .agent_busy_next (agent_busy_next),
    .load_offered (load_offered),
    .load_slot    (load_slot),
    .load_busy    (keys_busy),
    .loaded       (loaded),
    .hpow_read    (hpow_read),
    .hpow_slot    (hpow_slot),
    .hpow_rdata   (hpow_rdata),
    .cipher_read  (cipher_read),
    .cipher_slot  (cipher_slot),
    .cipher_rdata (cipher_rdata)
  );

  // tracker
  logic                                drain_busy;
  logic                                version_valid;
  logic [PAGE_W-1:0]                   version_page;
  logic                                version_load;
  logic [PAGE_W-1:0]                   version_load_page;
  logic [LINE_IN_PAGE_W-1:0]           version_index;
  logic                                version_hit;
  logic [DELTA_W-1:0]                  version_delta;
  logic                                version_increment;
  logic                                pad_req_valid;
  logic                                pad_req_ready;
  logic [ENTRY_W-1:0]                  pad_req_entry;
  logic                                pad_req_stage;
  logic [63:0]                         pad_req_stage_block;
  logic [63:0]                         pad_req_new_block;
  logic [SLOT_W-1:0]                   pad_req_slot;
  logic                                pad_valid;
  logic [63:0]                         pad_block;
  logic [1:0]                          pad_kind;
  logic [ENTRY_W-1:0]                  pad_entry;
  logic                                entry_hash_valid;
  logic                                check_valid;
  logic [ENTRY_W-1:0]                  check_entry;
  logic                                check_poison;
  logic                                merge_done;
  logic [ENTRY_W-1:0]                  merge_entry;
  logic                                read_valid;
  logic [ENTRY_W-1:0]                  read_entry;
  logic                                read_done;
  logic [ENTRIES-1:0]                  write_ready;
  logic [ENTRIES-1:0]                  entry_rmw;
  logic                                write_done;
  logic [ENTRY_W-1:0]                  write_entry;
  logic                                response_valid;
  logic [ENTRY_W-1:0]                  response_entry;
  logic                                response_nodram;
  logic [1:0]                          response_sectors;
  logic                                response_done;
  logic [ENTRIES-1:0][LINE_W-1:0]      entry_line;
  logic [ENTRIES-1:0][SLOT_W-1:0]      entry_slot;
  logic [ENTRIES-1:0]                  entry_loaded;
  logic [ENTRIES-1:0][MAC_W-1:0]       entry_mac;
  logic [ENTRIES-1:0]                  entry_have_pad;
  logic [ENTRIES-1:0]                  entry_poison_store;
  logic [ENTRIES-1:0][1:0][MASK_W-1:0] entry_mask;
  logic [ENTRIES-1:0]                  entry_staged;

  // registered line hashes
  logic              hash_valid;
  logic [10:0]       hash_tag;
  logic [63:0]       hash_value;
  logic              hash_out_valid;
  logic [10:0]       hash_out_tag;
  logic [63:0]       hash_out;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= hash_out_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (hash_out_valid) begin
      hash_tag <= hash_out_tag;
      hash_value <= hash_out;
    end
  end

  assign entry_hash_valid = hash_valid && (hash_tag[10:8] == HASH_WRITE || hash_tag[10:8] == HASH_MERGED);

  mie_pc_tracker u_tracker (
    .clk                 (clk_core),
    .rst_n               (rst_tracker_n),
    .test_en             (test_en),
    .cmd_valid           (cmd_valid),
    .cmd_take            (cmd_take),
    .cmd_write           (cmd_write),
    .cmd_line            (cmd_line),
    .cmd_slot            (cmd_slot),
    .cmd_sectors         (cmd_sectors),
    .cmd_full            (cmd_full),
    .cmd_meta            (cmd_meta),
    .cmd_mask            (cmd_mask),
    .record_push         (record_push),
    .record_kind         (record_kind),
    .record_entry        (record_entry),
    .record_slot         (record_slot),
    .record_sectors      (record_sectors),
    .record_space        (record_space),
    .stage_done          (stage_done),
    .stage_done_entry    (stage_done_entry),
    .loaded              (loaded),
    .load_slot           (load_slot),
    .ingress_busy        (ingress_busy),
    .slot_in_use         (slot_in_use),
    .ctr_req_valid       (ctr_req_valid),
    .ctr_req_ready       (ctr_req_ready),
    .ctr_req_page        (ctr_req_page),
    .ctr_req_entry       (ctr_req_entry),
    .ctr_rsp_valid       (reply_valid_in),
    .ctr_rsp_page        (reply_page_in),
    .ctr_rsp_entry       (reply_entry_in),
    .ctr_rsp_count       (reply_count_in),
    .rebase_req_valid    (rebase_req_valid),
    .rebase_req_ready    (rebase_req_ready),
    .rebase_req_page     (rebase_req_page),
    .rebase_cmd_valid    (tracker_cmd_valid),
    .rebase_cmd_page     (tracker_cmd_page),
    .rebase_end_valid    (tracker_end_valid),
    .rebase_end_page     (tracker_end_page),
    .rebase_end_count    (tracker_end_count),
    .rebase_end_refused  (tracker_end_refused),
    .drain_busy          (drain_busy),
    .version_valid       (version_valid),
    .version_page        (version_page),
    .version_load        (version_load),
    .version_load_page   (version_load_page),
    .version_index       (version_index),
    .version_hit         (version_hit),
    .version_delta       (version_delta),
    .version_increment   (version_increment),
    .pad_req_valid       (pad_req_valid),
    .pad_req_ready       (pad_req_ready),
    .pad_req_entry       (pad_req_entry),
    .pad_req_stage       (pad_req_stage),
    .pad_req_stage_block (pad_req_stage_block),
    .pad_req_new_block   (pad_req_new_block),
    .pad_req_slot        (pad_req_slot),
    .pad_valid           (pad_valid && pad_kind == PAD_ENTRY),
    .pad_entry           (pad_entry),
    .pad_value           (pad_block[MAC_W-1:0]),
    .hash_valid          (entry_hash_valid),
    .hash_entry          (hash_tag[7:3]),
    .hash_value          (hash_value[MAC_W-1:0]),
    .check_valid         (check_valid),
    .check_entry         (check_entry),
    .check_poison        (check_poison),
    .merge_done          (merge_done),
    .merge_entry         (merge_entry),
    .read_valid          (read_valid),
    .read_entry          (read_entry),
    .read_done           (read_done),
    .write_ready         (write_ready),
    .entry_rmw           (entry_rmw),
    .write_done          (write_done),
    .write_entry         (write_entry),
    .response_valid      (response_valid),
    .response_entry      (response_entry),
    .response_nodram     (response_nodram),
    .response_sectors    (response_sectors),
    .response_done       (response_done),
    .entry_line          (entry_line),
    .entry_slot          (entry_slot),
    .entry_loaded        (entry_loaded),
    .entry_mac           (entry_mac),
    .entry_have_pad      (entry_have_pad),
    .entry_poison_store  (entry_poison_store),
    .entry_mask          (entry_mask),
    .entry_staged        (entry_staged),
    .idle                ()
  );

  // delta cache
  logic                agent_delta_valid;
  logic                agent_delta_zero;
  logic [PAGE_W-1:0]   agent_delta_page;
  logic                agent_delta_done;
  logic [63:0]         agent_delta_row;
  logic                delta_dram_valid;
  logic                delta_dram_write;
  logic [ADDR_W-1:0]   delta_dram_addr;
  logic [63:0]         delta_dram_data;
  logic                delta_dram_grant;
  logic                fill_valid;
  logic [63:0]         fill_data;

  mie_pc_delta u_delta (
    .clk               (clk_core),
    .rst_n             (rst_delta_n),
    .region_base       (delta_base),
    .walk_done         (walk_done),
    .walk_done_port    (walk_done_port),
    .version_valid     (version_valid),
    .version_page      (version_page),
    .version_load      (version_load),
    .version_load_page (version_load_page),
    .version_index     (version_index),
    .version_hit       (version_hit),
    .version_delta     (version_delta),
    .version_increment (version_increment),
    .agent_valid       (agent_delta_valid),
    .agent_zero        (agent_delta_zero),
    .agent_page        (agent_delta_page),
    .agent_done        (agent_delta_done),
    .agent_row         (agent_delta_row),
    .dram_valid        (delta_dram_valid),
    .dram_write        (delta_dram_write),
    .dram_addr         (delta_dram_addr),
    .dram_data         (delta_dram_data),
    .dram_grant        (delta_dram_grant),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data)
  );

  // write-data queue
  logic                queue_valid;
  logic [SECTOR_W-1:0] queue_data;
  logic [ENTRY_W-1:0]  queue_entry;
  logic                queue_pop;

  mie_pc_write_queue u_write_queue (
    .clk        (clk_core),
    .rst_n      (rst_queue_n),
    .test_en    (test_en),
    .push       (queue_push),
    .push_data  (queue_push_data),
    .push_entry (queue_push_entry),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_data),
    .head_entry (queue_entry),
    .free       (queue_free)
  );

  // metadata agent
  logic                  meta_valid;
  logic                  meta_write;
  logic [ADDR_W-1:0]     meta_addr;
  logic [CTR_CODE_W-1:0] meta_data;
  logic                  meta_grant;
  logic                  walk_valid;
  logic [ADDR_W-1:0]     walk_addr;
  logic                  walk_grant;

  mie_pc_meta u_meta (
    .clk            (clk_core),
    .rst_n          (rst_meta_n),
    .meta_base      (meta_base),
    .counter_base   (counter_base),
    .cfg_enable     (enable_in),
    .cfg_init_start (init_start_in),
    .stat_init_done (stat_init_done),
    .meta_req_valid (meta_req_valid),
    .meta_req_ready (meta_req_ready),
    .meta_req_write (meta_req_write),
    .meta_req_index (meta_req_index),
    .meta_req_data  (meta_req_data),
    .meta_valid     (meta_valid),
    .meta_write     (meta_write),
    .meta_addr      (meta_addr),
    .meta_data      (meta_data),
    .meta_grant     (meta_grant),
    .walk_valid     (walk_valid),
    .walk_addr      (walk_addr),
    .walk_grant     (walk_grant)
  );

  // rebase agent
  logic                     agent_read_valid;
  logic                     agent_write_valid;
  logic [LINE_W-1:0]        agent_line;
  logic [1:0][SECTOR_W-1:0] agent_data;
  logic [1:0][SBAND_W-1:0]  agent_sband;
  logic                     agent_egress_done;
  logic                     agent_fill_valid;
  logic                     agent_fill_sector;
  logic [SECTOR_W-1:0]      agent_fill_data;
  logic [SBAND_W-1:0]       agent_fill_sband;
  logic                     agent_hash_avail;
  logic [SLOT_W-1:0]        agent_hash_slot;
  logic [SECTOR_W-1:0]      agent_hash_data;
  logic                     agent_hash_select;
  logic                     agent_hash_take;
  logic                     agent_pad_valid;
  logic                     agent_pad_ready;
  logic                     agent_pad_new;
  logic [63:0]              agent_pad_block;
  logic [SLOT_W-1:0]        agent_pad_slot;

  mie_pc_agent u_agent (
    .clk              (clk_core),
    .rst_n            (rst_agent_n),
    .rebase_cmd_valid (agent_cmd_valid),
    .rebase_cmd_page  (agent_cmd_page),
    .rebase_cmd_old   (agent_cmd_old),
    .rebase_cmd_new   (agent_cmd_new),
    .rebase_done      (rebase_done),
    .drain_busy       (drain_busy),
    .busy             (agent_busy),
    .busy_next        (agent_busy_next),
    .loaded           (loaded),
    .delta_valid      (agent_delta_valid),
    .delta_zero       (agent_delta_zero),
    .delta_page       (agent_delta_page),
    .delta_done       (agent_delta_done),
    .delta_row        (agent_delta_row),
    .read_valid       (agent_read_valid),
    .write_valid      (agent_write_valid),
    .line             (agent_line),
    .write_data       (agent_data),
    .write_sband      (agent_sband),
    .egress_done      (agent_egress_done),
    .fill_valid       (agent_fill_valid),
    .fill_sector      (agent_fill_sector),
    .fill_data        (agent_fill_data),
    .fill_sband       (agent_fill_sband),
    .hash_avail       (agent_hash_avail),
    .hash_slot        (agent_hash_slot),
    .hash_data        (agent_hash_data),
    .hash_select      (agent_hash_select),
    .hash_take        (agent_hash_take),
    .hash_valid       (hash_valid && hash_tag[10:8] == HASH_AGENT),
    .hash_value       (hash_value[MAC_W-1:0]),
    .pad_req_valid    (agent_pad_valid),
    .pad_req_ready    (agent_pad_ready),
    .pad_req_new      (agent_pad_new),
    .pad_req_block    (agent_pad_block),
    .pad_req_slot     (agent_pad_slot),
    .pad_old_valid    (pad_valid && pad_kind == PAD_AGENT_OLD),
    .pad_new_valid    (pad_valid && pad_kind == PAD_AGENT_NEW),
    .pad_value        (pad_block[MAC_W-1:0])
  );

  // cipher
  mie_pc_padfeed u_padfeed (
    .clk               (clk_core),
    .rst_n             (rst_padfeed_n),
    .test_en           (test_en),
    .pc_id             (pc_id),
    .entry_valid       (pad_req_valid),
    .entry_ready       (pad_req_ready),
    .entry_id          (pad_req_entry),
    .entry_stage       (pad_req_stage),
    .entry_stage_block (pad_req_stage_block),
    .entry_new_block   (pad_req_new_block),
    .entry_slot        (pad_req_slot),
    .agent_valid       (agent_pad_valid),
    .agent_ready       (agent_pad_ready),
    .agent_new         (agent_pad_new),
    .agent_block       (agent_pad_block),
    .agent_slot        (agent_pad_slot),
    .keys_busy         (keys_busy),
    .cipher_read       (cipher_read),
    .cipher_slot       (cipher_slot),
    .cipher_rdata      (cipher_rdata),
    .pad_valid         (pad_valid),
    .pad_block         (pad_block),
    .pad_kind          (pad_kind),
    .pad_entry         (pad_entry)
  );

  // egress
  logic                poison_stored;
  logic                owner_push;
  logic [2:0]          owner_kind;
  logic [ENTRY_W-1:0]  owner_entry;
  logic                owner_sector;
  logic [SLOT_W-1:0]   owner_slot;
  logic                owner_space;
  logic                egress_stage_read;
  logic [5:0]          egress_stage_row;
  logic [SECTOR_W-1:0] stage_rdata;

  mie_pc_egress u_egress (
    .clk                (clk_core),
    .rst_n              (rst_egress_n),
    .test_en             (test_en),
    .dram_req_valid     (dram_req_valid),
    .dram_req_ready     (dram_req_ready),
    .dram_req_write     (dram_req_write),
    .dram_req_addr      (dram_req_addr),
    .dram_req_wdata     (dram_req_wdata),
    .dram_req_sband     (dram_req_sband),
    .owner_push         (owner_push),
    .owner_kind         (owner_kind),
    .owner_entry        (owner_entry),
    .owner_sector       (owner_sector),
    .owner_slot         (owner_slot),
    .owner_space        (owner_space),
    .walk_valid         (walk_valid),
    .walk_addr          (walk_addr),
    .walk_grant         (walk_grant),
    .meta_valid         (meta_valid),
    .meta_write         (meta_write),
    .meta_addr          (meta_addr),
    .meta_data          (meta_data),
    .meta_grant         (meta_grant),
    .delta_valid        (delta_dram_valid),
    .delta_write        (delta_dram_write),
    .delta_addr         (delta_dram_addr),
    .delta_data         (delta_dram_data),
    .delta_grant        (delta_dram_grant),
    .read_valid         (read_valid),
    .read_entry         (read_entry),
    .read_done          (read_done),
    .write_ready        (write_ready),
    .entry_rmw          (entry_rmw),
    .write_done         (write_done),
    .write_entry        (write_entry),
    .stat_poison_stored (poison_stored),
    .queue_valid        (queue_valid),
    .queue_entry        (queue_entry),
    .queue_data         (queue_data),
    .queue_pop          (queue_pop),
    .stage_read         (egress_stage_read),
    .stage_row          (egress_stage_row),
    .stage_rdata        (stage_rdata),
    .agent_read_valid   (agent_read_valid),
    .agent_write_valid  (agent_write_valid),
    .agent_line         (agent_line),
    .agent_data         (agent_data),
    .agent_sband        (agent_sband),
    .agent_done         (agent_egress_done),
    .entry_line         (entry_line),
    .entry_slot         (entry_slot),
    .entry_mac          (entry_mac),
    .entry_poison_store (entry_poison_store)
  );

  // returns
  logic                  meta_reply_valid;
  logic [CTR_CODE_W-1:0] meta_reply_data;
  logic                stream_avail;
  logic [SLOT_W-1:0]   stream_slot;
  logic [10:0]         stream_tag;
  logic                stream_select;
  logic                stream_take;
  logic [SECTOR_W-1:0] stream_data;
  logic                stream_data_valid;
  logic                merge_avail;
  logic [SLOT_W-1:0]   merge_slot;
  logic [10:0]         merge_tag;
  logic                merge_select;
  logic                merge_take;
  logic [SECTOR_W-1:0] merge_data;

  mie_pc_return u_return (
    .clk                 (clk_core),
    .rst_n               (rst_return_n),
    .test_en              (test_en),
    .dram_rsp_valid      (dram_rsp_valid),
    .dram_rsp_ready      (dram_rsp_ready),
    .dram_rsp_rdata      (dram_rsp_rdata),
    .dram_rsp_sband      (dram_rsp_sband),
    .owner_push          (owner_push),
    .owner_kind          (owner_kind),
    .owner_entry         (owner_entry),
    .owner_sector        (owner_sector),
    .owner_slot          (owner_slot),
    .owner_space         (owner_space),
    .fill_valid          (fill_valid),
    .fill_data           (fill_data),
    .meta_rsp_valid      (meta_reply_valid),
    .meta_rsp_data       (meta_reply_data),
    .agent_fill_valid    (agent_fill_valid),
    .agent_fill_sector   (agent_fill_sector),
    .agent_fill_data     (agent_fill_data),
    .agent_fill_sband    (agent_fill_sband),
    .stream_avail        (stream_avail),
    .stream_slot         (stream_slot),
    .stream_tag          (stream_tag),
    .stream_select       (stream_select),
    .stream_take         (stream_take),
    .stream_data         (stream_data),
    .stream_data_valid   (stream_data_valid),
    .merge_avail         (merge_avail),
    .merge_slot          (merge_slot),
    .merge_tag           (merge_tag),
    .merge_select        (merge_select),
    .merge_take          (merge_take),
    .merge_data          (merge_data),
    .merge_done          (merge_done),
    .merge_entry         (merge_entry),
    .result_next_valid   (hash_out_valid),
    .result_next_tag     (hash_out_tag),
    .result_valid        (hash_valid),
    .result_tag          (hash_tag),
    .result_value        (hash_value[MAC_W-1:0]),
    .check_valid         (check_valid),
    .check_entry         (check_entry),
    .check_poison        (check_poison),
    .response_valid      (response_valid),
    .response_entry      (response_entry),
    .response_nodram     (response_nodram),
    .response_sectors    (response_sectors),
    .response_done       (response_done),
    .fe_rsp_valid        (fe_rsp_valid),
    .fe_rsp_ready        (fe_rsp_ready),
    .fe_rsp_rdata        (fe_rsp_rdata),
    .fe_rsp_poison       (fe_rsp_poison),
    .egress_stage_read   (egress_stage_read),
    .egress_stage_row    (egress_stage_row),
    .stage_rdata         (stage_rdata),
    .ingress_stage_valid (ingress_stage_valid),
    .ingress_stage_row   (ingress_stage_row),
    .ingress_stage_data  (ingress_stage_data),
    .ingress_stage_ready (ingress_stage_ready),
    .entry_slot          (entry_slot),
    .entry_loaded        (entry_loaded),
    .entry_mac           (entry_mac),
    .entry_have_pad      (entry_have_pad),
    .entry_mask          (entry_mask),
    .entry_staged        (entry_staged)
  );

  // register the north-edge outputs once more beside their pins
  // The status pulses and the backing-store replies come from units at the
  // south edge. Each takes one more cycle here, which no rule at these ports
  // counts. The ready status is a copy of the walk flag, so it rises in the
  // same cycle as before.
  assign stat_ready = walk_done_port;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stat_meta_refused <= 1'b0;
      stat_poison_stored <= 1'b0;
      meta_rsp_valid <= 1'b0;
    end else begin
      stat_meta_refused <= meta_refused;
      stat_poison_stored <= poison_stored;
      meta_rsp_valid <= meta_reply_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    meta_rsp_data <= meta_reply_data;
  end

  // hash sources: returns first, then merges, the agent and ingress writes
  logic [3:0]                 src_select;
  logic [3:0]                 src_take;

  assign stream_select = src_select[0];
  assign merge_select = src_select[1];
  assign agent_hash_select = src_select[2];
  assign ingress_hash_select = src_select[3];
  assign stream_take = src_take[0];
  assign merge_take = src_take[1];
  assign agent_hash_take = src_take[2];
  assign ingress_hash_take = src_take[3];

  mie_pc_hashfeed #(.SOURCES(4), .TAG_W(11)) u_hashfeed (
    .clk            (clk_core),
    .rst_n          (rst_hashfeed_n),
    .test_en        (test_en),
    .src_avail      ({ingress_hash_avail, agent_hash_avail, merge_avail, stream_avail}),
    .src_slot       ({ingress_hash_slot, agent_hash_slot, merge_slot, stream_slot}),
    .src_tag        ({{HASH_WRITE, ingress_hash_entry, 3'b0}, {HASH_AGENT, 8'b0}, merge_tag, stream_tag}),
    .src_data       ({ingress_hash_data, agent_hash_data, merge_data, stream_data}),
    .src_data_valid ({1'b1, 1'b1, 1'b1, stream_data_valid}),
    .src_select     (src_select),
    .src_take       (src_take),
    .keys_busy      (keys_busy),
    .hpow_read      (hpow_read),
    .hpow_slot      (hpow_slot),
    .hpow_rdata     (hpow_rdata),
    .out_valid      (hash_out_valid),
    .out_hash       (hash_out),
    .out_tag        (hash_out_tag)
  );

endmodule
