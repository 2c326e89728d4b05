// Page-counter bank

module mie_top_bank
  import mie_pkg::*;
#(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic                           clk_core,
  input  logic                           rst_n,

  // lookups from the four partitions
  input  logic [3:0]                     req_valid,
  input  logic [3:0][PAGE_W-1:0]         req_page,
  input  logic [3:0][ENTRY_W-1:0]        req_entry,

  // replies toward the partitions, from the output stage
  output logic [3:0]                     rsp_valid,
  output logic                           rsp_end,
  output logic [PAGE_W-1:0]              rsp_page,
  output logic [CTR_CODE_W-1:0]          rsp_code,
  output logic [3:0][ENTRY_W-1:0]        rsp_entry,
  output logic                           rsp_refused,

  // rebase operations
  input  logic                           op_valid,
  input  logic [1:0]                     op_kind,
  input  logic [PAGE_W-1:0]              op_page,
  input  logic [CTR_W-1:0]               op_count,
  output logic                           op_read_valid,
  output logic [CTR_CODE_W-1:0]          op_read_code,
  output logic                           op_end_valid,

  // backing store through the partition of the same number
  output logic                           meta_req_valid,
  input  logic                           meta_req_ready,
  output logic                           meta_req_write,
  output logic [META_INDEX_W-1:0]        meta_req_index,
  output logic [CTR_CODE_W-1:0]          meta_req_data,
  input  logic                           meta_rsp_valid,
  input  logic [CTR_CODE_W-1:0]          meta_rsp_data,

  output logic                           walk_done,
  output logic                           busy
);

  // rebase operation kinds
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_REFUSE = 2'd2;

  // work item kinds of the miss sequencer
  localparam logic [1:0] ITEM_LOOKUP = 2'd3;

  localparam int TAG_W = 12;
  localparam int SET_W = 8;
  localparam int WAY_W = 16;
  localparam int ROW_W = 4 * CTR_CODE_W;
  localparam int REQ_W = PAGE_W + ENTRY_W;
  localparam int SLOT_ITEM_W = PAGE_W + 4 + 4 * ENTRY_W;

  typedef enum logic [3:0] {
    F_IDLE,
    F_READ,
    F_CAPTURE,
    F_COMPARE,
    F_DECIDE,
    F_WRITEBACK,
    F_FILL_REQ,
    F_FILL_WAIT,
    F_FILL_EMIT,
    F_FILL_DECODE,
    F_ENCODE,
    F_WRITE,
    F_EMIT,
    F_END
  } fsm_state_t;

  // queue each partition's lookups where they arrive
  // The queue is the input register: every bank takes every request word
  // into a free place, with no enable on the long wire, and a lookup that
  // arrives at an empty queue is its head in the next cycle. A partition has
  // at most its credits outstanding at a bank, so the queue never overflows.
  logic [3:0]              queue_empty;
  logic [3:0]              queue_pop;
  logic [REQ_W-1:0]        queue_head [4];
  logic [3:0]              cand_valid;
  logic [PAGE_W-1:0]       cand_page [4];
  logic [ENTRY_W-1:0]      cand_entry [4];
  logic [3:0]              take;

  for (genvar k = 0; k < 4; k++) begin : g_queue
    mie_top_fifo #(
      .WIDTH (REQ_W),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .push      (req_valid[k]),
      .push_data ({req_page[k], req_entry[k]}),
      .pop       (queue_pop[k]),
      .empty     (queue_empty[k]),
      .full      (),
      .head      (queue_head[k])
    );

    assign cand_valid[k] = !queue_empty[k];
    assign cand_page[k] = queue_head[k][REQ_W-1:ENTRY_W];
    assign cand_entry[k] = queue_head[k][ENTRY_W-1:0];
    assign queue_pop[k] = take[k];
  end

  // pipeline and sequencer state
  logic                    sb_valid;
  logic [PAGE_W-1:0]       sb_page;
  logic [TAG_W-1:0]        sb_tag [2];
  logic [3:0]              sb_mask;
  logic [ENTRY_W-1:0]      sb_entry [4];

  logic                    sc_valid;
  logic                    sc_rebase;
  logic                    sc_end;
  logic                    sc_refused;
  logic [PAGE_W-1:0]       sc_page;
  logic [3:0]              sc_mask;
  logic [ENTRY_W-1:0]      sc_entry [4];
  logic [CTR_CODE_W-1:0]   sc_code;

  fsm_state_t              fsm_state;
  logic [1:0]              fsm_kind;
  logic [PAGE_W-1:0]       fsm_page;
  logic [3:0]              fsm_mask;
  logic [ENTRY_W-1:0]      fsm_entry [4];
  logic [CTR_W-1:0]        fsm_count;
  logic [CTR_CODE_W-1:0]   fsm_code;
  logic                    fsm_hit;
  logic [2:0]              fsm_way;
  logic [63:0]             cap_tag [2];
  logic [ROW_W-1:0]        cap_row [2];
  logic [2:0]              victim_ptr;

  logic                    op_pending;
  logic [1:0]              op_pending_kind;
  logic [PAGE_W-1:0]       op_pending_page;
  logic [CTR_W-1:0]        op_pending_count;
  logic                    lock_valid;
  logic [PAGE_W-1:0]       lock_page;

  logic                    slot_empty;
  logic                    slot_push;
  logic                    slot_pop;
  logic                    op_take;
  logic [SLOT_ITEM_W-1:0]  slot_push_data;
  logic [SLOT_ITEM_W-1:0]  slot_head;

  logic [7:0]              walk_addr;
  logic                    can_issue;
  logic                    fsm_idle;

  assign fsm_idle = (fsm_state == F_IDLE);
  assign busy = !fsm_idle || !slot_empty || op_pending;
  assign can_issue = walk_done && fsm_idle && slot_empty && !op_pending;

  // hold locked pages
  // Every page in a bank has its number in page[1:0], so the compares skip it.
  logic [3:0]              cand_locked;
  logic [3:0]              waiting;
  logic [3:0]              follow_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cand_locked[k] = lock_valid && cand_page[k][PAGE_W-1:2] == lock_page[PAGE_W-1:2];
      waiting[k] = cand_valid[k] && !follow_q[k];
    end
  end

  // offer the first waiting lookup round-robin
  // Its set goes to the macros whether or not its page is locked, which keeps
  // the lock compare off the address pins. A locked first lookup is passed
  // over for a cycle, in which nothing is granted, and the pointer moves on.
  logic [1:0]              rr_ptr;
  logic [3:0]              first;
  logic                    first_any;
  logic [1:0]              first_index;
  logic [PAGE_W-1:0]       first_page;
  logic                    first_locked;
  logic                    first_merged;
  logic [3:0]              grant;
  logic                    grant_any;

  always_comb begin
    first = '0;
    first_any = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (!first_any && waiting[2'(rr_ptr + 2'(n))]) begin
        first_any = 1'b1;
        first[2'(rr_ptr + 2'(n))] = 1'b1;
      end
    end
  end

  always_comb begin
    first_page = '0;
    first_index = '0;
    for (int k = 0; k < 4; k++) begin
      if (first[k]) begin
        first_page = first_page | cand_page[k];
        first_index = first_index | 2'(k);
      end
    end
  end

  assign first_locked = (first & cand_locked) != 4'h0;
  assign first_merged = (first & merge) != 4'h0;
  assign grant = (can_issue && !first_locked && !first_merged) ? first : 4'h0;
  assign grant_any = grant != 4'h0;

  // Lookups of the page being read join it and take its reply. A first
  // lookup that joins is not granted as well, so the join needs no grant. A
  // waiting lookup of the page granted now is marked to follow it, from
  // compares between the candidates that stay off the grant path to the macro
  // pins.
  logic [3:0]              merge;
  logic [3:0]              pair_equal [4];
  logic [3:0]              follow;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++)
        pair_equal[k][j] = cand_page[k][PAGE_W-1:2] == cand_page[j][PAGE_W-1:2];
      merge[k] = cand_valid[k] && !cand_locked[k] && sb_valid && !sb_mask[k]
              && cand_page[k][PAGE_W-1:2] == sb_page[PAGE_W-1:2];
      follow[k] = cand_valid[k] && !cand_locked[k] && !grant[k] && !merge[k] && (grant & pair_equal[k]) != 4'h0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      follow_q <= '0;
    else
      follow_q <= follow;
  end

  assign take = grant | merge;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      rr_ptr <= '0;
    else if (can_issue && first_any)
      rr_ptr <= first_index + 2'd1;
  end

  // tag and counter macros
  logic                    walk_active;
  logic                    mem_read;
  logic                    mem_write;
  logic [SET_W-1:0]        mem_set;
  logic [SET_W-1:0]        mem_addr;
  logic [1:0]              tag_ce;
  logic [1:0]              tag_we;
  logic [63:0]             tag_wdata [2];
  logic [63:0]             tag_rdata [2];
  logic [1:0]              row_ce;
  logic [1:0]              row_we;
  logic [255:0]            row_wdata [2];
  logic [255:0]            row_rdata [2];
  logic [63:0]             new_tag_row;
  logic [ROW_W-1:0]        new_row;

  // The walk, the sequencer and a lookup never use the macros in one cycle,
  // and each gives zero when idle, so the address is an OR of the three with
  // no select on the lookup's path.
  assign mem_addr = walk_addr | mem_set | (can_issue ? first_page[9:2] : SET_W'(0));

  // A lookup reads the set whenever a candidate waits, granted or held, which
  // keeps the lock compare off the enable pins.
  logic                    lookup_read;

  assign lookup_read = can_issue && cand_valid != 4'h0;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign tag_ce[m] = walk_active || lookup_read || mem_read || (mem_write && fsm_way[2] == 1'(m));
    assign tag_we[m] = walk_active || (mem_write && fsm_way[2] == 1'(m));
    assign tag_wdata[m] = walk_active ? 64'd0 : new_tag_row;
    assign row_ce[m] = lookup_read || mem_read || (mem_write && fsm_way[2] == 1'(m));
    assign row_we[m] = mem_write && fsm_way[2] == 1'(m);
    assign row_wdata[m] = {{(256 - ROW_W){1'b0}}, new_row};

    mie_sram_256x64 u_tag (
      .clk   (clk_core),
      .ce    (tag_ce[m]),
      .we    (tag_we[m]),
      .addr  (mem_addr),
      .wdata (tag_wdata[m]),
      .rdata (tag_rdata[m])
    );

    mie_sram_256x256 u_count (
      .clk   (clk_core),
      .ce    (row_ce[m]),
      .we    (row_we[m]),
      .addr  (mem_addr),
      .wdata (row_wdata[m]),
      .rdata (row_rdata[m])
    );
  end

  // clear the tags set by set after reset, ending at address zero
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      walk_addr <= '0;
      walk_active <= 1'b1;
      walk_done <= 1'b0;
    end else if (walk_active) begin
      walk_addr <= walk_addr + 8'd1;
      if (walk_addr == 8'hFF) begin
        walk_active <= 1'b0;
        walk_done <= 1'b1;
      end
    end
  end

  // register the granted lookup
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      sb_valid <= 1'b0;
    else
      sb_valid <= grant_any;
  end

  // The fields load in every cycle and are read only with sb_valid, so the
  // grant drives no enables.
  always_ff @(posedge clk_core) begin
    sb_page <= first_page;
    for (int m = 0; m < 2; m++)
      sb_tag[m] <= first_page[21:10];
    sb_mask <= grant;
    for (int k = 0; k < 4; k++)
      sb_entry[k] <= cand_entry[k];
  end

  // compare the eight ways of the set just read
  // The tag has its own copy of the page register for each tag macro, to keep
  // its fan-out off the merge compares and short beside each macro's outputs.
  logic [7:0]              sb_hit_way;
  logic                    sb_hit;
  logic [CTR_CODE_W-1:0]   sb_code;
  logic [3:0]              sb_mask_merged;
  logic [ENTRY_W-1:0]      sb_entry_merged [4];

  always_comb begin
    sb_code = '0;
    for (int w = 0; w < 8; w++) begin
      sb_hit_way[w] = tag_rdata[w / 4][(w % 4) * WAY_W + 12]
                   && tag_rdata[w / 4][(w % 4) * WAY_W +: TAG_W] == sb_tag[w / 4];
      if (sb_hit_way[w])
        sb_code = sb_code | row_rdata[w / 4][(w % 4) * CTR_CODE_W +: CTR_CODE_W];
    end
    sb_hit = |sb_hit_way;
  end

  always_comb begin
    sb_mask_merged = sb_mask | merge;
    for (int k = 0; k < 4; k++)
      sb_entry_merged[k] = merge[k] ? cand_entry[k] : sb_entry[k];
  end

  // park a missed lookup for the sequencer
  assign slot_push = sb_valid && !sb_hit;

  always_comb begin
    slot_push_data[SLOT_ITEM_W-1 -: PAGE_W] = sb_page;
    slot_push_data[4 * ENTRY_W +: 4] = sb_mask_merged;
    for (int k = 0; k < 4; k++)
      slot_push_data[k * ENTRY_W +: ENTRY_W] = sb_entry_merged[k];
  end

  // Two items at most: the miss, and the lookup granted in the cycle before the
  // grant logic sees it.
  mie_top_fifo #(
    .WIDTH (SLOT_ITEM_W),
    .DEPTH (2)
  ) u_slot (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .push      (slot_push),
    .push_data (slot_push_data),
    .pop       (slot_pop),
    .empty     (slot_empty),
    .full      (),
    .head      (slot_head)
  );

  // register the rebase operation beside the bank
  // Rebase control sends an operation only once the one before has been
  // taken, so a registered operation always finds the pending place free.
  logic                    op_in_valid;
  logic [1:0]              op_in_kind;
  logic [PAGE_W-1:0]       op_in_page;
  logic [CTR_W-1:0]        op_in_count;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      op_in_valid <= 1'b0;
    else
      op_in_valid <= op_valid;
  end

  always_ff @(posedge clk_core) begin
    op_in_kind <= op_kind;
    op_in_page <= op_page;
    op_in_count <= op_count;
  end

  // accept one rebase operation at a time
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      op_pending <= 1'b0;
      lock_valid <= 1'b0;
    end else begin
      if (op_in_valid)
        op_pending <= 1'b1;
      else if (op_take)
        op_pending <= 1'b0;
      if (op_in_valid && op_in_kind == OP_READ)
        lock_valid <= 1'b1;
      else if (fsm_state == F_END)
        lock_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (op_in_valid) begin
      op_pending_kind <= op_in_kind;
      op_pending_page <= op_in_page;
      op_pending_count <= op_in_count;
    end
    if (op_in_valid && op_in_kind == OP_READ)
      lock_page <= op_in_page;
  end

  // decide from the captured set
  logic [7:0]              cap_valid_way;
  logic [7:0]              cap_hit_way;
  logic                    cap_hit;
  logic [2:0]              cap_hit_index;
  logic                    cap_free_any;
  logic [2:0]              cap_free_index;
  logic [2:0]              cap_way;
  logic                    cap_victim_dirty;
  logic [TAG_W-1:0]        cap_victim_tag;
  logic [CTR_CODE_W-1:0]   cap_code;

  always_comb begin
    cap_hit_index = '0;
    cap_free_any = 1'b0;
    cap_free_index = '0;
    for (int w = 7; w >= 0; w--) begin
      cap_valid_way[w] = cap_tag[w / 4][(w % 4) * WAY_W + 12];
      cap_hit_way[w] = cap_valid_way[w] && cap_tag[w / 4][(w % 4) * WAY_W +: TAG_W] == fsm_page[21:10];
      if (cap_hit_way[w])
        cap_hit_index = 3'(w);
      if (!cap_valid_way[w]) begin
        cap_free_any = 1'b1;
        cap_free_index = 3'(w);
      end
    end
    cap_hit = |cap_hit_way;
    if (cap_hit)
      cap_way = cap_hit_index;
    else if (cap_free_any)
      cap_way = cap_free_index;
    else
      cap_way = victim_ptr;
  end

  // register the choice of way, then read its fields
  logic                    pick_hit;
  logic [2:0]              pick_way;

  always_ff @(posedge clk_core) begin
    if (fsm_state == F_COMPARE) begin
      pick_hit <= cap_hit;
      pick_way <= cap_way;
    end
  end

  always_comb begin
    cap_victim_dirty = cap_tag[pick_way[2]][pick_way[1:0] * WAY_W + 12] && cap_tag[pick_way[2]][pick_way[1:0] * WAY_W + 13];
    cap_victim_tag = cap_tag[pick_way[2]][pick_way[1:0] * WAY_W +: TAG_W];
    cap_code = cap_row[pick_way[2]][pick_way[1:0] * CTR_CODE_W +: CTR_CODE_W];
  end

  // build the rows of a fill or a rebase
  // The code word is registered before the row write, which keeps the encoder
  // off the path into the macro's data pins.
  logic [CTR_CODE_W-1:0]   count_code;
  logic [CTR_CODE_W-1:0]   fsm_new_code;

  mie_top_secded_enc u_encode (
    .data (fsm_count),
    .code (count_code)
  );

  always_ff @(posedge clk_core) begin
    fsm_new_code <= count_code;
  end

  always_comb begin
    new_tag_row = cap_tag[fsm_way[2]];
    new_row = cap_row[fsm_way[2]];
    // Decode the way into constant selects. A variable part-select write is read
    // back from Yosys as a select with a negative base, which Verilator gets wrong.
    for (int way = 0; way < 4; way++) begin
      if (fsm_way[1:0] == 2'(way)) begin
        new_tag_row[way * WAY_W +: WAY_W] = {2'b00, fsm_kind == OP_WRITE, 1'b1, fsm_page[21:10]};
        new_row[way * CTR_CODE_W +: CTR_CODE_W] = fsm_new_code;
      end
    end
  end

  // check and correct a filled counter
  // The code word stays in fsm_code from the fill's reply to the decode state,
  // so the check has the emit cycle to itself and its result is registered
  // beside the sequencer. A counter that cannot be corrected is replaced by the
  // rebase limit, so that the page's lines read as poisoned and its next rebase
  // is refused.
  logic [CTR_W-1:0]        fill_data;
  logic                    fill_uncorrectable;
  logic [CTR_W-1:0]        fill_count;

  mie_top_secded_dec u_decode (
    .code          (fsm_code),
    .data          (fill_data),
    .corrected     (),
    .uncorrectable (fill_uncorrectable)
  );

  always_ff @(posedge clk_core) begin
    fill_count <= fill_uncorrectable ? CTR_REBASE_LIMIT : fill_data;
  end

  // sequence misses and rebase operations
  logic                    fsm_emit;
  logic                    meta_accept;

  assign fsm_emit = (fsm_state == F_EMIT) || (fsm_state == F_FILL_EMIT) || (fsm_state == F_END);
  assign slot_pop = fsm_idle && walk_done && !slot_empty;
  assign op_take = fsm_idle && walk_done && slot_empty && op_pending;
  assign meta_accept = meta_req_valid && meta_req_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fsm_state <= F_IDLE;
      victim_ptr <= '0;
    end else begin
      case (fsm_state)
        F_IDLE: begin
          if (slot_pop)
            fsm_state <= F_READ;
          else if (op_take && op_pending_kind == OP_REFUSE)
            fsm_state <= F_END;
          else if (op_take)
            fsm_state <= F_READ;
        end
        F_READ:
          fsm_state <= F_CAPTURE;
        F_CAPTURE:
          fsm_state <= F_COMPARE;
        F_COMPARE:
          fsm_state <= F_DECIDE;
        F_DECIDE: begin
          if (fsm_kind == OP_WRITE && (pick_hit || !cap_victim_dirty))
            fsm_state <= F_WRITE;
          else if (pick_hit)
            fsm_state <= F_EMIT;
          else if (cap_victim_dirty)
            fsm_state <= F_WRITEBACK;
          else
            fsm_state <= F_FILL_REQ;
        end
        F_WRITEBACK: begin
          if (meta_accept)
            fsm_state <= (fsm_kind == OP_WRITE) ? F_WRITE : F_FILL_REQ;
        end
        F_FILL_REQ: begin
          if (meta_accept)
            fsm_state <= F_FILL_WAIT;
        end
        F_FILL_WAIT: begin
          if (meta_rsp_valid)
            fsm_state <= F_FILL_EMIT;
        end
        F_FILL_EMIT:
          fsm_state <= F_FILL_DECODE;
        F_FILL_DECODE:
          fsm_state <= F_ENCODE;
        F_ENCODE:
          fsm_state <= F_WRITE;
        F_WRITE: begin
          if (!fsm_hit)
            victim_ptr <= victim_ptr + 3'd1;
          fsm_state <= (fsm_kind == OP_WRITE) ? F_END : F_IDLE;
        end
        default:
          fsm_state <= F_IDLE;
      endcase
    end
  end

  // register the sequencer's use of the macros a cycle ahead
  logic                    enter_read;
  logic                    enter_write;

  assign enter_read = slot_pop || (op_take && op_pending_kind != OP_REFUSE);
  assign enter_write = (fsm_state == F_DECIDE && fsm_kind == OP_WRITE && (pick_hit || !cap_victim_dirty))
                    || (fsm_state == F_WRITEBACK && meta_accept && fsm_kind == OP_WRITE)
                    || fsm_state == F_ENCODE;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mem_read <= 1'b0;
      mem_write <= 1'b0;
      mem_set <= '0;
    end else begin
      mem_read <= enter_read;
      mem_write <= enter_write;
      if (enter_read)
        mem_set <= slot_pop ? slot_head[SLOT_ITEM_W-PAGE_W+2 +: SET_W] : op_pending_page[9:2];
      else if (enter_write)
        mem_set <= fsm_page[9:2];
      else
        mem_set <= '0;
    end
  end

  always_ff @(posedge clk_core) begin
    case (fsm_state)
      F_IDLE: begin
        if (slot_pop) begin
          fsm_kind <= ITEM_LOOKUP;
          fsm_page <= slot_head[SLOT_ITEM_W-1 -: PAGE_W];
          fsm_mask <= slot_head[4 * ENTRY_W +: 4];
          for (int k = 0; k < 4; k++)
            fsm_entry[k] <= slot_head[k * ENTRY_W +: ENTRY_W];
        end else begin
          fsm_kind <= op_pending_kind;
          fsm_page <= op_pending_page;
          fsm_count <= op_pending_count;
          fsm_mask <= '0;
        end
      end
      F_CAPTURE: begin
        for (int m = 0; m < 2; m++) begin
          cap_tag[m] <= tag_rdata[m];
          cap_row[m] <= row_rdata[m][ROW_W-1:0];
        end
      end
      F_DECIDE: begin
        fsm_hit <= pick_hit;
        fsm_way <= pick_way;
        fsm_code <= cap_code;
      end
      F_FILL_WAIT: begin
        if (meta_rsp_valid)
          fsm_code <= meta_rsp_data;
      end
      F_FILL_DECODE:
        fsm_count <= fill_count;
      default: begin
      end
    endcase
  end

  // request the backing store
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      meta_req_valid <= 1'b0;
    else if (meta_accept)
      meta_req_valid <= fsm_state == F_WRITEBACK && fsm_kind != OP_WRITE;
    else if (fsm_state == F_DECIDE && !pick_hit && (cap_victim_dirty || fsm_kind != OP_WRITE))
      meta_req_valid <= 1'b1;
  end

  // write back the victim first, then read the missing counter
  always_ff @(posedge clk_core) begin
    if (fsm_state == F_DECIDE) begin
      meta_req_write <= cap_victim_dirty;
      meta_req_index <= cap_victim_dirty ? {cap_victim_tag, fsm_page[9:2]} : {fsm_page[21:10], fsm_page[9:2]};
      meta_req_data <= cap_code;
    end else if (fsm_state == F_WRITEBACK && meta_accept) begin
      meta_req_write <= 1'b0;
      meta_req_index <= {fsm_page[21:10], fsm_page[9:2]};
    end
  end

  // load the output stage from a hit or the sequencer
  logic                    fast_hit;

  assign fast_hit = sb_valid && sb_hit;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      sc_valid <= 1'b0;
    else
      sc_valid <= fast_hit || fsm_emit;
  end

  // The fields take the sequencer's reply when it emits and the lookup's
  // otherwise, and are read only with sc_valid, so the tag compare drives no
  // enables.
  always_ff @(posedge clk_core) begin
    if (fsm_emit) begin
      sc_rebase <= fsm_kind == OP_READ;
      sc_end <= fsm_state == F_END;
      sc_refused <= fsm_kind == OP_REFUSE;
      sc_page <= fsm_page;
      sc_mask <= (fsm_state == F_END) ? 4'hF : fsm_mask;
      sc_code <= (fsm_state == F_END) ? {{CHECK_W{1'b0}}, fsm_count} : fsm_code;
      for (int k = 0; k < 4; k++)
        sc_entry[k] <= fsm_entry[k];
    end else begin
      sc_rebase <= 1'b0;
      sc_end <= 1'b0;
      sc_refused <= 1'b0;
      sc_page <= sb_page;
      sc_mask <= sb_mask_merged;
      sc_code <= sb_code;
      for (int k = 0; k < 4; k++)
        sc_entry[k] <= sb_entry_merged[k];
    end
  end

  // load the bank's answers to rebase control
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      op_read_valid <= 1'b0;
      op_end_valid <= 1'b0;
    end else begin
      op_read_valid <= sc_valid && sc_rebase && !sc_end;
      op_end_valid <= sc_valid && sc_end;
    end
  end

  // The counter goes to rebase control as the stored code word, with no logic
  // in front, and is checked there, so that this register may stand anywhere
  // on the wire. It is read only with op_read_valid.
  always_ff @(posedge clk_core) begin
    op_read_code <= sc_code;
  end

  // drive the replies from the output stage
  // The stored code word leaves with no logic in front, and the ports check
  // it. The reply registers stand away from the bank, in the strips of
  // partitions 1 and 2, so that the wire from here to them and the wire from
  // them to the farthest port each fit in a cycle.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rsp_valid[k] = sc_valid && !sc_rebase && sc_mask[k];
      rsp_entry[k] = sc_entry[k];
    end
  end

  assign rsp_end = sc_end;
  assign rsp_refused = sc_refused;
  assign rsp_page = sc_page;
  assign rsp_code = sc_code;

  // check the sequencing rules
  // The checks start once the reset has read low for four cycles in a row. A
  // simulation may start with the reset tree's plain flops at any value, so
  // the reset can read low for a cycle or two before it really arrives.
  bit reset_seen;
  int reset_cycles;

  initial begin
    reset_seen = 1'b0;
    reset_cycles = 0;
  end

  always @(posedge clk_core) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles >= 3)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert (!(fast_hit && fsm_emit)) else $error("mie_top_bank: hit and sequencer reply in one cycle");
      assert (!(op_in_valid && (op_pending || !walk_done))) else $error("mie_top_bank: rebase operation while one is pending");
      assert (!(grant_any && !fsm_idle)) else $error("mie_top_bank: lookup granted while the sequencer runs");
      assert (!(meta_rsp_valid && fsm_state != F_FILL_WAIT)) else $error("mie_top_bank: backing-store reply not expected");
      assert (mem_read == (fsm_state == F_READ) && mem_write == (fsm_state == F_WRITE))
        else $error("mie_top_bank: macro selects out of step with the sequencer");
      assert (mem_set == '0 || mem_read || mem_write) else $error("mie_top_bank: sequencer address left on the macros");
      assert (!(grant_any && (walk_active || mem_read || mem_write))) else $error("mie_top_bank: two users of the macros");
    end
  end

endmodule
