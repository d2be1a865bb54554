module rxbf_top_tb;
  timeunit 1ps;
  timeprecision 100fs;

  import rxbf_tb_pkg::*;

  localparam int RESET_CYCLES      = 24;   // clk cycles of the first core reset
  localparam int RING_RESET_CYCLES = 4;    // ring_clk cycles of the first ring reset
  localparam int START_CYCLES      = 32;   // clk cycles from the last reset release to frame 0
  localparam int DRAIN_FRAMES      = 16;   // idle frames after the case's last frame
  localparam int RING_DRAIN        = 64;   // ring_clk cycles after the case's last ring line
  localparam real RING_PHASE_PS    = 3711.5;
  localparam int SETTLE_EDGES      = 1;    // reset edges before the outputs must be low
  localparam int RING_SETTLE_EDGES = 1;
  localparam int RELEASE_EDGES     = 2;    // edges with the pin high while the synchronized reset holds
  localparam int ERROR_LIMIT       = 20;
  localparam int LINES             = 16;

  // DUT
  logic        clk = 1'b0;      // initialised here, so that no simulator sees an edge at time 0
  logic        rst_n;
  logic [79:0] smp_data;
  logic        smp_strobe;
  logic        smp_line;
  logic [15:0] bsum_data;
  logic        bsum_valid;
  logic        bsum_first;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic [7:0]  ring_in;
  logic        ring_in_valid;
  logic [7:0]  ring_out;
  logic        ring_out_valid;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  rxbf_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_data       (smp_data),
    .smp_strobe     (smp_strobe),
    .smp_line       (smp_line),
    .bsum_data      (bsum_data),
    .bsum_valid     (bsum_valid),
    .bsum_first     (bsum_first),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CASE
  string       test_name;
  string       case_dir;
  int          frames;
  int          ring_lines;
  int          words;
  int          reads;
  bit          has_core_reset;
  int          core_reset_frame;
  int          core_reset_cycles;
  int          core_reset_offset;
  bit          has_ring_reset;
  int          ring_reset_frame;
  int          ring_reset_cycles;
  int          ring_reset_offset;
  int          ring_reset_count;
  bit          has_cut;
  int          cut_line;
  bit          has_throughput;
  int          throughput_frame;
  bit          has_idle;
  int          idle_from;
  int          idle_to;
  logic [79:0] frame_words[];
  logic [79:0] line_flags[];
  logic [79:0] ring_words[];
  logic [79:0] expect_words[];
  logic [79:0] read_words[];
  int          line_expected[LINES];
  int          line_first_word[LINES];
  int          line_received[LINES];

  // CLOCKS
  int period_ps;
  int high_ps;
  int low_ps;
  int ring_period_ps;

  initial begin
    real period_ns;
    period_ns = 0.8928;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
  end

  initial begin
    #1;
    forever begin
      #(low_ps) clk = 1'b1;
      #(high_ps) clk = 1'b0;
    end
  end

  // Every clk edge falls on a whole picosecond and every ring_clk edge half-way
  // between two, so the two clocks never share a time step.
  initial begin
    #(RING_PHASE_PS);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ps / 2) ring_clk = 1'b0;
      #(ring_period_ps - ring_period_ps / 2);
    end
  end

  // ERRORS
  int errors;

  task automatic report(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $error("%s", message);
    if (errors == ERROR_LIMIT) finish_run("error limit reached");
  endtask

  task automatic finish_run(string reason);
    if (reason != "") $display("%s", reason);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // LOADING
  task automatic load_file(string name, int count, ref logic [79:0] words_out[]);
    int got;
    got = load_hex({case_dir, "/", name}, count, words_out);
    if (got != count) report($sformatf("%s/%s: read %0d of %0d lines", case_dir, name, got, count));
  endtask

  bit case_ready;

  initial begin
    string cases_root;
    string case_file;
    int    unused;
    int    line;
    int    position;

    errors = 0;
    case_ready = 0;
    test_name = "";
    cases_root = "tests/cases";
    void'($value$plusargs("cases=%s", cases_root));
    if (!$value$plusargs("test=%s", test_name)) begin
      report("no +test=NAME given");
      finish_run("");
    end
    case_dir = {cases_root, "/", test_name};
    case_file = {case_dir, "/case.txt"};

    if (!case_value(case_file, "frames", frames, unused)) report({case_file, ": no frames"});
    if (!case_value(case_file, "ring_lines", ring_lines, unused)) report({case_file, ": no ring_lines"});
    if (!case_value(case_file, "words", words, unused)) report({case_file, ": no words"});
    if (!case_value(case_file, "reads", reads, unused)) report({case_file, ": no reads"});

    // ring_clk runs at the period that the case's ring schedule is laid out for.
    if (!case_value(case_file, "ring_period_ps", ring_period_ps, unused)) ring_period_ps = 20000;
    if (ring_period_ps < 2 || ring_period_ps % 2 != 0)
      report($sformatf("%s: ring period %0d ps is not a positive even number", case_file, ring_period_ps));
    if ($test$plusargs("ring_period_ns")) report("+ring_period_ns is not taken: the ring period comes from case.txt");

    has_core_reset = case_value(case_file, "core_reset", core_reset_frame, core_reset_cycles);
    void'(case_value(case_file, "core_reset_cycle", core_reset_offset, unused));
    has_ring_reset = case_value(case_file, "ring_reset", ring_reset_frame, ring_reset_cycles);
    void'(case_value(case_file, "ring_reset_cycle", ring_reset_offset, unused));
    if (!case_value(case_file, "ring_reset_repeat", ring_reset_count, unused)) ring_reset_count = has_ring_reset;
    has_cut = case_value(case_file, "cut", cut_line, unused);
    has_throughput = case_value(case_file, "throughput_from", throughput_frame, unused);
    has_idle = case_value(case_file, "idle_from", idle_from, unused);
    has_idle = case_value(case_file, "idle_to", idle_to, unused) && has_idle;
    if (errors != 0) finish_run("case description incomplete");

    load_file("frames.hex", frames * 32, frame_words);
    load_file("lines.hex", frames, line_flags);
    load_file("ring.hex", ring_lines, ring_words);
    load_file("expect.hex", words, expect_words);
    load_file("reads.hex", reads, read_words);
    if (errors != 0) finish_run("case files incomplete");

    // Words of each line, and bsum_first on every 32nd word of a line
    foreach (line_expected[i]) begin
      line_expected[i] = 0;
      line_first_word[i] = -1;
      line_received[i] = 0;
    end
    for (int i = 0; i < words; i++) begin
      line = int'(expect_words[i][23:20]);
      if (i > 0 && line < int'(expect_words[i-1][23:20]))
        report($sformatf("expect.hex word %0d: line %0d follows line %0d", i, line, expect_words[i-1][23:20]));
      if (line_first_word[line] < 0) line_first_word[line] = i;
      position = i - line_first_word[line];
      if (expect_words[i][16] != (position % 32 == 0))
        report($sformatf("expect.hex word %0d: bsum_first %0d at position %0d of line %0d", i, expect_words[i][16], position, line));
      line_expected[line]++;
    end

    $display("case %s: %0d frames, %0d ring lines, %0d words, %0d reads, clk %0d ps, ring_clk %0d ps",
             test_name, frames, ring_lines, words, reads, period_ps, ring_period_ps);
    case_ready = 1;
  end

  // WATCHDOG
  initial begin
    longint limit_ps;
    int     clk_cycles;
    int     ring_cycles;
    wait (case_ready);
    clk_cycles = RESET_CYCLES + START_CYCLES + 32 * (frames + DRAIN_FRAMES);
    ring_cycles = ring_lines + RING_DRAIN + RING_RESET_CYCLES + RELEASE_EDGES
                  + ring_reset_count * (ring_reset_cycles + RELEASE_EDGES);
    limit_ps = longint'(clk_cycles) * period_ps + longint'(ring_cycles) * ring_period_ps;
    limit_ps = limit_ps * 2 + 10_000_000;
    #(limit_ps);
    report($sformatf("watchdog: run not finished after %0d ns", limit_ps / 1000));
    finish_run("");
  end

  // FRAME TIME
  // The ring player derives the frame count from the time of frame 0, so that it
  // never depends on the order of processes within a time step.
  bit     stream_started;
  longint frame0_ps;

  function automatic longint cycle_at(realtime when);
    if (!stream_started || when < frame0_ps) return -1;
    return longint'($floor((when - frame0_ps) / period_ps));
  endfunction

  function automatic longint frame_at(realtime when);
    longint at;
    at = cycle_at(when);
    return at < 0 ? -1 : at / 32;
  endfunction

  // CLK DOMAIN
  int  tick;
  int  start_wait;
  int  cycle;
  int  reset_low_edges;
  bit  core_reset_active;
  bit  ring_done;
  int  word_index;
  int  last_word_cycle;
  int  last_word_line;
  int  throughput_count;
  bit  throughput_done;
  bit  idle_started;
  bit  idle_done;
  bit  cut_applied;

  initial begin
    rst_n = 1'b0;
    smp_data = '0;
    smp_strobe = 1'b0;
    smp_line = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    tick = 0;
    start_wait = 0;
    cycle = -1;
    reset_low_edges = 0;
    core_reset_active = 0;
    stream_started = 0;
    frame0_ps = 0;
    word_index = 0;
    last_word_cycle = -10;
    last_word_line = -1;
    throughput_count = 0;
    throughput_done = 0;
    idle_started = 0;
    idle_done = 0;
    cut_applied = 0;
  end

  // Skips the rest of the cut line once the core reset ends.
  task automatic apply_cut();
    int line;
    if (!has_cut || cut_applied) return;
    cut_applied = 1;
    line = word_index < words ? int'(expect_words[word_index][23:20]) : LINES;
    if (line < cut_line) begin
      report($sformatf("reset ended with line %0d incomplete at word %0d", line, word_index));
      return;
    end
    if (line > cut_line) return;
    $display("cut: line %0d stopped after %0d of %0d words", cut_line, line_received[cut_line], line_expected[cut_line]);
    while (word_index < words && int'(expect_words[word_index][23:20]) == cut_line) word_index++;
  endtask

  task automatic check_stream(int out_cycle);
    logic [23:0] expected;
    int          line;

    if ($isunknown({bsum_valid, bsum_first}))
      report($sformatf("cycle %0d: bsum_valid %b bsum_first %b unknown", out_cycle, bsum_valid, bsum_first));

    // Quiet when not valid
    if (bsum_valid !== 1'b1) begin
      if (bsum_data !== 16'h0000)
        report($sformatf("cycle %0d: bsum_data %h while bsum_valid is low", out_cycle, bsum_data));
      if (bsum_first !== 1'b0)
        report($sformatf("cycle %0d: bsum_first without bsum_valid", out_cycle));
      return;
    end

    if (reset_low_edges > SETTLE_EDGES)
      report($sformatf("cycle %0d: bsum_valid during core reset", out_cycle));
    if (has_idle && out_cycle >= 32 * idle_from && out_cycle < 32 * (idle_to + 1))
      report($sformatf("cycle %0d: bsum_valid in the idle window", out_cycle));
    if (out_cycle < 0)
      report($sformatf("cycle %0d: bsum_valid before frame 0", out_cycle));

    if (word_index >= words) begin
      report($sformatf("word %0d at cycle %0d: unexpected, received %0d %h", word_index, out_cycle, bsum_first, bsum_data));
      word_index++;
      return;
    end

    expected = expect_words[word_index][23:0];
    line = int'(expected[23:20]);
    if (bsum_data !== expected[15:0] || bsum_first !== expected[16])
      report($sformatf("word %0d (line %0d word %0d) at cycle %0d: expected first %0d data %h, received first %0d data %h",
                       word_index, line, word_index - line_first_word[line], out_cycle,
                       expected[16], expected[15:0], bsum_first, bsum_data));
    if (line == last_word_line && out_cycle != last_word_cycle + 1)
      report($sformatf("word %0d (line %0d) at cycle %0d: gap of %0d cycles inside the line",
                       word_index, line, out_cycle, out_cycle - last_word_cycle - 1));
    last_word_line = line;
    last_word_cycle = out_cycle;
    line_received[line]++;
    word_index++;
  endtask

  // Time of the rising edge that the outputs at this falling edge came from
  function automatic longint edge_ns();
    return longint'(($realtime - high_ps) / 1000.0);
  endfunction

  task automatic check_windows(int out_cycle);
    int start;
    if (has_throughput) begin
      start = 32 * throughput_frame;
      if (out_cycle >= start && out_cycle < start + 32000 && bsum_valid === 1'b1) throughput_count++;
      if (out_cycle == start) $display("FIGURE load_start_ns %0d", edge_ns());
      if (out_cycle == start + 31999) begin
        throughput_done = 1;
        $display("FIGURE load_end_ns %0d", edge_ns());
        $display("FIGURE beam_sums_per_kcycle %0d", throughput_count / 32);
        if (throughput_count != 32000)
          report($sformatf("throughput: %0d valid words in 32000 cycles from frame %0d, expected 32000", throughput_count, throughput_frame));
      end
    end
    if (has_idle) begin
      if (out_cycle == 32 * idle_from) begin
        idle_started = 1;
        $display("FIGURE idle_start_ns %0d", edge_ns());
      end
      if (out_cycle == 32 * (idle_to + 1)) begin
        idle_done = 1;
        $display("FIGURE idle_end_ns %0d", edge_ns());
      end
    end
  endtask

  task automatic drive_cycle(int index);
    int frame;
    int slot;
    frame = index / 32;
    slot = index % 32;
    if (frame < frames) begin
      smp_data = frame_words[index];
      smp_line = slot == 0 && line_flags[frame][0];
    end else begin
      smp_data = '0;
      smp_line = 1'b0;
    end
    smp_strobe = slot == 0;

    if (has_core_reset) begin
      if (index == 32 * core_reset_frame + core_reset_offset) core_reset_active = 1;
      if (index == 32 * core_reset_frame + core_reset_offset + core_reset_cycles) begin
        core_reset_active = 0;
        apply_cut();
      end
    end
    rst_n = !core_reset_active;
  endtask

  always @(negedge clk) begin
    if (case_ready) begin
      // Outputs of the last rising edge
      if (rst_n === 1'b0) reset_low_edges++;
      else reset_low_edges = 0;
      if (tick >= SETTLE_EDGES) check_stream(cycle);
      if (stream_started) check_windows(cycle);

      // Inputs of the next rising edge
      tick++;
      if (!stream_started) begin
        if (tick == RESET_CYCLES) rst_n = 1'b1;
        if (tick > RESET_CYCLES && ring_rst_n === 1'b1) start_wait++;
        if (start_wait == START_CYCLES) begin
          stream_started = 1;
          frame0_ps = $time + longint'(low_ps);
          cycle = 0;
          drive_cycle(0);
        end
      end else begin
        cycle++;
        drive_cycle(cycle);
        if (cycle >= 32 * (frames + DRAIN_FRAMES) && ring_done && cycle % 32 == 0) end_of_run();
      end
    end
  end

  // RING DOMAIN
  packet_parser sent_parser;
  packet_parser received_parser;
  packet_t      sent_queue[$];
  int           ring_tick;
  int           ring_line;
  int           ring_drain;
  int           ring_reset_edges;
  int           ring_reset_left;
  int           ring_pause_left;
  int           ring_resets_started;
  int           junk_index;
  int           read_count;
  int           reads_checked;
  int           packets_sent;
  int           packets_returned;
  int           packets_dropped;
  int           packets_lost;

  initial begin
    ring_rst_n = 1'b0;
    ring_in = '0;
    ring_in_valid = 1'b0;
    ring_tick = 0;
    ring_line = 0;
    ring_drain = 0;
    ring_done = 0;
    ring_reset_edges = 0;
    ring_reset_left = RING_RESET_CYCLES;
    ring_pause_left = RING_RESET_CYCLES + RELEASE_EDGES;
    ring_resets_started = 0;
    junk_index = 0;
    read_count = 0;
    reads_checked = 0;
    packets_sent = 0;
    packets_returned = 0;
    packets_dropped = 0;
    packets_lost = 0;
    sent_parser = new();
    received_parser = new();
    sent_parser.flush();
    received_parser.flush();
  end

  task automatic packet_sent(packet_t packet);
    if (packet_byte(packet, 0) == 8'h60) begin
      packet.read_index = 16'(read_count);
      read_count++;
    end
    sent_queue.push_back(packet);
    packets_sent++;
  endtask

  function automatic bit same_packet(packet_t sent, packet_t received);
    int last;
    if (sent.length != received.length || sent.cut != received.cut) return 0;
    // The bridge fills the payload of a READ.
    last = packet_byte(sent, 0) == 8'h60 ? 1 : int'(sent.length) - 1;
    if (last >= PACKET_BYTES) last = PACKET_BYTES - 1;
    for (int i = 0; i <= last; i++)
      if (packet_byte(sent, i) != packet_byte(received, i)) return 0;
    return 1;
  endfunction

  task automatic packet_received(packet_t packet);
    packet_t     sent;
    logic [15:0] value;
    logic [15:0] expected;
    int          index;

    forever begin
      if (sent_queue.size() == 0) begin
        report($sformatf("ring_out packet %0d not sent: received %s", packets_returned, packet_text(packet)));
        packets_returned++;
        return;
      end
      sent = sent_queue[0];
      if (same_packet(sent, packet)) break;
      if (sent.lost_ok) begin
        packets_lost++;
        void'(sent_queue.pop_front());
      end else if (refusable(packet_byte(sent, 0))) begin
        packets_dropped++;
        void'(sent_queue.pop_front());
      end else begin
        report($sformatf("ring_out packet %0d: expected %s, received %s", packets_returned, packet_text(sent), packet_text(packet)));
        void'(sent_queue.pop_front());
        packets_returned++;
        return;
      end
    end

    void'(sent_queue.pop_front());
    packets_returned++;
    if (packet_byte(sent, 0) == 8'h60 && !sent.cut) begin
      index = int'(sent.read_index);
      value = {packet_byte(packet, 3), packet_byte(packet, 2)};
      expected = index < reads ? read_words[index][15:0] : 16'hxxxx;
      if (value !== expected)
        report($sformatf("read %0d (address %0d): expected %h, received %h", index, packet_byte(sent, 1), expected, value));
      reads_checked++;
    end
  endtask

  // Driven while the ring reset holds, up to the last edge before the release: a write of
  // an illegal window start, then an arm. The bridge must ignore both.
  function automatic logic [7:0] junk_byte(int index);
    case (index % 6)
      0:       return 8'h40;
      1:       return 8'h00;
      2:       return 8'hff;
      3:       return 8'hff;
      4:       return 8'h50;
      default: return 8'h00;
    endcase
  endfunction

  always @(negedge ring_clk) begin
    packet_t     finished;
    logic [79:0] word;
    longint      frame;

    if (case_ready) begin
      // Outputs of the last rising edge
      if (ring_rst_n === 1'b0) ring_reset_edges++;
      else ring_reset_edges = 0;
      if (ring_reset_edges > RING_SETTLE_EDGES && (ring_out_valid !== 1'b0 || ring_out !== 8'h00))
        report($sformatf("ring_clk %0d: ring_out %h valid %b during ring reset", ring_tick, ring_out, ring_out_valid));
      if (ring_tick > RING_SETTLE_EDGES && $isunknown(ring_out_valid))
        report($sformatf("ring_clk %0d: ring_out_valid unknown", ring_tick));
      if (ring_reset_edges > 0) received_parser.flush();
      else if (received_parser.push(ring_out_valid === 1'b1, ring_out, finished)) packet_received(finished);

      // Inputs of the next rising edge
      ring_tick++;
      frame = frame_at($realtime - ring_period_ps / 2);
      // A repeated ring reset falls at the same cycle of each following frame.
      if (ring_resets_started < ring_reset_count && ring_pause_left == 0
          && cycle_at($realtime - ring_period_ps / 2)
             >= 32 * longint'(ring_reset_frame + ring_resets_started) + ring_reset_offset) begin
        ring_resets_started++;
        ring_reset_left = ring_reset_cycles;
        ring_pause_left = ring_reset_cycles + RELEASE_EDGES;
        if (ring_resets_started == 1)
          $display("ring reset at %0d ns for %0d ring_clk cycles, ring line %0d", longint'($realtime / 1000.0), ring_reset_cycles, ring_line);
        if (ring_line < ring_lines && ring_words[ring_line][31:12] < 20'(ring_reset_frame + ring_resets_started - 1))
          $display("note: ring lines gated before frame %0d are still playing", ring_reset_frame + ring_resets_started - 1);
        // Whatever was in flight may be lost, and the packet being sent is cut.
        // A READ cut here still owns its line in reads.hex.
        if (sent_parser.active && sent_parser.current.data[7:0] == 8'h60) read_count++;
        sent_parser.flush();
        foreach (sent_queue[i]) sent_queue[i].lost_ok = 1;
      end

      // The case's ring lines wait until the first cycle after the synchronized reset.
      if (ring_pause_left > 0) begin
        ring_rst_n = ring_reset_left == 0;
        ring_in_valid = 1'b1;
        ring_in = junk_byte(junk_index);
        junk_index++;
        if (ring_reset_left > 0) ring_reset_left--;
        ring_pause_left--;
      end else begin
        ring_rst_n = 1'b1;
        if (ring_line < ring_lines && frame >= longint'(ring_words[ring_line][31:12])) begin
          word = ring_words[ring_line];
          ring_in_valid = word[8];
          ring_in = word[7:0];
          ring_line++;
        end else begin
          ring_in_valid = 1'b0;
          ring_in = 8'h00;
          if (ring_line >= ring_lines && ring_drain < RING_DRAIN) ring_drain++;
          if (ring_drain == RING_DRAIN) ring_done = 1;
        end
        if (sent_parser.push(ring_in_valid, ring_in, finished)) packet_sent(finished);
      end
    end
  end

  // END OF RUN
  task automatic end_of_run();
    int     pending;
    string  text;

    if (has_cut && !cut_applied) report($sformatf("cut line %0d given but no reset ended", cut_line));
    if (word_index != words)
      report($sformatf("received %0d of %0d words", word_index, words));
    for (int i = 0; i < LINES; i++) begin
      if (line_expected[i] == 0 && line_received[i] == 0) continue;
      text = $sformatf("line %0d: %0d of %0d words", i, line_received[i], line_expected[i]);
      $display("%s", text);
      if (line_received[i] != line_expected[i] && !(has_cut && i == cut_line))
        report(text);
    end

    if (ring_line != ring_lines) report($sformatf("played %0d of %0d ring lines", ring_line, ring_lines));
    pending = 0;
    foreach (sent_queue[i]) begin
      if (sent_queue[i].lost_ok) packets_lost++;
      else if (refusable(packet_byte(sent_queue[i], 0))) packets_dropped++;
      else begin
        pending++;
        if (pending <= 4) report($sformatf("packet not returned on ring_out: %s", packet_text(sent_queue[i])));
      end
    end
    if (read_count != reads) report($sformatf("ring.hex holds %0d READ packets, reads.hex %0d", read_count, reads));
    if (reads_checked != reads) report($sformatf("checked %0d of %0d reads", reads_checked, reads));
    $display("ring: %0d packets sent, %0d returned, %0d dropped while armed, %0d lost to the ring reset",
             packets_sent, packets_returned, packets_dropped, packets_lost);

    if (has_throughput && !throughput_done) report("throughput window not reached");
    if (has_idle && !(idle_started && idle_done)) report("idle window not reached");
    if (has_core_reset && cycle < 32 * core_reset_frame + core_reset_offset + core_reset_cycles) report("core reset not reached");
    if (ring_resets_started < ring_reset_count)
      report($sformatf("%0d of %0d ring resets reached", ring_resets_started, ring_reset_count));
    else if (ring_reset_count > 1)
      $display("%0d ring resets, one in each frame from frame %0d", ring_reset_count, ring_reset_frame);

    $display("FIGURE cycles %0d", cycle);
    finish_run("");
  endtask

endmodule
