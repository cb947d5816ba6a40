// Lane sum, residual and power

module nle_sum
  import nle_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             burst_start,
  input  logic                             est_valid,
  input  logic                             est_pol,
  input  logic [LANES-1:0][LANE_EST_W-1:0] lane_est_re,
  input  logic [LANES-1:0][LANE_EST_W-1:0] lane_est_im,
  input  logic                             err_load,
  input  logic [31:0]                      err_word,
  output logic [RES_W-1:0]                 res_x_re,
  output logic [RES_W-1:0]                 res_x_im,
  output logic [RES_W-1:0]                 res_y_re,
  output logic [RES_W-1:0]                 res_y_im,
  output logic [POWER_W-1:0]               est_power,
  output logic [POWER_W-1:0]               res_power,
  output logic                             est_sat
);

  localparam int SUM_W = LANE_EST_W + 2;
  localparam int QUOTIENT_W = SUM_W - FRAC_BITS + 1;
  localparam int LOW_LANES = LANES / 2;
  localparam int EST_SQUARE_W = 2 * EST_W - 1;
  localparam int RES_SQUARE_W = 2 * RES_W - 2;
  localparam int STAGES = 7;

  // Stage valid flags
  logic [STAGES:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], est_valid};
    end
  end

  // Open the pipeline clock while a symbol passes
  logic pipe_clk;

  nle_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (est_valid | (|valid[STAGES-1:1]) | rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Polarization of each stage
  logic [4:1] pol;

  always_ff @(posedge pipe_clk) begin
    pol <= {pol[3:1], est_pol};
  end

  // Hold the error word of the current symbol
  logic        err_clk;
  logic [31:0] err_held;

  nle_clock_gate u_err_gate (
    .clk         (clk),
    .enable      (err_load | rst),
    .test_enable (scan_en),
    .gated_clk   (err_clk)
  );

  always_ff @(posedge err_clk) begin
    err_held <= err_word;
  end

  // Residual register clocks, one per polarization
  logic res_x_clk;
  logic res_y_clk;

  nle_clock_gate u_res_x_gate (
    .clk         (clk),
    .enable      ((valid[3] & ~pol[3]) | rst),
    .test_enable (scan_en),
    .gated_clk   (res_x_clk)
  );

  nle_clock_gate u_res_y_gate (
    .clk         (clk),
    .enable      ((valid[3] & pol[3]) | rst),
    .test_enable (scan_en),
    .gated_clk   (res_y_clk)
  );

  // Per component: 0 is real, 1 is imaginary
  logic [1:0]                  clamp;
  logic [1:0][RES_W-1:0]       res_x;
  logic [1:0][RES_W-1:0]       res_y;
  logic [1:0][EST_SQUARE_W:0]  est_square_sum;
  logic [1:0][RES_SQUARE_W:0]  res_square_sum;

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic [LANES-1:0][LANE_EST_W-1:0] lane_est;
    logic [1:0][SUM_W-1:0]            partial_next;
    logic [1:0][SUM_W-1:0]            partial;
    logic [SUM_W-1:0]                 total;
    logic                             round_up;
    logic [QUOTIENT_W-1:0]            quotient;
    logic [EST_W-1:0]                 estimate_next;
    logic [EST_W-1:0]                 estimate;
    logic [ERR_W-1:0]                 error;
    logic [RES_W-1:0]                 residual_next;
    logic [RES_W-1:0]                 residual;
    logic [EST_W-1:0]                 est_operand;
    logic [RES_W-1:0]                 res_operand;
    logic [EST_SQUARE_W-1:0]          est_square;
    logic [RES_SQUARE_W-1:0]          res_square;

    assign lane_est = (c == 0) ? lane_est_re : lane_est_im;

    // Add each half of the lanes
    always_comb begin
      partial_next = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane < LOW_LANES) begin
          partial_next[0] = partial_next[0] + SUM_W'($signed(lane_est[lane]));
        end else begin
          partial_next[1] = partial_next[1] + SUM_W'($signed(lane_est[lane]));
        end
      end
    end

    always_ff @(posedge pipe_clk) begin
      partial <= partial_next;
    end

    // Add the two halves
    always_ff @(posedge pipe_clk) begin
      total <= partial[0] + partial[1];
    end

    // Round half away from zero, so a negative tie rounds down
    assign round_up = total[FRAC_BITS-1] && (!total[SUM_W-1] || (|total[FRAC_BITS-2:0]));
    assign quotient = {total[SUM_W-1], total[SUM_W-1:FRAC_BITS]} + QUOTIENT_W'(round_up);

    // Saturate to the error scale
    assign clamp[c] = !((&quotient[QUOTIENT_W-1:EST_W-1]) || !(|quotient[QUOTIENT_W-1:EST_W-1]));

    always_comb begin
      if (!clamp[c]) begin
        estimate_next = quotient[EST_W-1:0];
      end else if (quotient[QUOTIENT_W-1]) begin
        estimate_next = {1'b1, {(EST_W - 1){1'b0}}};
      end else begin
        estimate_next = {1'b0, {(EST_W - 1){1'b1}}};
      end
    end

    always_ff @(posedge pipe_clk) begin
      estimate <= estimate_next;
    end

    // Subtract from the error of this polarization
    assign error = pol[3] ? err_held[16 + 8 * c +: ERR_W] : err_held[8 * c +: ERR_W];
    assign residual_next = RES_W'($signed(error)) - RES_W'($signed(estimate));

    always_ff @(posedge res_x_clk) begin
      res_x[c] <= residual_next;
    end

    always_ff @(posedge res_y_clk) begin
      res_y[c] <= residual_next;
    end

    // Register the operands, then square the estimate and the residual
    assign residual = pol[4] ? res_y[c] : res_x[c];

    always_ff @(posedge pipe_clk) begin
      est_operand <= estimate;
      res_operand <= residual;
    end

    always_ff @(posedge pipe_clk) begin
      est_square <= EST_SQUARE_W'($signed(est_operand) * $signed(est_operand));
      res_square <= RES_SQUARE_W'($signed(res_operand) * $signed(res_operand));
    end

    assign est_square_sum[c] = {1'b0, est_square};
    assign res_square_sum[c] = {1'b0, res_square};
  end

  // Flag a clamped component
  always_ff @(posedge clk) begin
    if (rst) begin
      est_sat <= 1'b0;
    end else begin
      est_sat <= valid[2] & (|clamp);
    end
  end

  assign res_x_re = res_x[0];
  assign res_x_im = res_x[1];
  assign res_y_re = res_y[0];
  assign res_y_im = res_y[1];

  // Add both components
  logic [EST_SQUARE_W:0] est_energy;
  logic [RES_SQUARE_W:0] res_energy;

  always_ff @(posedge pipe_clk) begin
    est_energy <= est_square_sum[0] + est_square_sum[1];
    res_energy <= res_square_sum[0] + res_square_sum[1];
  end

  // Accumulate both powers over the burst in two halves. The carry out of
  // the low half is added to the high half one cycle later, so the sums are
  // exact one cycle after the last symbol, long before the record is formed.
  localparam int POWER_LOW_W = POWER_W / 2;
  localparam int POWER_HIGH_W = POWER_W - POWER_LOW_W;

  logic                    power_accumulate;
  logic [POWER_LOW_W:0]    est_low_sum;
  logic [POWER_LOW_W:0]    res_low_sum;
  logic [POWER_LOW_W-1:0]  est_low;
  logic [POWER_LOW_W-1:0]  res_low;
  logic [POWER_HIGH_W-1:0] est_high;
  logic [POWER_HIGH_W-1:0] res_high;
  logic                    est_carry;
  logic                    res_carry;
  logic                    power_clk;

  assign power_accumulate = valid[STAGES];
  assign est_low_sum = (POWER_LOW_W+1)'(est_low) + (POWER_LOW_W+1)'(est_energy);
  assign res_low_sum = (POWER_LOW_W+1)'(res_low) + (POWER_LOW_W+1)'(res_energy);

  nle_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (power_accumulate | est_carry | res_carry | burst_start | rst),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk) begin
    if (rst || burst_start) begin
      est_low <= '0;
      res_low <= '0;
      est_high <= '0;
      res_high <= '0;
      est_carry <= 1'b0;
      res_carry <= 1'b0;
    end else begin
      if (power_accumulate) begin
        est_low <= est_low_sum[POWER_LOW_W-1:0];
        res_low <= res_low_sum[POWER_LOW_W-1:0];
      end
      est_carry <= power_accumulate & est_low_sum[POWER_LOW_W];
      res_carry <= power_accumulate & res_low_sum[POWER_LOW_W];
      est_high <= est_high + POWER_HIGH_W'(est_carry);
      res_high <= res_high + POWER_HIGH_W'(res_carry);
    end
  end

  assign est_power = {est_high, est_low};
  assign res_power = {res_high, res_low};

endmodule
