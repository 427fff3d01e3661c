// Reset synchronizer: the reset pin passes through two flops on both edges, so the synchronized reset
// changes only just after a rising edge of its own clock, and every load takes it on an ordinary timed path.
// It asserts at the second rising edge after the pin falls and releases at the second after it rises.
module bsu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_flop;
  logic second_flop;

  always_ff @(posedge clk) begin
    first_flop <= reset_in_n;
    second_flop <= first_flop;
  end

  assign reset_out_n = second_flop;

endmodule
