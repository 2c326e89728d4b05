// Small FIFO with a free place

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

  // The FIFO has one place more than it holds, so the place behind the last
  // item is always free and takes the input in every cycle. Push and pop move
  // only the one-hot pointers, and stay off the data enables.
  localparam int PLACES = DEPTH + 1;
  localparam int COUNT_W = $clog2(PLACES + 1);

  logic [WIDTH-1:0]   place [PLACES];
  logic [PLACES-1:0]  write_at;
  logic [PLACES-1:0]  read_at;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_kept;

  // The push may come late, off a long wire, so it only selects the new count
  // and gates the empty flag.
  assign full = count == COUNT_W'(DEPTH);
  assign count_kept = count - COUNT_W'(pop);

  // write the free place
  always_ff @(posedge clk) begin
    for (int i = 0; i < PLACES; i++) begin
      if (write_at[i])
        place[i] <= push_data;
    end
  end

  // count occupied places
  // The empty flag has a flop of its own, because it selects between a queue
  // and its input register at the start of a long path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_at <= PLACES'(1);
      read_at <= PLACES'(1);
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (push)
        write_at <= {write_at[PLACES-2:0], write_at[PLACES-1]};
      if (pop)
        read_at <= {read_at[PLACES-2:0], read_at[PLACES-1]};
      count <= push ? count_kept + COUNT_W'(1) : count_kept;
      empty <= !push && count_kept == '0;
    end
  end

  // read the head by its one-hot pointer
  always_comb begin
    head = '0;
    for (int i = 0; i < PLACES; i++) begin
      if (read_at[i])
        head = head | place[i];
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
