// Integrity engine top

module mie_top
  import mie_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_fabric,
  input  logic                  rst_core_n,
  input  logic                  rst_fabric_n,

  // test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [33:0]           scan_in,
  output logic [33:0]           scan_out,

  // AHB-Lite key and configuration port
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  // pseudo-channel 0 front end
  input  logic                  fe0_req_valid,
  output logic                  fe0_req_ready,
  input  logic                  fe0_req_write,
  input  logic                  fe0_req_line,
  input  logic [ADDR_W-1:0]     fe0_req_addr,
  input  logic [SLOT_W-1:0]     fe0_req_slot,
  input  logic [SECTOR_W-1:0]   fe0_req_wdata,
  input  logic [MASK_W-1:0]     fe0_req_mask,
  output logic                  fe0_rsp_valid,
  input  logic                  fe0_rsp_ready,
  output logic [SECTOR_W-1:0]   fe0_rsp_rdata,
  output logic                  fe0_rsp_poison,

  // pseudo-channel 0 DRAM scheduler
  output logic                  dram0_req_valid,
  input  logic                  dram0_req_ready,
  output logic                  dram0_req_write,
  output logic [ADDR_W-1:0]     dram0_req_addr,
  output logic [SECTOR_W-1:0]   dram0_req_wdata,
  output logic [SBAND_W-1:0]    dram0_req_sband,
  input  logic                  dram0_rsp_valid,
  output logic                  dram0_rsp_ready,
  input  logic [SECTOR_W-1:0]   dram0_rsp_rdata,
  input  logic [SBAND_W-1:0]    dram0_rsp_sband,

  // pseudo-channel 1 front end
  input  logic                  fe1_req_valid,
  output logic                  fe1_req_ready,
  input  logic                  fe1_req_write,
  input  logic                  fe1_req_line,
  input  logic [ADDR_W-1:0]     fe1_req_addr,
  input  logic [SLOT_W-1:0]     fe1_req_slot,
  input  logic [SECTOR_W-1:0]   fe1_req_wdata,
  input  logic [MASK_W-1:0]     fe1_req_mask,
  output logic                  fe1_rsp_valid,
  input  logic                  fe1_rsp_ready,
  output logic [SECTOR_W-1:0]   fe1_rsp_rdata,
  output logic                  fe1_rsp_poison,

  // pseudo-channel 1 DRAM scheduler
  output logic                  dram1_req_valid,
  input  logic                  dram1_req_ready,
  output logic                  dram1_req_write,
  output logic [ADDR_W-1:0]     dram1_req_addr,
  output logic [SECTOR_W-1:0]   dram1_req_wdata,
  output logic [SBAND_W-1:0]    dram1_req_sband,
  input  logic                  dram1_rsp_valid,
  output logic                  dram1_rsp_ready,
  input  logic [SECTOR_W-1:0]   dram1_rsp_rdata,
  input  logic [SBAND_W-1:0]    dram1_rsp_sband,

  // pseudo-channel 2 front end
  input  logic                  fe2_req_valid,
  output logic                  fe2_req_ready,
  input  logic                  fe2_req_write,
  input  logic                  fe2_req_line,
  input  logic [ADDR_W-1:0]     fe2_req_addr,
  input  logic [SLOT_W-1:0]     fe2_req_slot,
  input  logic [SECTOR_W-1:0]   fe2_req_wdata,
  input  logic [MASK_W-1:0]     fe2_req_mask,
  output logic                  fe2_rsp_valid,
  input  logic                  fe2_rsp_ready,
  output logic [SECTOR_W-1:0]   fe2_rsp_rdata,
  output logic                  fe2_rsp_poison,

  // pseudo-channel 2 DRAM scheduler
  output logic                  dram2_req_valid,
  input  logic                  dram2_req_ready,
  output logic                  dram2_req_write,
  output logic [ADDR_W-1:0]     dram2_req_addr,
  output logic [SECTOR_W-1:0]   dram2_req_wdata,
  output logic [SBAND_W-1:0]    dram2_req_sband,
  input  logic                  dram2_rsp_valid,
  output logic                  dram2_rsp_ready,
  input  logic [SECTOR_W-1:0]   dram2_rsp_rdata,
  input  logic [SBAND_W-1:0]    dram2_rsp_sband,

  // pseudo-channel 3 front end
  input  logic                  fe3_req_valid,
  output logic                  fe3_req_ready,
  input  logic                  fe3_req_write,
  input  logic                  fe3_req_line,
  input  logic [ADDR_W-1:0]     fe3_req_addr,
  input  logic [SLOT_W-1:0]     fe3_req_slot,
  input  logic [SECTOR_W-1:0]   fe3_req_wdata,
  input  logic [MASK_W-1:0]     fe3_req_mask,
  output logic                  fe3_rsp_valid,
  input  logic                  fe3_rsp_ready,
  output logic [SECTOR_W-1:0]   fe3_rsp_rdata,
  output logic                  fe3_rsp_poison,

  // pseudo-channel 3 DRAM scheduler
  output logic                  dram3_req_valid,
  input  logic                  dram3_req_ready,
  output logic                  dram3_req_write,
  output logic [ADDR_W-1:0]     dram3_req_addr,
  output logic [SECTOR_W-1:0]   dram3_req_wdata,
  output logic [SBAND_W-1:0]    dram3_req_sband,
  input  logic                  dram3_rsp_valid,
  output logic                  dram3_rsp_ready,
  input  logic [SECTOR_W-1:0]   dram3_rsp_rdata,
  input  logic [SBAND_W-1:0]    dram3_rsp_sband
);

  // partition-side nets
  logic [3:0]                      pc_rst_n;
  logic [3:0]                      ctr_req_valid;
  logic [3:0]                      ctr_req_ready;
  logic [3:0][PAGE_W-1:0]          ctr_req_page;
  logic [3:0][ENTRY_W-1:0]         ctr_req_entry;
  logic [3:0]                      ctr_rsp_valid;
  logic [3:0][PAGE_W-1:0]          ctr_rsp_page;
  logic [3:0][ENTRY_W-1:0]         ctr_rsp_entry;
  logic [3:0][CTR_W-1:0]           ctr_rsp_count;
  logic [3:0]                      meta_req_valid;
  logic [3:0]                      meta_req_ready;
  logic [3:0]                      meta_req_write;
  logic [3:0][META_INDEX_W-1:0]    meta_req_index;
  logic [3:0][CTR_CODE_W-1:0]      meta_req_data;
  logic [3:0]                      meta_rsp_valid;
  logic [3:0][CTR_CODE_W-1:0]      meta_rsp_data;
  logic [3:0]                      rebase_req_valid;
  logic [3:0]                      rebase_req_ready;
  logic [3:0][PAGE_W-1:0]          rebase_req_page;
  logic [3:0]                      rebase_cmd_valid;
  logic [3:0][PAGE_W-1:0]          rebase_cmd_page;
  logic [3:0][CTR_W-1:0]           rebase_cmd_old;
  logic [3:0][CTR_W-1:0]           rebase_cmd_new;
  logic [3:0]                      rebase_done;
  logic [3:0]                      rebase_end_valid;
  logic [3:0][PAGE_W-1:0]          rebase_end_page;
  logic [3:0][CTR_W-1:0]           rebase_end_count;
  logic [3:0]                      rebase_end_refused;
  logic [3:0]                      key_valid;
  logic [3:0]                      key_ready;
  logic [3:0][SLOT_W-1:0]          key_slot;
  logic [3:0][HPOW_W-1:0]          key_hpow;
  logic [3:0][CKEY_W-1:0]          key_cipher;
  logic [3:0]                      cfg_enable;
  logic [3:0][PAGE_W-1:0]          cfg_meta_base;
  logic [3:0]                      cfg_init_start;
  logic [3:0]                      stat_ready;
  logic [3:0]                      stat_init_done;
  logic [3:0]                      stat_meta_refused;
  logic [3:0]                      stat_poison_stored;
  logic [3:0][PC_CHAINS-1:0]       pc_scan_out;

  // top units
  mie_top_logic u_logic (
    .clk_core           (clk_core),
    .clk_fabric         (clk_fabric),
    .rst_core_n         (rst_core_n),
    .rst_fabric_n       (rst_fabric_n),
    .pc_rst_n           (pc_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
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

  // front-end and DRAM ports of each pseudo-channel, in pin order
  logic [3:0]                      fe_req_valid;
  logic [3:0]                      fe_req_ready;
  logic [3:0]                      fe_req_write;
  logic [3:0]                      fe_req_line;
  logic [3:0][ADDR_W-1:0]          fe_req_addr;
  logic [3:0][SLOT_W-1:0]          fe_req_slot;
  logic [3:0][SECTOR_W-1:0]        fe_req_wdata;
  logic [3:0][MASK_W-1:0]          fe_req_mask;
  logic [3:0]                      fe_rsp_valid;
  logic [3:0]                      fe_rsp_ready;
  logic [3:0][SECTOR_W-1:0]        fe_rsp_rdata;
  logic [3:0]                      fe_rsp_poison;
  logic [3:0]                      dram_req_valid;
  logic [3:0]                      dram_req_ready;
  logic [3:0]                      dram_req_write;
  logic [3:0][ADDR_W-1:0]          dram_req_addr;
  logic [3:0][SECTOR_W-1:0]        dram_req_wdata;
  logic [3:0][SBAND_W-1:0]         dram_req_sband;
  logic [3:0]                      dram_rsp_valid;
  logic [3:0]                      dram_rsp_ready;
  logic [3:0][SECTOR_W-1:0]        dram_rsp_rdata;
  logic [3:0][SBAND_W-1:0]         dram_rsp_sband;

  assign fe_req_valid = {fe3_req_valid, fe2_req_valid, fe1_req_valid, fe0_req_valid};
  assign fe_req_write = {fe3_req_write, fe2_req_write, fe1_req_write, fe0_req_write};
  assign fe_req_line = {fe3_req_line, fe2_req_line, fe1_req_line, fe0_req_line};
  assign fe_req_addr = {fe3_req_addr, fe2_req_addr, fe1_req_addr, fe0_req_addr};
  assign fe_req_slot = {fe3_req_slot, fe2_req_slot, fe1_req_slot, fe0_req_slot};
  assign fe_req_wdata = {fe3_req_wdata, fe2_req_wdata, fe1_req_wdata, fe0_req_wdata};
  assign fe_req_mask = {fe3_req_mask, fe2_req_mask, fe1_req_mask, fe0_req_mask};
  assign fe_rsp_ready = {fe3_rsp_ready, fe2_rsp_ready, fe1_rsp_ready, fe0_rsp_ready};
  assign dram_req_ready = {dram3_req_ready, dram2_req_ready, dram1_req_ready, dram0_req_ready};
  assign dram_rsp_valid = {dram3_rsp_valid, dram2_rsp_valid, dram1_rsp_valid, dram0_rsp_valid};
  assign dram_rsp_rdata = {dram3_rsp_rdata, dram2_rsp_rdata, dram1_rsp_rdata, dram0_rsp_rdata};
  assign dram_rsp_sband = {dram3_rsp_sband, dram2_rsp_sband, dram1_rsp_sband, dram0_rsp_sband};

  assign {fe3_req_ready, fe2_req_ready, fe1_req_ready, fe0_req_ready} = fe_req_ready;
  assign {fe3_rsp_valid, fe2_rsp_valid, fe1_rsp_valid, fe0_rsp_valid} = fe_rsp_valid;
  assign {fe3_rsp_rdata, fe2_rsp_rdata, fe1_rsp_rdata, fe0_rsp_rdata} = fe_rsp_rdata;
  assign {fe3_rsp_poison, fe2_rsp_poison, fe1_rsp_poison, fe0_rsp_poison} = fe_rsp_poison;
  assign {dram3_req_valid, dram2_req_valid, dram1_req_valid, dram0_req_valid} = dram_req_valid;
  assign {dram3_req_write, dram2_req_write, dram1_req_write, dram0_req_write} = dram_req_write;
  assign {dram3_req_addr, dram2_req_addr, dram1_req_addr, dram0_req_addr} = dram_req_addr;
  assign {dram3_req_wdata, dram2_req_wdata, dram1_req_wdata, dram0_req_wdata} = dram_req_wdata;
  assign {dram3_req_sband, dram2_req_sband, dram1_req_sband, dram0_req_sband} = dram_req_sband;
  assign {dram3_rsp_ready, dram2_rsp_ready, dram1_rsp_ready, dram0_rsp_ready} = dram_rsp_ready;

  // scan chains pass through the partitions, the top's own are stitched in layout
  assign scan_out = {2'b00, pc_scan_out[3], pc_scan_out[2], pc_scan_out[1], pc_scan_out[0]};

  // partitions, pseudo-channels 0 to 3
  mie_pc u_pc0 (
    .clk_core           (clk_core),
    .rst_core_n         (pc_rst_n[0]),
    .pc_id              (2'd0),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[8*0 +: PC_CHAINS]),
    .scan_out           (pc_scan_out[0]),
    .fe_req_valid       (fe_req_valid[0]),
    .fe_req_ready       (fe_req_ready[0]),
    .fe_req_write       (fe_req_write[0]),
    .fe_req_line        (fe_req_line[0]),
    .fe_req_addr        (fe_req_addr[0]),
    .fe_req_slot        (fe_req_slot[0]),
    .fe_req_wdata       (fe_req_wdata[0]),
    .fe_req_mask        (fe_req_mask[0]),
    .fe_rsp_valid       (fe_rsp_valid[0]),
    .fe_rsp_ready       (fe_rsp_ready[0]),
    .fe_rsp_rdata       (fe_rsp_rdata[0]),
    .fe_rsp_poison      (fe_rsp_poison[0]),
    .dram_req_valid     (dram_req_valid[0]),
    .dram_req_ready     (dram_req_ready[0]),
    .dram_req_write     (dram_req_write[0]),
    .dram_req_addr      (dram_req_addr[0]),
    .dram_req_wdata     (dram_req_wdata[0]),
    .dram_req_sband     (dram_req_sband[0]),
    .dram_rsp_valid     (dram_rsp_valid[0]),
    .dram_rsp_ready     (dram_rsp_ready[0]),
    .dram_rsp_rdata     (dram_rsp_rdata[0]),
    .dram_rsp_sband     (dram_rsp_sband[0]),
    .ctr_req_valid      (ctr_req_valid[0]),
    .ctr_req_ready      (ctr_req_ready[0]),
    .ctr_req_page       (ctr_req_page[0]),
    .ctr_req_entry      (ctr_req_entry[0]),
    .ctr_rsp_valid      (ctr_rsp_valid[0]),
    .ctr_rsp_page       (ctr_rsp_page[0]),
    .ctr_rsp_entry      (ctr_rsp_entry[0]),
    .ctr_rsp_count      (ctr_rsp_count[0]),
    .meta_req_valid     (meta_req_valid[0]),
    .meta_req_ready     (meta_req_ready[0]),
    .meta_req_write     (meta_req_write[0]),
    .meta_req_index     (meta_req_index[0]),
    .meta_req_data      (meta_req_data[0]),
    .meta_rsp_valid     (meta_rsp_valid[0]),
    .meta_rsp_data      (meta_rsp_data[0]),
    .rebase_req_valid   (rebase_req_valid[0]),
    .rebase_req_ready   (rebase_req_ready[0]),
    .rebase_req_page    (rebase_req_page[0]),
    .rebase_cmd_valid   (rebase_cmd_valid[0]),
    .rebase_cmd_page    (rebase_cmd_page[0]),
    .rebase_cmd_old     (rebase_cmd_old[0]),
    .rebase_cmd_new     (rebase_cmd_new[0]),
    .rebase_done        (rebase_done[0]),
    .rebase_end_valid   (rebase_end_valid[0]),
    .rebase_end_page    (rebase_end_page[0]),
    .rebase_end_count   (rebase_end_count[0]),
    .rebase_end_refused (rebase_end_refused[0]),
    .key_valid          (key_valid[0]),
    .key_ready          (key_ready[0]),
    .key_slot           (key_slot[0]),
    .key_hpow           (key_hpow[0]),
    .key_cipher         (key_cipher[0]),
    .cfg_enable         (cfg_enable[0]),
    .cfg_meta_base      (cfg_meta_base[0]),
    .cfg_init_start     (cfg_init_start[0]),
    .stat_ready         (stat_ready[0]),
    .stat_init_done     (stat_init_done[0]),
    .stat_meta_refused  (stat_meta_refused[0]),
    .stat_poison_stored (stat_poison_stored[0])
  );

  mie_pc u_pc1 (
    .clk_core           (clk_core),
    .rst_core_n         (pc_rst_n[1]),
    .pc_id              (2'd1),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[8*1 +: PC_CHAINS]),
    .scan_out           (pc_scan_out[1]),
    .fe_req_valid       (fe_req_valid[1]),
    .fe_req_ready       (fe_req_ready[1]),
    .fe_req_write       (fe_req_write[1]),
    .fe_req_line        (fe_req_line[1]),
    .fe_req_addr        (fe_req_addr[1]),
    .fe_req_slot        (fe_req_slot[1]),
    .fe_req_wdata       (fe_req_wdata[1]),
    .fe_req_mask        (fe_req_mask[1]),
    .fe_rsp_valid       (fe_rsp_valid[1]),
    .fe_rsp_ready       (fe_rsp_ready[1]),
    .fe_rsp_rdata       (fe_rsp_rdata[1]),
    .fe_rsp_poison      (fe_rsp_poison[1]),
    .dram_req_valid     (dram_req_valid[1]),
    .dram_req_ready     (dram_req_ready[1]),
    .dram_req_write     (dram_req_write[1]),
    .dram_req_addr      (dram_req_addr[1]),
    .dram_req_wdata     (dram_req_wdata[1]),
    .dram_req_sband     (dram_req_sband[1]),
    .dram_rsp_valid     (dram_rsp_valid[1]),
    .dram_rsp_ready     (dram_rsp_ready[1]),
    .dram_rsp_rdata     (dram_rsp_rdata[1]),
    .dram_rsp_sband     (dram_rsp_sband[1]),
    .ctr_req_valid      (ctr_req_valid[1]),
    .ctr_req_ready      (ctr_req_ready[1]),
    .ctr_req_page       (ctr_req_page[1]),
    .ctr_req_entry      (ctr_req_entry[1]),
    .ctr_rsp_valid      (ctr_rsp_valid[1]),
    .ctr_rsp_page       (ctr_rsp_page[1]),
    .ctr_rsp_entry      (ctr_rsp_entry[1]),
    .ctr_rsp_count      (ctr_rsp_count[1]),
    .meta_req_valid     (meta_req_valid[1]),
    .meta_req_ready     (meta_req_ready[1]),
    .meta_req_write     (meta_req_write[1]),
    .meta_req_index     (meta_req_index[1]),
    .meta_req_data      (meta_req_data[1]),
    .meta_rsp_valid     (meta_rsp_valid[1]),
    .meta_rsp_data      (meta_rsp_data[1]),
    .rebase_req_valid   (rebase_req_valid[1]),
    .rebase_req_ready   (rebase_req_ready[1]),
    .rebase_req_page    (rebase_req_page[1]),
    .rebase_cmd_valid   (rebase_cmd_valid[1]),
    .rebase_cmd_page    (rebase_cmd_page[1]),
    .rebase_cmd_old     (rebase_cmd_old[1]),
    .rebase_cmd_new     (rebase_cmd_new[1]),
    .rebase_done        (rebase_done[1]),
    .rebase_end_valid   (rebase_end_valid[1]),
    .rebase_end_page    (rebase_end_page[1]),
    .rebase_end_count   (rebase_end_count[1]),
    .rebase_end_refused (rebase_end_refused[1]),
    .key_valid          (key_valid[1]),
    .key_ready          (key_ready[1]),
    .key_slot           (key_slot[1]),
    .key_hpow           (key_hpow[1]),
    .key_cipher         (key_cipher[1]),
    .cfg_enable         (cfg_enable[1]),
    .cfg_meta_base      (cfg_meta_base[1]),
    .cfg_init_start     (cfg_init_start[1]),
    .stat_ready         (stat_ready[1]),
    .stat_init_done     (stat_init_done[1]),
    .stat_meta_refused  (stat_meta_refused[1]),
    .stat_poison_stored (stat_poison_stored[1])
  );

  mie_pc u_pc2 (
    .clk_core           (clk_core),
    .rst_core_n         (pc_rst_n[2]),
    .pc_id              (2'd2),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[8*2 +: PC_CHAINS]),
    .scan_out           (pc_scan_out[2]),
    .fe_req_valid       (fe_req_valid[2]),
    .fe_req_ready       (fe_req_ready[2]),
    .fe_req_write       (fe_req_write[2]),
    .fe_req_line        (fe_req_line[2]),
    .fe_req_addr        (fe_req_addr[2]),
    .fe_req_slot        (fe_req_slot[2]),
    .fe_req_wdata       (fe_req_wdata[2]),
    .fe_req_mask        (fe_req_mask[2]),
    .fe_rsp_valid       (fe_rsp_valid[2]),
    .fe_rsp_ready       (fe_rsp_ready[2]),
    .fe_rsp_rdata       (fe_rsp_rdata[2]),
    .fe_rsp_poison      (fe_rsp_poison[2]),
    .dram_req_valid     (dram_req_valid[2]),
    .dram_req_ready     (dram_req_ready[2]),
    .dram_req_write     (dram_req_write[2]),
    .dram_req_addr      (dram_req_addr[2]),
    .dram_req_wdata     (dram_req_wdata[2]),
    .dram_req_sband     (dram_req_sband[2]),
    .dram_rsp_valid     (dram_rsp_valid[2]),
    .dram_rsp_ready     (dram_rsp_ready[2]),
    .dram_rsp_rdata     (dram_rsp_rdata[2]),
    .dram_rsp_sband     (dram_rsp_sband[2]),
    .ctr_req_valid      (ctr_req_valid[2]),
    .ctr_req_ready      (ctr_req_ready[2]),
    .ctr_req_page       (ctr_req_page[2]),
    .ctr_req_entry      (ctr_req_entry[2]),
    .ctr_rsp_valid      (ctr_rsp_valid[2]),
    .ctr_rsp_page       (ctr_rsp_page[2]),
    .ctr_rsp_entry      (ctr_rsp_entry[2]),
    .ctr_rsp_count      (ctr_rsp_count[2]),
    .meta_req_valid     (meta_req_valid[2]),
    .meta_req_ready     (meta_req_ready[2]),
    .meta_req_write     (meta_req_write[2]),
    .meta_req_index     (meta_req_index[2]),
    .meta_req_data      (meta_req_data[2]),
    .meta_rsp_valid     (meta_rsp_valid[2]),
    .meta_rsp_data      (meta_rsp_data[2]),
    .rebase_req_valid   (rebase_req_valid[2]),
    .rebase_req_ready   (rebase_req_ready[2]),
    .rebase_req_page    (rebase_req_page[2]),
    .rebase_cmd_valid   (rebase_cmd_valid[2]),
    .rebase_cmd_page    (rebase_cmd_page[2]),
    .rebase_cmd_old     (rebase_cmd_old[2]),
    .rebase_cmd_new     (rebase_cmd_new[2]),
    .rebase_done        (rebase_done[2]),
    .rebase_end_valid   (rebase_end_valid[2]),
    .rebase_end_page    (rebase_end_page[2]),
    .rebase_end_count   (rebase_end_count[2]),
    .rebase_end_refused (rebase_end_refused[2]),
    .key_valid          (key_valid[2]),
    .key_ready          (key_ready[2]),
    .key_slot           (key_slot[2]),
    .key_hpow           (key_hpow[2]),
    .key_cipher         (key_cipher[2]),
    .cfg_enable         (cfg_enable[2]),
    .cfg_meta_base      (cfg_meta_base[2]),
    .cfg_init_start     (cfg_init_start[2]),
    .stat_ready         (stat_ready[2]),
    .stat_init_done     (stat_init_done[2]),
    .stat_meta_refused  (stat_meta_refused[2]),
    .stat_poison_stored (stat_poison_stored[2])
  );

  mie_pc u_pc3 (
    .clk_core           (clk_core),
    .rst_core_n         (pc_rst_n[3]),
    .pc_id              (2'd3),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[8*3 +: PC_CHAINS]),
    .scan_out           (pc_scan_out[3]),
    .fe_req_valid       (fe_req_valid[3]),
    .fe_req_ready       (fe_req_ready[3]),
    .fe_req_write       (fe_req_write[3]),
    .fe_req_line        (fe_req_line[3]),
    .fe_req_addr        (fe_req_addr[3]),
    .fe_req_slot        (fe_req_slot[3]),
    .fe_req_wdata       (fe_req_wdata[3]),
    .fe_req_mask        (fe_req_mask[3]),
    .fe_rsp_valid       (fe_rsp_valid[3]),
    .fe_rsp_ready       (fe_rsp_ready[3]),
    .fe_rsp_rdata       (fe_rsp_rdata[3]),
    .fe_rsp_poison      (fe_rsp_poison[3]),
    .dram_req_valid     (dram_req_valid[3]),
    .dram_req_ready     (dram_req_ready[3]),
    .dram_req_write     (dram_req_write[3]),
    .dram_req_addr      (dram_req_addr[3]),
    .dram_req_wdata     (dram_req_wdata[3]),
    .dram_req_sband     (dram_req_sband[3]),
    .dram_rsp_valid     (dram_rsp_valid[3]),
    .dram_rsp_ready     (dram_rsp_ready[3]),
    .dram_rsp_rdata     (dram_rsp_rdata[3]),
    .dram_rsp_sband     (dram_rsp_sband[3]),
    .ctr_req_valid      (ctr_req_valid[3]),
    .ctr_req_ready      (ctr_req_ready[3]),
    .ctr_req_page       (ctr_req_page[3]),
    .ctr_req_entry      (ctr_req_entry[3]),
    .ctr_rsp_valid      (ctr_rsp_valid[3]),
    .ctr_rsp_page       (ctr_rsp_page[3]),
    .ctr_rsp_entry      (ctr_rsp_entry[3]),
    .ctr_rsp_count      (ctr_rsp_count[3]),
    .meta_req_valid     (meta_req_valid[3]),
    .meta_req_ready     (meta_req_ready[3]),
    .meta_req_write     (meta_req_write[3]),
    .meta_req_index     (meta_req_index[3]),
    .meta_req_data      (meta_req_data[3]),
    .meta_rsp_valid     (meta_rsp_valid[3]),
    .meta_rsp_data      (meta_rsp_data[3]),
    .rebase_req_valid   (rebase_req_valid[3]),
    .rebase_req_ready   (rebase_req_ready[3]),
    .rebase_req_page    (rebase_req_page[3]),
    .rebase_cmd_valid   (rebase_cmd_valid[3]),
    .rebase_cmd_page    (rebase_cmd_page[3]),
    .rebase_cmd_old     (rebase_cmd_old[3]),
    .rebase_cmd_new     (rebase_cmd_new[3]),
    .rebase_done        (rebase_done[3]),
    .rebase_end_valid   (rebase_end_valid[3]),
    .rebase_end_page    (rebase_end_page[3]),
    .rebase_end_count   (rebase_end_count[3]),
    .rebase_end_refused (rebase_end_refused[3]),
    .key_valid          (key_valid[3]),
    .key_ready          (key_ready[3]),
    .key_slot           (key_slot[3]),
    .key_hpow           (key_hpow[3]),
    .key_cipher         (key_cipher[3]),
    .cfg_enable         (cfg_enable[3]),
    .cfg_meta_base      (cfg_meta_base[3]),
    .cfg_init_start     (cfg_init_start[3]),
    .stat_ready         (stat_ready[3]),
    .stat_init_done     (stat_init_done[3]),
    .stat_meta_refused  (stat_meta_refused[3]),
    .stat_poison_stored (stat_poison_stored[3])
  );

endmodule
