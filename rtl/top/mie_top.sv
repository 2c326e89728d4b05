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

endmodule
