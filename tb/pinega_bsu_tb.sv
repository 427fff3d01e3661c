// Pinega-BSU self-checking testbench
`timescale 1ns/1ps

module pinega_bsu_tb;

  typedef string string_list_t[$];

  typedef enum logic [3:0] {
    OP_SAMPLE, OP_IDLE, OP_WRITE, OP_READ, OP_READ2, OP_READY, OP_RESET, OP_CFG_RESET, OP_DRAIN, OP_END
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
  int edge_count = 0;
  int cfg_edge_count = 0;

  always @(posedge clk) edge_count++;
  always @(posedge cfg_clk) cfg_edge_count++;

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

  // Returns the content lines of a file with their numbers. A missing file, a line after 'end' or,
  // where required, a missing 'end' fails the run.
  task automatic read_lines(input string path, input bit end_required, output string_list_t lines,
                            output int numbers[$]);
    int    fd;
    int    number = 0;
    bit    seen_end = 1'b0;
    string line;
    lines = {};
    numbers = {};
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
      if (words[0] == "end") begin
        if (words.size() != 1) fail($sformatf("%s:%0d: cannot parse '%s'", path, number, line));
        seen_end = 1'b1;
      end
      lines.push_back(line);
      numbers.push_back(number);
    end
    $fclose(fd);
    if (end_required && !seen_end) fail($sformatf("%s: no final 'end' line", path));
  endtask

  task automatic load_stimulus(input string path);
    string_list_t lines;
    int           numbers[$];
    read_lines(path, 1'b1, lines, numbers);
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
      end else if (words[0] == "w" && n == 3) begin
        op.kind = OP_WRITE;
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
    read_lines(path, 1'b0, lines, numbers);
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
    int           missing = 0;
    read_lines(path, 1'b0, lines, numbers);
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
        window_number.push_back(number);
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
  bit           reset_pin_low = 1'b0;
  int           reset_release_edge = 0;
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

  // DROPS accesses with the segment and the window being received at the time
  bit           drops_write[$];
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
      $display("NOTE window %0d cut after %0d of %0d reports", window_number[window_index], window_got,
               window_count[window_index]);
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

    // reset state of edge k
    if (rst_n === 1'b0) begin
      reset_starts = !reset_pin_low;
      reset_pin_low = 1'b1;
      reset_edge = 1'b1;
    end else if (reset_pin_low) begin
      reset_pin_low = 1'b0;
      reset_release_edge = k + 1;
      reset_edge = 1'b1;
    end else begin
      reset_edge = k <= reset_release_edge;
    end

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
    if (!finished) sample_compute_side(edge_count + 1);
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
  bit          cfg_reset_pin_low = 1'b0;
  int          cfg_reset_release_edge = 0;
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

    if (cfg_rst_n === 1'b0) begin
      if (!cfg_reset_pin_low) cfg_checking = 1'b1;
      cfg_reset_pin_low = 1'b1;
      reset_edge = 1'b1;
    end else if (cfg_reset_pin_low) begin
      cfg_reset_pin_low = 1'b0;
      cfg_reset_release_edge = j + 1;
      reset_edge = 1'b1;
    end else begin
      reset_edge = j <= cfg_reset_release_edge;
    end

    cfg_reset_edge_prev = reset_edge;
    cfg_req_prev = cfg_req === 1'b1;
    cfg_ack_prev = cfg_ack === 1'b1;
    cfg_rdata_prev = cfg_rdata;
  endtask

  always @(negedge cfg_clk) begin
    #(cfg_period * 0.375);
    if (!finished) sample_config_side(cfg_edge_count + 1);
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

    if (reset_cycles_left > 0) begin
      rst_n = 1'b0;
      reset_cycles_left--;
    end else begin
      rst_n = 1'b1;
    end
  endtask

  task automatic idle_cycle(input int line);
    drive_cycle(1'b0, '0, '0, line);
  endtask

  // ---------------------------------------------------------------------------------------------
  // register port master

  bit          cfg_reset_busy = 1'b0;
  bit          access_busy = 1'b0;
  logic [31:0] access_rdata;

  // Called at a falling edge of cfg_clk, asserts the reset at once.
  task automatic pulse_config_reset();
    cfg_reset_busy = 1'b1;
    cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    cfg_reset_busy = 1'b0;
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
    do begin
      repeat_access = 1'b0;
      wait (!cfg_reset_busy);

      @(negedge cfg_clk);
      cfg_write = write;
      cfg_addr = addr;
      cfg_wdata = wdata;
      cfg_req = 1'b1;

      if (phase == PHASE_REQ) begin
        @(negedge cfg_clk);
        if (cfg_ack === 1'b1) $display("NOTE crst req on stim.txt line %0d: cfg_ack already high", line);
        cfg_reset_busy = 1'b1;
        fork pulse_config_reset(); join_none
        @(negedge cfg_clk);
        cfg_req = 1'b0;
        repeat_access = 1'b1;
      end else begin
        @(negedge cfg_clk);
        wait_ack(1'b1, line);
        if (finished) return;
        access_rdata = cfg_rdata;

        if (phase == PHASE_ACK) begin
          cfg_reset_busy = 1'b1;
          fork pulse_config_reset(); join_none
          @(negedge cfg_clk);
          cfg_req = 1'b0;
          repeat_access = 1'b1;
        end else begin
          cfg_req = 1'b0;
          if (phase == PHASE_DROP) begin
            @(negedge cfg_clk);
            if (cfg_ack === 1'b1) begin
              cfg_reset_busy = 1'b1;
              fork pulse_config_reset(); join_none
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
    access_busy = 1'b1;
    fork
      begin
        register_access(write, addr, wdata, phase, line);
        access_busy = 1'b0;
      end
    join_none
    while (access_busy && !finished) idle_cycle(line);
  endtask

  // ---------------------------------------------------------------------------------------------
  // DROPS against the windows cut by overrun

  function automatic void note_drops(input bit write, input int value, input int line);
    drops_write.push_back(write);
    drops_value.push_back(value);
    drops_segment.push_back(segment_now);
    drops_window.push_back(window_index);
    drops_line.push_back(line);
  endfunction

  // Each read of DROPS must count the reports missing from the windows that overrun has cut since
  // the last write to DROPS. We take those windows to be the ones received up to the read, so a
  // read is expected after the overrun, as the cases place it.
  task automatic check_drops();
    int cleared_from = 0;
    int segment = -1;
    foreach (drops_write[r]) begin
      int expected = 0;
      string windows = "";
      if (drops_segment[r] != segment) begin
        segment = drops_segment[r];
        cleared_from = 0;
      end
      if (drops_write[r]) begin
        cleared_from = drops_window[r];
        continue;
      end
      for (int i = cleared_from; i <= drops_window[r] && i < window_count.size(); i++) begin
        if (window_segment[i] == segment && window_cut[i] == CUT_OVERRUN) begin
          expected += window_count[i] - window_received[i];
          windows = {windows, $sformatf(" %0d (%0d of %0d)", window_number[i], window_received[i], window_count[i])};
        end
      end
      if (expected > 16'hFFFF) expected = 16'hFFFF;
      if (drops_value[r] != expected)
        fail($sformatf("DROPS read %0d on stim.txt line %0d, but the overrun windows%s miss %0d reports",
                       drops_value[r], drops_line[r], windows.len() > 0 ? windows : " (none)", expected));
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
          if (op.addr == ADDR_DROPS) note_drops(1'b1, 0, op.line);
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
          if (op.addr == ADDR_DROPS) note_drops(1'b0, int'(access_rdata[15:0]), op.line);
        end
        OP_READY: begin
          ready_mode = op.count;
          ready_percent = int'(op.value_a);
        end
        OP_RESET:
          reset_cycles_left = op.count;
        OP_CFG_RESET: begin
          if (op.count == PHASE_NOW) begin
            while (cfg_reset_busy && !finished) idle_cycle(op.line);
            cfg_reset_busy = 1'b1;
            fork
              begin
                @(negedge cfg_clk);
                pulse_config_reset();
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
      if (!finished) report_results();
    end
    finished = 1'b1;
    $finish;
  end

endmodule
