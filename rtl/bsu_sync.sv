// Two-flop synchronizer, one chain per bit
module bsu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_flop;
  logic [WIDTH-1:0] second_flop;

  always_ff @(posedge clk) begin
    first_flop <= data_in;
    second_flop <= first_flop;
  end

  assign data_out = second_flop;

endmodule
