// Line hash lanes and fold

module mie_hash #(parameter int TAG_W = 1, parameter int LANES = mie_pkg::HASH_LANES) (
  input  logic clk, input logic rst_n, input logic test_en,
  input  logic in_valid, output logic in_ready, input logic in_last,
  input  logic [255:0] in_data, input logic [255:0] in_hpow, input logic [TAG_W-1:0] in_tag,
  output logic out_valid, output logic [63:0] out_hash, output logic [TAG_W-1:0] out_tag);

  localparam int BLOCKS = 4;
  localparam int PHASES = (BLOCKS + LANES - 1) / LANES;
  localparam int PHASE_W = PHASES > 1 ? $clog2(PHASES) : 1;

  logic [LANES-1:0]       lane_in_valid;
  logic [LANES-1:0][63:0] lane_block;
  logic [LANES-1:0][63:0] lane_power;
  logic [LANES-1:0]       lane_product_valid;
  logic [LANES-1:0][63:0] lane_product;
  logic [PHASE_W-1:0]     phase;
  logic                   last_phase;
  logic [PHASES-1:0][7:0] phase_hot;

  // step through the blocks of a sector
  // Blocks are taken while the sector waits at the input with in_ready low, so
  // the sender must hold a valid sector steady until it is accepted.
  // The phase is also kept one-hot, in eight copies that each select one byte
  // of every lane's block and power, so that no select drives the whole lane.
  if (PHASES > 1) begin : g_phase
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= '0;
        for (int step = 0; step < PHASES; step++) begin
          phase_hot[step] <= {8{step == 0}};
        end
      end else if (in_valid) begin
        phase <= last_phase ? '0 : phase + 1'b1;
        phase_hot <= {phase_hot[PHASES-2:0], phase_hot[PHASES-1]};
      end
    end

    assign last_phase = phase == PHASE_W'(PHASES - 1);
  end else begin : g_single_phase
    assign phase = '0;
    assign phase_hot = '1;
    assign last_phase = 1'b1;
  end

  assign in_ready = last_phase;

  // hand each lane its block and key power
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_in_valid[lane] = 1'b0;
      lane_block[lane] = '0;
      lane_power[lane] = '0;
      for (int step = 0; step < PHASES; step++) begin
        if (step * LANES + lane < BLOCKS) begin
          if (int'(phase) == step) begin
            lane_in_valid[lane] = in_valid;
          end
          for (int bit_index = 0; bit_index < 64; bit_index++) begin
            lane_block[lane][bit_index] = lane_block[lane][bit_index]
                                        | (phase_hot[step][bit_index / 8] & in_data[64 * (step * LANES + lane) + bit_index]);
            lane_power[lane][bit_index] = lane_power[lane][bit_index]
                                        | (phase_hot[step][bit_index / 8] & in_hpow[64 * (BLOCKS - 1 - step * LANES - lane) + bit_index]);
          end
        end
      end
    end
  end

  // carry the phase, sector flag and tag beside the lanes
  logic [1:0]            step_valid;
  logic                  step_first;
  logic [1:0]            step_last;
  logic [1:0]            step_sector_last;
  logic [1:0][TAG_W-1:0] step_tag;

  always_ff @(posedge clk) begin
    step_sector_last <= {step_sector_last[0], in_last};
    step_tag <= {step_tag[0], in_tag};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[0], in_valid};
    end
  end

  if (PHASES > 1) begin : g_step_phase
    logic [1:0][PHASE_W-1:0] step_phase;

    always_ff @(posedge clk) begin
      step_phase <= {step_phase[0], phase};
    end

    for (genvar stage = 0; stage < 2; stage++) begin : g_stage
      assign step_last[stage] = step_phase[stage] == PHASE_W'(PHASES - 1);
    end

    assign step_first = step_phase[1] == '0;
  end else begin : g_step_single_phase
    assign step_first = 1'b1;
    assign step_last = '1;
  end

  // run the lanes
  // A lane that is idle in the last phase of a sector (three lanes) keeps an
  // old product, so only such a lane has its own valid terms and mask.
  logic [LANES-1:0][63:0] lane_term;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    if ((PHASES - 1) * LANES + lane >= BLOCKS) begin : g_part_time
      assign lane_product_valid[lane] = step_valid[0] & ~step_last[0];
      assign lane_term[lane] = lane_product[lane] & {64{~step_last[1]}};
    end else begin : g_full_time
      assign lane_product_valid[lane] = step_valid[0];
      assign lane_term[lane] = lane_product[lane];
    end

    mie_gf64_mul u_mul (
      .clk           (clk),
      .test_en       (test_en),
      .in_valid      (lane_in_valid[lane]),
      .product_valid (lane_product_valid[lane]),
      .in_a          (lane_block[lane]),
      .in_b          (lane_power[lane]),
      .out_product   (lane_product[lane])
    );
  end

  // add the lane products of one phase
  logic [63:0] phase_sum;

  always_comb begin
    phase_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      phase_sum = phase_sum ^ lane_term[lane];
    end
  end

  // register the sector sum, which also accumulates the phases
  // The fold then starts from a register, because the lane sum and the fold's
  // XOR trees together come too near the period.
  logic [63:0]      sector_sum;
  logic [63:0]      sum;
  logic             sum_clk;
  logic             sum_valid;
  logic             sum_sector_last;
  logic [TAG_W-1:0] sum_tag;

  assign sector_sum = step_first ? phase_sum : sum ^ phase_sum;

  mie_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (step_valid[1]),
    .test_enable (test_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= sector_sum;
  end

  always_ff @(posedge clk) begin
    sum_sector_last <= step_sector_last[1];
    sum_tag <= step_tag[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= step_valid[1] & step_last[1];
    end
  end

  // hold H^4 of the line until its sector 0 sum is ready
  // H^4 and the fold product are held by their clock gates alone, so hashes
  // are only correct while test_en is low.
  logic [63:0] line_power;
  logic        line_power_clk;
  logic [63:0] fold_power;
  logic        fold_power_clk;

  mie_clock_gate u_line_power_gate (
    .clk         (clk),
    .enable      (in_valid & in_ready & ~in_last),
    .test_enable (test_en),
    .gated_clk   (line_power_clk)
  );

  always_ff @(posedge line_power_clk) begin
    line_power <= in_hpow[255:192];
  end

  mie_clock_gate u_fold_power_gate (
    .clk         (clk),
    .enable      (step_valid[1] & step_last[1] & ~step_sector_last[1]),
    .test_enable (test_en),
    .gated_clk   (fold_power_clk)
  );

  always_ff @(posedge fold_power_clk) begin
    fold_power <= line_power;
  end

  // fold sector 0 by H^4
  logic [63:0] fold_product;
  logic        fold_product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_product_valid <= 1'b0;
    end else begin
      fold_product_valid <= sum_valid & ~sum_sector_last;
    end
  end

  mie_gf64_mul u_fold (
    .clk           (clk),
    .test_en       (test_en),
    .in_valid      (sum_valid & ~sum_sector_last),
    .product_valid (fold_product_valid),
    .in_a          (sum),
    .in_b          (fold_power),
    .out_product   (fold_product)
  );

  // hold sector 1 until the fold is done
  logic [63:0] second_sum;
  logic        second_clk;

  mie_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (sum_valid & sum_sector_last),
    .test_enable (test_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_sum <= sum;
    out_tag <= sum_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid & sum_sector_last;
    end
  end

  assign out_hash = fold_product ^ second_sum;

`ifndef SYNTHESIS
  // check the lane count and the input protocol
  initial begin
    assert (LANES >= 1 && LANES <= BLOCKS)
      else $error("mie_hash: LANES must be 1 to 4, not %0d", LANES);
  end

  // The checks stay off while the reset is unknown, as it is for the first
  // cycles after power-up, until the reset reaches its register copies. A
  // two-state simulation starts them at any value, so the checks also wait
  // for six reset cycles in a row.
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) in_valid && !in_ready |=> in_valid && $stable(in_data) && $stable(in_hpow) && $stable(in_last) && $stable(in_tag))
    else $error("mie_hash: sector changed or withdrawn before it was accepted");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) phase_hot[phase] == 8'hFF && $countones(phase_hot) == 8)
    else $error("mie_hash: one-hot phase copies out of step with the phase");

  logic expect_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_second <= 1'b0;
    end else if (in_valid && in_ready) begin
      expect_second <= !in_last;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) in_valid && in_ready |-> in_last == expect_second)
    else $error("mie_hash: sectors of a line out of order");
`endif

endmodule
