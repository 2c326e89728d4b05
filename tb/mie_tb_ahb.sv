// AHB-Lite master for single transfers

module mie_tb_ahb (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  typedef enum logic [1:0] {IDLE, ADDRESS, DATA} phase_t;

  localparam int TIMEOUT_CYCLES = 2000;

  phase_t      phase;
  int          request_id;
  int          done_id;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [2:0]  request_size;
  logic [31:0] result_rdata;
  logic        result_error;
  logic        result_aborted;
  logic        error_first;
  int          protocol_errors;
  longint      cycle;
  bit          through_reset;

  initial begin
    phase = IDLE;
    request_id = 0;
    done_id = 0;
    request_write = 1'b0;
    request_addr = '0;
    request_wdata = '0;
    request_size = 3'd2;
    result_rdata = '0;
    result_error = 1'b0;
    result_aborted = 1'b0;
    error_first = 1'b0;
    protocol_errors = 0;
    since_release = 0;
    since_assert = 0;
    cycle = 0;
    through_reset = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // run one transfer; status 0 done, 1 cut by reset, 2 timed out
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output logic error,
                        output int status);
    int waited;
    @(negedge clk);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_size = size;
    request_id++;
    waited = 0;
    while (done_id != request_id && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    rdata = result_rdata;
    error = result_error;
    if (done_id != request_id)
      status = 2;
    else if (result_aborted)
      status = 1;
    else
      status = 0;
  endtask

  // the same, started at once; call at a falling edge
  task automatic access_now(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error,
                            output int status);
    int waited;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_size = size;
    request_id++;
    waited = 0;
    while (done_id != request_id && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    rdata = result_rdata;
    error = result_error;
    if (done_id != request_id)
      status = 2;
    else if (result_aborted)
      status = 1;
    else
      status = 0;
  endtask

  function automatic bit busy();
    return phase != IDLE;
  endfunction

  // Outside a data phase the slave shows ready and OKAY. The check starts some cycles after the
  // reset is released, because the slave leaves reset through its synchronizer, and inside the
  // reset the slave must hold ready low once the reset has reached it, but in the second cycle of
  // an ERROR response, with which it refuses a transfer taken in reset.
  localparam int RESET_SETTLE_CYCLES = 6;
  int          since_release;
  int          since_assert;
  logic        error_wait;

  // the last cycle was the first of an ERROR response
  always @(posedge clk)
    error_wait <= hresp === 1'b1 && hreadyout === 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      since_release <= 0;
      since_assert <= since_assert + 1;
      if (since_assert >= 2 && hreadyout !== 1'b0 && !(hreadyout === 1'b1 && hresp === 1'b1 && error_wait)) begin
        protocol_errors <= protocol_errors + 1;
        $display("BENCH ERROR ahb: hreadyout %b in reset at fabric cycle %0d", hreadyout, cycle);
      end
    end else begin
      since_assert <= 0;
      if (since_release < RESET_SETTLE_CYCLES)
        since_release <= since_release + 1;
      else if (phase == IDLE && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        protocol_errors <= protocol_errors + 1;
        $display("BENCH ERROR ahb: hreadyout %b hresp %b with no transfer at fabric cycle %0d", hreadyout, hresp,
                 cycle);
      end
    end
  end

  // Drive address and data phases, on the bus's ready. In reset the master drops its transfer,
  // unless it is set to go on through the reset, as a master on another reset does.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n && !through_reset) begin
      if (phase != IDLE || request_id != done_id) begin
        result_aborted <= 1'b1;
        result_error <= 1'b0;
        done_id <= request_id;
      end
      phase <= IDLE;
      hsel <= 1'b0;
      htrans <= 2'b00;
      error_first <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (request_id != done_id) begin
            hsel <= 1'b1;
            haddr <= request_addr;
            htrans <= 2'b10;
            hwrite <= request_write;
            hsize <= request_size;
            phase <= ADDRESS;
          end
        end
        ADDRESS: begin
          if (hready) begin
            hsel <= 1'b0;
            htrans <= 2'b00;
            hwdata <= request_write ? request_wdata : 32'h0;
            phase <= DATA;
            error_first <= 1'b0;
          end
        end
        DATA: begin
          if (hready) begin
            if (hresp && !error_first) begin
              protocol_errors <= protocol_errors + 1;
              $display("BENCH ERROR ahb: ERROR response without its first cycle at fabric cycle %0d", cycle);
            end
            result_rdata <= hrdata;
            result_error <= hresp;
            result_aborted <= 1'b0;
            done_id <= request_id;
            phase <= IDLE;
          end else begin
            error_first <= hresp;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

endmodule
