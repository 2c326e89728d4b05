// Small shift FIFO

module mie_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic             full,
  output logic [WIDTH-1:0] head
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   place [DEPTH];
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_kept;

  // The push may come late, off a long wire, so it only selects the new count
  // and gates the empty flag.
  assign full = count == COUNT_W'(DEPTH);
  assign count_kept = count - COUNT_W'(pop);

  // shift toward the head and load the first free place
  // The head is always place 0, so what follows it starts at a register.
  // Every free place takes the input in every cycle, so the push stays off the
  // data enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (32'(i) + 32'(pop) >= 32'(count))
        place[i] <= push_data;
      else if (pop && i < DEPTH - 1)
        place[i] <= place[i < DEPTH - 1 ? i + 1 : i];
    end
  end

  // count occupied places
  // The empty flag has a flop of its own, because it selects between a queue
  // and its input register at the start of a long path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      empty <= 1'b1;
    end else begin
      count <= push ? count_kept + COUNT_W'(1) : count_kept;
      empty <= !push && count_kept == '0;
    end
  end

  assign head = place[0];

  // catch overflow and underflow
  // The checks start once the reset has read low for four cycles in a row. A
  // simulation may start with the reset tree's plain flops at any value, so
  // the reset can read low for a cycle or two before it really arrives.
  bit reset_seen;
  int reset_cycles;

  initial begin
    reset_seen = 1'b0;
    reset_cycles = 0;
  end

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles >= 3)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert (!(push && full && !pop)) else $error("mie_top_fifo: push into a full FIFO");
      assert (!(pop && empty)) else $error("mie_top_fifo: pop from an empty FIFO");
    end
  end

endmodule
