// Partition stand-in for the top's scan shift

// It holds each scan bit for one flop, so the top's path through a partition shows as a chain of
// one; every other output is held low.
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

  always_ff @(posedge clk_core) begin
    scan_out <= scan_in;
  end

  assign fe_req_ready = '0;
  assign fe_rsp_valid = '0;
  assign fe_rsp_rdata = '0;
  assign fe_rsp_poison = '0;
  assign dram_req_valid = '0;
  assign dram_req_write = '0;
  assign dram_req_addr = '0;
  assign dram_req_wdata = '0;
  assign dram_req_sband = '0;
  assign dram_rsp_ready = '0;
  assign ctr_req_valid = '0;
  assign ctr_req_page = '0;
  assign ctr_req_entry = '0;
  assign meta_req_ready = '0;
  assign meta_rsp_valid = '0;
  assign meta_rsp_data = '0;
  assign rebase_req_valid = '0;
  assign rebase_req_page = '0;
  assign rebase_done = '0;
  assign key_ready = '0;
  assign stat_ready = '0;
  assign stat_init_done = '0;
  assign stat_meta_refused = '0;
  assign stat_poison_stored = '0;

endmodule
