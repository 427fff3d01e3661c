// Configuration and status registers
module bsu_regs (
  input  logic        clk,
  input  logic        reset_n,

  // register access, one cycle
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic [31:0] request_rdata,

  // settings
  output logic        enable,
  output logic [3:0]  shift_panel0,
  output logic [3:0]  shift_panel1,
  output logic [19:0] idle_time,
  output logic        close_command,

  // status
  input  logic        short_event,
  input  logic        range_event,
  input  logic        overrun_event,
  input  logic        drop_event,
  input  logic [7:0]  drop_count,
  input  logic        window,
  input  logic        busy,
  input  logic        open
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_SHIFT = 8'h02;
  localparam logic [7:0] ADDRESS_IDLE = 8'h03;
  localparam logic [7:0] ADDRESS_CMD = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h05;
  localparam logic [7:0] ADDRESS_DROPS = 8'h06;

  localparam logic [31:0] BLOCK_ID = 32'h4253_5501;

  // Shifts above 8 are stored as 8
  function automatic logic [3:0] clamp_shift(logic [3:0] value);
    return (value > 4'd8) ? 4'd8 : value;
  endfunction

  logic write_ctrl;
  logic write_shift;
  logic write_idle;
  logic write_cmd;
  logic write_status;
  logic write_drops;

  assign write_ctrl = request_valid & request_write & (request_address == ADDRESS_CTRL);
  assign write_shift = request_valid & request_write & (request_address == ADDRESS_SHIFT);
  assign write_idle = request_valid & request_write & (request_address == ADDRESS_IDLE);
  assign write_cmd = request_valid & request_write & (request_address == ADDRESS_CMD);
  assign write_status = request_valid & request_write & (request_address == ADDRESS_STATUS);
  assign write_drops = request_valid & request_write & (request_address == ADDRESS_DROPS);

  // Settings
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b1;
      shift_panel0 <= 4'd8;
      shift_panel1 <= 4'd8;
      idle_time <= 20'd0;
      close_command <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable <= request_wdata[0];
      end
      if (write_shift) begin
        shift_panel0 <= clamp_shift(request_wdata[3:0]);
        shift_panel1 <= clamp_shift(request_wdata[11:8]);
      end
      if (write_idle) begin
        idle_time <= request_wdata[19:0];
      end
      close_command <= write_cmd & request_wdata[0];
    end
  end

  // Sticky status, an event in the same cycle wins over the clear
  logic status_short;
  logic status_range;
  logic status_overrun;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_short <= 1'b0;
      status_range <= 1'b0;
      status_overrun <= 1'b0;
    end else begin
      status_short <= short_event | (status_short & ~(write_status & request_wdata[0]));
      status_range <= range_event | (status_range & ~(write_status & request_wdata[1]));
      status_overrun <= overrun_event | (status_overrun & ~(write_status & request_wdata[2]));
    end
  end

  // Drop counter, saturating; a write restarts it from the drops of the same cycle
  logic [15:0] drops;
  logic [16:0] drops_total;

  assign drops_total = {1'b0, drops} + {9'd0, drop_count};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drops <= 16'd0;
    end else if (write_drops) begin
      drops <= drop_event ? {8'd0, drop_count} : 16'd0;
    end else if (drop_event) begin
      drops <= drops_total[16] ? 16'hffff : drops_total[15:0];
    end
  end

  // Read data, the value before the access
  always_comb begin
    case (request_address)
      ADDRESS_ID: request_rdata = BLOCK_ID;
      ADDRESS_CTRL: request_rdata = {31'd0, enable};
      ADDRESS_SHIFT: request_rdata = {20'd0, shift_panel1, 4'd0, shift_panel0};
      ADDRESS_IDLE: request_rdata = {12'd0, idle_time};
      ADDRESS_STATUS: request_rdata = {21'd0, open, busy, window, 5'd0, status_overrun, status_range, status_short};
      ADDRESS_DROPS: request_rdata = {16'd0, drops};
      default: request_rdata = 32'd0;
    endcase
  end

endmodule
