// Four-state check of the control outputs after both resets
`timescale 1ns/1ps

module reset_x_tb;

  localparam int IDLE_CYCLES = 200;
  localparam int REPORT_CYCLES = 800;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         cfg_rst_n = 1'bx;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic         in_valid = 1'b0;
  logic [11:0]  in_tag = 'x;
  logic [511:0] in_data = 'x;
  logic         rpt_ready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'bx;
  logic [7:0]   cfg_addr = 'x;
  logic [31:0]  cfg_wdata = 'x;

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

  always #0.5 clk = ~clk;
  initial begin
    #1.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  int failures = 0;
  int reports = 0;
  bit checking = 1'b0;

  // Narrow outputs are zero-extended, so only their own bits can be unknown.
  task automatic check(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 10) $display("RESET-X FAIL %s = %h at %0t", name, value, $time);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check("bs_valid", bs_valid);
      check("rpt_valid", rpt_valid);
      check("rpt_data", rpt_data);
      check("cfg_ack", cfg_ack);
      check("cfg_rdata", cfg_rdata);
      check("scan_out", scan_out);
      if (rpt_valid === 1'b1 && rpt_ready === 1'b1) reports++;
    end
  end

  task automatic wait_ack(input logic level);
    int cycles = 0;
    while (cfg_ack !== level && cycles < 1000) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (cfg_ack !== level) begin
      failures++;
      $display("RESET-X FAIL cfg_ack not %b after %0d cfg_clk cycles", level, cycles);
    end
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    @(negedge cfg_clk);
    cfg_write = 1'b1;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    wait_ack(1'b1);
    cfg_req = 1'b0;
    wait_ack(1'b0);
    @(negedge cfg_clk);
    cfg_write = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
  endtask

  initial begin
    bit skip_reset;
    skip_reset = $test$plusargs("skip_reset");

    // Pins start unknown, then both resets are applied unless the run leaves them out.
    #2;
    if (!skip_reset) begin
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
    end else begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end
    repeat (4) @(posedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    // idle, then one subband of known samples closed by command, so that reports are formed
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    repeat (24) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_tag = '0;
      for (int i = 0; i < 16; i++) in_data[32*i +: 32] = $urandom & 32'h0fff_0fff;
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_tag = 'x;
    in_data = 'x;
    repeat (20) @(negedge clk);
    write_register(8'h04, 32'h1);
    repeat (REPORT_CYCLES) @(negedge clk);
    checking = 1'b0;

    if (reports == 0) begin
      failures++;
      $display("RESET-X FAIL no report was formed");
    end
    if (failures == 0) $display("RESET-X PASS (%0d reports)", reports);
    else $display("RESET-X FAIL %0d unknown control output values", failures);
    $finish;
  end

endmodule
