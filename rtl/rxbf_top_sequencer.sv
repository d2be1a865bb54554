// Line sequencer that times the frames, swaps and receive windows of the top and gates its clocks.
module rxbf_top_sequencer
  import rxbf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             strobe,                  // registered smp_strobe
  input  logic             line,                    // registered smp_line, qualified by the strobe
  input  logic             armed_sync,
  input  logic [13:0]      window_start_shadow,     // ring domain, stable while armed
  input  logic [13:0]      window_length_shadow,
  output logic [4:0]       input_cycle,             // frame cycle of the word in the input register
  output logic             input_valid,             // that word is written into the tiles
  output logic             input_clock_on,
  output logic             tile_clock_on,
  output logic [TILES-1:0] launch_frame,
  output logic [TILES-1:0] launch_run,
  output logic             launch_swap,
  output logic             taken,
  output logic             line_started,
  output logic             line_dropped,
  output logic             trigger_ignored
);

  // TIMING
  // frame_cycle is 0 two cycles after smp_strobe at the pins. Tile p sees seq_frame for output
  // sample k 2p + SEQ_FRAME_OFFSET cycles after the strobe of input frame W + k + 1.
  localparam int SEQ_FRAME_OFFSET = -14;
  localparam int FRAME_CYCLES = 32;
  localparam int INPUT_LATENCY = 2;             // smp pins to smp_we of a row-0 tile
  localparam int GATHER_LATENCY = 3;            // bsum at the tile pins to the bsum pins
  localparam int FRAME_START = 2;               // smp_strobe at the pins to frame_cycle 0
  localparam int GATE_CYCLE = 4;                // first frame_cycle of a tile clock frame
  localparam int SWAP_CYCLE = 4;
  localparam int SWAP_CLOCK_CYCLES = 8;
  localparam int PLAN_CYCLE = 16;

  // Cycle of the smp_we of patch row r at a tile, counted from the strobe of the sample's frame.
  function automatic int row_write(input int tile, input int row);
    return 8 * (tile / 4) + 2 * row + (tile % 4) / 2 + INPUT_LATENCY + tile / 4;
  endfunction

  // Age 0 is complete at seq_frame, the next sample is not, and the frame's last read comes
  // no later than the first write of the sample after next.
  function automatic bit offset_legal();
    bit legal;
    int frame_pin;
    legal = 1'b1;
    for (int tile = 0; tile < TILES; tile++) begin
      frame_pin = FRAME_CYCLES + 2 * tile + SEQ_FRAME_OFFSET;
      legal = legal && (row_write(tile, 3) < frame_pin);
      legal = legal && (row_write(tile, 3) + FRAME_CYCLES >= frame_pin);
      legal = legal && (frame_pin + 1 + TILE_READ_LATENCY <= row_write(tile, 0) + 2 * FRAME_CYCLES);
    end
    return legal;
  endfunction

  // Launch of tile p's seq_ lines into its column, from frame_cycle 0 of frame W + k + 1.
  // The column adds one register stage per tile row above the tile and its own.
  function automatic int launch_delay(input int tile);
    return 2 * tile + SEQ_FRAME_OFFSET - FRAME_START - 1 - tile / 4;
  endfunction

  // Clock frames that the window keeps after the frame of its last output sample: the gated
  // registers must take the last beam-sum word, the zeros behind it and the fall of seq_run.
  localparam int LAST_SUM_CAPTURE = 2 * (TILES - 1) + SEQ_FRAME_OFFSET + TILE_OUTPUT_LATENCY + 1
                                    + GATHER_LATENCY - 1 - FRAME_START;
  localparam int LAST_RUN_CAPTURE = 2 * (TILES - 1) + SEQ_FRAME_OFFSET + FRAME_CYCLES - FRAME_START;
  localparam int LAST_CAPTURE = (LAST_SUM_CAPTURE > LAST_RUN_CAPTURE) ? LAST_SUM_CAPTURE
                                                                      : LAST_RUN_CAPTURE;
  localparam int DRAIN_FRAMES = (LAST_CAPTURE - GATE_CYCLE >= FRAME_CYCLES) ? (LAST_CAPTURE - GATE_CYCLE) / FRAME_CYCLES : 0;
  localparam bit OFFSET_LEGAL = offset_legal();

  // FRAME TIMING
  logic [4:0] frame_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_cycle <= 5'd0;
    end else if (strobe) begin
      frame_cycle <= 5'd0;
    end else begin
      frame_cycle <= frame_cycle + 5'd1;
    end
  end

  assign input_cycle = strobe ? 5'd0 : frame_cycle + 5'd1;

  // TRIGGER
  logic        line_live;                 // the newest accepted line was swapped in
  logic [13:0] line_frame;                // frames since its trigger
  logic        swap_pending;
  logic [13:0] window_start;              // active copies
  logic [13:0] window_length;
  logic [13:0] last_sample_frame;         // W + N - 1
  logic [13:0] start_frame;               // W - 1
  logic [13:0] preroll_frame;             // W - LINE_DEPTH - 3
  logic [14:0] busy_frames;               // N + DRAIN_FRAMES + 1
  logic [14:0] busy_left;                 // clock frames the window still needs
  logic        window_running;
  logic        trigger;
  logic        accept;
  logic        engine_start;

  // The frame bounds of the line follow from the active copies a cycle after the swap, long
  // before the next strobe reads them, and keep the adders out of the strobe's paths.
  always_ff @(posedge clk) begin
    last_sample_frame <= window_start + window_length - 14'd1;
    start_frame <= window_start - 14'd1;
    preroll_frame <= window_start - 14'(LINE_DEPTH + 3);
    busy_frames <= {1'b0, window_length} + 15'(DRAIN_FRAMES + 1);
  end

  // The strobe begins frame line_frame + 1 of the line.
  assign trigger = strobe && line;
  assign window_running = line_live && (line_frame < last_sample_frame);
  assign accept = trigger && armed_sync && !taken && !swap_pending && !window_running;
  assign trigger_ignored = trigger && !accept;
  assign engine_start = strobe && line_live && (line_frame == start_frame);

  // Frames are counted only while a line waits for its swap or has samples to come, so the count
  // never passes W + N.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_frame <= 14'd0;
    end else if (strobe) begin
      if (accept) begin
        line_frame <= 14'd0;
      end else if (line_live || swap_pending) begin
        line_frame <= line_frame + 14'd1;
      end
    end
  end

  // SWAP
  // A swap waits until the previous window has drained, and then starts the line only if the
  // ring still holds it armed.
  logic swap_due;

  assign swap_due = swap_pending && (frame_cycle == 5'(SWAP_CYCLE - 1)) && (busy_left == 15'd0);
  assign line_started = swap_due && armed_sync;
  assign line_dropped = swap_due && !armed_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_live <= 1'b0;
      swap_pending <= 1'b0;
      taken <= 1'b0;
      launch_swap <= 1'b0;
    end else begin
      if (strobe && accept) begin
        line_live <= 1'b0;
        swap_pending <= 1'b1;
      end else if (strobe && line_live && (line_frame == last_sample_frame)) begin
        line_live <= 1'b0;
      end else if (swap_due) begin
        line_live <= armed_sync;
        swap_pending <= 1'b0;
      end
      if (line_started) begin
        taken <= 1'b1;
      end else if (!armed_sync) begin
        taken <= 1'b0;
      end
      launch_swap <= line_started;
    end
  end

  always_ff @(posedge clk) begin
    if (line_started) begin
      window_start <= window_start_shadow;
      window_length <= window_length_shadow;
    end
  end

  // OUTPUT WINDOW
  // output_window[i] marks the frames W + i .. W + N - 1 + i, the launch frames of the tiles
  // whose launch lies i - 1 frames after frame W + k + 1.
  logic [3:0] output_window;

  assign output_window[0] = (busy_left > 15'(DRAIN_FRAMES + 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_left <= 15'd0;
      output_window[3:1] <= 3'd0;
    end else if (strobe) begin
      if (engine_start) begin
        busy_left <= busy_frames;
      end else if (busy_left != 15'd0) begin
        busy_left <= busy_left - 15'd1;
      end
      output_window[3:1] <= output_window[2:0];
    end
  end

  // SEQ_ LAUNCH
  for (genvar tile = 0; tile < TILES; tile++) begin : g_launch
    localparam int DELAY = launch_delay(tile);
    // Floor division, since the launch can fall in the frame before.
    localparam int WINDOW = (DELAY + 2 * FRAME_CYCLES) / FRAME_CYCLES - 1;
    localparam int CYCLE = (DELAY + 2 * FRAME_CYCLES) % FRAME_CYCLES;

    assign launch_frame[tile] = (frame_cycle == 5'(CYCLE)) && output_window[WINDOW];
    assign launch_run[tile] = (frame_cycle >= 5'(CYCLE)) ? output_window[WINDOW] : output_window[WINDOW + 1];
  end

  // CLOCK PLAN
  // The plan for the next frame is made in mid-frame, after any swap of this frame. A tile clock
  // frame runs from frame_cycle GATE_CYCLE to GATE_CYCLE - 1 of the next frame, and a sample
  // frame is written only when the clock runs in both clock frames that its writes span.
  logic        clocks_next;
  logic        gate_next;
  logic        gate_now;
  logic        gate_last;
  logic        entry_next;
  logic        entry_now;

  // Frames W - LINE_DEPTH - 2 to W of the line are the pre-roll.
  assign clocks_next = swap_pending
                    || (busy_left > 15'd1)
                    || (line_live && (line_frame >= preroll_frame) && (line_frame <= start_frame));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_next <= 1'b0;
      gate_now <= 1'b0;
      gate_last <= 1'b0;
      entry_next <= 1'b0;
      entry_now <= 1'b0;
    end else begin
      if (frame_cycle == 5'(PLAN_CYCLE)) begin
        gate_next <= clocks_next;
        entry_next <= gate_now && clocks_next;
      end
      if (strobe) begin
        gate_last <= gate_now;
        gate_now <= gate_next;
        entry_now <= entry_next;
      end
    end
  end

  // CLOCK ENABLES
  // The input register takes the first word of a frame at frame_cycle 30 of the frame before,
  // so its gate opens for the next frame there. The tile clocks also run for SWAP_CLOCK_CYCLES from the swap, so that seq_swap reaches every
  // tile row and the tiles take it. They run throughout the core reset, so the tiles see it.
  logic swap_clock;
  logic swap_clock_next;
  logic tile_clock_next;

  always_comb begin
    if (frame_cycle == 5'(SWAP_CYCLE - 1)) begin
      swap_clock_next = line_started;
    end else if (frame_cycle == 5'(SWAP_CYCLE + SWAP_CLOCK_CYCLES - 1)) begin
      swap_clock_next = 1'b0;
    end else begin
      swap_clock_next = swap_clock;
    end
  end

  assign tile_clock_next = ((frame_cycle < 5'(GATE_CYCLE - 1)) ? gate_last : gate_now) || swap_clock_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_clock <= 1'b0;
      tile_clock_on <= 1'b1;
      input_clock_on <= 1'b0;
    end else begin
      swap_clock <= swap_clock_next;
      tile_clock_on <= tile_clock_next;
      input_clock_on <= ((frame_cycle >= 5'(FRAME_CYCLES - FRAME_START - 1)) || strobe) ? entry_next : entry_now;
    end
  end

  assign input_valid = strobe ? entry_next : entry_now;

  // CHECKS
  initial assert (OFFSET_LEGAL);

  always_ff @(posedge clk) begin
    if (rst_n && engine_start) begin
      assert (busy_left == 15'd0);
    end
  end

endmodule
