// Flip-flop FIFO

module mie_pc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0,
  parameter bit HEAD_REGISTER = 1'b0,
  localparam int PTR_W = DEPTH > 1 ? $clog2(DEPTH) : 1,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  input  logic [PTR_W-1:0]   peek_offset,
  output logic [WIDTH-1:0]   peek,
  output logic [COUNT_W-1:0] count,
  output logic               empty,
  output logic               full
);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W-1:0]            write_ptr;

  function automatic logic [PTR_W-1:0] wrap(input logic [PTR_W:0] value);
    return value >= (PTR_W + 1)'(DEPTH) ? PTR_W'(value - (PTR_W + 1)'(DEPTH)) : PTR_W'(value);
  endfunction

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= wrap({1'b0, write_ptr} + 1'b1);
      end
      if (pop) begin
        read_ptr <= wrap({1'b0, read_ptr} + 1'b1);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // storage, clocked slot by slot when it is wide
  if (GATED) begin : g_gated
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      logic             slot_clk;
      logic [WIDTH-1:0] slot_data;

      mie_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_ptr == PTR_W'(slot)),
        .test_enable (test_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_data <= push_data;
      end

      assign storage[slot] = slot_data;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (push) begin
        storage[write_ptr] <= push_data;
      end
    end
  end

  // keep the head in a register of its own where its readers are deep
  if (HEAD_REGISTER) begin : g_head_register
    logic [WIDTH-1:0] head_q;

    always_ff @(posedge clk) begin
      if (push && (count == '0 || (count == COUNT_W'(1) && pop))) begin
        head_q <= push_data;
      end else if (pop) begin
        head_q <= storage[wrap({1'b0, read_ptr} + 1'b1)];
      end
    end

    assign head = head_q;
  end else begin : g_head_read
    assign head = storage[read_ptr];
  end
  assign peek = storage[wrap({1'b0, read_ptr} + {1'b0, peek_offset})];
  assign empty = count == '0;
  assign full = count == COUNT_W'(DEPTH);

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
      assert (!(push && full && !pop))
        else $error("mie_pc_fifo: push into a full FIFO");
      assert (!(pop && empty))
        else $error("mie_pc_fifo: pop from an empty FIFO");
    end
  end

endmodule
