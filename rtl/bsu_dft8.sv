// Spatial 8-point DFT of one polarization
// A radix-2 decimation-in-frequency DFT over the eight ports, exact up to one rounding at the end. From
// R3 on every value is an integer scaled by 2^15, so the products by c = 23170 / 2^15 stay whole. The
// (1 - j) and -j parts of the twiddles are folded into the first butterflies, and the products by c are
// built as carry-save sums in R3 and added in R4.
module bsu_dft8 (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_sample,
  output logic         out_valid,
  output logic [255:0] out_beam
);

  typedef logic signed [15:0] sample_t;
  typedef logic signed [17:0] butterfly_t;
  typedef logic signed [32:0] product_t;
  typedef logic signed [33:0] stage5_t;
  typedef logic signed [34:0] stage6_t;

  typedef struct packed {
    product_t sum;
    product_t carry;
  } carry_save_t;

  // 3:2 compressor
  function automatic carry_save_t compress(product_t a, product_t b, product_t c);
    carry_save_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // value * 23170 as six shifted copies (bits 14, 12, 11, 9, 7, 1) in three layers of 3:2 compressors
  function automatic carry_save_t scale_by_c(butterfly_t value);
    product_t wide;
    carry_save_t first;
    carry_save_t second;
    carry_save_t third;
    wide = product_t'(value);
    first = compress(wide <<< 1, wide <<< 7, wide <<< 9);
    second = compress(wide <<< 11, wide <<< 12, wide <<< 14);
    third = compress(first.sum, first.carry, second.sum);
    return compress(third.sum, third.carry, second.carry);
  endfunction

  // a - b
  function automatic butterfly_t difference(sample_t a, sample_t b);
    return butterfly_t'(a) - butterfly_t'(b);
  endfunction

  // a + b - c - d as two 3:2 compressors and one adder. The +1 of each negation goes into the free
  // low bit of a carry vector.
  function automatic butterfly_t add_four(sample_t a, sample_t b, sample_t c, sample_t d);
    butterfly_t wide_a;
    butterfly_t wide_b;
    butterfly_t inverted_c;
    butterfly_t inverted_d;
    butterfly_t first_sum;
    butterfly_t first_carry;
    butterfly_t second_sum;
    butterfly_t second_carry;
    wide_a = butterfly_t'(a);
    wide_b = butterfly_t'(b);
    inverted_c = ~butterfly_t'(c);
    inverted_d = ~butterfly_t'(d);
    first_sum = wide_a ^ wide_b ^ inverted_c;
    first_carry = (((wide_a & wide_b) | (wide_a & inverted_c) | (wide_b & inverted_c)) << 1) | 18'sd1;
    second_sum = first_sum ^ first_carry ^ inverted_d;
    second_carry = (((first_sum & first_carry) | (first_sum & inverted_d) | (first_carry & inverted_d)) << 1) | 18'sd1;
    return second_sum + second_carry;
  endfunction

  // Plain value scaled by 2^15
  function automatic carry_save_t scale_by_one(butterfly_t value);
    carry_save_t result;
    result.sum = product_t'(value) <<< 15;
    result.carry = '0;
    return result;
  endfunction

  // Round S / 2^15 to nearest, ties away from zero, then saturate to 16 bits
  function automatic logic [15:0] round_beam(stage6_t value);
    logic [35:0] biased;
    logic [20:0] rounded;
    logic positive;
    positive = ~value[34];
    biased = 36'(value) + 36'd16383 + 36'(positive);
    rounded = biased[35:15];
    if (rounded[20:15] == 6'b000000 || rounded[20:15] == 6'b111111) begin
      return rounded[15:0];
    end
    return rounded[20] ? 16'h8000 : 16'h7fff;
  endfunction

  // Stage 3 positions hold beams in bit-reversed order
  function automatic int beam_of_position(int position);
    return ((position & 1) << 2) | (position & 2) | ((position & 4) >> 2);
  endfunction

  // Ports
  sample_t port_re [8];
  sample_t port_im [8];

  for (genvar p = 0; p < 8; p++) begin : g_port
    assign port_re[p] = in_sample[32 * p +: 16];
    assign port_im[p] = in_sample[32 * p + 16 +: 16];
  end

  // Valid pipeline
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;
  logic stage5_valid;
  logic stage6_valid;
  logic stage7_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
    end else begin
      stage2_valid <= in_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
    end
  end

  // Clock gates, one per stage
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;
  logic stage6_clk;
  logic stage7_clk;

  bsu_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  bsu_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  bsu_clock_gate u_gate_stage4 (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  bsu_clock_gate u_gate_stage5 (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  bsu_clock_gate u_gate_stage6 (
    .clk         (clk),
    .enable      (stage5_valid),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  bsu_clock_gate u_gate_stage7 (
    .clk         (clk),
    .enable      (stage6_valid),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  // R2: first butterflies, ports p and p + 4. The differences are turned by 1, (1 - j), -j and
  // (-1 - j), which leaves only the factor c of the twiddles for R3.
  butterfly_t [7:0] stage2_re;
  butterfly_t [7:0] stage2_im;

  always_ff @(posedge stage2_clk) begin
    for (int p = 0; p < 4; p++) begin
      stage2_re[p] <= butterfly_t'(port_re[p]) + butterfly_t'(port_re[p + 4]);
      stage2_im[p] <= butterfly_t'(port_im[p]) + butterfly_t'(port_im[p + 4]);
    end
    stage2_re[4] <= butterfly_t'(port_re[0]) - butterfly_t'(port_re[4]);
    stage2_im[4] <= butterfly_t'(port_im[0]) - butterfly_t'(port_im[4]);
    stage2_re[5] <= add_four(port_re[1], port_im[1], port_re[5], port_im[5]);
    stage2_im[5] <= add_four(port_im[1], port_re[5], port_im[5], port_re[1]);
    stage2_re[6] <= difference(port_im[2], port_im[6]);
    stage2_im[6] <= difference(port_re[6], port_re[2]);
    stage2_re[7] <= add_four(port_im[3], port_re[7], port_im[7], port_re[3]);
    stage2_im[7] <= add_four(port_re[7], port_im[7], port_re[3], port_im[3]);
  end

  // R3: twiddle partial products, carry-save
  product_t [7:0] stage3_sum_re;
  product_t [7:0] stage3_sum_im;
  product_t [7:0] stage3_carry_re;
  product_t [7:0] stage3_carry_im;

  always_ff @(posedge stage3_clk) begin
    for (int p = 0; p < 8; p++) begin
      carry_save_t scaled_re;
      carry_save_t scaled_im;
      if (p == 5 || p == 7) begin
        scaled_re = scale_by_c(stage2_re[p]);
        scaled_im = scale_by_c(stage2_im[p]);
      end else begin
        scaled_re = scale_by_one(stage2_re[p]);
        scaled_im = scale_by_one(stage2_im[p]);
      end
      stage3_sum_re[p] <= scaled_re.sum;
      stage3_sum_im[p] <= scaled_im.sum;
      stage3_carry_re[p] <= scaled_re.carry;
      stage3_carry_im[p] <= scaled_im.carry;
    end
  end

  // R4: twiddle final add
  product_t [7:0] stage4_re;
  product_t [7:0] stage4_im;

  always_ff @(posedge stage4_clk) begin
    for (int p = 0; p < 8; p++) begin
      stage4_re[p] <= stage3_sum_re[p] + stage3_carry_re[p];
      stage4_im[p] <= stage3_sum_im[p] + stage3_carry_im[p];
    end
  end

  // R5: second butterflies, positions 4 apart in each half, lower output turned by -j
  stage5_t [7:0] stage5_re;
  stage5_t [7:0] stage5_im;

  always_ff @(posedge stage5_clk) begin
    for (int half = 0; half < 8; half += 4) begin
      stage5_re[half] <= stage4_re[half] + stage4_re[half + 2];
      stage5_im[half] <= stage4_im[half] + stage4_im[half + 2];
      stage5_re[half + 1] <= stage4_re[half + 1] + stage4_re[half + 3];
      stage5_im[half + 1] <= stage4_im[half + 1] + stage4_im[half + 3];
      stage5_re[half + 2] <= stage4_re[half] - stage4_re[half + 2];
      stage5_im[half + 2] <= stage4_im[half] - stage4_im[half + 2];
      stage5_re[half + 3] <= stage4_im[half + 1] - stage4_im[half + 3];
      stage5_im[half + 3] <= stage4_re[half + 3] - stage4_re[half + 1];
    end
  end

  // R6: third butterflies, written by beam index
  stage6_t [7:0] stage6_re;
  stage6_t [7:0] stage6_im;

  always_ff @(posedge stage6_clk) begin
    for (int position = 0; position < 8; position += 2) begin
      stage6_re[beam_of_position(position)] <= stage5_re[position] + stage5_re[position + 1];
      stage6_im[beam_of_position(position)] <= stage5_im[position] + stage5_im[position + 1];
      stage6_re[beam_of_position(position + 1)] <= stage5_re[position] - stage5_re[position + 1];
      stage6_im[beam_of_position(position + 1)] <= stage5_im[position] - stage5_im[position + 1];
    end
  end

  // R7: rounding and saturation
  logic [7:0][15:0] stage7_re;
  logic [7:0][15:0] stage7_im;

  always_ff @(posedge stage7_clk) begin
    for (int beam = 0; beam < 8; beam++) begin
      stage7_re[beam] <= round_beam(stage6_re[beam]);
      stage7_im[beam] <= round_beam(stage6_im[beam]);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_beam
    assign out_beam[32 * b +: 16] = stage7_re[b];
    assign out_beam[32 * b + 16 +: 16] = stage7_im[b];
  end

  assign out_valid = stage7_valid;

endmodule
