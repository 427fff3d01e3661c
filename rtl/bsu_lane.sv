// Beam lane
// The lane rounds its beam's H and V samples to 8-bit I/Q by the panel's shift, forms the eight
// products and the four covariance terms, and adds them into four 32-bit saturating sums. A start adds
// the first term to the seed register, loaded from the lane memory (or cleared) two cycles ahead, so only
// a 2:1 select, the add and the saturation sit in the one-cycle loop. A finish copies the sums into the
// write-back buffer that the memory is written from, and the selector reads the memory into the capture
// register.
module bsu_lane (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // beam and controls at R7
  input  logic         beam_valid,
  input  logic [31:0]  beam_h,
  input  logic [31:0]  beam_v,
  input  logic [3:0]   shift,
  input  logic         accumulate,
  input  logic         start,
  input  logic         finish,

  // seed register
  input  logic         seed_load,
  input  logic         seed_clear,

  // memory port
  input  logic         sram_enable,
  input  logic         sram_write,
  input  logic [7:0]   sram_address,

  // selector side
  input  logic         capture_load,
  output logic [127:0] capture_data
);

  // Round to 8 bits by an arithmetic right shift, ties away from zero, then saturate. A shift of 0
  // only saturates.
  function automatic logic signed [7:0] round_to_byte(logic signed [15:0] value, logic [3:0] amount);
    logic [16:0] extended;
    logic [16:0] below_mask;
    logic signed [15:0] shifted;
    logic half;
    logic rest;
    logic increment;
    logic signed [16:0] rounded;
    extended = {value, 1'b0};
    below_mask = (17'd1 << amount) - 17'd1;
    shifted = value >>> amount;
    half = extended[5'(amount)];
    rest = |(extended & below_mask);
    increment = half & (~value[15] | rest);
    rounded = 17'(shifted) + 17'(increment);
    if (rounded > 17'sd127) begin
      return 8'sd127;
    end
    if (rounded < -17'sd128) begin
      return -8'sd128;
    end
    return rounded[7:0];
  endfunction

  // 32-bit add that saturates at both ends
  function automatic logic signed [31:0] add_saturated(logic signed [31:0] base, logic signed [16:0] term);
    logic signed [32:0] total;
    total = 33'(base) + 33'(term);
    if (total[32] != total[31]) begin
      return total[32] ? 32'sh8000_0000 : 32'sh7fff_ffff;
    end
    return total[31:0];
  endfunction

  logic sample_valid;
  assign sample_valid = beam_valid & accumulate;

  // Control pipeline
  logic stage_l1_valid;
  logic stage_l1_start;
  logic stage_l1_finish;
  logic stage_l2_valid;
  logic stage_l2_start;
  logic stage_l2_finish;
  logic stage_l3_valid;
  logic stage_l3_start;
  logic stage_l3_finish;

  // Every lane keeps its own control pipeline, so that each seed-or-sum select is driven from inside its
  // lane. Without the keep attribute synthesis merges the equal registers of all lanes into one, which
  // then drives all 768 accumulator selects across the SRAM zone.
  (* keep *) always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_l1_valid <= 1'b0;
      stage_l1_start <= 1'b0;
      stage_l1_finish <= 1'b0;
      stage_l2_valid <= 1'b0;
      stage_l2_start <= 1'b0;
      stage_l2_finish <= 1'b0;
      stage_l3_valid <= 1'b0;
      stage_l3_start <= 1'b0;
      stage_l3_finish <= 1'b0;
    end else begin
      stage_l1_valid <= sample_valid;
      stage_l1_start <= start;
      stage_l1_finish <= finish;
      stage_l2_valid <= stage_l1_valid;
      stage_l2_start <= stage_l1_start;
      stage_l2_finish <= stage_l1_finish;
      stage_l3_valid <= stage_l2_valid;
      stage_l3_start <= stage_l2_start;
      stage_l3_finish <= stage_l2_finish;
    end
  end

  // Clock gates
  logic l1_clk;
  logic l2_clk;
  logic l3_clk;
  logic sum_clk;
  logic seed_clk;
  logic writeback_clk;
  logic capture_clk;

  bsu_clock_gate u_gate_l1 (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (l1_clk)
  );

  bsu_clock_gate u_gate_l2 (
    .clk         (clk),
    .enable      (stage_l1_valid),
    .test_enable (scan_en),
    .gated_clk   (l2_clk)
  );

  bsu_clock_gate u_gate_l3 (
    .clk         (clk),
    .enable      (stage_l2_valid),
    .test_enable (scan_en),
    .gated_clk   (l3_clk)
  );

  bsu_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (stage_l3_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  bsu_clock_gate u_gate_seed (
    .clk         (clk),
    .enable      (seed_load | seed_clear),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  bsu_clock_gate u_gate_writeback (
    .clk         (clk),
    .enable      (stage_l3_finish),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  bsu_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // L1: 8-bit rounding
  logic signed [7:0] stage_l1_hi;
  logic signed [7:0] stage_l1_hq;
  logic signed [7:0] stage_l1_vi;
  logic signed [7:0] stage_l1_vq;

  always_ff @(posedge l1_clk) begin
    stage_l1_hi <= round_to_byte(beam_h[15:0], shift);
    stage_l1_hq <= round_to_byte(beam_h[31:16], shift);
    stage_l1_vi <= round_to_byte(beam_v[15:0], shift);
    stage_l1_vq <= round_to_byte(beam_v[31:16], shift);
  end

  // L2: products
  logic signed [15:0] stage_l2_hi_hi;
  logic signed [15:0] stage_l2_hq_hq;
  logic signed [15:0] stage_l2_vi_vi;
  logic signed [15:0] stage_l2_vq_vq;
  logic signed [15:0] stage_l2_hi_vi;
  logic signed [15:0] stage_l2_hq_vq;
  logic signed [15:0] stage_l2_hq_vi;
  logic signed [15:0] stage_l2_hi_vq;

  always_ff @(posedge l2_clk) begin
    stage_l2_hi_hi <= stage_l1_hi * stage_l1_hi;
    stage_l2_hq_hq <= stage_l1_hq * stage_l1_hq;
    stage_l2_vi_vi <= stage_l1_vi * stage_l1_vi;
    stage_l2_vq_vq <= stage_l1_vq * stage_l1_vq;
    stage_l2_hi_vi <= stage_l1_hi * stage_l1_vi;
    stage_l2_hq_vq <= stage_l1_hq * stage_l1_vq;
    stage_l2_hq_vi <= stage_l1_hq * stage_l1_vi;
    stage_l2_hi_vq <= stage_l1_hi * stage_l1_vq;
  end

  // L3: covariance terms
  logic signed [16:0] stage_l3_rhh;
  logic signed [16:0] stage_l3_rvv;
  logic signed [16:0] stage_l3_rhv_re;
  logic signed [16:0] stage_l3_rhv_im;

  always_ff @(posedge l3_clk) begin
    stage_l3_rhh <= 17'(stage_l2_hi_hi) + 17'(stage_l2_hq_hq);
    stage_l3_rvv <= 17'(stage_l2_vi_vi) + 17'(stage_l2_vq_vq);
    stage_l3_rhv_re <= 17'(stage_l2_hi_vi) + 17'(stage_l2_hq_vq);
    stage_l3_rhv_im <= 17'(stage_l2_hq_vi) - 17'(stage_l2_hi_vq);
  end

  // Memory
  logic [127:0] read_data;
  logic [127:0] writeback_word;

  bsu_sram u_sram (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (writeback_word),
    .read_data    (read_data)
  );

  // Seed register
  logic [127:0] seed_word;

  always_ff @(posedge seed_clk) begin
    seed_word <= seed_clear ? 128'd0 : read_data;
  end

  // Accumulators: the seed-or-forward loop
  logic signed [31:0] sum_rhh;
  logic signed [31:0] sum_rvv;
  logic signed [31:0] sum_rhv_re;
  logic signed [31:0] sum_rhv_im;

  always_ff @(posedge sum_clk) begin
    sum_rhh <= add_saturated(stage_l3_start ? seed_word[31:0] : sum_rhh, stage_l3_rhh);
    sum_rvv <= add_saturated(stage_l3_start ? seed_word[63:32] : sum_rvv, stage_l3_rvv);
    sum_rhv_re <= add_saturated(stage_l3_start ? seed_word[95:64] : sum_rhv_re, stage_l3_rhv_re);
    sum_rhv_im <= add_saturated(stage_l3_start ? seed_word[127:96] : sum_rhv_im, stage_l3_rhv_im);
  end

  // Write-back buffer, taken before this cycle's addition
  always_ff @(posedge writeback_clk) begin
    writeback_word <= {sum_rhv_im, sum_rhv_re, sum_rvv, sum_rhh};
  end

  // Capture register for the selector
  logic [127:0] capture_word;

  always_ff @(posedge capture_clk) begin
    capture_word <= read_data;
  end

  assign capture_data = capture_word;

endmodule
