// Crossbar stage above a partition

module mie_top_port
  import mie_pkg::*;
#(
  parameter int CREDITS = 2
) (
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic                      walk_done,

  // partition request pins
  input  logic                      ctr_req_valid,
  output logic                      ctr_req_ready,
  input  logic [PAGE_W-1:0]         ctr_req_page,
  input  logic [ENTRY_W-1:0]        ctr_req_entry,

  // toward the banks' input registers
  output logic [3:0]                bank_req_valid,
  output logic [PAGE_W-1:0]         bank_req_page,
  output logic [ENTRY_W-1:0]        bank_req_entry,

  // from the banks' reply registers
  input  logic [3:0]                bank_rsp_valid,
  input  logic [3:0]                bank_rsp_end,
  input  logic [3:0][PAGE_W-1:0]    bank_rsp_page,
  input  logic [3:0][CTR_W-1:0]     bank_rsp_count,
  input  logic [3:0][ENTRY_W-1:0]   bank_rsp_entry,
  input  logic [3:0]                bank_rsp_refused,

  // partition reply pins
  output logic                      ctr_rsp_valid,
  output logic [PAGE_W-1:0]         ctr_rsp_page,
  output logic [ENTRY_W-1:0]        ctr_rsp_entry,
  output logic [CTR_W-1:0]          ctr_rsp_count,
  output logic                      rebase_end_valid,
  output logic [PAGE_W-1:0]         rebase_end_page,
  output logic [CTR_W-1:0]          rebase_end_count,
  output logic                      rebase_end_refused
);

  localparam int ITEM_W = 1 + PAGE_W + CTR_W + ENTRY_W + 1;
  localparam int COUNT_W = $clog2(CREDITS + 1);

  // route the request by bank, page[1:0]
  logic accept;

  assign accept = ctr_req_valid && ctr_req_ready;
  assign bank_req_page = ctr_req_page;
  assign bank_req_entry = ctr_req_entry;

  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_req_valid[b] = accept && ctr_req_page[1:0] == 2'(b);
  end

  // queue the replies that lose the select, one queue a bank
  logic [3:0]              queue_empty;
  logic [3:0]              queue_push;
  logic [3:0]              queue_pop;
  logic [ITEM_W-1:0]       queue_head [4];
  logic [ITEM_W-1:0]       incoming [4];
  logic [ITEM_W-1:0]       cand [4];
  logic [3:0]              cand_valid;
  logic [3:0]              select;

  // The end message of a rebase takes a queue slot beyond the credits, and only
  // one rebase runs at a time.
  for (genvar b = 0; b < 4; b++) begin : g_queue
    assign incoming[b] = {bank_rsp_end[b], bank_rsp_page[b], bank_rsp_count[b], bank_rsp_entry[b], bank_rsp_refused[b]};

    mie_top_fifo #(
      .WIDTH (ITEM_W),
      .DEPTH (CREDITS + 1)
    ) u_queue (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .push      (queue_push[b]),
      .push_data (incoming[b]),
      .pop       (queue_pop[b]),
      .empty     (queue_empty[b]),
      .full      (),
      .head      (queue_head[b])
    );

    assign cand_valid[b] = bank_rsp_valid[b] || !queue_empty[b];
    assign cand[b] = queue_empty[b] ? incoming[b] : queue_head[b];
    assign queue_push[b] = bank_rsp_valid[b] && !(queue_empty[b] && select[b]);
    assign queue_pop[b] = !queue_empty[b] && select[b];
  end

  // select one bank a cycle round-robin
  logic [1:0]              rr_ptr;
  logic                    select_any;
  logic [1:0]              select_index;
  logic [ITEM_W-1:0]       chosen;

  always_comb begin
    select = '0;
    select_any = 1'b0;
    select_index = rr_ptr;
    for (int n = 0; n < 4; n++) begin
      if (!select_any && cand_valid[2'(rr_ptr + 2'(n))]) begin
        select_any = 1'b1;
        select_index = 2'(rr_ptr + 2'(n));
      end
    end
    if (select_any)
      select[select_index] = 1'b1;
  end

  // take the chosen item by its one-hot select, which is ready before the index
  always_comb begin
    chosen = '0;
    for (int b = 0; b < 4; b++) begin
      if (select[b])
        chosen = chosen | cand[b];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      rr_ptr <= '0;
    else if (select_any)
      rr_ptr <= select_index + 2'd1;
  end

  // register the chosen reply beside the banks
  // Replies and end messages have registers of their own. The select stands
  // near the banks, and a second register of each, placed beside the
  // partition's pins, takes the long wire alone. That is the seventh cycle of
  // the counter-hit budget.
  logic                    rsp_valid_q;
  logic                    end_valid_q;
  logic [PAGE_W-1:0]       rsp_page_q;
  logic [CTR_W-1:0]        rsp_count_q;
  logic [ENTRY_W-1:0]      rsp_entry_q;
  logic [PAGE_W-1:0]       end_page_q;
  logic [CTR_W-1:0]        end_count_q;
  logic                    end_refused_q;
  logic                    chosen_end;

  assign chosen_end = chosen[ITEM_W-1];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      end_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= select_any && !chosen_end;
      end_valid_q <= select_any && chosen_end;
    end
  end

  // The fields load in every cycle, with no enable behind the select, and are
  // read by the partition only with their valid.
  always_ff @(posedge clk_core) begin
    {rsp_page_q, rsp_count_q, rsp_entry_q} <= chosen[ITEM_W-2:1];
    {end_page_q, end_count_q, end_refused_q} <= {chosen[ITEM_W-2:ENTRY_W+1], chosen[0]};
  end

  // copy the reply beside the partition's pins
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ctr_rsp_valid <= 1'b0;
      rebase_end_valid <= 1'b0;
    end else begin
      ctr_rsp_valid <= rsp_valid_q;
      rebase_end_valid <= end_valid_q;
    end
  end

  always_ff @(posedge clk_core) begin
    ctr_rsp_page <= rsp_page_q;
    ctr_rsp_entry <= rsp_entry_q;
    ctr_rsp_count <= rsp_count_q;
    rebase_end_page <= end_page_q;
    rebase_end_count <= end_count_q;
    rebase_end_refused <= end_refused_q;
  end

  // count lookups outstanding at each bank
  // A reply frees its credit two cycles after it leaves, through a copy that
  // carries the free from the select to the partition's side, and the next
  // ready is picked from rooms worked out ahead for each bank a request could
  // go to, so the partition's request pins pass only a small select on their
  // way here.
  logic [3:0]              freed_select;
  logic [3:0]              freed;
  logic [COUNT_W-1:0]      outstanding [4];
  logic [COUNT_W-1:0]      kept [4];
  logic                    room_idle;
  logic [3:0]              room_after;

  always_comb begin
    room_idle = 1'b1;
    room_after = 4'hF;
    for (int b = 0; b < 4; b++) begin
      kept[b] = outstanding[b] - COUNT_W'(freed[b]);
      if (kept[b] >= COUNT_W'(CREDITS))
        room_idle = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (kept[b] + COUNT_W'(b == j) >= COUNT_W'(CREDITS))
          room_after[j] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ctr_req_ready <= 1'b0;
      freed_select <= '0;
      freed <= '0;
      for (int b = 0; b < 4; b++)
        outstanding[b] <= '0;
    end else begin
      ctr_req_ready <= walk_done && (accept ? room_after[ctr_req_page[1:0]] : room_idle);
      freed <= freed_select;
      for (int b = 0; b < 4; b++) begin
        freed_select[b] <= select[b] && !cand[b][ITEM_W-1];
        outstanding[b] <= kept[b] + COUNT_W'(bank_req_valid[b]);
      end
    end
  end

  // catch a reply that no lookup is waiting for
  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++)
        assert (!(select[b] && !cand[b][ITEM_W-1] && outstanding[b] == '0)) else $error("mie_top_port: reply from bank %0d with no lookup outstanding", b);
    end
  end

endmodule
