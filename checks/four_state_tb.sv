module four_state_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import rxbf_pkg::LINE_DEPTH;

  localparam int CLK_HALF_PS      = 446;
  localparam int RING_HALF_PS     = 10000;
  localparam int RING_PHASE_PS    = 3711;
  localparam int RESET_CYCLES     = 24;
  localparam int RING_RESET_CYCLES = 4;
  localparam int SETTLE_EDGES     = 3;    // edges of a reset before the outputs are judged
  localparam int WINDOW_START     = LINE_DEPTH + 4;
  localparam int WINDOW_LENGTH    = 2;
  localparam int LINE_FRAMES      = WINDOW_START + WINDOW_LENGTH + 8;
  localparam int EXPECTED_WORDS   = 32 * WINDOW_LENGTH;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [79:0] smp_data = '0;
  logic        smp_strobe = 1'b0;
  logic        smp_line = 1'b0;
  logic [15:0] bsum_data;
  logic        bsum_valid;
  logic        bsum_first;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out;
  logic        ring_out_valid;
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // CLOCKS
  always #CLK_HALF_PS clk = ~clk;

  initial begin
    #RING_PHASE_PS;
    forever #RING_HALF_PS ring_clk = ~ring_clk;
  end

  // JUDGEMENT
  // Each domain's outputs are judged on falling edges, from the third rising edge of that
  // domain's reset on, through every later reset.
  int clk_edges;
  int ring_edges;
  int core_settle;
  int ring_settle;
  int unknown;
  int valid_words;
  int first_words;

  always @(posedge clk) begin
    core_settle <= rst_n ? core_settle : core_settle + 1;
  end

  always @(posedge ring_clk) begin
    ring_settle <= ring_rst_n ? ring_settle : ring_settle + 1;
  end

  always @(negedge clk) begin
    if (core_settle >= SETTLE_EDGES) begin
      clk_edges++;
      if ($isunknown({bsum_valid, bsum_first}) || (bsum_valid !== 1'b1 && $isunknown(bsum_data))) begin
        unknown++;
        if (unknown <= 10) begin
          $display("UNKNOWN at %0t ps: bsum_valid %b bsum_first %b bsum_data %h", $time, bsum_valid,
                   bsum_first, bsum_data);
        end
      end
      valid_words += (bsum_valid === 1'b1);
      first_words += (bsum_first === 1'b1);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_settle >= SETTLE_EDGES) begin
      ring_edges++;
      if ($isunknown(ring_out_valid)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("UNKNOWN at %0t ps: ring_out_valid %b", $time, ring_out_valid);
        end
      end
    end
  end

  // STIMULUS
  task automatic ring_bytes(input logic [7:0] bytes []);
    foreach (bytes[index]) begin
      @(negedge ring_clk);
      ring_in = bytes[index];
      ring_in_valid = 1'b1;
    end
    @(negedge ring_clk);
    ring_in = '0;
    ring_in_valid = 1'b0;
  endtask

  task automatic frames(input int count, input logic line);
    for (int frame = 0; frame < count; frame++) begin
      for (int cycle = 0; cycle < 32; cycle++) begin
        @(negedge clk);
        smp_strobe = (cycle == 0);
        smp_line = line && (frame == 0) && (cycle == 0);
        for (int sample = 0; sample < 8; sample++) begin
          smp_data[10 * sample +: 10] = 10'($urandom);
        end
      end
    end
  endtask

  // A window of two samples after the smallest start that arm accepts, then a core reset alone
  // and a ring reset alone. The tile shadows stay unloaded, so the beam sums themselves may be
  // unknown while valid.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    ring_bytes('{8'h40, 8'h00, 8'(WINDOW_START), 8'h00});
    ring_bytes('{8'h40, 8'h01, 8'(WINDOW_LENGTH), 8'h00});
    // armed rises once the ARM has come back through the 16 tiles
    ring_bytes('{8'h50, 8'h00});
    repeat (24) @(posedge ring_clk);

    frames(1, 1'b1);
    frames(LINE_FRAMES, 1'b0);

    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    frames(2, 1'b0);

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_bytes('{8'h60, 8'h02, 8'h00, 8'h00});
    repeat (16) @(posedge ring_clk);

    $display("FOUR-STATE clk edges %0d ring edges %0d unknown %0d valid %0d first %0d expected %0d",
             clk_edges, ring_edges, unknown, valid_words, first_words, EXPECTED_WORDS);
    $finish;
  end

endmodule
