// Scan shift through every chain of the placed netlist
module scan_shift_tb;
  logic        tester_clock = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // netlist instance, chain tables and the QN of every chain flop by position
  `include "scan_chains.svh"

  // Each load gives every flop of every chain a bit of its own address (chain, position), so that any two
  // flops differ in at least one load and a misplaced flop shows. Two random loads follow.
  localparam int ADDRESS_BITS = $clog2(CHAINS * LONGEST);
  localparam int LOADS = ADDRESS_BITS + 2;
  localparam int FLUSH = -1;

  // model: each chain is a delay line of the bits shifted in
  bit [LONGEST-1:0] content [CHAINS];
  bit [LONGEST-1:0] known [CHAINS];

  int failures = 0;
  int output_checks = 0;
  int state_checks = 0;

  function automatic bit load_bit(int load, int chain, int cycle);
    int address = chain * LONGEST + LONGEST - 1 - cycle;
    if (load >= 0 && load < ADDRESS_BITS) return address[load];
    return 1'($urandom);
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= 20) $display("SCAN-SHIFT FAIL %s", message);
  endtask

  // One shift cycle: scan_out is checked in the low phase, ahead of the rising edge.
  task automatic shift(int load);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = load_bit(load, chain, cycle);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int last = LENGTH[chain] - 1;
        if (known[chain][last]) begin
          output_checks++;
          if (scan_out[chain] !== (content[chain][last] ^ OUTPUT_INVERTED[chain]))
            fail($sformatf("scan_out[%0d] is %b in load %0d, cycle %0d", chain, scan_out[chain], load, cycle));
        end
      end
      #3 tester_clock = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        content[chain] = {content[chain][LONGEST-2:0], scan_in[chain]};
        known[chain] = {known[chain][LONGEST-2:0], 1'b1};
      end
      #5 tester_clock = 1'b0;
    end
  endtask

  // Every flop against the bit that the model has at its position, with the definition's inversions
  task automatic check_flops(int load);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (!known[chain][position]) continue;
        state_checks++;
        if (flop_qn[chain][position] !== ~(content[chain][position] ^ INVERTED[chain][position]))
          fail($sformatf("chain %0d position %0d holds QN %b after load %0d", chain, position,
                         flop_qn[chain][position], load));
      end
    end
  endtask

  initial begin
    for (int load = 0; load < LOADS; load++) begin
      shift(load);
      check_flops(load);
    end
    shift(FLUSH);

    $display("SCAN-SHIFT %0d chains of up to %0d flops, %0d loads, %0d scan_out bits and %0d flop states checked",
             CHAINS, LONGEST, LOADS, output_checks, state_checks);
    if (failures == 0 && output_checks > 0 && state_checks > 0) $display("SCAN-SHIFT PASS");
    else $display("SCAN-SHIFT FAIL %0d mismatches", failures);
    $finish;
  end
endmodule
