// Delta cache

module mie_pc_delta
  import mie_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [ADDR_W-1:0]         region_base,
  output logic                      walk_done,
  output logic                      walk_done_port,

  // version stage
  input  logic                      version_valid,
  input  logic [PAGE_W-1:0]         version_page,
  input  logic                      version_load,
  input  logic [PAGE_W-1:0]         version_load_page,
  input  logic [LINE_IN_PAGE_W-1:0] version_index,
  output logic                      version_hit,
  output logic [DELTA_W-1:0]        version_delta,
  input  logic                      version_increment,

  // rebase agent
  input  logic                      agent_valid,
  input  logic                      agent_zero,
  input  logic [PAGE_W-1:0]         agent_page,
  output logic                      agent_done,
  output logic [63:0]               agent_row,

  // delta sectors through the DRAM port
  output logic                      dram_valid,
  output logic                      dram_write,
  output logic [ADDR_W-1:0]         dram_addr,
  output logic [63:0]               dram_data,
  input  logic                      dram_grant,
  input  logic                      fill_valid,
  input  logic [63:0]               fill_data
);

  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int TAG_W = PAGE_W - 8;
  localparam int WAY_BITS = 17;

  typedef enum logic [3:0] {
    WALK,
    IDLE,
    READ,
    CAPTURE,
    COMPARE,
    EVICT,
    ADDRESS,
    WRITEBACK,
    FILL,
    FILL_WAIT,
    INSTALL
  } state_t;

  state_t state;

  // row register: the page last looked up, with its row and tag word
  logic                      row_valid;
  logic [PAGE_W-1:0]         row_page;
  logic [1:0]                row_way;
  logic [63:0]               row_data;
  logic [2*WAY_BITS-1:0]     row_pair;
  logic                      row_dirty;

  // macro ports
  logic [WAYS-1:0]           data_ce;
  logic [WAYS-1:0]           data_we;
  logic [7:0]                data_addr;
  logic [63:0]               data_wdata;
  logic [WAYS-1:0][63:0]     data_rdata;
  logic [1:0]                tag_ce;
  logic [1:0]                tag_we;
  logic [7:0]                tag_addr;
  logic [2*WAY_BITS-1:0]     tag_wdata;
  logic [1:0][2*WAY_BITS-1:0] tag_rdata;

  for (genvar way = 0; way < WAYS; way++) begin : g_data
    mie_sram_256x64 u_data (
      .clk   (clk),
      .ce    (data_ce[way]),
      .we    (data_we[way]),
      .addr  (data_addr),
      .wdata (data_wdata),
      .rdata (data_rdata[way])
    );
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_tag
    mie_sram_256x34 u_tag (
      .clk   (clk),
      .ce    (tag_ce[pair]),
      .we    (tag_we[pair]),
      .addr  (tag_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[pair])
    );
  end

  // the operation in progress
  logic [PAGE_W-1:0] op_page;
  logic [7:0]        op_set;
  logic [7:0]        walk_set;

  assign op_set = op_page[7:0];

  // answer the version stage from the row register
  // The stage's page is compared a cycle ahead with the page that the row
  // register holds in the next cycle. Both pages that the stage can hold then
  // are compared, and the stage's late load decision only picks the result.
  logic              version_match;
  logic              row_compare;
  logic              row_install;
  logic              row_from_op;
  logic [PAGE_W-1:0] next_row_page;

  assign next_row_page = row_from_op ? op_page : row_page;

  always_ff @(posedge clk) begin
    version_match <= version_load ? version_load_page == next_row_page : version_page == next_row_page;
  end

  assign version_hit = state == IDLE && row_valid && version_match && !agent_valid;
  assign version_delta = row_data[4 * version_index +: 4];

  // answer the agent from the row register
  logic agent_hit;

  assign agent_hit = state == IDLE && row_valid && row_page == agent_page && agent_valid;
  assign agent_done = agent_hit;
  assign agent_row = row_data;

  // write updated rows back in the next cycle
  logic                  pending_write;
  logic                  pending_tag;
  logic [1:0]            pending_way;
  logic [7:0]            pending_set;
  logic [63:0]           pending_data;
  logic [2*WAY_BITS-1:0] pending_pair;

  logic                  update;
  logic [63:0]           update_row;

  always_comb begin
    update = 1'b0;
    update_row = row_data;
    if (agent_hit && agent_zero) begin
      update = 1'b1;
      update_row = '0;
    end else if (version_hit && version_increment) begin
      update = 1'b1;
      // Decode the index into constant selects. A variable part-select write is read
      // back from Yosys as a select with a negative base, which Verilator gets wrong.
      for (int index = 0; index < 16; index++) begin
        if (version_index == LINE_IN_PAGE_W'(index)) begin
          update_row[4 * index +: 4] = version_delta + 1'b1;
        end
      end
    end
  end

  // set the dirty bit of the row's way in its tag word
  logic [2*WAY_BITS-1:0] dirty_pair;

  always_comb begin
    dirty_pair = row_pair;
    dirty_pair[row_way[0] * WAY_BITS + TAG_W + 1] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= 1'b0;
    end else begin
      pending_write <= update;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      pending_tag <= !row_dirty;
      pending_way <= row_way;
      pending_set <= row_page[7:0];
      pending_data <= update_row;
      pending_pair <= dirty_pair;
    end
  end

  // capture the macros after a read
  logic [WAYS-1:0][63:0]      read_rows;
  logic [1:0][2*WAY_BITS-1:0] read_tags;

  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      read_rows <= data_rdata;
      read_tags <= tag_rdata;
    end
  end

  // compare the four ways
  logic [WAYS-1:0]         way_hit;
  logic [1:0]              hit_way;
  logic [1:0]              victim;
  logic [SETS-1:0][1:0]    next_victim;
  logic [WAY_BITS-1:0]     victim_bits;
  logic [PAGE_W-1:0]       victim_page;
  logic                    victim_dirty;

  always_comb begin
    hit_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      logic [WAY_BITS-1:0] bits;
      bits = read_tags[way / 2][(way % 2) * WAY_BITS +: WAY_BITS];
      way_hit[way] = bits[TAG_W] && bits[TAG_W-1:0] == op_page[PAGE_W-1:8];
      if (way_hit[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  assign victim_bits = read_tags[victim[1]][victim[0] * WAY_BITS +: WAY_BITS];
  assign victim_page = {victim_bits[TAG_W-1:0], op_set};

  // keep the fill and the installed tag word
  logic [63:0]           fill_row;
  logic [2*WAY_BITS-1:0] install_pair;

  always_comb begin
    install_pair = read_tags[victim[1]];
    for (int half = 0; half < 2; half++) begin
      if (victim[0] == 1'(half)) begin
        install_pair[half * WAY_BITS +: WAY_BITS] = {1'b0, 1'b0, 1'b1, op_page[PAGE_W-1:8]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == FILL_WAIT && fill_valid) begin
      fill_row <= fill_data;
    end
  end

  // step the cache controller
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WALK;
      walk_set <= '0;
      walk_done <= 1'b0;
      walk_done_port <= 1'b0;
      row_valid <= 1'b0;
      next_victim <= '0;
    end else begin
      case (state)
        WALK: begin
          walk_set <= walk_set + 1'b1;
          if (walk_set == 8'hFF) begin
            walk_done <= 1'b1;
            walk_done_port <= 1'b1;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (agent_valid && !agent_hit) begin
            state <= READ;
          end else if (version_valid && !agent_valid && !version_hit) begin
            state <= READ;
          end
        end
        READ: begin
          if (!pending_write) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= COMPARE;
        end
        COMPARE: begin
          if (|way_hit) begin
            row_valid <= 1'b1;
            state <= IDLE;
          end else begin
            row_valid <= 1'b0;
            state <= EVICT;
          end
        end
        EVICT: begin
          state <= ADDRESS;
        end
        ADDRESS: begin
          state <= WRITEBACK;
        end
        WRITEBACK: begin
          if (!victim_dirty || dram_grant) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (dram_grant) begin
            state <= FILL_WAIT;
          end
        end
        FILL_WAIT: begin
          if (fill_valid) begin
            state <= INSTALL;
          end
        end
        INSTALL: begin
          row_valid <= 1'b1;
          next_victim[op_set] <= victim + 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // mark the states that load the row register, in flops of their own
  // These copies keep the wide row loads and the stage's compare off the
  // state decode, whose fan-out is large.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_compare <= 1'b0;
      row_install <= 1'b0;
    end else begin
      row_compare <= state == CAPTURE;
      row_install <= state == FILL_WAIT && fill_valid;
    end
  end

  assign row_from_op = (row_compare && |way_hit) || row_install;

  // keep the operation and the row register, which need no reset
  always_ff @(posedge clk) begin
    // The page is taken in every idle cycle, without the hit, because it is
    // read only once a miss has left the idle state.
    if (state == IDLE) begin
      op_page <= agent_valid ? agent_page : version_page;
    end
    if (state == COMPARE) begin
      victim <= next_victim[op_set];
    end
    if (row_compare) begin
      if (|way_hit) begin
        row_page <= op_page;
        row_way <= hit_way;
        row_data <= read_rows[hit_way];
        row_pair <= read_tags[hit_way[1]];
        row_dirty <= read_tags[hit_way[1]][hit_way[0] * WAY_BITS + TAG_W + 1];
      end
    end
    if (row_install) begin
      row_page <= op_page;
      row_way <= victim;
      row_data <= fill_row;
      row_pair <= install_pair;
      row_dirty <= 1'b0;
    end
    if (update) begin
      row_data <= update_row;
      row_pair <= dirty_pair;
      row_dirty <= 1'b1;
    end
  end

  // drive the macros
  always_comb begin
    data_ce = '0;
    data_we = '0;
    data_addr = op_set;
    data_wdata = fill_row;
    tag_ce = '0;
    tag_we = '0;
    tag_addr = op_set;
    tag_wdata = install_pair;
    if (state == WALK) begin
      tag_ce = 2'b11;
      tag_we = 2'b11;
      tag_addr = walk_set;
      tag_wdata = '0;
    end else if (pending_write) begin
      data_ce[pending_way] = 1'b1;
      data_we[pending_way] = 1'b1;
      data_addr = pending_set;
      data_wdata = pending_data;
      tag_ce[pending_way[1]] = pending_tag;
      tag_we[pending_way[1]] = pending_tag;
      tag_addr = pending_set;
      tag_wdata = pending_pair;
    end else if (state == READ) begin
      data_ce = '1;
      tag_ce = 2'b11;
    end else if (state == INSTALL) begin
      data_ce[victim] = 1'b1;
      data_we[victim] = 1'b1;
      tag_ce[victim[1]] = 1'b1;
      tag_we[victim[1]] = 1'b1;
    end
  end

  // request delta sectors, with both addresses formed before the write-back
  // The victim's tag is registered first and its address added a cycle
  // later, so that the way select and the adder do not share a cycle.
  logic [PAGE_W-1:0] victim_held_page;
  logic [ADDR_W-1:0] victim_addr;
  logic [ADDR_W-1:0] fill_addr;
  logic [63:0]       victim_row;

  always_ff @(posedge clk) begin
    if (state == EVICT) begin
      victim_dirty <= victim_bits[TAG_W] && victim_bits[TAG_W+1];
      victim_held_page <= victim_page;
      fill_addr <= region_base + ADDR_W'(op_page);
      victim_row <= read_rows[victim];
    end
    if (state == ADDRESS) begin
      victim_addr <= region_base + ADDR_W'(victim_held_page);
    end
  end

  assign dram_valid = (state == WRITEBACK && victim_dirty) || state == FILL;
  assign dram_write = state == WRITEBACK;
  assign dram_addr = state == WRITEBACK ? victim_addr : fill_addr;
  assign dram_data = victim_row;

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

  // check the single macro port
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(pending_write && state == INSTALL))
        else $error("mie_pc_delta: row write meets an install");
      assert (!(update && state != IDLE))
        else $error("mie_pc_delta: row update outside idle");
      assert (row_compare == (state == COMPARE) && row_install == (state == INSTALL))
        else $error("mie_pc_delta: row load flags out of step with the state");
    end
  end

endmodule
