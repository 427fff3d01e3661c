// Floor square root of a 34-bit value, two result bits per cycle
//
// A start loads the radicand, and nine radix-4 steps later the root is valid and busy is low. Each step
// tries the digits 1, 2 and 3 against the remainder in parallel. We keep 3q + 1 in a register of its own,
// so that the trial for digit 3 (24q + 9) is a plain concatenation and no adder sits ahead of the compare.
module bsu_isqrt (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [33:0] radicand,
  output logic        busy,
  output logic [16:0] root
);

  logic [3:0]  step_count;
  logic        gate_enable;
  logic        gated_clk;
  logic [35:0] radicand_bits;
  logic [17:0] remainder;
  logic [18:0] root_times3_plus1;
  logic [16:0] root_times3_plus2;
  logic [16:0] root_times3;
  logic [22:0] partial;
  logic [22:0] difference1;
  logic [22:0] difference2;
  logic [22:0] difference3;
  logic        digit3;
  logic        digit2;
  logic        digit1;
  logic        digit0;

  // step control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_count <= '0;
    end else if (start) begin
      step_count <= 4'd9;
    end else if (step_count != 4'd0) begin
      step_count <= step_count - 4'd1;
    end
  end

  assign busy = step_count != 4'd0;

  // digit selection
  assign partial = {1'b0, remainder, radicand_bits[35:32]};
  assign difference1 = partial - {3'b000, root, 3'b001};
  assign difference2 = partial - {2'b00, root, 4'b0100};
  assign difference3 = partial - {1'b0, root_times3_plus1, 3'b001};
  assign digit3 = !difference3[22];
  assign digit2 = difference3[22] & !difference2[22];
  assign digit1 = difference2[22] & !difference1[22];
  assign digit0 = difference1[22];

  // Both neighbours of 3q + 1 come straight from the register, and the digit picks one by AND-OR, so
  // that synthesis cannot merge the two adders into one behind the digit.
  assign root_times3_plus2 = root_times3_plus1[16:0] + 17'd1;
  assign root_times3 = root_times3_plus1[16:0] - 17'd1;

  // datapath
  assign gate_enable = start | busy;

  bsu_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (start) begin
      radicand_bits <= {2'b00, radicand};
      remainder <= '0;
      root <= '0;
      root_times3_plus1 <= 19'd1;
    end else begin
      radicand_bits <= {radicand_bits[31:0], 4'b0000};
      root <= {root[14:0], digit3 | digit2, digit3 | digit1};
      remainder <= ({18{digit3}} & difference3[17:0]) | ({18{digit2}} & difference2[17:0])
                   | ({18{digit1}} & difference1[17:0]) | ({18{digit0}} & partial[17:0]);
      root_times3_plus1 <= ({19{digit3}} & {root_times3_plus2, 2'b10})
                           | ({19{digit2}} & {root_times3_plus1[16:0], 2'b11})
                           | ({19{digit1}} & {root_times3_plus1[16:0], 2'b00})
                           | ({19{digit0}} & {root_times3, 2'b01});
    end
  end

endmodule
