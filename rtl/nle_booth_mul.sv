// Radix-4 Booth multiplier, carry-save output

module nle_booth_mul #(
  parameter int A_WIDTH = 10,
  parameter int B_WIDTH = 8,
  parameter int OUT_WIDTH = 19,
  parameter bit NEGATE = 1'b0
) (
  input  logic                 clk,
  input  logic [A_WIDTH-1:0]   a,
  input  logic [B_WIDTH-1:0]   b,
  output logic [OUT_WIDTH-1:0] sum_row,
  output logic [OUT_WIDTH-1:0] carry_row
);

  localparam int DIGITS = B_WIDTH / 2;
  localparam int PP_WIDTH = A_WIDTH + 1;
  localparam int ROWS = DIGITS + 1;

  // The sign bit of every partial product is inverted, so each row is a
  // positive number. This constant takes the 2^(PP_WIDTH-1) of each row back
  // and replaces the sign extension.
  function automatic logic [OUT_WIDTH-1:0] sign_correction();
    logic [OUT_WIDTH-1:0] value;
    value = '0;
    for (int i = 0; i < DIGITS; i++) begin
      value = value - (OUT_WIDTH'(1) << (2 * i + PP_WIDTH - 1));
    end
    return value;
  endfunction

  localparam logic [OUT_WIDTH-1:0] CORRECTION = sign_correction();

  logic [B_WIDTH:0]                  b_ext;
  logic [DIGITS-1:0]                 digit_one;
  logic [DIGITS-1:0]                 digit_two;
  logic [DIGITS-1:0]                 digit_neg;
  logic [DIGITS-1:0][PP_WIDTH-1:0]   partial;
  logic [ROWS-1:0][OUT_WIDTH-1:0]    rows;
  logic [OUT_WIDTH-1:0]              tree_sum;
  logic [OUT_WIDTH-1:0]              tree_carry;
  logic [OUT_WIDTH-1:0]              next_sum;
  logic [OUT_WIDTH-1:0]              next_carry;

  assign b_ext = {b, 1'b0};

  // Recode the multiplier into digits -2..2
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      digit_one[i] = b_ext[2*i+1] ^ b_ext[2*i];
      digit_two[i] = (b_ext[2*i+2] & ~b_ext[2*i+1] & ~b_ext[2*i])
                   | (~b_ext[2*i+2] & b_ext[2*i+1] & b_ext[2*i]);
      digit_neg[i] = b_ext[2*i+2] ^ NEGATE;
    end
  end

  // Select and invert the partial products
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      if (digit_one[i]) begin
        partial[i] = {a[A_WIDTH-1], a};
      end else if (digit_two[i]) begin
        partial[i] = {a, 1'b0};
      end else begin
        partial[i] = '0;
      end
      partial[i] = partial[i] ^ {PP_WIDTH{digit_neg[i]}};
      partial[i][PP_WIDTH-1] = ~partial[i][PP_WIDTH-1];
    end
  end

  // Place the rows, with each negation carry in a free bit of the next row
  always_comb begin
    rows = '0;
    for (int i = 0; i < DIGITS; i++) begin
      rows[i] = OUT_WIDTH'(partial[i]) << (2 * i);
    end
    rows[DIGITS] = CORRECTION;
    for (int i = 0; i < DIGITS; i++) begin
      if (i + 1 < DIGITS) begin
        rows[i+1][2*i] = digit_neg[i];
      end else begin
        rows[DIGITS][2*i] = digit_neg[i];
      end
    end
  end

  // Compress the rows to two with full-adder stages
  always_comb begin
    tree_sum = rows[0];
    tree_carry = rows[1];
    for (int i = 2; i < ROWS; i++) begin
      next_sum = tree_sum ^ tree_carry ^ rows[i];
      next_carry = ((tree_sum & tree_carry) | (tree_sum & rows[i]) | (tree_carry & rows[i])) << 1;
      tree_sum = next_sum;
      tree_carry = next_carry;
    end
  end

  // Register both rows ahead of the carry-propagate add
  always_ff @(posedge clk) begin
    sum_row <= tree_sum;
    carry_row <= tree_carry;
  end

endmodule
