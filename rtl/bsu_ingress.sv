// Sample input registers, subband decode and tag pipeline
//
// The input registers sit next to the pins and feed the two DFTs. Behind them we compare each valid
// sample's tag with the one before and, one stage later, classify its start against the open subband,
// the range, the enable and the 12-sample spacing, with the sequencer's close decision of the same cycle.
// The tags and the lane controls then travel with the sample to the stage ahead of the output registers.
module bsu_ingress #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // sample pins
  input  logic         in_valid,
  input  logic         in_slot,
  input  logic [3:0]   in_symbol,
  input  logic         in_panel,
  input  logic [1:0]   in_carrier,
  input  logic [3:0]   in_subband,
  input  logic [511:0] in_data,

  // settings
  input  logic         enable,
  input  logic [3:0]   shift_panel0,
  input  logic [3:0]   shift_panel1,

  // stage 1 samples to the DFTs
  output logic         r1_valid,
  output logic [255:0] r1_sample_h,
  output logic [255:0] r1_sample_v,

  // sequencer
  output logic         r2_valid,
  output logic         r2_slot_change,
  output logic [6:0]   r2_entry,
  input  logic         close_now,
  output logic         r3_accept,
  output logic         r3_seed_start,
  output logic         r3_finish,
  output logic [6:0]   r3_entry,

  // stage 7 tags and lane controls
  output logic         r7_valid,
  output logic [11:0]  r7_tag,
  output logic         r7_accumulate,
  output logic         r7_start,
  output logic         r7_finish,
  output logic [LANES*4-1:0] r7_lane_shift,

  // status
  output logic         short_event,
  output logic         range_event
);

  // input registers, one clock gate per port band and one for the tags
  logic [11:0]  r1_tag;
  logic [511:0] r1_data;
  logic [8:0]   r1_clk;

  for (genvar band = 0; band < 9; band++) begin : g_input_gate
    bsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (in_valid),
      .test_enable(scan_en),
      .gated_clk  (r1_clk[band])
    );
  end

  for (genvar port = 0; port < 8; port++) begin : g_input_port
    always_ff @(posedge r1_clk[port]) begin
      r1_data[64*port +: 64] <= in_data[64*port +: 64];
    end

    assign r1_sample_h[32*port +: 32] = r1_data[64*port +: 32];
    assign r1_sample_v[32*port +: 32] = r1_data[64*port + 32 +: 32];
  end

  always_ff @(posedge r1_clk[8]) begin
    r1_tag <= {in_slot, in_symbol, in_panel, in_carrier, in_subband};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= in_valid;
    end
  end

  // tag compare against the previous valid sample
  logic [11:0] last_tag;
  logic        last_tag_valid;
  logic [11:0] r2_tag;
  logic        r2_tag_change;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_tag_valid <= 1'b0;
      r2_valid <= 1'b0;
      r2_tag_change <= 1'b0;
      r2_slot_change <= 1'b0;
    end else begin
      if (r1_valid) begin
        last_tag_valid <= 1'b1;
      end
      r2_valid <= r1_valid;
      r2_tag_change <= r1_valid & (!last_tag_valid | (r1_tag != last_tag));
      r2_slot_change <= r1_valid & last_tag_valid & (r1_tag[11] != last_tag[11]);
    end
  end

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      last_tag <= r1_tag;
      r2_tag <= r1_tag;
    end
  end

  assign r2_entry = r2_tag[6:0];

  // subband classification
  logic       fresh;
  logic       active;
  logic       accepted_valid;
  logic [6:0] accepted_entry;
  logic [3:0] sample_count;
  logic [3:0] active_shift;
  logic       fresh_now;
  logic       active_now;
  logic       accepted_valid_now;
  logic       start;
  logic       same_entry;
  logic       new_start;
  logic       out_of_range;
  logic       too_short;
  logic       accept;
  logic       finish;
  logic       accumulate;
  logic [3:0] start_shift;

  // A start on the entry accepted last continues the lane's sum (no seed) when a rejected start came in
  // between. The sum register still holds that entry's newest value, while its write-back may not have
  // reached the memory yet. The sample count runs on across a close, and only the first start after the
  // close is exempt from it.
  assign fresh_now = fresh | close_now;
  assign active_now = active & !close_now;
  assign accepted_valid_now = accepted_valid & !close_now;
  assign start = r2_valid & (r2_tag_change | fresh_now);
  assign same_entry = accepted_valid_now & (r2_tag[6:0] == accepted_entry);
  assign new_start = start & !(active_now & same_entry);
  assign out_of_range = r2_tag[3:0] > 4'd8;
  assign too_short = !fresh_now & (sample_count < 4'd12);
  assign accept = new_start & !out_of_range & enable & !too_short;
  assign finish = active & (close_now | new_start);
  assign accumulate = accept | (r2_valid & active_now & !new_start);
  assign start_shift = r2_tag[6] ? shift_panel1 : shift_panel0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fresh <= 1'b1;
      active <= 1'b0;
      accepted_valid <= 1'b0;
      sample_count <= 4'd12;
    end else begin
      fresh <= fresh_now & !r2_valid;
      active <= accept | (active_now & !new_start);
      accepted_valid <= accept | accepted_valid_now;
      if (accept) begin
        sample_count <= 4'd1;
      end else if (r2_valid && sample_count != 4'd12) begin
        sample_count <= sample_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      accepted_entry <= r2_tag[6:0];
      active_shift <= start_shift;
    end
  end

  // stage 3
  logic [11:0] r3_tag;
  logic        r3_valid;
  logic        r3_accumulate;
  logic [3:0]  r3_shift;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r3_valid <= 1'b0;
      r3_accumulate <= 1'b0;
      r3_accept <= 1'b0;
      r3_seed_start <= 1'b0;
      r3_finish <= 1'b0;
      short_event <= 1'b0;
      range_event <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
      r3_accumulate <= accumulate;
      r3_accept <= accept;
      r3_seed_start <= accept & !same_entry;
      r3_finish <= finish;
      short_event <= new_start & !out_of_range & enable & too_short;
      range_event <= new_start & out_of_range;
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid) begin
      r3_tag <= r2_tag;
      r3_shift <= accept ? start_shift : active_shift;
    end
  end

  assign r3_entry = r3_tag[6:0];

  // stages 4 to 7
  logic [3:0][11:0] tag_pipe;
  logic [2:0][3:0]  shift_pipe;
  logic [3:0]       valid_pipe;
  logic [3:0]       accumulate_pipe;
  logic [3:0]       start_pipe;
  logic [3:0]       finish_pipe;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_pipe <= '0;
      accumulate_pipe <= '0;
      start_pipe <= '0;
      finish_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], r3_valid};
      accumulate_pipe <= {accumulate_pipe[2:0], r3_accumulate};
      start_pipe <= {start_pipe[2:0], r3_seed_start};
      finish_pipe <= {finish_pipe[2:0], r3_finish};
    end
  end

  always_ff @(posedge clk) begin
    if (r3_valid) begin
      tag_pipe[0] <= r3_tag;
      shift_pipe[0] <= r3_shift;
    end
    for (int stage = 1; stage < 4; stage++) begin
      if (valid_pipe[stage - 1]) begin
        tag_pipe[stage] <= tag_pipe[stage - 1];
      end
    end
    for (int stage = 1; stage < 3; stage++) begin
      if (valid_pipe[stage - 1]) begin
        shift_pipe[stage] <= shift_pipe[stage - 1];
      end
    end
  end

  // Each lane gets its own copy of the stage-7 shift, placed by its rounding logic. One register would
  // have to reach about 90 loads in every lane row. The keep attribute stops synthesis from merging
  // the copies again.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_shift
    logic [3:0] shift_copy;

    (* keep *) always_ff @(posedge clk) begin
      if (valid_pipe[2]) begin
        shift_copy <= shift_pipe[2];
      end
    end

    assign r7_lane_shift[4*lane +: 4] = shift_copy;
  end

  assign r7_valid = valid_pipe[3];
  assign r7_tag = tag_pipe[3];
  assign r7_accumulate = accumulate_pipe[3];
  assign r7_start = start_pipe[3];
  assign r7_finish = finish_pipe[3];

endmodule
