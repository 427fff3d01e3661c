// Timing of the three reset synchronizers against their own clocks
`timescale 1ns/1ps

module reset_sync_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real CFG_PERIOD = 4.0;
  localparam real CFG_PHASE = 1.37;
  localparam int  POINTS = 7;
  localparam int  SETTLE_EDGES = 4;
  localparam int  ACCESS_TIMEOUT = 64;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         in_valid = 1'b0;
  logic [11:0]  in_tag = '0;
  logic [511:0] in_data = '0;
  logic         rpt_ready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;

  logic         bs_valid;
  logic         bs_slot;
  logic [3:0]   bs_symbol;
  logic         bs_panel;
  logic [1:0]   bs_carrier;
  logic [3:0]   bs_subband;
  logic [511:0] bs_data;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  pinega_bsu dut (
    .clk(clk), .rst_n(rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .in_valid(in_valid), .in_slot(in_tag[11]), .in_symbol(in_tag[10:7]), .in_panel(in_tag[6]),
    .in_carrier(in_tag[5:4]), .in_subband(in_tag[3:0]), .in_data(in_data),
    .bs_valid(bs_valid), .bs_slot(bs_slot), .bs_symbol(bs_symbol), .bs_panel(bs_panel),
    .bs_carrier(bs_carrier), .bs_subband(bs_subband), .bs_data(bs_data),
    .rpt_valid(rpt_valid), .rpt_ready(rpt_ready), .rpt_data(rpt_data),
    .cfg_req(cfg_req), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // Times after a rising edge at which a pin changes: 1 ps and 20 ps after it, a quarter, half and
  // three quarters of the period, 20 ps and 1 ps before the next edge.
  function automatic real point(input int index, input real period);
    case (index % POINTS)
      0: return 0.001;
      1: return 0.020;
      2: return period * 0.25;
      3: return period * 0.5;
      4: return period * 0.75;
      5: return period - 0.020;
      default: return period - 0.001;
    endcase
  endfunction

  // last rising edges, and each pin as the last two of them took it
  real        clk_rise = -1.0;
  real        cfg_rise = -1.0;
  logic [1:0] rst_taken = 2'bxx;
  logic [1:0] cfg_rst_taken_cfg = 2'bxx;
  logic [1:0] cfg_rst_taken_clk = 2'bxx;

  always @(posedge clk) begin
    clk_rise = $realtime;
    rst_taken = {rst_taken[0], rst_n};
    cfg_rst_taken_clk = {cfg_rst_taken_clk[0], cfg_rst_n};
  end

  always @(posedge cfg_clk) begin
    cfg_rise = $realtime;
    cfg_rst_taken_cfg = {cfg_rst_taken_cfg[0], cfg_rst_n};
  end

  localparam int CHECKS = 4;

  int failures = 0;
  int failures_of[CHECKS] = '{0, 0, 0, 0};
  int changes[3] = '{0, 0, 0};

  // index: the synchronizer (0 compute, 1 configuration half, 2 compute half of the port), 3 the run
  task automatic report(input int index, input string message);
    failures++;
    failures_of[index]++;
    if (failures_of[index] <= 8) $display("RESET-SYNC FAIL %s", message);
  endtask

  // A synchronizer output may change only at a rising edge of its own clock.
  task automatic check_change(input int index, input string name, input logic value, input real rise,
                              input string clock);
    changes[index]++;
    if ($realtime != rise)
      report(index, $sformatf("%s went to %b at %0.3f ns, not at a rising edge of %s (last at %0.3f ns)",
                              name, value, $realtime, clock, rise));
  endtask

  always @(dut.u_reset_sync.reset_out_n)
    check_change(0, "u_reset_sync.reset_out_n", dut.u_reset_sync.reset_out_n, clk_rise, "clk");
  always @(dut.u_cdc.u_cfg_reset_sync.reset_out_n)
    check_change(1, "u_cdc.u_cfg_reset_sync.reset_out_n", dut.u_cdc.u_cfg_reset_sync.reset_out_n, cfg_rise, "cfg_clk");
  always @(dut.u_cdc.u_port_reset_sync.reset_out_n)
    check_change(2, "u_cdc.u_port_reset_sync.reset_out_n", dut.u_cdc.u_port_reset_sync.reset_out_n, clk_rise, "clk");

  // Between the edges each output must hold the pin as its clock took it two edges before.
  task automatic check_value(input int index, input string name, input logic value, input logic [1:0] taken);
    if (!$isunknown(taken[1]) && value !== taken[1])
      report(index, $sformatf("%s is %b at %0.3f ns, but the pin was %b two edges before", name, value,
                              $realtime, taken[1]));
  endtask

  always @(negedge clk) begin
    check_value(0, "u_reset_sync.reset_out_n", dut.u_reset_sync.reset_out_n, rst_taken);
    check_value(2, "u_cdc.u_port_reset_sync.reset_out_n", dut.u_cdc.u_port_reset_sync.reset_out_n, cfg_rst_taken_clk);
  end

  always @(negedge cfg_clk)
    check_value(1, "u_cdc.u_cfg_reset_sync.reset_out_n", dut.u_cdc.u_cfg_reset_sync.reset_out_n, cfg_rst_taken_cfg);

  // Traffic: a sample in every cycle while it is on, on a few tags
  bit traffic = 1'b0;

  always @(negedge clk) begin
    in_valid = traffic;
    in_tag = {1'b0, 4'd0, 1'($urandom), 2'($urandom), 4'($urandom % 3)};
    for (int i = 0; i < 16; i++) in_data[32*i +: 32] = $urandom & 32'h0fff_0fff;
  end

  // Register accesses back to back, reads and writes of SHIFT and IDLE, each given up when a reset
  // cuts it or after a time-out
  bit accesses_on = 1'b0;
  int accesses_done = 0;

  initial begin
    int cycles;
    forever begin
      @(negedge cfg_clk);
      if (accesses_on && cfg_rst_n === 1'b1) begin
        cycles = 0;
        cfg_write = 1'($urandom);
        cfg_addr = ($urandom % 2) ? 8'h02 : 8'h03;
        cfg_wdata = $urandom & 32'h0000_0f0f;
        cfg_req = 1'b1;
        while (cfg_ack !== 1'b1 && cfg_rst_n === 1'b1 && cycles++ < ACCESS_TIMEOUT) @(negedge cfg_clk);
        if (cfg_ack === 1'b1) accesses_done++;
        cfg_req = 1'b0;
        cycles = 0;
        while (cfg_ack === 1'b1 && cycles++ < ACCESS_TIMEOUT) @(negedge cfg_clk);
      end
    end
  end

  // What each fall met
  int falls = 0;
  int falls_in_traffic = 0;
  int falls_in_access = 0;

  task automatic note_fall();
    falls++;
    if (in_valid === 1'b1) falls_in_traffic++;
    if (cfg_req === 1'b1 || cfg_ack === 1'b1) falls_in_access++;
  endtask

  // rst_n falls at a point after a clk edge, is taken low by low_edges edges and rises at a point
  // after the last of them. With no edge low, it rises before the next edge.
  task automatic pulse_rst(input real fall_after, input int low_edges, input real rise_after);
    @(posedge clk);
    #(fall_after);
    rst_n = 1'b0;
    note_fall();
    if (low_edges == 0) begin
      #(rise_after - fall_after);
    end else begin
      repeat (low_edges) @(posedge clk);
      #(rise_after);
    end
    rst_n = 1'b1;
    repeat (SETTLE_EDGES) @(posedge clk);
  endtask

  // cfg_rst_n at points after the edges of cfg_clk, or of clk for the compute half of the port
  task automatic pulse_cfg_rst(input bit on_clk, input real fall_after, input int low_edges,
                               input real rise_after);
    if (on_clk) @(posedge clk);
    else @(posedge cfg_clk);
    #(fall_after);
    cfg_rst_n = 1'b0;
    note_fall();
    if (low_edges == 0) begin
      #(rise_after - fall_after);
    end else begin
      repeat (low_edges) @(posedge cfg_clk);
      if (on_clk) @(posedge clk);
      #(rise_after);
    end
    cfg_rst_n = 1'b1;
    repeat (SETTLE_EDGES) @(posedge cfg_clk);
  endtask

  initial begin
    real period;

    // both resets from the start, released mid-period
    repeat (4) @(posedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    traffic = 1'b1;
    accesses_on = 1'b1;
    repeat (40) @(posedge cfg_clk);

    // rst_n: every fall point with rises at other points, two and three edges low, and pulses
    // that no edge takes
    for (int fall = 0; fall < POINTS; fall++) begin
      for (int low = 2; low <= 3; low++)
        pulse_rst(point(fall, CLK_PERIOD), low, point(fall + 2 * low, CLK_PERIOD));
      if (fall < POINTS - 1) pulse_rst(point(fall, CLK_PERIOD), 0, point(fall + 1, CLK_PERIOD));
    end

    // cfg_rst_n against cfg_clk, then against clk
    for (int on_clk = 0; on_clk <= 1; on_clk++) begin
      period = on_clk ? CLK_PERIOD : CFG_PERIOD;
      for (int fall = 0; fall < POINTS; fall++) begin
        for (int low = 2; low <= 3; low++)
          pulse_cfg_rst(on_clk, point(fall, period), low, point(fall + 2 * low, period));
        if (!on_clk && fall < POINTS - 1) pulse_cfg_rst(1'b0, point(fall, period), 0, point(fall + 1, period));
      end
    end

    // both pins together, at points of different clocks
    fork
      pulse_rst(point(5, CLK_PERIOD), 3, point(2, CLK_PERIOD));
      pulse_cfg_rst(1'b0, point(1, CFG_PERIOD), 2, point(4, CFG_PERIOD));
    join
    traffic = 1'b0;
    accesses_on = 1'b0;
    repeat (20) @(posedge cfg_clk);

    if (falls_in_traffic == 0 || falls_in_access == 0)
      report(3, $sformatf("of %0d falls, %0d met traffic and %0d a register access", falls, falls_in_traffic,
                       falls_in_access));
    if (accesses_done == 0) report(3, "no register access was acknowledged");
    foreach (changes[i])
      if (changes[i] < 2 * 2 * POINTS) report(3, $sformatf("synchronizer %0d changed only %0d times", i, changes[i]));

    if (failures > 0)
      $fatal(1, "RESET-SYNC FAIL %0d failures: compute %0d, configuration half %0d, compute half of the port %0d, run %0d",
             failures, failures_of[0], failures_of[1], failures_of[2], failures_of[3]);
    $display("RESET-SYNC PASS (%0d falls, %0d in traffic, %0d in a register access, %0d accesses, outputs changed %0d, %0d and %0d times)",
             falls, falls_in_traffic, falls_in_access, accesses_done, changes[0], changes[1], changes[2]);
    $finish;
  end

endmodule
