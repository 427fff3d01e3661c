// Register port crossing
// A four-phase handshake carries each register access from cfg_clk into clk. The configuration half
// registers the pins, holds write flag, address and data from the start of a request until the next one,
// and raises a request level. The compute half serves it once, in a cycle where the compute domain is out
// of reset, keeps the register's old value and raises the acknowledge level, which the configuration half
// turns into cfg_ack and cfg_rdata. Both halves are reset by cfg_rst_n only, so that a compute reset
// neither serves a request twice nor drops an acknowledge that the master has seen.
module bsu_cdc_handshake (
  // configuration side
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // compute side
  input  logic        clk,
  input  logic        compute_reset_n,
  output logic        request_valid,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic [31:0] request_rdata
);

  // Configuration half
  logic cfg_reset_n;

  bsu_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .reset_out_n (cfg_reset_n)
  );

  logic cfg_req_q;
  logic request_level;
  logic acknowledge_synced;
  logic request_start;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      cfg_req_q <= 1'b0;
    end else begin
      cfg_req_q <= cfg_req;
    end
  end

  // A new request waits until the compute half has dropped the acknowledge of the last one
  assign request_start = cfg_req_q & ~request_level & ~acknowledge_synced;

  // These stay unchanged from one request start to the next, through either reset, so the compute
  // half may take them at any time while the request level is high.
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [31:0] hold_wdata;

  always_ff @(posedge cfg_clk) begin
    if (request_start) begin
      hold_write <= cfg_write;
      hold_address <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

  logic [31:0] read_hold;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      request_level <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      if (request_start) begin
        request_level <= 1'b1;
      end else if (cfg_ack & ~cfg_req_q) begin
        request_level <= 1'b0;
      end
      cfg_ack <= request_level & acknowledge_synced;
      if (request_level & acknowledge_synced) begin
        cfg_rdata <= read_hold;
      end
    end
  end

  // Compute half
  logic port_reset_n;
  logic request_synced;
  logic acknowledge;

  bsu_reset_sync u_port_reset_sync (
    .clk         (clk),
    .reset_in_n  (cfg_rst_n),
    .reset_out_n (port_reset_n)
  );

  bsu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_synced)
  );

  // A configuration reset can leave this half before the other half has cleared the request level of
  // a cut-off access. We serve nothing until the level has been seen low, so that such an access is
  // never served a second time. The level stays low for at least three cfg_clk cycles after the reset.
  logic level_seen_low;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      level_seen_low <= 1'b0;
    end else if (!request_synced) begin
      level_seen_low <= 1'b1;
    end
  end

  assign request_valid = request_synced & level_seen_low & ~acknowledge & compute_reset_n;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      acknowledge <= 1'b0;
    end else if (request_valid) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      read_hold <= request_rdata;
    end
  end

  assign request_write = hold_write;
  assign request_address = hold_address;
  assign request_wdata = hold_wdata;

  bsu_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

endmodule
