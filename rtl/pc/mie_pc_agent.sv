// Rebase agent

module mie_pc_agent
  import mie_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // rebase messages
  input  logic                      rebase_cmd_valid,
  input  logic [PAGE_W-1:0]         rebase_cmd_page,
  input  logic [CTR_W-1:0]          rebase_cmd_old,
  input  logic [CTR_W-1:0]          rebase_cmd_new,
  output logic                      rebase_done,
  input  logic                      drain_busy,
  output logic                      busy,
  output logic                      busy_next,
  input  logic [SLOTS-1:0]          loaded,

  // delta row of the page
  output logic                      delta_valid,
  output logic                      delta_zero,
  output logic [PAGE_W-1:0]         delta_page,
  input  logic                      delta_done,
  input  logic [63:0]               delta_row,

  // DRAM through the egress
  output logic                      read_valid,
  output logic                      write_valid,
  output logic [LINE_W-1:0]         line,
  output logic [1:0][SECTOR_W-1:0]  write_data,
  output logic [1:0][SBAND_W-1:0]   write_sband,
  input  logic                      egress_done,
  input  logic                      fill_valid,
  input  logic                      fill_sector,
  input  logic [SECTOR_W-1:0]       fill_data,
  input  logic [SBAND_W-1:0]        fill_sband,

  // hash of the line
  output logic                      hash_avail,
  output logic [SLOT_W-1:0]         hash_slot,
  output logic [SECTOR_W-1:0]       hash_data,
  input  logic                      hash_select,
  input  logic                      hash_take,
  input  logic                      hash_valid,
  input  logic [MAC_W-1:0]          hash_value,

  // pads under the old and the new version
  output logic                      pad_req_valid,
  input  logic                      pad_req_ready,
  output logic                      pad_req_new,
  output logic [63:0]               pad_req_block,
  output logic [SLOT_W-1:0]         pad_req_slot,
  input  logic                      pad_old_valid,
  input  logic                      pad_new_valid,
  input  logic [MAC_W-1:0]          pad_value
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    ROW,
    READ,
    WAIT,
    DECIDE,
    WORK,
    CHECK,
    WRITE,
    NEXT,
    ZERO,
    DONE
  } state_t;

  state_t state;

  logic [PAGE_W-1:0]         page;
  logic [CTR_W-1:0]          old_count;
  logic [CTR_W-1:0]          new_count;
  logic [63:0]               row;
  logic [LINE_IN_PAGE_W-1:0] index;
  logic [1:0][SECTOR_W-1:0]  buffer_data;
  logic [1:0][SBAND_W-1:0]   buffer_sband;
  logic [1:0]                filled;

  // results of the line's check
  logic              hash_offered;
  logic              hash_fed;
  logic              hash_done;
  logic [MAC_W-1:0]  line_hash;
  logic              old_asked;
  logic              new_asked;
  logic              old_done;
  logic              new_done;
  logic [MAC_W-1:0]  old_pad;
  logic [MAC_W-1:0]  new_pad;

  logic [7:0]        stored_slot;
  logic [MAC_W-1:0]  stored_mac;
  logic [MAC_W-1:0]  new_mac;
  logic              slot_usable;
  logic              line_passes;

  assign stored_slot = buffer_sband[1][31:24];
  assign stored_mac = {buffer_sband[1][23:0], buffer_sband[0]};
  assign slot_usable = stored_slot < 8'(SLOTS) && loaded[stored_slot[SLOT_W-1:0]];
  assign line_passes = (line_hash ^ old_pad) == stored_mac;
  assign new_mac = line_hash ^ new_pad;

  // step through the sixteen lines of the page
  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (rebase_cmd_valid) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!drain_busy) begin
          state_next = ROW;
        end
      end
      ROW: begin
        if (delta_done) begin
          state_next = READ;
        end
      end
      READ: begin
        if (egress_done) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (filled == 2'b11) begin
          state_next = DECIDE;
        end
      end
      DECIDE: begin
        state_next = slot_usable ? WORK : NEXT;
      end
      WORK: begin
        if (hash_done && old_done && new_done) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        state_next = line_passes ? WRITE : NEXT;
      end
      WRITE: begin
        if (egress_done) begin
          state_next = NEXT;
        end
      end
      NEXT: begin
        state_next = index == 4'hF ? ZERO : READ;
      end
      ZERO: begin
        if (delta_done) begin
          state_next = DONE;
        end
      end
      DONE: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && rebase_cmd_valid) begin
      page <= rebase_cmd_page;
      old_count <= rebase_cmd_old;
      new_count <= rebase_cmd_new;
    end
    if (state == ROW && delta_done) begin
      row <= delta_row;
    end
    if (state == DRAIN) begin
      index <= '0;
    end else if (state == NEXT) begin
      index <= index + 1'b1;
    end
  end

  // collect the line in the agent's own buffer
  always_ff @(posedge clk) begin
    if (state == READ) begin
      filled <= '0;
    end else if (fill_valid) begin
      filled[fill_sector] <= 1'b1;
    end
    if (fill_valid) begin
      buffer_data[fill_sector] <= fill_data;
      buffer_sband[fill_sector] <= fill_sband;
    end
  end

  // collect the hash and both pads
  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      hash_offered <= 1'b0;
      hash_fed <= 1'b0;
      hash_done <= 1'b0;
      old_asked <= 1'b0;
      new_asked <= 1'b0;
      old_done <= 1'b0;
      new_done <= 1'b0;
    end else begin
      if (hash_select) begin
        hash_offered <= 1'b1;
      end
      if (hash_take) begin
        hash_fed <= 1'b1;
      end
      if (hash_valid) begin
        hash_done <= 1'b1;
        line_hash <= hash_value;
      end
      if (pad_req_valid && pad_req_ready) begin
        if (pad_req_new) begin
          new_asked <= 1'b1;
        end else begin
          old_asked <= 1'b1;
        end
      end
      if (pad_old_valid) begin
        old_done <= 1'b1;
        old_pad <= pad_value;
      end
      if (pad_new_valid) begin
        new_done <= 1'b1;
        new_pad <= pad_value;
      end
    end
  end

  assign hash_avail = state == WORK && !hash_offered;
  assign hash_slot = stored_slot[SLOT_W-1:0];
  assign hash_data = buffer_data[hash_fed];

  assign pad_req_valid = state == WORK && !(old_asked && new_asked);
  assign pad_req_new = old_asked;
  assign pad_req_slot = stored_slot[SLOT_W-1:0];
  assign pad_req_block = old_asked ? {line, new_count, pad_req_slot}
                                   : {line, old_count + CTR_W'(row[4 * index +: 4]), pad_req_slot};

  // reads, write-back and the delta row
  assign line = {page, index};
  assign read_valid = state == READ;
  assign write_valid = state == WRITE;
  assign write_data = buffer_data;
  assign write_sband[0] = new_mac[31:0];
  assign write_sband[1] = {stored_slot, new_mac[55:32]};

  assign delta_valid = state == ROW || state == ZERO;
  assign delta_zero = state == ZERO;
  assign delta_page = page;

  assign rebase_done = state == DONE;

  // register the busy flag from the next state, for the key store's ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  // Decode the busy flag from the present state, which gives the next state's
  // value without the line check that decides among the busy states.
  always_comb begin
    case (state)
      IDLE: busy_next = 1'b0;
      DRAIN: busy_next = !drain_busy;
      ROW, READ, WAIT, DECIDE, WORK, CHECK, WRITE, NEXT, ZERO: busy_next = 1'b1;
      default: busy_next = 1'b0;
    endcase
  end

endmodule
