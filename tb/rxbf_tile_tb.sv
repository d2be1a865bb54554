module rxbf_tile_tb;
  timeunit 1ps;
  timeprecision 100fs;

  import rxbf_tb_pkg::*;

  localparam int  RESET_CYCLES      = 16;   // clk cycles of the first core reset
  localparam int  RING_RESET_CYCLES = 4;    // ring_clk cycles of the first ring reset
  localparam int  START_CYCLES      = 32;   // clk cycles from the last reset release to cycle 0
  localparam int  DRAIN_CYCLES      = 256;  // idle clk cycles after the case's last cycle
  localparam int  RING_DRAIN        = 8;    // ring_clk cycles after the case's last ring line
  localparam real RING_PHASE_PS     = 3711.5;
  localparam int  SETTLE_EDGES      = 1;
  localparam int  ERROR_LIMIT       = 20;

  // DUT
  logic        clk = 1'b0;      // initialised here, so that no simulator sees an edge at time 0
  logic        rst_n;
  logic [39:0] smp_data;
  logic        smp_we;
  logic [1:0]  smp_row;
  logic        seq_frame;
  logic        seq_swap;
  logic        seq_run;
  logic [15:0] bsum_data;
  logic        bsum_valid;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic [7:0]  ring_in;
  logic        ring_in_valid;
  logic [7:0]  ring_out;
  logic        ring_out_valid;
  logic [3:0]  ring_node;
  logic        scan_en;
  logic        scan_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  rxbf_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_data       (smp_data),
    .smp_we         (smp_we),
    .smp_row        (smp_row),
    .seq_frame      (seq_frame),
    .seq_swap       (seq_swap),
    .seq_run        (seq_run),
    .bsum_data      (bsum_data),
    .bsum_valid     (bsum_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .ring_node      (ring_node),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CASE
  string       test_name;
  string       case_dir;
  int          cycles;
  int          ring_lines;
  int          words;
  int          node;
  logic [79:0] cycle_words[];
  logic [79:0] ring_words[];
  logic [79:0] expect_words[];
  int          frame_cycles[$];

  // CLOCKS
  int period_ps;
  int high_ps;
  int low_ps;
  int ring_period_ps;

  initial begin
    real period_ns;
    real ring_period_ns;
    period_ns = 0.8928;
    ring_period_ns = 20.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    ring_period_ps = int'(ring_period_ns * 1000.0);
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

    if (!case_value(case_file, "cycles", cycles, unused)) report({case_file, ": no cycles"});
    if (!case_value(case_file, "ring_lines", ring_lines, unused)) report({case_file, ": no ring_lines"});
    if (!case_value(case_file, "words", words, unused)) report({case_file, ": no words"});
    if (!case_value(case_file, "node", node, unused)) report({case_file, ": no node"});
    if (errors != 0) finish_run("case description incomplete");

    load_file("cycles.hex", cycles, cycle_words);
    load_file("ring.hex", ring_lines, ring_words);
    load_file("expect.hex", words, expect_words);
    if (errors != 0) finish_run("case files incomplete");

    // Beam 0 then beam 1
    for (int i = 0; i < words; i++)
      if (expect_words[i][16] != (i % 2 == 0))
        report($sformatf("expect.hex word %0d: beam flag %0d out of order", i, expect_words[i][16]));

    $display("case %s: node %0d, %0d cycles, %0d ring lines, %0d words, clk %0d ps, ring_clk %0d ps",
             test_name, node, cycles, ring_lines, words, period_ps, ring_period_ps);
    case_ready = 1;
  end

  // WATCHDOG
  initial begin
    longint limit_ps;
    int     clk_cycles;
    int     ring_cycles;
    wait (case_ready);
    clk_cycles = RESET_CYCLES + START_CYCLES + cycles + DRAIN_CYCLES;
    ring_cycles = ring_lines + RING_DRAIN + RING_RESET_CYCLES;
    limit_ps = longint'(clk_cycles) * period_ps + longint'(ring_cycles) * ring_period_ps;
    limit_ps = limit_ps * 2 + 10_000_000;
    #(limit_ps);
    report($sformatf("watchdog: run not finished after %0d ns", limit_ps / 1000));
    finish_run("");
  end

  // CYCLE TIME
  bit     stream_started;
  longint cycle0_ps;

  function automatic longint cycle_at(realtime when);
    if (!stream_started || when < cycle0_ps) return -1;
    return longint'($floor((when - cycle0_ps) / period_ps));
  endfunction

  // CLK DOMAIN
  int tick;
  int start_wait;
  int cycle;
  int reset_low_edges;
  bit ring_done;
  int word_index;
  int last_word_cycle;
  bit last_word_beam0;
  int latency;
  bit latency_checked;

  initial begin
    rst_n = 1'b0;
    smp_data = '0;
    smp_we = 1'b0;
    smp_row = '0;
    seq_frame = 1'b0;
    seq_swap = 1'b0;
    seq_run = 1'b0;
    ring_node = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    tick = 0;
    start_wait = 0;
    cycle = -1;
    reset_low_edges = 0;
    stream_started = 0;
    cycle0_ps = 0;
    word_index = 0;
    last_word_cycle = -10;
    last_word_beam0 = 0;
    latency = -1;
    latency_checked = 0;
  end

  task automatic check_output(int out_cycle);
    logic [23:0] expected;
    int          frame_cycle;

    if ($isunknown(bsum_valid))
      report($sformatf("cycle %0d: bsum_valid unknown", out_cycle));

    if (bsum_valid !== 1'b1) begin
      if (bsum_data !== 16'h0000)
        report($sformatf("cycle %0d: bsum_data %h while bsum_valid is low", out_cycle, bsum_data));
      if (last_word_beam0 && last_word_cycle == out_cycle - 1)
        report($sformatf("cycle %0d: beam 1 word missing after word %0d", out_cycle, word_index - 1));
      return;
    end

    if (reset_low_edges > SETTLE_EDGES)
      report($sformatf("cycle %0d: bsum_valid during reset", out_cycle));
    if (word_index >= words) begin
      report($sformatf("word %0d at cycle %0d: unexpected, received %h", word_index, out_cycle, bsum_data));
      word_index++;
      return;
    end

    expected = expect_words[word_index][23:0];
    if (bsum_data !== expected[15:0])
      report($sformatf("word %0d (sample %0d beam %0d) at cycle %0d: expected %h, received %h",
                       word_index, word_index / 2, word_index % 2, out_cycle, expected[15:0], bsum_data));
    if (!expected[16] && !(last_word_beam0 && last_word_cycle == out_cycle - 1))
      report($sformatf("word %0d at cycle %0d: beam 1 word not in the cycle after its beam 0 word", word_index, out_cycle));
    if (expected[16] && last_word_beam0 && last_word_cycle == out_cycle - 1)
      report($sformatf("word %0d at cycle %0d: beam 0 word where beam 1 was due", word_index, out_cycle));

    // Fixed latency from seq_frame, when every frame gives one pair
    if (expected[16] && latency_checked && frame_cycles.size() > 0) begin
      frame_cycle = frame_cycles.pop_front();
      if (latency < 0) begin
        latency = out_cycle - frame_cycle;
        $display("latency from seq_frame to the beam 0 word: %0d cycles", latency);
      end else if (out_cycle - frame_cycle != latency)
        report($sformatf("word %0d at cycle %0d: latency %0d cycles from seq_frame, earlier %0d",
                         word_index, out_cycle, out_cycle - frame_cycle, latency));
    end

    last_word_beam0 = expected[16];
    last_word_cycle = out_cycle;
    word_index++;
  endtask

  task automatic drive_cycle(int index);
    logic [79:0] word;
    word = index < cycles ? cycle_words[index] : '0;
    seq_run = word[46];
    seq_swap = word[45];
    seq_frame = word[44];
    smp_we = word[43];
    smp_row = word[42:41];
    smp_data = word[39:0];
  endtask

  always @(negedge clk) begin
    if (case_ready) begin
      // Outputs of the last rising edge
      if (rst_n === 1'b0) reset_low_edges++;
      else reset_low_edges = 0;
      if (tick >= SETTLE_EDGES) check_output(cycle);

      // Inputs of the next rising edge
      tick++;
      if (!stream_started) begin
        ring_node = 4'(node);
        if (tick == RESET_CYCLES) rst_n = 1'b1;
        if (tick > RESET_CYCLES && ring_rst_n === 1'b1) start_wait++;
        if (start_wait == START_CYCLES) begin
          stream_started = 1;
          cycle0_ps = $time + longint'(low_ps);
          cycle = 0;
          for (int i = 0; i < cycles; i++)
            if (cycle_words[i][44]) frame_cycles.push_back(i);
          latency_checked = frame_cycles.size() * 2 == words;
          if (!latency_checked)
            $display("note: %0d seq_frame pulses for %0d words, latency not checked", frame_cycles.size(), words);
          drive_cycle(0);
        end
      end else begin
        cycle++;
        drive_cycle(cycle);
        if (cycle >= cycles + DRAIN_CYCLES && ring_done) end_of_run();
      end
    end
  end

  // RING DOMAIN
  int ring_tick;
  int ring_line;
  int ring_drain;
  int ring_checked;

  initial begin
    ring_rst_n = 1'b0;
    ring_in = '0;
    ring_in_valid = 1'b0;
    ring_tick = 0;
    ring_line = 0;
    ring_drain = 0;
    ring_done = 0;
    ring_checked = 0;
  end

  // Driven during the ring reset, which the node must not pass on.
  function automatic logic [7:0] junk_byte(int index);
    case (index % 4)
      0:       return 8'h30;
      1:       return 8'(node);
      2:       return 8'h7f;
      default: return 8'h80;
    endcase
  endfunction

  always @(negedge ring_clk) begin
    logic [79:0] word;

    if (case_ready) begin
      // ring_out holds what ring_in carried at the last rising edge
      if (ring_tick >= 1) begin
        if (ring_rst_n === 1'b0) begin
          if (ring_out_valid !== 1'b0 || ring_out !== 8'h00)
            report($sformatf("ring_clk %0d: ring_out %h valid %b during ring reset", ring_tick, ring_out, ring_out_valid));
        end else begin
          if (ring_out_valid !== ring_in_valid || ring_out !== ring_in)
            report($sformatf("ring_clk %0d: expected ring_out %h valid %b, received %h valid %b",
                             ring_tick, ring_in, ring_in_valid, ring_out, ring_out_valid));
          ring_checked++;
        end
      end

      // Inputs of the next rising edge
      ring_tick++;
      if (ring_tick < RING_RESET_CYCLES) begin
        ring_in_valid = 1'b1;
        ring_in = junk_byte(ring_tick);
      end else if (ring_tick == RING_RESET_CYCLES) begin
        ring_in_valid = 1'b0;
        ring_in = 8'h00;
      end else begin
        ring_rst_n = 1'b1;
        if (ring_line < ring_lines && cycle_at($realtime - ring_period_ps / 2) >= longint'(ring_words[ring_line][31:12])) begin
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
      end
    end
  end

  // END OF RUN
  task automatic end_of_run();
    if (word_index != words) report($sformatf("received %0d of %0d words", word_index, words));
    if (ring_line != ring_lines) report($sformatf("played %0d of %0d ring lines", ring_line, ring_lines));
    $display("%0d words, %0d ring_clk cycles of ring_out checked", word_index, ring_checked);
    $display("FIGURE cycles %0d", cycle);
    finish_run("");
  endtask

endmodule
