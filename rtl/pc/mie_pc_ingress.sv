// Partition ingress

module mie_pc_ingress
  import mie_pkg::*;
#(
  parameter int DEPTH = 4 + 2 * HASH_LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic                   accept_enable,
  input  logic                   load_offered,
  input  logic [PAGE_W-1:0]      meta_base,

  // front-end requests
  input  logic                   fe_req_valid,
  output logic                   fe_req_ready,
  input  logic                   fe_req_write,
  input  logic                   fe_req_line,
  input  logic [ADDR_W-1:0]      fe_req_addr,
  input  logic [SLOT_W-1:0]      fe_req_slot,
  input  logic [SECTOR_W-1:0]    fe_req_wdata,
  input  logic [MASK_W-1:0]      fe_req_mask,
  output logic                   stat_meta_refused,
  output logic                   busy,

  // command in the compare stage
  output logic                   cmd_valid,
  input  logic                   cmd_take,
  output logic                   cmd_write,
  output logic [LINE_W-1:0]      cmd_line,
  output logic [SLOT_W-1:0]      cmd_slot,
  output logic [1:0]             cmd_sectors,
  output logic                   cmd_full,
  output logic                   cmd_meta,
  output logic [1:0][MASK_W-1:0] cmd_mask,

  // data records of allocated commands
  input  logic                   record_push,
  input  logic [1:0]             record_kind,
  input  logic [ENTRY_W-1:0]     record_entry,
  input  logic [SLOT_W-1:0]      record_slot,
  input  logic [1:0]             record_sectors,
  output logic                   record_space,

  // staging rows of read-modify-writes
  output logic                   stage_valid,
  input  logic                   stage_ready,
  output logic [5:0]             stage_row,
  output logic [SECTOR_W-1:0]    stage_data,
  output logic                   stage_done,
  output logic [ENTRY_W-1:0]     stage_done_entry,

  // full-line write data to the hash
  output logic                   hash_avail,
  output logic [SLOT_W-1:0]      hash_slot,
  output logic [ENTRY_W-1:0]     hash_entry,
  input  logic                   hash_select,
  input  logic                   hash_take,
  output logic [SECTOR_W-1:0]    hash_data,

  // write-data queue
  output logic                   queue_push,
  output logic [SECTOR_W-1:0]    queue_data,
  output logic [ENTRY_W-1:0]     queue_entry,
  input  logic [5:0]             queue_free
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // step a slot pointer around the storage
  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr, input logic [1:0] step);
    logic [PTR_W:0] sum;
    sum = {1'b0, ptr} + (PTR_W + 1)'(step);
    return sum >= (PTR_W + 1)'(DEPTH) ? PTR_W'(sum - (PTR_W + 1)'(DEPTH)) : PTR_W'(sum);
  endfunction
  localparam int RECORDS = 4;

  // record kinds
  localparam logic [1:0] RECORD_SKIP = 2'd0;
  localparam logic [1:0] RECORD_STAGE = 2'd1;
  localparam logic [1:0] RECORD_HASH = 2'd2;

  // transfer storage
  logic [DEPTH-1:0][SECTOR_W-1:0] slot_data;
  logic [DEPTH-1:0][MASK_W-1:0]   slot_mask;
  logic [DEPTH-1:0]               slot_mask_full;
  logic [DEPTH-1:0]               slot_write;
  logic [DEPTH-1:0]               slot_line;
  logic [DEPTH-1:0][ADDR_W-1:0]   slot_addr;
  logic [DEPTH-1:0][SLOT_W-1:0]   slot_key;
  logic [DEPTH-1:0]               slot_meta;
  logic [DEPTH-1:0]               slot_pairs;

  logic [PTR_W-1:0]   head_ptr;
  logic [PTR_W-1:0]   hash_ptr;
  logic [PTR_W-1:0]   stage_ptr;
  logic [PTR_W-1:0]   queue_ptr;
  logic [PTR_W-1:0]   form_ptr;
  logic [PTR_W-1:0]   second_ptr;
  logic [PTR_W-1:0]   form_data_ptr;
  logic [PTR_W-1:0]   second_data_ptr;
  logic [PTR_W-1:0]   tail_ptr;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] unformed;
  logic               expect_second;

  logic accept;
  logic pop;
  logic [1:0] pop_count;
  logic form;
  logic [1:0] form_count;
  logic meta_now;

  assign accept = fe_req_valid && fe_req_ready;

  // register each transfer at the pins, before any logic
  logic                in_valid;
  logic                in_write;
  logic                in_line;
  logic [ADDR_W-1:0]   in_addr;
  logic [SLOT_W-1:0]   in_slot;
  logic [SECTOR_W-1:0] in_data;
  logic [MASK_W-1:0]   in_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_write <= fe_req_write;
    in_line <= fe_req_line;
    in_addr <= fe_req_addr;
    in_slot <= fe_req_slot;
    in_data <= fe_req_wdata;
    in_mask <= fe_req_mask;
  end

  // mark sector 1 of the line command whose sector 0 came just before it
  logic              last_sector0;
  logic              last_write;
  logic [LINE_W-1:0] last_line;
  logic [SLOT_W-1:0] last_slot;
  logic              pairs_now;

  assign meta_now = in_addr[ADDR_W-1:ADDR_W-PAGE_W] >= meta_base;
  assign pairs_now = last_sector0 && in_line && in_addr[0]
                  && in_addr[ADDR_W-1:1] == last_line && in_write == last_write && in_slot == last_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_sector0 <= 1'b0;
    end else if (in_valid) begin
      last_sector0 <= in_line && !in_addr[0];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      last_write <= in_write;
      last_line <= in_addr[ADDR_W-1:1];
      last_slot <= in_slot;
    end
  end

  // store the transfer in its slot, clocked only when written
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic                slot_clk;
    logic [SECTOR_W-1:0] held_data;
    logic [MASK_W-1:0]   held_mask;
    logic                held_mask_full;
    logic                held_write;
    logic                held_line;
    logic [ADDR_W-1:0]   held_addr;
    logic [SLOT_W-1:0]   held_key;
    logic                held_meta;
    logic                held_pairs;

    mie_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && tail_ptr == PTR_W'(slot)),
      .test_enable (test_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held_data <= in_data;
      held_mask <= in_mask;
      held_mask_full <= &in_mask;
      held_write <= in_write;
      held_line <= in_line;
      held_addr <= in_addr;
      held_key <= in_slot;
      held_meta <= meta_now;
      held_pairs <= pairs_now;
    end

    assign slot_data[slot] = held_data;
    assign slot_mask[slot] = held_mask;
    assign slot_mask_full[slot] = held_mask_full;
    assign slot_write[slot] = held_write;
    assign slot_line[slot] = held_line;
    assign slot_addr[slot] = held_addr;
    assign slot_key[slot] = held_key;
    assign slot_meta[slot] = held_meta;
    assign slot_pairs[slot] = held_pairs;
  end

  // count refused transfers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_meta_refused <= 1'b0;
    end else begin
      stat_meta_refused <= in_valid && meta_now;
    end
  end

  // register ready from the space left
  // Two slots are kept free before a sector 0 is taken, so that sector 1 of a
  // line command finds room, unless that sector 0 came right after another
  // sector 0. While a key load is offered nothing else
  // is taken, so that every request accepted before the load is in the
  // tracker, under the old keys, when the load waits for the slot to drain.
  logic [COUNT_W:0] count_next;
  logic [COUNT_W:0] held_next;

  assign count_next = {1'b0, count} + (COUNT_W + 1)'(in_valid) - (COUNT_W + 1)'(pop_count);
  assign held_next = count_next + (COUNT_W + 1)'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_req_ready <= 1'b0;
      expect_second <= 1'b0;
    end else begin
      if (accept) begin
        expect_second <= fe_req_line && !fe_req_addr[0];
      end
      if ((accept && fe_req_line && !fe_req_addr[0]) || (expect_second && !accept)) begin
        fe_req_ready <= accept_enable && held_next <= (COUNT_W + 1)'(DEPTH - 1);
      end else begin
        fe_req_ready <= accept_enable && !load_offered && held_next <= (COUNT_W + 1)'(DEPTH - 2);
      end
    end
  end

  // pair the sectors of a line command
  logic             first_is_sector0;
  logic             pair_match;
  logic             form_ready;
  logic             form_pair;

  assign first_is_sector0 = slot_line[form_ptr] && !slot_addr[form_ptr][0];
  assign pair_match = slot_pairs[second_ptr];

  always_comb begin
    form_ready = 1'b0;
    form_pair = 1'b0;
    if (unformed != '0) begin
      if (!first_is_sector0) begin
        form_ready = 1'b1;
      end else if (unformed >= COUNT_W'(2)) begin
        form_ready = 1'b1;
        form_pair = pair_match;
      end
    end
  end

  assign form = form_ready && (!cmd_valid || cmd_take);
  assign busy = in_valid || unformed != '0 || cmd_valid;
  assign form_count = form_pair ? 2'd2 : 2'd1;

  // load the compare stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (form) begin
      cmd_valid <= 1'b1;
    end else if (cmd_take) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (form) begin
      cmd_write <= slot_write[form_data_ptr];
      cmd_line <= slot_addr[form_data_ptr][ADDR_W-1:1];
      cmd_slot <= slot_key[form_data_ptr];
      cmd_meta <= slot_meta[form_data_ptr];
      if (form_pair) begin
        cmd_sectors <= 2'b11;
        cmd_full <= slot_write[form_data_ptr] && slot_mask_full[form_data_ptr] && slot_mask_full[second_data_ptr];
        cmd_mask[0] <= slot_mask[form_data_ptr];
        cmd_mask[1] <= slot_mask[second_data_ptr];
      end else begin
        cmd_sectors <= slot_addr[form_data_ptr][0] ? 2'b10 : 2'b01;
        cmd_full <= 1'b0;
        cmd_mask[0] <= slot_addr[form_data_ptr][0] ? '0 : slot_mask[form_data_ptr];
        cmd_mask[1] <= slot_addr[form_data_ptr][0] ? slot_mask[form_data_ptr] : '0;
      end
    end
  end

  // keep the pointers
  // The head pointer has a copy for each reader of the wide slot data, and the
  // forming pointers have copies for the command's fields, so that the
  // pointers' own decode stays light.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= '0;
      hash_ptr <= '0;
      stage_ptr <= '0;
      queue_ptr <= '0;
      form_ptr <= '0;
      second_ptr <= advance('0, 2'd1);
      form_data_ptr <= '0;
      second_data_ptr <= advance('0, 2'd1);
      tail_ptr <= '0;
      count <= '0;
      unformed <= '0;
    end else begin
      if (in_valid) begin
        tail_ptr <= advance(tail_ptr, 2'd1);
      end
      head_ptr <= advance(head_ptr, pop_count);
      hash_ptr <= advance(hash_ptr, pop_count);
      stage_ptr <= advance(stage_ptr, pop_count);
      queue_ptr <= advance(queue_ptr, pop_count);
      if (form) begin
        form_ptr <= advance(form_ptr, form_count);
        second_ptr <= advance(second_ptr, form_count);
        form_data_ptr <= advance(form_data_ptr, form_count);
        second_data_ptr <= advance(second_data_ptr, form_count);
      end
      count <= COUNT_W'(count_next);
      unformed <= unformed + COUNT_W'(in_valid) - (form ? COUNT_W'(form_count) : '0);
    end
  end

  // data records in command order
  logic [RECORDS-1:0][1:0]         record_kinds;
  logic [RECORDS-1:0][ENTRY_W-1:0] record_entries;
  logic [RECORDS-1:0][SLOT_W-1:0]  record_slots;
  logic [RECORDS-1:0][1:0]         record_sector_sets;
  logic [1:0]                      record_head;
  logic [1:0]                      record_tail;
  logic [2:0]                      record_count;
  logic                            record_pop;
  logic                            record_pop_both;
  logic [1:0]                      hash_selected;
  logic                            step;
  logic [1:0]                      ahead;

  assign record_space = record_count < 3'(RECORDS);

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_kinds[record_tail] <= record_kind;
      record_entries[record_tail] <= record_entry;
      record_slots[record_tail] <= record_slot;
      record_sector_sets[record_tail] <= record_sectors;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
    end else begin
      if (record_push) begin
        record_tail <= record_tail + 1'b1;
      end
      if (record_pop) begin
        record_head <= record_head + (record_pop_both ? 2'd2 : 2'd1);
      end
      record_count <= record_count + 3'(record_push) - 3'(record_pop) - 3'(record_pop_both);
    end
  end

  // offer full-line writes to the hash ahead of their turn
  // A record that only drops its transfers leaves with the write ahead of it,
  // or at once at the head, so the write behind it can be offered already.
  logic [1:0] offer_at;
  logic       skip_between;
  logic [1:0] after_head;
  logic       skip_behind;

  assign offer_at = record_head + hash_selected;
  assign skip_between = record_count > 3'(hash_selected) && record_kinds[offer_at] == RECORD_SKIP;
  assign ahead = offer_at + 2'(skip_between);
  assign after_head = record_head + 1'b1;
  assign skip_behind = record_count >= 3'd2 && record_kinds[after_head] == RECORD_SKIP;
  assign hash_avail = record_count > 3'(hash_selected) + 3'(skip_between)
                   && hash_selected < 2'd2
                   && record_kinds[ahead] == RECORD_HASH
                   && queue_free >= 6'(2 * (32'(hash_selected) + 1));
  assign hash_slot = record_slots[ahead];
  assign hash_entry = record_entries[ahead];
  assign hash_data = slot_data[hash_ptr];

  // work through the head record
  logic [1:0] head_kind;
  logic [1:0] head_sectors;
  logic       head_present;
  logic       head_sector;

  assign head_kind = record_kinds[record_head];
  assign head_sectors = record_sector_sets[record_head];
  assign head_present = record_count != '0;
  assign head_sector = head_sectors == 2'b11 ? step : head_sectors[1];

  always_comb begin
    pop = 1'b0;
    pop_count = 2'd0;
    record_pop = 1'b0;
    record_pop_both = 1'b0;
    stage_valid = 1'b0;
    queue_push = 1'b0;
    stage_done = 1'b0;
    if (head_present) begin
      case (head_kind)
        RECORD_HASH: begin
          if (hash_take) begin
            pop = 1'b1;
            pop_count = 2'd1;
            queue_push = 1'b1;
            record_pop = step;
            if (step && skip_behind) begin
              record_pop_both = 1'b1;
              pop_count = record_sector_sets[after_head] == 2'b11 ? 2'd3 : 2'd2;
            end
          end
        end
        RECORD_STAGE: begin
          stage_valid = 1'b1;
          if (stage_ready) begin
            pop = 1'b1;
            pop_count = 2'd1;
            record_pop = head_sectors != 2'b11 || step;
            stage_done = record_pop;
          end
        end
        default: begin
          pop = 1'b1;
          pop_count = head_sectors == 2'b11 ? 2'd2 : 2'd1;
          record_pop = 1'b1;
        end
      endcase
    end
  end

  assign stage_row = {record_entries[record_head], head_sector};
  assign stage_data = slot_data[stage_ptr];
  assign stage_done_entry = record_entries[record_head];
  assign queue_data = slot_data[queue_ptr];
  assign queue_entry = record_entries[record_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 1'b0;
      hash_selected <= '0;
    end else begin
      if (record_pop) begin
        step <= 1'b0;
      end else if (pop) begin
        step <= 1'b1;
      end
      hash_selected <= hash_selected + 2'(hash_select) - 2'(head_kind == RECORD_HASH && record_pop);
    end
  end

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

  // check the record flow
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(hash_take && !(head_present && head_kind == RECORD_HASH && hash_selected != '0)))
        else $error("mie_pc_ingress: hash took a sector that was not offered");
      assert (!(record_push && record_count == 3'(RECORDS)))
        else $error("mie_pc_ingress: record queue overflow");
      assert (hash_ptr == head_ptr && stage_ptr == head_ptr && queue_ptr == head_ptr)
        else $error("mie_pc_ingress: head pointer copies differ");
      assert (second_ptr == advance(form_ptr, 2'd1) && form_data_ptr == form_ptr && second_data_ptr == second_ptr)
        else $error("mie_pc_ingress: forming pointer copies differ");
    end
  end

endmodule
