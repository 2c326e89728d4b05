// Key store

module mie_pc_keys
  import mie_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // load from the top
  input  logic              key_valid,
  output logic              key_ready,
  input  logic [SLOT_W-1:0] key_slot,
  input  logic [HPOW_W-1:0] key_hpow,
  input  logic [CKEY_W-1:0] key_cipher,
  input  logic              slot_in_use,
  input  logic              agent_busy,
  input  logic              agent_busy_next,
  output logic              load_offered,
  output logic [SLOT_W-1:0] load_slot,
  output logic              load_busy,
  output logic [SLOTS-1:0]  loaded,

  // key powers
  input  logic              hpow_read,
  input  logic [SLOT_W-1:0] hpow_slot,
  output logic [HPOW_W-1:0] hpow_rdata,

  // cipher keys
  input  logic              cipher_read,
  input  logic [SLOT_W-1:0] cipher_slot,
  output logic [CKEY_W-1:0] cipher_rdata
);

  logic              load_go;
  logic              load_decision;
  logic              taken;
  logic              held_valid;
  logic [SLOT_W-1:0] held_slot;
  logic [HPOW_W-1:0] held_hpow;
  logic [CKEY_W-1:0] held_cipher;

  // copy the offered load into registers, since the top holds it stable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_slot <= key_slot;
    held_hpow <= key_hpow;
    held_cipher <= key_cipher;
  end

  // offer the load until this partition has taken it
  assign load_offered = held_valid && !taken;
  assign load_slot = held_slot;

  // decide a cycle ahead, and write only while the agent stays idle
  // The ready port has a copy of the decision of its own, which is free to
  // stand near the pin, while the original drives the key memories.
  assign load_decision = load_offered && !slot_in_use && !agent_busy && !agent_busy_next && !load_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_go <= 1'b0;
      key_ready <= 1'b0;
      taken <= 1'b0;
    end else begin
      load_go <= load_decision;
      key_ready <= load_decision;
      if (!held_valid) begin
        taken <= 1'b0;
      end else if (load_go) begin
        taken <= 1'b1;
      end
    end
  end

  assign load_busy = load_go;

  // mark loaded slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= '0;
    end else if (load_go) begin
      loaded[held_slot] <= 1'b1;
    end
  end

  // hold the key powers and the cipher keys
  logic [255:0] cipher_word;

  mie_sram_64x256 u_hpow (
    .clk   (clk),
    .ce    (load_go || hpow_read),
    .we    (load_go),
    .addr  (load_go ? held_slot : hpow_slot),
    .wdata (held_hpow),
    .rdata (hpow_rdata)
  );

  mie_sram_64x256 u_cipher (
    .clk   (clk),
    .ce    (load_go || cipher_read),
    .we    (load_go),
    .addr  (load_go ? held_slot : cipher_slot),
    .wdata ({128'b0, held_cipher}),
    .rdata (cipher_word)
  );

  assign cipher_rdata = cipher_word[CKEY_W-1:0];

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

  // check that no read meets a load
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(load_go && (hpow_read || cipher_read)))
        else $error("mie_pc_keys: key read in the cycle of a load");
    end
  end

endmodule
