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

  // read stage: key powers on their way from the macro
  logic              read_valid;
  logic              read_first;
  logic [SRC_W-1:0]  read_src;
  logic [TAG_W-1:0]  read_tag;
  logic [HPOW_W-1:0] read_hpow;

  // feed stage: the line going into the hash
  logic              feed_valid;
  logic              feed_sector;
  logic [SRC_W-1:0]  feed_src;
  logic [TAG_W-1:0]  feed_tag;
  logic [HPOW_W-1:0] feed_hpow;

  logic              hash_in_valid;
  logic              hash_in_ready;
  logic              take;
  logic              feed_free;
  logic              read_move;
  logic              pick;
  logic [SRC_W-1:0]  pick_src;

  assign hash_in_valid = feed_valid && src_data_valid[feed_src];
  assign take = hash_in_valid && hash_in_ready;
  assign feed_free = !feed_valid || (feed_sector && take);
  assign read_move = read_valid && feed_free;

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
    pick = pick && !keys_busy && (!read_valid || read_move);
  end

  assign hpow_read = pick;
  assign hpow_slot = src_slot[pick_src];

  always_comb begin
    src_select = '0;
    src_take = '0;
    if (pick) begin
      src_select[pick_src] = 1'b1;
    end
    if (take) begin
      src_take[feed_src] = 1'b1;
    end
  end

  // step the read and feed stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      feed_valid <= 1'b0;
      feed_sector <= 1'b0;
    end else begin
      read_valid <= pick || (read_valid && !read_move);
      read_first <= pick;
      if (read_move) begin
        feed_valid <= 1'b1;
        feed_sector <= 1'b0;
      end else if (take) begin
        feed_sector <= 1'b1;
        if (feed_sector) begin
          feed_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      read_src <= pick_src;
      read_tag <= src_tag[pick_src];
    end
    if (read_first) begin
      read_hpow <= hpow_rdata;
    end
    if (read_move) begin
      feed_src <= read_src;
      feed_tag <= read_tag;
      feed_hpow <= read_first ? hpow_rdata : read_hpow;
    end
  end

  mie_hash #(.TAG_W(TAG_W)) u_hash (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (hash_in_valid),
    .in_ready  (hash_in_ready),
    .in_last   (feed_sector),
    .in_data   (src_data[feed_src]),
    .in_hpow   (feed_hpow),
    .in_tag    (feed_tag),
    .out_valid (out_valid),
    .out_hash  (out_hash),
    .out_tag   (out_tag)
  );

endmodule
