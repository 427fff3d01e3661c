// Beam selector and report stream
//
// After a close, the selector reads every entry that the closed window wrote, in address order. One read
// cycle fills the capture registers of all lanes, and the words then come one at a time over the 128-bit
// gather bus: a first pass finds the common normalization shift, and a second pass feeds each beam through
// the normalization, the sum of squares (one 8 x 8 multiplier, nine steps), the radix-4 square root and the
// ranking. The report goes through a skid register to the output registers at the pins.
module bsu_selector #(
  parameter int          LANES     = 8,
  parameter logic [23:0] LANE_BEAM = 24'o76543210
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // window to report
  input  logic                 select_start,
  input  logic                 select_window,
  input  logic [71:0]          select_entries,
  input  logic [6:0]           select_count,

  // memory reads
  output logic                 read_request,
  output logic [7:0]           read_address,
  input  logic                 read_grant,
  input  logic                 capture_ready,
  input  logic [LANES*128-1:0] capture_data,

  // report stream
  output logic                 rpt_valid,
  input  logic                 rpt_ready,
  output logic [63:0]          rpt_data,

  // status
  output logic                 busy,
  output logic                 overrun_event,
  output logic [7:0]           drop_count
);

  localparam logic [2:0] LAST_LANE = 3'(LANES - 1);

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_REQUEST,
    FETCH_WAIT,
    FETCH_SCAN,
    FETCH_SHIFT,
    FETCH_BEAMS
  } fetch_state_t;

  // window bookkeeping
  logic         window;
  logic [71:0]  remaining_entries;
  logic [6:0]   entry_total;
  logic [6:0]   entry_formed;
  logic         report_push;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      overrun_event <= 1'b0;
      drop_count <= '0;
      entry_total <= '0;
      entry_formed <= '0;
      window <= 1'b0;
    end else begin
      overrun_event <= select_start & busy;
      drop_count <= {1'b0, entry_total - entry_formed};
      if (select_start) begin
        busy <= 1'b1;
        entry_total <= select_count;
        entry_formed <= '0;
        window <= select_window;
      end else if (report_push) begin
        entry_formed <= entry_formed + 7'd1;
        if (entry_formed + 7'd1 == entry_total) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // next entry in address order
  //
  // The lowest remaining entry is found in two register stages, group first. The fetch comes back to
  // idle no sooner than five cycles after it cleared a bit, and the valid flags drop at a start, so the
  // registered entry is never stale when it is taken.
  logic [7:0] group_pending;
  logic [2:0] lowest_group;
  logic       group_valid;
  logic [2:0] group_found;
  logic [8:0] group_entries;
  logic [3:0] lowest_subband;
  logic       next_valid;
  logic [2:0] next_group;
  logic [3:0] next_subband;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_pending[group] = |remaining_entries[9*group +: 9];
    end
    lowest_group = '0;
    for (int group = 7; group >= 0; group--) begin
      if (group_pending[group]) begin
        lowest_group = 3'(group);
      end
    end
    lowest_subband = '0;
    for (int subband = 8; subband >= 0; subband--) begin
      if (group_entries[subband]) begin
        lowest_subband = 4'(subband);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || select_start) begin
      group_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      group_valid <= group_pending != 8'd0;
      next_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_found <= lowest_group;
    group_entries <= remaining_entries[9*lowest_group +: 9];
    next_group <= group_found;
    next_subband <= lowest_subband;
  end

  // fetch sequence
  fetch_state_t fetch_state;
  logic [6:0]   fetch_entry;
  logic [2:0]   lane_count;
  logic [LANES-1:0] lane_select;
  logic         gather_full;
  logic         gather_load;
  logic         scan_load;
  logic         beam_load;
  logic         mask_done;
  logic         front_take;
  logic         front_release;

  assign scan_load = (fetch_state == FETCH_SCAN) & !gather_full;
  assign beam_load = (fetch_state == FETCH_BEAMS) & !gather_full;
  assign gather_load = scan_load | beam_load;

  always_ff @(posedge clk) begin
    if (!reset_n || select_start) begin
      fetch_state <= FETCH_IDLE;
      fetch_entry <= '0;
      lane_count <= '0;
      lane_select <= '0;
      remaining_entries <= select_start ? select_entries : '0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (busy && next_valid) begin
            fetch_state <= FETCH_REQUEST;
            fetch_entry <= {next_group, next_subband};
            for (int group = 0; group < 8; group++) begin
              for (int subband = 0; subband < 9; subband++) begin
                if (next_group == 3'(group) && next_subband == 4'(subband)) begin
                  remaining_entries[9*group + subband] <= 1'b0;
                end
              end
            end
          end
        end
        FETCH_REQUEST: begin
          if (read_grant) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          if (capture_ready) begin
            fetch_state <= FETCH_SCAN;
            lane_count <= '0;
            lane_select <= LANES'(1);
          end
        end
        FETCH_SCAN: begin
          if (scan_load) begin
            lane_count <= lane_count + 3'd1;
            lane_select <= lane_select << 1;
            if (lane_count == LAST_LANE) begin
              fetch_state <= FETCH_SHIFT;
            end
          end
        end
        FETCH_SHIFT: begin
          if (mask_done) begin
            fetch_state <= FETCH_BEAMS;
            lane_count <= '0;
            lane_select <= LANES'(1);
          end
        end
        default: begin
          if (beam_load) begin
            lane_count <= lane_count + 3'd1;
            lane_select <= lane_select << 1;
            if (lane_count == LAST_LANE) begin
              fetch_state <= FETCH_IDLE;
            end
          end
        end
      endcase
    end
  end

  assign read_request = fetch_state == FETCH_REQUEST;
  assign read_address = {window, fetch_entry};

  // gather bus, an AND-OR of the capture registers under a one-hot select
  logic         gather_clk;
  logic [127:0] gather_bus;
  logic [127:0] gather_word;
  logic [2:0]   gather_lane;
  logic         gather_first;
  logic         gather_last;
  logic [6:0]   gather_entry;

  bsu_clock_gate u_gather_gate (
    .clk        (clk),
    .enable     (gather_load),
    .test_enable(scan_en),
    .gated_clk  (gather_clk)
  );

  always_comb begin
    gather_bus = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      gather_bus = gather_bus | (capture_data[128*lane +: 128] & {128{lane_select[lane]}});
    end
  end

  always_ff @(posedge gather_clk) begin
    gather_word <= gather_bus;
    gather_lane <= lane_count;
    gather_first <= lane_count == 3'd0;
    gather_last <= lane_count == LAST_LANE;
    gather_entry <= fetch_entry;
  end

  // A beam word stays in the gather register until the front stage has read its four sums. Scan words
  // go to the mask in the next cycle and need no handshake.
  logic scan_word_valid;
  logic scan_word_last;

  always_ff @(posedge clk) begin
    if (!reset_n || select_start) begin
      gather_full <= 1'b0;
      scan_word_valid <= 1'b0;
      scan_word_last <= 1'b0;
      mask_done <= 1'b0;
    end else begin
      gather_full <= beam_load | (gather_full & !front_release);
      scan_word_valid <= scan_load;
      scan_word_last <= scan_load & (lane_count == LAST_LANE);
      mask_done <= scan_word_valid & scan_word_last;
    end
  end

  // normalization shift
  logic [15:0] word_mask;
  logic [15:0] entry_mask;
  logic [4:0]  entry_shift;
  logic [4:0]  mask_shift;

  always_comb begin
    word_mask = '0;
    for (int value = 0; value < 4; value++) begin
      word_mask = word_mask | (gather_word[32*value + 15 +: 16] ^ {16{gather_word[32*value + 31]}});
    end
    mask_shift = '0;
    for (int position = 0; position < 16; position++) begin
      if (entry_mask[position]) begin
        mask_shift = 5'(position + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_word_valid) begin
      entry_mask <= gather_first ? word_mask : (entry_mask | word_mask);
    end
    if (mask_done) begin
      entry_shift <= mask_shift;
    end
  end

  // front stage: shift, magnitudes, co-phase
  //
  // One shifter serves the four sums of a word in turn (phases 1 to 4), which leaves the gather
  // register free again after four cycles. Phase 5 forms the magnitudes, phase 6 the co-phase, and
  // phase 7 holds the result until the squaring stage takes it.
  logic [2:0]  front_phase;
  logic        front_normalize;
  logic [1:0]  front_value;
  logic [31:0] front_sum;
  logic        norm_clk;
  logic        token_clk;
  logic        magnitude_clk;
  logic [63:0] norm_values;
  logic [15:0] norm_a;
  logic [15:0] norm_d;
  logic [15:0] norm_x;
  logic [15:0] norm_y;
  logic [16:0] norm_difference;
  logic [15:0] front_mag_diff;
  logic [15:0] front_mag_x;
  logic [15:0] front_mag_y;
  logic [16:0] front_sum_ad;
  logic        front_x_negative;
  logic        front_y_negative;
  logic [1:0]  front_phi;
  logic [1:0]  phi_x;
  logic [1:0]  phi_y;
  logic [1:0]  phi_select;
  logic [2:0]  front_lane;
  logic        front_first;
  logic        front_last;
  logic [6:0]  front_entry;
  logic [4:0]  front_shift;
  logic        square_take;

  assign front_take = gather_full & (front_phase == 3'd0);
  assign front_normalize = (front_phase != 3'd0) & (front_phase < 3'd5);
  assign front_release = front_phase == 3'd4;
  assign front_value = 2'(front_phase - 3'd1);
  assign front_sum = gather_word[32*front_value +: 32];

  always_ff @(posedge clk) begin
    if (!reset_n || select_start) begin
      front_phase <= '0;
    end else if (front_take || (front_phase != 3'd0 && front_phase != 3'd7)) begin
      front_phase <= front_phase + 3'd1;
    end else if (square_take) begin
      front_phase <= '0;
    end
  end

  bsu_clock_gate u_norm_gate (
    .clk        (clk),
    .enable     (front_normalize),
    .test_enable(scan_en),
    .gated_clk  (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_values <= {16'($signed(front_sum) >>> entry_shift), norm_values[63:16]};
  end

  assign norm_a = norm_values[15:0];
  assign norm_d = norm_values[31:16];
  assign norm_x = norm_values[47:32];
  assign norm_y = norm_values[63:48];

  bsu_clock_gate u_token_gate (
    .clk        (clk),
    .enable     (front_take),
    .test_enable(scan_en),
    .gated_clk  (token_clk)
  );

  always_ff @(posedge token_clk) begin
    front_lane <= gather_lane;
    front_first <= gather_first;
    front_last <= gather_last;
    front_entry <= gather_entry;
    front_shift <= entry_shift;
  end

  assign norm_difference = {norm_a[15], norm_a} - {norm_d[15], norm_d};
  assign phi_x = front_x_negative ? 2'd2 : 2'd0;
  assign phi_y = front_y_negative ? 2'd3 : 2'd1;

  always_comb begin
    if (front_mag_x > front_mag_y) begin
      phi_select = phi_x;
    end else if (front_mag_y > front_mag_x) begin
      phi_select = phi_y;
    end else if (phi_x < phi_y) begin
      phi_select = phi_x;
    end else begin
      phi_select = phi_y;
    end
  end

  bsu_clock_gate u_magnitude_gate (
    .clk        (clk),
    .enable     (front_phase == 3'd5),
    .test_enable(scan_en),
    .gated_clk  (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    front_mag_diff <= norm_difference[16] ? 16'(-norm_difference) : norm_difference[15:0];
    front_mag_x <= norm_x[15] ? 16'(-norm_x) : norm_x;
    front_mag_y <= norm_y[15] ? 16'(-norm_y) : norm_y;
    front_sum_ad <= {norm_a[15], norm_a} + {norm_d[15], norm_d};
    front_x_negative <= norm_x[15];
    front_y_negative <= norm_y[15];
  end

  always_ff @(posedge clk) begin
    if (front_phase == 3'd6) begin
      front_phi <= phi_select;
    end
  end

  // sum of squares: (a - d)^2 + 4 x^2 + 4 y^2 from nine 8 x 8 products
  logic        square_clk;
  logic        square_token_clk;
  logic        square_busy;
  logic        square_issue;
  logic        square_done;
  logic [1:0]  square_operand;
  logic [1:0]  square_part;
  logic [15:0] square_mag_diff;
  logic [15:0] square_mag_x;
  logic [15:0] square_mag_y;
  logic [15:0] square_value;
  logic [16:0] square_sum_ad;
  logic [1:0]  square_phi;
  logic [2:0]  square_lane;
  logic        square_first;
  logic        square_last;
  logic [6:0]  square_entry;
  logic [4:0]  square_shift;
  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic [2:0]  operand_position;
  logic [7:0]  operand_a;
  logic [7:0]  operand_b;
  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic [2:0]  product_position;
  logic [15:0] product;
  logic [33:0] product_shifted;
  logic        term_valid;
  logic        term_last;
  logic [33:0] square_term;
  logic [33:0] square_sum;
  logic        root_take;

  assign square_take = (front_phase == 3'd7) & !square_busy;

  always_ff @(posedge clk) begin
    if (!reset_n || select_start) begin
      square_busy <= 1'b0;
      square_issue <= 1'b0;
      square_operand <= '0;
      square_part <= '0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      term_valid <= 1'b0;
      square_done <= 1'b0;
    end else begin
      if (square_take) begin
        square_busy <= 1'b1;
        square_issue <= 1'b1;
        square_operand <= '0;
        square_part <= '0;
      end else if (root_take) begin
        square_busy <= 1'b0;
      end
      if (square_issue) begin
        if (square_part == 2'd2) begin
          square_part <= '0;
          square_operand <= square_operand + 2'd1;
          if (square_operand == 2'd2) begin
            square_issue <= 1'b0;
          end
        end else begin
          square_part <= square_part + 2'd1;
        end
      end
      operand_valid <= square_issue;
      product_valid <= operand_valid;
      term_valid <= product_valid;
      if (term_valid && term_last) begin
        square_done <= 1'b1;
      end else if (root_take) begin
        square_done <= 1'b0;
      end
    end
  end

  bsu_clock_gate u_square_token_gate (
    .clk        (clk),
    .enable     (square_take),
    .test_enable(scan_en),
    .gated_clk  (square_token_clk)
  );

  always_ff @(posedge square_token_clk) begin
    square_mag_diff <= front_mag_diff;
    square_mag_x <= front_mag_x;
    square_mag_y <= front_mag_y;
    square_sum_ad <= front_sum_ad;
    square_phi <= front_phi;
    square_lane <= front_lane;
    square_first <= front_first;
    square_last <= front_last;
    square_entry <= front_entry;
    square_shift <= front_shift;
  end

  always_comb begin
    case (square_operand)
      2'd0: square_value = square_mag_diff;
      2'd1: square_value = square_mag_x;
      default: square_value = square_mag_y;
    endcase
  end

  // The position code is {x or y, part}: part 0 is lo * lo, 1 is hi * lo (counted twice), 2 is hi * hi.
  // The squares of x and y are weighted by 4.
  always_comb begin
    case (product_position)
      3'd0: product_shifted = {18'd0, product};
      3'd1: product_shifted = {9'd0, product, 9'd0};
      3'd2: product_shifted = {2'd0, product, 16'd0};
      3'd4: product_shifted = {16'd0, product, 2'd0};
      3'd5: product_shifted = {7'd0, product, 11'd0};
      default: product_shifted = {product, 18'd0};
    endcase
  end

  bsu_clock_gate u_square_gate (
    .clk        (clk),
    .enable     (square_issue | operand_valid | product_valid | term_valid),
    .test_enable(scan_en),
    .gated_clk  (square_clk)
  );

  always_ff @(posedge square_clk) begin
    operand_a <= (square_part == 2'd0) ? square_value[7:0] : square_value[15:8];
    operand_b <= (square_part == 2'd2) ? square_value[15:8] : square_value[7:0];
    operand_position <= {square_operand != 2'd0, square_part};
    operand_first <= (square_operand == 2'd0) & (square_part == 2'd0);
    operand_last <= (square_operand == 2'd2) & (square_part == 2'd2);
    product <= operand_a * operand_b;
    product_position <= operand_position;
    product_first <= operand_first;
    product_last <= operand_last;
    square_term <= product_shifted;
    term_last <= product_last;
    // The sum runs on stale terms until the cycle before the first term, which clears it. The clear acts
    // after the adder, so it stays off the carry path.
    square_sum <= (square_sum + square_term) & {34{!(product_valid & product_first)}};
  end

  // square root and metric
  logic        root_token;
  logic        root_token_clk;
  logic        metric_clk;
  logic        root_busy;
  logic [16:0] root;
  logic [16:0] root_sum_ad;
  logic [1:0]  root_phi;
  logic [2:0]  root_lane;
  logic        root_first;
  logic        root_last;
  logic [6:0]  root_entry;
  logic [4:0]  root_shift;
  logic        metric_load;
  logic        metric_valid;
  logic [19:0] metric;
  logic [1:0]  metric_phi;
  logic [2:0]  metric_beam;
  logic        metric_first;
  logic        metric_last;
  logic [6:0]  metric_entry;
  logic [4:0]  metric_shift;
  logic        rank_update;

  assign root_take = square_done & !root_token;
  assign metric_load = root_token & !root_busy & !metric_valid;

  bsu_isqrt u_isqrt (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .start   (root_take),
    .radicand(square_sum),
    .busy    (root_busy),
    .root    (root)
  );

  always_ff @(posedge clk) begin
    if (!reset_n || select_start) begin
      root_token <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      if (root_take) begin
        root_token <= 1'b1;
      end else if (metric_load) begin
        root_token <= 1'b0;
      end
      if (metric_load) begin
        metric_valid <= 1'b1;
      end else if (rank_update) begin
        metric_valid <= 1'b0;
      end
    end
  end

  bsu_clock_gate u_root_token_gate (
    .clk        (clk),
    .enable     (root_take),
    .test_enable(scan_en),
    .gated_clk  (root_token_clk)
  );

  always_ff @(posedge root_token_clk) begin
    root_sum_ad <= square_sum_ad;
    root_phi <= square_phi;
    root_lane <= square_lane;
    root_first <= square_first;
    root_last <= square_last;
    root_entry <= square_entry;
    root_shift <= square_shift;
  end

  bsu_clock_gate u_metric_gate (
    .clk        (clk),
    .enable     (metric_load),
    .test_enable(scan_en),
    .gated_clk  (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    metric <= {{3{root_sum_ad[16]}}, root_sum_ad} + {3'd0, root};
    metric_phi <= root_phi;
    metric_beam <= LANE_BEAM[3*root_lane +: 3];
    metric_first <= root_first;
    metric_last <= root_last;
    metric_entry <= root_entry;
    metric_shift <= root_shift;
  end

  // ranking, ties to the lower beam
  //
  // A metric is compared in one cycle and ranked in the next, to keep the 20-bit compares apart from
  // the wide load enables behind them.
  logic        report_pending;
  logic        rank_compared;
  logic [19:0] first_metric;
  logic [2:0]  first_beam;
  logic [1:0]  first_phi;
  logic [19:0] second_metric;
  logic [2:0]  second_beam;
  logic [1:0]  second_phi;
  logic        second_valid;
  logic [6:0]  report_entry;
  logic [4:0]  report_shift;
  logic        above_first;
  logic        above_second;

  assign rank_update = metric_valid & rank_compared;

  always_ff @(posedge clk) begin
    if (!reset_n || select_start) begin
      report_pending <= 1'b0;
      rank_compared <= 1'b0;
    end else begin
      rank_compared <= metric_valid & !rank_compared & !report_pending;
      if (rank_update && metric_last) begin
        report_pending <= 1'b1;
      end else if (report_push) begin
        report_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    above_first <= $signed(metric) > $signed(first_metric);
    above_second <= !second_valid | ($signed(metric) > $signed(second_metric));
  end

  always_ff @(posedge clk) begin
    if (rank_update) begin
      if (metric_first || above_first) begin
        first_metric <= metric;
        first_beam <= metric_beam;
        first_phi <= metric_phi;
      end
      if (metric_first) begin
        second_valid <= 1'b0;
      end else if (above_first) begin
        second_metric <= first_metric;
        second_beam <= first_beam;
        second_phi <= first_phi;
        second_valid <= 1'b1;
      end else if (above_second) begin
        second_metric <= metric;
        second_beam <= metric_beam;
        second_phi <= metric_phi;
        second_valid <= 1'b1;
      end
      if (metric_last) begin
        report_entry <= metric_entry;
        report_shift <= metric_shift;
      end
    end
  end

  // report skid and output registers
  logic        skid_clk;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        output_load;

  assign report_push = report_pending & !skid_valid & !select_start;

  bsu_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (report_push),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= {second_metric, first_metric, 1'b0, second_phi, second_beam, first_phi, first_beam,
                  report_shift, window, report_entry};
  end

  // rpt_ready comes straight from its pin and selects hold or load on the output registers. The skid
  // register in front of them is loaded only while it is empty, so the selector never waits on rpt_ready
  // combinationally.
  assign output_load = skid_valid & (!rpt_valid | rpt_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
      rpt_valid <= 1'b0;
      rpt_data <= '0;
    end else begin
      skid_valid <= report_push | (skid_valid & rpt_valid & !rpt_ready);
      rpt_valid <= skid_valid | (rpt_valid & !rpt_ready);
      if (output_load) begin
        rpt_data <= skid_data;
      end
    end
  end

endmodule
