// Pinega-BSU self-checking testbench
`timescale 1ns/1ps

module pinega_bsu_tb;

  typedef string string_list_t[$];

  typedef enum logic [3:0] {
    OP_SAMPLE, OP_IDLE, OP_WRITE, OP_WRITE_BACKGROUND, OP_READ, OP_READ2, OP_READY, OP_RESET, OP_CFG_RESET,
    OP_DRAIN, OP_END
  } op_kind_t;

  typedef struct packed {
    op_kind_t     kind;
    int           line;
    logic [11:0]  tag;
    logic [511:0] data;
    int           count;
    logic [7:0]   addr;
    logic [31:0]  value_a;
    logic [31:0]  value_b;
    logic [31:0]  mask;
  } op_t;

  localparam int PHASE_NONE = -1;
  localparam int PHASE_NOW  = 0;
  localparam int PHASE_REQ  = 1;
  localparam int PHASE_ACK  = 2;
  localparam int PHASE_DROP = 3;
  localparam int PHASE_HOLD = 4;

  localparam int READY_ON     = 0;
  localparam int READY_OFF    = 1;
  localparam int READY_RANDOM = 2;

  localparam int INITIAL_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES     = 3;
  localparam int ACK_TIMEOUT_CYCLES   = 1000;
  localparam int QUIET_CYCLES         = 600;
  localparam int END_QUIET_CYCLES     = 3000;
  localparam int END_TIMEOUT_CYCLES   = 20000;
  localparam int END_TAIL_CYCLES      = 64;
  localparam int LATENCY              = 8;

  localparam logic [7:0] ADDR_DROPS = 8'h06;

  // run settings
  string  test_name;
  string  case_dir;
  real    clk_period = 1.0;
  real    cfg_period = 4.0;
  real    cfg_phase = 1.37;   // keeps the edges of the two clocks apart
  int     seed = 1;
  int     max_errors = 1;
  int     watchdog_cycles = 200000;
  bit     directed = 1'b0;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         in_valid = 1'b0;
  logic         in_slot = 1'b0;
  logic [3:0]   in_symbol = '0;
  logic         in_panel = 1'b0;
  logic [1:0]   in_carrier = '0;
  logic [3:0]   in_subband = '0;
  logic [511:0] in_data = '0;

  logic         bs_valid;
  logic         bs_slot;
  logic [3:0]   bs_symbol;
  logic         bs_panel;
  logic [1:0]   bs_carrier;
  logic [3:0]   bs_subband;
  logic [511:0] bs_data;

  logic         rpt_valid;
  logic         rpt_ready = 1'b0;
  logic [63:0]  rpt_data;

  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  pinega_bsu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .in_valid   (in_valid),
    .in_slot    (in_slot),
    .in_symbol  (in_symbol),
    .in_panel   (in_panel),
    .in_carrier (in_carrier),
    .in_subband (in_subband),
    .in_data    (in_data),
    .bs_valid   (bs_valid),
    .bs_slot    (bs_slot),
    .bs_symbol  (bs_symbol),
    .bs_panel   (bs_panel),
    .bs_carrier (bs_carrier),
    .bs_subband (bs_subband),
    .bs_data    (bs_data),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // case contents
  op_t          ops[$];
  logic [11:0]  bs_tags[$];
  logic [511:0] bs_beams[$];
  int           bs_lines[$];
  logic [63:0]  reports[$];
  int           window_number[$];
  int           window_count[$];
  int           window_first[$];
  bit           window_prefix[$];
  int           window_segment[$];
  int           window_line[$];
  int           segments_total = 0;

  // errors and finish
  int  errors = 0;
  bit  finished = 1'b0;

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    $display("BENCH FAIL %s (clk edge %0d, %0.3f ns)", message, edge_count, $realtime);
    if (errors >= max_errors) begin
      finished = 1'b1;
      $finish;
    end
  endtask

  // clock edge counters
  int  edge_count = 0;
  int  cfg_edge_count = 0;
  real clk_rise_time = 0.0;
  real cfg_rise_time = 0.0;

  // Each reset pin as the last two rising edges of its clock took it, [0] the last. The pins never
  // change at a rising edge, so these are the values that the synchronizers take.
  logic [1:0] rst_taken_low = '0;
  logic [1:0] cfg_rst_taken_low = '0;

  always @(posedge clk) begin
    edge_count++;
    clk_rise_time = $realtime;
    rst_taken_low = {rst_taken_low[0], rst_n === 1'b0};
  end

  always @(posedge cfg_clk) begin
    cfg_edge_count++;
    cfg_rise_time = $realtime;
    cfg_rst_taken_low = {cfg_rst_taken_low[0], cfg_rst_n === 1'b0};
  end

  function automatic real clk_edge_time(input int number);
    return clk_rise_time + (number - edge_count) * clk_period;
  endfunction

  function automatic real cfg_edge_time(input int number);
    return cfg_rise_time + (number - cfg_edge_count) * cfg_period;
  endfunction

  // first rising edge of clk after a time to come
  function automatic int clk_edge_after(input real moment);
    return edge_count + $rtoi((moment - clk_rise_time) / clk_period) + 1;
  endfunction

  // Points of a clock period, after its rising edge, at which the reset pins fall: just after the
  // edge, a quarter, mid-period, three quarters and 30 ps before the next edge.
  localparam int FALL_POINTS = 5;

  function automatic real fall_point(input int index, input real period);
    case (index % FALL_POINTS)
      0: return 0.020;
      1: return period * 0.25;
      2: return period * 0.5;
      3: return period * 0.75;
      default: return period - 0.030;
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------------
  // file reading

  function automatic string_list_t split_words(input string line);
    string_list_t words;
    int start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      byte c = (i < line.len()) ? line.getc(i) : 8'h20;
      bit space = c == " " || c == "\t" || c == "\n" || c == "\r";
      if (space && start >= 0) begin
        words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (!space && start < 0) begin
        start = i;
      end
    end
    return words;
  endfunction

  function automatic bit parse_hex(input string text, input int min_digits, input int max_digits,
                                   output logic [511:0] value);
    value = '0;
    if (text.len() < min_digits || text.len() > max_digits) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      logic [3:0] digit;
      if (c >= "0" && c <= "9") digit = 4'(c - "0");
      else if (c >= "a" && c <= "f") digit = 4'(c - "a" + 10);
      else if (c >= "A" && c <= "F") digit = 4'(c - "A" + 10);
      else return 1'b0;
      value = {value[507:0], digit};
    end
    return 1'b1;
  endfunction

  function automatic bit parse_decimal(input string text, output int value);
    value = 0;
    if (text.len() < 1 || text.len() > 9) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      if (c < "0" || c > "9") return 1'b0;
      value = value * 10 + int'(c - "0");
    end
    return 1'b1;
  endfunction

  // Returns the content lines of a file with their numbers, and for each line the pass of the loop
  // block it comes from (0 outside a block). A block 'loop <n>' ... 'next' stands for its lines written
  // n times and is expanded here. A missing file, a line after 'end', a bad or open block or, where
  // required, a missing 'end' fails the run.
  task automatic read_lines(input string path, input bit end_required, output string_list_t lines,
                            output int numbers[$], output int passes[$]);
    int           fd;
    int           number = 0;
    bit           seen_end = 1'b0;
    string        line;
    bit           in_loop = 1'b0;
    int           loop_count = 0;
    int           loop_line = 0;
    string_list_t body;
    int           body_numbers[$];
    lines = {};
    numbers = {};
    passes = {};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      string_list_t words;
      line = "";
      if ($fgets(line, fd) == 0) break;
      number++;
      while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r"))
        line = line.substr(0, line.len() - 2);
      words = split_words(line);
      if (words.size() == 0) continue;
      if (words[0].getc(0) == "#") continue;
      if (seen_end) begin
        fail($sformatf("%s:%0d: line after 'end'", path, number));
        break;
      end

      // loop blocks
      if (words[0] == "loop") begin
        if (in_loop || words.size() != 2 || !parse_decimal(words[1], loop_count) || loop_count < 1) begin
          fail($sformatf("%s:%0d: cannot parse '%s'", path, number, line));
          break;
        end
        in_loop = 1'b1;
        loop_line = number;
        body = {};
        body_numbers = {};
        continue;
      end
      if (words[0] == "next") begin
        if (!in_loop || words.size() != 1 || body.size() == 0) begin
          fail($sformatf("%s:%0d: cannot parse '%s'", path, number, line));
          break;
        end
        for (int pass = 0; pass < loop_count; pass++) begin
          foreach (body[i]) begin
            lines.push_back(body[i]);
            numbers.push_back(body_numbers[i]);
            passes.push_back(pass);
          end
        end
        in_loop = 1'b0;
        continue;
      end

      if (words[0] == "end") begin
        if (words.size() != 1 || in_loop) fail($sformatf("%s:%0d: cannot parse '%s'", path, number, line));
        seen_end = 1'b1;
      end
      if (in_loop) begin
        body.push_back(line);
        body_numbers.push_back(number);
      end else begin
        lines.push_back(line);
        numbers.push_back(number);
        passes.push_back(0);
      end
    end
    $fclose(fd);
    if (in_loop) fail($sformatf("%s:%0d: loop without 'next'", path, loop_line));
    if (end_required && !seen_end) fail($sformatf("%s: no final 'end' line", path));
  endtask

  task automatic load_stimulus(input string path);
    string_list_t lines;
    int           numbers[$];
    int           passes[$];
    read_lines(path, 1'b1, lines, numbers, passes);
    foreach (lines[i]) begin
      string_list_t words = split_words(lines[i]);
      op_t          op;
      logic [511:0] value;
      bit           ok = 1'b1;
      int           n = words.size();
      op = '0;
      op.line = numbers[i];
      if (words[0] == "s" && n == 3) begin
        op.kind = OP_SAMPLE;
        ok &= parse_hex(words[1], 3, 3, value);
        op.tag = value[11:0];
        ok &= parse_hex(words[2], 128, 128, value);
        op.data = value;
      end else if (words[0] == "x" && n == 2) begin
        op.kind = OP_IDLE;
        ok &= parse_decimal(words[1], op.count);
      end else if ((words[0] == "w" || words[0] == "wb") && n == 3) begin
        op.kind = (words[0] == "w") ? OP_WRITE : OP_WRITE_BACKGROUND;
        ok &= parse_hex(words[1], 1, 2, value);
        op.addr = value[7:0];
        ok &= parse_hex(words[2], 1, 8, value);
        op.value_a = value[31:0];
      end else if (words[0] == "r" && n == 4) begin
        op.kind = OP_READ;
        ok &= parse_hex(words[1], 1, 2, value);
        op.addr = value[7:0];
        ok &= parse_hex(words[2], 1, 8, value);
        op.value_a = value[31:0];
        ok &= parse_hex(words[3], 1, 8, value);
        op.mask = value[31:0];
      end else if (words[0] == "r2" && n == 4) begin
        op.kind = OP_READ2;
        ok &= parse_hex(words[1], 1, 2, value);
        op.addr = value[7:0];
        ok &= parse_hex(words[2], 1, 8, value);
        op.value_a = value[31:0];
        ok &= parse_hex(words[3], 1, 8, value);
        op.value_b = value[31:0];
      end else if (words[0] == "ready" && n >= 2) begin
        op.kind = OP_READY;
        if (words[1] == "on" && n == 2) op.count = READY_ON;
        else if (words[1] == "off" && n == 2) op.count = READY_OFF;
        else if (words[1] == "random" && n == 3) begin
          int percent;
          op.count = READY_RANDOM;
          ok &= parse_decimal(words[2], percent);
          ok &= percent <= 100;
          op.value_a = 32'(percent);
        end else ok = 1'b0;
      end else if (words[0] == "rst" && n == 2) begin
        op.kind = OP_RESET;
        ok &= parse_decimal(words[1], op.count);
        ok &= op.count >= 1;
      end else if (words[0] == "crst" && n == 2) begin
        op.kind = OP_CFG_RESET;
        if (words[1] == "now") op.count = PHASE_NOW;
        else if (words[1] == "req") op.count = PHASE_REQ;
        else if (words[1] == "ack") op.count = PHASE_ACK;
        else if (words[1] == "drop") op.count = PHASE_DROP;
        else if (words[1] == "hold") op.count = PHASE_HOLD;
        else ok = 1'b0;
      end else if (words[0] == "drain" && n == 2) begin
        op.kind = OP_DRAIN;
        ok &= parse_decimal(words[1], op.count);
      end else if (words[0] == "end" && n == 1) begin
        op.kind = OP_END;
      end else begin
        ok = 1'b0;
      end
      if (!ok) begin
        fail($sformatf("%s:%0d: cannot parse '%s'", path, numbers[i], lines[i]));
        return;
      end
      ops.push_back(op);
    end
  endtask

  task automatic load_beamspace(input string path);
    string_list_t lines;
    int           numbers[$];
    int           passes[$];
    read_lines(path, 1'b0, lines, numbers, passes);
    foreach (lines[i]) begin
      string_list_t words = split_words(lines[i]);
      logic [511:0] tag;
      logic [511:0] beams;
      if (words[0] == "end") break;
      if (words.size() != 2 || !parse_hex(words[0], 3, 3, tag) || !parse_hex(words[1], 128, 128, beams)) begin
        fail($sformatf("%s:%0d: cannot parse '%s'", path, numbers[i], lines[i]));
        return;
      end
      bs_tags.push_back(tag[11:0]);
      bs_beams.push_back(beams);
      bs_lines.push_back(numbers[i]);
    end
  endtask

  task automatic load_reports(input string path);
    string_list_t lines;
    int           numbers[$];
    int           passes[$];
    int           missing = 0;
    read_lines(path, 1'b0, lines, numbers, passes);
    segments_total = 0;
    foreach (lines[i]) begin
      string_list_t words = split_words(lines[i]);
      logic [511:0] value;
      int           number;
      int           count;
      bit           ok = 1'b1;
      if (words[0] == "end") break;
      if (missing > 0) begin
        ok = words.size() == 1 && parse_hex(words[0], 16, 16, value);
        if (ok) begin
          reports.push_back(value[63:0]);
          missing--;
        end
      end else if (words[0] == "window" && words.size() == 4) begin
        ok &= parse_decimal(words[1], number);
        ok &= parse_decimal(words[2], count);
        ok &= words[3] == "full" || words[3] == "prefix";
        // Later passes of a loop block repeat the numbers of its first pass.
        ok &= passes[i] > 0 || number == window_number.size();
        window_number.push_back(window_number.size());
        window_count.push_back(count);
        window_first.push_back(reports.size());
        window_prefix.push_back(words[3] == "prefix");
        window_segment.push_back(segments_total);
        window_line.push_back(numbers[i]);
        missing = count;
      end else if (words[0] == "segment" && words.size() == 1) begin
        segments_total++;
      end else begin
        ok = 1'b0;
      end
      if (!ok) begin
        fail($sformatf("%s:%0d: cannot parse '%s'", path, numbers[i], lines[i]));
        return;
      end
    end
    if (missing > 0) fail($sformatf("%s: last window has %0d reports fewer than its count", path, missing));
  endtask

  // ---------------------------------------------------------------------------------------------
  // compute side monitor
  //
  // Everything on clk is observed just before a rising edge (edge k), when the inputs that edge k
  // takes and the outputs loaded at edge k - 1 are both stable. A sample taken at edge e is due at
  // the observation before edge e + 8.

  int           bs_next = 0;
  int           flight_edge[$];
  int           flight_line[$];
  int           flight_burst[$];
  int           current_line = 0;

  bit           compute_checking = 1'b0;
  bit           reset_edge_prev = 1'b0;
  int           resets_seen = 0;
  int           lost_samples = 0;

  bit           bs_held = 1'b0;
  logic [11:0]  bs_last_tag;
  logic [511:0] bs_last_beams;

  bit           rpt_valid_prev = 1'b0;
  bit           rpt_ready_prev = 1'b0;
  logic [63:0]  rpt_data_prev = '0;

  int           segment_now = 0;
  int           window_index = 0;
  int           window_got = 0;
  int           window_received[$];
  int           window_cut[$];
  int           reports_received = 0;

  localparam int CUT_NONE = 0;
  localparam int CUT_OVERRUN = 1;
  localparam int CUT_RESET = 2;
  localparam int CUT_NOTES_MAX = 20;

  int           cut_notes = 0;

  // DROPS accesses with the segment and the windows closed by then
  bit           drops_write[$];
  bit           drops_background[$];
  int           drops_value[$];
  int           drops_segment[$];
  int           drops_window[$];
  int           drops_line[$];

  // A burst is a run of samples on consecutive edges at the input.
  int           samples_out = 0;
  bit           in_valid_prev = 1'b0;
  int           burst_first_out[$];
  int           burst_last_out[$];
  int           burst_samples[$];
  int           latency_max = 0;

  function automatic string describe_report(input logic [63:0] value);
    return $sformatf("%016h (panel %0d carrier %0d subband %0d window %0d shift %0d beams %0d/%0d)",
                     value, value[6], value[5:4], value[3:0], value[7], value[12:8], value[15:13],
                     value[20:18]);
  endfunction

  function automatic string beam_difference(input logic [511:0] seen, input logic [511:0] expected);
    for (int b = 0; b < 8; b++) begin
      if (seen[64*b +: 64] !== expected[64*b +: 64])
        return $sformatf("beam %0d: got HI %0d HQ %0d VI %0d VQ %0d, expected HI %0d HQ %0d VI %0d VQ %0d", b,
                         $signed(seen[64*b +: 16]), $signed(seen[64*b+16 +: 16]),
                         $signed(seen[64*b+32 +: 16]), $signed(seen[64*b+48 +: 16]),
                         $signed(expected[64*b +: 16]), $signed(expected[64*b+16 +: 16]),
                         $signed(expected[64*b+32 +: 16]), $signed(expected[64*b+48 +: 16]));
    end
    return "no difference";
  endfunction

  function automatic bit window_open(input int index);
    return index < window_count.size() && window_segment[index] == segment_now;
  endfunction

  // Moves past the current window, keeping how many of its reports arrived.
  function automatic void next_window();
    window_received[window_index] = window_got;
    window_index++;
    window_got = 0;
    while (window_open(window_index) && window_count[window_index] == 0) begin
      window_received[window_index] = 0;
      window_index++;
    end
  endfunction

  task automatic take_report(input logic [63:0] value);
    reports_received++;
    forever begin
      int expected_index;
      if (!window_open(window_index)) begin
        fail($sformatf("report %s arrived but rpt.txt expects no further report in this segment",
                       describe_report(value)));
        return;
      end
      expected_index = window_first[window_index] + window_got;
      if (window_got < window_count[window_index] && value === reports[expected_index]) begin
        window_got++;
        if (window_got == window_count[window_index]) next_window();
        return;
      end
      if (!window_prefix[window_index]) begin
        fail($sformatf("report mismatch in window %0d (rpt.txt line %0d), report %0d of %0d: got %s, expected %s",
                       window_number[window_index], window_line[window_index], window_got + 1,
                       window_count[window_index], describe_report(value),
                       describe_report(reports[expected_index])));
        return;
      end
      if (cut_notes < CUT_NOTES_MAX) begin
        $display("NOTE window %0d cut after %0d of %0d reports", window_number[window_index], window_got,
                 window_count[window_index]);
        if (++cut_notes == CUT_NOTES_MAX) $display("NOTE further cut windows are not listed");
      end
      window_cut[window_index] = CUT_OVERRUN;
      next_window();
    end
  endtask

  // A compute reset cuts every window of the segment that has not fully arrived.
  task automatic cut_segment();
    if (segment_now >= segments_total) begin
      fail("compute reset, but rpt.txt has no further 'segment'");
      return;
    end
    while (window_open(window_index)) begin
      if (window_got < window_count[window_index]) begin
        $display("NOTE window %0d cut by the compute reset after %0d of %0d reports",
                 window_number[window_index], window_got, window_count[window_index]);
        window_cut[window_index] = CUT_RESET;
      end
      next_window();
    end
    segment_now++;
    while (window_open(window_index) && window_count[window_index] == 0) next_window();
  endtask

  // Reports still due in this segment. Full windows must arrive, prefix windows may stop early.
  function automatic bit reports_complete(input bit allow_cut);
    for (int i = window_index; window_open(i); i++) begin
      int got = (i == window_index) ? window_got : 0;
      if (got < window_count[i] && !(allow_cut && window_prefix[i])) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_beamspace(input int k, input bit outputs_in_reset);
    logic [11:0] tag_seen = {bs_slot, bs_symbol, bs_panel, bs_carrier, bs_subband};

    if (outputs_in_reset) begin
      if (bs_valid !== 1'b0) fail("bs_valid high during a compute reset");
      bs_held = 1'b0;
      return;
    end

    if (flight_edge.size() > 0 && flight_edge[0] < k - LATENCY) begin
      fail($sformatf("sample taken at edge %0d (stim.txt line %0d) never reached the output",
                     flight_edge[0], flight_line[0]));
      return;
    end

    if (bs_valid === 1'b1) begin
      int sample_edge;
      int stim_line;
      int burst;
      if (flight_edge.size() == 0 || flight_edge[0] != k - LATENCY) begin
        fail($sformatf("bs_valid high without a sample taken %0d cycles earlier (tag %03h)", LATENCY, tag_seen));
        return;
      end
      sample_edge = flight_edge.pop_front();
      stim_line = flight_line.pop_front();
      burst = flight_burst.pop_front();
      if (bs_next >= bs_tags.size()) begin
        fail($sformatf("beamspace sample %0d (stim.txt line %0d) is beyond the end of bs.txt",
                       bs_next + 1, stim_line));
        return;
      end
      if (tag_seen !== bs_tags[bs_next] || bs_data !== bs_beams[bs_next]) begin
        fail($sformatf("beamspace mismatch at bs.txt line %0d (stim.txt line %0d): tag got %03h expected %03h, %s",
                       bs_lines[bs_next], stim_line, tag_seen, bs_tags[bs_next],
                       beam_difference(bs_data, bs_beams[bs_next])));
        return;
      end
      bs_next++;
      bs_held = 1'b1;
      bs_last_tag = tag_seen;
      bs_last_beams = bs_data;
      samples_out++;
      if (burst_samples[burst] == 0) burst_first_out[burst] = k;
      burst_last_out[burst] = k;
      burst_samples[burst]++;
      if (k - sample_edge > latency_max) latency_max = k - sample_edge;
    end else if (bs_valid === 1'b0) begin
      if (flight_edge.size() > 0 && flight_edge[0] == k - LATENCY) begin
        fail($sformatf("sample taken at edge %0d (stim.txt line %0d) missing: bs_valid low after %0d cycles",
                       flight_edge[0], flight_line[0], LATENCY));
        return;
      end
      if (bs_held && (tag_seen !== bs_last_tag || bs_data !== bs_last_beams))
        fail($sformatf("beamspace data or tag changed while bs_valid was low (tag %03h, last valid %03h)",
                       tag_seen, bs_last_tag));
    end else begin
      fail("bs_valid is neither 0 nor 1");
    end
  endtask

  task automatic check_reports(input int k, input bit outputs_in_reset);
    if (outputs_in_reset) begin
      if (rpt_valid !== 1'b0) fail("rpt_valid high during a compute reset");
      if (rpt_data !== '0) fail($sformatf("rpt_data %016h is not zero in a compute reset", rpt_data));
      return;
    end

    if (rpt_valid_prev && !rpt_ready_prev && !(rpt_valid === 1'b1 && rpt_data === rpt_data_prev))
      fail($sformatf("report %016h withdrawn or changed to %016h (rpt_valid %b) while rpt_ready was low",
                     rpt_data_prev, rpt_data, rpt_valid));
    if (rpt_valid === 1'b0 && rpt_data !== rpt_data_prev)
      fail($sformatf("rpt_data changed from %016h to %016h while rpt_valid was low", rpt_data_prev, rpt_data));
    if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) fail("rpt_valid is neither 0 nor 1");

    if (rpt_valid === 1'b1 && rpt_ready === 1'b1) take_report(rpt_data);
  endtask

  task automatic sample_compute_side(input int k);
    bit outputs_in_reset = reset_edge_prev;
    bit reset_edge;
    bit reset_starts = 1'b0;

    if (compute_checking) begin
      check_beamspace(k, outputs_in_reset);
      check_reports(k, outputs_in_reset);
      if (scan_out !== '0) fail($sformatf("scan_out %04h is not low in functional mode", scan_out));
    end

    // The compute domain is in reset at edge k when rst_n was taken low at edge k - 2, so from the
    // third edge after the fall to the second after the rise.
    reset_edge = rst_taken_low[1];
    reset_starts = reset_edge && !reset_edge_prev;

    // Samples caught in flight are listed in bs.txt and are skipped there.
    if (reset_starts) begin
      lost_samples += flight_edge.size();
      bs_next += flight_edge.size();
      flight_edge = {};
      flight_line = {};
      flight_burst = {};
      if (resets_seen > 0) cut_segment();
      resets_seen++;
      compute_checking = 1'b1;
    end

    // sample taken at edge k
    if (!reset_edge && in_valid === 1'b1) begin
      if (!in_valid_prev) begin
        burst_first_out.push_back(0);
        burst_last_out.push_back(0);
        burst_samples.push_back(0);
      end
      flight_edge.push_back(k);
      flight_line.push_back(current_line);
      flight_burst.push_back(burst_samples.size() - 1);
    end
    in_valid_prev = !reset_edge && in_valid === 1'b1;

    reset_edge_prev = reset_edge;
    rpt_valid_prev = rpt_valid === 1'b1;
    rpt_ready_prev = rpt_ready === 1'b1;
    rpt_data_prev = rpt_data;
  endtask

  always @(negedge clk) begin
    #(clk_period * 0.375);
    if (!finished && !directed) sample_compute_side(edge_count + 1);
  end

  // stalled report holds
  property report_held;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !compute_checking)
      rpt_valid && !rpt_ready |=> rpt_valid && $stable(rpt_data);
  endproperty

  assert property (report_held)
    else fail("assertion report_held: rpt_valid or rpt_data changed while rpt_ready was low");

  // ---------------------------------------------------------------------------------------------
  // register port monitor, observed just before each rising edge of cfg_clk

  bit          cfg_checking = 1'b0;
  bit          cfg_reset_edge_prev = 1'b0;
  bit          cfg_req_prev = 1'b0;
  bit          cfg_ack_prev = 1'b0;
  logic [31:0] cfg_rdata_prev = '0;

  task automatic sample_config_side(input int j);
    bit outputs_in_reset = cfg_reset_edge_prev;
    bit reset_edge;

    if (cfg_checking) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) fail("cfg_ack is neither 0 nor 1");
      if (outputs_in_reset) begin
        if (cfg_ack !== 1'b0) fail("cfg_ack high during a configuration reset");
        if (cfg_rdata !== '0) fail($sformatf("cfg_rdata %08h is not zero in a configuration reset", cfg_rdata));
      end else begin
        if (cfg_ack === 1'b1 && !cfg_ack_prev && !cfg_req_prev) fail("cfg_ack rose without cfg_req");
        if (cfg_ack === 1'b0 && cfg_ack_prev && cfg_req_prev) fail("cfg_ack fell while cfg_req was still high");
        if (!(cfg_ack === 1'b1 && !cfg_ack_prev) && cfg_rdata !== cfg_rdata_prev)
          fail($sformatf("cfg_rdata changed from %08h to %08h without a rising cfg_ack", cfg_rdata_prev, cfg_rdata));
      end
    end

    // in reset from the third cfg_clk edge after the fall to the second after the rise
    reset_edge = cfg_rst_taken_low[1];
    if (reset_edge) cfg_checking = 1'b1;

    cfg_reset_edge_prev = reset_edge;
    cfg_req_prev = cfg_req === 1'b1;
    cfg_ack_prev = cfg_ack === 1'b1;
    cfg_rdata_prev = cfg_rdata;
  endtask

  always @(negedge cfg_clk) begin
    #(cfg_period * 0.375);
    if (!finished && !directed) sample_config_side(cfg_edge_count + 1);
  end

  // ---------------------------------------------------------------------------------------------
  // compute side driver: one call per rising edge of clk

  int  ready_mode = READY_ON;
  int  ready_percent = 100;
  int  reset_cycles_left = 0;

  function automatic logic [511:0] random_bits();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  task automatic drive_cycle(input bit valid, input logic [11:0] tag, input logic [511:0] data, input int line);
    @(negedge clk);
    current_line = line;
    in_valid = valid;
    if (valid) begin
      {in_slot, in_symbol, in_panel, in_carrier, in_subband} = tag;
      in_data = data;
    end else begin
      {in_slot, in_symbol, in_panel, in_carrier, in_subband} = 12'($urandom);
      in_data = random_bits();
    end
    scan_in = 16'($urandom);

    case (ready_mode)
      READY_ON:  rpt_ready = 1'b1;
      READY_OFF: rpt_ready = 1'b0;
      default:   rpt_ready = ($urandom % 100) < ready_percent;
    endcase

    // start_compute_reset lowers rst_n, and this keeps it low for the count of edges
    if (reset_cycles_left > 0) reset_cycles_left--;
    else rst_n = 1'b1;
  endtask

  int compute_resets_started = 0;

  // rst_n falls at the given time after the edge before the one that the next drive_cycle drives, and
  // stays low for that edge and cycles - 1 more.
  task automatic start_compute_reset(input int cycles, input real after_edge);
    int  first_edge = edge_count + ((clk === 1'b1) ? 1 : 2);
    real delay = clk_edge_time(first_edge - 1) + after_edge - $realtime;
    if (delay <= 0.0) begin
      fail($sformatf("rst_n cannot fall %0.3f ns after edge %0d any more", after_edge, first_edge - 1));
      return;
    end
    compute_resets_started++;
    reset_cycles_left = cycles;
    fork
      begin
        #(delay);
        rst_n = 1'b0;
      end
    join_none
  endtask

  task automatic idle_cycle(input int line);
    drive_cycle(1'b0, '0, '0, line);
  endtask

  // ---------------------------------------------------------------------------------------------
  // register port master

  bit          cfg_reset_busy = 1'b0;
  bit          access_busy = 1'b0;
  logic [31:0] access_rdata;

  // first rising edge of cfg_clk after the last release of cfg_rst_n
  int          cfg_release_edge = 0;
  // cfg_clk edges from that release to cfg_ack of an access raised in the first cycle after it
  int          first_access_edges = -1;

  int config_resets_started = 0;

  // Delays from a falling edge of cfg_clk for the resets of the cases, in turn: mid-period, three
  // quarters and 30 ps before the rising edge.
  function automatic real next_config_fall();
    int index = 2 + config_resets_started % 3;
    return fall_point(index, cfg_period) - cfg_period / 2.0;
  endfunction

  // Lowers cfg_rst_n after the delay and holds it low for three rising edges of cfg_clk. Every caller
  // starts it at a falling edge of cfg_clk, or at a time that it chose in a directed test.
  task automatic pulse_config_reset(input real delay);
    cfg_reset_busy = 1'b1;
    config_resets_started++;
    if (delay > 0.0) #(delay);
    cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_release_edge = cfg_edge_count + 1;
    repeat (2) @(posedge cfg_clk);
    cfg_reset_busy = 1'b0;
  endtask

  // A request held high through the release must be taken at the third rising edge after it, exactly
  // like one raised in the first cycle after the reset, so both see cfg_ack at the same edge.
  task automatic check_held_access(input int ack_edge, input int line);
    if (first_access_edges < 0) begin
      fail($sformatf("crst hold on stim.txt line %0d: no earlier access right after a reset", line));
      return;
    end
    if (ack_edge - cfg_release_edge != first_access_edges)
      fail($sformatf("access held through the reset (stim.txt line %0d): cfg_ack %0d edges after the release, not %0d",
                     line, ack_edge - cfg_release_edge, first_access_edges));
  endtask

  task automatic wait_ack(input bit level, input int line);
    int cycles = 0;
    while (cfg_ack !== level) begin
      @(negedge cfg_clk);
      if (++cycles > ACK_TIMEOUT_CYCLES) begin
        fail($sformatf("register access of stim.txt line %0d: cfg_ack not %s within %0d cfg_clk cycles",
                       line, level ? "raised" : "lowered", ACK_TIMEOUT_CYCLES));
        return;
      end
    end
  endtask

  // One access through the four-phase handshake. With a phase given, the configuration reset is
  // pulsed in that phase, and the access is made again once the reset is over.
  task automatic register_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                 input int phase, input int line);
    bit repeat_access;
    int raised_edge;
    do begin
      repeat_access = 1'b0;
      wait (!cfg_reset_busy);

      @(negedge cfg_clk);
      if (phase == PHASE_HOLD) begin
        cfg_reset_busy = 1'b1;
        fork pulse_config_reset(next_config_fall()); join_none
        @(negedge cfg_clk);
      end
      raised_edge = cfg_edge_count + 1;
      cfg_write = write;
      cfg_addr = addr;
      cfg_wdata = wdata;
      cfg_req = 1'b1;

      if (phase == PHASE_REQ) begin
        @(negedge cfg_clk);
        if (cfg_ack === 1'b1) $display("NOTE crst req on stim.txt line %0d: cfg_ack already high", line);
        cfg_reset_busy = 1'b1;
        fork pulse_config_reset(next_config_fall()); join_none
        @(negedge cfg_clk);
        cfg_req = 1'b0;
        repeat_access = 1'b1;
      end else begin
        @(negedge cfg_clk);
        wait_ack(1'b1, line);
        if (finished) return;
        access_rdata = cfg_rdata;
        if (phase == PHASE_HOLD) check_held_access(cfg_edge_count, line);
        else if (raised_edge == cfg_release_edge + 2) first_access_edges = cfg_edge_count - cfg_release_edge;

        if (phase == PHASE_ACK) begin
          cfg_reset_busy = 1'b1;
          fork pulse_config_reset(next_config_fall()); join_none
          @(negedge cfg_clk);
          cfg_req = 1'b0;
          repeat_access = 1'b1;
        end else begin
          cfg_req = 1'b0;
          if (phase == PHASE_DROP) begin
            @(negedge cfg_clk);
            if (cfg_ack === 1'b1) begin
              cfg_reset_busy = 1'b1;
              fork pulse_config_reset(next_config_fall()); join_none
              repeat_access = 1'b1;
            end else begin
              $display("NOTE crst drop on stim.txt line %0d: cfg_ack fell within one cycle of cfg_req", line);
            end
          end
          if (!repeat_access) begin
            wait_ack(1'b0, line);
            if (finished) return;
          end
        end
      end
      phase = PHASE_NONE;

      if (!repeat_access) begin
        @(negedge cfg_clk);
        cfg_write = 1'($urandom);
        cfg_addr = 8'($urandom);
        cfg_wdata = $urandom;
      end
    end while (repeat_access);
  endtask

  task automatic run_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            input int phase, input int line);
    while (access_busy && !finished) idle_cycle(line);
    access_busy = 1'b1;
    fork
      begin
        register_access(write, addr, wdata, phase, line);
        access_busy = 1'b0;
      end
    join_none
    while (access_busy && !finished) idle_cycle(line);
  endtask

  // A background write runs while the following lines drive the sample stream. Its returned value is
  // kept for the DROPS check.
  task automatic start_background_write(input logic [7:0] addr, input logic [31:0] wdata, input int line);
    while (access_busy && !finished) idle_cycle(line);
    access_busy = 1'b1;
    fork
      begin
        register_access(1'b1, addr, wdata, PHASE_NONE, line);
        if (addr == ADDR_DROPS) note_drops(1'b1, 1'b1, int'(access_rdata[15:0]), line);
        access_busy = 1'b0;
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------------------------
  // DROPS against the windows cut by overrun

  function automatic void note_drops(input bit write, input bit background, input int value, input int line);
    drops_write.push_back(write);
    drops_background.push_back(background);
    drops_value.push_back(value);
    drops_segment.push_back(segment_now);
    drops_window.push_back((window_got > 0 || rpt_valid === 1'b1) ? window_index + 1 : window_index);
    drops_line.push_back(line);
  endfunction

  // DROPS restarts at a write from the drops of the same cycle, and the write returns the count before
  // it. So a read shows the reports missing from the overrun windows of the segment, less a base that
  // each write moves. We take the windows closed at a read to be the ones passed by the report stream,
  // and the one it waits for if a report of it has arrived or waits on the pins. So the cases place
  // the read where the overrun windows can be told that way. A write while no window closes is checked
  // like a read, and the base becomes that total. A background write may meet a close, so its base is
  // the old base plus the count that it returned.
  task automatic check_drops();
    int segment = -1;
    int base = 0;
    foreach (drops_write[r]) begin
      int    total = 0;
      int    expected;
      string windows = "";
      string access = drops_write[r] ? "returned" : "read";
      if (drops_segment[r] != segment) begin
        segment = drops_segment[r];
        base = 0;
      end
      if (drops_background[r]) begin
        if (drops_value[r] == 16'hFFFF) begin
          fail($sformatf("background write of DROPS on stim.txt line %0d returned 0xFFFF, so reads cannot be checked",
                         drops_line[r]));
          return;
        end
        base += drops_value[r];
        continue;
      end
      for (int i = 0; i < drops_window[r] && i < window_count.size(); i++) begin
        if (window_segment[i] == segment && window_cut[i] == CUT_OVERRUN) begin
          total += window_count[i] - window_received[i];
          if (window_received[i] > 0 || windows.len() < 200)
            windows = {windows, $sformatf(" %0d (%0d of %0d)", window_number[i], window_received[i],
                                          window_count[i])};
        end
      end
      expected = total - base;
      if (expected > 16'hFFFF) expected = 16'hFFFF;
      if (drops_value[r] != expected)
        fail($sformatf("DROPS %s %0d on stim.txt line %0d, but the overrun windows%s miss %0d reports (base %0d)",
                       access, drops_value[r], drops_line[r], windows.len() > 0 ? windows : " (none)", total, base));
      if (drops_write[r]) base = total;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // case execution

  task automatic run_case();
    int pending_phase = PHASE_NONE;
    foreach (ops[i]) begin
      op_t op = ops[i];
      if (finished) return;
      case (op.kind)
        OP_SAMPLE:
          drive_cycle(1'b1, op.tag, op.data, op.line);
        OP_IDLE:
          repeat (op.count) idle_cycle(op.line);
        OP_WRITE: begin
          run_access(1'b1, op.addr, op.value_a, pending_phase, op.line);
          pending_phase = PHASE_NONE;
          if (op.addr == ADDR_DROPS) note_drops(1'b1, 1'b0, int'(access_rdata[15:0]), op.line);
        end
        OP_WRITE_BACKGROUND: begin
          if (pending_phase != PHASE_NONE) begin
            fail($sformatf("crst phase before the background write on stim.txt line %0d", op.line));
            return;
          end
          start_background_write(op.addr, op.value_a, op.line);
        end
        OP_READ, OP_READ2: begin
          run_access(1'b0, op.addr, '0, pending_phase, op.line);
          pending_phase = PHASE_NONE;
          if (op.kind == OP_READ && (access_rdata & op.mask) !== op.value_a)
            fail($sformatf("register %02h read %08h, expected %08h under mask %08h (stim.txt line %0d)",
                           op.addr, access_rdata, op.value_a, op.mask, op.line));
          if (op.kind == OP_READ2 && access_rdata !== op.value_a && access_rdata !== op.value_b)
            fail($sformatf("register %02h read %08h, expected %08h or %08h (stim.txt line %0d)",
                           op.addr, access_rdata, op.value_a, op.value_b, op.line));
          if (op.addr == ADDR_DROPS) note_drops(1'b0, 1'b0, int'(access_rdata[15:0]), op.line);
        end
        OP_READY: begin
          ready_mode = op.count;
          ready_percent = int'(op.value_a);
        end
        OP_RESET:
          start_compute_reset(op.count, fall_point(compute_resets_started, clk_period));
        OP_CFG_RESET: begin
          if (op.count == PHASE_NOW) begin
            while (cfg_reset_busy && !finished) idle_cycle(op.line);
            cfg_reset_busy = 1'b1;
            fork
              begin
                @(negedge cfg_clk);
                pulse_config_reset(next_config_fall());
              end
            join_none
          end else begin
            pending_phase = op.count;
          end
        end
        OP_DRAIN: begin
          int cycles = 0;
          int quiet = 0;
          while (!finished && !reports_complete(1'b0) && quiet < QUIET_CYCLES) begin
            if (cycles++ >= op.count) begin
              $display("NOTE drain on stim.txt line %0d: reports still due after %0d cycles", op.line, op.count);
              break;
            end
            idle_cycle(op.line);
            quiet = (rpt_valid === 1'b1) ? 0 : quiet + 1;
          end
        end
        OP_END: begin
          while (access_busy && !finished) idle_cycle(op.line);
          finish_case(op.line);
          return;
        end
        default: fail("unknown operation");
      endcase
    end
  endtask

  task automatic finish_case(input int line);
    int cycles = 0;
    int quiet = 0;
    while (!finished && (flight_edge.size() > 0 || reset_cycles_left > 0 || !reports_complete(1'b0))) begin
      if (quiet >= END_QUIET_CYCLES) break;
      if (cycles++ >= END_TIMEOUT_CYCLES) break;
      idle_cycle(line);
      quiet = (rpt_valid === 1'b1) ? 0 : quiet + 1;
    end
    repeat (END_TAIL_CYCLES) idle_cycle(line);
    if (finished) return;

    if (bs_next < bs_tags.size())
      fail($sformatf("%0d beamspace samples never appeared, first at bs.txt line %0d (tag %03h)",
                     bs_tags.size() - bs_next, bs_lines[bs_next], bs_tags[bs_next]));

    if (resets_seen - 1 != segments_total)
      fail($sformatf("%0d compute resets ran, rpt.txt has %0d segments", resets_seen - 1, segments_total));

    for (int i = window_index; window_open(i); i++) begin
      int got = (i == window_index) ? window_got : 0;
      window_received[i] = got;
      if (got < window_count[i]) begin
        if (!window_prefix[i]) begin
          fail($sformatf("window %0d (rpt.txt line %0d) delivered %0d of %0d reports, next expected %s",
                         window_number[i], window_line[i], got, window_count[i],
                         describe_report(reports[window_first[i] + got])));
          return;
        end
        window_cut[i] = CUT_OVERRUN;
      end
    end

    check_drops();
  endtask

  // ---------------------------------------------------------------------------------------------
  // directed reset tests
  //
  // After the case of reset_compute or reset_config, with the case monitors off. E0 is the first
  // rising edge of a clock after a reset pin falls, and the domains on that clock are in reset from
  // E2. Each test lowers the pin at every fall point of the period. S is the clk edge at which the
  // compute half serves a register access.

  localparam int          TEST_RESET_CYCLES = 4;
  localparam int          OUTPUT_EDGE = LATENCY - 1;
  localparam int          SUBBAND_SAMPLES = 12;
  localparam int          REPORT_WAIT_CYCLES = 2000;
  localparam int          QUIET_AFTER_RESET = 300;
  localparam logic [7:0]  ADDR_CTRL = 8'h01;
  localparam logic [7:0]  ADDR_SHIFT = 8'h02;
  localparam logic [7:0]  ADDR_IDLE = 8'h03;
  localparam logic [7:0]  ADDR_STATUS = 8'h05;

  localparam int MASTER_NORMAL = 0;
  localparam int MASTER_WITHDRAW = 1;
  localparam int MASTER_HOLD = 2;

  string directed_test = "";
  int    directed_checks = 0;

  // Samples of the case before its first compute reset, with their beamspace words from bs.txt
  logic [11:0]  pair_tag[$];
  logic [511:0] pair_data[$];
  logic [11:0]  pair_out_tag[$];
  logic [511:0] pair_out_beams[$];
  int           pair_next = 0;
  int           driven_pair[int];

  task automatic collect_pairs();
    foreach (ops[i]) begin
      if (ops[i].kind == OP_RESET) break;
      if (ops[i].kind == OP_SAMPLE && pair_tag.size() < bs_tags.size()) begin
        pair_tag.push_back(ops[i].tag);
        pair_data.push_back(ops[i].data);
        pair_out_tag.push_back(bs_tags[pair_tag.size() - 1]);
        pair_out_beams.push_back(bs_beams[pair_tag.size() - 1]);
        if (pair_out_tag[$] !== ops[i].tag)
          fail($sformatf("directed tests: bs.txt line %0d does not follow stim.txt line %0d",
                         bs_lines[pair_tag.size() - 1], ops[i].line));
      end
    end
    if (pair_tag.size() < 2 * SUBBAND_SAMPLES) fail("directed tests: too few samples before the first reset");
  endtask

  // One clk cycle: drives the pins for the next edge, returns at the falling edge before it with the
  // outputs of the last edge on the pins, and checks what holds in every cycle.
  task automatic directed_cycle(input bit valid, input int index, input logic [11:0] tag,
                                input logic [511:0] data);
    if (valid && index >= 0) drive_cycle(1'b1, pair_tag[index], pair_data[index], 0);
    else drive_cycle(valid, tag, data, 0);
    driven_pair[edge_count + 1] = valid ? index : -1;
    if (rpt_valid === 1'b1 && rpt_data === '0)
      fail($sformatf("%s: rpt_valid high over a report of zeros (edge %0d)", directed_test, edge_count));
  endtask

  task automatic pair_cycle();
    int index = pair_next;
    pair_next = (pair_next + 1) % pair_tag.size();
    directed_cycle(1'b1, index, '0, '0);
  endtask

  task automatic quiet_cycle();
    directed_cycle(1'b0, -1, '0, '0);
  endtask

  // The output registers load a sample at the seventh edge after the one that takes it, so it is on
  // the pins 8 cycles later. This checks the outputs loaded at edge m.
  task automatic expect_beamspace(input int m, input bit valid);
    logic [11:0] tag_seen = {bs_slot, bs_symbol, bs_panel, bs_carrier, bs_subband};
    int          index = driven_pair.exists(m - OUTPUT_EDGE) ? driven_pair[m - OUTPUT_EDGE] : -1;
    directed_checks++;
    if (!valid || index < 0) begin
      if (bs_valid !== 1'b0) fail($sformatf("%s: bs_valid %b at edge %0d, expected low", directed_test, bs_valid, m));
      return;
    end
    if (bs_valid !== 1'b1 || tag_seen !== pair_out_tag[index] || bs_data !== pair_out_beams[index])
      fail($sformatf("%s: at edge %0d bs_valid %b tag %03h, expected the sample of edge %0d (tag %03h), %s",
                     directed_test, m, bs_valid, tag_seen, m - OUTPUT_EDGE, pair_out_tag[index],
                     beam_difference(bs_data, pair_out_beams[index])));
  endtask

  // A register access of a directed test, raised at a falling edge of cfg_clk. MASTER_WITHDRAW lowers
  // cfg_req at the first falling edge after cfg_rst_n falls, and MASTER_HOLD keeps it high until
  // the configuration reset is over, so that the block takes the request again after the release.
  bit          master_raised;
  bit          master_done;
  int          master_taken_edge;
  int          master_serve_edge;
  int          master_ack_edge;
  logic [31:0] master_rdata;

  task automatic directed_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                 input int mode);
    int cycles = 0;
    wait (!cfg_reset_busy);
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;

    // cfg_req is taken at the next cfg_clk edge and the request level rises at the one after. The
    // compute half serves the request at the third clk edge after that, when nothing holds it off.
    master_taken_edge = cfg_edge_count + 1;
    master_serve_edge = clk_edge_after(cfg_edge_time(master_taken_edge + 1)) + 2;
    master_raised = 1'b1;

    if (mode == MASTER_HOLD) begin
      wait (cfg_rst_n === 1'b0);
      wait (!cfg_reset_busy);
    end
    forever begin
      @(negedge cfg_clk);
      if (mode == MASTER_WITHDRAW && cfg_rst_n === 1'b0) begin
        cfg_req = 1'b0;
        wait (!cfg_reset_busy);
        master_done = 1'b1;
        return;
      end
      if (cfg_ack === 1'b1) break;
      if (++cycles > ACK_TIMEOUT_CYCLES) begin
        fail($sformatf("%s: cfg_ack not raised within %0d cfg_clk cycles", directed_test, ACK_TIMEOUT_CYCLES));
        return;
      end
    end
    master_ack_edge = cfg_edge_count;
    master_rdata = cfg_rdata;
    cfg_req = 1'b0;
    wait_ack(1'b0, 0);
    master_done = 1'b1;
  endtask

  // The flags are cleared before the fork, so that a caller never sees those of the last access.
  task automatic start_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              input int mode);
    master_raised = 1'b0;
    master_done = 1'b0;
    master_ack_edge = -1;
    fork directed_access(write, addr, wdata, mode); join_none
  endtask

  function automatic string edge_label(input string base, input int offset);
    if (offset == 0) return base;
    return $sformatf("%s%s%0d", base, (offset > 0) ? "+" : "-", (offset > 0) ? offset : -offset);
  endfunction

  task automatic start_config_reset_at(input real moment);
    if (moment <= $realtime) begin
      fail($sformatf("%s: cfg_rst_n cannot fall at %0.3f ns any more", directed_test, moment));
      return;
    end
    fork pulse_config_reset(moment - $realtime); join_none
  endtask

  // Foreground access between tests, with clk idle
  task automatic settle_register(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    repeat (2 * LATENCY) quiet_cycle();
    run_access(write, addr, wdata, PHASE_NONE, 0);
  endtask

  // Samples every cycle: the outputs of E0 and E1 are whole samples of the case, and bs_valid is
  // low from E2 until the first sample after the reset reaches the output.
  task automatic test_beamspace_at_reset(input real after_edge);
    int first;
    int accept_from;
    directed_test = $sformatf("beamspace, rst_n falling %0.3f ns after an edge", after_edge);
    repeat (LATENCY + 4) pair_cycle();
    start_compute_reset(TEST_RESET_CYCLES, after_edge);
    first = edge_count + 2;
    accept_from = first + TEST_RESET_CYCLES + 2;
    while (!finished && edge_count < accept_from + OUTPUT_EDGE + 4) begin
      pair_cycle();
      expect_beamspace(edge_count, edge_count < first + 2 || edge_count >= accept_from + OUTPUT_EDGE);
    end
    repeat (LATENCY) quiet_cycle();
  endtask

  // A report waits with rpt_ready low. It stays on the pins at E0 and E1, rpt_valid and rpt_data
  // are zero from E2, and no report follows the reset.
  task automatic test_report_at_reset(input real after_edge);
    logic [63:0] waiting;
    int          first;
    int          cycles = 0;
    directed_test = $sformatf("report, rst_n falling %0.3f ns after an edge", after_edge);
    ready_mode = READY_OFF;
    repeat (SUBBAND_SAMPLES) directed_cycle(1'b1, -1, 12'h012, pair_data[0]);
    directed_cycle(1'b1, -1, 12'h812, pair_data[1]);
    while (!finished && rpt_valid !== 1'b1) begin
      quiet_cycle();
      if (++cycles > REPORT_WAIT_CYCLES) begin
        fail($sformatf("%s: no report within %0d cycles of the close", directed_test, REPORT_WAIT_CYCLES));
        return;
      end
    end
    repeat (4) quiet_cycle();
    waiting = rpt_data;

    start_compute_reset(TEST_RESET_CYCLES, after_edge);
    first = edge_count + 2;
    while (!finished && edge_count < first + TEST_RESET_CYCLES + 4) begin
      quiet_cycle();
      directed_checks++;
      if (edge_count < first + 2) begin
        if (rpt_valid !== 1'b1 || rpt_data !== waiting)
          fail($sformatf("%s: at edge %0d rpt_valid %b rpt_data %016h, expected the waiting report %016h until E2 (edge %0d)",
                         directed_test, edge_count, rpt_valid, rpt_data, waiting, first + 2));
      end else if (rpt_valid !== 1'b0 || rpt_data !== '0) begin
        fail($sformatf("%s: at edge %0d rpt_valid %b rpt_data %016h, expected both zero from E2 (edge %0d)",
                       directed_test, edge_count, rpt_valid, rpt_data, first + 2));
      end
    end

    ready_mode = READY_ON;
    repeat (QUIET_AFTER_RESET) begin
      quiet_cycle();
      if (rpt_valid !== 1'b0) begin
        fail($sformatf("%s: report %016h after the reset emptied the windows (edge %0d)", directed_test,
                       rpt_data, edge_count));
        return;
      end
    end
  endtask

  // A read of SHIFT with rst_n falling before E0 = S + from_serve. The compute half serves it
  // at S unless the domain is in reset there, which it is from E2, so a read with E2 <= S waits and
  // returns the reset value.
  task automatic test_read_at_compute_reset(input real after_edge, input int from_serve);
    int          first;
    logic [31:0] expected;
    directed_test = $sformatf("read at a compute reset, rst_n falling %0.3f ns after clk edge %s", after_edge,
                              edge_label("S", from_serve - 1));
    settle_register(1'b1, ADDR_SHIFT, 32'h0000_0305);
    start_access(1'b0, ADDR_SHIFT, '0, MASTER_NORMAL);
    while (!finished && !master_raised) quiet_cycle();
    first = master_serve_edge + from_serve;
    if (edge_count + 2 > first) begin
      fail($sformatf("%s: edge %0d has passed", directed_test, first - 2));
      return;
    end
    while (!finished && edge_count + 2 < first) quiet_cycle();
    start_compute_reset(TEST_RESET_CYCLES, after_edge);
    while (!finished && !master_done) quiet_cycle();

    expected = (first + 2 > master_serve_edge) ? 32'h0000_0305 : 32'h0000_0808;
    directed_checks++;
    if (master_rdata !== 32'h0000_0305 && master_rdata !== 32'h0000_0808)
      fail($sformatf("%s: read %08h, neither the value before the reset (00000305) nor the reset value (00000808)",
                     directed_test, master_rdata));
    else if (master_rdata !== expected)
      fail($sformatf("%s: read %08h, expected %08h with E0 at edge %0d and S at edge %0d", directed_test,
                     master_rdata, expected, first, master_serve_edge));
  endtask

  // A write of SHIFT from 0x0707 to 0x0808, cut by cfg_rst_n falling before clk edge
  // S + from_serve. The compute half of the port is in reset from the third clk edge after the fall,
  // so the write is served when that edge is S or later. Samples run meanwhile, and each must come
  // out. SHIFT must then read 0x0707 or 0x0808, the value that the timing of the reset gives.
  task automatic test_write_at_config_reset(input real after_edge, input int from_serve);
    int          first;
    logic [31:0] expected;
    logic [31:0] shift;
    directed_test = $sformatf("SHIFT write at a configuration reset, cfg_rst_n falling %0.3f ns after clk edge %s",
                              after_edge, edge_label("S", from_serve - 1));
    settle_register(1'b1, ADDR_SHIFT, 32'h0000_0707);
    start_access(1'b1, ADDR_SHIFT, 32'h0000_0808, MASTER_WITHDRAW);
    while (!finished && !master_raised) quiet_cycle();
    first = master_serve_edge + from_serve;
    start_config_reset_at(clk_edge_time(first - 1) + after_edge);
    while (!finished && (!master_done || cfg_reset_busy)) begin
      pair_cycle();
      expect_beamspace(edge_count, 1'b1);
    end
    repeat (LATENCY + 1) begin
      quiet_cycle();
      expect_beamspace(edge_count, 1'b1);
    end

    settle_register(1'b0, ADDR_SHIFT, '0);
    shift = access_rdata;
    expected = (first + 2 >= master_serve_edge) ? 32'h0000_0808 : 32'h0000_0707;
    directed_checks++;
    if (shift !== 32'h0000_0707 && shift !== 32'h0000_0808) begin
      fail($sformatf("%s: SHIFT reads %08h, neither 00000707 nor 00000808", directed_test, shift));
      return;
    end
    if (shift !== expected)
      fail($sformatf("%s: SHIFT reads %08h, expected %08h with E0 at clk edge %0d and S at %0d", directed_test,
                     shift, expected, first, master_serve_edge));
  endtask

  // A read of SHIFT whose acknowledge rises at cfg_clk edge A, with cfg_rst_n falling before
  // E0 = A + from_ack and cfg_req held. cfg_ack and cfg_rdata follow the handshake up to E1 and are
  // both zero from E2.
  task automatic test_ack_at_config_reset(input real after_edge, input int from_ack, input int ack_edges);
    int          first;
    int          ack_edge;
    logic [31:0] held_rdata;
    directed_test = $sformatf("acknowledge at a configuration reset, cfg_rst_n falling %0.3f ns after cfg_clk edge %s",
                              after_edge, edge_label("A", from_ack - 1));
    settle_register(1'b1, ADDR_SHIFT, 32'h0000_0603);
    held_rdata = cfg_rdata;
    start_access(1'b0, ADDR_SHIFT, '0, MASTER_HOLD);
    wait (master_raised);
    ack_edge = master_taken_edge + ack_edges;
    first = ack_edge + from_ack;
    start_config_reset_at(cfg_edge_time(first - 1) + after_edge);
    while (!finished && cfg_edge_count < first + CFG_RESET_CYCLES + 2) begin
      logic        ack_expected;
      logic [31:0] rdata_expected;
      @(negedge cfg_clk);
      ack_expected = cfg_edge_count >= ack_edge && cfg_edge_count < first + 2;
      rdata_expected = (cfg_edge_count >= first + 2) ? '0 : (cfg_edge_count >= ack_edge) ? 32'h0000_0603 : held_rdata;
      directed_checks++;
      if (cfg_ack === 1'b1 && cfg_rdata !== 32'h0000_0603)
        fail($sformatf("%s: cfg_ack high over cfg_rdata %08h at cfg_clk edge %0d", directed_test, cfg_rdata,
                       cfg_edge_count));
      else if (cfg_ack !== ack_expected || cfg_rdata !== rdata_expected)
        fail($sformatf("%s: at cfg_clk edge %0d cfg_ack %b cfg_rdata %08h, expected %b and %08h (A at %0d, E0 at %0d)",
                       directed_test, cfg_edge_count, cfg_ack, cfg_rdata, ack_expected, rdata_expected, ack_edge,
                       first));
    end
    while (!finished && !master_done) quiet_cycle();
  endtask

  task automatic run_directed_tests();
    int ack_edges;
    if (test_name != "reset_compute" && test_name != "reset_config") return;
    directed = 1'b1;
    ready_mode = READY_ON;
    collect_pairs();
    if (finished) return;
    settle_register(1'b1, ADDR_CTRL, 32'h1);

    if (test_name == "reset_compute") begin
      for (int point = 0; point < FALL_POINTS && !finished; point++)
        test_beamspace_at_reset(fall_point(point, clk_period));
      for (int point = 0; point < FALL_POINTS && !finished; point++)
        test_report_at_reset(fall_point(point, clk_period));
      for (int point = 0; point < FALL_POINTS && !finished; point++)
        for (int from_serve = -2; from_serve <= 0 && !finished; from_serve++)
          test_read_at_compute_reset(fall_point(point, clk_period), from_serve);
    end else begin
      // edges from taking cfg_req to raising cfg_ack, as a plain read shows them
      directed_test = "plain read";
      start_access(1'b0, ADDR_SHIFT, '0, MASTER_NORMAL);
      while (!finished && !master_done) quiet_cycle();
      ack_edges = master_ack_edge - master_taken_edge;
      for (int point = 0; point < FALL_POINTS && !finished; point++)
        for (int from_ack = -2; from_ack <= 1 && !finished; from_ack++)
          test_ack_at_config_reset(fall_point(point, cfg_period), from_ack, ack_edges);

      settle_register(1'b1, ADDR_IDLE, 32'h0005_a5a5);
      for (int point = 0; point < FALL_POINTS && !finished; point++)
        for (int from_serve = -3; from_serve <= 0 && !finished; from_serve++)
          test_write_at_config_reset(fall_point(point, clk_period), from_serve);
      directed_test = "configuration resets alone";
      settle_register(1'b0, ADDR_IDLE, '0);
      if (!finished && access_rdata !== 32'h0005_a5a5)
        fail($sformatf("%s: IDLE reads %08h after them, not 0005a5a5, so the compute domain was reset",
                       directed_test, access_rdata));
    end
    if (!finished) $display("NOTE directed reset tests: %0d checks", directed_checks);
  endtask

  // ---------------------------------------------------------------------------------------------
  // clocks, watchdog and main sequence

  task automatic run_clocks();
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(cfg_phase);
        forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
  endtask

  task automatic run_watchdog();
    fork
      begin
        wait (edge_count >= watchdog_cycles);
        fail($sformatf("watchdog: case not finished after %0d clk cycles", watchdog_cycles));
      end
    join_none
  endtask

  task automatic load_case();
    case_dir = {"tests/cases/", test_name};
    $display("NOTE case %s, clk period %0.3f ns, seed %0d", test_name, clk_period, seed);
    load_stimulus({case_dir, "/stim.txt"});
    load_beamspace({case_dir, "/bs.txt"});
    load_reports({case_dir, "/rpt.txt"});
    window_received = {};
    window_cut = {};
    foreach (window_count[i]) begin
      window_received.push_back(0);
      window_cut.push_back(CUT_NONE);
    end
    while (window_open(window_index) && window_count[window_index] == 0) next_window();
  endtask

  task automatic apply_resets();
    cfg_reset_busy = 1'b1;
    fork
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        cfg_release_edge = cfg_edge_count + 1;
        repeat (2) @(posedge cfg_clk);
        cfg_reset_busy = 1'b0;
      end
    join_none
    reset_cycles_left = INITIAL_RESET_CYCLES;
    while (reset_cycles_left > 0 || cfg_reset_busy) idle_cycle(0);
    repeat (2) idle_cycle(0);
  endtask

  task automatic report_results();
    $display("NOTE %0d samples and %0d reports checked, %0d samples lost to compute resets",
             samples_out, reports_received, lost_samples);
    if (test_name == "workload") begin
      real rate = 0.0;
      int  cycles = 0;
      foreach (burst_samples[b])
        if (burst_samples[b] > 0) cycles += burst_last_out[b] - burst_first_out[b] + 1;
      if (cycles > 0) rate = real'(samples_out) / real'(cycles);
      $display("FIGURE subcarriers_per_cycle %0.4f", rate);
      $display("FIGURE beamspace_latency_cycles %0d", latency_max);
    end
    if (errors == 0) $display("BENCH PASS");
  endtask

  // File errors end the run before the clocks start, whatever +max_errors says.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($urandom(seed));

    if (!$value$plusargs("test=%s", test_name)) fail("no +test=<case> given");
    else load_case();

    if (errors == 0) begin
      run_clocks();
      run_watchdog();
      apply_resets();
      run_case();
      if (!finished) run_directed_tests();
      if (!finished) report_results();
    end
    finished = 1'b1;
    $finish;
  end

endmodule
