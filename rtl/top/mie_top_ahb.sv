// AHB-Lite register slave

module mie_top_ahb
  import mie_pkg::*;
(
  input  logic                  clk_fabric,
  input  logic                  rst_n,

  // AHB-Lite
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  // access handshake to the core side
  output logic                  xfer_req,
  output logic                  xfer_write,
  output logic [3:0]            xfer_index,
  output logic [31:0]           xfer_wdata,
  input  logic                  xfer_ack,
  input  logic                  xfer_error,
  input  logic [31:0]           xfer_rdata,
  input  logic                  core_alive,

  // staged key words
  output logic [SLOT_W-1:0]     stage_slot,
  output logic [HPOW_W-1:0]     stage_hpow,
  output logic [CKEY_W-1:0]     stage_cipher
);

  localparam logic [31:0] ID_VALUE = 32'h4D49_4501;

  // register word indices
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_KEY_SLOT = 10'd8;
  localparam logic [9:0] WORD_KEY_LOAD = 10'd9;
  localparam logic [9:0] WORD_HPOW = 10'd16;
  localparam logic [9:0] WORD_CIPHER = 10'd24;

  typedef enum logic [2:0] {
    S_IDLE,
    S_FABRIC,
    S_ERROR1,
    S_ERROR2,
    S_CORE_START,
    S_CORE_WAIT,
    S_CORE_DONE,
    S_HOLD
  } state_t;

  // synchronize the core side's outputs
  logic ack_sync;
  logic alive_sync;

  mie_sync2 u_ack_sync (
    .clk (clk_fabric),
    .d   (xfer_ack),
    .q   (ack_sync)
  );

  mie_sync2 u_alive_sync (
    .clk (clk_fabric),
    .d   (core_alive),
    .q   (alive_sync)
  );

  // decode the address phase
  logic       sample;
  logic [9:0] word;
  logic       word_fabric;
  logic       word_core;
  logic       bad;

  assign sample = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word = ahb_haddr[11:2];
  assign word_fabric = word == WORD_ID || word == WORD_KEY_SLOT || (word >= WORD_HPOW && word < WORD_CIPHER + 10'd4);
  assign word_core = (word >= 10'd1 && word <= 10'd7) || word == WORD_KEY_LOAD;
  assign bad = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0 || !(word_fabric || word_core) || (word_core && !alive_sync);

  // track the data phase
  state_t      state;
  state_t      next_from_sample;
  logic        phase_done;
  logic        data_write;
  logic [9:0]  data_word;
  logic [2:0]  settle;
  logic        settled;
  logic        stage_stale;
  logic        stage_clear;
  logic        raise;

  assign phase_done = (state == S_IDLE) || (state == S_FABRIC) || (state == S_ERROR2) || (state == S_CORE_DONE);

  assign raise = state == S_CORE_START && alive_sync && !ack_sync && settled;

  always_comb begin
    if (!sample)
      next_from_sample = S_IDLE;
    else if (bad)
      next_from_sample = S_ERROR1;
    else if (word_core)
      next_from_sample = S_CORE_START;
    else if (ahb_hwrite && stage_stale)
      next_from_sample = S_HOLD;
    else
      next_from_sample = S_FABRIC;
  end

  // Take the address phase whenever the slave can, without the late bus
  // signals in the enable. Only the state says whether a transfer began.
  always_ff @(posedge clk_fabric) begin
    if (phase_done) begin
      data_write <= ahb_hwrite;
      data_word <= word;
    end
  end

  // Core requests wait 8 cycles after a fabric reset, so that an acknowledge
  // still on its way from an access begun before the reset is never taken for
  // the answer to a new one. The count reaches 7 after the seventh edge out of
  // reset, and the request register rises on the eighth at the earliest, 11
  // edges after rst_fabric_n rises.
  localparam int SETTLE_CYCLES = 8;

  always_ff @(posedge clk_fabric) begin
    if (!rst_n)
      settle <= '0;
    else if (!settled)
      settle <= settle + 3'd1;
  end

  assign settled = settle == 3'(SETTLE_CYCLES - 1);

  state_t      state_next;
  logic        req_next;

  always_comb begin
    state_next = state;
    req_next = xfer_req;
    case (state)
      S_IDLE, S_FABRIC, S_ERROR2, S_CORE_DONE:
        state_next = next_from_sample;
      S_ERROR1:
        state_next = S_ERROR2;
      S_HOLD: begin
        if (settled)
          state_next = S_FABRIC;
      end
      S_CORE_START: begin
        if (!alive_sync) begin
          state_next = S_ERROR1;
        end else if (raise) begin
          req_next = 1'b1;
          state_next = S_CORE_WAIT;
        end
      end
      S_CORE_WAIT: begin
        if (ack_sync) begin
          req_next = 1'b0;
          state_next = xfer_error ? S_ERROR1 : S_CORE_DONE;
        end else if (!alive_sync) begin
          req_next = 1'b0;
          state_next = S_ERROR1;
        end
      end
      default: begin
      end
    endcase
    if (!rst_n) begin
      state_next = S_IDLE;
      req_next = 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    state <= state_next;
    xfer_req <= req_next;
  end

  // load the access for the core side as the request rises
  always_ff @(posedge clk_fabric) begin
    if (raise) begin
      xfer_write <= data_write;
      xfer_index <= data_word[3:0];
      xfer_wdata <= ahb_hwdata;
    end
  end

  // write the fabric registers
  // The key words are written twice: the staged words go to the core's key
  // copies across the die, and a shadow of them stays beside the bus for
  // reads, whose select comes late from the address pins.
  logic [SLOT_W-1:0]     shadow_slot;
  logic [HPOW_W-1:0]     shadow_hpow;
  logic [CKEY_W-1:0]     shadow_cipher;
  logic                  writing;

  assign writing = state == S_FABRIC && data_write;

  always_ff @(posedge clk_fabric) begin
    if (!rst_n) begin
      shadow_slot <= '0;
      shadow_hpow <= '0;
      shadow_cipher <= '0;
    end else if (writing) begin
      if (data_word == WORD_KEY_SLOT)
        shadow_slot <= ahb_hwdata[SLOT_W-1:0];
      for (int i = 0; i < 8; i++) begin
        if (data_word == WORD_HPOW + 10'(i))
          shadow_hpow[32*i +: 32] <= ahb_hwdata;
      end
      for (int i = 0; i < 4; i++) begin
        if (data_word == WORD_CIPHER + 10'(i))
          shadow_cipher[32*i +: 32] <= ahb_hwdata;
      end
    end
  end

  // Clear the staged words only as the wait for core requests ends
  // A KEY_LOAD whose request a fabric reset cuts as it rises can still reach
  // the core, which lands the words before its acknowledge falls, and the same
  // wait covers that acknowledge. Until then the words stay still, and a write
  // to a fabric register is held. A cut load therefore lands the words staged
  // for it or nothing, and reads see the shadow, which clears at once.
  always_ff @(posedge clk_fabric) begin
    if (!rst_n)
      stage_stale <= 1'b1;
    else if (settled)
      stage_stale <= 1'b0;
  end

  assign stage_clear = stage_stale && settled;

  always_ff @(posedge clk_fabric) begin
    if (stage_clear) begin
      stage_slot <= '0;
      stage_hpow <= '0;
      stage_cipher <= '0;
    end else if (rst_n && writing && !stage_stale) begin
      if (data_word == WORD_KEY_SLOT)
        stage_slot <= ahb_hwdata[SLOT_W-1:0];
      for (int i = 0; i < 8; i++) begin
        if (data_word == WORD_HPOW + 10'(i))
          stage_hpow[32*i +: 32] <= ahb_hwdata;
      end
      for (int i = 0; i < 4; i++) begin
        if (data_word == WORD_CIPHER + 10'(i))
          stage_cipher[32*i +: 32] <= ahb_hwdata;
      end
    end
  end

  // register read data and response for the next cycle
  // A read right behind a write to the same fabric register sees the write's
  // data, which lands in the register only as the read data is taken.
  logic [31:0] fabric_rdata;
  logic [13:0] select_next;
  logic [31:0] word_value [14];
  logic        hreadyout_q;
  logic        hresp_q;

  always_comb begin
    select_next[0] = !ahb_hwrite && word == WORD_ID;
    select_next[1] = !ahb_hwrite && word == WORD_KEY_SLOT;
    for (int i = 0; i < 8; i++)
      select_next[2 + i] = !ahb_hwrite && word == WORD_HPOW + 10'(i);
    for (int i = 0; i < 4; i++)
      select_next[10 + i] = !ahb_hwrite && word == WORD_CIPHER + 10'(i);

    word_value[0] = ID_VALUE;
    word_value[1] = (writing && data_word == WORD_KEY_SLOT) ? {{(32 - SLOT_W){1'b0}}, ahb_hwdata[SLOT_W-1:0]}
                                                           : {{(32 - SLOT_W){1'b0}}, shadow_slot};
    for (int i = 0; i < 8; i++)
      word_value[2 + i] = (writing && data_word == WORD_HPOW + 10'(i)) ? ahb_hwdata : shadow_hpow[32*i +: 32];
    for (int i = 0; i < 4; i++)
      word_value[10 + i] = (writing && data_word == WORD_CIPHER + 10'(i)) ? ahb_hwdata : shadow_cipher[32*i +: 32];

    fabric_rdata = 32'd0;
    for (int i = 0; i < 14; i++) begin
      if (select_next[i])
        fabric_rdata = fabric_rdata | word_value[i];
    end
  end

  always_ff @(posedge clk_fabric) begin
    case (state_next)
      S_FABRIC:    ahb_hrdata <= fabric_rdata;
      S_CORE_DONE: ahb_hrdata <= data_write ? 32'd0 : xfer_rdata;
      default:     ahb_hrdata <= 32'd0;
    endcase
    hreadyout_q <= state_next == S_IDLE || state_next == S_FABRIC || state_next == S_ERROR2 || state_next == S_CORE_DONE;
    hresp_q <= state_next == S_ERROR1 || state_next == S_ERROR2;
  end

  // The slave holds the bus while it is in reset. A transfer whose address
  // phase the bus completes then, on another slave's ready, or whose data
  // phase begins as the reset reaches the slave, finds no state to carry it
  // out (S_IDLE is forced in reset), so it ends with ERROR and has no effect.
  // The record of it is these flops and no state held through the reset,
  // which would start the slave with an undefined transfer at power-up. A
  // transfer that the reset cuts in a later cycle of its data phase ends
  // after the reset (S_IDLE) with OKAY.
  logic data_taken_q;
  logic data_reset_q;
  logic data_refused;
  logic data_error_q;

  always_ff @(posedge clk_fabric) begin
    data_taken_q <= sample;
    data_reset_q <= !rst_n;
  end

  assign data_refused = data_taken_q && (data_reset_q || !rst_n);

  always_ff @(posedge clk_fabric) begin
    data_error_q <= data_refused;
  end

  assign ahb_hreadyout = (hreadyout_q && rst_n && !data_refused) || data_error_q;
  assign ahb_hresp = hresp_q || data_refused || data_error_q;

endmodule
