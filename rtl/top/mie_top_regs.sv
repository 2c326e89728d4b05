// Core-side registers and key fan-out

module mie_top_regs
  import mie_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic [3:0]             side_rst_n,

  // access handshake from the fabric side
  input  logic                   xfer_req,
  input  logic                   xfer_write,
  input  logic [3:0]             xfer_index,
  input  logic [31:0]            xfer_wdata,
  output logic                   xfer_ack,
  output logic                   xfer_error,
  output logic [31:0]            xfer_rdata,
  output logic                   core_alive,

  // staged key words, held by the fabric side during a load
  input  logic [SLOT_W-1:0]      stage_slot,
  input  logic [HPOW_W-1:0]      stage_hpow,
  input  logic [CKEY_W-1:0]      stage_cipher,

  // key fan-out
  output logic [3:0]             key_valid,
  input  logic [3:0]             key_ready,
  output logic [3:0][SLOT_W-1:0] key_slot,
  output logic [3:0][HPOW_W-1:0] key_hpow,
  output logic [3:0][CKEY_W-1:0] key_cipher,

  // configuration, one copy a partition
  output logic [3:0]             cfg_enable,
  output logic [3:0][PAGE_W-1:0] cfg_meta_base,
  output logic [3:0]             cfg_init_start,

  // status
  input  logic [3:0]             stat_ready,
  input  logic [3:0]             stat_init_done,
  input  logic [3:0]             stat_meta_refused,
  input  logic [3:0]             stat_poison_stored,
  input  logic                   walk_done,
  input  logic                   refused_pulse,
  input  logic [PAGE_W-1:0]      refused_page,
  input  logic                   completed_pulse
);

  // core register word indices
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_META_BASE = 4'd3;
  localparam logic [3:0] REG_REFUSED_PAGE = 4'd4;
  localparam logic [3:0] REG_META_REFUSED = 4'd5;
  localparam logic [3:0] REG_POISON_STORED = 4'd6;
  localparam logic [3:0] REG_REBASES = 4'd7;
  localparam logic [3:0] REG_KEY_LOAD = 4'd9;

  // synchronize the request
  logic req_sync;

  mie_sync2 u_req_sync (
    .clk (clk_core),
    .d   (xfer_req),
    .q   (req_sync)
  );

  // register the partitions' status, first beside each partition's pins
  // The status passes three registers, because partition 3 stands about a
  // millimetre from the core registers.
  logic [3:0] ready_pin;
  logic [3:0] init_done_pin;
  logic [3:0] meta_refused_pin;
  logic [3:0] poison_stored_pin;
  logic [3:0] ready_mid;
  logic [3:0] init_done_mid;
  logic [3:0] meta_refused_mid;
  logic [3:0] poison_stored_mid;
  logic [3:0] ready_q;
  logic [3:0] init_done_q;
  logic [3:0] meta_refused_q;
  logic [3:0] poison_stored_q;

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (!side_rst_n[k]) begin
        ready_pin[k] <= 1'b0;
        init_done_pin[k] <= 1'b0;
        meta_refused_pin[k] <= 1'b0;
        poison_stored_pin[k] <= 1'b0;
      end else begin
        ready_pin[k] <= stat_ready[k];
        init_done_pin[k] <= stat_init_done[k];
        meta_refused_pin[k] <= stat_meta_refused[k];
        poison_stored_pin[k] <= stat_poison_stored[k];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready_mid <= '0;
      init_done_mid <= '0;
      meta_refused_mid <= '0;
      poison_stored_mid <= '0;
      ready_q <= '0;
      init_done_q <= '0;
      meta_refused_q <= '0;
      poison_stored_q <= '0;
    end else begin
      ready_mid <= ready_pin;
      init_done_mid <= init_done_pin;
      meta_refused_mid <= meta_refused_pin;
      poison_stored_mid <= poison_stored_pin;
      ready_q <= ready_mid;
      init_done_q <= init_done_mid;
      meta_refused_q <= meta_refused_mid;
      poison_stored_q <= poison_stored_mid;
    end
  end

  // saturating event counters
  // The pulses of the four partitions are summed a cycle ahead of the add,
  // which keeps the 32-bit add and its saturation alone in their cycle.
  logic [2:0]  meta_refused_events;
  logic [2:0]  poison_stored_events;
  logic [31:0] meta_refused_count;
  logic [31:0] poison_stored_count;
  logic [31:0] rebase_count;
  logic [32:0] meta_refused_sum;
  logic [32:0] poison_stored_sum;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      meta_refused_events <= '0;
      poison_stored_events <= '0;
    end else begin
      meta_refused_events <= 3'(meta_refused_q[0]) + 3'(meta_refused_q[1]) + 3'(meta_refused_q[2]) + 3'(meta_refused_q[3]);
      poison_stored_events <= 3'(poison_stored_q[0]) + 3'(poison_stored_q[1]) + 3'(poison_stored_q[2]) + 3'(poison_stored_q[3]);
    end
  end

  assign meta_refused_sum = {1'b0, meta_refused_count} + 33'(meta_refused_events);
  assign poison_stored_sum = {1'b0, poison_stored_count} + 33'(poison_stored_events);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      meta_refused_count <= '0;
      poison_stored_count <= '0;
      rebase_count <= '0;
    end else begin
      meta_refused_count <= meta_refused_sum[32] ? 32'hFFFF_FFFF : meta_refused_sum[31:0];
      poison_stored_count <= poison_stored_sum[32] ? 32'hFFFF_FFFF : poison_stored_sum[31:0];
      if (completed_pulse && rebase_count != 32'hFFFF_FFFF)
        rebase_count <= rebase_count + 32'd1;
    end
  end

  // serve one access per request
  logic        start;
  logic        key_busy;
  logic        key_load;
  logic        load_wait;
  logic        refused_sticky;
  logic [PAGE_W-1:0] refused_page_q;
  logic        armed;
  logic [31:0] read_data;
  logic        ctrl_enable;
  logic [PAGE_W-1:0] meta_base;
  logic        init_pulse;

  // track the key load
  // The staged words land in a register of their own at the end of the
  // start's cycle and reach the last copy three cycles later, when the load is
  // offered. Each partition's valid is seen here a cycle late through a copy
  // between it and this logic, so the load counts as busy from its start until
  // those copies are all low.
  logic        key_start;
  logic        key_start_d;
  logic        key_start_dd;
  logic        key_offer;
  logic        key_offer_d;
  logic [3:0]  key_valid_seen;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      key_start_d <= 1'b0;
      key_start_dd <= 1'b0;
      key_offer <= 1'b0;
      key_offer_d <= 1'b0;
      key_valid_seen <= '0;
    end else begin
      key_start_d <= key_start;
      key_start_dd <= key_start_d;
      key_offer <= key_start_dd;
      key_offer_d <= key_offer;
      key_valid_seen <= key_valid;
    end
  end

  // The rest of the busy flag is registered, because the copies of the
  // partitions' valids stand far from the access logic. It ends a cycle
  // late, which only holds the next access a cycle longer.
  logic        key_busy_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      key_busy_q <= 1'b0;
    else
      key_busy_q <= key_start || key_start_d || key_start_dd || key_offer || key_offer_d || key_valid_seen != 4'h0;
  end

  assign key_busy = key_start || key_busy_q;
  assign key_load = xfer_write && xfer_index == REG_KEY_LOAD;
  assign start = req_sync && !xfer_ack && !load_wait && !(key_load && key_busy);

  always_comb begin
    case (xfer_index)
      REG_CTRL:          read_data = {31'd0, ctrl_enable};
      REG_STATUS:        read_data = {28'd0, refused_sticky, key_busy, &init_done_q, (&ready_q) && walk_done};
      REG_META_BASE:     read_data = {10'd0, meta_base};
      REG_REFUSED_PAGE:  read_data = {10'd0, refused_page_q};
      REG_META_REFUSED:  read_data = meta_refused_count;
      REG_POISON_STORED: read_data = poison_stored_count;
      REG_REBASES:       read_data = rebase_count;
      default:           read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      armed <= 1'b0;
      xfer_ack <= 1'b0;
      xfer_error <= 1'b0;
      core_alive <= 1'b0;
      ctrl_enable <= 1'b0;
      meta_base <= '0;
      init_pulse <= 1'b0;
      key_start <= 1'b0;
      key_valid <= '0;
      load_wait <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      init_pulse <= 1'b0;
      key_start <= 1'b0;
      key_valid <= (key_valid & ~key_ready) | {4{key_offer}};

      // four-phase handshake, core side
      if (!req_sync) begin
        armed <= 1'b1;
        xfer_ack <= 1'b0;
        load_wait <= 1'b0;
      end else if (load_wait) begin
        if (!key_busy) begin
          xfer_ack <= 1'b1;
          load_wait <= 1'b0;
        end
      end else if (start && !armed) begin
        // A request still high after a core reset was issued before or during
        // it, so it is answered with an error and not carried out.
        xfer_ack <= 1'b1;
        xfer_error <= 1'b1;
      end else if (start) begin
        xfer_error <= 1'b0;
        if (key_load) begin
          key_start <= 1'b1;
          load_wait <= 1'b1;
        end else begin
          xfer_ack <= 1'b1;
        end
        if (xfer_write && xfer_index == REG_CTRL) begin
          ctrl_enable <= xfer_wdata[0];
          init_pulse <= xfer_wdata[1];
        end
        if (xfer_write && xfer_index == REG_META_BASE)
          meta_base <= xfer_wdata[PAGE_W-1:0];
      end
    end
  end

  // read data and key words for the access
  // The staged words cross from the fabric clock into one landing register,
  // whose only loads are the next registers, so the crossing's bound covers
  // one short wire. Partition 1 lies next to the fabric side and takes the
  // words from there into its copy. Partition 0's copy takes them through a
  // west register a cycle later. Partitions 2 and 3 lie beyond the bank
  // cluster, so the words reach the copy of partition 2 through a middle
  // register a cycle later, and that of partition 3 through a further one two
  // cycles later. Every partition is offered the load once all four copies
  // hold it.
  logic [SLOT_W-1:0] land_slot;
  logic [HPOW_W-1:0] land_hpow;
  logic [CKEY_W-1:0] land_cipher;
  logic [SLOT_W-1:0] west_slot;
  logic [HPOW_W-1:0] west_hpow;
  logic [CKEY_W-1:0] west_cipher;
  logic [SLOT_W-1:0] middle_slot;
  logic [HPOW_W-1:0] middle_hpow;
  logic [CKEY_W-1:0] middle_cipher;
  logic [SLOT_W-1:0] far_slot;
  logic [HPOW_W-1:0] far_hpow;
  logic [CKEY_W-1:0] far_cipher;
  logic [SLOT_W-1:0] key_slot_out [4];
  logic [HPOW_W-1:0] key_hpow_out [4];
  logic [CKEY_W-1:0] key_cipher_out [4];

  // Every register after the landing one follows its source in every cycle,
  // with no enable. The landing register changes only at the start of a load,
  // and a load starts only once no partition has the previous one on offer,
  // so the copies change only in the cycles before key_valid rises. The
  // fabric side holds the staged words still until the load has been taken,
  // and through a fabric reset until they can no longer land.
  always_ff @(posedge clk_core) begin
    if (start && armed)
      xfer_rdata <= read_data;
    if (key_start) begin
      land_slot <= stage_slot;
      land_hpow <= stage_hpow;
      land_cipher <= stage_cipher;
    end
    west_slot <= land_slot;
    west_hpow <= land_hpow;
    west_cipher <= land_cipher;
    middle_slot <= land_slot;
    middle_hpow <= land_hpow;
    middle_cipher <= land_cipher;
    key_slot_out[0] <= west_slot;
    key_hpow_out[0] <= west_hpow;
    key_cipher_out[0] <= west_cipher;
    key_slot_out[1] <= land_slot;
    key_hpow_out[1] <= land_hpow;
    key_cipher_out[1] <= land_cipher;
    key_slot_out[2] <= middle_slot;
    key_hpow_out[2] <= middle_hpow;
    key_cipher_out[2] <= middle_cipher;
    far_slot <= middle_slot;
    far_hpow <= middle_hpow;
    far_cipher <= middle_cipher;
    key_slot_out[3] <= far_slot;
    key_hpow_out[3] <= far_hpow;
    key_cipher_out[3] <= far_cipher;
  end

  // The copies beside the partitions are arrays of their own, so that each
  // keeps its partition's number in its name for the layout's fences.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      key_slot[k] = key_slot_out[k];
      key_hpow[k] = key_hpow_out[k];
      key_cipher[k] = key_cipher_out[k];
    end
  end

  // Drive each partition through three copies of its own, the last placed
  // beside it, because the partitions sit up to a millimetre apart. Every
  // configuration output takes the same three cycles, so they stay in step.
  logic [3:0]              enable_mid;
  logic [3:0]              init_mid;
  logic [PAGE_W-1:0]       meta_base_mid [4];
  logic [3:0]              enable_near;
  logic [3:0]              init_near;
  logic [PAGE_W-1:0]       meta_base_near [4];
  logic [PAGE_W-1:0]       meta_base_out [4];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      enable_mid <= '0;
      init_mid <= '0;
      enable_near <= '0;
      init_near <= '0;
    end else begin
      enable_mid <= {4{ctrl_enable}};
      init_mid <= {4{init_pulse}};
      enable_near <= enable_mid;
      init_near <= init_mid;
    end
  end

  // The base's copies take no reset, which keeps the reset trees and their
  // gates off these long wires. They follow meta_base, which the reset
  // clears, so every copy is zero four cycles into a reset, while the
  // partitions are still held in theirs.
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      meta_base_mid[k] <= meta_base;
      meta_base_near[k] <= meta_base_mid[k];
    end
  end

  // The copies beside the partitions take the reset beside them.
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (!side_rst_n[k]) begin
        cfg_enable[k] <= 1'b0;
        cfg_init_start[k] <= 1'b0;
      end else begin
        cfg_enable[k] <= enable_near[k];
        cfg_init_start[k] <= init_near[k];
      end
      meta_base_out[k] <= meta_base_near[k];
    end
  end

  // The last copies are an array of their own, so that each keeps its
  // partition's number in its name for the layout's fences.
  always_comb begin
    for (int k = 0; k < 4; k++)
      cfg_meta_base[k] = meta_base_out[k];
  end

  // refused-rebase status
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      refused_sticky <= 1'b0;
      refused_page_q <= '0;
    end else begin
      if (refused_pulse) begin
        refused_sticky <= 1'b1;
        refused_page_q <= refused_page;
      end else if (start && armed && xfer_write && xfer_index == REG_STATUS && xfer_wdata[3]) begin
        refused_sticky <= 1'b0;
      end
    end
  end

endmodule
