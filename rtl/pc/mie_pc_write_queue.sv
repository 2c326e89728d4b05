// Write-data queue

module mie_pc_write_queue
  import mie_pkg::*;
#(
  parameter int DEPTH = 1 << $clog2(8 * HASH_LANES)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic                push,
  input  logic [SECTOR_W-1:0] push_data,
  input  logic [ENTRY_W-1:0]  push_entry,
  input  logic                pop,
  output logic                head_valid,
  output logic [SECTOR_W-1:0] head_data,
  output logic [ENTRY_W-1:0]  head_entry,
  output logic [5:0]          free
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W-1:0]              read_ptr;
  logic [PTR_W-1:0]              write_ptr;
  logic [PTR_W:0]                count;
  logic [DEPTH-1:0][SECTOR_W-1:0] data;
  logic [DEPTH-1:0][ENTRY_W-1:0] entry;
  logic                          move;

  // keep the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (move) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_W + 1)'(push) - (PTR_W + 1)'(move);
    end
  end

  // clock each slot only when it is written
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic slot_clk;

    mie_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == PTR_W'(slot)),
      .test_enable (test_en),
      .gated_clk   (slot_clk)
    );

    logic [SECTOR_W-1:0] slot_data;
    logic [ENTRY_W-1:0]  slot_entry;

    always_ff @(posedge slot_clk) begin
      slot_data <= push_data;
      slot_entry <= push_entry;
    end

    assign data[slot] = slot_data;
    assign entry[slot] = slot_entry;
  end

  // keep the oldest sector in a register of its own, so that the DRAM arbiter
  // starts from a flop rather than from the slot select
  assign move = count != '0 && (!head_valid || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (move) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      head_data <= data[read_ptr];
      head_entry <= entry[read_ptr];
    end
  end

  assign free = 6'(DEPTH) - 6'(count);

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

  // check the flow control of the users
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(push && count == (PTR_W + 1)'(DEPTH) && !move))
        else $error("mie_pc_write_queue: push into a full queue");
      assert (!(pop && !head_valid))
        else $error("mie_pc_write_queue: pop from an empty queue");
    end
  end

endmodule
