// Radix-2 butterfly with a complex coefficient, the arithmetic unit of a partition.
// Stage A forms A + cB and A - cB from the optional conjugate of B, rounds them by sh1 half to even,
// and picks w from the twiddle table or the Green factor, which it registers as Booth digits. Both
// sums are saturated at the start of M1. The multiplier takes s1 by w through M1 to M3, then stage N
// rounds the product by 14 bits (11 for a Green factor) and saturates it, while s0 and the tag wait in
// a delay line beside the multiplier.
module pse_butterfly #(
  parameter int TAG_W = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [63:0]      in_a,
  input  logic [63:0]      in_b,
  input  logic             in_conj_b,
  input  logic [2:0]       in_cmode,
  input  logic             in_sh1,
  input  logic             in_w_green,
  input  logic [4:0]       in_tw_index,
  input  logic             in_tw_conj,
  input  logic [15:0]      in_green,
  input  logic             in_green_j,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [63:0]      out0,
  output logic [63:0]      out1,
  output logic [TAG_W-1:0] out_tag
);

  // stages A, M1, M2, M3, N
  localparam int LATENCY = 5;
  localparam int MULTIPLIER_STAGES = 3;

  if (LATENCY != pse_pkg::BUTTERFLY_LATENCY) begin : latency_check
    $error("pse_pkg::BUTTERFLY_LATENCY differs from the butterfly pipeline");
  end

  localparam logic [2:0] C_PLUS_ONE = 3'd1;
  localparam logic [2:0] C_MINUS_ONE = 3'd2;
  localparam logic [2:0] C_PLUS_J = 3'd3;
  localparam logic [2:0] C_MINUS_J = 3'd4;

  // a + term or a - term, halved with rounding half to even when halve is set
  // The rounding bit comes from the two low bits of the sum, which are formed apart so that the
  // increment rides in the carry input of the main adder.
  function automatic logic [32:0] add_halve(
    input logic [31:0] a,
    input logic [31:0] term,
    input logic        subtract,
    input logic        halve
  );
    logic [1:0]  low;
    logic        round_up;
    logic [33:0] sum;
    low = subtract ? a[1:0] - term[1:0] : a[1:0] + term[1:0];
    round_up = halve & low[0] & low[1];
    if (subtract) begin
      sum = {{2{a[31]}}, a} - {{2{term[31]}}, term} + 34'(round_up);
    end else begin
      sum = {{2{a[31]}}, a} + {{2{term[31]}}, term} + 34'(round_up);
    end
    return halve ? sum[33:1] : sum[32:0];
  endfunction

  function automatic logic [31:0] saturate(input logic [32:0] value);
    if (value[32] == value[31]) begin
      return value[31:0];
    end
    return value[32] ? 32'h8000_0000 : 32'h7fff_ffff;
  endfunction

  // one result of c * conj(B) added to or taken from A
  function automatic logic [32:0] pick_sum(
    input logic        use_b,
    input logic        swap,
    input logic        negate,
    input logic [32:0] alone,
    input logic [32:0] plus_direct,
    input logic [32:0] minus_direct,
    input logic [32:0] plus_swapped,
    input logic [32:0] minus_swapped
  );
    if (!use_b) begin
      return alone;
    end
    if (swap) begin
      return negate ? minus_swapped : plus_swapped;
    end
    return negate ? minus_direct : plus_direct;
  endfunction

  // product >> shift rounded half to even, saturated to 32 bits
  // Both shifts round half to even because a half-up bias would build up over the unscaled inverse passes.
  function automatic logic [31:0] round_saturate(input logic [49:0] product, input int shift);
    logic [38:0] shifted;
    logic [38:0] rounded;
    logic        sticky;
    logic        round_up;
    shifted = 39'($signed(product) >>> shift);
    sticky = (product & ((50'(1) << (shift - 1)) - 50'(1))) != 50'(0);
    round_up = product[shift - 1] & (product[shift] | sticky);
    rounded = shifted + 39'(round_up);
    if (rounded[38:31] == {8{rounded[31]}}) begin
      return rounded[31:0];
    end
    return rounded[38] ? 32'h8000_0000 : 32'h7fff_ffff;
  endfunction

  logic        swap;
  logic        real_negate;
  logic        imag_negate;
  logic        use_b;
  logic [32:0] real_alone;
  logic [32:0] real_plus_direct;
  logic [32:0] real_minus_direct;
  logic [32:0] real_plus_swapped;
  logic [32:0] real_minus_swapped;
  logic [32:0] imag_alone;
  logic [32:0] imag_plus_direct;
  logic [32:0] imag_minus_direct;
  logic [32:0] imag_plus_swapped;
  logic [32:0] imag_minus_swapped;
  logic [15:0] twiddle_real;
  logic [15:0] twiddle_imag;
  logic [16:0] w_real;
  logic [16:0] w_imag;

  logic             valid_a;
  logic [32:0]      s0_real_a;
  logic [32:0]      s0_imag_a;
  logic [32:0]      s1_real_a;
  logic [32:0]      s1_imag_a;
  logic [26:0]      w_real_digits_a;
  logic [26:0]      w_imag_digits_a;
  logic             green_a;
  logic [TAG_W-1:0] tag_a;

  logic             valid_m [MULTIPLIER_STAGES];
  logic [63:0]      s0_m [MULTIPLIER_STAGES];
  logic             green_m [MULTIPLIER_STAGES];
  logic [TAG_W-1:0] tag_m [MULTIPLIER_STAGES];
  logic [31:0]      s1_real;
  logic [31:0]      s1_imag;
  logic [49:0]      product_real;
  logic [49:0]      product_imag;

  // c * conj(B) as a signed pick of B real or B imaginary
  always_comb begin
    swap = 1'b0;
    real_negate = 1'b0;
    imag_negate = 1'b0;
    use_b = 1'b1;
    case (in_cmode)
      C_PLUS_ONE: begin
        imag_negate = in_conj_b;
      end
      C_MINUS_ONE: begin
        real_negate = 1'b1;
        imag_negate = ~in_conj_b;
      end
      C_PLUS_J: begin
        swap = 1'b1;
        real_negate = ~in_conj_b;
      end
      C_MINUS_J: begin
        swap = 1'b1;
        real_negate = in_conj_b;
        imag_negate = 1'b1;
      end
      default: begin
        use_b = 1'b0;
      end
    endcase
  end

  // Every candidate sum is formed from the raw operands (the real part of c * conj(B) comes from B real
  // directly or from B imaginary when swapped), and the decoded cmode and conj_b pick one after the
  // adders. This keeps the decode out of the adder path.
  assign real_alone = add_halve(in_a[31:0], 32'd0, 1'b0, in_sh1);
  assign real_plus_direct = add_halve(in_a[31:0], in_b[31:0], 1'b0, in_sh1);
  assign real_minus_direct = add_halve(in_a[31:0], in_b[31:0], 1'b1, in_sh1);
  assign real_plus_swapped = add_halve(in_a[31:0], in_b[63:32], 1'b0, in_sh1);
  assign real_minus_swapped = add_halve(in_a[31:0], in_b[63:32], 1'b1, in_sh1);

  assign imag_alone = add_halve(in_a[63:32], 32'd0, 1'b0, in_sh1);
  assign imag_plus_direct = add_halve(in_a[63:32], in_b[63:32], 1'b0, in_sh1);
  assign imag_minus_direct = add_halve(in_a[63:32], in_b[63:32], 1'b1, in_sh1);
  assign imag_plus_swapped = add_halve(in_a[63:32], in_b[31:0], 1'b0, in_sh1);
  assign imag_minus_swapped = add_halve(in_a[63:32], in_b[31:0], 1'b1, in_sh1);

  // coefficient
  pse_twiddle_rom twiddle_rom (
    .index  (in_tw_index),
    .conj   (in_tw_conj),
    .w_real (twiddle_real),
    .w_imag (twiddle_imag)
  );

  always_comb begin
    if (!in_w_green) begin
      w_real = {twiddle_real[15], twiddle_real};
      w_imag = {twiddle_imag[15], twiddle_imag};
    end else if (in_green_j) begin
      w_real = 17'd0;
      w_imag = {1'b0, in_green};
    end else begin
      w_real = {1'b0, in_green};
      w_imag = 17'd0;
    end
  end

  // stage A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_real_a <= pick_sum(use_b, swap, real_negate, real_alone, real_plus_direct, real_minus_direct, real_plus_swapped, real_minus_swapped);
    s0_imag_a <= pick_sum(use_b, swap, imag_negate, imag_alone, imag_plus_direct, imag_minus_direct, imag_plus_swapped, imag_minus_swapped);
    s1_real_a <= pick_sum(use_b, swap, ~real_negate, real_alone, real_plus_direct, real_minus_direct, real_plus_swapped, real_minus_swapped);
    s1_imag_a <= pick_sum(use_b, swap, ~imag_negate, imag_alone, imag_plus_direct, imag_minus_direct, imag_plus_swapped, imag_minus_swapped);
    w_real_digits_a <= pse_pkg::booth_digits(w_real);
    w_imag_digits_a <= pse_pkg::booth_digits(w_imag);
    green_a <= in_w_green;
    tag_a <= in_tag;
  end

  // stages M1 to M3
  // Saturation of the stage A sums is placed in M1, ahead of the Booth rows, to shorten stage A.
  assign s1_real = saturate(s1_real_a);
  assign s1_imag = saturate(s1_imag_a);

  pse_cmul multiplier (
    .clk           (clk),
    .x_real        (s1_real),
    .x_imag        (s1_imag),
    .w_real_digits (w_real_digits_a),
    .w_imag_digits (w_imag_digits_a),
    .p_real        (product_real),
    .p_imag        (product_imag)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < MULTIPLIER_STAGES; stage++) begin
        valid_m[stage] <= 1'b0;
      end
    end else begin
      valid_m[0] <= valid_a;
      for (int stage = 1; stage < MULTIPLIER_STAGES; stage++) begin
        valid_m[stage] <= valid_m[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    s0_m[0] <= {saturate(s0_imag_a), saturate(s0_real_a)};
    green_m[0] <= green_a;
    tag_m[0] <= tag_a;
    for (int stage = 1; stage < MULTIPLIER_STAGES; stage++) begin
      s0_m[stage] <= s0_m[stage - 1];
      green_m[stage] <= green_m[stage - 1];
      tag_m[stage] <= tag_m[stage - 1];
    end
  end

  // stage N
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_m[MULTIPLIER_STAGES - 1];
    end
  end

  always_ff @(posedge clk) begin
    out0 <= s0_m[MULTIPLIER_STAGES - 1];
    out1[31:0] <= green_m[MULTIPLIER_STAGES - 1] ? round_saturate(product_real, 11) : round_saturate(product_real, 14);
    out1[63:32] <= green_m[MULTIPLIER_STAGES - 1] ? round_saturate(product_imag, 11) : round_saturate(product_imag, 14);
    out_tag <= tag_m[MULTIPLIER_STAGES - 1];
  end

endmodule
