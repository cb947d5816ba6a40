// Corydon-NLE lane

module nle_lane
  import nle_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  input  logic                                   run,
  input  logic                                   ctl_valid,
  input  logic                                   ctl_pol,
  input  logic [ENTRY_W-1:0]                     ctl_entry,
  input  logic [PERIOD_W-1:0]                    ctl_period,
  input  logic                                   ctl_est_on,
  input  logic                                   ctl_corr_on,
  input  logic                                   ctl_first,
  input  logic [SYM_W-1:0]                       n_sym,
  input  logic [PAIR_W-1:0]                      pair,

  output logic [PORTS_PER_LANE-1:0][SLOT_W-1:0]  hist_raddr,
  input  logic [PORTS_PER_LANE-1:0][DEC_W-1:0]   hist_rdata,

  input  logic [RES_W-1:0]                       res_x_re,
  input  logic [RES_W-1:0]                       res_x_im,
  input  logic [RES_W-1:0]                       res_y_re,
  input  logic [RES_W-1:0]                       res_y_im,

  output logic                                   est_valid,
  output logic                                   est_pol,
  output logic [LANE_EST_W-1:0]                  est_re,
  output logic [LANE_EST_W-1:0]                  est_im,
  output logic                                   acc_sat,

  input  logic                                   win_valid,
  input  logic                                   win_we,
  input  logic [ACC_ADDR_W-1:0]                  win_addr,
  input  logic [ACC_WORD_W-1:0]                  win_wdata,
  input  logic [ACC_WORD_W-1:0]                  win_wmask,
  output logic [ACC_WORD_W-1:0]                  win_rdata
);

  localparam int ENTRIES = (TERMS + LANES - 1) / LANES;
  localparam int LAST_STAGE = 12;
  localparam int BOUND_W = OFFSET_W + 1;
  localparam int EST_PROD_W = 19;
  localparam int CORR_PROD_W = 17;
  localparam int ROUND_BITS = 5;

  // Former and port numbering: former 0 is the correlation symbol j-1,
  // former 1 the estimate symbol j
  localparam int CORR = 0;
  localparam int EST = 1;

  typedef struct packed {
    logic               valid;
    logic               pol;
    logic [ENTRY_W-1:0] entry;
    logic               est_on;
    logic               corr_on;
    logic               first;
  } control_t;

  // Multiply a decision level by one component {sign, magnitude}
  function automatic logic signed [TRIPLET_W-1:0] scale(
    input logic signed [TRIPLET_W-1:0] value,
    input logic [1:0]                  code
  );
    logic signed [TRIPLET_W-1:0] scaled;
    scaled = code[0] ? (value <<< 1) + value : value;
    return code[1] ? -scaled : scaled;
  endfunction

  // Give the level of one component {sign, magnitude}
  function automatic logic signed [TRIPLET_W-1:0] level(input logic [1:0] code);
    return scale(TRIPLET_W'(1), code);
  endfunction

  // Check an offset against -31..31
  function automatic logic offset_in_range(input logic signed [OFFSET_W:0] offset);
    return (offset >= -31) && (offset <= 31);
  endfunction

  // Lane clock gate
  logic lane_clk;

  nle_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run | win_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Control bundle delay line, index = cycle after c0
  control_t control [1:LAST_STAGE];
  control_t bundle;

  assign bundle = '{
    valid:   ctl_valid,
    pol:     ctl_pol,
    entry:   ctl_entry,
    est_on:  ctl_est_on,
    corr_on: ctl_corr_on,
    first:   ctl_first
  };

  always_ff @(posedge lane_clk) begin
    control[1] <= bundle;
    for (int s = 2; s <= LAST_STAGE; s++) begin
      control[s] <= control[s-1];
    end
    if (rst) begin
      for (int s = 1; s <= LAST_STAGE; s++) begin
        control[s].valid <= 1'b0;
      end
    end
  end

  // c1: symbol indices and index bounds
  logic [PERIOD_W-1:0] period_c1;

  always_ff @(posedge lane_clk) begin
    period_c1 <= ctl_period;
  end

  logic signed [SYM_W+1:0]   symbol [2];
  logic signed [SYM_W+1:0]   low_full [2];
  logic signed [SYM_W+1:0]   high_full [2];
  logic signed [BOUND_W-1:0] low_c1 [2];
  logic signed [BOUND_W-1:0] high_c1 [2];
  logic                      entry_in_use_c1;

  assign symbol[EST] = (SYM_W+2)'(period_c1);
  assign symbol[CORR] = (SYM_W+2)'(period_c1) - 1;

  // Clamp the bounds to -32..31, because every offset outside -31..31 fails
  // its own range check anyway
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      low_full[f] = -symbol[f];
      high_full[f] = (SYM_W+2)'(n_sym) - 1 - symbol[f];
      low_c1[f] = (low_full[f] < -32) ? -BOUND_W'(32) : BOUND_W'(low_full[f]);
      if (high_full[f] < -32) begin
        high_c1[f] = -BOUND_W'(32);
      end else if (high_full[f] > 31) begin
        high_c1[f] = BOUND_W'(31);
      end else begin
        high_c1[f] = BOUND_W'(high_full[f]);
      end
    end
  end

  assign entry_in_use_c1 = (LANE * ENTRIES + int'(control[1].entry)) < TERMS;

  logic signed [BOUND_W-1:0] low_c2 [2];
  logic signed [BOUND_W-1:0] high_c2 [2];
  logic [SLOT_W-1:0]         base_c2 [2];
  logic                      entry_in_use_c2;

  always_ff @(posedge lane_clk) begin
    for (int f = 0; f < 2; f++) begin
      low_c2[f] <= low_c1[f];
      high_c2[f] <= high_c1[f];
      base_c2[f] <= SLOT_W'(symbol[f]);
    end
    entry_in_use_c2 <= entry_in_use_c1;
  end

  // c2: offset sum, offset checks and index checks of m and n
  logic signed [OFFSET_W:0] offset_m;
  logic signed [OFFSET_W:0] offset_n;
  logic signed [OFFSET_W:0] offset_sum_c2;
  logic                     offsets_ok_c2 [2];

  assign offset_m = {pair[OFFSET_W-1], pair[OFFSET_W-1:0]};
  assign offset_n = {pair[PAIR_W-1], pair[PAIR_W-1:OFFSET_W]};
  assign offset_sum_c2 = offset_m + offset_n;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      offsets_ok_c2[f] = entry_in_use_c2
                       && offset_in_range(offset_m)
                       && offset_in_range(offset_n)
                       && (offset_m >= low_c2[f]) && (offset_m <= high_c2[f])
                       && (offset_n >= low_c2[f]) && (offset_n <= high_c2[f]);
    end
  end

  logic signed [OFFSET_W:0]  offset_sum_c3;
  logic [SLOT_W-1:0]         offset_m_c3;
  logic [SLOT_W-1:0]         offset_n_c3;
  logic signed [BOUND_W-1:0] low_c3 [2];
  logic signed [BOUND_W-1:0] high_c3 [2];
  logic [SLOT_W-1:0]         base_c3 [2];
  logic                      offsets_ok_c3 [2];

  always_ff @(posedge lane_clk) begin
    offset_sum_c3 <= offset_sum_c2;
    offset_m_c3 <= SLOT_W'(offset_m);
    offset_n_c3 <= SLOT_W'(offset_n);
    for (int f = 0; f < 2; f++) begin
      low_c3[f] <= low_c2[f];
      high_c3[f] <= high_c2[f];
      base_c3[f] <= base_c2[f];
      offsets_ok_c3[f] <= offsets_ok_c2[f];
    end
  end

  // c3: index check of m+n, term enables and slot addresses
  logic triplet_on_c3 [2];

  always_comb begin
    triplet_on_c3[EST] = control[3].valid && control[3].est_on;
    triplet_on_c3[CORR] = control[3].valid && control[3].corr_on;
  end

  logic triplet_ok [4:6][2];

  always_ff @(posedge lane_clk) begin
    for (int f = 0; f < 2; f++) begin
      triplet_ok[4][f] <= triplet_on_c3[f]
                       && offsets_ok_c3[f]
                       && offset_in_range(offset_sum_c3)
                       && (offset_sum_c3 >= low_c3[f])
                       && (offset_sum_c3 <= high_c3[f]);
      hist_raddr[3*f] <= base_c3[f] + offset_m_c3;
      hist_raddr[3*f+1] <= base_c3[f] + offset_n_c3;
      hist_raddr[3*f+2] <= base_c3[f] + SLOT_W'(offset_sum_c3);
    end
    triplet_ok[5] <= triplet_ok[4];
    triplet_ok[6] <= triplet_ok[5];
  end

  // c4: history read in nle_history

  // c5: first pair products, P = a(m)·a(n) and Q = b(m)·conj(b(m+n)), where
  // a is the polarization of the half and b the other one
  logic [1:0] a_m_re [2];
  logic [1:0] a_m_im [2];
  logic [1:0] a_n_re [2];
  logic [1:0] a_n_im [2];
  logic [1:0] a_s_re [2];
  logic [1:0] a_s_im [2];
  logic [1:0] b_m_re [2];
  logic [1:0] b_m_im [2];
  logic [1:0] b_s_re [2];
  logic [1:0] b_s_im [2];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      if (control[5].pol) begin
        {a_m_im[f], a_m_re[f], b_m_im[f], b_m_re[f]} = hist_rdata[3*f];
        {a_n_im[f], a_n_re[f]} = hist_rdata[3*f+1][7:4];
        {a_s_im[f], a_s_re[f], b_s_im[f], b_s_re[f]} = hist_rdata[3*f+2];
      end else begin
        {b_m_im[f], b_m_re[f], a_m_im[f], a_m_re[f]} = hist_rdata[3*f];
        {a_n_im[f], a_n_re[f]} = hist_rdata[3*f+1][3:0];
        {b_s_im[f], b_s_re[f], a_s_im[f], a_s_re[f]} = hist_rdata[3*f+2];
      end
    end
  end

  logic signed [TRIPLET_W-1:0] p_re_c6 [2];
  logic signed [TRIPLET_W-1:0] p_im_c6 [2];
  logic signed [TRIPLET_W-1:0] q_re_c6 [2];
  logic signed [TRIPLET_W-1:0] q_im_c6 [2];
  logic [1:0]                  a_n_re_c6 [2];
  logic [1:0]                  a_n_im_c6 [2];
  logic [1:0]                  a_s_re_c6 [2];
  logic [1:0]                  a_s_im_c6 [2];

  // Subtract a product by flipping the sign bit of its code
  always_ff @(posedge lane_clk) begin
    for (int f = 0; f < 2; f++) begin
      p_re_c6[f] <= scale(level(a_m_re[f]), a_n_re[f]) + scale(level(a_m_im[f]), a_n_im[f] ^ 2'b10);
      p_im_c6[f] <= scale(level(a_m_re[f]), a_n_im[f]) + scale(level(a_m_im[f]), a_n_re[f]);
      q_re_c6[f] <= scale(level(b_m_re[f]), b_s_re[f]) + scale(level(b_m_im[f]), b_s_im[f]);
      q_im_c6[f] <= scale(level(b_m_im[f]), b_s_re[f]) + scale(level(b_m_re[f]), b_s_im[f] ^ 2'b10);
      a_n_re_c6[f] <= a_n_re[f];
      a_n_im_c6[f] <= a_n_im[f];
      a_s_re_c6[f] <= a_s_re[f];
      a_s_im_c6[f] <= a_s_im[f];
    end
  end

  // c6: triplet T = P·conj(a(m+n)) + Q·a(n), zero when masked
  logic signed [TRIPLET_W-1:0] triplet_re [2];
  logic signed [TRIPLET_W-1:0] triplet_im [2];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      triplet_re[f] = scale(p_re_c6[f], a_s_re_c6[f])
                    + scale(p_im_c6[f], a_s_im_c6[f])
                    + scale(q_re_c6[f], a_n_re_c6[f])
                    + scale(q_im_c6[f], a_n_im_c6[f] ^ 2'b10);
      triplet_im[f] = scale(p_im_c6[f], a_s_re_c6[f])
                    + scale(p_re_c6[f], a_s_im_c6[f] ^ 2'b10)
                    + scale(q_re_c6[f], a_n_im_c6[f])
                    + scale(q_im_c6[f], a_n_re_c6[f]);
    end
  end

  logic [TRIPLET_W-1:0] corr_t_re_c7;
  logic [TRIPLET_W-1:0] corr_t_im_c7;
  logic [TRIPLET_W-1:0] est_t_re [7:9];
  logic [TRIPLET_W-1:0] est_t_im [7:9];

  always_ff @(posedge lane_clk) begin
    corr_t_re_c7 <= triplet_ok[6][CORR] ? triplet_re[CORR] : '0;
    corr_t_im_c7 <= triplet_ok[6][CORR] ? triplet_im[CORR] : '0;
    est_t_re[7] <= triplet_ok[6][EST] ? triplet_re[EST] : '0;
    est_t_im[7] <= triplet_ok[6][EST] ? triplet_im[EST] : '0;
    est_t_re[8] <= est_t_re[7];
    est_t_im[8] <= est_t_im[7];
    est_t_re[9] <= est_t_re[8];
    est_t_im[9] <= est_t_im[8];
  end

  // c7: residual sampled into the correlation multipliers, r·conj(T)
  logic [RES_W-1:0]       res_re;
  logic [RES_W-1:0]       res_im;
  logic [CORR_PROD_W-1:0] corr_sum_row [4];
  logic [CORR_PROD_W-1:0] corr_carry_row [4];

  assign res_re = control[7].pol ? res_y_re : res_x_re;
  assign res_im = control[7].pol ? res_y_im : res_x_im;

  nle_booth_mul #(
    .A_WIDTH   (RES_W),
    .B_WIDTH   (TRIPLET_W),
    .OUT_WIDTH (CORR_PROD_W),
    .NEGATE    (1'b0)
  ) u_corr_re_re (
    .clk       (lane_clk),
    .a         (res_re),
    .b         (corr_t_re_c7),
    .sum_row   (corr_sum_row[0]),
    .carry_row (corr_carry_row[0])
  );

  nle_booth_mul #(
    .A_WIDTH   (RES_W),
    .B_WIDTH   (TRIPLET_W),
    .OUT_WIDTH (CORR_PROD_W),
    .NEGATE    (1'b0)
  ) u_corr_im_im (
    .clk       (lane_clk),
    .a         (res_im),
    .b         (corr_t_im_c7),
    .sum_row   (corr_sum_row[1]),
    .carry_row (corr_carry_row[1])
  );

  nle_booth_mul #(
    .A_WIDTH   (RES_W),
    .B_WIDTH   (TRIPLET_W),
    .OUT_WIDTH (CORR_PROD_W),
    .NEGATE    (1'b0)
  ) u_corr_im_re (
    .clk       (lane_clk),
    .a         (res_im),
    .b         (corr_t_re_c7),
    .sum_row   (corr_sum_row[2]),
    .carry_row (corr_carry_row[2])
  );

  nle_booth_mul #(
    .A_WIDTH   (RES_W),
    .B_WIDTH   (TRIPLET_W),
    .OUT_WIDTH (CORR_PROD_W),
    .NEGATE    (1'b1)
  ) u_corr_re_im (
    .clk       (lane_clk),
    .a         (res_re),
    .b         (corr_t_im_c7),
    .sum_row   (corr_sum_row[3]),
    .carry_row (corr_carry_row[3])
  );

  // c7: accumulator macro read of the entry
  logic                  engine_read_en;
  logic [ACC_ADDR_W-1:0] engine_read_addr;
  logic [ACC_WORD_W-1:0] macro_read_data;

  assign engine_read_en = control[7].valid;
  assign engine_read_addr = {control[7].pol, control[7].entry};

  // c8: correlation product sums
  logic signed [CORR_PROD_W-1:0] corr_prod_re_c9;
  logic signed [CORR_PROD_W-1:0] corr_prod_im_c9;
  logic [ACC_WORD_W-1:0]         read_word_c9;

  always_ff @(posedge lane_clk) begin
    corr_prod_re_c9 <= corr_sum_row[0] + corr_carry_row[0] + corr_sum_row[1] + corr_carry_row[1];
    corr_prod_im_c9 <= corr_sum_row[2] + corr_carry_row[2] + corr_sum_row[3] + corr_carry_row[3];
    read_word_c9 <= macro_read_data;
  end

  // c9: estimate multipliers C·T
  logic [COEF_W-1:0]     coef_re;
  logic [COEF_W-1:0]     coef_im;
  logic [EST_PROD_W-1:0] est_sum_row [4];
  logic [EST_PROD_W-1:0] est_carry_row [4];

  assign coef_re = read_word_c9[C_RE_LSB +: COEF_W];
  assign coef_im = read_word_c9[C_IM_LSB +: COEF_W];

  nle_booth_mul #(
    .A_WIDTH   (COEF_W),
    .B_WIDTH   (TRIPLET_W),
    .OUT_WIDTH (EST_PROD_W),
    .NEGATE    (1'b0)
  ) u_est_re_re (
    .clk       (lane_clk),
    .a         (coef_re),
    .b         (est_t_re[9]),
    .sum_row   (est_sum_row[0]),
    .carry_row (est_carry_row[0])
  );

  nle_booth_mul #(
    .A_WIDTH   (COEF_W),
    .B_WIDTH   (TRIPLET_W),
    .OUT_WIDTH (EST_PROD_W),
    .NEGATE    (1'b1)
  ) u_est_im_im (
    .clk       (lane_clk),
    .a         (coef_im),
    .b         (est_t_im[9]),
    .sum_row   (est_sum_row[1]),
    .carry_row (est_carry_row[1])
  );

  nle_booth_mul #(
    .A_WIDTH   (COEF_W),
    .B_WIDTH   (TRIPLET_W),
    .OUT_WIDTH (EST_PROD_W),
    .NEGATE    (1'b0)
  ) u_est_re_im (
    .clk       (lane_clk),
    .a         (coef_re),
    .b         (est_t_im[9]),
    .sum_row   (est_sum_row[2]),
    .carry_row (est_carry_row[2])
  );

  nle_booth_mul #(
    .A_WIDTH   (COEF_W),
    .B_WIDTH   (TRIPLET_W),
    .OUT_WIDTH (EST_PROD_W),
    .NEGATE    (1'b0)
  ) u_est_im_re (
    .clk       (lane_clk),
    .a         (coef_im),
    .b         (est_t_re[9]),
    .sum_row   (est_sum_row[3]),
    .carry_row (est_carry_row[3])
  );

  // c9: round the correlation products half to even at 5 dropped bits.
  // Adding 16 rounds half up, and a tie (low bits 10000) then clears bit 0
  // of the quotient, which is the odd case of a tie.
  logic signed [CORR_PROD_W-1:0] corr_biased_re;
  logic signed [CORR_PROD_W-1:0] corr_biased_im;
  logic signed [QPROD_W-1:0]     corr_round_re;
  logic signed [QPROD_W-1:0]     corr_round_im;

  assign corr_biased_re = corr_prod_re_c9 + CORR_PROD_W'(16);
  assign corr_biased_im = corr_prod_im_c9 + CORR_PROD_W'(16);

  always_comb begin
    corr_round_re = corr_biased_re[CORR_PROD_W-1:ROUND_BITS];
    corr_round_im = corr_biased_im[CORR_PROD_W-1:ROUND_BITS];
    if (corr_biased_re[ROUND_BITS-1:0] == '0) begin
      corr_round_re[0] = 1'b0;
    end
    if (corr_biased_im[ROUND_BITS-1:0] == '0) begin
      corr_round_im[0] = 1'b0;
    end
  end

  logic signed [QPROD_W-1:0] corr_q_re_c10;
  logic signed [QPROD_W-1:0] corr_q_im_c10;
  logic signed [ACC_W-1:0]   acc_re_c10;
  logic signed [ACC_W-1:0]   acc_im_c10;

  // Load zero in place of the stored accumulator on the first visit of a
  // burst, because that word is unwritten after power-up. An overwrite select
  // after the adder is merged into the adder by synthesis and then passes the
  // unknown word on in a four-state gate simulation.
  always_ff @(posedge lane_clk) begin
    corr_q_re_c10 <= corr_round_re;
    corr_q_im_c10 <= corr_round_im;
    if (control[9].first) begin
      acc_re_c10 <= '0;
      acc_im_c10 <= '0;
    end else begin
      acc_re_c10 <= read_word_c9[A_RE_LSB +: ACC_W];
      acc_im_c10 <= read_word_c9[A_IM_LSB +: ACC_W];
    end
  end

  // c10: resolve each product, c11: estimate term sums
  logic [EST_PROD_W-1:0] est_product_c11 [4];
  logic signed [EST_PROD_W-1:0] est_term_re_c12;
  logic signed [EST_PROD_W-1:0] est_term_im_c12;

  always_ff @(posedge lane_clk) begin
    for (int p = 0; p < 4; p++) begin
      est_product_c11[p] <= est_sum_row[p] + est_carry_row[p];
    end
  end

  always_ff @(posedge lane_clk) begin
    est_term_re_c12 <= est_product_c11[0] + est_product_c11[1];
    est_term_im_c12 <= est_product_c11[2] + est_product_c11[3];
  end

  // c10: saturating accumulate
  localparam logic signed [ACC_W:0] ACC_MAX = (ACC_W+1)'(2 ** (ACC_W - 1) - 1);
  localparam logic signed [ACC_W:0] ACC_MIN = -(ACC_W+1)'(2 ** (ACC_W - 1));

  logic signed [ACC_W:0]   acc_sum_re;
  logic signed [ACC_W:0]   acc_sum_im;
  logic signed [ACC_W-1:0] acc_new_re;
  logic signed [ACC_W-1:0] acc_new_im;
  logic                    acc_clip_re;
  logic                    acc_clip_im;

  assign acc_sum_re = (ACC_W+1)'(acc_re_c10) + (ACC_W+1)'(corr_q_re_c10);
  assign acc_sum_im = (ACC_W+1)'(acc_im_c10) + (ACC_W+1)'(corr_q_im_c10);

  always_comb begin
    acc_clip_re = 1'b0;
    acc_clip_im = 1'b0;
    acc_new_re = ACC_W'(acc_sum_re);
    acc_new_im = ACC_W'(acc_sum_im);
    if (acc_sum_re > ACC_MAX) begin
      acc_new_re = ACC_W'(ACC_MAX);
      acc_clip_re = 1'b1;
    end else if (acc_sum_re < ACC_MIN) begin
      acc_new_re = ACC_W'(ACC_MIN);
      acc_clip_re = 1'b1;
    end
    if (acc_sum_im > ACC_MAX) begin
      acc_new_im = ACC_W'(ACC_MAX);
      acc_clip_im = 1'b1;
    end else if (acc_sum_im < ACC_MIN) begin
      acc_new_im = ACC_W'(ACC_MIN);
      acc_clip_im = 1'b1;
    end
  end

  logic                  engine_write_en;
  logic [ACC_ADDR_W-1:0] engine_write_addr;
  logic [ACC_W-1:0]      write_acc_re;
  logic [ACC_W-1:0]      write_acc_im;

  always_ff @(posedge lane_clk) begin
    engine_write_addr <= {control[10].pol, control[10].entry};
    write_acc_re <= acc_new_re;
    write_acc_im <= acc_new_im;
    if (rst) begin
      engine_write_en <= 1'b0;
      acc_sat <= 1'b0;
    end else begin
      engine_write_en <= control[10].valid && control[10].corr_on;
      acc_sat <= control[10].valid && control[10].corr_on && (acc_clip_re || acc_clip_im);
    end
  end

  // c12: estimate accumulation over the half period
  logic signed [LANE_EST_W-1:0] est_running_re;
  logic signed [LANE_EST_W-1:0] est_running_im;
  logic signed [LANE_EST_W-1:0] est_next_re;
  logic signed [LANE_EST_W-1:0] est_next_im;
  logic                         half_start;
  logic                         half_end;

  assign half_start = control[12].entry == '0;
  assign half_end = control[12].entry == ENTRY_W'(ENTRIES - 1);
  assign est_next_re = (half_start ? '0 : est_running_re) + LANE_EST_W'(est_term_re_c12);
  assign est_next_im = (half_start ? '0 : est_running_im) + LANE_EST_W'(est_term_im_c12);

  // Clear the estimate sums at reset, so that no unknown state of the
  // running sum reaches the result record through the synthesized adders.
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      est_running_re <= '0;
      est_running_im <= '0;
      est_re <= '0;
      est_im <= '0;
      est_pol <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      if (control[12].valid) begin
        est_running_re <= est_next_re;
        est_running_im <= est_next_im;
      end
      if (control[12].valid && control[12].est_on && half_end) begin
        est_re <= est_next_re;
        est_im <= est_next_im;
        est_pol <= control[12].pol;
      end
      est_valid <= control[12].valid && control[12].est_on && half_end;
    end
  end

  // Share the macro ports between the engine and the window, which is used
  // only while the engine is idle
  localparam logic [ACC_WORD_W-1:0] ENGINE_MASK = {{(2 * ACC_W){1'b1}}, {(2 * COEF_W){1'b0}}};

  logic                  macro_read_en;
  logic [ACC_ADDR_W-1:0] macro_read_addr;
  logic                  macro_write_en;
  logic [ACC_ADDR_W-1:0] macro_write_addr;
  logic [ACC_WORD_W-1:0] macro_write_data;
  logic [ACC_WORD_W-1:0] macro_write_mask;

  always_comb begin
    if (win_valid) begin
      macro_read_en = ~win_we;
      macro_read_addr = win_addr;
      macro_write_en = win_we;
      macro_write_addr = win_addr;
      macro_write_data = win_wdata;
      macro_write_mask = win_wmask;
    end else begin
      macro_read_en = engine_read_en;
      macro_read_addr = engine_read_addr;
      macro_write_en = engine_write_en;
      macro_write_addr = engine_write_addr;
      macro_write_data = {write_acc_im, write_acc_re, {(2 * COEF_W){1'b0}}};
      macro_write_mask = ENGINE_MASK;
    end
  end

  nle_sram_acc u_accumulators (
    .clk        (lane_clk),
    .read_en    (macro_read_en),
    .read_addr  (macro_read_addr),
    .read_data  (macro_read_data),
    .write_en   (macro_write_en),
    .write_addr (macro_write_addr),
    .write_data (macro_write_data),
    .write_mask (macro_write_mask)
  );

  assign win_rdata = macro_read_data;

endmodule
