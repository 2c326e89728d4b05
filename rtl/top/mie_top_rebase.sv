// Rebase control

module mie_top_rebase
  import mie_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic                     walk_done,

  // requests from the partitions
  input  logic [3:0]               req_valid,
  output logic [3:0]               req_ready,
  input  logic [3:0][PAGE_W-1:0]   req_page,

  // command to all partitions and their done pulses
  output logic [3:0]               cmd_valid,
  output logic [3:0][PAGE_W-1:0]   cmd_page,
  output logic [3:0][CTR_W-1:0]    cmd_old,
  output logic [3:0][CTR_W-1:0]    cmd_new,
  input  logic [3:0]               done,

  // operations on the page's bank
  output logic [3:0]               op_valid,
  input  logic [3:0]               op_ready,
  output logic [1:0]               op_kind,
  output logic [PAGE_W-1:0]        op_page,
  output logic [CTR_W-1:0]         op_count,
  input  logic [3:0]               op_read_valid,
  input  logic [3:0][CTR_W-1:0]    op_read_count,
  input  logic [3:0]               op_end_valid,

  // end messages as the partitions receive them
  input  logic [3:0]               end_valid,
  input  logic [3:0][PAGE_W-1:0]   end_page,

  // status
  output logic                     refused_pulse,
  output logic [PAGE_W-1:0]        refused_page,
  output logic                     completed_pulse,
  output logic                     busy
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_REFUSE = 2'd2;

  typedef enum logic [3:0] {
    R_IDLE,
    R_PICK,
    R_LOCK,
    R_READ,
    R_ISSUE,
    R_REFUSE,
    R_DONE,
    R_WRITE,
    R_END,
    R_DELIVER
  } state_t;

  state_t                 state;
  logic [3:0]             pending;
  logic [PAGE_W-1:0]      pending_page [4];
  logic [1:0]             rr_ptr;
  logic [1:0]             bank;
  logic [3:0]             done_seen;
  logic [3:0]             end_seen;
  logic                   refused;
  logic [CTR_W-1:0]       read_count;
  logic [1:0]             pick_q;
  logic [CTR_W-1:0]       read_q;
  logic [CTR_W-1:0]       new_q;
  logic                   refuse_q;
  logic                   cmd_pulse;

  assign bank = op_page[1:0];
  assign busy = (state != R_IDLE) || (pending != 4'h0);

  // take one request a partition
  assign req_ready = walk_done ? ~pending : 4'h0;

  // pick the next pending page
  logic                   pick_any;
  logic [1:0]             pick_index;

  always_comb begin
    pick_any = 1'b0;
    pick_index = rr_ptr;
    for (int n = 0; n < 4; n++) begin
      if (!pick_any && pending[2'(rr_ptr + 2'(n))]) begin
        pick_any = 1'b1;
        pick_index = 2'(rr_ptr + 2'(n));
      end
    end
  end

  // register the done pulses and end messages beside each partition
  logic [3:0]             done_q;
  logic [3:0]             end_valid_q;
  logic [PAGE_W-1:0]      end_page_q [4];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      done_q <= '0;
      end_valid_q <= '0;
    end else begin
      done_q <= done;
      end_valid_q <= end_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++)
      end_page_q[k] <= end_page[k];
  end

  // A partition's request for the page whose end it receives is merged into
  // that rebase. The end is seen here a cycle after the partition's pins, so
  // every request taken up to the cycle of the end at the pins was sent before
  // the partition saw it, and a request sent after the end is new.
  logic [3:0]             merged;

  always_comb begin
    for (int k = 0; k < 4; k++)
      merged[k] = end_valid_q[k] && pending[k] && pending_page[k] == end_page_q[k];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      pending <= '0;
    else
      pending <= (pending & ~merged) | (req_valid & req_ready);
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (req_valid[k] && req_ready[k])
        pending_page[k] <= req_page[k];
    end
  end

  assign read_count = op_read_count[bank];

  // one page at a time
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= R_IDLE;
      rr_ptr <= '0;
      op_valid <= '0;
      cmd_pulse <= 1'b0;
      cmd_valid <= '0;
      done_seen <= '0;
      end_seen <= '0;
      refused_pulse <= 1'b0;
      completed_pulse <= 1'b0;
    end else begin
      cmd_pulse <= 1'b0;
      cmd_valid <= {4{cmd_pulse}};
      refused_pulse <= 1'b0;
      completed_pulse <= 1'b0;
      case (state)
        R_IDLE: begin
          if (pick_any) begin
            rr_ptr <= pick_index + 2'd1;
            pick_q <= pick_index;
            state <= R_PICK;
          end
        end
        R_PICK: begin
          op_valid <= 4'(1) << pending_page[pick_q][1:0];
          state <= R_LOCK;
        end
        R_LOCK: begin
          if (op_ready[bank]) begin
            op_valid <= '0;
            state <= R_READ;
          end
        end
        R_READ: begin
          if (op_read_valid[bank])
            state <= R_ISSUE;
        end
        R_ISSUE: begin
          if (refuse_q) begin
            op_valid <= 4'(1) << bank;
            refused_pulse <= 1'b1;
            state <= R_REFUSE;
          end else begin
            cmd_pulse <= 1'b1;
            done_seen <= '0;
            state <= R_DONE;
          end
        end
        R_REFUSE: begin
          if (op_ready[bank]) begin
            op_valid <= '0;
            state <= R_END;
          end
        end
        R_DONE: begin
          done_seen <= done_seen | done_q;
          if ((done_seen | done_q) == 4'hF) begin
            op_valid <= 4'(1) << bank;
            state <= R_WRITE;
          end
        end
        R_WRITE: begin
          if (op_ready[bank]) begin
            op_valid <= '0;
            state <= R_END;
          end
        end
        R_END: begin
          if (op_end_valid[bank]) begin
            completed_pulse <= !refused;
            end_seen <= '0;
            state <= R_DELIVER;
          end
        end
        // The next rebase waits until all four partitions hold this end, which
        // bounds the end messages in a crossbar queue to one.
        R_DELIVER: begin
          end_seen <= end_seen | end_valid_q;
          if ((end_seen | end_valid_q) == 4'hF)
            state <= R_IDLE;
        end
      endcase
    end
  end

  // operation fields
  // The picked page is taken a cycle after the pick, and the counter a cycle
  // after its read, so that neither the pick nor the compare and add stand on
  // the long wires from the partitions' requests and to their commands.
  always_ff @(posedge clk_core) begin
    case (state)
      R_PICK: begin
        op_kind <= OP_READ;
        op_page <= pending_page[pick_q];
        refused <= 1'b0;
      end
      R_READ: begin
        if (op_read_valid[bank]) begin
          read_q <= read_count;
          new_q <= read_count + CTR_W'(16);
          refuse_q <= read_count >= CTR_REBASE_LIMIT;
        end
      end
      R_ISSUE: begin
        if (refuse_q) begin
          op_kind <= OP_REFUSE;
          op_count <= read_q;
          refused <= 1'b1;
          refused_page <= op_page;
        end else begin
          op_kind <= OP_WRITE;
          op_count <= new_q;
        end
      end
      default: begin
      end
    endcase
  end

  // Each partition has its own copy of the command, placed beside it. The
  // copies follow the fields every cycle, which stay still from the read of
  // the counter to the end of the rebase, and are valid with cmd_valid.
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      cmd_page[k] <= op_page;
      cmd_old[k] <= read_q;
      cmd_new[k] <= new_q;
    end
  end

  // done pulses come only while a command is out
  // The checks start after the first reset, because a simulation may start
  // with the reset released and the state at any value.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert (!(done_q != 4'h0 && state != R_DONE)) else $error("mie_top_rebase: rebase_done outside a rebase");
      assert (!(state == R_DONE && (done_q & done_seen) != 4'h0)) else $error("mie_top_rebase: second rebase_done from one partition");
    end
  end

endmodule
