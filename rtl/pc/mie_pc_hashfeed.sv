// Hash input arbiter

module mie_pc_hashfeed
  import mie_pkg::*;
#(
  parameter int SOURCES = 4,
  parameter int TAG_W = 11
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_en,

  // line sources, lowest index first
  input  logic [SOURCES-1:0]                src_avail,
  input  logic [SOURCES-1:0][SLOT_W-1:0]    src_slot,
  input  logic [SOURCES-1:0][TAG_W-1:0]     src_tag,
  input  logic [SOURCES-1:0][SECTOR_W-1:0]  src_data,
  input  logic [SOURCES-1:0]                src_data_valid,
  output logic [SOURCES-1:0]                src_select,
  output logic [SOURCES-1:0]                src_take,

  // key powers
  input  logic                              keys_busy,
  output logic                              hpow_read,
  output logic [SLOT_W-1:0]                 hpow_slot,
  input  logic [HPOW_W-1:0]                 hpow_rdata,

  // line hashes
  output logic                              out_valid,
  output logic [63:0]                       out_hash,
  output logic [TAG_W-1:0]                  out_tag
);

  localparam int SRC_W = SOURCES > 1 ? $clog2(SOURCES) : 1;

  // line stage: the picked line, its key powers and the next sector to copy
  logic              line_valid;
  logic              line_first;
  logic              line_sector;
  logic [SRC_W-1:0]  line_src;
  logic [TAG_W-1:0]  line_tag;
  logic [HPOW_W-1:0] line_hpow;
  logic [HPOW_W-1:0] line_hpow_now;

  // sector stage: the sector at the hash input, all from registers
  logic                sector_valid;
  logic                sector_last;
  logic [SECTOR_W-1:0] sector_data;
  logic [TAG_W-1:0]    sector_tag;
  logic [HPOW_W-1:0]   sector_hpow;

  logic              hash_in_ready;
  logic              copy;
  logic              line_free;
  logic              pick;
  logic [SRC_W-1:0]  pick_src;

  // The key powers arrive from the macro in the line's first cycle.
  assign line_hpow_now = line_first ? hpow_rdata : line_hpow;
  assign copy = line_valid && src_data_valid[line_src] && (!sector_valid || hash_in_ready);
  assign line_free = !line_valid || (copy && line_sector);

  // pick a source
  always_comb begin
    pick = 1'b0;
    pick_src = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (src_avail[s]) begin
        pick = 1'b1;
        pick_src = SRC_W'(s);
      end
    end
    pick = pick && !keys_busy && line_free;
  end

  assign hpow_read = pick;
  assign hpow_slot = src_slot[pick_src];

  // select each source from the sources ahead of it alone
  always_comb begin
    src_select = '0;
    src_take = '0;
    for (int s = 0; s < SOURCES; s++) begin
      src_select[s] = src_avail[s] && !keys_busy && line_free;
      for (int ahead = 0; ahead < s; ahead++) begin
        if (src_avail[ahead]) begin
          src_select[s] = 1'b0;
        end
      end
    end
    if (copy) begin
      src_take[line_src] = 1'b1;
    end
  end

  // step the line and sector stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_first <= 1'b0;
      line_sector <= 1'b0;
      sector_valid <= 1'b0;
    end else begin
      line_first <= pick;
      if (pick) begin
        line_valid <= 1'b1;
        line_sector <= 1'b0;
      end else if (copy) begin
        line_sector <= 1'b1;
        if (line_sector) begin
          line_valid <= 1'b0;
        end
      end
      if (copy) begin
        sector_valid <= 1'b1;
      end else if (hash_in_ready) begin
        sector_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      line_src <= pick_src;
      line_tag <= src_tag[pick_src];
    end
  end

  // clock the wide line and sector registers only when they load
  logic line_clk;
  logic sector_clk;

  mie_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_first),
    .test_enable (test_en),
    .gated_clk   (line_clk)
  );

  mie_clock_gate u_sector_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (test_en),
    .gated_clk   (sector_clk)
  );

  always_ff @(posedge line_clk) begin
    line_hpow <= hpow_rdata;
  end

  always_ff @(posedge sector_clk) begin
    sector_last <= line_sector;
    sector_data <= src_data[line_src];
    sector_tag <= line_tag;
    sector_hpow <= line_hpow_now;
  end

  mie_hash #(.TAG_W(TAG_W)) u_hash (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (sector_valid),
    .in_ready  (hash_in_ready),
    .in_last   (sector_last),
    .in_data   (sector_data),
    .in_hpow   (sector_hpow),
    .in_tag    (sector_tag),
    .out_valid (out_valid),
    .out_hash  (out_hash),
    .out_tag   (out_tag)
  );

endmodule
