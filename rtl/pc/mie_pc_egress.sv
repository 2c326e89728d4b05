// DRAM request arbiter

module mie_pc_egress
  import mie_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_en,

  // DRAM requests
  output logic                           dram_req_valid,
  input  logic                           dram_req_ready,
  output logic                           dram_req_write,
  output logic [ADDR_W-1:0]              dram_req_addr,
  output logic [SECTOR_W-1:0]            dram_req_wdata,
  output logic [SBAND_W-1:0]             dram_req_sband,

  // owners of the reads, in request order
  output logic                           owner_push,
  output logic [2:0]                     owner_kind,
  output logic [ENTRY_W-1:0]             owner_entry,
  output logic                           owner_sector,
  output logic [SLOT_W-1:0]              owner_slot,
  input  logic                           owner_space,

  // metadata requests
  input  logic                           walk_valid,
  input  logic [ADDR_W-1:0]              walk_addr,
  output logic                           walk_grant,
  input  logic                           meta_valid,
  input  logic                           meta_write,
  input  logic [ADDR_W-1:0]              meta_addr,
  input  logic [CTR_CODE_W-1:0]          meta_data,
  output logic                           meta_grant,
  input  logic                           delta_valid,
  input  logic                           delta_write,
  input  logic [ADDR_W-1:0]              delta_addr,
  input  logic [63:0]                    delta_data,
  output logic                           delta_grant,

  // line reads in version order
  input  logic                           read_valid,
  input  logic [ENTRY_W-1:0]             read_entry,
  output logic                           read_done,

  // line writes
  input  logic [ENTRIES-1:0]             write_ready,
  input  logic [ENTRIES-1:0]             entry_rmw,
  output logic                           write_done,
  output logic [ENTRY_W-1:0]             write_entry,
  output logic                           stat_poison_stored,
  input  logic                           queue_valid,
  input  logic [ENTRY_W-1:0]             queue_entry,
  input  logic [SECTOR_W-1:0]            queue_data,
  output logic                           queue_pop,

  // staging rows of read-modify-writes
  output logic                           stage_read,
  output logic [5:0]                     stage_row,
  input  logic [SECTOR_W-1:0]            stage_rdata,

  // rebase agent
  input  logic                           agent_read_valid,
  input  logic                           agent_write_valid,
  input  logic [LINE_W-1:0]              agent_line,
  input  logic [1:0][SECTOR_W-1:0]       agent_data,
  input  logic [1:0][SBAND_W-1:0]        agent_sband,
  output logic                           agent_done,

  // entry contents
  input  logic [ENTRIES-1:0][LINE_W-1:0] entry_line,
  input  logic [ENTRIES-1:0][SLOT_W-1:0] entry_slot,
  input  logic [ENTRIES-1:0][MAC_W-1:0]  entry_mac,
  input  logic [ENTRIES-1:0]             entry_poison_store
);

  localparam int DEPTH = 4;
  localparam int REQ_W = 1 + ADDR_W + SECTOR_W + SBAND_W;

  // owner kinds
  localparam logic [2:0] OWNER_READ = 3'd0;
  localparam logic [2:0] OWNER_RMW = 3'd1;
  localparam logic [2:0] OWNER_AGENT = 3'd2;
  localparam logic [2:0] OWNER_DELTA = 3'd3;
  localparam logic [2:0] OWNER_META = 3'd4;

  // jobs of two sectors
  // A read-modify-write reads its first staged sector in a job cycle of its
  // own, so that the staging macro's port is steered from the job register.
  typedef enum logic [2:0] {
    JOB_NONE,
    JOB_READ,
    JOB_AGENT_READ,
    JOB_FULL,
    JOB_RMW_READ,
    JOB_RMW_FIRST,
    JOB_RMW_SECOND,
    JOB_AGENT_WRITE
  } job_t;

  job_t                    job;
  logic [ENTRY_W-1:0]      job_entry;
  logic [LINE_W-1:0]       job_read_line;
  logic [LINE_W-1:0]       job_write_line;
  logic [1:0][SBAND_W-1:0] job_sband;

  // request queue at the pins
  logic               push;
  logic [REQ_W-1:0]   push_request;
  logic               push_held;
  logic [REQ_W-1:0]   held_request;
  logic [REQ_W-1:0]   head_request;
  logic [2:0]         count;
  logic               pop;
  logic               queue_empty;
  logic               out_pop;
  logic [REQ_W-1:0]   out_request;

  // move the oldest request into the output register at the pins
  assign out_pop = dram_req_valid && dram_req_ready;
  assign pop = !queue_empty && (!dram_req_valid || out_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dram_req_valid <= 1'b0;
    end else if (pop) begin
      dram_req_valid <= 1'b1;
    end else if (out_pop) begin
      dram_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_request <= head_request;
    end
  end

  // register each request before the queue
  // The arbiter's choice then drives one register, and the wire to the queue
  // at the pins has a cycle of its own. The room below counts this register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_held <= 1'b0;
    end else begin
      push_held <= push;
    end
  end

  always_ff @(posedge clk) begin
    held_request <= push_request;
  end

  mie_pc_fifo #(.WIDTH(REQ_W), .DEPTH(DEPTH), .GATED(1'b1)) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .push        (push_held),
    .push_data   (held_request),
    .pop         (pop),
    .head        (head_request),
    .peek_offset ('0),
    .peek        (),
    .count       (count),
    .empty       (queue_empty),
    .full        ()
  );

  assign {dram_req_write, dram_req_addr, dram_req_wdata, dram_req_sband} = out_request;

  // space for one more sector, and for two before a staged write
  // The ready port is left out, so that the arbiter starts from registers.
  // Both are registered from the next count of the queue and its input
  // register together, which equals their count registers in the next cycle.
  logic       room;
  logic       room_two;
  logic [3:0] count_next;

  assign count_next = 4'(count) + 4'(push_held) + 4'(push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
      room_two <= 1'b1;
    end else begin
      room <= count_next < 4'(DEPTH);
      room_two <= count_next <= 4'(DEPTH - 2);
    end
  end

  // side-band of a written line
  function automatic logic [SBAND_W-1:0] side_band(input logic [MAC_W-1:0] mac,
                                                   input logic [SLOT_W-1:0] slot,
                                                   input logic poison,
                                                   input logic sector);
    logic [MAC_W-1:0] stored_mac;
    logic [7:0]       slot_field;
    stored_mac = poison ? '0 : mac;
    slot_field = poison ? SLOT_POISON : {2'b0, slot};
    return sector ? {slot_field, stored_mac[55:32]} : stored_mac[31:0];
  endfunction

  // pick the next read-modify-write that is ready
  logic [ENTRIES-1:0] rmw_ready;
  logic               rmw_found;
  logic [ENTRY_W-1:0] rmw_entry;

  assign rmw_ready = write_ready & entry_rmw;

  always_comb begin
    rmw_found = 1'b0;
    rmw_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (rmw_ready[e]) begin
        rmw_found = 1'b1;
        rmw_entry = ENTRY_W'(e);
      end
    end
  end

  logic full_ready;

  assign full_ready = queue_valid && write_ready[queue_entry] && !entry_rmw[queue_entry];

  // arbitrate: metadata, then line writes, then reads
  job_t job_next;
  logic [ENTRY_W-1:0] job_entry_next;

  always_comb begin
    push = 1'b0;
    push_request = '0;
    owner_push = 1'b0;
    owner_kind = OWNER_READ;
    owner_entry = job_entry;
    owner_sector = job != JOB_NONE;
    owner_slot = entry_slot[job_entry];
    walk_grant = 1'b0;
    meta_grant = 1'b0;
    delta_grant = 1'b0;
    read_done = 1'b0;
    write_done = 1'b0;
    write_entry = job_entry;
    queue_pop = 1'b0;
    stage_read = 1'b0;
    stage_row = {job_entry, 1'b0};
    agent_done = 1'b0;
    job_next = job;
    job_entry_next = job_entry;
    case (job)
      JOB_READ: begin
        if (room) begin
          push = 1'b1;
          push_request = {1'b0, job_read_line, 1'b1, SECTOR_W'(0), SBAND_W'(0)};
          owner_push = 1'b1;
          owner_kind = entry_rmw[job_entry] ? OWNER_RMW : OWNER_READ;
          read_done = 1'b1;
          job_next = JOB_NONE;
        end
      end
      JOB_AGENT_READ: begin
        if (room) begin
          push = 1'b1;
          push_request = {1'b0, agent_line, 1'b1, SECTOR_W'(0), SBAND_W'(0)};
          owner_push = 1'b1;
          owner_kind = OWNER_AGENT;
          agent_done = 1'b1;
          job_next = JOB_NONE;
        end
      end
      JOB_FULL: begin
        if (room) begin
          push = 1'b1;
          push_request = {1'b1, job_write_line, 1'b1, queue_data, job_sband[1]};
          queue_pop = 1'b1;
          write_done = 1'b1;
          job_next = JOB_NONE;
        end
      end
      JOB_RMW_READ: begin
        stage_read = 1'b1;
        stage_row = {job_entry, 1'b0};
        job_next = JOB_RMW_FIRST;
      end
      JOB_RMW_FIRST: begin
        push = 1'b1;
        push_request = {1'b1, job_write_line, 1'b0, stage_rdata, job_sband[0]};
        stage_read = 1'b1;
        stage_row = {job_entry, 1'b1};
        job_next = JOB_RMW_SECOND;
      end
      JOB_RMW_SECOND: begin
        push = 1'b1;
        push_request = {1'b1, job_write_line, 1'b1, stage_rdata, job_sband[1]};
        write_done = 1'b1;
        job_next = JOB_NONE;
      end
      JOB_AGENT_WRITE: begin
        if (room) begin
          push = 1'b1;
          push_request = {1'b1, agent_line, 1'b1, agent_data[1], agent_sband[1]};
          agent_done = 1'b1;
          job_next = JOB_NONE;
        end
      end
      default: begin
        if (walk_valid && room) begin
          push = 1'b1;
          push_request = {1'b1, walk_addr, SECTOR_W'(0), SBAND_W'(0)};
          walk_grant = 1'b1;
        end else if (meta_valid && room && (meta_write || owner_space)) begin
          push = 1'b1;
          push_request = {meta_write, meta_addr, SECTOR_W'(meta_data), SBAND_W'(0)};
          owner_push = !meta_write;
          owner_kind = OWNER_META;
          meta_grant = 1'b1;
        end else if (delta_valid && room && (delta_write || owner_space)) begin
          push = 1'b1;
          push_request = {delta_write, delta_addr, SECTOR_W'(delta_data), SBAND_W'(0)};
          owner_push = !delta_write;
          owner_kind = OWNER_DELTA;
          delta_grant = 1'b1;
        end else if (agent_write_valid && room) begin
          push = 1'b1;
          push_request = {1'b1, agent_line, 1'b0, agent_data[0], agent_sband[0]};
          job_next = JOB_AGENT_WRITE;
        end else if (full_ready && room) begin
          push = 1'b1;
          push_request = {1'b1, entry_line[queue_entry], 1'b0, queue_data,
                          side_band(entry_mac[queue_entry], entry_slot[queue_entry], entry_poison_store[queue_entry], 1'b0)};
          queue_pop = 1'b1;
          job_next = JOB_FULL;
          job_entry_next = queue_entry;
        end else if (rmw_found && room_two) begin
          job_next = JOB_RMW_READ;
          job_entry_next = rmw_entry;
        end else if (agent_read_valid && room && owner_space) begin
          push = 1'b1;
          push_request = {1'b0, agent_line, 1'b0, SECTOR_W'(0), SBAND_W'(0)};
          owner_push = 1'b1;
          owner_kind = OWNER_AGENT;
          job_next = JOB_AGENT_READ;
        end else if (read_valid && room && owner_space) begin
          push = 1'b1;
          push_request = {1'b0, entry_line[read_entry], 1'b0, SECTOR_W'(0), SBAND_W'(0)};
          owner_push = 1'b1;
          owner_kind = entry_rmw[read_entry] ? OWNER_RMW : OWNER_READ;
          owner_entry = read_entry;
          owner_slot = entry_slot[read_entry];
          job_next = JOB_READ;
          job_entry_next = read_entry;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job <= JOB_NONE;
    end else begin
      job <= job_next;
    end
  end

  always_ff @(posedge clk) begin
    job_entry <= job_entry_next;
  end

  // keep the line and side-band of the job's later sectors in registers
  // A full-line write and a read take them with their first sector, a
  // read-modify-write in its staging read cycle. The entry's MAC and slot no
  // longer change once its write or read is offered. Reads and writes have a
  // line register each, so that no arbitration steers the line.
  always_ff @(posedge clk) begin
    if (job == JOB_NONE) begin
      job_read_line <= entry_line[read_entry];
      job_write_line <= entry_line[queue_entry];
      job_sband[1] <= side_band(entry_mac[queue_entry], entry_slot[queue_entry], entry_poison_store[queue_entry], 1'b1);
    end
    if (job == JOB_RMW_READ) begin
      job_write_line <= entry_line[job_entry];
      job_sband[0] <= side_band(entry_mac[job_entry], entry_slot[job_entry], entry_poison_store[job_entry], 1'b0);
      job_sband[1] <= side_band(entry_mac[job_entry], entry_slot[job_entry], entry_poison_store[job_entry], 1'b1);
    end
  end

  // count lines stored poisoned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_poison_stored <= 1'b0;
    end else begin
      stat_poison_stored <= write_done && entry_poison_store[write_entry];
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

  // check the staged writes
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (room == (4'(count) + 4'(push_held) < 4'(DEPTH)) && room_two == (4'(count) + 4'(push_held) <= 4'(DEPTH - 2)))
        else $error("mie_pc_egress: registered room differs from the queue count");
      assert (!(push_held && count == 3'(DEPTH) && !pop))
        else $error("mie_pc_egress: request register found the queue full");
    end
  end

endmodule
