// Pending-line tracker

module mie_pc_tracker
  import mie_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_en,

  // command in the compare stage
  input  logic                                cmd_valid,
  output logic                                cmd_take,
  input  logic                                cmd_write,
  input  logic [LINE_W-1:0]                   cmd_line,
  input  logic [SLOT_W-1:0]                   cmd_slot,
  input  logic [1:0]                          cmd_sectors,
  input  logic                                cmd_full,
  input  logic                                cmd_meta,
  input  logic [1:0][MASK_W-1:0]              cmd_mask,

  // data records for the ingress
  output logic                                record_push,
  output logic [1:0]                          record_kind,
  output logic [ENTRY_W-1:0]                  record_entry,
  output logic [SLOT_W-1:0]                   record_slot,
  output logic [1:0]                          record_sectors,
  input  logic                                record_space,
  input  logic                                stage_done,
  input  logic [ENTRY_W-1:0]                  stage_done_entry,

  // key load
  input  logic [SLOTS-1:0]                    loaded,
  input  logic [SLOT_W-1:0]                   load_slot,
  input  logic                                ingress_busy,
  output logic                                slot_in_use,

  // counter lookup
  output logic                                ctr_req_valid,
  input  logic                                ctr_req_ready,
  output logic [PAGE_W-1:0]                   ctr_req_page,
  output logic [ENTRY_W-1:0]                  ctr_req_entry,
  input  logic                                ctr_rsp_valid,
  input  logic [PAGE_W-1:0]                   ctr_rsp_page,
  input  logic [ENTRY_W-1:0]                  ctr_rsp_entry,
  input  logic [CTR_W-1:0]                    ctr_rsp_count,

  // rebase
  output logic                                rebase_req_valid,
  input  logic                                rebase_req_ready,
  output logic [PAGE_W-1:0]                   rebase_req_page,
  input  logic                                rebase_cmd_valid,
  input  logic [PAGE_W-1:0]                   rebase_cmd_page,
  input  logic                                rebase_end_valid,
  input  logic [PAGE_W-1:0]                   rebase_end_page,
  input  logic [CTR_W-1:0]                    rebase_end_count,
  input  logic                                rebase_end_refused,
  output logic                                drain_busy,

  // delta cache
  output logic                                version_valid,
  output logic [PAGE_W-1:0]                   version_page,
  output logic                                version_load,
  output logic [PAGE_W-1:0]                   version_load_page,
  output logic [LINE_IN_PAGE_W-1:0]           version_index,
  input  logic                                version_hit,
  input  logic [DELTA_W-1:0]                  version_delta,
  output logic                                version_increment,

  // pads
  output logic                                pad_req_valid,
  input  logic                                pad_req_ready,
  output logic [ENTRY_W-1:0]                  pad_req_entry,
  output logic                                pad_req_stage,
  output logic [63:0]                         pad_req_stage_block,
  output logic [63:0]                         pad_req_new_block,
  output logic [SLOT_W-1:0]                   pad_req_slot,
  input  logic                                pad_valid,
  input  logic [ENTRY_W-1:0]                  pad_entry,
  input  logic [MAC_W-1:0]                    pad_value,

  // hashes and checks
  input  logic                                hash_valid,
  input  logic [ENTRY_W-1:0]                  hash_entry,
  input  logic [MAC_W-1:0]                    hash_value,
  input  logic                                check_valid,
  input  logic [ENTRY_W-1:0]                  check_entry,
  input  logic                                check_poison,
  input  logic                                merge_done,
  input  logic [ENTRY_W-1:0]                  merge_entry,

  // DRAM reads in version order
  output logic                                read_valid,
  output logic [ENTRY_W-1:0]                  read_entry,
  input  logic                                read_done,

  // DRAM writes
  output logic [ENTRIES-1:0]                  write_ready,
  output logic [ENTRIES-1:0]                  entry_rmw,
  input  logic                                write_done,
  input  logic [ENTRY_W-1:0]                  write_entry,

  // returns in acceptance order
  output logic                                response_valid,
  output logic [ENTRY_W-1:0]                  response_entry,
  output logic                                response_nodram,
  output logic [1:0]                          response_sectors,
  input  logic                                response_done,

  // entry contents
  output logic [ENTRIES-1:0][LINE_W-1:0]      entry_line,
  output logic [ENTRIES-1:0][SLOT_W-1:0]      entry_slot,
  output logic [ENTRIES-1:0]                  entry_loaded,
  output logic [ENTRIES-1:0][MAC_W-1:0]       entry_mac,
  output logic [ENTRIES-1:0]                  entry_have_pad,
  output logic [ENTRIES-1:0]                  entry_poison_store,
  output logic [ENTRIES-1:0][1:0][MASK_W-1:0] entry_mask,
  output logic [ENTRIES-1:0]                  entry_staged,
  output logic                                idle
);

  // entry kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_FULL = 2'd1;
  localparam logic [1:0] KIND_RMW = 2'd2;

  // record kinds of the ingress
  localparam logic [1:0] RECORD_SKIP = 2'd0;
  localparam logic [1:0] RECORD_STAGE = 2'd1;
  localparam logic [1:0] RECORD_HASH = 2'd2;

  localparam int BUFFERS = 4;

  // A line read holds its entry for the DRAM read latency plus about 35 cycles
  // with four hash lanes, or 46 with one, and 32 entries cover 64 cycles at one
  // line every 8 / HASH_LANES cycles, or 256 with one lane. The sustained rate
  // therefore holds up to a read latency of about 29 cycles with four lanes and
  // about 210 with one, which the smoke bench's rate phase confirms.

  // entry state
  logic [ENTRIES-1:0]              valid;
  logic [ENTRIES-1:0][1:0]         kind;
  logic [ENTRIES-1:0]              ctr_ready;
  logic [ENTRIES-1:0]              wait_own;
  logic [ENTRIES-1:0]              wait_buffer;
  logic [ENTRIES-1:0][1:0]         buffer_index;
  logic [ENTRIES-1:0]              need_request;
  logic [ENTRIES-1:0]              rebase_wait;
  logic [ENTRIES-1:0]              drain;
  logic [ENTRIES-1:0][CTR_W-1:0]   count;
  logic [ENTRIES-1:0]              versioned;
  logic [ENTRIES-1:0]              have_t;
  logic [ENTRIES-1:0]              need_pad;
  logic [ENTRIES-1:0]              dep_valid;
  logic [ENTRIES-1:0][ENTRY_W-1:0] dep;
  logic [ENTRIES-1:0]              tail;
  logic [ENTRIES-1:0]              pending;
  logic [ENTRIES-1:0]              merged;

  function automatic logic [PAGE_W-1:0] page_of_line(input logic [LINE_W-1:0] line);
    return line[LINE_W-1:LINE_IN_PAGE_W];
  endfunction

  for (genvar e = 0; e < ENTRIES; e++) begin : g_rmw
    assign entry_rmw[e] = kind[e] == KIND_RMW;
  end

  // rebase state
  logic              rebase_active;
  logic [PAGE_W-1:0] rebase_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebase_active <= 1'b0;
    end else if (rebase_cmd_valid) begin
      rebase_active <= 1'b1;
      rebase_page <= rebase_cmd_page;
    end else if (rebase_end_valid && rebase_end_page == rebase_page) begin
      rebase_active <= 1'b0;
    end
  end

  // a page under rebase, or commanded in this cycle
  function automatic logic page_held(input logic [PAGE_W-1:0] page,
                                     input logic active,
                                     input logic [PAGE_W-1:0] active_page,
                                     input logic command,
                                     input logic [PAGE_W-1:0] command_page);
    return (active && active_page == page) || (command && command_page == page);
  endfunction

  // rebase marks on the command cycle
  logic [ENTRIES-1:0] cmd_page_match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_cmd_match
    assign cmd_page_match[e] = rebase_cmd_valid && valid[e] && pending[e]
                            && page_of_line(entry_line[e]) == rebase_cmd_page;
  end

  // page-counter buffer
  logic [BUFFERS-1:0]              buffer_valid;
  logic [BUFFERS-1:0]              buffer_pending;
  logic [BUFFERS-1:0][PAGE_W-1:0]  buffer_page;
  logic [BUFFERS-1:0][CTR_W-1:0]   buffer_count;
  logic [1:0]                      buffer_victim;
  logic                            buffer_claim;
  logic [1:0]                      buffer_free_index;

  // compare stage: match the command against every live entry
  logic [ENTRIES-1:0] compare_match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_compare
    assign compare_match[e] = valid[e] && pending[e] && tail[e] && entry_line[e] == cmd_line;
  end

  // resolve stage
  logic                    resolve_valid;
  logic                    resolve_write;
  logic [LINE_W-1:0]       resolve_line;
  logic [SLOT_W-1:0]       resolve_slot;
  logic [1:0]              resolve_sectors;
  logic                    resolve_full;
  logic                    resolve_meta;
  logic [1:0][MASK_W-1:0]  resolve_mask;
  logic [ENTRIES-1:0]      resolve_match;
  logic [BUFFERS-1:0]      resolve_buffers;
  logic                    resolve_page_held;
  logic                    resolve_loaded;
  logic                    resolve_commanded;
  logic                    resolve_bypass;
  logic [ENTRY_W-1:0]      resolve_bypass_entry;
  logic                    resolve_leave;
  logic                    resolve_alloc;
  logic                    resolve_dram;
  logic [ENTRY_W-1:0]      alloc_entry;
  logic                    free_found;
  logic [ENTRIES-1:0]      finish;

  // match the command's page against the page-counter buffer as well
  // A buffer that the resolve stage claims in this cycle is taken out, or put
  // in when it is claimed for this command's page.
  logic [BUFFERS-1:0] compare_buffers;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      compare_buffers[b] = buffer_page[b] == page_of_line(cmd_line);
      if (buffer_claim && buffer_free_index == 2'(b)) begin
        compare_buffers[b] = resolve_line[LINE_W-1:LINE_IN_PAGE_W] == cmd_line[LINE_W-1:LINE_IN_PAGE_W];
      end
    end
  end

  // pick a free entry a cycle ahead, leaving out the one offered now
  // The offered entry is left out whether or not it is taken, so that the pick
  // starts from registers. With a single free entry left the offer then comes
  // every other cycle. The pick is kept one-hot as well, for the entry writes.
  logic [ENTRIES-1:0] free_next;
  logic               free_next_found;
  logic [ENTRIES-1:0] free_next_hot;
  logic [ENTRY_W-1:0] free_next_entry;
  logic [ENTRIES-1:0] alloc_hot;

  always_comb begin
    logic lower;
    free_next = ~valid & ~(free_found ? alloc_hot : '0);
    free_next_found = |free_next;
    lower = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_next_hot[e] = free_next[e] && !lower;
      lower = lower || free_next[e];
    end
    free_next_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (free_next_hot[e]) begin
        free_next_entry = free_next_entry | ENTRY_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_found <= 1'b1;
      alloc_entry <= '0;
      alloc_hot <= ENTRIES'(1);
    end else begin
      free_found <= free_next_found;
      alloc_entry <= free_next_entry;
      alloc_hot <= free_next_hot;
    end
  end

  // match the command's page against the rebase in the compare stage
  // A command that meets a new rebase command in the resolve stage is
  // allocated already left out of the drain, as if it had been held.
  logic compare_held;

  assign compare_held = page_held(page_of_line(cmd_line), rebase_active, rebase_page, rebase_cmd_valid, rebase_cmd_page);
  assign resolve_commanded = rebase_cmd_valid && rebase_cmd_page == page_of_line(resolve_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_page_held <= 1'b0;
    end else if (cmd_take) begin
      resolve_page_held <= compare_held && !rebase_end_valid;
    end else if (rebase_end_valid) begin
      resolve_page_held <= 1'b0;
    end else if (resolve_commanded) begin
      resolve_page_held <= 1'b1;
    end
  end

  // decide the resolve stage
  logic resolve_read;
  logic resolve_nodram;
  logic resolve_held;
  logic resolve_needs_entry;

  assign resolve_read = !resolve_write;
  // A key load waits for these stages to empty, so the slot's loaded bit can
  // be looked up in the compare stage.
  assign resolve_nodram = resolve_read && (resolve_meta || !resolve_loaded);
  assign resolve_dram = !resolve_meta && !resolve_nodram;
  assign resolve_needs_entry = !(resolve_write && resolve_meta);
  assign resolve_held = resolve_page_held && rebase_active;
  assign resolve_leave = resolve_valid && !resolve_held && record_space && (free_found || !resolve_needs_entry);
  assign resolve_alloc = resolve_leave && resolve_needs_entry;
  assign cmd_take = cmd_valid && (!resolve_valid || resolve_leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else if (cmd_take) begin
      resolve_valid <= 1'b1;
    end else if (resolve_leave) begin
      resolve_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_take) begin
      resolve_write <= cmd_write;
      resolve_line <= cmd_line;
      resolve_slot <= cmd_slot;
      resolve_sectors <= cmd_sectors;
      resolve_full <= cmd_full;
      resolve_meta <= cmd_meta;
      resolve_mask <= cmd_mask;
      resolve_match <= compare_match;
      resolve_buffers <= compare_buffers;
      resolve_loaded <= loaded[cmd_slot];
      resolve_bypass <= resolve_alloc && resolve_dram && resolve_line == cmd_line;
      resolve_bypass_entry <= alloc_entry;
    end
  end

  // find the entry that the new one must follow
  logic [ENTRIES-1:0] live_match;
  logic               dep_found;
  logic [ENTRY_W-1:0] dep_entry;

  always_comb begin
    live_match = resolve_match & valid & pending & tail;
    dep_found = 1'b0;
    dep_entry = '0;
    if (resolve_bypass) begin
      dep_found = pending[resolve_bypass_entry];
      dep_entry = resolve_bypass_entry;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (live_match[e]) begin
          dep_found = 1'b1;
          dep_entry = dep_entry | ENTRY_W'(e);
        end
      end
    end
  end

  // records for the ingress
  assign record_push = resolve_leave;
  assign record_entry = alloc_entry;
  assign record_slot = resolve_slot;
  assign record_sectors = resolve_sectors;

  always_comb begin
    if (resolve_write && !resolve_meta) begin
      record_kind = resolve_full ? RECORD_HASH : RECORD_STAGE;
    end else begin
      record_kind = RECORD_SKIP;
    end
  end


  // accept counter replies that an entry waits for
  // The reply's page, its entry's wait and the rebase hold are checked a cycle
  // before the reply acts, and a reply whose entry was allocated in that cycle
  // is dropped. A rebase command in the cycle that the reply acts overrides
  // everything that the reply sets for the commanded page.
  logic               reply_valid;
  logic [PAGE_W-1:0]  reply_page;
  logic [ENTRY_W-1:0] reply_entry;
  logic [CTR_W-1:0]   reply_count;
  logic               reply_page_ok;
  logic               reply_ok;
  logic [BUFFERS-1:0] reply_fill;
  logic [BUFFERS-1:0] reply_buffer_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= ctr_rsp_valid;
    end
  end

  // Every entry compares its page with the reply, and the reply's entry,
  // decoded one-hot, picks the result.
  logic [ENTRIES-1:0] reply_hot;
  logic [ENTRIES-1:0] reply_entry_match;

  assign reply_hot = ENTRIES'(1) << ctr_rsp_entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_reply_match
    assign reply_entry_match[e] = reply_hot[e] && valid[e] && wait_own[e]
                               && page_of_line(entry_line[e]) == ctr_rsp_page;
  end

  always_ff @(posedge clk) begin
    reply_page <= ctr_rsp_page;
    reply_entry <= ctr_rsp_entry;
    reply_count <= ctr_rsp_count;
    reply_page_ok <= |reply_entry_match
                  && !(resolve_alloc && |(alloc_hot & reply_hot))
                  && !page_held(ctr_rsp_page, rebase_active, rebase_page, rebase_cmd_valid, rebase_cmd_page);
  end

  // match the reply's page against the buffers a cycle ahead as well
  // A buffer claimed in that cycle is left out, and its claimer's own reply
  // fills it later.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      reply_buffer_match[b] <= buffer_page[b] == ctr_rsp_page && !(buffer_claim && buffer_free_index == 2'(b));
    end
  end

  assign reply_ok = reply_valid && reply_page_ok;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_fill
    assign reply_fill[b] = reply_ok && buffer_pending[b] && reply_buffer_match[b];
  end

  // look up the page of the allocated command
  logic [PAGE_W-1:0]  resolve_page;
  logic               buffer_hit;
  logic               buffer_wait;
  logic [1:0]         buffer_hit_index;
  logic [CTR_W-1:0]   buffer_hit_count;
  logic               buffer_free_found;

  assign resolve_page = page_of_line(resolve_line);

  always_comb begin
    buffer_hit = 1'b0;
    buffer_wait = 1'b0;
    buffer_hit_index = '0;
    buffer_hit_count = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (resolve_buffers[b]) begin
        if (buffer_valid[b]) begin
          buffer_hit = 1'b1;
          buffer_hit_count = buffer_count[b];
        end else if (buffer_pending[b]) begin
          buffer_hit_index = 2'(b);
          if (reply_fill[b]) begin
            buffer_hit = 1'b1;
            buffer_hit_count = reply_count;
          end else begin
            buffer_wait = 1'b1;
          end
        end
      end
    end
  end

  // choose a buffer for a new page, never one whose request is out
  always_comb begin
    buffer_free_found = 1'b0;
    buffer_free_index = buffer_victim;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (!buffer_pending[b] && !buffer_valid[b]) begin
        buffer_free_found = 1'b1;
        buffer_free_index = 2'(b);
      end
    end
    if (!buffer_free_found && !buffer_pending[buffer_victim]) begin
      buffer_free_found = 1'b1;
    end
  end

  // A command that meets the rebase command claims no buffer, because the
  // command's drop of its page would miss a buffer claimed in the same cycle.
  assign buffer_claim = resolve_alloc && resolve_dram && !resolve_commanded
                     && !buffer_hit && !buffer_wait && buffer_free_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_pending <= '0;
      buffer_victim <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (reply_fill[b]) begin
          buffer_valid[b] <= 1'b1;
          buffer_pending[b] <= 1'b0;
          buffer_count[b] <= reply_count;
        end
      end
      if (buffer_claim) begin
        buffer_valid[buffer_free_index] <= 1'b0;
        buffer_pending[buffer_free_index] <= 1'b1;
        buffer_page[buffer_free_index] <= resolve_page;
        buffer_victim <= buffer_free_index + 1'b1;
      end
      for (int b = 0; b < BUFFERS; b++) begin
        if (rebase_cmd_valid && buffer_page[b] == rebase_cmd_page) begin
          buffer_valid[b] <= 1'b0;
          buffer_pending[b] <= 1'b0;
        end
      end
    end
  end

  // version order, with the oldest entry not yet in the version stage in a
  // register of its own
  // An entry allocated while the order is empty goes straight to that register.
  logic               order_push;
  logic               order_bypass;
  logic               order_take;
  logic               order_move;
  logic               order_empty;
  logic [ENTRY_W-1:0] order_oldest;
  logic               order_head_valid;
  logic [ENTRY_W-1:0] order_head;

  assign order_push = resolve_alloc && resolve_dram;
  assign order_move = !order_empty && (!order_head_valid || order_take);
  assign order_bypass = order_push && order_empty && (!order_head_valid || order_take);

  mie_pc_fifo #(.WIDTH(ENTRY_W), .DEPTH(ENTRIES)) u_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .push        (order_push && !order_bypass),
    .push_data   (alloc_entry),
    .pop         (order_move),
    .head        (order_oldest),
    .peek_offset ('0),
    .peek        (),
    .count       (),
    .empty       (order_empty),
    .full        ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head_valid <= 1'b0;
    end else if (order_move || order_bypass) begin
      order_head_valid <= 1'b1;
    end else if (order_take) begin
      order_head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (order_move) begin
      order_head <= order_oldest;
    end else if (order_bypass) begin
      order_head <= alloc_entry;
    end
  end

  // return order, with the oldest read in a register of its own
  logic                     response_push;
  logic                     response_empty;
  logic                     response_move;
  logic [ENTRY_W+2:0]       response_oldest;

  assign response_push = resolve_alloc && resolve_read;
  assign response_move = !response_empty && (!response_valid || response_done);

  mie_pc_fifo #(.WIDTH(ENTRY_W + 3), .DEPTH(ENTRIES)) u_response (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .push        (response_push),
    .push_data   ({alloc_entry, resolve_nodram, resolve_sectors}),
    .pop         (response_move),
    .head        (response_oldest),
    .peek_offset ('0),
    .peek        (),
    .count       (),
    .empty       (response_empty),
    .full        ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else if (response_move) begin
      response_valid <= 1'b1;
    end else if (response_done) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_move) begin
      {response_entry, response_nodram, response_sectors} <= response_oldest;
    end
  end

  // a buffer's count on its way into a new entry
  logic               alloc_count_valid;
  logic [ENTRY_W-1:0] alloc_count_entry;
  logic [CTR_W-1:0]   alloc_count;

  // version stage: the oldest entry without a version
  logic               stage_valid;
  logic               stage_stale;
  logic               stage_parked;
  logic               stage_asked;
  logic [ENTRY_W-1:0] stage_entry;
  logic [1:0]         stage_kind;
  logic [LINE_W-1:0]  stage_line;
  logic [SLOT_W-1:0]  stage_slot;
  logic [CTR_W-1:0]   stage_count;
  logic               stage_load;
  logic               stage_take;
  logic               stage_reload;
  logic               stage_flush;
  logic               stage_commit;
  logic               stage_overflow;
  logic               stage_refused;
  logic [CTR_W-1:0]   stage_base;
  logic [CTR_W-1:0]   stage_version;
  logic               stage_write;

  logic               pad_valid_stage;
  logic [ENTRY_W-1:0] pad_stage_entry;
  logic [1:0]         pad_stage_kind;
  logic [63:0]        pad_stage_block;
  logic [SLOT_W-1:0]  pad_stage_slot;
  logic               pad_stage_take;

  // load the next entry in the cycle that the present one takes its version
  // An entry that a rebase command flushes stays in the stage, marked stale,
  // and takes its count again from its entry once it has the end's count.
  // Every index of the load comes from a register.
  logic [ENTRY_W-1:0] load_entry;
  logic [LINE_W-1:0]  load_line;

  assign stage_write = stage_kind != KIND_READ;
  assign stage_take = (!stage_valid || stage_commit) && order_head_valid
                   && ctr_ready[order_head] && !rebase_wait[order_head];
  assign stage_reload = stage_valid && stage_stale && ctr_ready[stage_entry] && !rebase_wait[stage_entry];
  assign stage_load = stage_take || stage_reload;
  assign load_entry = stage_stale ? stage_entry : order_head;
  assign load_line = entry_line[order_head];
  assign order_take = stage_take;
  // No entry takes a fresh version in the cycle of a rebase command, whatever
  // its page, so that only a rebase already active flushes the stage and the
  // command's page compare stays off the commit. A refused end is for another
  // page than any command in its cycle, so it still commits.
  assign stage_flush = stage_valid && !stage_stale && rebase_active && rebase_page == page_of_line(stage_line);
  assign stage_overflow = stage_write && version_delta == 4'hF;
  assign stage_refused = stage_parked && rebase_end_valid && rebase_end_refused
                      && rebase_end_page == page_of_line(stage_line);
  assign stage_commit = stage_valid && !stage_stale && !stage_flush && (!pad_valid_stage || pad_stage_take)
                     && ((!stage_parked && version_hit && !stage_overflow && !rebase_cmd_valid) || stage_refused);
  assign stage_base = stage_count + CTR_W'(version_delta);
  assign stage_version = stage_base + CTR_W'(stage_write && !stage_refused);

  assign version_valid = stage_valid && !stage_stale && !stage_parked && !stage_flush;
  assign version_page = page_of_line(stage_line);
  assign version_load = stage_take;
  assign version_load_page = page_of_line(load_line);
  assign version_index = stage_line[LINE_IN_PAGE_W-1:0];
  assign version_increment = stage_commit && stage_write && !stage_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_stale <= 1'b0;
      stage_parked <= 1'b0;
      stage_asked <= 1'b0;
    end else begin
      if (stage_load) begin
        stage_valid <= 1'b1;
        stage_stale <= 1'b0;
        stage_parked <= 1'b0;
        stage_asked <= 1'b0;
      end else if (stage_flush) begin
        stage_stale <= 1'b1;
        stage_parked <= 1'b0;
      end else if (stage_commit) begin
        stage_valid <= 1'b0;
        stage_parked <= 1'b0;
      end else if (stage_valid && !stage_parked && version_hit && stage_overflow) begin
        stage_parked <= 1'b1;
      end
      if (stage_valid && stage_parked && !stage_asked && !rebase_req_valid) begin
        stage_asked <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_take) begin
      stage_entry <= order_head;
      stage_kind <= kind[order_head];
      stage_line <= load_line;
      stage_slot <= entry_slot[order_head];
    end
    if (stage_load) begin
      stage_count <= (alloc_count_valid && alloc_count_entry == load_entry) ? alloc_count : count[load_entry];
    end
  end

  // ask once for a rebase of the parked page, from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebase_req_valid <= 1'b0;
    end else if (stage_valid && stage_parked && !stage_asked && !rebase_req_valid) begin
      rebase_req_valid <= 1'b1;
    end else if (rebase_req_ready) begin
      rebase_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rebase_req_valid) begin
      rebase_req_page <= page_of_line(stage_line);
    end
  end

  // pad requests: the version stage first, then read-modify-writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_valid_stage <= 1'b0;
    end else if (stage_commit) begin
      pad_valid_stage <= 1'b1;
    end else if (pad_stage_take) begin
      pad_valid_stage <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_commit) begin
      pad_stage_entry <= stage_entry;
      pad_stage_kind <= stage_kind;
      pad_stage_slot <= stage_slot;
      if (stage_kind == KIND_RMW) begin
        pad_stage_block <= {stage_line, stage_base, stage_slot};
      end else begin
        pad_stage_block <= {stage_line, stage_version, stage_slot};
      end
    end
  end

  // write the version into its entry a cycle after the commit
  // The entry's count is read again only for the new pad of a read-modify-write,
  // which follows its DRAM read, so the cycle is never seen.
  logic               commit_valid;
  logic [ENTRY_W-1:0] commit_entry;
  logic [CTR_W-1:0]   commit_version;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= stage_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_commit) begin
      commit_entry <= stage_entry;
      commit_version <= stage_version;
    end
  end

  // pick the next entry that needs a new pad a cycle ahead, leaving out the
  // one taken now
  logic               pad_new_found;
  logic [ENTRY_W-1:0] pad_new_entry;
  logic [ENTRIES-1:0] pad_next;
  logic               pad_next_found;
  logic [ENTRY_W-1:0] pad_next_entry;
  logic               pad_new_take;

  always_comb begin
    pad_next = need_pad;
    if (pad_new_take) begin
      pad_next[pad_new_entry] = 1'b0;
    end
    pad_next_found = 1'b0;
    pad_next_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (pad_next[e]) begin
        pad_next_found = 1'b1;
        pad_next_entry = ENTRY_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_new_found <= 1'b0;
      pad_new_entry <= '0;
    end else begin
      pad_new_found <= pad_next_found;
      pad_new_entry <= pad_next_entry;
    end
  end

  assign pad_stage_take = pad_valid_stage && pad_req_ready;
  assign pad_req_valid = pad_valid_stage || pad_new_found;
  assign pad_req_entry = pad_valid_stage ? pad_stage_entry : pad_new_entry;
  assign pad_req_slot = pad_valid_stage ? pad_stage_slot : entry_slot[pad_new_entry];
  assign pad_req_stage = pad_valid_stage;
  assign pad_req_stage_block = pad_stage_block;
  assign pad_req_new_block = {entry_line[pad_new_entry], count[pad_new_entry], entry_slot[pad_new_entry]};

  assign pad_new_take = !pad_valid_stage && pad_new_found && pad_req_ready;

  // reads go out in version order, the oldest from a register
  logic               read_push;
  logic               read_empty;
  logic               read_move;
  logic               read_held;
  logic [ENTRY_W-1:0] read_oldest;
  logic [ENTRY_W-1:0] read_head;

  assign read_push = pad_stage_take && pad_stage_kind != KIND_FULL;
  assign read_move = !read_empty && (!read_held || read_done);

  mie_pc_fifo #(.WIDTH(ENTRY_W), .DEPTH(ENTRIES), .HEAD_REGISTER(1'b1)) u_reads (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .push        (read_push),
    .push_data   (pad_stage_entry),
    .pop         (read_move),
    .head        (read_oldest),
    .peek_offset ('0),
    .peek        (),
    .count       (),
    .empty       (read_empty),
    .full        ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held <= 1'b0;
    end else if (read_move) begin
      read_held <= 1'b1;
    end else if (read_done) begin
      read_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_move) begin
      read_head <= read_oldest;
    end
  end

  // decide a cycle ahead whether the held read may go, for the DRAM arbiter
  // Both conditions only ever turn true while an entry waits here, so a
  // decision from the last cycle's bits can be late but never wrong.
  logic read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
    end else if (read_move) begin
      read_ready <= !dep_valid[read_oldest] && entry_staged[read_oldest];
    end else if (read_done) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= read_held && !dep_valid[read_head] && entry_staged[read_head];
    end
  end

  assign read_entry = read_head;
  assign read_valid = read_ready;

  // writes become ready once their MAC is complete
  for (genvar e = 0; e < ENTRIES; e++) begin : g_write_ready
    assign write_ready[e] = valid[e] && kind[e] != KIND_READ && versioned[e] && have_t[e]
                         && entry_have_pad[e] && !dep_valid[e] && pending[e]
                         && (kind[e] == KIND_FULL || merged[e]);
  end

  // entries that finish their DRAM requests
  // Followers are released a cycle later from a register, so that an entry
  // allocated in the finishing cycle still sees the release.
  logic [ENTRIES-1:0] finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= '0;
    end else begin
      finished <= finish;
    end
  end

  always_comb begin
    finish = '0;
    if (read_done && kind[read_head] == KIND_READ) begin
      finish[read_head] = 1'b1;
    end
    if (write_done) begin
      finish[write_entry] = 1'b1;
    end
  end

  // counter requests
  // The lowest entry that needs a request is picked one-hot, and its page is
  // selected by that pick, so that no encoded number lies on the page path.
  logic               request_found;
  logic [ENTRIES-1:0] request_hot;
  logic [ENTRY_W-1:0] request_entry;
  logic [PAGE_W-1:0]  request_page;
  logic               request_load;

  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      request_hot[e] = need_request[e] && !lower;
      lower = lower || need_request[e];
    end
    request_found = lower;
    request_entry = '0;
    request_page = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (request_hot[e]) begin
        request_entry = request_entry | ENTRY_W'(e);
        request_page = request_page | page_of_line(entry_line[e]);
      end
    end
  end

  // load the request register only when it is empty, to keep the ready port
  // away from the entries
  assign request_load = request_found && !ctr_req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctr_req_valid <= 1'b0;
    end else if (request_load) begin
      ctr_req_valid <= 1'b1;
    end else if (ctr_req_ready) begin
      ctr_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      ctr_req_page <= request_page;
      ctr_req_entry <= request_entry;
    end
  end

  // retire entries
  logic               response_retire;

  assign response_retire = response_done;


  assign drain_busy = |(drain & pending & valid);

  // update the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      ctr_ready <= '0;
      wait_own <= '0;
      wait_buffer <= '0;
      need_request <= '0;
      rebase_wait <= '0;
      drain <= '0;
      versioned <= '0;
      have_t <= '0;
      entry_have_pad <= '0;
      need_pad <= '0;
      dep_valid <= '0;
      tail <= '0;
      pending <= '0;
      merged <= '0;
      entry_staged <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        // hand the line's tail to the new entry
        if (resolve_alloc && resolve_dram && dep_found && dep_entry == ENTRY_W'(e)) begin
          tail[e] <= 1'b0;
        end

        // counter replies
        if (reply_ok && reply_entry == ENTRY_W'(e)) begin
          ctr_ready[e] <= 1'b1;
          wait_own[e] <= 1'b0;
        end
        if (wait_buffer[e] && reply_fill[buffer_index[e]]) begin
          ctr_ready[e] <= 1'b1;
          wait_buffer[e] <= 1'b0;
        end
        if (request_load && request_hot[e]) begin
          need_request[e] <= 1'b0;
        end

        // leave entries of the commanded page out of the drain
        if (cmd_page_match[e] && !versioned[e]) begin
          rebase_wait[e] <= 1'b1;
          ctr_ready[e] <= 1'b0;
          wait_own[e] <= 1'b0;
          wait_buffer[e] <= 1'b0;
          need_request[e] <= 1'b0;
        end
        if (cmd_page_match[e] && versioned[e]) begin
          drain[e] <= 1'b1;
        end

        // take the count of the end message
        if (rebase_end_valid && rebase_wait[e] && rebase_end_page == rebase_page) begin
          rebase_wait[e] <= 1'b0;
          ctr_ready[e] <= 1'b1;
        end
        if (rebase_end_valid) begin
          drain[e] <= 1'b0;
        end

        // give the version
        if (stage_commit && stage_entry == ENTRY_W'(e)) begin
          versioned[e] <= 1'b1;
        end

        // collect the MAC
        if (check_valid && check_entry == ENTRY_W'(e)) begin
          have_t[e] <= 1'b0;
          entry_have_pad[e] <= 1'b0;
          need_pad[e] <= 1'b1;
        end else begin
          if (pad_valid && pad_entry == ENTRY_W'(e)) begin
            entry_have_pad[e] <= 1'b1;
          end
          if (hash_valid && hash_entry == ENTRY_W'(e)) begin
            have_t[e] <= 1'b1;
          end
        end
        if (pad_new_take && pad_new_entry == ENTRY_W'(e)) begin
          need_pad[e] <= 1'b0;
        end

        // staging and merge
        if (stage_done && stage_done_entry == ENTRY_W'(e)) begin
          entry_staged[e] <= 1'b1;
        end
        if (merge_done && merge_entry == ENTRY_W'(e)) begin
          merged[e] <= 1'b1;
        end

        // release followers and retire
        if (dep_valid[e] && finished[dep[e]]) begin
          dep_valid[e] <= 1'b0;
        end
        if (finish[e]) begin
          pending[e] <= 1'b0;
        end
        if (write_done && write_entry == ENTRY_W'(e)) begin
          valid[e] <= 1'b0;
        end
        if (response_retire && response_entry == ENTRY_W'(e)) begin
          valid[e] <= 1'b0;
        end

        // allocate last, so that nothing left over from the old entry stays
        if (resolve_alloc && alloc_hot[e]) begin
          valid[e] <= 1'b1;
          have_t[e] <= 1'b0;
          entry_have_pad[e] <= 1'b0;
          need_pad[e] <= 1'b0;
          versioned[e] <= 1'b0;
          drain[e] <= 1'b0;
          merged[e] <= 1'b0;
          entry_staged[e] <= !(resolve_write && !resolve_full);
          pending[e] <= resolve_dram;
          tail[e] <= resolve_dram;
          dep_valid[e] <= resolve_dram && dep_found;
          rebase_wait[e] <= resolve_dram && resolve_commanded;
          ctr_ready[e] <= resolve_dram && buffer_hit && !resolve_commanded;
          wait_buffer[e] <= resolve_dram && buffer_wait && !resolve_commanded;
          wait_own[e] <= resolve_dram && !buffer_hit && !buffer_wait && !resolve_commanded;
          need_request[e] <= resolve_dram && !buffer_hit && !buffer_wait && !resolve_commanded;
        end

      end
    end
  end

  // write a buffer's count into a new entry a cycle after the allocation
  // The version stage takes the count from this register in that cycle, and
  // a buffer fill or an end message in that cycle wins over it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_count_valid <= 1'b0;
    end else begin
      alloc_count_valid <= resolve_alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_alloc) begin
      alloc_count_entry <= alloc_entry;
      alloc_count <= buffer_hit_count;
    end
  end

  // update the entry contents, which need no reset
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      // take counts and versions
      if (alloc_count_valid && alloc_count_entry == ENTRY_W'(e)) begin
        count[e] <= alloc_count;
      end
      if (reply_ok && reply_entry == ENTRY_W'(e)) begin
        count[e] <= reply_count;
      end
      if (wait_buffer[e] && reply_fill[buffer_index[e]]) begin
        count[e] <= reply_count;
      end
      if (rebase_end_valid && rebase_wait[e] && rebase_end_page == rebase_page) begin
        count[e] <= rebase_end_count;
      end
      if (commit_valid && commit_entry == ENTRY_W'(e)) begin
        count[e] <= commit_version;
      end
      if (stage_commit && stage_refused && stage_entry == ENTRY_W'(e)) begin
        entry_poison_store[e] <= 1'b1;
      end

      // collect the MAC
      if (check_valid && check_entry == ENTRY_W'(e)) begin
        entry_mac[e] <= '0;
        if (check_poison) begin
          entry_poison_store[e] <= 1'b1;
        end
      end else begin
        entry_mac[e] <= entry_mac[e]
                      ^ ((pad_valid && pad_entry == ENTRY_W'(e)) ? pad_value : '0)
                      ^ ((hash_valid && hash_entry == ENTRY_W'(e)) ? hash_value : '0);
      end

      // allocate last, so that nothing left over from the old entry stays
      if (resolve_alloc && alloc_hot[e]) begin
        kind[e] <= resolve_read ? KIND_READ : (resolve_full ? KIND_FULL : KIND_RMW);
        entry_line[e] <= resolve_line;
        entry_slot[e] <= resolve_slot;
        entry_loaded[e] <= resolve_loaded;
        entry_mask[e] <= resolve_mask;
        entry_poison_store[e] <= resolve_write && !resolve_loaded;
        entry_mac[e] <= '0;
        dep[e] <= dep_entry;
        buffer_index[e] <= buffer_hit_index;
      end
    end
  end

  // report use of a slot being loaded, counting commands not yet allocated
  always_comb begin
    slot_in_use = resolve_valid || ingress_busy;
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid[e] && entry_slot[e] == load_slot) begin
        slot_in_use = 1'b1;
      end
    end
  end

  assign idle = valid == '0 && !resolve_valid;

  // arm the checks after six reset cycles in a row
  // A simulation may start with the unit's reset register at any value, so the
  // checks wait until the reset has really arrived.
  bit checks_armed;
  int reset_cycles;

  initial begin
    checks_armed = 1'b0;
    reset_cycles = 0;
  end

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles >= 5)
      checks_armed <= 1'b1;
  end

  // check the tracker's own rules
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(resolve_alloc && valid[alloc_entry]))
        else $error("mie_pc_tracker: allocation of a live entry");
      assert (!free_found || alloc_hot == ENTRIES'(1) << alloc_entry)
        else $error("mie_pc_tracker: one-hot pick differs from the entry number");
      assert (!(pad_valid && !valid[pad_entry]))
        else $error("mie_pc_tracker: pad for a free entry");
      assert (!(hash_valid && !valid[hash_entry]))
        else $error("mie_pc_tracker: hash for a free entry");
      assert (!(write_done && !write_ready[write_entry]))
        else $error("mie_pc_tracker: write issued before it was ready");
      assert (!(stage_commit && versioned[stage_entry]))
        else $error("mie_pc_tracker: version given twice");
      assert (!(commit_valid && pad_new_take && pad_new_entry == commit_entry))
        else $error("mie_pc_tracker: new pad read a version not yet written");
      assert (!(reply_ok && !(valid[reply_entry] && wait_own[reply_entry])))
        else $error("mie_pc_tracker: counter reply for an entry that does not wait for it");
      assert (!(read_valid && !(read_held && !dep_valid[read_head] && entry_staged[read_head])))
        else $error("mie_pc_tracker: read offered before it may go");
      assert (!(rebase_cmd_valid && rebase_active))
        else $error("mie_pc_tracker: rebase command during a rebase");
      assert (!(response_done && valid[response_entry] && kind[response_entry] != KIND_READ))
        else $error("mie_pc_tracker: return for a write");
    end
  end

endmodule
