// Crossbar stage above a partition

module mie_top_port
  import mie_pkg::*;
#(
  parameter int CREDITS = 2,
  parameter bit RELAY = 1'b0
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
  input  logic [3:0][CTR_CODE_W-1:0] bank_rsp_code,
  input  logic [3:0][ENTRY_W-1:0]   bank_rsp_entry,
  input  logic [3:0]                bank_rsp_refused,

  // replies of the four banks for one half of the die, registered here
  // when this port holds the half's reply registers
  input  logic [3:0][1:0]           relay_in_valid,
  input  logic [3:0]                relay_in_end,
  input  logic [3:0][PAGE_W-1:0]    relay_in_page,
  input  logic [3:0][CTR_CODE_W-1:0] relay_in_code,
  input  logic [3:0][1:0][ENTRY_W-1:0] relay_in_entry,
  input  logic [3:0]                relay_in_refused,
  output logic [3:0][1:0]           relay_out_valid,
  output logic [3:0]                relay_out_end,
  output logic [3:0][PAGE_W-1:0]    relay_out_page,
  output logic [3:0][CTR_CODE_W-1:0] relay_out_code,
  output logic [3:0][1:0][ENTRY_W-1:0] relay_out_entry,
  output logic [3:0]                relay_out_refused,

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

  localparam int ITEM_W = 1 + PAGE_W + CTR_CODE_W + ENTRY_W + 1;
  localparam int COUNT_W = $clog2(CREDITS + 1);

  // A bank queue holds at most its credits and one end message, because only
  // one rebase runs at a time. Its count is wide enough to show one item more,
  // so that the assertion on the bound can see an overflow.
  localparam int HELD = CREDITS + 1;
  localparam int FILL_W = $clog2(HELD + 2);

  // route the request by bank, page[1:0]
  logic accept;

  assign accept = ctr_req_valid && ctr_req_ready;
  assign bank_req_page = ctr_req_page;
  assign bank_req_entry = ctr_req_entry;

  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_req_valid[b] = accept && ctr_req_page[1:0] == 2'(b);
  end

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
  end

  // queue every reply at the port, one queue a bank
  logic [3:0]              held;
  logic [3:0]              select;
  logic [ITEM_W-1:0]       head [4];
  logic [3:0]              head_end;
  logic [CTR_W-1:0]        head_count [4];
  logic [3:0]              head_bad;

  for (genvar b = 0; b < 4; b++) begin : g_queue
    logic [ITEM_W-1:0]     incoming;
    logic [ITEM_W-1:0]     place [HELD];
    logic [FILL_W-1:0]     fill;
    logic [FILL_W-1:0]     fill_kept;
    logic [FILL_W-1:0]     fill_next;

    assign incoming = {bank_rsp_end[b], bank_rsp_page[b], bank_rsp_code[b], bank_rsp_entry[b], bank_rsp_refused[b]};

    // register bank b's replies for this half of the die
    // The registers stand with this port's queues, between the bank cluster
    // and the farther port of the half, and take the bank's output stage with
    // no logic in front. They have no reset and no enable: the valids follow
    // the bank's, which its reset clears, and the other fields are read only
    // with the valids.
    if (RELAY) begin : g_relay
      logic [1:0]              valid;
      logic                    end_message;
      logic [PAGE_W-1:0]       page;
      logic [CTR_CODE_W-1:0]   code;
      logic [ENTRY_W-1:0]      entry [2];
      logic                    refused;

      always_ff @(posedge clk_core) begin
        valid <= relay_in_valid[b];
        end_message <= relay_in_end[b];
        page <= relay_in_page[b];
        code <= relay_in_code[b];
        for (int j = 0; j < 2; j++)
          entry[j] <= relay_in_entry[b][j];
        refused <= relay_in_refused[b];
      end

      assign relay_out_valid[b] = valid;
      assign relay_out_end[b] = end_message;
      assign relay_out_page[b] = page;
      assign relay_out_code[b] = code;
      assign relay_out_entry[b][0] = entry[0];
      assign relay_out_entry[b][1] = entry[1];
      assign relay_out_refused[b] = refused;
    end else begin : g_no_relay
      assign relay_out_valid[b] = '0;
      assign relay_out_end[b] = 1'b0;
      assign relay_out_page[b] = '0;
      assign relay_out_code[b] = '0;
      assign relay_out_entry[b] = '0;
      assign relay_out_refused[b] = 1'b0;
    end

    // shift toward the head and load the first free place
    // The head is always place 0, so the select and the check that follow it
    // start at a register. Every free place takes the reply wires in every
    // cycle, valid or not, so the reply's valid only moves the count and the
    // long wire from the bank drives no data enable.
    always_ff @(posedge clk_core) begin
      for (int i = 0; i < HELD; i++) begin
        if (32'(i) + 32'(select[b]) >= 32'(fill))
          place[i] <= incoming;
        else if (select[b] && i < HELD - 1)
          place[i] <= place[i < HELD - 1 ? i + 1 : i];
      end
    end

    // count the items
    // The valid comes off the long wire, so it only selects the new count and
    // sets the flag.
    assign fill_kept = fill - FILL_W'(select[b]);
    assign fill_next = bank_rsp_valid[b] ? fill_kept + FILL_W'(1) : fill_kept;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        fill <= '0;
        held[b] <= 1'b0;
      end else begin
        fill <= fill_next;
        held[b] <= bank_rsp_valid[b] || fill_kept != '0;
      end
    end

    assign head[b] = place[0];

    assign head_end[b] = head[b][ITEM_W-1];

    // check and correct the head's counter
    mie_top_secded_dec u_decode (
      .code          (head[b][ENTRY_W+1 +: CTR_CODE_W]),
      .data          (head_count[b]),
      .corrected     (),
      .uncorrectable (head_bad[b])
    );

    // catch a queue past its bound
    always @(posedge clk_core) begin
      if (rst_n && reset_seen) begin
        assert (fill_next <= FILL_W'(HELD)) else $error("mie_top_port: bank %0d queue holds more than %0d items", b, HELD);
        assert (!(select[b] && fill == '0)) else $error("mie_top_port: bank %0d queue read while empty", b);
      end
    end
  end

  // select one queue head a cycle round-robin
  logic [1:0]              rr_ptr;
  logic                    select_any;
  logic [1:0]              select_index;
  logic                    chosen_end;

  always_comb begin
    select = '0;
    select_any = 1'b0;
    select_index = rr_ptr;
    for (int n = 0; n < 4; n++) begin
      if (!select_any && held[2'(rr_ptr + 2'(n))]) begin
        select_any = 1'b1;
        select_index = 2'(rr_ptr + 2'(n));
      end
    end
    if (select_any)
      select[select_index] = 1'b1;
  end

  // find the chosen item's kind by its one-hot select
  always_comb begin
    chosen_end = 1'b0;
    for (int b = 0; b < 4; b++)
      chosen_end = chosen_end | (select[b] && head_end[b]);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      rr_ptr <= '0;
    else if (select_any)
      rr_ptr <= select_index + 2'd1;
  end

  // register every queue head and the select beside the counter pins
  // The banks send the stored code word, so that their reply wires carry no
  // logic, and each head is checked on its way into its register here. The
  // select among the four registered heads follows them on the way to the
  // pins, where the partition's input leaves most of a cycle, which keeps the
  // select and the check out of one cycle. The heads load in every cycle, with
  // no enable, and are read only through the registered select.
  logic [3:0]              ctr_rsp_select;
  logic [PAGE_W-1:0]       ctr_rsp_head_page [4];
  logic [ENTRY_W-1:0]      ctr_rsp_head_entry [4];
  logic [CTR_W-1:0]        ctr_rsp_head_count [4];
  logic [3:0]              ctr_rsp_head_bad;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ctr_rsp_select <= '0;
      ctr_rsp_valid <= 1'b0;
      rebase_end_valid <= 1'b0;
    end else begin
      ctr_rsp_select <= select;
      ctr_rsp_valid <= select_any && !chosen_end;
      rebase_end_valid <= select_any && chosen_end;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      ctr_rsp_head_page[b] <= head[b][ITEM_W-2 -: PAGE_W];
      ctr_rsp_head_entry[b] <= head[b][1 +: ENTRY_W];
      ctr_rsp_head_count[b] <= head_count[b];
      ctr_rsp_head_bad[b] <= head_bad[b];
    end
  end

  // select the reply on its way to the pins
  // A counter that cannot be corrected is replaced by the rebase limit, so that
  // the page's lines read as poisoned and its next rebase is refused.
  always_comb begin
    ctr_rsp_page = '0;
    ctr_rsp_entry = '0;
    ctr_rsp_count = '0;
    for (int b = 0; b < 4; b++) begin
      if (ctr_rsp_select[b]) begin
        ctr_rsp_page = ctr_rsp_page | ctr_rsp_head_page[b];
        ctr_rsp_entry = ctr_rsp_entry | ctr_rsp_head_entry[b];
        ctr_rsp_count = ctr_rsp_count | (ctr_rsp_head_bad[b] ? CTR_REBASE_LIMIT : ctr_rsp_head_count[b]);
      end
    end
  end

  // register the end message beside its own pins
  // Only one rebase runs at a time, and the next starts once every partition
  // holds the end, so at most one queue head of a port is an end message. Its
  // fields are taken from whichever head is an end, with no select, and the
  // valid follows the select. The count is carried in the low bits, unchecked.
  logic [3:0]              end_here;
  logic [PAGE_W-1:0]       end_page;
  logic [CTR_W-1:0]        end_count;
  logic                    end_refused;

  assign end_here = held & head_end;

  always_comb begin
    end_page = '0;
    end_count = '0;
    end_refused = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (end_here[b]) begin
        end_page = end_page | head[b][ITEM_W-2 -: PAGE_W];
        end_count = end_count | head[b][ENTRY_W+1 +: CTR_W];
        end_refused = end_refused | head[b][0];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    rebase_end_page <= end_page;
    rebase_end_count <= end_count;
    rebase_end_refused <= end_refused;
  end

  always @(posedge clk_core) begin
    if (rst_n && reset_seen)
      assert ($onehot0(end_here)) else $error("mie_top_port: end messages at two queue heads");
  end

  // count lookups outstanding at each bank
  // A reply frees its credit a cycle after it leaves its queue, and the next
  // ready is picked from rooms worked out ahead for each bank a request could
  // go to, so the partition's request pins pass only a small select on their
  // way here.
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
      freed <= '0;
      for (int b = 0; b < 4; b++)
        outstanding[b] <= '0;
    end else begin
      ctr_req_ready <= walk_done && (accept ? room_after[ctr_req_page[1:0]] : room_idle);
      for (int b = 0; b < 4; b++) begin
        freed[b] <= select[b] && !head_end[b];
        outstanding[b] <= kept[b] + COUNT_W'(bank_req_valid[b]);
      end
    end
  end

  // catch a reply that no lookup is waiting for
  always @(posedge clk_core) begin
    if (rst_n && reset_seen) begin
      for (int b = 0; b < 4; b++)
        assert (!(select[b] && !head_end[b] && outstanding[b] == '0)) else $error("mie_top_port: reply from bank %0d with no lookup outstanding", b);
    end
  end

endmodule
