// DRAM returns, read check and front-end returns

module mie_pc_return
  import mie_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_en,

  // DRAM read returns
  input  logic                                dram_rsp_valid,
  output logic                                dram_rsp_ready,
  input  logic [SECTOR_W-1:0]                 dram_rsp_rdata,
  input  logic [SBAND_W-1:0]                  dram_rsp_sband,

  // owners of the reads, in request order
  input  logic                                owner_push,
  input  logic [2:0]                          owner_kind,
  input  logic [ENTRY_W-1:0]                  owner_entry,
  input  logic                                owner_sector,
  input  logic [SLOT_W-1:0]                   owner_slot,
  output logic                                owner_space,

  // returns that go straight to their owner
  output logic                                fill_valid,
  output logic [63:0]                         fill_data,
  output logic                                meta_rsp_valid,
  output logic [CTR_CODE_W-1:0]               meta_rsp_data,
  output logic                                agent_fill_valid,
  output logic                                agent_fill_sector,
  output logic [SECTOR_W-1:0]                 agent_fill_data,
  output logic [SBAND_W-1:0]                  agent_fill_sband,

  // returned lines to the hash
  output logic                                stream_avail,
  output logic [SLOT_W-1:0]                   stream_slot,
  output logic [10:0]                         stream_tag,
  input  logic                                stream_select,
  input  logic                                stream_take,
  output logic [SECTOR_W-1:0]                 stream_data,
  output logic                                stream_data_valid,

  // merged lines to the hash
  output logic                                merge_avail,
  output logic [SLOT_W-1:0]                   merge_slot,
  output logic [10:0]                         merge_tag,
  input  logic                                merge_select,
  input  logic                                merge_take,
  output logic [SECTOR_W-1:0]                 merge_data,
  output logic                                merge_done,
  output logic [ENTRY_W-1:0]                  merge_entry,

  // hashes of returned lines
  input  logic                                result_next_valid,
  input  logic [10:0]                         result_next_tag,
  input  logic                                result_valid,
  input  logic [10:0]                         result_tag,
  input  logic [MAC_W-1:0]                    result_value,
  output logic                                check_valid,
  output logic [ENTRY_W-1:0]                  check_entry,
  output logic                                check_poison,

  // returns in acceptance order
  input  logic                                response_valid,
  input  logic [ENTRY_W-1:0]                  response_entry,
  input  logic                                response_nodram,
  input  logic [1:0]                          response_sectors,
  output logic                                response_done,
  output logic                                fe_rsp_valid,
  input  logic                                fe_rsp_ready,
  output logic [SECTOR_W-1:0]                 fe_rsp_rdata,
  output logic                                fe_rsp_poison,

  // staging rows
  input  logic                                egress_stage_read,
  input  logic [5:0]                          egress_stage_row,
  output logic [SECTOR_W-1:0]                 stage_rdata,
  input  logic                                ingress_stage_valid,
  input  logic [5:0]                          ingress_stage_row,
  input  logic [SECTOR_W-1:0]                 ingress_stage_data,
  output logic                                ingress_stage_ready,

  // entry contents
  input  logic [ENTRIES-1:0][SLOT_W-1:0]      entry_slot,
  input  logic [ENTRIES-1:0]                  entry_loaded,
  input  logic [ENTRIES-1:0][MAC_W-1:0]       entry_mac,
  input  logic [ENTRIES-1:0]                  entry_have_pad,
  input  logic [ENTRIES-1:0][1:0][MASK_W-1:0] entry_mask,
  input  logic [ENTRIES-1:0]                  entry_staged
);

  // sizes follow the sector rate of the hash lanes
  localparam int RETURN_DEPTH = 6;
  localparam int OWNER_DEPTH = 64;
  localparam int LINES = HASH_LANES > 2 ? 8 : 4;
  localparam int OWNER_COUNT_W = $clog2(OWNER_DEPTH + 1);
  localparam int OWNER_W = 3 + ENTRY_W + 1 + SLOT_W;
  localparam int LINE_PTR_W = $clog2(LINES);

  // owner kinds
  localparam logic [2:0] OWNER_READ = 3'd0;
  localparam logic [2:0] OWNER_RMW = 3'd1;
  localparam logic [2:0] OWNER_AGENT = 3'd2;
  localparam logic [2:0] OWNER_DELTA = 3'd3;
  localparam logic [2:0] OWNER_META = 3'd4;

  // hash kinds
  localparam logic [2:0] HASH_READ = 3'd1;
  localparam logic [2:0] HASH_RMW = 3'd2;
  localparam logic [2:0] HASH_MERGED = 3'd3;

  // returns at the pins
  logic                         data_push;
  logic                         data_pop;
  logic [SECTOR_W+SBAND_W-1:0]  data_head;
  logic [$clog2(RETURN_DEPTH+1)-1:0] data_count;
  logic [SECTOR_W-1:0]          head_rdata;
  logic [SBAND_W-1:0]           head_sband;

  // register each return at the pins, before any logic
  logic                         in_valid;
  logic [SECTOR_W+SBAND_W-1:0]  in_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dram_rsp_valid && dram_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_return <= {dram_rsp_rdata, dram_rsp_sband};
  end

  assign data_push = in_valid;

  mie_pc_fifo #(.WIDTH(SECTOR_W + SBAND_W), .DEPTH(RETURN_DEPTH), .GATED(1'b1)) u_data (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .push        (data_push),
    .push_data   (in_return),
    .pop         (data_pop),
    .head        (data_head),
    .peek_offset ('0),
    .peek        (),
    .count       (data_count),
    .empty       (),
    .full        ()
  );

  assign {head_rdata, head_sband} = data_head;

  // register ready from the space left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dram_rsp_ready <= 1'b0;
    end else begin
      dram_rsp_ready <= 32'(data_count) + 32'(data_push) - 32'(data_pop) + 32'(dram_rsp_valid && dram_rsp_ready)
                        <= RETURN_DEPTH - 1;
    end
  end

  // owners of the outstanding reads
  logic [OWNER_W-1:0] owner_head;
  logic [OWNER_W-1:0] owner_peek;
  logic [$clog2(OWNER_DEPTH)-1:0] owner_peek_offset;
  logic [OWNER_COUNT_W-1:0] owner_count;
  logic [2:0]         head_kind;
  logic [ENTRY_W-1:0] head_entry;
  logic               head_sector;
  logic [SLOT_W-1:0]  head_slot;
  logic [2:0]         peek_kind;
  logic [ENTRY_W-1:0] peek_entry;
  logic               peek_sector;
  logic [SLOT_W-1:0]  peek_slot;

  // record owners a cycle after their request, which is still well before
  // its return can arrive through the output and input registers
  logic               owner_push_q;
  logic [OWNER_W-1:0] owner_record_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_push_q <= 1'b0;
    end else begin
      owner_push_q <= owner_push;
    end
  end

  always_ff @(posedge clk) begin
    owner_record_q <= {owner_kind, owner_entry, owner_sector, owner_slot};
  end

  mie_pc_fifo #(.WIDTH(OWNER_W), .DEPTH(OWNER_DEPTH), .HEAD_REGISTER(1'b1)) u_owner (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .push        (owner_push_q),
    .push_data   (owner_record_q),
    .pop         (data_pop),
    .head        (owner_head),
    .peek_offset (owner_peek_offset),
    .peek        (owner_peek),
    .count       (owner_count),
    .empty       (),
    .full        ()
  );

  // register the space from the last cycle's count, one record tighter than
  // the four that a line read and the records in flight need
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_space <= 1'b1;
    end else begin
      owner_space <= owner_count <= OWNER_COUNT_W'(OWNER_DEPTH - 5);
    end
  end
  assign {head_kind, head_entry, head_sector, head_slot} = owner_head;
  assign {peek_kind, peek_entry, peek_sector, peek_slot} = owner_peek;

  // hand metadata and agent returns straight to their owners
  logic head_present;
  logic head_stream;
  logic [2:0] selected;

  assign head_present = data_count != '0;
  assign head_stream = head_kind == OWNER_READ || head_kind == OWNER_RMW;

  assign fill_valid = head_present && head_kind == OWNER_DELTA;
  assign fill_data = head_rdata[63:0];
  assign agent_fill_valid = head_present && head_kind == OWNER_AGENT;
  assign agent_fill_sector = head_sector;
  assign agent_fill_data = head_rdata;
  assign agent_fill_sband = head_sband;
  assign data_pop = (head_present && !head_stream) || stream_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_rsp_valid <= 1'b0;
    end else begin
      meta_rsp_valid <= head_present && head_kind == OWNER_META;
    end
  end

  always_ff @(posedge clk) begin
    meta_rsp_data <= head_rdata[CTR_CODE_W-1:0];
  end

  // return buffer
  // The head pointer has two copies that select only the wide sector data, for
  // the returns and for the merge, so that its control decode stays light.
  logic                                 check_now;
  logic [LINE_PTR_W-1:0]                check_line;
  logic [LINES-1:0][ENTRY_W-1:0]        line_entry;
  logic [LINES-1:0]                     line_rmw;
  logic [LINES-1:0][1:0][SECTOR_W-1:0]  line_data;
  logic [LINES-1:0][1:0][SBAND_W-1:0]   line_sband;
  logic [LINES-1:0]                     line_filled;
  logic [LINES-1:0]                     line_checked;
  logic [LINES-1:0]                     line_poison;
  logic [LINE_PTR_W-1:0]                line_head;
  logic [LINE_PTR_W-1:0]                line_head_return;
  logic [LINE_PTR_W-1:0]                line_head_merge;
  logic [LINE_PTR_W-1:0]                line_fill;
  logic [LINE_PTR_W-1:0]                line_tail;
  logic [3:0]                           line_count;
  logic                                 line_pop;

  // offer the next returned line once its sector 0 is here
  // The owner behind the selected lines is looked up a cycle ahead, and the
  // offer holds while no line is selected and no other return leaves.
  logic               offer_fresh;
  logic               offer_exists;
  logic [2:0]         offer_kind;
  logic [ENTRY_W-1:0] offer_entry;
  logic               offer_sector;
  logic [SLOT_W-1:0]  offer_slot;

  assign owner_peek_offset = $clog2(OWNER_DEPTH)'(selected);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_fresh <= 1'b0;
    end else begin
      offer_fresh <= !stream_select && !(head_present && !head_stream);
    end
  end

  always_ff @(posedge clk) begin
    offer_exists <= 32'(owner_count) > 32'(selected);
    offer_kind <= peek_kind;
    offer_entry <= peek_entry;
    offer_sector <= peek_sector;
    offer_slot <= peek_slot;
  end

  assign stream_avail = offer_fresh
                     && offer_exists
                     && (offer_kind == OWNER_READ || offer_kind == OWNER_RMW)
                     && !offer_sector
                     && 32'(data_count) > 32'(selected)
                     && selected <= 3'd2
                     && entry_have_pad[offer_entry]
                     && line_count < 4'(LINES);
  assign stream_slot = offer_slot;
  assign stream_tag = {offer_kind == OWNER_RMW ? HASH_RMW : HASH_READ, offer_entry, 3'(line_tail)};
  assign stream_data = head_rdata;
  assign stream_data_valid = head_present && selected != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= '0;
    end else begin
      selected <= selected + (stream_select ? 3'd2 : 3'd0) - 3'(stream_take);
    end
  end

  // fill the buffer from the stream
  always_ff @(posedge clk) begin
    if (stream_select) begin
      line_entry[line_tail] <= offer_entry;
      line_rmw[line_tail] <= offer_kind == OWNER_RMW;
    end
  end

  // clock each buffer sector only when it is filled
  for (genvar line = 0; line < LINES; line++) begin : g_line
    for (genvar sector = 0; sector < 2; sector++) begin : g_sector
      logic                sector_clk;
      logic [SECTOR_W-1:0] held_data;
      logic [SBAND_W-1:0]  held_sband;

      mie_clock_gate u_gate (
        .clk         (clk),
        .enable      (stream_take && line_fill == LINE_PTR_W'(line) && head_sector == 1'(sector)),
        .test_enable (test_en),
        .gated_clk   (sector_clk)
      );

      always_ff @(posedge sector_clk) begin
        held_data <= head_rdata;
        held_sband <= head_sband;
      end

      assign line_data[line][sector] = held_data;
      assign line_sband[line][sector] = held_sband;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_head <= '0;
      line_head_return <= '0;
      line_head_merge <= '0;
      line_fill <= '0;
      line_tail <= '0;
      line_count <= '0;
      line_filled <= '0;
      line_checked <= '0;
    end else begin
      if (stream_select) begin
        line_tail <= line_tail + 1'b1;
        line_filled[line_tail] <= 1'b0;
        line_checked[line_tail] <= 1'b0;
      end
      if (stream_take && head_sector) begin
        line_filled[line_fill] <= 1'b1;
        line_fill <= line_fill + 1'b1;
      end
      if (line_pop) begin
        line_head <= line_head + 1'b1;
        line_head_return <= line_head_return + 1'b1;
        line_head_merge <= line_head_merge + 1'b1;
      end
      if (check_now) begin
        line_checked[check_line] <= 1'b1;
      end
      line_count <= line_count + 4'(stream_select) - 4'(line_pop);
    end
  end

  // check a returned line against its entry
  // The stored fields and the entry's pad are looked up in the cycle before
  // the hash result is registered, from the hash's own output tag. The line's
  // side-band, the entry's slot and its pad do not change while its hash
  // runs, so only the compare with the hash is left for the result's cycle.
  logic [ENTRY_W-1:0]    check_owner;
  logic                  check_rmw;
  logic [ENTRY_W-1:0]    next_owner;
  logic [LINE_PTR_W-1:0] next_line;
  logic [MAC_W-1:0]      next_stored_mac;
  logic [7:0]            next_stored_slot;
  logic                  slot_wrong;
  logic [MAC_W-1:0]      expected_hash;
  logic                  poison;

  assign next_owner = result_next_tag[7:3];
  assign next_line = LINE_PTR_W'(result_next_tag[2:0]);
  assign next_stored_mac = {line_sband[next_line][1][23:0], line_sband[next_line][0]};
  assign next_stored_slot = line_sband[next_line][1][31:24];

  always_ff @(posedge clk) begin
    if (result_next_valid) begin
      slot_wrong <= !entry_loaded[next_owner]
                 || next_stored_slot >= 8'(SLOTS)
                 || next_stored_slot[SLOT_W-1:0] != entry_slot[next_owner];
      expected_hash <= entry_mac[next_owner] ^ next_stored_mac;
    end
  end

  assign check_now = result_valid && (result_tag[10:8] == HASH_READ || result_tag[10:8] == HASH_RMW);
  assign check_owner = result_tag[7:3];
  assign check_line = LINE_PTR_W'(result_tag[2:0]);
  assign check_rmw = result_tag[10:8] == HASH_RMW;
  assign poison = slot_wrong || result_value != expected_hash;

  always_ff @(posedge clk) begin
    if (check_now) begin
      line_poison[check_line] <= poison;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= check_now && check_rmw;
    end
  end

  always_ff @(posedge clk) begin
    check_entry <= check_owner;
    check_poison <= poison;
  end

  // spill checked line reads into their entries' staging rows
  // A line read whose return the front end does not take would otherwise hold
  // the return buffer, and with it every later DRAM return, including the
  // counter fills of the top's bank and the rebase agent's reads. A read entry
  // has no staged data, so its two staging rows are free to hold the line.
  // Lines spill from the buffer's head in acceptance order, so while any are
  // spilled the oldest DRAM return owed to the front end is the oldest of them.
  typedef enum logic [1:0] {
    SPILL_IDLE,
    SPILL_SECTOR0,
    SPILL_SECTOR1
  } spill_state_t;

  spill_state_t        spill_state;
  logic [5:0]          spill_count;
  logic [ENTRIES-1:0]  spill_poison;
  logic                spill_start;
  logic                spill_port;
  logic                spill_done;
  logic                spill_read;
  logic                spill_read_q;
  logic                spill_read_poison;
  logic                merge_port;

  // send returns in acceptance order
  logic       response_step;
  logic       response_sector;
  logic       response_ready;
  logic       response_load;
  logic       response_last;
  logic       head_line_ready;

  assign response_sector = response_sectors == 2'b11 ? response_step : response_sectors[1];
  assign head_line_ready = line_count != '0 && line_filled[line_head] && line_checked[line_head] && !line_rmw[line_head];
  assign response_ready = response_valid && (response_nodram || spill_read_q
                                             || (head_line_ready && spill_count == '0 && spill_state == SPILL_IDLE));
  assign response_last = response_sectors != 2'b11 || response_step;
  assign response_done = response_load && response_last;

  // return through an output register and a skid register behind it
  // A return is formed only while the skid register is empty, so the ready
  // port steers data alone and never reaches the tracker.
  logic                skid_valid;
  logic                skid_poison;
  logic [SECTOR_W-1:0] skid_rdata;
  logic                main_free;
  logic                new_poison;
  logic [SECTOR_W-1:0] new_rdata;

  assign response_load = response_ready && !skid_valid;
  assign main_free = !fe_rsp_valid || fe_rsp_ready;
  assign new_poison = response_nodram || (spill_read_q ? spill_read_poison : line_poison[line_head]);
  assign new_rdata = new_poison ? '0 : spill_read_q ? stage_rdata : line_data[line_head_return][response_sector];

  // spill the head line only while the output and its skid register are full
  assign spill_start = spill_state == SPILL_IDLE && head_line_ready && line_count == 4'(LINES) && skid_valid;

  // read a spilled sector back a cycle before it is returned
  // Nothing else can load the output in the read's cycle, so the skid
  // register is still empty when the data arrive.
  assign spill_read = response_valid && !response_nodram && spill_count != '0 && !spill_read_q && !skid_valid
                   && !egress_stage_read && !merge_port;
  assign spill_port = spill_state != SPILL_IDLE && !egress_stage_read && !merge_port && !spill_read;
  assign spill_done = spill_port && spill_state == SPILL_SECTOR1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_state <= SPILL_IDLE;
      spill_count <= '0;
      spill_read_q <= 1'b0;
    end else begin
      spill_read_q <= spill_read;
      case (spill_state)
        SPILL_IDLE: begin
          if (spill_start) begin
            spill_state <= SPILL_SECTOR0;
          end
        end
        SPILL_SECTOR0: begin
          if (spill_port) begin
            spill_state <= SPILL_SECTOR1;
          end
        end
        default: begin
          if (spill_port) begin
            spill_state <= SPILL_IDLE;
          end
        end
      endcase
      spill_count <= spill_count + 6'(spill_done) - 6'(spill_read_q && response_last);
    end
  end

  always_ff @(posedge clk) begin
    if (spill_done) begin
      spill_poison[line_entry[line_head]] <= line_poison[line_head];
    end
    if (spill_read) begin
      spill_read_poison <= spill_poison[response_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
      response_step <= 1'b0;
    end else begin
      if (response_load) begin
        response_step <= !response_last;
      end
      if (main_free) begin
        fe_rsp_valid <= skid_valid || response_load;
        skid_valid <= 1'b0;
      end else if (response_load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // clock the output register through a gate enabled by the ready port, so
  // that the port drives one pin rather than the whole register's enables
  logic rsp_clk;

  mie_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (main_free),
    .test_enable (test_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    fe_rsp_poison <= skid_valid ? skid_poison : new_poison;
    fe_rsp_rdata <= skid_valid ? skid_rdata : new_rdata;
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      skid_poison <= new_poison;
      skid_rdata <= new_rdata;
    end
  end

  // merge staged bytes into the old line
  typedef enum logic [3:0] {
    MERGE_IDLE,
    MERGE_READ0,
    MERGE_CAPTURE0,
    MERGE_READ1,
    MERGE_CAPTURE1,
    MERGE_WRITE0,
    MERGE_WRITE1,
    MERGE_OFFER,
    MERGE_FEED
  } merge_state_t;

  merge_state_t            merge_state;
  logic [ENTRY_W-1:0]      merge_owner;
  logic [1:0][MASK_W-1:0]  merge_mask;
  logic [1:0][SECTOR_W-1:0] merged;
  logic                    merge_sector;
  logic                    merge_start;

  function automatic logic [SECTOR_W-1:0] merge_bytes(input logic [SECTOR_W-1:0] new_data,
                                                      input logic [SECTOR_W-1:0] old_data,
                                                      input logic [MASK_W-1:0] mask);
    logic [SECTOR_W-1:0] result;
    for (int k = 0; k < MASK_W; k++) begin
      result[8*k +: 8] = mask[k] ? new_data[8*k +: 8] : old_data[8*k +: 8];
    end
    return result;
  endfunction

  assign merge_start = merge_state == MERGE_IDLE && line_count != '0 && line_filled[line_head]
                    && line_checked[line_head] && line_rmw[line_head] && entry_staged[line_entry[line_head]];
  assign merge_port = !egress_stage_read
                   && (merge_state == MERGE_READ0 || merge_state == MERGE_READ1
                    || merge_state == MERGE_WRITE0 || merge_state == MERGE_WRITE1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_state <= MERGE_IDLE;
      merge_sector <= 1'b0;
    end else begin
      case (merge_state)
        MERGE_IDLE: begin
          if (merge_start) begin
            merge_state <= MERGE_READ0;
          end
        end
        MERGE_READ0: begin
          if (merge_port) begin
            merge_state <= MERGE_CAPTURE0;
          end
        end
        MERGE_CAPTURE0: begin
          merge_state <= MERGE_READ1;
        end
        MERGE_READ1: begin
          if (merge_port) begin
            merge_state <= MERGE_CAPTURE1;
          end
        end
        MERGE_CAPTURE1: begin
          merge_state <= MERGE_WRITE0;
        end
        MERGE_WRITE0: begin
          if (merge_port) begin
            merge_state <= MERGE_WRITE1;
          end
        end
        MERGE_WRITE1: begin
          if (merge_port) begin
            merge_state <= MERGE_OFFER;
          end
        end
        MERGE_OFFER: begin
          if (merge_select) begin
            merge_state <= MERGE_FEED;
            merge_sector <= 1'b0;
          end
        end
        MERGE_FEED: begin
          if (merge_take) begin
            merge_sector <= 1'b1;
            if (merge_sector) begin
              merge_state <= MERGE_IDLE;
            end
          end
        end
        default: begin
          merge_state <= MERGE_IDLE;
        end
      endcase
    end
  end

  // The mask is taken in every idle cycle, without the start decision, because
  // it is read only once the merge has left the idle state.
  always_ff @(posedge clk) begin
    if (merge_start) begin
      merge_owner <= line_entry[line_head_merge];
    end
    if (merge_state == MERGE_IDLE) begin
      merge_mask <= entry_mask[line_entry[line_head_merge]];
    end
    if (merge_state == MERGE_CAPTURE0) begin
      merged[0] <= merge_bytes(stage_rdata, line_data[line_head_merge][0], merge_mask[0]);
    end
    if (merge_state == MERGE_CAPTURE1) begin
      merged[1] <= merge_bytes(stage_rdata, line_data[line_head_merge][1], merge_mask[1]);
    end
  end

  assign merge_avail = merge_state == MERGE_OFFER;
  assign merge_slot = entry_slot[merge_owner];
  assign merge_tag = {HASH_MERGED, merge_owner, 3'b0};
  assign merge_data = merged[merge_sector];
  assign merge_done = merge_state == MERGE_FEED && merge_take && merge_sector;
  assign merge_entry = merge_owner;
  assign line_pop = merge_done || spill_done || (response_load && response_last && !response_nodram && !spill_read_q);

  // share the staging macro: the egress first, then the merge, then the ingress
  logic       stage_ce;
  logic       stage_we;
  logic [5:0] stage_addr;
  logic [SECTOR_W-1:0] stage_wdata;

  assign ingress_stage_ready = !egress_stage_read && !merge_port && !spill_read && !spill_port;

  // The ingress never writes while a spill runs, so the spill's data is chosen by its state alone
  // and stays off the path of the grants.
  always_comb begin
    stage_ce = 1'b0;
    stage_we = 1'b0;
    stage_addr = ingress_stage_row;
    stage_wdata = spill_state == SPILL_IDLE ? ingress_stage_data
                : line_data[line_head_return][spill_state == SPILL_SECTOR1];
    if (egress_stage_read) begin
      stage_ce = 1'b1;
      stage_addr = egress_stage_row;
    end else if (merge_port) begin
      stage_ce = 1'b1;
      stage_we = merge_state == MERGE_WRITE0 || merge_state == MERGE_WRITE1;
      stage_addr = {merge_owner, merge_state == MERGE_READ1 || merge_state == MERGE_WRITE1};
      stage_wdata = merge_state == MERGE_WRITE1 ? merged[1] : merged[0];
    end else if (spill_read) begin
      stage_ce = 1'b1;
      stage_addr = {response_entry, response_sector};
    end else if (spill_port) begin
      stage_ce = 1'b1;
      stage_we = 1'b1;
      stage_addr = {line_entry[line_head], spill_state == SPILL_SECTOR1};
    end else if (ingress_stage_valid) begin
      stage_ce = 1'b1;
      stage_we = 1'b1;
    end
  end

  mie_sram_64x256 u_staging (
    .clk   (clk),
    .ce    (stage_ce),
    .we    (stage_we),
    .addr  (stage_addr),
    .wdata (stage_wdata),
    .rdata (stage_rdata)
  );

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

  // check the buffer's own rules
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (line_head_return == line_head && line_head_merge == line_head)
        else $error("mie_pc_return: head pointer copies differ");
      assert (!(response_load && !response_nodram && !spill_read_q && line_entry[line_head] != response_entry))
        else $error("mie_pc_return: returned line belongs to another entry");
      assert (!(spill_read_q && (!response_load || skid_valid)))
        else $error("mie_pc_return: spilled sector read back but not returned");
      assert (!(spill_done && spill_count == 6'(ENTRIES)))
        else $error("mie_pc_return: more lines spilled than entries");
      assert (!(stream_take && !(head_present && head_stream)))
        else $error("mie_pc_return: hash took a sector that is not a line return");
      assert (!(check_now && line_filled[check_line] == 1'b0))
        else $error("mie_pc_return: check of a line not yet filled");
    end
  end

endmodule
