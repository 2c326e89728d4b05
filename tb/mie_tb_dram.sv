// DRAM scheduler model of one pseudo-channel

module mie_tb_dram
  import mie_pkg::*;
#(
  parameter logic [1:0] PC_ID = 2'd0
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                req_valid,
  output logic                req_ready,
  input  logic                req_write,
  input  logic [ADDR_W-1:0]   req_addr,
  input  logic [SECTOR_W-1:0] req_wdata,
  input  logic [SBAND_W-1:0]  req_sband,

  output logic                rsp_valid,
  input  logic                rsp_ready,
  output logic [SECTOR_W-1:0] rsp_rdata,
  output logic [SBAND_W-1:0]  rsp_sband
);

  typedef struct {
    longint        due;
    logic [287:0]  word;
  } return_t;

  logic [287:0] store [logic [ADDR_W-1:0]];
  return_t      pending [$];
  logic [31:0]  seed;
  int           latency;
  int           jitter;
  int           ready_pct;
  int           gap_pct;
  longint       cycle;
  longint       last_due;

  initial begin
    seed = 32'h5EED_0000;
    latency = 24;
    jitter = 0;
    ready_pct = 100;
    gap_pct = 0;
    cycle = 0;
    last_due = 0;
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_rdata = '0;
    rsp_sband = '0;
  end

  // set latency, jitter and back-pressure
  task automatic configure(input int new_latency, input int new_jitter, input int new_ready_pct,
                           input int new_gap_pct);
    latency = new_latency;
    jitter = new_jitter;
    ready_pct = new_ready_pct;
    gap_pct = new_gap_pct;
  endtask

  task automatic set_seed(input logic [31:0] new_seed);
    seed = new_seed;
  endtask

  function automatic logic [287:0] peek(input logic [ADDR_W-1:0] addr);
    if (store.exists(addr))
      return store[addr];
    return mie_tb_pkg::undefined_sector(seed, PC_ID, addr);
  endfunction

  function automatic int outstanding();
    return pending.size();
  endfunction

  task automatic poke(input logic [ADDR_W-1:0] addr, input logic [287:0] word);
    store[addr] = word;
  endtask

  // accept requests, keep order, return after the latency
  always @(posedge clk) begin
    logic [287:0] word;
    logic         valid_next;
    longint       due;
    cycle <= cycle + 1;
    if (!rst_n) begin
      pending.delete();
      last_due = 0;
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      valid_next = rsp_valid;
      if (rsp_valid && rsp_ready) begin
        void'(pending.pop_front());
        valid_next = 1'b0;
      end

      if (req_valid && req_ready) begin
        if (req_write) begin
          store[req_addr] = {req_sband, req_wdata};
        end else begin
          word = peek(req_addr);
          due = cycle + latency;
          if (jitter > 0)
            due += $urandom_range(jitter);
          if (due < last_due)
            due = last_due;
          last_due = due;
          pending.push_back('{due: due, word: word});
        end
      end

      if (!valid_next && pending.size() > 0 && pending[0].due <= cycle)
        valid_next = ($urandom_range(99) >= gap_pct);
      rsp_valid <= valid_next;
      if (valid_next) begin
        rsp_rdata <= pending[0].word[255:0];
        rsp_sband <= pending[0].word[287:256];
      end
      req_ready <= ($urandom_range(99) < ready_pct);
    end
  end

endmodule
