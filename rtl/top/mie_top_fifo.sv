// Small shift-register FIFO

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

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] fill;

  assign full = (count == COUNT_W'(DEPTH));
  assign head = entry[0];

  // slots kept after a pop
  assign fill = pop ? count - COUNT_W'(1) : count;

  // count occupied slots
  // The empty flag has a flop of its own, because it selects between a queue
  // and its input register at the start of a long path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      empty <= 1'b1;
    end else begin
      count <= fill + COUNT_W'(push);
      empty <= fill == '0 && !push;
    end
  end

  // shift on pop, write behind the last kept slot
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && COUNT_W'(i) == fill)
        entry[i] <= push_data;
      else if (pop && i < DEPTH - 1)
        entry[i] <= entry[i+1];
    end
  end

  // catch overflow and underflow
  // The checks start after the first reset, because a simulation may start
  // with the reset released and the count at any value.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert (!(push && full && !pop)) else $error("mie_top_fifo: push into a full FIFO");
      assert (!(pop && empty)) else $error("mie_top_fifo: pop from an empty FIFO");
    end
  end

endmodule
