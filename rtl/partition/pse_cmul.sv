// Complex multiplier of a 32-bit signed x by a 17-bit signed w with exact 50-bit products, three stages.
// Each output is the sum of two real products, which we write as eighteen radix-4 Booth rows of w plus
// one constant row. w arrives as its nine Booth digits (pse_pkg::booth_digits), registered ahead of M1,
// so that no raw w bit fans out across the rows. M1 forms the rows and reduces them to six with
// carry-save adders, M2 reduces the six to two and adds their low bits, and M3 adds the high bits with
// the carry. The subtracted product of the real part negates its Booth digits.
module pse_cmul (
  input  logic        clk,
  input  logic [31:0] x_real,
  input  logic [31:0] x_imag,
  input  logic [26:0] w_real_digits,
  input  logic [26:0] w_imag_digits,
  output logic [49:0] p_real,
  output logic [49:0] p_imag
);

  localparam int ROWS = 19;
  localparam int M1_ROWS = 6;
  // The carry-propagate add is split at bit 20, which leaves M2 and M3 about equally deep.
  localparam int LOW_BITS = 20;
  localparam int HIGH_BITS = 50 - LOW_BITS;

  // Every Booth row carries its sign bit inverted, which adds 2^(32+2i) to row i. The constant row
  // subtracts that again for the nine rows of both products (87381 = (4^9 - 1) / 3).
  localparam logic [49:0] SIGN_OFFSET = 50'd0 - (50'd87381 << 33);

  typedef logic [ROWS-1:0][49:0] row_set_t;

  // Rows of x0 * w0 + x1 * w1, or x0 * w0 - x1 * w1 with negate_second. The +1 that completes a
  // negative row is placed in the free bit 2i of row i+1, and in the constant row for the last digit.
  function automatic row_set_t booth_rows(
    input logic [31:0] x0,
    input logic [26:0] w0_digits,
    input logic [31:0] x1,
    input logic [26:0] w1_digits,
    input logic        negate_second
  );
    row_set_t rows;
    logic [31:0] x;
    logic [26:0] digits;
    logic [2:0] digit;
    logic negative;
    logic previous_negative;
    logic [32:0] magnitude;
    logic [32:0] pattern;
    logic [1:0] last_negative;
    logic [49:0] row;

    for (int product = 0; product < 2; product++) begin
      x = (product == 0) ? x0 : x1;
      digits = (product == 0) ? w0_digits : w1_digits;
      previous_negative = 1'b0;
      for (int i = 0; i < 9; i++) begin
        digit = digits[3 * i +: 3];
        negative = digit[2] ^ (negate_second & (product == 1));
        magnitude = digit[0] ? {x[31], x} : (digit[1] ? {x, 1'b0} : 33'd0);
        pattern = magnitude ^ {33{negative}};
        row = 50'({~pattern[32], pattern[31:0]}) << (2 * i);
        if (i > 0) begin
          row[2 * i - 2] = previous_negative;
        end
        rows[9 * product + i] = row;
        previous_negative = negative;
      end
      last_negative[product] = previous_negative;
    end

    // both last +1s have weight 2^16, added here as a half adder
    rows[ROWS - 1] = SIGN_OFFSET;
    rows[ROWS - 1][16] = last_negative[0] ^ last_negative[1];
    rows[ROWS - 1][17] = last_negative[0] & last_negative[1];
    return rows;
  endfunction

  // one level of 3:2 carry-save adders over the first count rows, the remainder passes through
  function automatic row_set_t carry_save(input row_set_t rows, input int count);
    row_set_t reduced;
    int groups;
    groups = count / 3;
    for (int r = 0; r < ROWS; r++) begin
      reduced[r] = '0;
    end
    for (int g = 0; g < groups; g++) begin
      reduced[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      reduced[2 * g + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2]) | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
    end
    for (int r = 3 * groups; r < count; r++) begin
      reduced[r - groups] = rows[r];
    end
    return reduced;
  endfunction

  row_set_t real_rows;
  row_set_t imag_rows;
  logic [49:0] real_m1 [M1_ROWS];
  logic [49:0] imag_m1 [M1_ROWS];
  row_set_t real_sums;
  row_set_t imag_sums;
  logic [LOW_BITS:0] real_low;
  logic [LOW_BITS:0] imag_low;
  logic [LOW_BITS:0] real_low_m2;
  logic [LOW_BITS:0] imag_low_m2;
  logic [49:LOW_BITS] real_high_m2 [2];
  logic [49:LOW_BITS] imag_high_m2 [2];

  // M1: Booth rows, 19 to 13 to 9 to 6
  always_comb begin
    real_rows = booth_rows(x_real, w_real_digits, x_imag, w_imag_digits, 1'b1);
    real_rows = carry_save(real_rows, 19);
    real_rows = carry_save(real_rows, 13);
    real_rows = carry_save(real_rows, 9);
  end

  always_comb begin
    imag_rows = booth_rows(x_real, w_imag_digits, x_imag, w_real_digits, 1'b0);
    imag_rows = carry_save(imag_rows, 19);
    imag_rows = carry_save(imag_rows, 13);
    imag_rows = carry_save(imag_rows, 9);
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < M1_ROWS; r++) begin
      real_m1[r] <= real_rows[r];
      imag_m1[r] <= imag_rows[r];
    end
  end

  // M2: 6 to 4 to 3 to 2, low bits added with their carry
  always_comb begin
    real_sums = '0;
    for (int r = 0; r < M1_ROWS; r++) begin
      real_sums[r] = real_m1[r];
    end
    real_sums = carry_save(real_sums, 6);
    real_sums = carry_save(real_sums, 4);
    real_sums = carry_save(real_sums, 3);
  end

  always_comb begin
    imag_sums = '0;
    for (int r = 0; r < M1_ROWS; r++) begin
      imag_sums[r] = imag_m1[r];
    end
    imag_sums = carry_save(imag_sums, 6);
    imag_sums = carry_save(imag_sums, 4);
    imag_sums = carry_save(imag_sums, 3);
  end

  assign real_low = {1'b0, real_sums[0][LOW_BITS-1:0]} + {1'b0, real_sums[1][LOW_BITS-1:0]};
  assign imag_low = {1'b0, imag_sums[0][LOW_BITS-1:0]} + {1'b0, imag_sums[1][LOW_BITS-1:0]};

  always_ff @(posedge clk) begin
    real_low_m2 <= real_low;
    imag_low_m2 <= imag_low;
    real_high_m2[0] <= real_sums[0][49:LOW_BITS];
    real_high_m2[1] <= real_sums[1][49:LOW_BITS];
    imag_high_m2[0] <= imag_sums[0][49:LOW_BITS];
    imag_high_m2[1] <= imag_sums[1][49:LOW_BITS];
  end

  // M3: high bits with the carry from the low bits
  always_ff @(posedge clk) begin
    p_real[49:LOW_BITS] <= real_high_m2[0] + real_high_m2[1] + HIGH_BITS'(real_low_m2[LOW_BITS]);
    p_imag[49:LOW_BITS] <= imag_high_m2[0] + imag_high_m2[1] + HIGH_BITS'(imag_low_m2[LOW_BITS]);
    p_real[LOW_BITS-1:0] <= real_low_m2[LOW_BITS-1:0];
    p_imag[LOW_BITS-1:0] <= imag_low_m2[LOW_BITS-1:0];
  end

endmodule
