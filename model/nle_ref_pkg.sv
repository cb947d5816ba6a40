// Corydon-NLE reference model

package nle_ref_pkg;

  localparam int TERMS = 256;
  localparam int POLARIZATIONS = 2;
  localparam int MAX_BEATS = 256;
  localparam int MAX_SYMBOLS = 4 * MAX_BEATS;
  localparam int OFFSET_LIMIT = 31;
  localparam int COEF_FRACTION = 8;
  localparam int PRODUCT_DROP = 5;
  localparam longint ESTIMATE_MAX = 127;
  localparam longint ESTIMATE_MIN = -128;
  localparam longint ACC_MAX = 2097151;
  localparam longint ACC_MIN = -2097152;

  // Window memories, one entry per term and polarization
  int coef_re [TERMS][POLARIZATIONS];
  int coef_im [TERMS][POLARIZATIONS];
  int acc_re [TERMS][POLARIZATIONS];
  int acc_im [TERMS][POLARIZATIONS];
  int sched_m [TERMS];
  int sched_n [TERMS];

  // Burst as captured
  int beat_count;
  logic [159:0] beats [MAX_BEATS];

  // Decoded symbols, polarization 0 is x and 1 is y
  int symbol_count;
  int point_re [MAX_SYMBOLS][POLARIZATIONS];
  int point_im [MAX_SYMBOLS][POLARIZATIONS];
  int error_re [MAX_SYMBOLS][POLARIZATIONS];
  int error_im [MAX_SYMBOLS][POLARIZATIONS];

  // Burst results
  int estimate_re [MAX_SYMBOLS][POLARIZATIONS];
  int estimate_im [MAX_SYMBOLS][POLARIZATIONS];
  int residual_re [MAX_SYMBOLS][POLARIZATIONS];
  int residual_im [MAX_SYMBOLS][POLARIZATIONS];
  longint estimate_power;
  longint residual_power;
  bit estimate_saturated;
  bit accumulator_saturated;

  function automatic int decision_level(logic [1:0] code);
    int magnitude;
    magnitude = code[0] ? 3 : 1;
    return code[1] ? -magnitude : magnitude;
  endfunction

  function automatic int signed_byte(logic [7:0] value);
    return int'(signed'(value));
  endfunction

  // Split the beats into decisions and errors
  function automatic void decode_burst();
    symbol_count = 4 * beat_count;
    for (int beat = 0; beat < beat_count; beat++) begin
      for (int s = 0; s < 4; s++) begin
        int k;
        logic [7:0] decision;
        logic [31:0] error;
        k = 4 * beat + s;
        decision = beats[beat][8*s +: 8];
        error = beats[beat][32*s + 32 +: 32];
        point_re[k][0] = decision_level(decision[1:0]);
        point_im[k][0] = decision_level(decision[3:2]);
        point_re[k][1] = decision_level(decision[5:4]);
        point_im[k][1] = decision_level(decision[7:6]);
        error_re[k][0] = signed_byte(error[7:0]);
        error_im[k][0] = signed_byte(error[15:8]);
        error_re[k][1] = signed_byte(error[23:16]);
        error_im[k][1] = signed_byte(error[31:24]);
      end
    end
  endfunction

  function automatic bit offset_in_range(int offset);
    return offset >= -OFFSET_LIMIT && offset <= OFFSET_LIMIT;
  endfunction

  function automatic bit index_in_burst(int index);
    return index >= 0 && index < symbol_count;
  endfunction

  // Triplet of term t for symbol k and polarization p
  function automatic void triplet(input int k, input int t, input int p,
                                  output int t_re, output int t_im);
    int m;
    int n;
    int q;
    int index_m;
    int index_n;
    int index_mn;
    int a_re;
    int a_im;
    int b_re;
    int b_im;
    int self_re;
    int self_im;
    int cross_re;
    int cross_im;

    t_re = 0;
    t_im = 0;
    m = sched_m[t];
    n = sched_n[t];
    if (!offset_in_range(m) || !offset_in_range(n) || !offset_in_range(m + n))
      return;
    index_m = k + m;
    index_n = k + n;
    index_mn = k + m + n;
    if (!index_in_burst(index_m) || !index_in_burst(index_n) || !index_in_burst(index_mn))
      return;
    q = 1 - p;

    // Form p[k+m] p[k+n] conj(p[k+m+n])
    a_re = point_re[index_m][p] * point_re[index_n][p] - point_im[index_m][p] * point_im[index_n][p];
    a_im = point_re[index_m][p] * point_im[index_n][p] + point_im[index_m][p] * point_re[index_n][p];
    self_re = a_re * point_re[index_mn][p] + a_im * point_im[index_mn][p];
    self_im = a_im * point_re[index_mn][p] - a_re * point_im[index_mn][p];

    // Form q[k+m] conj(q[k+m+n]) p[k+n]
    b_re = point_re[index_m][q] * point_re[index_mn][q] + point_im[index_m][q] * point_im[index_mn][q];
    b_im = point_im[index_m][q] * point_re[index_mn][q] - point_re[index_m][q] * point_im[index_mn][q];
    cross_re = b_re * point_re[index_n][p] - b_im * point_im[index_n][p];
    cross_im = b_re * point_im[index_n][p] + b_im * point_re[index_n][p];

    t_re = self_re + cross_re;
    t_im = self_im + cross_im;
  endfunction

  // Round to the error scale, ties away from zero
  function automatic longint round_estimate(longint sum);
    if (sum >= 0)
      return (sum + 128) >>> COEF_FRACTION;
    return -((-sum + 128) >>> COEF_FRACTION);
  endfunction

  function automatic int clamp_estimate(longint value, inout bit saturated);
    if (value > ESTIMATE_MAX) begin
      saturated = 1'b1;
      return int'(ESTIMATE_MAX);
    end
    if (value < ESTIMATE_MIN) begin
      saturated = 1'b1;
      return int'(ESTIMATE_MIN);
    end
    return int'(value);
  endfunction

  // Divide by 32 and round to nearest, ties to even
  function automatic int round_product(int product);
    int quotient;
    int remainder;
    quotient = product >>> PRODUCT_DROP;
    remainder = product - quotient * 32;
    if (remainder > 16 || (remainder == 16 && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic int clamp_accumulator(longint value, inout bit saturated);
    if (value > ACC_MAX) begin
      saturated = 1'b1;
      return int'(ACC_MAX);
    end
    if (value < ACC_MIN) begin
      saturated = 1'b1;
      return int'(ACC_MIN);
    end
    return int'(value);
  endfunction

  // Process one burst from the beats and the window memories
  function automatic void run_burst(bit accumulate);
    int triplet_re [TERMS];
    int triplet_im [TERMS];

    decode_burst();
    estimate_power = 0;
    residual_power = 0;
    estimate_saturated = 1'b0;
    accumulator_saturated = 1'b0;

    for (int k = 0; k < symbol_count; k++) begin
      for (int p = 0; p < POLARIZATIONS; p++) begin
        longint sum_re;
        longint sum_im;
        int r_re;
        int r_im;

        // Sum the term products
        sum_re = 0;
        sum_im = 0;
        for (int t = 0; t < TERMS; t++) begin
          triplet(k, t, p, triplet_re[t], triplet_im[t]);
          sum_re += longint'(coef_re[t][p] * triplet_re[t] - coef_im[t][p] * triplet_im[t]);
          sum_im += longint'(coef_re[t][p] * triplet_im[t] + coef_im[t][p] * triplet_re[t]);
        end

        // Round, saturate and form the residual
        estimate_re[k][p] = clamp_estimate(round_estimate(sum_re), estimate_saturated);
        estimate_im[k][p] = clamp_estimate(round_estimate(sum_im), estimate_saturated);
        r_re = error_re[k][p] - estimate_re[k][p];
        r_im = error_im[k][p] - estimate_im[k][p];
        residual_re[k][p] = r_re;
        residual_im[k][p] = r_im;
        estimate_power += longint'(estimate_re[k][p] * estimate_re[k][p] + estimate_im[k][p] * estimate_im[k][p]);
        residual_power += longint'(r_re * r_re + r_im * r_im);

        // Correlate and accumulate
        for (int t = 0; t < TERMS; t++) begin
          int q_re;
          int q_im;
          q_re = round_product(r_re * triplet_re[t] + r_im * triplet_im[t]);
          q_im = round_product(r_im * triplet_re[t] - r_re * triplet_im[t]);
          if (k == 0 && !accumulate) begin
            acc_re[t][p] = q_re;
            acc_im[t][p] = q_im;
          end else begin
            acc_re[t][p] = clamp_accumulator(longint'(acc_re[t][p]) + longint'(q_re), accumulator_saturated);
            acc_im[t][p] = clamp_accumulator(longint'(acc_im[t][p]) + longint'(q_im), accumulator_saturated);
          end
        end
      end
    end
  endfunction

endpackage
