// Pinega-BSU top level
module pinega_bsu #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // sample input
  input  logic         in_valid,
  input  logic         in_slot,
  input  logic [3:0]   in_symbol,
  input  logic         in_panel,
  input  logic [1:0]   in_carrier,
  input  logic [3:0]   in_subband,
  input  logic [511:0] in_data,

  // beamspace output
  output logic         bs_valid,
  output logic         bs_slot,
  output logic [3:0]   bs_symbol,
  output logic         bs_panel,
  output logic [1:0]   bs_carrier,
  output logic [3:0]   bs_subband,
  output logic [511:0] bs_data,

  // report stream
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Lane i serves beam LANE_BEAM[3i +: 3]. Fewer lanes drop beam 4 first, then beam 3.
  localparam logic [23:0] LANE_BEAM = (LANES == 8) ? 24'o76543210 :
                                      (LANES == 7) ? 24'o07653210 : 24'o00765210;

  // compute reset
  logic reset_n;

  bsu_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out_n(reset_n)
  );

  // register port
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  logic [31:0] request_rdata;
  logic        enable;
  logic [3:0]  shift_panel0;
  logic [3:0]  shift_panel1;
  logic [19:0] idle_time;
  logic        close_command;
  logic        short_event;
  logic        range_event;
  logic        overrun_event;
  logic [7:0]  drop_count;
  logic        window;
  logic        busy;
  logic        open;

  bsu_cdc_handshake u_cdc (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .clk            (clk),
    .compute_reset_n(reset_n),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .request_rdata  (request_rdata)
  );

  bsu_regs u_regs (
    .clk            (clk),
    .reset_n        (reset_n),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .request_rdata  (request_rdata),
    .enable         (enable),
    .shift_panel0   (shift_panel0),
    .shift_panel1   (shift_panel1),
    .idle_time      (idle_time),
    .close_command  (close_command),
    .short_event    (short_event),
    .range_event    (range_event),
    .overrun_event  (overrun_event),
    .drop_event     (overrun_event),
    .drop_count     (drop_count),
    .window         (window),
    .busy           (busy),
    .open           (open)
  );

  // ingress
  logic         r1_valid;
  logic [255:0] r1_sample_h;
  logic [255:0] r1_sample_v;
  logic         r2_valid;
  logic         r2_slot_change;
  logic [6:0]   r2_entry;
  logic         close_now;
  logic         r3_accept;
  logic         r3_seed_start;
  logic         r3_finish;
  logic [6:0]   r3_entry;
  logic         r7_valid;
  logic [11:0]  r7_tag;
  logic         r7_accumulate;
  logic         r7_start;
  logic         r7_finish;
  logic [LANES*4-1:0] r7_lane_shift;

  bsu_ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_slot       (in_slot),
    .in_symbol     (in_symbol),
    .in_panel      (in_panel),
    .in_carrier    (in_carrier),
    .in_subband    (in_subband),
    .in_data       (in_data),
    .enable        (enable),
    .shift_panel0  (shift_panel0),
    .shift_panel1  (shift_panel1),
    .r1_valid      (r1_valid),
    .r1_sample_h   (r1_sample_h),
    .r1_sample_v   (r1_sample_v),
    .r2_valid      (r2_valid),
    .r2_slot_change(r2_slot_change),
    .r2_entry      (r2_entry),
    .close_now     (close_now),
    .r3_accept     (r3_accept),
    .r3_seed_start (r3_seed_start),
    .r3_finish     (r3_finish),
    .r3_entry      (r3_entry),
    .r7_valid      (r7_valid),
    .r7_tag        (r7_tag),
    .r7_accumulate (r7_accumulate),
    .r7_start      (r7_start),
    .r7_finish     (r7_finish),
    .r7_lane_shift (r7_lane_shift),
    .short_event   (short_event),
    .range_event   (range_event)
  );

  // spatial DFTs
  logic         beam_valid;
  logic         beam_valid_v;
  logic [255:0] beam_h;
  logic [255:0] beam_v;

  bsu_dft8 u_dft_h (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .in_valid (r1_valid),
    .in_sample(r1_sample_h),
    .out_valid(beam_valid),
    .out_beam (beam_h)
  );

  bsu_dft8 u_dft_v (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .in_valid (r1_valid),
    .in_sample(r1_sample_v),
    .out_valid(beam_valid_v),
    .out_beam (beam_v)
  );

  // beamspace output
  bsu_egress u_egress (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (r7_valid),
    .in_tag    (r7_tag),
    .in_beam_h (beam_h),
    .in_beam_v (beam_v),
    .bs_valid  (bs_valid),
    .bs_slot   (bs_slot),
    .bs_symbol (bs_symbol),
    .bs_panel  (bs_panel),
    .bs_carrier(bs_carrier),
    .bs_subband(bs_subband),
    .bs_data   (bs_data)
  );

  // window sequencer
  logic        lane_seed_load;
  logic        lane_seed_clear;
  logic        lane_sram_enable;
  logic        lane_sram_write;
  logic [7:0]  lane_sram_address;
  logic        lane_capture_load;
  logic        select_start;
  logic        select_window;
  logic [71:0] select_entries;
  logic [6:0]  select_count;
  logic        read_request;
  logic [7:0]  read_address;
  logic        read_grant;
  logic        capture_ready;

  bsu_sequencer u_sequencer (
    .clk              (clk),
    .reset_n          (reset_n),
    .r1_valid         (r1_valid),
    .r2_valid         (r2_valid),
    .r2_slot_change   (r2_slot_change),
    .r2_entry         (r2_entry),
    .close_now        (close_now),
    .r3_accept        (r3_accept),
    .r3_seed_start    (r3_seed_start),
    .r3_finish        (r3_finish),
    .r3_entry         (r3_entry),
    .idle_time        (idle_time),
    .close_command    (close_command),
    .lane_seed_load   (lane_seed_load),
    .lane_seed_clear  (lane_seed_clear),
    .lane_sram_enable (lane_sram_enable),
    .lane_sram_write  (lane_sram_write),
    .lane_sram_address(lane_sram_address),
    .lane_capture_load(lane_capture_load),
    .select_start     (select_start),
    .select_window    (select_window),
    .select_entries   (select_entries),
    .select_count     (select_count),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_grant       (read_grant),
    .capture_ready    (capture_ready),
    .window           (window),
    .open             (open)
  );

  // beam lanes
  logic [LANES*128-1:0] capture_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int BEAM = int'(LANE_BEAM[3*lane +: 3]);

    bsu_lane u_lane (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .beam_valid  (beam_valid),
      .beam_h      (beam_h[32*BEAM +: 32]),
      .beam_v      (beam_v[32*BEAM +: 32]),
      .shift       (r7_lane_shift[4*lane +: 4]),
      .accumulate  (r7_accumulate),
      .start       (r7_start),
      .finish      (r7_finish),
      .seed_load   (lane_seed_load),
      .seed_clear  (lane_seed_clear),
      .sram_enable (lane_sram_enable),
      .sram_write  (lane_sram_write),
      .sram_address(lane_sram_address),
      .capture_load(lane_capture_load),
      .capture_data(capture_data[128*lane +: 128])
    );
  end

  // selector and report stream
  bsu_selector #(
    .LANES    (LANES),
    .LANE_BEAM(LANE_BEAM)
  ) u_selector (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .select_start  (select_start),
    .select_window (select_window),
    .select_entries(select_entries),
    .select_count  (select_count),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .capture_ready (capture_ready),
    .capture_data  (capture_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .busy          (busy),
    .overrun_event (overrun_event),
    .drop_count    (drop_count)
  );

  // Scan chains are stitched in the flow, so the ports stay idle here.
  assign scan_out = '0;

endmodule
