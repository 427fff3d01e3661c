// Beamspace output registers, next to the pins
module bsu_egress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [11:0]  in_tag,
  input  logic [255:0] in_beam_h,
  input  logic [255:0] in_beam_v,
  output logic         bs_valid,
  output logic         bs_slot,
  output logic [3:0]   bs_symbol,
  output logic         bs_panel,
  output logic [1:0]   bs_carrier,
  output logic [3:0]   bs_subband,
  output logic [511:0] bs_data
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bs_valid <= 1'b0;
    end else begin
      bs_valid <= in_valid;
    end
  end

  // Data and tags. The gate also stays shut in reset, so that a sample caught by the first reset edge
  // does not reach the pins with bs_valid low.
  logic data_clk;

  bsu_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (in_valid & reset_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bs_slot <= in_tag[11];
    bs_symbol <= in_tag[10:7];
    bs_panel <= in_tag[6];
    bs_carrier <= in_tag[5:4];
    bs_subband <= in_tag[3:0];
    for (int beam = 0; beam < 8; beam++) begin
      bs_data[64 * beam +: 32] <= in_beam_h[32 * beam +: 32];
      bs_data[64 * beam + 32 +: 32] <= in_beam_v[32 * beam +: 32];
    end
  end

endmodule
