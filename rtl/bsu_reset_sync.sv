// Reset synchronizer: asserts at once, releases on the second clock edge
module bsu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_flop;
  logic second_flop;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_flop <= 1'b0;
      second_flop <= 1'b0;
    end else begin
      first_flop <= 1'b1;
      second_flop <= first_flop;
    end
  end

  assign reset_out_n = second_flop;

endmodule
