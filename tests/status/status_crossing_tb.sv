// Status counts read over the ring while a core reset clears them, with skewed Gray wires.
`timescale 1ps / 100fs
module status_crossing_tb;

  localparam realtime CLK_PERIOD = 892.8;
  localparam realtime RING_PERIOD = 20000.0;
  localparam realtime WATCHDOG = 100.0e9;
  localparam realtime WIRE_STEP = 50.0;
  localparam realtime PHASE_STEP = 20.0;
  localparam int PHASES = 43;                 // 5 ps to 845 ps
  localparam int SHIFTS = 12;                 // one round of three READs
  localparam int READS = 9;
  localparam int ALIGN_CYCLES = 16;           // ring cycles from alignment to the clear
  localparam int FIRST_SAMPLE = -11;          // sample edge of the first READ at shift 0
  localparam int EXACT_AFTER = 4;
  localparam int RESET_CYCLES = 8;
  localparam logic [7:0] OPCODE_READ = 8'h60;

  // Arrival slot of each Gray bit, 50 ps apart, so that the last bit of a change comes 750 ps after
  // the first. The low bits of LINES are spread over the whole range with bit 2 last, and a clear
  // of 5 passes through Gray 0x0004 (binary 7).
  localparam int ARRIVAL [16] = '{0, 8, 15, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7};

  localparam string NAMES [3] = '{"LINES", "IGNORED", "DROPPED"};
  localparam int TARGETS [3] = '{5, 21845, 52428};   // Gray 0x0007, 0x7fff, 0xaaaa

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  realtime clk_rise = 0.0;
  realtime ring_stretch = 0.0;
  int ring_edge = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  always @(posedge clk) clk_rise = $realtime;

  // The low phase that starts at a falling edge takes the stretch set during the high phase before.
  initial begin
    forever begin
      #(RING_PERIOD / 2 + ring_stretch);
      ring_stretch = 0.0;
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
    end
  end

  // Every process woken by a rising edge reads that edge's number.
  always @(posedge ring_clk) ring_edge <= ring_edge + 1;

  // COUNTERS
  logic             core_rst_n = 1'b0;
  logic [2:0]       increment = '0;
  wire  [2:0][15:0] count_gray;
  wire  [2:0][15:0] count_late;

  rxbf_top_gray_counter u_lines_counter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .increment  (increment[0]),
    .count_gray (count_gray[0])
  );

  rxbf_top_gray_counter u_ignored_counter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .increment  (increment[1]),
    .count_gray (count_gray[1])
  );

  rxbf_top_gray_counter u_dropped_counter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .increment  (increment[2]),
    .count_gray (count_gray[2])
  );

  // GRAY WIRES
  for (genvar position = 0; position < 16; position++) begin : g_wire
    localparam realtime DELAY = WIRE_STEP * (ARRIVAL[position] + 1);
    for (genvar counter = 0; counter < 3; counter++) begin : g_counter
      assign #(DELAY) count_late[counter][position] = count_gray[counter][position];
    end
  end

  // BRIDGE
  logic       ring_rst_n = 1'b0;
  logic [7:0] ring_in = '0;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_out;
  logic       ring_out_valid;
  logic [7:0] chain_in;
  logic       chain_in_valid;
  logic       armed;
  logic [13:0] window_start;
  logic [13:0] window_length;

  rxbf_top_bridge u_bridge (
    .ring_clk        (ring_clk),
    .rst_n           (ring_rst_n),
    .ring_in         (ring_in),
    .ring_in_valid   (ring_in_valid),
    .ring_out        (ring_out),
    .ring_out_valid  (ring_out_valid),
    .chain_in        (chain_in),
    .chain_in_valid  (chain_in_valid),
    .chain_out       (chain_in),
    .chain_out_valid (chain_in_valid),
    .taken           (1'b0),
    .armed           (armed),
    .window_start    (window_start),
    .window_length   (window_length),
    .lines_gray      (count_late[0]),
    .ignored_gray    (count_late[1]),
    .dropped_gray    (count_late[2])
  );

  // RESULTS
  int    trials;
  int    reads_sent;
  int    reads_checked;
  int    wrong_reads;
  int    latest_old = -100;
  realtime latest_old_time = 0.0;
  int    torn [3] = '{0, 0, 0};
  int    torn_reads [3] = '{0, 0, 0};
  string first_wrong = "";

  // Trial under way
  realtime    phase;
  int         edge_clear;
  logic [2:0] torn_now;

  function automatic logic [15:0] gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  task automatic finish_test(input string verdict);
    $display("TEST status_crossing %s", verdict);
    $finish;
  endtask

  function automatic void record_wrong(input int counter, input string kind, input logic [15:0] value,
                                       input string expected, input int after);
    wrong_reads++;
    if (first_wrong == "") begin
      first_wrong = $sformatf({"%s %s value %0d (0x%04h), expected %s, phase %0.0f ps, ",
                               "sample edge %0d after the clear"},
                              NAMES[counter], kind, value, value, expected, phase, after);
    end
  endfunction

  // READ MONITOR
  // The bridge writes a READ's low byte into chain_in at the sample edge, one edge before it is seen.
  int          response_byte = 0;
  logic [7:0]  response_address;
  logic [7:0]  response_low;
  int          response_edge;

  task automatic check_read(input logic [7:0] address, input logic [15:0] value, input int sample_edge);
    int counter;
    int after;
    logic [15:0] old;
    counter = address - 3;
    after = sample_edge - edge_clear;
    old = 16'(TARGETS[counter]);
    reads_checked++;
    if (value == old && after >= 0 && phase + after * RING_PERIOD > latest_old_time) begin
      latest_old = after;
      latest_old_time = phase + after * RING_PERIOD;
    end
    if (torn_now[counter] && (after == 2 || after == 3)) begin
      torn_reads[counter]++;
    end
    if (after < 0) begin
      if (value != old) begin
        record_wrong(counter, "wrong", value, $sformatf("%0d before the clear", old), after);
      end
    end else if (value != old && value != 16'd0) begin
      record_wrong(counter, "mixed", value, $sformatf("%0d or 0", old), after);
    end else if (after >= EXACT_AFTER && value != 16'd0) begin
      record_wrong(counter, "late", value, "0", after);
    end
  endtask

  always @(posedge ring_clk) begin
    if (ring_edge == edge_clear) begin
      for (int counter = 0; counter < 3; counter++) begin
        torn_now[counter] = (count_late[counter] != 16'd0)
                         && (count_late[counter] != gray(16'(TARGETS[counter])));
        torn[counter] += torn_now[counter];
      end
    end

    if (!chain_in_valid) begin
      response_byte = 0;
    end else begin
      case (response_byte)
        0: if (chain_in != OPCODE_READ) begin
             finish_test($sformatf("FAIL opcode 0x%02h returned, phase %0.0f ps", chain_in, phase));
           end
        1: response_address = chain_in;
        2: begin
             response_low = chain_in;
             response_edge = ring_edge - 1;
           end
        default: check_read(response_address, {chain_in, response_low}, response_edge);
      endcase
      response_byte = (response_byte + 1) % 4;
    end
  end

  // STEPS
  task automatic count_up();
    int cycles;
    cycles = 0;
    for (int counter = 0; counter < 3; counter++) begin
      cycles = (TARGETS[counter] > cycles) ? TARGETS[counter] : cycles;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int counter = 0; counter < 3; counter++) begin
        increment[counter] = (cycle < TARGETS[counter]);
      end
    end
    @(negedge clk);
    increment = '0;
  endtask

  task automatic wait_edge(input int number);
    do @(posedge ring_clk); while (ring_edge != number);
  endtask

  task automatic drive_byte(input int number, input logic [7:0] value);
    wait_edge(number - 1);
    @(negedge ring_clk);
    ring_in = value;
    ring_in_valid = 1'b1;
  endtask

  // One core reset whose clearing clk edge lies phase_ps before a ring_clk edge. The ring cycle
  // after alignment is stretched by less than one clk period to set the phase, and every later
  // cycle is 20 ns.
  task automatic trial(input realtime phase_ps, input int shift);
    realtime nominal;
    realtime clear_time;
    int      first_sample;

    count_up();
    repeat (4) @(posedge ring_clk);

    phase = phase_ps;
    nominal = $realtime + (ALIGN_CYCLES + 1) * RING_PERIOD;
    clear_time = clk_rise + $ceil((nominal - phase_ps - clk_rise) / CLK_PERIOD) * CLK_PERIOD;
    ring_stretch = clear_time + phase_ps - nominal;
    edge_clear = ring_edge + ALIGN_CYCLES + 1;
    torn_now = '0;

    fork
      begin
        #(clear_time - CLK_PERIOD / 2 - $realtime);
        core_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        core_rst_n = 1'b1;
      end
    join_none

    first_sample = edge_clear + FIRST_SAMPLE + shift;
    for (int read = 0; read < READS; read++) begin
      drive_byte(first_sample + 4 * read - 3, OPCODE_READ);
      drive_byte(first_sample + 4 * read - 2, 8'(3 + read % 3));
      drive_byte(first_sample + 4 * read - 1, 8'h00);
      drive_byte(first_sample + 4 * read, 8'h00);
      reads_sent++;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in = '0;

    wait_edge(first_sample + 4 * READS + 4);
    wait (core_rst_n);
    if (reads_checked != reads_sent) begin
      finish_test($sformatf("FAIL %0d of %0d READs came back, phase %0.0f ps, shift %0d",
                            reads_checked, reads_sent, phase_ps, shift));
    end
    trials++;
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG);
    finish_test($sformatf("FAIL watchdog at %0.0f ns after %0d resets", $realtime / 1000.0, trials));
  end

  // TEST
  initial begin
    edge_clear = -1000;
    repeat (6) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    core_rst_n = 1'b1;

    for (int step = 0; step < PHASES; step++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        trial(5.0 + PHASE_STEP * step, shift);
      end
    end

    if (wrong_reads != 0) begin
      finish_test($sformatf("FAIL %s (%0d of %0d READs wrong)", first_wrong, wrong_reads, reads_checked));
    end
    for (int counter = 0; counter < 3; counter++) begin
      if (torn_reads[counter] == 0) begin
        finish_test($sformatf("FAIL no READ of %s met a torn sample in %0d resets", NAMES[counter], trials));
      end
    end
    finish_test($sformatf({"PASS %0d core resets, %0d READs old or 0 and 0 from edge %0d, ",
                           "torn samples LINES %0d IGNORED %0d DROPPED %0d, ",
                           "old count read up to edge %0d (%0.3f ns after the clear)"},
                          trials, reads_checked, EXACT_AFTER, torn[0], torn[1], torn[2], latest_old,
                          latest_old_time / 1000.0));
  end

endmodule
