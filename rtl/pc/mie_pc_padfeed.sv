// Cipher input arbiter

module mie_pc_padfeed
  import mie_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic [1:0]          pc_id,

  // tracker requests
  input  logic                entry_valid,
  output logic                entry_ready,
  input  logic [ENTRY_W-1:0]  entry_id,
  input  logic                entry_stage,
  input  logic [63:0]         entry_stage_block,
  input  logic [63:0]         entry_new_block,
  input  logic [SLOT_W-1:0]   entry_slot,

  // rebase agent requests
  input  logic                agent_valid,
  output logic                agent_ready,
  input  logic                agent_new,
  input  logic [63:0]         agent_block,
  input  logic [SLOT_W-1:0]   agent_slot,

  // cipher keys
  input  logic                keys_busy,
  output logic                cipher_read,
  output logic [SLOT_W-1:0]   cipher_slot,
  input  logic [CKEY_W-1:0]   cipher_rdata,

  // pads
  output logic                pad_valid,
  output logic [63:0]         pad_block,
  output logic [1:0]          pad_kind,
  output logic [ENTRY_W-1:0]  pad_entry
);

  localparam int TAG_W = 2 + ENTRY_W;

  // pad kinds
  localparam logic [1:0] PAD_ENTRY = 2'd0;
  localparam logic [1:0] PAD_AGENT_OLD = 2'd1;
  localparam logic [1:0] PAD_AGENT_NEW = 2'd2;

  // take the tracker first
  assign entry_ready = !keys_busy;
  assign agent_ready = !keys_busy && !entry_valid;
  assign cipher_read = (entry_valid || agent_valid) && !keys_busy;
  assign cipher_slot = entry_valid ? entry_slot : agent_slot;

  // wait for the key
  // The three blocks are copied in every cycle and picked a cycle later, so
  // that the choice of the source never steers the wide block at its far end.
  logic             read_valid;
  logic [1:0]       read_source;
  logic [63:0]      read_stage_block;
  logic [63:0]      read_new_block;
  logic [63:0]      read_agent_block;
  logic [63:0]      read_block;
  logic [TAG_W-1:0] read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= cipher_read;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_block <= entry_stage_block;
    read_new_block <= entry_new_block;
    read_agent_block <= agent_block;
    if (cipher_read) begin
      read_source <= {entry_valid, entry_stage};
      read_tag <= entry_valid ? {PAD_ENTRY, entry_id} : {agent_new ? PAD_AGENT_NEW : PAD_AGENT_OLD, ENTRY_W'(0)};
    end
  end

  always_comb begin
    case (read_source)
      2'b11: read_block = read_stage_block;
      2'b10: read_block = read_new_block;
      default: read_block = read_agent_block;
    endcase
  end

  // register the key beside the block
  logic             cipher_valid;
  logic [63:0]      cipher_block;
  logic [CKEY_W-1:0] cipher_key;
  logic [TAG_W-1:0] cipher_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cipher_valid <= 1'b0;
    end else begin
      cipher_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      cipher_block <= read_block;
      cipher_key <= cipher_rdata ^ {126'b0, pc_id};
      cipher_tag <= read_tag;
    end
  end

  logic [TAG_W-1:0] out_tag;

  mie_prince #(.TAG_W(TAG_W)) u_prince (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (cipher_valid),
    .in_block  (cipher_block),
    .in_key    (cipher_key),
    .in_tag    (cipher_tag),
    .out_valid (pad_valid),
    .out_block (pad_block),
    .out_tag   (out_tag)
  );

  assign {pad_kind, pad_entry} = out_tag;

endmodule
