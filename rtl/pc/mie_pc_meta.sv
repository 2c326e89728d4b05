// Metadata agent and initialization walk

module mie_pc_meta
  import mie_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [PAGE_W-1:0]       meta_base,
  input  logic [ADDR_W-1:0]       counter_base,
  input  logic                    cfg_enable,
  input  logic                    cfg_init_start,
  output logic                    stat_init_done,

  // counter sectors for the top's bank
  input  logic                    meta_req_valid,
  output logic                    meta_req_ready,
  input  logic                    meta_req_write,
  input  logic [META_INDEX_W-1:0] meta_req_index,
  input  logic [CTR_CODE_W-1:0]   meta_req_data,

  // requests to the egress
  output logic                    meta_valid,
  output logic                    meta_write,
  output logic [ADDR_W-1:0]       meta_addr,
  output logic [CTR_CODE_W-1:0]   meta_data,
  input  logic                    meta_grant,
  output logic                    walk_valid,
  output logic [ADDR_W-1:0]       walk_addr,
  input  logic                    walk_grant
);

  // hold one request of the bank, and form its address in the next cycle
  logic [META_INDEX_W-1:0] held_index;
  logic                    held;

  // register ready: free once the held request has gone to the egress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_req_ready <= 1'b0;
    end else begin
      meta_req_ready <= !(meta_req_valid && meta_req_ready) && !held && !(meta_valid && !meta_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      meta_valid <= 1'b0;
    end else begin
      held <= meta_req_valid && meta_req_ready;
      if (held) begin
        meta_valid <= 1'b1;
      end else if (meta_grant) begin
        meta_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meta_req_valid && meta_req_ready) begin
      meta_write <= meta_req_write;
      held_index <= meta_req_index;
      meta_data <= meta_req_data;
    end
    if (held) begin
      meta_addr <= counter_base + ADDR_W'(held_index);
    end
  end

  // zero every delta and counter sector once after reset
  logic              walk_started;
  logic [ADDR_W-1:0] walk_left;

  logic walk_start;

  assign walk_start = !walk_started && cfg_init_start && !cfg_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_started <= 1'b0;
      walk_valid <= 1'b0;
      stat_init_done <= 1'b0;
    end else if (walk_start) begin
      walk_started <= 1'b1;
      walk_valid <= meta_base != '0;
      stat_init_done <= meta_base == '0;
    end else if (walk_valid && walk_grant && walk_left == ADDR_W'(1)) begin
      walk_valid <= 1'b0;
      stat_init_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_addr <= {meta_base, 5'b0};
      walk_left <= ADDR_W'(meta_base) + ADDR_W'(meta_base >> 2);
    end else if (walk_valid && walk_grant) begin
      walk_addr <= walk_addr + 1'b1;
      walk_left <= walk_left - 1'b1;
    end
  end

endmodule
