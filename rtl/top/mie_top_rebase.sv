// Rebase control

module mie_top_rebase
  import mie_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic [3:0]               side_rst_n,
  input  logic [3:0]               side_walk_done,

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
  output logic [1:0]               op_kind,
  output logic [PAGE_W-1:0]        op_page,
  output logic [CTR_W-1:0]         op_count,
  input  logic [3:0]               op_read_valid,
  input  logic [3:0][CTR_CODE_W-1:0] op_read_code,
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
    R_PAGE,
    R_LOCK,
    R_READ,
    R_DECODE,
    R_ADD,
    R_ISSUE,
    R_DONE,
    R_END,
    R_DELIVER,
    R_SETTLE
  } state_t;

  state_t                 state;
  logic [3:0]             pending;
  logic [PAGE_W-1:0]      pending_page [4];
  logic [3:0]             pending_seen;
  logic [PAGE_W-1:0]      page_seen [4];
  logic [1:0]             rr_ptr;
  logic [1:0]             bank;
  logic [3:0]             done_seen;
  logic [3:0]             end_seen;
  logic                   refused;
  logic [1:0]             pick_q;
  logic [CTR_CODE_W-1:0]  read_code;
  logic [CTR_W-1:0]       read_q;
  logic [CTR_W-1:0]       new_q;
  logic                   refuse_q;
  logic                   cmd_pulse;
  logic [PAGE_W-1:0]      pick_page;
  logic [1:0]             op_bank;

  assign bank = op_bank;
  assign busy = (state != R_IDLE) || (pending != 4'h0) || (pending_seen != 4'h0);

  // register the done pulses and end messages beside each partition
  // The pulses take a second register on their way to the control, because
  // partitions 0 and 3 stand up to 600 um from it.
  logic [3:0]             done_q;
  logic [3:0]             end_valid_q;
  logic [PAGE_W-1:0]      end_page_q [4];
  logic [3:0]             done_mid;
  logic [3:0]             end_valid_mid;

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (!side_rst_n[k]) begin
        done_q[k] <= 1'b0;
        end_valid_q[k] <= 1'b0;
      end else begin
        done_q[k] <= done[k];
        end_valid_q[k] <= end_valid[k];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      done_mid <= '0;
      end_valid_mid <= '0;
    end else begin
      done_mid <= done_q;
      end_valid_mid <= end_valid_q;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++)
      end_page_q[k] <= end_page[k];
  end

  // hold one request a partition beside it
  // A partition's request for the page whose end it receives is merged into
  // that rebase. The end is seen here a cycle after the partition's pins, so
  // every request taken up to the cycle of the end at the pins was sent before
  // the partition saw it, and a request sent after the end is new. The ready
  // is registered from the next pending flag, so that the partition's pin is
  // driven by a register beside it.
  logic [3:0]             merged;
  logic [3:0]             pending_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      merged[k] = end_valid_q[k] && pending[k] && pending_page[k] == end_page_q[k];
      pending_next[k] = (pending[k] && !merged[k]) || (req_valid[k] && req_ready[k]);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (!side_rst_n[k]) begin
        pending[k] <= 1'b0;
        req_ready[k] <= 1'b0;
      end else begin
        pending[k] <= pending_next[k];
        req_ready[k] <= side_walk_done[k] && !pending_next[k];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (req_valid[k] && req_ready[k])
        pending_page[k] <= req_page[k];
    end
  end

  // copy the requests to the control, a cycle late
  // A page stays still while its request is pending, so its copy is good
  // whenever the pending copy is set. A merge clears a request a cycle
  // before its copy, so the control waits a cycle after each rebase.
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      pending_seen <= '0;
    else
      pending_seen <= pending;
  end

  // The pages pass a second copy, so that the pick's select stands a whole
  // wire away from the partitions. It is ready by the cycle after the pick,
  // when it is first read.
  logic [PAGE_W-1:0]      page_near [4];

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      page_seen[k] <= pending_page[k];
      page_near[k] <= page_seen[k];
    end
  end

  // pick the next pending page
  logic                   pick_any;
  logic [1:0]             pick_index;

  always_comb begin
    pick_any = 1'b0;
    pick_index = rr_ptr;
    for (int n = 0; n < 4; n++) begin
      if (!pick_any && pending_seen[2'(rr_ptr + 2'(n))]) begin
        pick_any = 1'b1;
        pick_index = 2'(rr_ptr + 2'(n));
      end
    end
  end

  // register the banks' answers beside the control
  logic [3:0]             read_valid_q;
  logic [CTR_CODE_W-1:0]  read_code_q [4];
  logic                   op_end_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_valid_q <= '0;
      op_end_q <= 1'b0;
    end else begin
      read_valid_q <= op_read_valid;
      op_end_q <= op_end_valid != 4'h0;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 4; b++)
      read_code_q[b] <= op_read_code[b];
  end

  // one page at a time
  // An operation is a one-cycle valid, which the bank registers and always
  // takes, because it has finished the one before.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= R_IDLE;
      rr_ptr <= '0;
      op_valid <= '0;
      cmd_pulse <= 1'b0;
      done_seen <= '0;
      end_seen <= '0;
      refused_pulse <= 1'b0;
      completed_pulse <= 1'b0;
    end else begin
      cmd_pulse <= 1'b0;
      op_valid <= '0;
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
        R_PICK:
          state <= R_PAGE;
        R_PAGE:
          state <= R_LOCK;
        R_LOCK: begin
          op_valid <= 4'(1) << bank;
          state <= R_READ;
        end
        R_READ: begin
          if (read_valid_q[bank])
            state <= R_DECODE;
        end
        R_DECODE:
          state <= R_ADD;
        R_ADD:
          state <= R_ISSUE;
        R_ISSUE: begin
          if (refuse_q) begin
            op_valid <= 4'(1) << bank;
            refused_pulse <= 1'b1;
            state <= R_END;
          end else begin
            cmd_pulse <= 1'b1;
            done_seen <= '0;
            state <= R_DONE;
          end
        end
        // The done pulses and end messages are gathered a cycle before they
        // are counted, which keeps the wires from the partitions apart from
        // the control.
        R_DONE: begin
          done_seen <= done_seen | done_mid;
          if (done_seen == 4'hF) begin
            op_valid <= 4'(1) << bank;
            state <= R_END;
          end
        end
        R_END: begin
          if (op_end_q) begin
            completed_pulse <= !refused;
            end_seen <= '0;
            state <= R_DELIVER;
          end
        end
        // The next rebase waits until all four partitions hold this end, which
        // bounds the end messages in a crossbar queue to one.
        R_DELIVER: begin
          end_seen <= end_seen | end_valid_mid;
          if (end_seen == 4'hF)
            state <= R_SETTLE;
        end
        R_SETTLE:
          state <= R_IDLE;
        default:
          state <= R_IDLE;
      endcase
    end
  end

  // check and correct the bank's counter
  // The bank sends the stored code word. A counter that cannot be corrected
  // is replaced by the rebase limit, so that the rebase is refused.
  logic [CTR_W-1:0]       read_data;
  logic                   read_uncorrectable;

  mie_top_secded_dec u_decode (
    .code          (read_code),
    .data          (read_data),
    .corrected     (),
    .uncorrectable (read_uncorrectable)
  );

  // operation fields
  // The picked page passes two registers after the pick. The code word is
  // taken a cycle after it arrives, checked in the next cycle and added to in
  // the one after, so that neither the pick nor the check, compare and add
  // stand on the long wires from the partitions' requests and to the banks.
  always_ff @(posedge clk_core) begin
    case (state)
      R_PICK: begin
        pick_page <= page_near[pick_q];
        refused <= 1'b0;
      end
      R_PAGE: begin
        op_kind <= OP_READ;
        op_page <= pick_page;
        op_bank <= pick_page[1:0];
      end
      R_READ: begin
        if (read_valid_q[bank])
          read_code <= read_code_q[bank];
      end
      R_DECODE:
        read_q <= read_uncorrectable ? CTR_REBASE_LIMIT : read_data;
      R_ADD: begin
        new_q <= read_q + CTR_W'(16);
        refuse_q <= read_q >= CTR_REBASE_LIMIT;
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

  // Each partition has three copies of the command, the last placed beside
  // it, and the valid passes three registers with them. The copies follow the
  // fields every cycle, which stay still from the read of the counter to the
  // end of the rebase.
  logic [3:0]             cmd_valid_mid;
  logic [3:0]             cmd_valid_near;
  logic [PAGE_W-1:0]      cmd_page_mid [4];
  logic [CTR_W-1:0]       cmd_old_mid [4];
  logic [CTR_W-1:0]       cmd_new_mid [4];
  logic [PAGE_W-1:0]      cmd_page_near [4];
  logic [CTR_W-1:0]       cmd_old_near [4];
  logic [CTR_W-1:0]       cmd_new_near [4];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cmd_valid_mid <= '0;
      cmd_valid_near <= '0;
    end else begin
      cmd_valid_mid <= {4{cmd_pulse}};
      cmd_valid_near <= cmd_valid_mid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (!side_rst_n[k])
        cmd_valid[k] <= 1'b0;
      else
        cmd_valid[k] <= cmd_valid_near[k];
    end
  end

  logic [PAGE_W-1:0]      cmd_page_out [4];
  logic [CTR_W-1:0]       cmd_old_out [4];
  logic [CTR_W-1:0]       cmd_new_out [4];

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      cmd_page_mid[k] <= op_page;
      cmd_old_mid[k] <= read_q;
      cmd_new_mid[k] <= new_q;
      cmd_page_near[k] <= cmd_page_mid[k];
      cmd_old_near[k] <= cmd_old_mid[k];
      cmd_new_near[k] <= cmd_new_mid[k];
      cmd_page_out[k] <= cmd_page_near[k];
      cmd_old_out[k] <= cmd_old_near[k];
      cmd_new_out[k] <= cmd_new_near[k];
    end
  end

  // The copies beside the partitions are arrays of their own, so that each
  // keeps its partition's number in its name for the layout's fences.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cmd_page[k] = cmd_page_out[k];
      cmd_old[k] = cmd_old_out[k];
      cmd_new[k] = cmd_new_out[k];
    end
  end

  // done pulses come only while a command is out, and the picked page's copy
  // matches its request
  // The checks start once the reset has read low for four cycles in a row. A
  // simulation may start with the reset tree's plain flops at any value, so
  // the reset can read low for a cycle or two before it really arrives.
  bit reset_seen;
  int reset_cycles;

  initial begin
    reset_seen = 1'b0;
    reset_cycles = 0;
  end

  always @(posedge clk_core) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles >= 3)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert (!(done_mid != 4'h0 && state != R_DONE)) else $error("mie_top_rebase: rebase_done outside a rebase");
      assert (!(state == R_DONE && (done_mid & done_seen) != 4'h0)) else $error("mie_top_rebase: second rebase_done from one partition");
      assert (!(state == R_PICK && page_near[pick_q] != pending_page[pick_q])) else $error("mie_top_rebase: picked page copy out of date");
    end
  end

endmodule
