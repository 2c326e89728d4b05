// Denovo-MIE shared definitions

package mie_pkg;

  // sizing
  localparam int HASH_LANES = 1;
  localparam int PRINCE_STAGES = 7;

  // address fields, in 32-byte sectors of one pseudo-channel
  localparam int ADDR_W = 27;
  localparam int LINE_W = 26;
  localparam int PAGE_W = 22;
  localparam int LINE_IN_PAGE_W = 4;

  // integrity fields
  localparam int SLOT_W = 6;
  localparam int SLOTS = 64;
  localparam int CTR_W = 32;
  localparam int DELTA_W = 4;
  localparam int MAC_W = 56;
  localparam int SBAND_W = 32;
  localparam int SECTOR_W = 256;
  localparam int MASK_W = 32;
  localparam int CHECK_W = 7;
  localparam int CTR_CODE_W = CTR_W + CHECK_W;

  // slot field stored with a line that must read as poisoned
  localparam logic [7:0] SLOT_POISON = 8'hFF;

  // pending-line tracker
  localparam int ENTRIES = 32;
  localparam int ENTRY_W = 5;

  // top counter cache
  localparam int BANKS = 4;
  localparam int BANK_SETS = 256;
  localparam int BANK_WAYS = 8;
  localparam int META_INDEX_W = PAGE_W - 2;

  // rebase is refused from a counter at or above this value
  localparam logic [CTR_W-1:0] CTR_REBASE_LIMIT = 32'hFFFF_FFF0;

  // key material of one slot
  localparam int HPOW_W = 256;
  localparam int CKEY_W = 128;

  // scan
  localparam int PC_CHAINS = 8;
  localparam int TOP_CHAINS = 2;

  // page of a sector address
  function automatic logic [PAGE_W-1:0] page_of(input logic [ADDR_W-1:0] addr);
    return addr[ADDR_W-1:ADDR_W-PAGE_W];
  endfunction

  // line of a sector address
  function automatic logic [LINE_W-1:0] line_of(input logic [ADDR_W-1:0] addr);
    return addr[ADDR_W-1:1];
  endfunction

endpackage
